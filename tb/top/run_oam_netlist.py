#!/usr/bin/env python3
# =============================================================================
# run_oam_netlist.py : run a CCM case without the OAM monitor
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import oam_build  # noqa: E402
import oam_check  # noqa: E402
import run_case as plain  # noqa: E402

ROOT = oam_build.ROOT
sys.path.insert(0, str(ROOT))
from model import oam as oam_model  # noqa: E402
from model.compare import compare  # noqa: E402

DEPARTURE_NS = oam_check.DEPARTURE_NS
INTERVAL_NS = {1: 10 ** 7 / 3, 2: 10 ** 7, 3: 10 ** 8}
COUNTER_BASE = 0x1000
COUNTER_NAMES = {22: "TRAP_CCM_DROP", 23: "TRAP_HOST_DROP", 24: "OAM_TX_FRAMES", 25: "CCM_TX_DROP",
                 26: "HOST_TX_SKIP", 27: "CCM_RX"}


# -----------------------------------------------------------------------------
# CCMs at the pins
# -----------------------------------------------------------------------------
# Without the monitor the due times are unknown, so each MEP must send CCMs
# numbered from 0 without a gap, with RDI 0 under automatic RDI, one interval
# apart within the departure bound, as a case in which every remote MEP stays
# up and no port is congested gives.
def mep_streams(expect):
    """Expected CCM of each sending MEP, by MEP index, as a function of the sequence number."""
    macs = [int(mac, 16) for mac in expect["oam"]["macs"]]
    streams = {}
    for index, mep in expect["oam"]["meps"].items():
        cfg = oam_model.MepConfig(enable=mep["enable"], rdi_auto=mep["rdi_auto"], rdi_host=mep["rdi_host"],
                                  tpid_s=mep["tpid_s"], pcp=mep["pcp"], interval=mep["interval"], mel=mep["mel"],
                                  mepid=mep["mepid"], port=mep["port"], vid=mep["vid"])
        if not cfg.sends:
            continue
        rdi = 0 if cfg.rdi_auto else cfg.rdi_host
        maid = bytes.fromhex(mep["maid"])
        streams[int(index)] = (cfg, lambda sequence, cfg=cfg, maid=maid, rdi=rdi: oam_check.unit_pad(
            oam_model.ccm_frame(cfg, maid, sequence, rdi, macs[cfg.port])))
    return streams


def identify(data, streams, port):
    """MEP whose CCM this frame is, from its port, level, VID and MEPID."""
    parsed = oam_model.parse_ccm(data)
    mepid = int.from_bytes(data[14 + 4 * parsed["ntags"] + 8:14 + 4 * parsed["ntags"] + 10], "big")
    for index, (cfg, _) in streams.items():
        if (cfg.port, cfg.mel, cfg.vid, cfg.mepid) == (port, parsed["mel"], parsed["vid"] or 0, mepid):
            return index
    return None


def check_ccms(tx, expect, end_ns, errors):
    """OAM frames of every port against the CCM streams; returns the data lines of each port."""
    macs = expect["oam"]["macs"]
    streams = mep_streams(expect)
    seen = {index: [] for index in streams}
    data_lines = {}
    for port, lines in tx.items():
        data_lines[port] = []
        for line in lines:
            if not is_oam(line["hex"], macs):
                data_lines[port].append(line)
                continue
            index = identify(bytes.fromhex(line["hex"]), streams, port)
            if index is None:
                errors.append(f"port {port}: an OAM frame at {line['ns']:.1f} ns (result line {line['line']}) is "
                              f"the CCM of no MEP of the port")
                continue
            sequence = len(seen[index])
            if line["bad"] or line["hex"] != streams[index][1](sequence):
                errors.append(f"port {port}: result line {line['line']} is not CCM {sequence} of MEP {index}")
            seen[index].append(line)

    figures = {"ccms": 0, "spread_ns": 0.0}
    for index, lines in seen.items():
        cfg = streams[index][0]
        interval = INTERVAL_NS[cfg.interval]
        figures["ccms"] += len(lines)
        if not lines:
            errors.append(f"MEP {index} sent no CCM")
            continue
        lateness = [line["ns"] - k * interval for k, line in enumerate(lines)]
        spread = max(lateness) - min(lateness)
        figures["spread_ns"] = max(figures["spread_ns"], spread)
        if spread > DEPARTURE_NS:
            errors.append(f"MEP {index}: CCMs 0 to {len(lines) - 1} leave {spread / 1000:.2f} us apart from one "
                          f"interval each, more than the {DEPARTURE_NS / 1000:.1f} us of the departure bound")
        if lines[-1]["ns"] + interval + DEPARTURE_NS < end_ns:
            errors.append(f"MEP {index}: CCM {len(lines)} due by {(lines[-1]['ns'] + interval) / 1000:.1f} us is "
                          f"missing at the pins")
    return data_lines, seen, figures


