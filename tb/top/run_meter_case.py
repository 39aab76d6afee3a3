#!/usr/bin/env python3
# =============================================================================
# run_meter_case.py : run one metered case with the meter monitor
# =============================================================================

import argparse
import json
import math
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_case as plain  # noqa: E402
import tbbuild  # noqa: E402

ROOT = tbbuild.ROOT
sys.path.insert(0, str(ROOT))
from model.case import CaseError, load  # noqa: E402
from model.compare import compare  # noqa: E402
from model.switch import meter_replay, run_case as model_run  # noqa: E402

MONITOR = tbbuild.TB_TOP / "meter_monitor.sv"
WORK = tbbuild.BUILD / "meter"

# -----------------------------------------------------------------------------
# Update latency bound of the specification
# -----------------------------------------------------------------------------
# An update must issue within LATENCY_NS of D(f), where D(f) charges each frame
# of a port its drain time from the later of its end at the pins and the end of
# the start-up sweep.
LATENCY_NS  = 2000.0
BEAT_CYCLES = 8
BEAT_BYTES  = 16
MIN_CYCLES  = 48
SWEEP_END   = 511

OP_KINDS = ("frame", "cfg_write", "cfg_read", "cnt_read", "cnt_clear")
PORTS = 8


# -----------------------------------------------------------------------------
# Monitor output
# -----------------------------------------------------------------------------
def parse_monitor(text):
    """Core reset epochs with their operations, and each port's frame ends; every line must parse."""
    epochs, ends, errors = [], {port: [] for port in range(PORTS)}, []
    finals = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        try:
            if words[:2] == ["meter", "reset"] and len(words) == 3:
                epochs.append({"reset_ns": float(words[2]), "ready_ns": None, "ops": []})
            elif words[:2] == ["meter", "ready"] and len(words) == 3 and epochs:
                epochs[-1]["ready_ns"] = float(words[2])
            elif words[:2] == ["meter", "op"] and len(words) == 9:
                cycle, kind = int(words[2]), words[3]
                port, index, nbytes, dei = (int(word) for word in words[4:8])
                if not epochs:
                    errors.append(f"monitor line {number}: operation before the first core reset release")
                    continue
                ops = epochs[-1]["ops"]
                if kind not in OP_KINDS:
                    errors.append(f"monitor line {number}: unknown operation {kind}")
                elif cycle % 2 == 0:
                    errors.append(f"monitor line {number}: {kind} issued in even cycle {cycle}")
                elif ops and cycle <= ops[-1]["cycle"]:
                    errors.append(f"monitor line {number}: cycle {cycle} after cycle {ops[-1]['cycle']}")
                ops.append({"cycle": cycle, "kind": kind, "port": port, "index": index, "bytes": nbytes,
                            "dei": dei, "ns": float(words[8])})
            elif words[:2] == ["meter", "end"] and len(words) == 4:
                ends[int(words[2])].append(float(words[3]))
            elif words[:3] == ["meter", "final", "issue"] and len(words) == 5:
                finals["issue"] = (int(words[3]), int(words[4]))
            elif words[:3] == ["meter", "final", "rx"] and len(words) == 5:
                finals[int(words[3])] = int(words[4])
            elif words[:2] == ["meter", "error"]:
                errors.append(f"monitor line {number}: {line}")
            else:
                errors.append(f"monitor line {number}: unparsed: {line[:80]!r}")
        except (ValueError, KeyError):
            errors.append(f"monitor line {number}: unparsed: {line[:80]!r}")

    # the final lines give the counts, so that a lost or added line is seen
    issued = sum(len(epoch["ops"]) for epoch in epochs)
    if "issue" not in finals:
        errors.append("monitor: no final line of the issue monitor, so the meter monitor did not run to the end")
    elif finals["issue"] != (len(epochs), issued):
        errors.append(f"monitor: final line counts {finals['issue'][0]} releases and {finals['issue'][1]} "
                      f"operations, the log holds {len(epochs)} and {issued}")
    for port in range(PORTS):
        if port not in finals:
            errors.append(f"monitor: no final line of the receive monitor of port {port}")
        elif finals[port] != len(ends[port]):
            errors.append(f"monitor: port {port} counted {finals[port]} frame ends, the log holds {len(ends[port])}")
    return {"epochs": epochs, "ends": ends}, errors


