#!/usr/bin/env python3
# =============================================================================
# check_harness.py : testbench self-check on the stand-in top level
# =============================================================================

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUN_CASE = HERE.parent / "run_case.py"

# Each check names its stimulus, the stand-in it runs on, whether it has an
# expectation file and whether the run must pass. The failing ones prove that
# the harness reports each fault.
CHECKS = [
    ("loopback",     "loop", True,  True),
    ("mdio",         "loop", True,  True),
    ("host",         "host", True,  True),
    ("bad_fcs",      "loop", True,  False),
    ("poll_timeout", "loop", False, False),
    ("no_preamble",  "loop", False, False),
]

MARKERS = {
    "bad_fcs":      "result differs",
    "poll_timeout": "error poll timeout",
    "no_preamble":  "without a 7-byte preamble",
}


def main():
    for standin in ("loop", "host"):
        build = subprocess.run([sys.executable, str(HERE.parent / "tbbuild.py"), "--standin", standin],
                               capture_output=True, text=True)
        if build.returncode != 0:
            print(build.stderr.strip())
            print(f"0 passed, {len(CHECKS)} failed")
            sys.exit(1)

    passed = failed = 0
    for name, standin, with_expect, must_pass in CHECKS:
        command = [sys.executable, str(RUN_CASE), "--standin", standin, "--no-build", "--name", f"standin_{name}",
                   "--stim", str(HERE / f"{name}.stim"), "--timeout", "300"]
        if with_expect:
            command += ["--expect", str(HERE / f"{name}.expect")]
        result = subprocess.run(command, capture_output=True, text=True)
        summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
        if must_pass:
            ok = result.returncode == 0
        else:
            ok = result.returncode != 0 and MARKERS[name] in summary
        print(f"{'ok  ' if ok else 'BAD '} {name:13s} {'expects pass' if must_pass else 'expects fail'}: "
              f"{summary}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
