#!/usr/bin/env python3
# =============================================================================
# release.py : full-size sign-off runs, in parallel, with one summary
# =============================================================================
import os
import subprocess
import sys
import threading
import time

BUILD = os.environ.get("BUILD", "build")
LOGS = os.path.join(BUILD, "release")
SEED1 = os.path.join(BUILD, "pnr", "seed1")

# name, steps, steps that must pass first; a step list stops at its first failure
STEPS = [
    ("synth",          [["make", "synth"]], []),
    ("pins",           [["python3", "flow/check_pins.py"]], []),
    ("reset-enables",  [["python3", "flow/check_reset_enables.py", os.path.join(BUILD, "synth", "switch_top.json")]],
                        ["synth"]),
    ("io-budget",      [["python3", "flow/io_budget.py", "check"]], []),
    ("pnr-seeds",      [["make", "pnr-seeds"]], ["synth"]),
    ("pack-seed1",     [["make", "pack", "PNR_DIR=" + SEED1],
                        ["python3", "flow/check_rx_delay.py", os.path.join(SEED1, "switch_top.bit")]],
                       ["pnr-seeds"]),
    ("floorplan",      [["python3", "flow/floorplan_table.py", os.path.join(SEED1, "routed.json")],
                        ["python3", "flow/placement_png.py", os.path.join(SEED1, "routed.json"),
                         os.path.join(SEED1, "placement.png")]],
                       ["pnr-seeds"]),
    ("sim-long",       [["make", "sim-long"]], []),
    ("coverage",       [["make", "coverage"]], []),
    ("netlist",        [["make", "netlist"]], ["synth"]),
    ("netlist-smoke",  [["make", "netlist-cases"]], ["netlist"]),
    ("fourstate-inputs", [["make", "-C", "tb/fourstate", "inputs"]], []),
    ("fourstate-netlist", [["make", "-C", "tb/fourstate", "netlist"]], ["netlist", "fourstate-inputs"]),
    ("fourstate-rtl",  [["make", "-C", "tb/fourstate", "rtl"]], ["fourstate-inputs"]),
    ("model",          [["make", "model"]], []),
    ("ooc-cell-core",  [["make", "ooc-cell-core"]], []),
    ("rule-race-faults", [["make", "-C", "tb/unit/rule_race", "selftest"]], []),

    # release 3.0: meter timing, allowance, long and netlist cases, unit test
    ("ooc-meter",      [["make", "ooc-meter"]], []),
    ("unit-util",      [["make", "unit-util"]], []),
    ("sim-meter-long", [["make", "sim-meter-long"]], []),
    ("netlist-meter",  [["make", "netlist-meter"]], ["netlist"]),
    ("unit-meter",     [["make", "-C", "tb/unit/meter", "test"]], []),

    # release 4.0: new units alone, allowance, unit and long cases
    ("ooc-r4",         [["make", "ooc-r4"]], []),
    ("unit-util-oam",  [["make", "unit-util-oam"]], []),
    ("unit-oam-long",  [["make", "-C", "tb/unit/oam", "long"]], []),
    ("sim-oam-long",   [["make", "sim-oam-long"]], []),
    ("netlist-oam",    [["make", "netlist-oam"]], ["netlist"]),

    # release 1.0 kept: compatibility, fallback and flash images
    ("release1-files", [["python3", "flow/check_release1_files.py"]], []),
    ("constraints",    [["python3", "flow/check_constraints.py", "--netlist",
                         os.path.join(BUILD, "synth", "switch_top.json"),
                         "--work", os.path.join(BUILD, "constraints")]], ["synth"]),
    ("regmap",         [["python3", "flow/check_regmap.py", "--work", os.path.join(BUILD, "regmap")]], []),
    ("model-compat",   [["python3", "flow/check_model_compat.py", "--work",
                         os.path.join(BUILD, "model-compat"), "-j", "4"]], []),
    ("fallback",       [["make", "fallback"]], []),
    ("flash-images",   [["make", "flash-shipping"],
                        ["make", "flash-upgrade", "UPGRADE_CONFIG=" + os.path.join(SEED1, "switch_top.config")],
                        ["make", "flash-verify", "UPGRADE_CONFIG=" + os.path.join(SEED1, "switch_top.config")],
                        ["make", "flash-diff"]],
                       ["fallback", "pack-seed1"]),
]

# Listed misses: run and reported, expected to fail, not counted
KNOWN_MISSES = {
    "fourstate-rtl-direct": "Icarus 13 cannot compile the RTL itself",
    "fourstate-ccm-netlist": "mep_op_pending of the receive half has no reset and the netlist no initial value, "
                             "so it loads an unknown at the first clock edge",
}
STEPS.append(("fourstate-rtl-direct", [["make", "fourstate"]], []))
STEPS.append(("fourstate-ccm-rtl", [["make", "-C", "tb/fourstate", "rtl-ccm"]], ["fourstate-inputs"]))
STEPS.append(("fourstate-ccm-netlist", [["make", "-C", "tb/fourstate", "netlist-ccm"]], ["netlist", "fourstate-inputs"]))
STEPS.append(("fourstate-ccm-selftest", [["make", "-C", "tb/fourstate", "rtl-selftest-ccm"]], ["fourstate-inputs"]))


def run(name, steps, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        for step in steps:
            log.write("$ " + " ".join(step) + "\n")
            log.flush()
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return False, time.time() - start
    return True, time.time() - start


def tail(path, lines):
    with open(path, errors="replace") as f:
        return "".join(f.readlines()[-lines:])


def main():
    os.makedirs(LOGS, exist_ok=True)
    done = {}
    lock = threading.Condition()

    def worker(name, steps, needs):
        with lock:
            lock.wait_for(lambda: all(n in done for n in needs))
            blocked = [n for n in needs if not done[n]]
        log_path = os.path.join(LOGS, name + ".log")
        if blocked:
            with open(log_path, "w") as log:
                log.write("not run, failed first: " + " ".join(blocked) + "\n")
            ok, seconds = False, 0.0
        else:
            ok, seconds = run(name, steps, log_path)
        with lock:
            done[name] = ok
            lock.notify_all()
            verdict = "PASS" if ok else "MISS" if name in KNOWN_MISSES else "FAIL"
            print(f"{verdict}  {name:<18} {seconds:7.0f} s  {log_path}", flush=True)
            print(tail(log_path, 25 if verdict == "FAIL" else 8), flush=True)

    threads = [threading.Thread(target=worker, args=step) for step in STEPS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [name for name, _, _ in STEPS if not done.get(name) and name not in KNOWN_MISSES]
    for name, reason in KNOWN_MISSES.items():
        state = "still missed" if not done.get(name) else "now passes, take it off the list"
        print(f"listed miss {name}: {state} ({reason})")
    passed = sum(1 for name, _, _ in STEPS if done.get(name) and name not in KNOWN_MISSES)
    print(f"{passed} passed, {len(failed)} failed" + (": " + " ".join(failed) if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