def stim_items(text):
    """Each port's frames and holds in the order its PHY sends them, as the length without FCS or None."""
    items = {port: [] for port in range(PORTS)}
    lines = []
    for line in text.splitlines():
        if line.startswith("#") or line.startswith("ref_ppm "):
            continue
        lines.append(line)
        words = line.split()
        if words[:1] == ["frame"]:
            length = len(words[3]) // 2 - (4 if "nofcs" in words[2].split(",") else 0)
            items[int(words[1])].append(length)
        elif words[:1] == ["hold_rx"]:
            items[int(words[1])].append(None)
    return items, lines


# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------
def drain_bounds(timeline, items):
    """E(f) and D(f) of every frame end, by port and position in the PHY order."""
    epochs, bounds, errors = timeline["epochs"], {}, []
    for port in range(PORTS):
        ends = timeline["ends"][port]
        if len(ends) > len(items[port]):
            errors.append(f"RX_CTL of port {port} fell {len(ends)} times, the stimulus sends {len(items[port])} "
                          f"frames and holds")
            continue
        last, last_epoch = None, None
        for position, end in enumerate(ends):
            epoch = max((k for k, e in enumerate(epochs) if e["reset_ns"] <= end), default=None)
            length = items[port][position]
            if epoch is None or length is None or epochs[epoch]["ready_ns"] is None:
                continue
            ready = epochs[epoch]["ready_ns"]
            period = (ready - epochs[epoch]["reset_ns"]) / SWEEP_END
            start = max(end, ready)
            if epoch == last_epoch and last is not None:
                start = max(start, last)
            last = start + max(BEAT_CYCLES * math.ceil(length / BEAT_BYTES), MIN_CYCLES) * period
            last_epoch = epoch
            bounds[(port, position)] = {"end": end, "e": max(end, ready), "d": last, "epoch": epoch}
    return bounds, errors


def check_latency(matches, timeline, items):
    """Every matched update within the bound; the worst latency from E(f) and the least margin."""
    bounds, errors = drain_bounds(timeline, items)
    worst, margin = None, None
    for match in matches:
        bound = bounds.get((match["port"], match["ordinal"]))
        label = (f"update of frame {match['serial']} (port {match['port']}, meter {match['index']}) in cycle "
                 f"{match['cycle']} of reset epoch {match['epoch']}")
        if bound is None:
            errors.append(f"{label}: its frame end at the pins is not in the monitor output")
            continue
        if bound["epoch"] != match["epoch"]:
            errors.append(f"{label}: its frame ended in reset epoch {bound['epoch']}")
            continue
        if match["ns"] < bound["end"]:
            errors.append(f"{label} at {match['ns']:.1f} ns, before its frame ended at {bound['end']:.1f} ns")
            continue
        latency, slack = match["ns"] - bound["e"], bound["d"] + LATENCY_NS - match["ns"]
        if slack < 0:
            errors.append(f"{label} at {match['ns']:.1f} ns, {-slack:.1f} ns beyond the bound "
                          f"({bound['d']:.1f} + {LATENCY_NS:.0f} ns)")
        worst = latency if worst is None else max(worst, latency)
        margin = slack if margin is None else min(margin, slack)
    return errors, {"updates": len(matches), "worst_ns": worst, "margin_ns": margin}


