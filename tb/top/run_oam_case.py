#!/usr/bin/env python3
# =============================================================================
# run_oam_case.py : run one service OAM case with the OAM monitor
# =============================================================================

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import oam_build  # noqa: E402
import oam_check  # noqa: E402
import run_case as plain  # noqa: E402
import run_meter_case  # noqa: E402
import run_suite  # noqa: E402
from model.case import CaseError, load  # noqa: E402
from model.switch import meter_replay, run_case as model_run  # noqa: E402

ROOT = oam_build.ROOT


def work_dir(args):
    # kept unresolved, since the build folder may be a link out of the tree
    return ROOT / args.work if not Path(args.work).is_absolute() else Path(args.work)


def variant_of(args):
    return "coverage" if getattr(args, "coverage", False) else "plain"


def simulator(args, build=True):
    if build:
        return oam_build.build(work_dir(args), variant=variant_of(args))
    binary = oam_build.obj_dir(work_dir(args), variant=variant_of(args)) / "Vtb_top"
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


def split_monitor(text):
    """The OAM monitor's lines and the meter monitor's lines of one run."""
    lines = text.splitlines()
    meter = [line for line in lines if line.startswith("meter ")]
    other = [line for line in lines if not line.startswith("meter ")]
    return "\n".join(other) + "\n", "\n".join(meter) + "\n"


def metered_expectation(case, stim_text, meter_text, expect_path):
    """Expectation of a case with meters, whose colours follow the monitored update cycles.

    As the meter runner does, the model runs once for the stimulus, the meter
    commands are placed at their monitored cycles, and the model runs again
    with them. Returns (expectation, errors, latency figures).
    """
    try:
        loaded = load(str(case))
        first = model_run(loaded)
    except (CaseError, ValueError, KeyError, ImportError) as error:
        return None, [f"model: {error}"], {}
    items, lines = run_meter_case.stim_items(stim_text)
    if lines != first.lines:
        return None, ["the stimulus run is not the one the model writes for this case"], {}
    timeline, errors = run_meter_case.parse_monitor(meter_text)
    try:
        plan = meter_replay(first.meter_host, timeline)
        second = model_run(loaded, plan)
    except (CaseError, ValueError, KeyError, ImportError) as error:
        return None, errors + [f"model with the update cycles: {error}"], {}
    if second.lines != first.lines:
        errors.append("the model's stimulus changed with the update cycles")
    expect = json.loads(json.dumps(second.expectation()))
    Path(expect_path).write_text(json.dumps(expect, indent=1) + "\n")
    latency, figures = run_meter_case.check_latency(second.meter_matches, timeline, items)
    return expect, errors + latency, figures


def check_files(case_dir, name, work, case=None):
    """Check a finished run from its stimulus, expectation, monitor and result files.

    A case with meters (case given and tagged meter) gets its expectation
    from its meter monitor lines first.
    """
    stim = case_dir / f"{name}.stim"
    oam_text, meter_text = split_monitor((case_dir / f"{name}.oam").read_text())
    errors, meter_figures = [], {}
    if case is not None and "meter" in run_suite.case_tags(Path(case)):
        expect, errors, meter_figures = metered_expectation(case, stim.read_text(), meter_text,
                                                            case_dir / f"{name}.expect.json")
        if expect is None:
            return errors, [], {}
    else:
        expect = json.loads((case_dir / f"{name}.expect.json").read_text())
    found, report, figures = oam_check.check_run(expect, stim.read_text().splitlines(), oam_text,
                                                 case_dir / f"{name}.out", work)
    if meter_figures:
        figures["meter"] = run_meter_case.figures_text(meter_figures)
    return errors + found, report, figures


