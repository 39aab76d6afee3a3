#!/usr/bin/env python3
# =============================================================================
# coverage.py : rtl line coverage over every top-level case
# =============================================================================

import argparse
import json
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

parser = argparse.ArgumentParser(description="merge the line coverage of every top-level case")
parser.add_argument("--out", default=str(ROOT / "build" / "coverage"), help="build folder")
parser.add_argument("-j", "--jobs", type=int, default=4, help="cases run at once")
parser.add_argument("--min", type=float, default=90.0, help="required rtl line coverage in percent")
parser.add_argument("--cases", default="tests/cases", help="case folder, relative to the tree")
parser.add_argument("--no-run", action="store_true", help="merge the data of the last run only")
parser.add_argument("--since", action="append", default=[],
                    help="also report, and require --min of, the rtl lines added after this commit (repeatable)")
args = parser.parse_args()

out = Path(args.out).resolve()
tree = out / "tree"
cases_out = tree / "build" / "tb" / "cases"
meter_out = tree / "build" / "tb" / "meter" / "cases"
oam_out = tree / "build" / "tb" / "oam" / "cases"
failures = []

# -----------------------------------------------------------------------------
# Private copy of the tree
# -----------------------------------------------------------------------------
# The suite writes its cases under build/tb of the tree it runs in, so it runs
# in a copy to leave the shared build/tb alone.
if not args.no_run:
    out.mkdir(parents=True, exist_ok=True)
    subprocess.run(["rsync", "-a", "--delete", "--exclude", "/build", "--exclude", "/.git",
                    f"{ROOT}/", f"{tree}/"], check=True)
    for stale in [p for folder in (cases_out, meter_out, oam_out) for p in folder.glob("*.cov.dat")]:
        stale.unlink()

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
case_folder = tree / args.cases
expected = {}
suites = defaultdict(list)
for path in sorted(case_folder.glob("*.json")):
    try:
        data = json.loads(path.read_text())
        tags = data.get("tags", data.get("tag", []))
        tags = [tags] if isinstance(tags, str) else list(tags)
        name = data.get("name") if isinstance(data.get("name"), str) and data.get("name") else path.stem
    except (OSError, ValueError, AttributeError) as error:
        failures.append(f"unreadable case {path.name}: {error}")
        continue
    # metered and OAM cases run only under their own runners
    if "oam" in tags:
        run_tags = [t for t in ("oam-short", "oam-long") if t in tags]
        if not run_tags:
            failures.append(f"OAM case {path.name} carries neither the oam-short nor the oam-long tag")
    elif "meter" in tags:
        run_tags = [t for t in ("meter-short", "meter-long") if t in tags]
        if not run_tags:
            failures.append(f"metered case {path.name} carries neither the meter-short nor the meter-long tag")
    else:
        run_tags = [t for t in ("short", "long") if t in tags]
        if not run_tags:
            failures.append(f"case {path.name} carries neither the short nor the long tag")
    for tag in run_tags:
        suites[tag].append(name)
    expected[name] = oam_out if "oam" in tags else meter_out if "meter" in tags else cases_out
if not expected:
    failures.append(f"no case in {case_folder}")

# -----------------------------------------------------------------------------
# Suite runs with the coverage build
# -----------------------------------------------------------------------------
RUNNERS = {"short": "tb/top/run_suite.py", "long": "tb/top/run_suite.py",
           "meter-short": "tb/top/run_meter_suite.py", "meter-long": "tb/top/run_meter_suite.py",
           "oam-short": "tb/top/run_oam_suite.py", "oam-long": "tb/top/run_oam_suite.py"}
EXTRA_TAGS = ("meter-short", "meter-long", "oam-short", "oam-long")
if not args.no_run:
    for tag in ["short", "long"] + [t for t in EXTRA_TAGS if suites[t]]:
        log = out / f"suite_{tag}.log"
        command = [sys.executable, RUNNERS[tag], "--tag", tag, "--coverage",
                   "-j", str(args.jobs), "--cases", str(case_folder)]
        if tag.startswith("meter"):
            command += ["--work", str(meter_out.parent)]
        elif tag.startswith("oam"):
            command += ["--work", str(oam_out.parent)]
        print("$ " + " ".join(command[1:]), flush=True)
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True)
            stream.write(result.stdout)
        for line in result.stdout.splitlines():
            if line.startswith(("PASS", "FAIL", "error")) or line.endswith(" failed"):
                print("  " + line, flush=True)
        if result.returncode != 0:
            failures.append(f"suite --tag {tag} failed, see {log}")

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------
data_files = []
for name, folder in expected.items():
    path = folder / f"{name}.cov.dat"
    if path.exists() and path.stat().st_size > 0:
        data_files.append(path)
    else:
        failures.append(f"no coverage data for case {name}")

merged = out / "coverage.dat"
info = out / "coverage.info"
annotate = out / "annotate"
steps = [["verilator_coverage", "--write", str(merged)] + [str(p) for p in data_files],
         ["verilator_coverage", "--write-info", str(info), str(merged)],
         ["verilator_coverage", "--annotate", str(annotate), "--annotate-min", "1", str(merged)]]
for path in (merged, info):
    if path.exists():
        path.unlink()
if data_files:
    for command in steps:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            failures.append(" ".join(command[:2]) + " failed: " + result.stderr.strip()[-300:])
            break

# -----------------------------------------------------------------------------
# Line figures over rtl/
# -----------------------------------------------------------------------------
# A line counts once however many instances or coverage points it has, and it
# is covered when any point on it was hit in any case.
rtl = ROOT / "rtl"
rtl_files = sorted(p.relative_to(ROOT).as_posix() for p in rtl.rglob("*.sv")
                   if not p.relative_to(rtl).as_posix().startswith("mac/sim/"))