# -----------------------------------------------------------------------------
# Update order without the monitor
# -----------------------------------------------------------------------------
def fixed_timeline(model):
    """Update order of a case whose colours no timing changes, for a netlist, which has no monitor.

    With CIR = EIR = 0 a refill changes no bucket, and with one ingress port a meter its frames
    come in the order of that port. A meter command must then not meet a frame of its meter that
    may still be in flight.
    """
    errors = []
    rated = sorted({op["index"] for op in model.meter_host
                    if op["kind"] == "cfg_write" and (op["cfg"]["cir_inc"] or op["cfg"]["eir_inc"])})
    if rated:
        errors.append(f"meters {rated} have a rate, so their colours follow update cycles that only the monitor gives")
    ports = {}
    for frame in model.meter_frames:
        ports.setdefault(frame["index"], set()).add(frame["port"])
        if frame["status"] != "in":
            errors.append(f"frame {frame['serial']} of port {frame['port']} may be lost before its meter")
    shared = sorted(index for index, found in ports.items() if len(found) > 1)
    if shared:
        errors.append(f"meters {shared} take frames from more than one ingress port")
    for op in model.meter_host:
        same = lambda frame: (frame["index"], frame["epoch"], frame["seg"]) == (op["index"], op["epoch"], op["seg"])
        if any(same(frame) and frame["pos"] < op["pos"] for frame in model.meter_frames):
            errors.append(f"{op['kind']} of meter {op['index']} at step {op['pos']} meets frames of its meter "
                          f"in flight")

    items = [((op["epoch"], op["seg"], op["pos"], 0), dict(op, port=0, bytes=0, dei=0)) for op in model.meter_host]
    items += [((f["epoch"], f["seg"], f["pos"], 1), dict(f, kind="frame")) for f in model.meter_frames]
    epochs = [{"reset_ns": None, "ready_ns": None, "ops": []}
              for _ in range(1 + max([key[0] for key, _ in items], default=0))]
    for key, op in sorted(items, key=lambda item: item[0]):
        ops = epochs[key[0]]["ops"]
        ops.append({"cycle": SWEEP_END + 2 + 2 * len(ops), "kind": op["kind"], "port": op["port"],
                    "index": op["index"], "bytes": op["bytes"], "dei": op["dei"], "ns": None})
    return {"epochs": epochs, "ends": {port: [] for port in range(PORTS)}}, errors


# -----------------------------------------------------------------------------
# Check of one run
# -----------------------------------------------------------------------------
def check_run(case_path, stim_text, monitor_text, result_path):
    """Errors, comparator report and latency figures of one run; the model runs in this process.

    monitor_text None is a run without the monitor, whose colours must not depend on timing.
    """
    errors = []
    try:
        case = load(str(case_path))
        first = model_run(case)
    except (CaseError, ValueError, KeyError, ImportError) as error:
        return [f"model: {error}"], [], {}
    items, lines = stim_items(stim_text)
    if lines != first.lines:
        return ["the stimulus run is not the one the model writes for this case"], [], {}

    if monitor_text is None:
        timeline, monitor_errors = fixed_timeline(first)
    else:
        timeline, monitor_errors = parse_monitor(monitor_text)
    errors += monitor_errors
    try:
        plan = meter_replay(first.meter_host, timeline)
        second = model_run(case, plan)
    except (CaseError, ValueError, KeyError, ImportError) as error:
        return errors + [f"model with the update cycles: {error}"], [], {}
    if second.lines != first.lines:
        errors.append("the model's stimulus changed with the update cycles")
    expect = json.loads(json.dumps(second.expectation()))
    found, report = compare(expect, result_path)
    errors += found
    if monitor_text is None:
        return errors, report, {"updates": len(second.meter_matches), "unchecked": True}
    latency_errors, figures = check_latency(second.meter_matches, timeline, items)
    return errors + latency_errors, report, figures


def figures_text(figures):
    if figures.get("unchecked"):
        return f"{figures['updates']} updates in a fixed order, latency unchecked without the monitor"
    if not figures.get("updates"):
        return "no metered frame"
    return (f"{figures['updates']} updates, worst {figures['worst_ns'] / 1000:.2f} us from the frame end, "
            f"least margin {figures['margin_ns'] / 1000:.2f} us")


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def work_dir(args):
    # kept unresolved, since the build folder may be a link out of the tree
    return ROOT / args.work if not Path(args.work).is_absolute() else Path(args.work)


def variant_of(args):
    return "coverage" if getattr(args, "coverage", False) else "plain"


