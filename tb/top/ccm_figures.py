#!/usr/bin/env python3
# =============================================================================
# ccm_figures.py : CCM departure spread and loss-of-continuity times of a run
# =============================================================================

import argparse
import json
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import oam_check  # noqa: E402

INTERVAL_NS = {1: 10 ** 7 / 3, 2: 10 ** 7, 3: 10 ** 8}
LOC_BIT = 1 << 2


def ccm_mepid(data):
    tags = 0
    while data[12 + 4 * tags:14 + 4 * tags] in (b"\x81\x00", b"\x88\xa8") and tags < 2:
        tags += 1
    header = 14 + 4 * tags
    return int.from_bytes(data[header + 8:header + 10], "big")


# -----------------------------------------------------------------------------
# Departures
# -----------------------------------------------------------------------------
def departures(expect, stim_lines, monitor_text, result_path):
    """Delay from due time to the first preamble byte of every CCM, by port, as the checker pairs them."""
    errors = []
    mon, _ = oam_check.parse_monitor(monitor_text)
    tx, _, _, cabled = oam_check.parse_result(result_path)
    replay = oam_check.Replay(expect, mon, oam_check.core_period_ns(stim_lines), errors, cabled)
    replay.run()
    streams = oam_check.oam_streams(replay, mon, errors, oam_check.pause_intervals(mon))
    delays = {port: [] for port in range(oam_check.PORTS)}
    for port in range(oam_check.PORTS):
        pending = [item for item in streams[port]]
        for line in tx[port]:
            found = next((k for k, item in enumerate(pending[:8]) if item["hex"] == line["hex"] and not line["bad"]),
                         None)
            if found is None:
                continue
            item = pending[found]
            del pending[:found + 1]
            if item["kind"] == "ccm":
                delays[port].append(line["ns"] - item["ns"])
    return mon, delays


def spread_lines(delays):
    lines = ["port  CCMs   first preamble byte after due, us",
             "                min   median    p99     max"]
    every = []
    for port, values in delays.items():
        every += values
        if values:
            lines.append(f"{port:>4}  {len(values):>4}  {summary(values)}")
    if every:
        lines.append(f" all  {len(every):>4}  {summary(every)}")
    return lines


def summary(values):
    ordered = sorted(values)
    p99 = ordered[min(len(ordered) - 1, int(0.99 * len(ordered)))]
    return (f"{ordered[0] / 1000:7.2f} {statistics.median(ordered) / 1000:7.2f} {p99 / 1000:7.2f} "
            f"{ordered[-1] / 1000:7.2f}")


# -----------------------------------------------------------------------------
# Loss of continuity
# -----------------------------------------------------------------------------
def loc_lines(config, mon):
    """Each entry and exit of loss of continuity, against the CCMs that the receiver took for the MEP.

    Times are given in ms after the first core reset release.
    """
    meps = {mep["index"]: mep for mep in config["oam"]["meps"]}
    remotes = config["oam"].get("remotes", [])
    received = {}
    zero = mon["releases"][0]
    for event in mon["events"]:
        if event["kind"] == "ccm":
            received.setdefault((event["port"], ccm_mepid(bytes.fromhex(event["hex"]))), []).append(event["ns"])
    lines = ["MEP  remote  last CCM ms  LOC ms  after, intervals  next CCM ms  cleared ms  after, us"]
    previous, lost = {}, {}
    for event in mon["events"]:
        if event["kind"] != "status":
            continue
        mep, bits = event["mep"], event["bits"]
        was = previous.get(mep, 0)
        previous[mep] = bits
        if not (was ^ bits) & LOC_BIT:
            continue
        interval = INTERVAL_NS.get(meps[mep].get("interval", 1))
        if bits & LOC_BIT:
            # the remote entry whose last CCM lies 3.25 to 3.5 intervals back
            for remote in (r for r in remotes if r["mep"] == mep):
                before = [t for t in received.get((meps[mep]["port"], remote["mepid"]), []) if t < event["ns"]]
                if before and event["ns"] - before[-1] > 3 * interval:
                    lost[mep] = remote
                    lines.append(f"{mep:>3}  {remote['index']:>6}  {(before[-1] - zero) / 1e6:11.3f}  "
                                 f"{(event['ns'] - zero) / 1e6:6.3f}  "
                                 f"{(event['ns'] - before[-1]) / interval:16.3f}")
        elif mep in lost:
            remote = lost.pop(mep)
            after = [t for t in received.get((meps[mep]["port"], remote["mepid"]), []) if t <= event["ns"]]
            lines.append(f"{mep:>3}  {remote['index']:>6}  {'':11}  {'':6}  {'':16}  {(after[-1] - zero) / 1e6:11.3f}  "
                         f"{(event['ns'] - zero) / 1e6:10.3f}  {(event['ns'] - after[-1]) / 1000:9.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="CCM departure spread and loss-of-continuity times of an OAM run")
    parser.add_argument("case", help="tests/cases/NAME.json")
    parser.add_argument("--work", default=str(oam_check.ROOT / "build" / "tb" / "oam"),
                        help="work folder of run_oam_case.py")
    args = parser.parse_args()
    config = json.loads(Path(args.case).read_text())["config"]
    name = Path(args.case).stem
    folder = Path(args.work) / "cases"
    paths = [folder / f"{name}{suffix}" for suffix in (".expect.json", ".stim", ".oam", ".out")]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        print("error: missing " + ", ".join(missing), file=sys.stderr)
        sys.exit(1)
    expect = json.loads(paths[0].read_text())
    mon, delays = departures(expect, paths[1].read_text().splitlines(), paths[2].read_text(), paths[3])
    if not any(delays.values()):
        print("error: no CCM paired with its due time", file=sys.stderr)
        sys.exit(1)
    for line in spread_lines(delays) + [""] + loc_lines(config, mon):
        print(line)


if __name__ == "__main__":
    main()
