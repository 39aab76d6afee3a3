#!/usr/bin/env python3
# =============================================================================
# faults.py : draw planted faults and check that CI catches them
# =============================================================================
import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import concurrent.futures

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "flow", "faults.tsv")
COLUMNS = ["id", "file", "operator", "status", "line"]
COPY_DIRS = ["rtl", "tb", "model", "tests", "flow", "doc"]
COPY_FILES = ["Makefile"]

# -----------------------------------------------------------------------------
# Operators, fixed list: name -> (file kind, pattern, replacement function)
# -----------------------------------------------------------------------------
def _invert_if(m):
    return m.group(1) + "(!(" + m.group(2) + "))"


def _const_off(m):
    # one up, or one down where one up does not fit the width
    width, value = int(m.group(1)), int(m.group(2))
    value = value + 1 if value + 1 < (1 << width) else value - 1
    return f"{width}'d{value}"


OPERATORS = {
    "cond_invert": ("sv",  re.compile(r"(\bif\s*)\((.+)\)(?=\s*(begin)?\s*$)"), _invert_if),
    "eq_swap":     ("sv",  re.compile(r"==|!="), lambda m: "!=" if m.group(0) == "==" else "=="),
    "logic_swap":  ("sv",  re.compile(r"&&|\|\|"), lambda m: "||" if m.group(0) == "&&" else "&&"),
    "const_off":   ("sv",  re.compile(r"(?<![\w'.])(\d+)'d(\d+)\b"), _const_off),
    "arith_swap":  ("sv",  re.compile(r" \+ | - "), lambda m: " - " if m.group(0) == " + " else " + "),
    "bit_swap":    ("sv",  re.compile(r" & | \| "), lambda m: " | " if m.group(0) == " & " else " & "),
    "iotype_swap": ("lpf", re.compile(r"LVCMOS25|LVCMOS33"),
                    lambda m: "LVCMOS33" if m.group(0) == "LVCMOS25" else "LVCMOS25"),
    "freq_halve":  ("lpf", re.compile(r"(FREQUENCY\s+\w+\s+\"[^\"]+\"\s+)([\d.]+)"),
                    lambda m: m.group(1) + f"{float(m.group(2)) / 2:g}"),
}

# command, files it needs in the faulted copy, output that a failure must show
LINT = (["make", "lint"], [], None)
SHORT_CASES = (["python3", "flow/fault_cases.py", "-j", "4"], ["flow/fault_cases.py"], None)
METER_CASES = (["make", "sim-meter"], ["tb/top/run_meter_suite.py"], None)
OAM_CASES = (["make", "sim-oam"], ["tb/top/run_oam_suite.py"], None)

# Every meter is disabled in the unmetered cases, so a fault on a colour path
# outside the meter shows only in the metered cases, which run last.
CHECKS = {
    "sv":  [LINT, SHORT_CASES, METER_CASES],
    "lpf": [(["python3", "flow/check_pins.py"], ["flow/check_pins.py"], None)],
}

# A meter fault may leave every unmetered case intact, so the meter's own
# unit test and the metered short cases run before the other short cases.
# The unit test also plants its own faults in the meter, and one that no
# longer applies over a planted line fails it too, so only a failure of the
# test itself counts as a catch.
FILE_CHECKS = {
    "rtl/fwd/meter.sv": [LINT,
                         (["make", "-C", "tb/unit/meter", "test"], ["tb/unit/meter/Makefile"],
                          re.compile(r"^FAIL (?!mutants? )", re.M)),
                         METER_CASES,
                         SHORT_CASES],
}


# Release 4.0 units run their own unit tests first. A unit test that also plants
# faults of its own reports them as "mutant" lines, which are not catches.
def unit_test(folder):
    return (["make", "-C", folder, "test"], [folder + "/Makefile"], re.compile(r"^FAIL (?!mutants? )", re.M))


FILE_CHECKS.update({
    "rtl/fwd/classifier_trap.sv": [LINT, unit_test("tb/unit/trap"), SHORT_CASES],
    "rtl/oam/local_port.sv":      [LINT, unit_test("tb/unit/local_port"), SHORT_CASES],
    "rtl/host/spi_slave.sv":      [LINT, unit_test("tb/unit/spi_burst"), SHORT_CASES],
    "rtl/oam/tx_insert.sv":       [LINT, unit_test("tb/unit/oam"), SHORT_CASES, OAM_CASES],
    "rtl/oam/oam.sv":             [LINT, unit_test("tb/unit/oam"), OAM_CASES],
    "rtl/oam/oam_tx.sv":          [LINT, unit_test("tb/unit/oam"), OAM_CASES],
    "rtl/oam/oam_tx_send.sv":     [LINT, unit_test("tb/unit/oam"), OAM_CASES],
    "rtl/oam/oam_rx.sv":          [LINT, unit_test("tb/unit/oam"), OAM_CASES],
})


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "sv"


def checks_of(path):
    return FILE_CHECKS.get(path, CHECKS[kind_of(path)])


def skip_line(text):
    body = text.strip()
    return (not body or body.startswith("//") or body.startswith("#")
            or "assert" in body or "$display" in body or "$error" in body)


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    for raw in open(TABLE):
        if raw.startswith("#") or not raw.strip():
            continue
        fields = raw.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"faults: malformed table row: {raw!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as f:
        f.write("# Planted faults, drawn by flow/faults.py draw; rows are only ever added.\n")
        f.write("# status: active, or equivalent with its reason\n")
        f.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            f.write("\t".join(row[c] for c in COLUMNS) + "\n")


# -----------------------------------------------------------------------------
# Apply: the fault follows its line when the line moves or is edited
# -----------------------------------------------------------------------------
def locate(lines, anchor):
    stripped = [l.strip() for l in lines]
    if anchor in stripped:
        return stripped.index(anchor)
    close = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.75)
    return stripped.index(close[0]) if close else None