def simulator(args, build=True):
    """The RTL build with the monitor, or the netlist build without it."""
    tbbuild.BUILD = work_dir(args)
    netlist = getattr(args, "netlist", None)
    extra = [] if netlist else [MONITOR]
    if build:
        return tbbuild.build(None, variant_of(args), extra=extra, netlist=netlist)
    binary = tbbuild.obj_dir(None, variant_of(args), extra, netlist) / "Vtb_top"
    if not binary.exists():
        raise RuntimeError(f"simulator not built ({binary})")
    return binary


def simulate(command, monitor, log, timeout):
    """Run the testbench with the monitor lines on standard output and the rest in the log."""
    with open(log, "a") as out, open(monitor, "w") as lines:
        out.write("$ " + " ".join(str(word) for word in command) + "\n")
        out.flush()
        try:
            run = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=lines, stderr=subprocess.PIPE,
                                 text=True, timeout=timeout)
        except subprocess.TimeoutExpired as expired:
            text = expired.stderr if isinstance(expired.stderr, str) else (expired.stderr or b"").decode()
            out.write(text + f"\ntimeout after {timeout} s\n")
            return False, f"timeout after {timeout} s", ""
        except OSError as error:
            out.write(f"{error}\n")
            return False, str(error), ""
        out.write(run.stderr)
    if run.returncode != 0:
        return False, f"exit {run.returncode}: {plain.last_error(run.stderr)}", run.stderr
    return True, "", run.stderr


def run_meter_case(case, args, build=True):
    """Return (passed, one-line summary, latency figures)."""
    name = args.name or plain.case_name(case)
    netlist = getattr(args, "netlist", None)
    out_dir = work_dir(args) / "cases"
    out_dir.mkdir(parents=True, exist_ok=True)
    log = out_dir / f"{name}.log"
    log.write_text("")
    started = time.monotonic()

    try:
        binary = simulator(args, build)
    except RuntimeError as error:
        return False, f"FAIL {name}: build: {str(error).splitlines()[0]}", {}

    stim = out_dir / f"{name}.stim"
    ok, message = plain.run_step([sys.executable, "-m", "model.stim", Path(case).resolve(), "-o", stim, "--meter"],
                                 log, args.timeout)
    if not ok:
        return False, f"FAIL {name}: model.stim {message}", {}

    result, monitor = out_dir / f"{name}.out", out_dir / f"{name}.meter"
    for path in (result, monitor):
        if path.exists():
            path.unlink()
    command = [binary, "--stim", stim, "--out", result, "--max-sim-us", args.max_sim_us]
    if getattr(args, "coverage", False):
        command += ["--coverage", out_dir / f"{name}.cov.dat"]
    ok, message, text = simulate(command, monitor, log, args.timeout)
    if not ok:
        return False, f"FAIL {name}: simulation {message}", {}
    drained, drain_note = plain.drain_check(stim, text, None)
    if not drained:
        return False, f"FAIL {name}: drain: {drain_note}", {}
    lines = result.read_text().splitlines() if result.exists() else []
    if not lines or lines[-1] != "done":
        return False, f"FAIL {name}: result file does not end with 'done'", {}

    monitor_text = None if netlist else monitor.read_text()
    if netlist and monitor.read_text().strip():
        return False, f"FAIL {name}: the netlist run printed monitor lines", {}
    errors, report, figures = check_run(case, stim.read_text(), monitor_text, result)
    with open(log, "a") as out:
        out.write("\n".join(["check:"] + ["  " + e for e in errors] + report + [figures_text(figures)]) + "\n")
    if errors:
        more = f" (+{len(errors) - 1} more, see {log})" if len(errors) > 1 else ""
        return False, f"FAIL {name}: {errors[0]}" + more, figures
    elapsed = time.monotonic() - started
    details = "; ".join(item for item in (f"{elapsed:.1f} s", figures_text(figures), drain_note,
                                          plain.speed_of(text)) if item)
    return True, f"PASS {name} ({details})", figures


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def mac(port):
    return f"02:00:00:00:00:{port:02x}"