tree_prefix = str(tree / "rtl") + "/"
lines = defaultdict(dict)
branches = [0, 0]
unparsed = []
if info.exists():
    current = None
    for text in info.read_text().splitlines():
        if text.startswith("SF:"):
            source = text[3:]
            inside = source.startswith(tree_prefix) and not source.startswith(tree_prefix + "mac/sim/")
            current = "rtl/" + source[len(tree_prefix):] if inside else None
        elif text.startswith("DA:"):
            fields = text[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                unparsed.append(text)
            elif current is not None:
                number, count = int(fields[0]), int(fields[1])
                lines[current][number] = lines[current].get(number, 0) + count
        elif text.startswith("BRDA:"):
            fields = text[5:].split(",")
            if len(fields) != 4 or not (fields[3].isdigit() or fields[3] == "-"):
                unparsed.append(text)
            elif current is not None:
                branches[0] += fields[3] not in ("-", "0")
                branches[1] += 1
        elif text and not text.startswith(("TN:", "BRF:", "BRH:", "LF:", "LH:",
                                           "end_of_record", "FN", "FNDA:", "FNF:", "FNH:")):
            unparsed.append(text)
for text in unparsed[:5]:
    failures.append(f"unparsed line in {info.name}: {text}")

# per-instance coverage points, for information only
points_total = points_hit = 0
if merged.exists():
    for text in merged.read_text(errors="replace").splitlines():
        if not text.startswith("C '"):
            continue
        keys = dict(item.split("\x02", 1) for item in text[3:text.rindex("'")].split("\x01")
                    if "\x02" in item)
        source = keys.get("f", "")
        if source.startswith(tree_prefix) and not source.startswith(tree_prefix + "mac/sim/"):
            points_total += 1
            points_hit += int(text.rsplit(" ", 1)[1]) > 0

rows = []
for path in rtl_files:
    counted = lines.get(path, {})
    rows.append((path, sum(1 for c in counted.values() if c), len(counted)))
unknown = sorted(set(lines) - set(rtl_files))
for path in unknown:
    failures.append(f"coverage data names {path}, which is not in rtl/")

total = sum(r[2] for r in rows)
hit = sum(r[1] for r in rows)
if total == 0:
    failures.append("no rtl/ lines in the coverage data")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def percent(covered, counted):
    return f"{100.0 * covered / counted:6.1f}" if counted else "     -"


report = [f"{'Percent':>7}  {'Hit':>5}  {'Lines':>5}  Path"]
directories = defaultdict(lambda: [0, 0])
for path, covered, counted in rows:
    folder = str(Path(path).parent)
    directories[folder][0] += covered
    directories[folder][1] += counted
for folder, (covered, counted) in sorted(directories.items()):
    report.append(f"{percent(covered, counted)}%  {covered:5d}  {counted:5d}  {folder}/")
report.append("")
for path, covered, counted in sorted(rows, key=lambda r: (r[1] / r[2] if r[2] else 2.0, r[0])):
    report.append(f"{percent(covered, counted)}%  {covered:5d}  {counted:5d}  {path}")
report.append("")
figure = 100.0 * hit / total if total else 0.0
report.append(f"rtl line coverage {figure:.2f}% ({hit}/{total} lines, {len(data_files)} cases)")
if branches[1]:
    report.append(f"rtl branch coverage {100.0 * branches[0] / branches[1]:.2f}% "
                  f"({branches[0]}/{branches[1]} branches, for information)")
if points_total:
    report.append(f"rtl coverage points over instances {100.0 * points_hit / points_total:.2f}% "
                  f"({points_hit}/{points_total}, for information)")
if total and figure < args.min:
    failures.append(f"rtl line coverage {figure:.2f}% is under the required {args.min:.0f}%")

# -----------------------------------------------------------------------------
# Lines added after a commit
# -----------------------------------------------------------------------------
# Only added lines that carry a coverage point count, as for the whole figure.
for since in args.since:
    diff = subprocess.run(["git", "diff", "-U0", since, "--", "rtl"], cwd=ROOT,
                          capture_output=True, text=True)
    if diff.returncode != 0:
        failures.append(f"git diff against {since} failed: {diff.stderr.strip()[-200:]}")
    added, current = defaultdict(set), None
    for text in diff.stdout.splitlines():
        if text.startswith("+++ "):
            current = text[6:] if text.startswith("+++ b/") else None
        elif text.startswith("@@") and current:
            start = text.split("+", 1)[1].split(" ", 1)[0]
            first, _, count = start.partition(",")
            count = int(count) if count else 1
            added[current].update(range(int(first), int(first) + count))
    new_hit = new_total = 0
    missed = []
    for path in rtl_files:
        for number in sorted(added.get(path, ())):
            if number in lines.get(path, {}):
                new_total += 1
                if lines[path][number]:
                    new_hit += 1
                else:
                    missed.append(f"{path}:{number}")
    if diff.returncode == 0 and new_total == 0:
        failures.append(f"no counted rtl line was added after {since}")
    elif new_total:
        new_figure = 100.0 * new_hit / new_total
        report.append(f"rtl line coverage of lines added after {since} {new_figure:.2f}% "
                      f"({new_hit}/{new_total} lines)")
        report += ["  not hit " + m for m in missed[:60]]
        if new_figure < args.min:
            failures.append(f"coverage of the lines added after {since} {new_figure:.2f}% "
                            f"is under the required {args.min:.0f}%")

out.mkdir(parents=True, exist_ok=True)
(out / "coverage_rtl.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))
for failure in failures:
    print("error " + failure)
print("coverage " + ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
