#!/usr/bin/env python3
# =============================================================================
# run_meter_suite.py : run every tagged metered case in parallel
# =============================================================================

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_case  # noqa: E402
import run_meter_case  # noqa: E402
import run_suite  # noqa: E402
import tbbuild  # noqa: E402

ROOT = tbbuild.ROOT


def main():
    parser = argparse.ArgumentParser(description="run the tagged metered cases with the meter monitor")
    parser.add_argument("--tag", required=True, help="run cases carrying this tag, meter-short or meter-long")
    parser.add_argument("-j", "--jobs", type=int, default=3, help="cases run at once")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of CASE.json")
    run_meter_case.add_options(parser)
    args = parser.parse_args()
    args.name = None

    cases, failed = [], 0
    for path in sorted(Path(args.cases).glob("*.json")):
        try:
            tags = run_suite.case_tags(path)
        except (OSError, ValueError, AttributeError) as error:
            print(f"FAIL {path.stem}: unreadable case file: {error}", flush=True)
            failed += 1
            continue
        if args.tag in tags:
            if "meter" not in tags:
                print(f"FAIL {run_case.case_name(path)}: tagged {args.tag} but not meter", flush=True)
                failed += 1
            else:
                cases.append(path)

    built = True
    try:
        run_meter_case.simulator(args)
    except RuntimeError as error:
        print(f"error build: {error}", file=sys.stderr, flush=True)
        built = False

    passed, figures = 0, []
    if cases and built:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_meter_case.run_meter_case, str(path), args, False) for path in cases]
            for path, future in zip(cases, futures):
                try:
                    ok, summary, found = future.result()
                except Exception as error:
                    ok, summary, found = False, f"FAIL {run_case.case_name(path)}: {type(error).__name__}: {error}", {}
                print(summary, flush=True)
                passed += ok
                failed += not ok
                if ok and found.get("worst_ns") is not None:
                    figures.append((found["worst_ns"], found["margin_ns"], run_case.case_name(path)))
    elif cases:
        for path in cases:
            print(f"FAIL {run_case.case_name(path)}: simulator build failed", flush=True)
            failed += 1
    if not cases:
        print(f"error no case in {args.cases} carries the tag '{args.tag}'", file=sys.stderr, flush=True)

    if figures:
        worst = max(figures)
        least = min(figures, key=lambda item: item[1])
        print(f"worst update latency {worst[0] / 1000:.2f} us ({worst[2]}), least margin to the bound "
              f"{least[1] / 1000:.2f} us ({least[2]}), over {len(figures)} cases", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