# Meter 1 has no rate and two 2,000-byte buckets, so colour-blind 500-byte
# frames go 4 green, 4 yellow and 2 red whatever the timing. YELLOW_LIMIT 0 on
# port 5 refuses every yellow copy there. Meters 8 to 11 serve port 1 per class,
# meter 10 at 100 Mb/s and colour-aware, so its colours follow the update cycles.
SELF_TEST_CASE = {
    "name": "meter_self_test",
    "description": "Metered unicast and flood with every colour, dei_mark, YELLOW_LIMIT, a refused configuration "
                   "write, flow reads under both codes and a counter snapshot with clear.",
    "tags": ["meter", "meter-short"],
    "config": {
        "ports": {"1": {"flood_mask": [6]}},
        "meters": [{"index": 1, "cbs": 2000, "ebs": 2000},
                   {"index": 10, "cir": 100000000, "cbs": 1600, "ebs": 3000, "cm": 1}],
        "flows": [{"vid": 1, "dmac": mac(4), "mask": [4, 5], "group": 1, "meter": {"index": 1}}],
        "rules": [{"group": 1, "port": 4, "push_count": 1, "tci_a": "0x0064", "dei_mark": 1},
                  {"group": 0, "port": 6, "dei_mark": 1}],
        "port_meter": {"1": {"index": 8, "per_class": 1}},
        "yellow_limit": {"5": 0},
    },
    "traffic": [
        {"frame": {"port": 0, "repeat": 10, "len": 500, "eth": {"dst": mac(4)}, "ipv4": {}}},
        {"frame": {"port": 1, "repeat": 6, "len": 1004, "eth": {"dst": mac(9)},
                   "vlan": [{"vid": 1, "pcp": 4}], "ipv4": {}}},
        {"frame": {"port": 1, "len": 200, "eth": {"dst": mac(9)}, "vlan": [{"vid": 1, "pcp": 5, "dei": 1}]}},
        {"idle": 20000},
        {"table": {"meter": {"index": 11, "cir": 1000000000, "cbs": 2000, "expect_error": 1}}},
        {"table": {"read": {"meter_counters": 10, "clear": 1}}},
        {"table": {"read": {"meter": 1}}},
        {"table": {"read": {"flow": {"vid": 1, "dmac": mac(4)}, "code": 0}}},
        {"rd": {"addr": "0x031C", "label": "flow_code0.data3", "expect": 0}},
        {"table": {"read": {"flow": {"vid": 1, "dmac": mac(4)}, "code": 2}}},
        {"rd": {"addr": "0x031C", "label": "flow_code2.data3", "expect": "0x201"}},
        {"frame": {"port": 0, "len": 500, "eth": {"dst": mac(4)}, "ipv4": {}}},
    ],
}


def mutate_monitor(text, change):
    """Apply change to the first frame update line; None when there is none."""
    lines = text.splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["meter", "op"] and words[3] == "frame":
            changed = change(words, lines)
            if changed is None:
                return None
            lines[number:number + 1] = changed
            return "\n".join(lines) + "\n"
    return None


def late_update(words, lines):
    words = list(words)
    words[8] = f"{float(words[8]) + LATENCY_NS + 200000.0:.3f}"
    return [" ".join(words)]


def lost_update(words, lines):
    # the final count is lowered too, so that only the match can see the loss
    for number, line in enumerate(lines):
        if line.startswith("meter final issue "):
            parts = line.split()
            parts[4] = str(int(parts[4]) - 1)
            lines[number] = " ".join(parts)
    return []


def wrong_bytes(words, lines):
    words = list(words)
    words[6] = str(int(words[6]) + 4)
    return [" ".join(words)]


def dropped_final(words, lines):
    lines[:] = [line for line in lines if not line.startswith("meter final issue ")]
    return [" ".join(words)]


def recoloured_copy(result_text):
    """Flip the DEI of the first tagged copy, as a copy of the other colour would leave."""
    lines = result_text.splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["tx"] and words[4][24:28] == "8100":
            data = bytearray.fromhex(words[4])
            data[14] ^= 0x10
            words[4] = data.hex()
            lines[number] = " ".join(words)
            return "\n".join(lines) + "\n"
    return None