def is_oam(hex_text, macs):
    if len(hex_text) < 40:
        return False
    data = bytes.fromhex(hex_text)
    tags = 4 if data[12:14] in (b"\x81\x00", b"\x88\xa8") else 0
    return data[12 + tags:14 + tags] == b"\x89\x02" and data[6:12].hex() in macs


# -----------------------------------------------------------------------------
# Reads
# -----------------------------------------------------------------------------
def oam_reads(case, expect, result_lines, tx_before, errors):
    """Reads the model leaves to the OAM checker: port counters 22 to 27 from the pins and the stimulus,
    every other one from the case's netlist_reads."""
    given = case.get("netlist_reads", {})
    ccms_in = {}
    for frame in expect["oam"]["trapped"]:
        if frame["queue"] == "ccm":
            ccms_in[frame["port"]] = ccms_in.get(frame["port"], 0) + 1
    checked = 0
    for number, line in enumerate(result_lines):
        words = line.split()
        if words[:1] != ["rd"] or len(words) != 4:
            continue
        label, value = words[1], int(words[3], 16)
        entry = expect["reads"].get(label)
        if entry is None or entry["kind"] != "oam":
            continue
        addr = entry["addr"]
        offset = addr - COUNTER_BASE
        if 0 <= offset < 0x400 and offset % 0x80 // 4 in COUNTER_NAMES:
            port, counter = offset // 0x80, offset % 0x80 // 4
            if counter == 24:
                before, later = tx_before(port, number)
                allowed = {before, before + 1} if later else {before}
            elif counter == 27:
                allowed = {ccms_in.get(port, 0)}
            else:
                allowed = {0}
        elif label in given:
            want = given[label]
            mask, wanted = (0xFFFFFFFF, int(str(want), 0)) if not isinstance(want, dict) else \
                (int(want["mask"], 0), int(want["value"], 0))
            allowed = {value} if value & mask == wanted else {wanted}
        else:
            errors.append(f"read {label} of 0x{addr:04x}: no value for it without the monitor; give it in "
                          f"netlist_reads")
            continue
        checked += 1
        if value not in allowed:
            want = " or ".join(f"0x{item:08x}" for item in sorted(allowed))
            errors.append(f"read {label} of 0x{addr:04x}: 0x{value:08x}, expected {want}")
    missing = sorted(set(given) - {line.split()[1] for line in result_lines if line.startswith("rd ")})
    if missing:
        errors.append(f"netlist_reads names reads the run never made: {', '.join(missing)}")
    return checked


def steps_of(traffic):
    for step in traffic:
        yield step
        if "play" in step:
            yield from (item[1] for item in step["play"].get("steps", []))


def check_result(case, expect, result_path, end_ns, work):
    errors = []
    for step in steps_of(case["traffic"]):
        op, arg = next(iter(step.items()))
        if op in ("core_reset", "board_reset") or op == "oam_table" and "read" not in arg:
            errors.append(f"a {op} step restarts CCM sequence numbers, which are not followed without the monitor")
    for item in expect["oam"]["items"]:
        errors.append(f"{item['kind']} {item['label']}: host receive and burst reads are not checked without "
                      f"the monitor")
    if expect["oam"]["cabled"] or expect["oam"]["host_sends"]:
        errors.append("cables and host transmissions are not checked without the monitor")
    tx, other, _, _ = oam_check.parse_result(result_path)
    lines = Path(result_path).read_text().splitlines()
    data_lines, seen, figures = check_ccms(tx, expect, end_ns, errors)

    oam_lines = {line["line"] for items in seen.values() for line in items}
    ports_of = {line["line"]: port for port, items in tx.items() for line in items}

    def tx_before(port, number):
        numbers = sorted(n for n in oam_lines if ports_of[n] == port)
        before = sum(1 for n in numbers if n <= number)
        return before, before < len(numbers)

    figures["reads"] = oam_reads(case, expect, lines, tx_before, errors)

    oam_labels = {label for label, entry in expect["reads"].items() if entry["kind"] == "oam"}
    data_expect = dict(expect, reads={label: entry for label, entry in expect["reads"].items()
                                      if label not in oam_labels})
    keep = [line for line in other if line != "done" and not (line.startswith("rd ") and line.split()[1] in oam_labels)]
    data_path = Path(work) / "data.out"
    data_path.write_text("\n".join([line["text"] for port in range(oam_check.PORTS) for line in data_lines[port]]
                                   + keep + ["done"]) + "\n")
    found, report = compare(data_expect, data_path)
    return errors + found, report, figures


