#!/usr/bin/env python3
# =============================================================================
# summary.py : count unit test results, fail on a miss or nothing run
# =============================================================================
import sys

passed, failed = 0, 0
try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError:
    lines = []
for line in lines:
    if line.startswith("PASS "):
        passed += 1
    elif line.startswith("FAIL "):
        failed += 1
        print(line)
if passed + failed == 0:
    failed = 1
    print("FAIL no test result found")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