def miscounted(result_text):
    lines = result_text.splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["rd"] and words[1].startswith("meter1.DATA0"):
            words[3] = f"0x{int(words[3], 16) + 1:08x}"
            lines[number] = " ".join(words)
            return "\n".join(lines) + "\n"
    return None


def self_test(args):
    out_dir = work_dir(args) / "cases"
    work = work_dir(args) / "meter_self_test"
    work.mkdir(parents=True, exist_ok=True)
    case = work / "meter_self_test.json"
    case.write_text(json.dumps(SELF_TEST_CASE, indent=1) + "\n")
    args.name = None
    outcome = run_meter_case(case, args, build=not args.no_build)
    print(f"{'ok  ' if outcome[0] else 'FAIL'} as run (must pass): {outcome[1]}", flush=True)
    passed, total = int(outcome[0]), 1

    stim = (out_dir / "meter_self_test.stim").read_text() if (out_dir / "meter_self_test.stim").exists() else ""
    monitor = (out_dir / "meter_self_test.meter").read_text() if (out_dir / "meter_self_test.meter").exists() else ""
    result = out_dir / "meter_self_test.out"
    result_text = result.read_text() if result.exists() else ""
    trials = [
        ("update moved past the bound", mutate_monitor(monitor, late_update), None, "beyond the bound"),
        ("update line lost", mutate_monitor(monitor, lost_update), None, "next update of the port is"),
        ("update with other bytes", mutate_monitor(monitor, wrong_bytes), None, "next update of the port is"),
        ("monitor ended early", mutate_monitor(monitor, dropped_final), None, "no final line"),
        ("copy of the other colour", monitor, recoloured_copy(result_text), "unexpected frame"),
        ("meter counter off by one", monitor, miscounted(result_text), "meter1.DATA0"),
    ]
    for title, monitor_text, result_changed, reason in trials:
        total += 1
        if monitor_text is None or (result_changed is None and monitor_text is monitor):
            print(f"FAIL {title} (must fail): the run gave nothing to change", flush=True)
            continue
        path = result
        if result_changed is not None:
            path = work / "changed.out"
            path.write_text(result_changed)
        errors, _, _ = check_run(case, stim, monitor_text, path)
        caught = [error for error in errors if reason in error]
        ok = bool(caught)
        passed += ok
        shown = caught[0] if caught else (errors[0] if errors else "passed")
        print(f"{'ok  ' if ok else 'FAIL'} {title} (must fail): {shown}", flush=True)
    print(f"self-test: {passed} of {total} trials as intended", flush=True)
    return 0 if passed == total else 1


# -----------------------------------------------------------------------------
# Entry
# -----------------------------------------------------------------------------
def add_options(parser):
    parser.add_argument("--work", default=str(WORK), help="folder of the simulator and of cases/")
    parser.add_argument("--coverage", action="store_true", help="use the line-coverage build")
    parser.add_argument("--timeout", type=float, default=1800.0, help="wall seconds per step")
    parser.add_argument("--max-sim-us", type=int, default=1000000, help="simulated time limit")


def main():
    parser = argparse.ArgumentParser(description="run one metered top-level case with the meter monitor")
    parser.add_argument("case", nargs="?", help="tests/cases/NAME.json")
    parser.add_argument("--name", help="output name under the work folder")
    parser.add_argument("--no-build", action="store_true", help="use the existing simulator")
    parser.add_argument("--netlist", help="simulate this synthesized netlist, which has no monitor")
    parser.add_argument("--self-test", action="store_true",
                        help="run a built-in case, then see the check fail on changed monitor and result files")
    add_options(parser)
    args = parser.parse_args()
    if args.self_test:
        if args.netlist or args.case:
            parser.error("--self-test runs its own case on the RTL")
        sys.exit(self_test(args))
    if args.case is None:
        parser.error("give CASE.json or --self-test")
    passed, summary, _ = run_meter_case(args.case, args, build=not args.no_build)
    print(summary, flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