def run_oam_case(case, args, build=True):
    """Return (passed, one-line summary, figures)."""
    name = args.name or plain.case_name(case)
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
    metered = ["--meter"] if "meter" in run_suite.case_tags(Path(case)) else []
    ok, message = plain.run_step([sys.executable, "-m", "model.stim", Path(case).resolve(), "-o", stim, "--oam"]
                                 + metered, log, args.timeout)
    if not ok:
        return False, f"FAIL {name}: model.stim {message}", {}

    result, monitor = out_dir / f"{name}.out", out_dir / f"{name}.oam"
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

    work = out_dir / f"{name}.check"
    work.mkdir(exist_ok=True)
    errors, report, figures = check_files(out_dir, name, work, case)
    with open(log, "a") as out:
        out.write("\n".join(["check:"] + ["  " + e for e in errors] + report
                            + [oam_check.figures_text(figures)]) + "\n")
    if errors:
        more = f" (+{len(errors) - 1} more, see {log})" if len(errors) > 1 else ""
        return False, f"FAIL {name}: {errors[0]}" + more, figures
    elapsed = time.monotonic() - started
    details = "; ".join(item for item in (f"{elapsed:.1f} s", oam_check.figures_text(figures), drain_note,
                                          plain.speed_of(text)) if item)
    return True, f"PASS {name} ({details})", figures


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def first_line(text, test):
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if test(line.split()):
            return lines, number
    return lines, None


def late_ccm(monitor, result, expect):
    """The first OAM frame at the pins moved 100 us later."""
    lines, number = first_line(result, lambda words: words[:1] == ["tx"] and is_oam(words, expect))
    if number is None:
        return None
    words = lines[number].split()
    words[2] = str(int(float(words[2])) + 100000)
    lines[number] = " ".join(words)
    return monitor, "\n".join(lines) + "\n"


def missing_ccm(monitor, result, expect):
    lines, number = first_line(result, lambda words: words[:1] == ["tx"] and is_oam(words, expect))
    if number is None:
        return None
    del lines[number]
    return monitor, "\n".join(lines) + "\n"


def wrong_byte(monitor, result, expect):
    lines, number = first_line(result, lambda words: words[:1] == ["tx"] and is_oam(words, expect))
    if number is None:
        return None
    words = lines[number].split()
    data = bytearray.fromhex(words[4])
    data[40] ^= 0x01
    words[4] = data.hex()
    lines[number] = " ".join(words)
    return monitor, "\n".join(lines) + "\n"


def data_out_of_order(monitor, result, expect):
    """Two data frames of one port and class swapped."""
    lines = result.splitlines()
    by_port = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["tx"] and not is_oam(words, expect):
            by_port.setdefault(words[1], []).append(number)
    for numbers in by_port.values():
        for a, b in zip(numbers, numbers[1:]):
            if lines[a].split()[4] != lines[b].split()[4]:
                lines[a], lines[b] = lines[b], lines[a]
                return monitor, "\n".join(lines) + "\n"
    return None


def wrong_tick(monitor, result, expect):
    """The first defect change of the design moved one tick later."""
    lines, number = first_line(monitor, lambda words: words[:2] == ["oam", "status"])
    if number is None:
        return None
    words = lines[number].split()
    words[2] = str(int(words[2]) + oam_check.TICK_CYCLES)
    lines[number] = " ".join(words)
    return "\n".join(lines) + "\n", result


def wrong_status(monitor, result, expect):
    """MEP_STATUS of MEP 0 off by one, on the bus and at the pins alike."""
    lines, number = first_line(result, lambda words: words[:2] == ["rd", "mep0"])
    if number is None:
        return None
    words = lines[number].split()
    value = int(words[3], 16)
    words[3] = f"0x{value ^ 1:08x}"
    lines[number] = " ".join(words)
    seen = monitor.splitlines()
    for at in reversed(range(len(seen))):
        parts = seen[at].split()
        if parts[:2] == ["oam", "bus"] and parts[3:6] == ["R", "3000", f"{value:08x}"]:
            parts[5] = f"{value ^ 1:08x}"
            seen[at] = " ".join(parts)
            return "\n".join(seen) + "\n", "\n".join(lines) + "\n"
    return None