def figures_text(figures):
    return (f"{figures.get('ccms', 0)} CCMs, largest spread {figures.get('spread_ns', 0) / 1000:.2f} us, "
            f"{figures.get('reads', 0)} OAM reads")


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def end_of(text):
    found = re.search(r"simulated ([0-9.]+) us", text)
    return float(found.group(1)) * 1000 if found else None


def run(case_path, args, work, netlist):
    case = json.loads(Path(case_path).read_text())
    name = args.name or case["name"]
    out_dir = work / "cases"
    out_dir.mkdir(parents=True, exist_ok=True)
    log = out_dir / f"{name}.log"
    log.write_text("")
    started = time.monotonic()
    try:
        binary = oam_build.build(work, netlist=netlist, monitor=False)
    except RuntimeError as error:
        return False, f"FAIL {name}: build: {str(error).splitlines()[0]}"

    stim, expect_path = out_dir / f"{name}.stim", out_dir / f"{name}.expect.json"
    ok, message = plain.run_step([sys.executable, "-m", "model.stim", Path(case_path).resolve(), "-o", stim, "--oam"],
                                 log, args.timeout)
    if not ok:
        return False, f"FAIL {name}: model.stim {message}"

    result, monitor = out_dir / f"{name}.out", out_dir / f"{name}.oam"
    for path in (result, monitor):
        if path.exists():
            path.unlink()
    command = [str(binary), "--stim", str(stim), "--out", str(result), "--max-sim-us", str(args.max_sim_us)]
    with open(log, "a") as out, open(monitor, "w") as printed:
        out.write("$ " + " ".join(command) + "\n")
        out.flush()
        try:
            simulation = subprocess.run(command, cwd=ROOT, stdout=printed, stderr=subprocess.PIPE, text=True,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return False, f"FAIL {name}: simulation timeout after {args.timeout} s"
        out.write(simulation.stderr)
    if simulation.returncode != 0:
        return False, f"FAIL {name}: simulation exit {simulation.returncode}: {plain.last_error(simulation.stderr)}"
    if monitor.read_text().strip():
        return False, f"FAIL {name}: the run printed monitor lines, so it is not the build without the monitor"
    lines = result.read_text().splitlines() if result.exists() else []
    if not lines or lines[-1] != "done":
        return False, f"FAIL {name}: result file does not end with 'done'"
    end_ns = end_of(simulation.stderr)
    if end_ns is None:
        return False, f"FAIL {name}: the simulator gave no simulated time"
    (out_dir / f"{name}.end_ns").write_text(f"{end_ns}\n")

    check = out_dir / f"{name}.check"
    check.mkdir(exist_ok=True)
    errors, report, figures = check_result(case, json.loads(expect_path.read_text()), result, end_ns, check)
    with open(log, "a") as out:
        out.write("\n".join(["check:"] + ["  " + e for e in errors] + report + [figures_text(figures)]) + "\n")
    if errors:
        more = f" (+{len(errors) - 1} more, see {log})" if len(errors) > 1 else ""
        return False, f"FAIL {name}: {errors[0]}" + more
    elapsed = time.monotonic() - started
    return True, f"PASS {name} ({elapsed:.1f} s; {figures_text(figures)}; {plain.speed_of(simulation.stderr)})"


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def change_ccm(lines, pick, edit, macs):
    """Apply edit to the words of the pick-th OAM frame line; None when there is none."""
    found = [k for k, line in enumerate(lines) if line.startswith("tx ") and len(line.split()) == 5
             and is_oam(line.split()[4], macs)]
    if len(found) <= pick:
        return None
    edit(lines[found[pick]].split(), lines, found[pick])
    return lines


def bump_sequence(words, lines, at):
    data = bytearray.fromhex(words[4])
    tags = 4 if data[12:14] in (b"\x81\x00", b"\x88\xa8") else 0
    data[21 + tags] ^= 1
    words[4] = data.hex()
    lines[at] = " ".join(words)


def delay(words, lines, at):
    words[2] = str(int(float(words[2])) + 100_000)
    lines[at] = " ".join(words)


def remove(words, lines, at):
    del lines[at]


def change_read(lines, label, flip):
    for k, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["rd", label]:
            words[3] = f"0x{int(words[3], 16) ^ flip:08x}"
            lines[k] = " ".join(words)
            return lines
    return None


def first_counter(lines, name):
    for line in lines:
        words = line.split()
        if words[:1] == ["rd"] and words[1].endswith(f".{name}") and int(words[3], 16):
            return words[1]
    return None


def self_test(case_path, args, work):
    case = json.loads(Path(case_path).read_text())
    name = case["name"]
    outcome = run(case_path, args, work, None)
    print(f"{'ok  ' if outcome[0] else 'FAIL'} as run on the RTL without the monitor (must pass): {outcome[1]}",
          flush=True)
    passed, total = int(outcome[0]), 1
    out_dir = work / "cases"
    result = (out_dir / f"{name}.out").read_text().splitlines()
    expect = json.loads((out_dir / f"{name}.expect.json").read_text())
    end_ns = float((out_dir / f"{name}.end_ns").read_text())
    remote = next(iter(case.get("netlist_reads", {})), None)
    macs = expect["oam"]["macs"]
    trials = [
        ("CCM with the next sequence number", lambda lines: change_ccm(lines, 1, bump_sequence, macs), "is not CCM"),
        ("CCM 100 us late", lambda lines: change_ccm(lines, 1, delay, macs), "departure bound"),
        ("CCM missing", lambda lines: change_ccm(lines, 0, remove, macs), "is not CCM"),
        ("OAM_TX_FRAMES off by one",
         lambda lines: change_read(lines, first_counter(lines, "OAM_TX_FRAMES"), 1), "expected"),
        ("CCM_RX off by one", lambda lines: change_read(lines, first_counter(lines, "CCM_RX"), 1), "expected"),
        ("remote entry read off by one", lambda lines: change_read(lines, remote, 1), "expected"),
    ]
    for title, change, reason in trials:
        total += 1
        changed = change(list(result))
        if changed is None:
            print(f"FAIL {title} (must fail): the run gave nothing to change", flush=True)
            continue
        trial = work / "self_test" / title.replace(" ", "_")
        trial.mkdir(parents=True, exist_ok=True)
        (trial / f"{name}.out").write_text("\n".join(changed) + "\n")
        errors, _, _ = check_result(case, expect, trial / f"{name}.out", end_ns, trial)
        caught = [error for error in errors if reason in error]
        passed += bool(caught)
        shown = caught[0] if caught else (errors[0] if errors else "passed")
        print(f"{'ok  ' if caught else 'FAIL'} {title} (must fail): {shown}", flush=True)
    total += 1
    changed_case = dict(case, traffic=case["traffic"] + [{"core_reset": {}}])
    errors, _, _ = check_result(changed_case, expect, out_dir / f"{name}.out", end_ns, work / "self_test")
    caught = [error for error in errors if "restarts CCM sequence numbers" in error]
    passed += bool(caught)
    shown = caught[0] if caught else (errors[0] if errors else "passed")
    print(f"{'ok  ' if caught else 'FAIL'} case with a core reset (must fail): {shown}", flush=True)
    print(f"self-test: {passed} of {total} trials as intended", flush=True)
    return 0 if passed == total else 1


def main():
    parser = argparse.ArgumentParser(description="run a CCM case on the synthesized netlist, without the monitor")
    parser.add_argument("case", help="tests/cases/NAME.json")
    parser.add_argument("--netlist", help="synthesized Verilog netlist of switch_top")
    parser.add_argument("--self-test", action="store_true",
                        help="run the case on the RTL without the monitor, then see changed results fail")
    parser.add_argument("--work", default=str(oam_build.tbbuild.BUILD / "oam_netlist"),
                        help="folder of the simulator and of cases/")
    parser.add_argument("--name", help="output name under the work folder")
    parser.add_argument("--timeout", type=float, default=7200.0, help="wall seconds per step")
    parser.add_argument("--max-sim-us", type=int, default=100000, help="simulated time limit")
    args = parser.parse_args()
    work = ROOT / args.work if not Path(args.work).is_absolute() else Path(args.work)
    if args.self_test:
        if args.netlist:
            parser.error("--self-test runs on the RTL")
        sys.exit(self_test(args.case, args, work))
    if not args.netlist:
        parser.error("give --netlist or --self-test")
    passed, summary = run(args.case, args, work, args.netlist)
    print(summary, flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