def apply_fault(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.isfile(path):
        return f"{row['file']} not found"
    lines = open(path).read().split("\n")
    index = locate(lines, row["line"])
    if index is None:
        return f"line not found in {row['file']}"
    _, pattern, replace = OPERATORS[row["operator"]]
    new, count = pattern.subn(replace, lines[index], count=1)
    if count == 0 or new == lines[index]:
        return f"operator {row['operator']} no longer applies to line {index + 1}"
    lines[index] = new
    open(path, "w").write("\n".join(lines))
    return None


# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------
def added_lines(since):
    """Stripped lines that the RTL gained after a commit."""
    diff = subprocess.run(["git", "diff", "-U0", since, "--", "rtl"], cwd=ROOT,
                          capture_output=True, text=True)
    if diff.returncode != 0:
        sys.exit(f"faults: git diff against {since} failed: {diff.stderr.strip()}")
    added, current = set(), None
    for line in diff.stdout.split("\n"):
        if line.startswith("+++ b/"):
            current = line[6:]
        elif line.startswith("+") and not line.startswith("+++") and current:
            added.add((current, line[1:].strip()))
    return added


def candidates():
    files = []
    for dirpath, _, names in os.walk(os.path.join(ROOT, "rtl")):
        if os.sep + "sim" in dirpath:
            continue
        files += [os.path.join(dirpath, n) for n in names if n.endswith((".sv", ".lpf"))]
    found = []
    for path in sorted(files):
        rel = os.path.relpath(path, ROOT)
        for text in open(path).read().split("\n"):
            if skip_line(text):
                continue
            for name, (kind, pattern, _) in OPERATORS.items():
                if kind == kind_of(rel) and pattern.search(text):
                    found.append((rel, name, text.strip()))
    return found


def draw(count, seed, need_lpf, since=None, only=None):
    rows = read_table()
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    pool = [c for c in candidates() if c not in taken]
    if since:
        added = added_lines(since)
        pool = [c for c in pool if (c[0], c[2]) in added]
    if only:
        pool = [c for c in pool if c[0] == only]
    if not pool:
        sys.exit("faults: no candidate line left to draw from")
    rng = random.Random(seed)
    rng.shuffle(pool)
    picked = []
    if need_lpf and not any(kind_of(r["file"]) == "lpf" for r in rows):
        lpf = [c for c in pool if kind_of(c[0]) == "lpf"]
        if not lpf:
            sys.exit("faults: no constraint line to draw from")
        picked.append(lpf[0])
    for c in pool:
        if len(picked) >= count:
            break
        if c not in picked and kind_of(c[0]) == "sv":
            picked.append(c)
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    for rel, operator, line in picked:
        rows.append({"id": f"F{next_id}", "file": rel, "operator": operator, "status": "active", "line": line})
        print(f"F{next_id}\t{rel}\t{operator}\t{line}")
        next_id += 1
    write_table(rows)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def make_tree(base, row):
    tree = os.path.join(base, row["id"])
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for d in COPY_DIRS:
        if os.path.isdir(os.path.join(ROOT, d)):
            shutil.copytree(os.path.join(ROOT, d), os.path.join(tree, d),
                            ignore=shutil.ignore_patterns("__pycache__"))
    for f in COPY_FILES:
        shutil.copy(os.path.join(ROOT, f), tree)
    os.makedirs(os.path.join(tree, "build"))
    return tree


def run_row(base, row):
    tree = make_tree(base, row)
    problem = apply_fault(tree, row)
    if problem:
        return row, "error", problem
    # a check that cannot run would count as a catch
    steps = checks_of(row["file"])
    missing = [need for _, needs, _ in steps for need in needs if not os.path.exists(os.path.join(tree, need))]
    if missing:
        return row, "error", "cannot run its checks, missing " + " ".join(missing)
    log_path = os.path.join(tree, "build", "fault.log")
    with open(log_path, "w") as log:
        for step, _, evidence in steps:
            log.write("$ " + " ".join(step) + "\n")
            log.flush()
            start = log.tell()
            result = subprocess.run(step, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, BUILD="build"))
            if result.returncode != 0:
                with open(log_path, errors="replace") as output:
                    output.seek(start)
                    if evidence and not evidence.search(output.read()):
                        return row, "error", " ".join(step) + " failed without a test failure, see " + log_path
                return row, "caught", " ".join(step)
    return row, "missed", log_path


def run(jobs, only=None):
    rows = read_table()
    if only:
        rows = [r for r in rows if r["id"] in only]
    if not rows:
        sys.exit("faults: the table is empty")
    active = [r for r in rows if r["status"] == "active"]
    for r in rows:
        if r["status"] != "active":
            print(f"{r['id']:<5} listed      {r['status']}")
    base = os.path.join(ROOT, os.environ.get("BUILD", "build"), "faults")
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for row, verdict, detail in pool.map(lambda r: run_row(base, r), active):
            bad += verdict != "caught"
            print(f"{row['id']:<5} {verdict:<11} {row['operator']:<12} {row['file']}: {detail}")
    print(f"{len(active) - bad} passed, {bad} failed")
    sys.exit(1 if bad else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=3)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--since", help="draw only from RTL lines added after this commit")
    d.add_argument("--file", help="draw only from this RTL file")
    r = sub.add_parser("run")
    r.add_argument("-j", "--jobs", type=int, default=3)
    r.add_argument("--only", nargs="+", help="run only these fault ids")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, need_lpf=True, since=args.since, only=args.file)
    else:
        run(args.jobs, args.only)


if __name__ == "__main__":
    main()