def early_pause_end(monitor, result, expect):
    """The end of the PAUSE of port 0 moved 1 ms earlier, so the CCM it held leaves late."""
    lines, number = first_line(monitor, lambda words: words[:2] == ["oam", "pause"] and "[0]" in words[2]
                               and words[3] == "0" and float(words[4]) > 1e6)
    if number is None:
        return None
    words = lines[number].split()
    words[4] = f"{float(words[4]) - 1e6:.3f}"
    lines[number] = " ".join(words)
    return "\n".join(lines) + "\n", result


def uncounted_flush(monitor, result, expect):
    """TX_FIFO_FLUSHED of port 1 one short, as if the discarded CCM were not counted."""
    lines, number = first_line(result, lambda words: words[:2] == ["rd", "end.p1.TX_FIFO_FLUSHED"])
    if number is None or int(lines[number].split()[3], 16) == 0:
        return None
    words = lines[number].split()
    words[3] = f"0x{int(words[3], 16) - 1:08x}"
    lines[number] = " ".join(words)
    return monitor, "\n".join(lines) + "\n"


def lost_trapped(monitor, result, expect):
    """The last trapped CCM of port 0 never entered the CCM queue."""
    lines = monitor.splitlines()
    number = max((k for k, line in enumerate(lines) if line.split()[:2] == ["oam", "queue"]
                  and line.split()[3] == "0"), default=None)
    if number is None:
        return None
    del lines[number]
    return "\n".join(lines) + "\n", result


def is_oam(words, expect):
    """A tx line that carries a CFM frame with a source address of one of the device's ports."""
    if len(words) < 5 or len(words[4]) < 40:
        return False
    data = bytes.fromhex(words[4])
    tags = 4 if data[12:14] in (b"\x81\x00", b"\x88\xa8") else 0
    return data[12 + tags:14 + tags] == b"\x89\x02" and data[6:12].hex() in expect["oam"]["macs"]


SELF_TEST_CASE = {
    "name": "oam_self_test",
    "description": "Two MEPs at 3.33 ms on ports 0 and 1 with their remote entries, a peer played on port 0 that "
                   "stops, so MEP 0 enters loss of continuity, and unicast data between ports 2 and 3. A PAUSE of "
                   "5.1 ms holds a CCM of port 0, and a port reset of port 1 while it is paused discards a CCM "
                   "from its TX FIFO.",
    "tags": ["oam", "oam-short"],
    "config": {
        "flows": [{"vid": 1, "dmac": "02:00:00:00:00:03", "mask": [3]}],
        "oam": {
            "mac": {"0": "02:00:00:00:0a:00", "1": "02:00:00:00:0a:01"},
            "meps": [{"index": 0, "port": 0, "vid": 100, "mel": 4, "mepid": 10, "maid": {"icc": "SELFTEST00001"}},
                     {"index": 1, "port": 1, "vid": 0, "mel": 2, "mepid": 11, "maid": {"icc": "SELFTEST00002"}}],
            "remotes": [{"index": 0, "mep": 0, "mepid": 20}],
            "peers": {"far": {"port": 0, "vid": 100, "mel": 4, "mepid": 20, "maid": {"icc": "SELFTEST00001"}}},
        },
    },
    "traffic": [
        {"play": {"ns": 24_000_000, "peers": {"far": [[0, 7_000_000]]},
                  "steps": [[1_000_000 + 20_000 * k, {"frame": {"port": 2, "len": 200 + k,
                                                                "eth": {"dst": "02:00:00:00:00:03"}}}]
                            for k in range(4)] + [[12_000_000, {"frame": {"port": 0, "pause": 10000}}],
                                                  [23_900_000, {"rd": {"addr": "0x3000", "label": "mep0"}}]]}},
        {"rd": {"addr": "0x0630", "label": "changed"}},
        {"frame": {"port": 1, "pause": 65535}},
        {"wait": 4_000_000},
        {"port_enable": "0xFD"},
        {"port_enable": "0xFF"},
        {"counters": "end"},
    ],
}


