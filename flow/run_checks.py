#!/usr/bin/env python3
# =============================================================================
# run_checks.py : run every CI check in parallel and summarize
# =============================================================================
import concurrent.futures
import os
import subprocess
import sys
import time

BUILD = os.environ.get("BUILD", "build")
LOGS = os.path.join(BUILD, "ci")

# name, command; a chain runs its steps in order and stops at the first failure
CHECKS = [
    ("lint",          [["make", "lint"]]),
    ("pins",          [["python3", "flow/check_pins.py"]]),
    ("model-test",    [["make", "model-test"]]),
    ("sim-short",     [["make", "sim-short"]]),
    ("sim-meter",     [["make", "sim-meter"]]),
    ("meter-runner-self-test", [["python3", "tb/top/run_meter_case.py", "--self-test"]]),
    ("sim-oam",       [["make", "sim-oam"]]),
    ("oam-runner-self-test", [["python3", "tb/top/run_oam_case.py", "--self-test"]]),
    ("oam-netlist-runner-self-test", [["python3", "tb/top/run_oam_netlist.py", "--self-test",
                                       "tests/cases/oam_netlist.json"]]),
    ("faults",        [["python3", "flow/faults.py", "run", "-j", "3"]]),
    ("io-budget",     [["python3", "flow/io_budget.py", "check"],
                       ["python3", "flow/io_budget.py", "self-test"]]),
    ("hold-probe",    [["make", "-C", "flow/holdprobe", "test"]]),
    ("landing-check", [["make", "-C", "tb/top", "landing-check"]]),
    ("rx-delay-check", [["python3", "flow/check_rx_delay.py", "--self-test", "--work", BUILD + "/rxdelay_selftest"]]),
    ("synth-pnr-pack", [["make", "synth"],
                        ["python3", "flow/check_constraints.py", "--netlist", BUILD + "/synth/switch_top.json",
                         "--work", BUILD + "/constraints"],
                        ["python3", "flow/check_reset_enables.py", BUILD + "/synth/switch_top.json"],
                        ["make", "pnr-ci"],
                        ["make", "pack", "PNR_DIR=" + BUILD + "/pnr/ci"]]),
    ("release1-files", [["python3", "flow/check_release1_files.py"],
                        ["python3", "flow/check_release1_files.py", "--self-test"]]),
    ("sim-reset-write", [["python3", "tb/top/run_reset_write.py", "--self-test"],
                         ["python3", "tb/top/run_reset_write.py", "-j", "8", "--work", BUILD + "/tb/reset_write"]]),
    ("reset-enables-self-test", [["python3", "flow/check_reset_enables.py", "--self-test",
                                  "--work", BUILD + "/reset_enables_selftest"]]),
    ("constraints-self-test", [["python3", "flow/check_constraints.py", "--self-test",
                                "--work", BUILD + "/constraints_selftest"]]),
    ("flash-images",  [["make", "flash-selftest"], ["make", "fallback-selftest"]]),
    ("case-generators", [["python3", "tests/cases/generators/check.py"],
                         ["python3", "tests/cases/generators/check.py", "--self-test"]]),
    ("model-compat",  [["python3", "flow/check_model_compat.py", "--work", BUILD + "/model-compat", "-j", "4"],
                       ["python3", "flow/check_model_compat.py", "--self-test", "--sample", "3",
                        "--work", BUILD + "/model-compat-selftest", "-j", "4"]]),
    ("setup-paths-self-test", [["python3", "flow/setup_paths.py", "--selftest"]]),
    ("regmap",        [["python3", "flow/check_regmap.py", "--work", BUILD + "/regmap"],
                       ["python3", "flow/check_regmap.py", "--self-test", "-j", "3", "--work", BUILD + "/regmap"]]),
]


# one check per unit testbench folder
for folder in sorted(os.listdir("tb/unit")):
    if os.path.exists(os.path.join("tb/unit", folder, "Makefile")):
        CHECKS.append(("unit-" + folder, [["make", "-C", os.path.join("tb/unit", folder), "test"]]))
    else:
        CHECKS.append(("unit-" + folder, [["false"]]))


def run(name, steps):
    log_path = os.path.join(LOGS, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        for step in steps:
            log.write("$ " + " ".join(step) + "\n")
            log.flush()
            result = subprocess.run(step, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                return name, False, time.time() - start, log_path
    return name, True, time.time() - start, log_path


def tail(path, lines=25):
    with open(path, errors="replace") as f:
        return "".join(f.readlines()[-lines:])


def main():
    os.makedirs(LOGS, exist_ok=True)
    only = sys.argv[1:]
    checks = [c for c in CHECKS if not only or c[0] in only]
    results = []
    with concurrent.futures.ThreadPoolExecutor(len(checks)) as pool:
        futures = [pool.submit(run, name, steps) for name, steps in checks]
        for future in concurrent.futures.as_completed(futures):
            name, ok, seconds, log_path = future.result()
            results.append((name, ok))
            print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {seconds:7.1f} s  {log_path}", flush=True)
            if not ok:
                print(tail(log_path), flush=True)
            else:
                print(tail(log_path, 6), flush=True)

    passed = sum(ok for _, ok in results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
