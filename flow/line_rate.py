#!/usr/bin/env python3
# =============================================================================
# line_rate.py : egress rate per port from a testbench result
# =============================================================================
import sys

LINE_RATE = 125e6          # bytes per second
OVERHEAD = 4 + 8 + 12      # FCS, preamble and SFD, gap


def main(result_path):
    frames = {}
    for raw in open(result_path):
        fields = raw.split()
        if fields and fields[0] == "tx":
            port, time_ns, nbytes = int(fields[1]), int(fields[2]), len(fields[4]) // 2
            frames.setdefault(port, []).append((time_ns, nbytes))
    if not frames:
        sys.exit("line_rate: no egress frames in " + result_path)

    print(f"{'port':<5} {'frames':>7} {'bytes':>6} {'measured Mfps':>14} {'line Mfps':>10} {'ratio':>8}")
    worst = 1.0
    for port in sorted(frames):
        sent = sorted(frames[port])
        if len(sent) < 2:
            sys.exit(f"line_rate: port {port} sent fewer than two frames")
        span_ns = sent[-1][0] - sent[0][0]
        wire = sum(n + OVERHEAD for _, n in sent[:-1])
        measured = (len(sent) - 1) / (span_ns * 1e-9)
        line = (len(sent) - 1) / (wire / LINE_RATE)
        ratio = measured / line
        worst = min(worst, ratio)
        sizes = sorted({n for _, n in sent})
        size = str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]}-{sizes[-1]}"
        print(f"{port:<5} {len(sent):>7} {size:>6} {measured / 1e6:>14.4f} {line / 1e6:>10.4f} {ratio:>8.4%}")
    print(f"worst ratio {worst:.4%}")


if __name__ == "__main__":
    main(sys.argv[1])