def self_test(args):
    out_dir = work_dir(args) / "cases"
    work = work_dir(args) / "oam_self_test"
    work.mkdir(parents=True, exist_ok=True)
    case = work / "oam_self_test.json"
    case.write_text(json.dumps(SELF_TEST_CASE, indent=1) + "\n")
    args.name = None
    outcome = run_oam_case(case, args, build=not args.no_build)
    print(f"{'ok  ' if outcome[0] else 'FAIL'} as run (must pass): {outcome[1]}", flush=True)
    passed, total = int(outcome[0]), 1

    name = "oam_self_test"
    paths = {suffix: out_dir / f"{name}{suffix}" for suffix in (".stim", ".expect.json", ".oam", ".out")}
    if not all(path.exists() for path in paths.values()):
        print("FAIL the run left no files to change", flush=True)
        return 1
    expect = json.loads(paths[".expect.json"].read_text())
    monitor, result = paths[".oam"].read_text(), paths[".out"].read_text()
    trials = [
        ("CCM 100 us late", late_ccm, "outside 0 to"),
        ("CCM missing", missing_ccm, "missing"),
        ("CCM with a wrong byte", wrong_byte, "missing"),
        ("data frames out of order", data_out_of_order, "missing or out of order"),
        ("defect change a tick late", wrong_tick, "the model in cycle"),
        ("MEP_STATUS off by one", wrong_status, "the model gives"),
        ("PAUSE end 1 ms early", early_pause_end, "outside 0 to"),
        ("flushed CCM not counted", uncounted_flush, "OAM frames discarded"),
        ("trapped CCM never queued", lost_trapped, "neither entered a local queue"),
    ]
    for title, change, reason in trials:
        total += 1
        changed = change(monitor, result, expect)
        if changed is None:
            print(f"FAIL {title} (must fail): the run gave nothing to change", flush=True)
            continue
        trial = work / title.replace(" ", "_")
        trial.mkdir(exist_ok=True)
        for suffix in (".stim", ".expect.json"):
            (trial / f"{name}{suffix}").write_text(paths[suffix].read_text())
        (trial / f"{name}.oam").write_text(changed[0])
        (trial / f"{name}.out").write_text(changed[1])
        errors, _, _ = check_files(trial, name, trial)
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
    parser.add_argument("--work", default=str(oam_build.WORK), help="folder of the simulator and of cases/")
    parser.add_argument("--coverage", action="store_true", help="use the line-coverage build")
    parser.add_argument("--timeout", type=float, default=3600.0, help="wall seconds per step")
    parser.add_argument("--max-sim-us", type=int, default=2000000, help="simulated time limit")


def main():
    parser = argparse.ArgumentParser(description="run one service OAM case with the OAM monitor")
    parser.add_argument("case", nargs="?", help="tests/cases/NAME.json")
    parser.add_argument("--name", help="output name under the work folder")
    parser.add_argument("--no-build", action="store_true", help="use the existing simulator")
    parser.add_argument("--check-only", action="store_true",
                        help="check the files of an earlier run of the case again, without simulating")
    parser.add_argument("--self-test", action="store_true",
                        help="run a built-in case, then see the check fail on changed monitor and result files")
    add_options(parser)
    args = parser.parse_args()
    if args.self_test:
        if args.case:
            parser.error("--self-test runs its own case")
        sys.exit(self_test(args))
    if args.case is None:
        parser.error("give CASE.json or --self-test")
    if args.check_only:
        name = args.name or plain.case_name(args.case)
        out_dir = work_dir(args) / "cases"
        work = out_dir / f"{name}.check"
        work.mkdir(parents=True, exist_ok=True)
        errors, report, figures = check_files(out_dir, name, work, args.case)
        for line in errors[:40] + report[:10]:
            print("  " + line)
        print(f"{'FAIL' if errors else 'PASS'} {name} ({oam_check.figures_text(figures)})")
        sys.exit(1 if errors else 0)
    passed, summary, _ = run_oam_case(args.case, args, build=not args.no_build)
    print(summary, flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
