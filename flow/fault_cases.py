#!/usr/bin/env python3
# =============================================================================
# fault_cases.py : short top-level cases until the first failure
# =============================================================================
# A planted fault is caught once any short case fails, so the cases still
# queued are dropped after the first failure. A build failure or a case that
# cannot be read counts as a failure.
import argparse
import json
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb" / "top"))
import run_case  # noqa: E402
import tbbuild  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="run the short cases, stop at the first failure")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    run_case.add_options(parser)
    args = parser.parse_args()
    args.stim = args.expect = args.name = None

    cases = []
    for path in sorted((ROOT / "tests" / "cases").glob("*.json")):
        try:
            tags = json.loads(path.read_text()).get("tags", [])
        except (OSError, ValueError) as error:
            print(f"FAIL {path.stem}: unreadable case file: {error}", flush=True)
            sys.exit(1)
        if "short" in tags:
            cases.append(path)
    if not cases:
        print("FAIL no short case found", flush=True)
        sys.exit(1)

    try:
        tbbuild.build(None, "plain", extra=args.extra)
    except RuntimeError as error:
        print(f"FAIL build: {error}", flush=True)
        sys.exit(1)

    passed = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_case.run_case, str(path), args, False) for path in cases]
        for future in as_completed(futures):
            ok, summary = future.result()
            print(summary, flush=True)
            if not ok:
                for other in futures:
                    other.cancel()
                print(f"{passed} passed, 1 failed, {len(cases) - passed - 1} not run", flush=True)
                sys.exit(1)
            passed += 1
    print(f"{passed} passed, 0 failed", flush=True)


if __name__ == "__main__":
    main()
