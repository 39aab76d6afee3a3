#!/usr/bin/env python3
# =============================================================================
# setup_paths.py : worst setup paths of one clock
# =============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_hold  # noqa: E402

# nextpnr prints its totals to 10 ps.
TOLERANCE_NS = 0.02

# check_hold.read_sdf keeps the second triple of each SETUPHOLD, the hold time.
# This pattern moves the setup triple into its place. It matches no check on a
# falling clock edge, so such a line fails as unparsed, because half-cycle paths
# are not timed here.
TRIPLE_SKIPPED = r"\(-?[0-9.eE+-]+:-?[0-9.eE+-]+:-?[0-9.eE+-]+\)"
RE_SETUP_FIRST = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge) (\S+)\) ()()()"
                            + check_hold.TRIPLE + " " + TRIPLE_SKIPPED + r"\)$")

RE_CLOCK_REPORT = re.compile(r"Info: Critical path report for clock '([^']*)' \((\w+) -> (\w+)\):$")
RE_BEL = re.compile(r"X(\d+)/Y(\d+)/")
RE_NAMED = re.compile(r"(.+?)_(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD)_(.*)$")
RE_BIT = re.compile(r"TRELLIS_FF_Q(_\d+)?$")
RE_INDEX = re.compile(r"\[\d+\]")
RE_MEMORY = re.compile(r"(.+?)(\.\d+)+(\$(DPRAM|RAMW)_\w+)?$")


def fail(message):
    print("setup_paths: " + message)
    sys.exit(1)


def clock_key(name):
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


def register_bus(cell):
    # Yosys names a register after its output net, or after a neighbouring
    # net and the cells between when its own net has no name. Those are
    # grouped under the first net named, with a trailing ~. Memory blocks
    # are grouped under the memory.
    match = RE_NAMED.match(cell)
    if match is None:
        memory = RE_MEMORY.match(cell)
        return memory.group(1) + " (memory)" if memory else cell
    return match.group(1) if RE_BIT.match(match.group(2) + "_" + match.group(3)) else match.group(1) + "~"


def split_pin(name):
    cell, _, port = name.rpartition("/")
    return cell, port


# -----------------------------------------------------------------------------
# nextpnr log
# -----------------------------------------------------------------------------
def read_clock_report(path, clock):
    log = check_hold.read_log(path)
    lines = open(path).read().splitlines()
    routed = max(i for i, line in enumerate(lines)
                 if line == "Info: Routing complete." or line.startswith("Info: Router2 time"))

    reports = {}
    index = routed
    while index < len(lines):
        head = RE_CLOCK_REPORT.match(lines[index])
        index += 1
        if not head:
            continue
        segments = []
        while index < len(lines) and not check_hold.RE_SEGMENT_END.match(lines[index]):
            segment = check_hold.RE_SEGMENT.match(lines[index])
            if segment:
                segments.append((segment.group(1), float(segment.group(2)), float(segment.group(3)),
                                 segment.group(5)))
            elif not check_hold.RE_SEGMENT_MORE.match(lines[index]):
                fail(f"{path}:{index + 1}: unparsed line in a critical path report: {lines[index]!r}")
            index += 1
        if index == len(lines) or not segments:
            fail(f"{path}: critical path report for clock '{head.group(1)}' has no end")
        reports[(clock_key(head.group(1)), head.group(2), head.group(3))] = (head.group(1), segments)

    report = reports.get((clock_key(clock), "posedge", "posedge"))
    if report is None:
        names = sorted({name for name, _ in reports.values()})
        fail(f"{path}: no routed critical path report for clock '{clock}' (reported: {', '.join(names)})")
    name, segments = report
    kind, _, total, endpoint = segments[-1]
    if kind != "setup":
        fail(f"{path}: critical path of '{name}' ends in '{kind}', not in a setup check")
    others = sorted(f"{rise} -> {fall}" for (key, rise, fall) in reports
                    if key == clock_key(clock) and (rise, fall) != ("posedge", "posedge"))
    return {"name": name, "total": total, "endpoint": endpoint, "source": segments[0][3],
            "arcs": sum(kind == "logic" for kind, _, _, _ in segments), "others": others,
            "utilisation": log["utilisation"]}


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------
def read_sdf(path):
    try:
        with open(path, "rb") as handle:
            first = handle.readline()
            handle.seek(max(0, os.path.getsize(path) - 64))
            last = handle.read().decode(errors="replace").rstrip("\n").rsplit("\n", 1)[-1]
    except OSError as error:
        fail(f"cannot read SDF: {error}")
    if first.strip() != b"(DELAYFILE":
        fail(f"{path}: not an SDF, the first line is {first[:40]!r}")
    if last != ")":
        fail(f"{path}: truncated, the file does not close its DELAYFILE")

    # Design.checks then holds (data pin, clock pin, (setup min, setup max)).
    saved = check_hold.RE_SETUPHOLD
    check_hold.RE_SETUPHOLD = RE_SETUP_FIRST
    try:
        design = check_hold.read_sdf(path)
    finally:
        check_hold.RE_SETUPHOLD = saved
    return design


# -----------------------------------------------------------------------------
# Maximum arrival of data
# -----------------------------------------------------------------------------
def late_arrivals(design, clocks, root):
    # Per pin: latest arrival from a register of the root clock and the pin it came from
    arrival = {}
    for clock, output, (_, high) in design.launches:
        times = clocks[clock].get(root)
        if times is not None and (output not in arrival or times[3] + high > arrival[output][0]):
            arrival[output] = (times[3] + high, clock)

    successors = defaultdict(list)
    for target, (source, (_, high)) in design.driver.items():
        successors[source].append((target, high))
    for output, inputs in design.comb_in.items():
        if output in design.launch_outputs:
            continue
        for source, (_, high) in inputs:
            successors[source].append((output, high))

    indegree = defaultdict(int)
    reached = set(arrival)
    queue = deque(arrival)
    while queue:
        pin = queue.popleft()
        for target, _ in successors[pin]:
            indegree[target] += 1
            if target not in reached:
                reached.add(target)
                queue.append(target)

    ready = deque(pin for pin in arrival if indegree[pin] == 0)
    done = 0
    while ready:
        pin = ready.popleft()
        done += 1
        time = arrival[pin][0]
        for target, delay in successors[pin]:
            if target not in arrival or time + delay > arrival[target][0]:
                arrival[target] = (time + delay, pin)
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if done != len(reached):
        fail(f"combinational loop: {len(reached) - done} pins could not be ordered")
    return arrival


def endpoint_delays(design, clocks, root, arrival):
    endpoints = []
    for data, clock, (_, setup) in design.checks:
        capture = clocks[clock].get(root)
        if data not in arrival or capture is None:
            continue
        endpoints.append((arrival[data][0] + setup - capture[2], data, clock, setup))
    endpoints.sort(key=lambda endpoint: (-endpoint[0], design.pin_name[endpoint[1]]))
    return endpoints


def trace(design, clocks, root, arrival, endpoint):
    delay, data, capture_clock, setup = endpoint
    pins = [data]
    while pins[-1] not in design.launch_outputs:
        pins.append(arrival[pins[-1]][1])
    launch_clock = arrival[pins[-1]][1]
    pins.reverse()

    steps = []
    for previous, pin in zip(pins, pins[1:]):
        if design.driver.get(pin, (None,))[0] == previous:
            steps.append(("net", design.driver[pin][1][1], previous, pin))
        else:
            arc = next(high for source, (_, high) in design.comb_in[pin] if source == previous)
            steps.append(("logic", arc, previous, pin))
    launch = clocks[launch_clock][root][3]
    capture = clocks[capture_clock][root][2]
    clock_to_out = arrival[pins[0]][0] - launch
    # The carry ripple inside a CCU2C chain is not counted as a logic level.
    arcs = [(split_pin(design.pin_name[previous])[1], split_pin(design.pin_name[pin])[1])
            for kind, _, previous, pin in steps if kind == "logic"]
    return {"delay": delay, "launch": launch, "capture": capture, "clock_to_out": clock_to_out,
            "launch_clock": launch_clock, "start": pins[0], "end": data, "setup": setup, "steps": steps,
            "arcs": len(arcs), "levels": sum(arc != ("FCI", "FCO") for arc in arcs)}


# -----------------------------------------------------------------------------
# Routed JSON
# -----------------------------------------------------------------------------
class Placement:
    def __init__(self, path):
        self.cells = {}
        self.nets = {}
        if path is None:
            return
        try:
            modules = list(json.load(open(path))["modules"].values())
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read routed JSON {path}: {error}")
        tops = [module for module in modules if module.get("attributes", {}).get("top")]
        if len(modules) != 1 and len(tops) != 1:
            fail(f"{path}: no single top module")
        top = modules[0] if len(modules) == 1 else tops[0]
        self.cells = top["cells"]
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.nets.setdefault(bit, name)

    def location(self, cell):
        if not self.cells:
            return ""
        if cell not in self.cells:
            fail(f"cell {cell} of the SDF is not in the routed JSON, so they are not from one design")
        match = RE_BEL.match(self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", ""))
        return f"({match.group(1)},{match.group(2)})" if match else "(?)"

    def net(self, pin):
        if not self.cells:
            return ""
        cell, port = split_pin(pin)
        bits = self.cells.get(cell, {}).get("connections", {}).get(port, [])
        return self.nets.get(bits[0], "?") if bits else "?"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def source_of(design, arrival, pin):
    while pin not in design.launch_outputs:
        pin = arrival[pin][1]
    return split_pin(design.pin_name[pin])[0]


def print_path(number, path, design, placement):
    start = split_pin(design.pin_name[path["start"]])[0]
    end, end_port = split_pin(design.pin_name[path["end"]])
    print(f"path {number}: {path['delay']:.3f} ns, {path['levels']} logic levels, {path['arcs']} cell arcs, "
          f"{start} -> {end}/{end_port}")
    print(f"  {'type':<9} {'incr':>6} {'total':>7}  {'location':<18} name")

    total = path["clock_to_out"]
    clock_cell = split_pin(design.pin_name[path["launch_clock"]])
    print(f"  {'clk-to-q':<9} {total:6.3f} {total:7.3f}  {placement.location(start):<18} "
          f"{start}  {clock_cell[1]} -> {split_pin(design.pin_name[path['start']])[1]}")
    for kind, delay, previous, pin in path["steps"]:
        total += delay
        source_cell = split_pin(design.pin_name[previous])[0]
        cell, port = split_pin(design.pin_name[pin])
        if kind == "net":
            where = placement.location(source_cell) + "->" + placement.location(cell) if placement.cells else ""
            net = placement.net(design.pin_name[previous])
            print(f"  {'net':<9} {delay:6.3f} {total:7.3f}  {where:<18} {net + '  ' if net else ''}to {cell}/{port}")
        else:
            print(f"  {'logic':<9} {delay:6.3f} {total:7.3f}  {placement.location(cell):<18} "
                  f"{cell}  {split_pin(design.pin_name[previous])[1]} -> {port}")
    total += path["setup"]
    print(f"  {'setup':<9} {path['setup']:6.3f} {total:7.3f}  {placement.location(end):<18} {end}/{end_port}")
    skew = path["launch"] - path["capture"]
    total += skew
    print(f"  {'skew':<9} {skew:6.3f} {total:7.3f}  {'':<18} launch {path['launch']:.3f}, "
          f"capture {path['capture']:.3f} ns from the clock root")
    print()


def report(args, design, clocks, root, label, log, placement):
    arrival = late_arrivals(design, clocks, root)
    endpoints = endpoint_delays(design, clocks, root, arrival)
    if not endpoints:
        fail(f"no register-to-register path of clock {label} was timed")

    worst = endpoints[0]
    logged_pin = "/".join(log["endpoint"].rsplit(".", 1))
    logged = next((endpoint for endpoint in endpoints if design.pin_name[endpoint[1]] == logged_pin), None)
    worst_cell = split_pin(design.pin_name[worst[1]])[0]
    problems = []
    if abs(worst[0] - log["total"]) > TOLERANCE_NS:
        problems.append(f"worst path {worst[0]:.3f} ns differs from nextpnr's {log['total']:.2f} ns")
    if logged is None:
        problems.append(f"nextpnr's endpoint {log['endpoint']} is not an endpoint of {label} in the SDF")
    elif split_pin(logged_pin)[0] != worst_cell and worst[0] - logged[0] > 0.0005:
        problems.append(f"nextpnr's endpoint {log['endpoint']} at {logged[0]:.3f} ns is not the worst, "
                        f"{design.pin_name[worst[1]]} at {worst[0]:.3f} ns is")

    print(f"Setup paths of clock {label} ({log['name']}), maximum delays of {args.sdf}")
    print(f"  {'endpoints timed':<24} {len(endpoints)}")
    print(f"  {'nextpnr critical path':<24} {log['total']:6.2f} ns  {log['arcs']:2d} cell arcs  "
          f"{log['source']} -> {log['endpoint']}")
    path = trace(design, clocks, root, arrival, worst)
    print(f"  {'SDF worst path':<24} {worst[0]:6.3f} ns {path['arcs']:2d} cell arcs  "
          f"{split_pin(design.pin_name[path['start']])[0]} -> {design.pin_name[worst[1]]}")
    if logged is not None and logged is not worst:
        print(f"  {'SDF at nextpnr endpoint':<24} {logged[0]:6.3f} ns")
    for edges in log["others"]:
        print(f"  not checked here: nextpnr also reports {edges} paths of this clock")
    print("  A bus name ending in ~ groups registers that Yosys named after a neighbouring net.")
    print("  bits counts the registers or memory blocks with a timed endpoint, levels leave out the carry ripple.")
    print()

    # Endpoint groups
    tables = {"group": {}, "pair": {}, "pattern": {}}
    members = defaultdict(set)
    pattern_pairs = defaultdict(set)
    for endpoint in endpoints:
        cell = split_pin(design.pin_name[endpoint[1]])[0]
        sink = register_bus(cell)
        source = register_bus(source_of(design, arrival, endpoint[1]))
        pattern = (RE_INDEX.sub("[*]", source), RE_INDEX.sub("[*]", sink))
        for table, key in (("group", sink), ("pair", (source, sink)), ("pattern", pattern)):
            tables[table].setdefault(key, (endpoint, source, sink))
            members[(table, key)].add(cell)
        pattern_pairs[pattern].add((source, sink))

    groups = list(tables["group"].items())
    print(f"Worst {min(args.top, len(groups))} of {len(groups)} endpoint groups (register buses)")
    print(f"  {'rank':>4} {'delay':>7} {'levels':>6} {'bits':>5}  source bus -> endpoint bus, worst endpoint")
    paths = []
    for rank, (sink, (endpoint, source, _)) in enumerate(groups[:args.top], 1):
        path = trace(design, clocks, root, arrival, endpoint)
        paths.append(path)
        bits = len(members[("group", sink)])
        print(f"  {rank:4d} {endpoint[0]:7.3f} {path['levels']:6d} {bits:5d}  {source} -> {sink}, "
              f"{design.pin_name[endpoint[1]]}")
    print()

    pairs = list(tables["pair"].items())
    print(f"Worst {min(args.top, len(pairs))} of {len(pairs)} source bus -> endpoint bus pairs, "
          f"each endpoint under the source of its worst path")
    print(f"  {'rank':>4} {'delay':>7} {'levels':>6} {'bits':>5}  source bus -> endpoint bus")
    for rank, (key, (endpoint, source, sink)) in enumerate(pairs[:args.top], 1):
        levels = trace(design, clocks, root, arrival, endpoint)["levels"]
        bits = len(members[("pair", key)])
        print(f"  {rank:4d} {endpoint[0]:7.3f} {levels:6d} {bits:5d}  {source} -> {sink}")
    print()

    patterns = list(tables["pattern"].items())
    print(f"Worst {min(args.top, len(patterns))} of {len(patterns)} pairs with bus indices as [*]")
    print(f"  {'rank':>4} {'delay':>7} {'levels':>6} {'bits':>5} {'pairs':>5}  source bus -> endpoint bus")
    for rank, (key, (endpoint, _, _)) in enumerate(patterns[:args.top], 1):
        levels = trace(design, clocks, root, arrival, endpoint)["levels"]
        bits = len(members[("pattern", key)])
        print(f"  {rank:4d} {endpoint[0]:7.3f} {levels:6d} {bits:5d} {len(pattern_pairs[key]):5d}  "
              f"{key[0]} -> {key[1]}")
    print()

    for number, path in enumerate(paths[:args.detail], 1):
        print_path(number, path, design, placement)
    return problems


def main():
    parser = argparse.ArgumentParser(description="worst setup paths of one clock from the routed SDF")
    parser.add_argument("--sdf", help="SDF written by nextpnr (--sdf)")
    parser.add_argument("--log", help="nextpnr log of the same run")
    parser.add_argument("--json", help="routed JSON of the same run, for locations and net names")
    parser.add_argument("--clock", help="clock net, as core_clk or $glbnet$core_clk")
    parser.add_argument("--top", type=int, default=20, help="endpoint groups listed")
    parser.add_argument("--detail", type=int, default=3, help="paths printed in full")
    parser.add_argument("--selftest", action="store_true", help="run on small generated inputs, good and bad")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if not (args.sdf and args.log and args.clock):
        parser.error("--sdf, --log and --clock are required")

    check_hold.fail = fail
    log = read_clock_report(args.log, args.clock)
    design = read_sdf(args.sdf)
    for kind in ("TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "DCCA"):
        if log["utilisation"].get(kind, 0) != design.cell_types.get(kind, 0):
            fail(f"{kind}: {log['utilisation'].get(kind, 0)} in the log, {design.cell_types.get(kind, 0)} "
                 f"in the SDF, so they are not from one run")

    clocks = check_hold.clock_arrivals(design)
    labels = check_hold.root_labels(design, clocks)
    roots = [root for root, label in labels.items() if label == clock_key(args.clock)]
    if len(roots) != 1:
        fail(f"clock {args.clock} is not a clock root of the SDF (roots: {', '.join(sorted(labels.values()))})")
    placement = Placement(args.json)

    problems = report(args, design, clocks, roots[0], labels[roots[0]], log, placement)
    for problem in problems:
        print("setup_paths: " + problem)
    print("setup_paths: " + ("FAIL" if problems else "pass, the worst path matches nextpnr's"))
    sys.exit(1 if problems else 0)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
SELFTEST_REGISTERS = {
    "src_TRELLIS_FF_Q": ("core_clk", 1, 1), "src_TRELLIS_FF_Q_1": ("core_clk", 1, 2),
    "dst_TRELLIS_FF_Q": ("core_clk", 3, 2), "dst_TRELLIS_FF_Q_1": ("core_clk", 3, 3),
    "tx_a_TRELLIS_FF_Q": ("tx_clk", 5, 1), "tx_b_TRELLIS_FF_Q": ("tx_clk", 6, 1),
}
SELFTEST_LUTS = {"lut_a": (2, 2), "lut_b": (2, 1)}
SELFTEST_NETS = [
    ("src_TRELLIS_FF_Q/Q", "lut_a/A", 300, "src[0]"),
    ("src_TRELLIS_FF_Q_1/Q", "lut_b/B", 700, "src[1]"),
    ("lut_b/F", "lut_a/B", 200, "lut_b_F"),
    ("lut_b/F", "dst_TRELLIS_FF_Q_1/M", 400, "lut_b_F"),
    ("lut_a/F", "dst_TRELLIS_FF_Q/M", 500, "lut_a_F"),
    ("tx_a_TRELLIS_FF_Q/Q", "tx_b_TRELLIS_FF_Q/M", 1000, "tx_a"),
]
SELFTEST_REPORT = """\
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source src_TRELLIS_FF_Q_1.Q
Info:    routing  0.70  1.10 Net src[1] (1,2) -> (2,1)
Info:                          Sink lut_b.B
Info:      logic  0.18  1.28 Source lut_b.F
Info:    routing  0.20  1.48 Net lut_b_F (2,1) -> (2,2)
Info:                          Sink lut_a.B
Info:      logic  0.18  1.66 Source lut_a.F
Info:    routing  0.50  2.16 Net lut_a_F (2,2) -> (3,2)
Info:                          Sink dst_TRELLIS_FF_Q.M
Info:      setup  0.00  2.16 Source dst_TRELLIS_FF_Q.M
Info: 0.76 ns logic, 1.40 ns routing

Info: Critical path report for clock '$glbnet$reg_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source reg_a_TRELLIS_FF_Q.Q
Info:    routing  0.50  0.90 Net reg_a (7,1) -> (7,2)
Info:                          Sink reg_b_TRELLIS_FF_Q.M
Info:      setup  0.00  0.90 Source reg_b_TRELLIS_FF_Q.M
Info: 0.40 ns logic, 0.50 ns routing

Info: Critical path report for clock '$glbnet$tx_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source tx_a_TRELLIS_FF_Q.Q
Info:    routing  1.00  1.40 Net tx_a (5,1) -> (6,1)
Info:                          Sink tx_b_TRELLIS_FF_Q.M
Info:      setup  0.00  1.40 Source tx_b_TRELLIS_FF_Q.M
Info: 0.40 ns logic, 1.00 ns routing

"""


def sdf_name(name):
    return re.sub(r"([$\[\]])", r"\\\1", name)


def selftest_files(folder):
    def triple(value):
        return f"({value}:{value}:{value}) ({value}:{value}:{value})"

    nets = [("clocks.pll/CLKOS", "$gbuf$core_clk/CLKI", 150), ("clocks.pll/CLKOP", "$gbuf$tx_clk/CLKI", 150)]
    nets += [(f"$gbuf${clock}/CLKO", f"{cell}/CLK", 0) for cell, (clock, _, _) in SELFTEST_REGISTERS.items()]
    nets += [(source, target, delay) for source, target, delay, _ in SELFTEST_NETS]
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
             "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    lines += [f"        (INTERCONNECT {sdf_name(source)} {sdf_name(target)} {triple(delay)})"
              for source, target, delay in nets]
    lines += ["      )", "    )", "    )"]
    for clock in ("core_clk", "tx_clk"):
        lines += ["  (CELL", '    (CELLTYPE "DCCA")', f"    (INSTANCE {sdf_name('$gbuf$' + clock)})", "    (DELAY",
                  "      (ABSOLUTE", f"        (IOPATH CLKI CLKO {triple(0)})", "      )", "    )", "    )"]
    for cell in SELFTEST_LUTS:
        lines += ["  (CELL", '    (CELLTYPE "TRELLIS_COMB")', f"    (INSTANCE {cell})", "    (DELAY", "      (ABSOLUTE"]
        lines += [f"        (IOPATH {pin} F {triple(180)})" for pin in "ABCD"]
        lines += ["      )", "    )", "    )"]
    for cell in SELFTEST_REGISTERS:
        lines += ["  (CELL", '    (CELLTYPE "TRELLIS_FF")', f"    (INSTANCE {cell})", "    (DELAY", "      (ABSOLUTE",
                  f"        (IOPATH CLK Q {triple(395)})", "      )", "    )", "    (TIMINGCHECK"]
        for edge in ("posedge", "negedge"):
            lines.append(f"      (SETUPHOLD ({edge} M) (posedge CLK) (0:0:0) (196:213:231))")
        for edge in ("posedge", "negedge"):
            lines.append(f"      (SETUPHOLD ({edge} LSR) (posedge CLK) (187:237:287) (0:0:0))")
        lines += ["    )", "    )"]
    lines.append(")")
    sdf = "\n".join(lines) + "\n"

    counts = {"TRELLIS_FF": len(SELFTEST_REGISTERS), "TRELLIS_COMB": len(SELFTEST_LUTS), "DCCA": 2, "DP16KD": 0}
    log = "Info: Device utilisation:\n"
    log += "".join(f"Info: \t{kind:>20}: {count:7d}/  83640     0%\n" for kind, count in counts.items())
    log += "\nInfo: Routing complete.\n" + SELFTEST_REPORT
    log += "Info: Max frequency for clock '$glbnet$core_clk': 462.96 MHz (PASS at 100.00 MHz)\n"
    log += "Info: Program finished normally.\n"

    cells = {cell: {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.FF0"}, "connections": {}}
             for cell, (_, x, y) in SELFTEST_REGISTERS.items()}
    cells.update({cell: {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.K0"},
                         "connections": {}} for cell, (x, y) in SELFTEST_LUTS.items()})
    netnames = {}
    for source, _, _, net in SELFTEST_NETS:
        cell, port = split_pin(source)
        bit = netnames.setdefault(net, {"bits": [len(netnames) + 2]})["bits"][0]
        cells[cell]["connections"][port] = [bit]
    routed = json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "cells": cells, "netnames": netnames}}})

    files = {"good.sdf": sdf, "good.log": log, "routed.json": routed}
    files["truncated.sdf"] = sdf[:len(sdf) * 2 // 3]
    files["cut_at_line.sdf"] = "\n".join(lines[:len(lines) - 3]) + "\n"
    files["unparsed.sdf"] = sdf.replace("      (ABSOLUTE\n", "      (ABSOLUTE\n        (PORT lut_a/A (1:1:1))\n", 1)
    files["slower.sdf"] = sdf.replace(f"dst_TRELLIS_FF_Q_1/M {triple(400)}", f"dst_TRELLIS_FF_Q_1/M {triple(1400)}")
    files["slower_worst.sdf"] = sdf.replace(f"dst_TRELLIS_FF_Q/M {triple(500)}", f"dst_TRELLIS_FF_Q/M {triple(600)}")
    start = sdf.index('  (CELL\n    (CELLTYPE "TRELLIS_FF")')
    files["missing_cell.sdf"] = sdf[:start] + sdf[sdf.index("  (CELL\n", start + 1):]
    files["other_endpoint.log"] = log.replace("Source dst_TRELLIS_FF_Q.M", "Source dst_TRELLIS_FF_Q_1.M")
    files["no_report.log"] = log.replace("for clock '$glbnet$core_clk'", "for clock '$glbnet$other_clk'")
    files["unfinished.log"] = log.replace("Info: Program finished normally.\n", "")
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    if sdf in (files["slower.sdf"], files["slower_worst.sdf"]):
        fail("self-test could not change a delay")


def selftest():
    script = os.path.abspath(__file__)
    cases = [
        ("good inputs", "good.sdf", "good.log", "core_clk", 0, "pass"),
        ("good inputs, glbnet name", "good.sdf", "good.log", "$glbnet$tx_clk", 0, "pass"),
        ("truncated SDF", "truncated.sdf", "good.log", "core_clk", 1, "truncated"),
        ("SDF cut at a line end", "cut_at_line.sdf", "good.log", "core_clk", 1, "truncated"),
        ("unparsed SDF line", "unparsed.sdf", "good.log", "core_clk", 1, "unparsed line"),
        ("wrong clock name", "good.sdf", "good.log", "core_clock", 1, "no routed critical path report"),
        ("clock only in the log", "good.sdf", "good.log", "reg_clk", 1, "is not a clock root"),
        ("no report for the clock", "good.sdf", "no_report.log", "core_clk", 1, "no routed critical path report"),
        ("unfinished log", "good.sdf", "unfinished.log", "core_clk", 1, "did not finish"),
        ("delay changed", "slower.sdf", "good.log", "core_clk", 1, "differs from nextpnr"),
        ("delay on the worst path", "slower_worst.sdf", "good.log", "core_clk", 1, "differs from nextpnr"),
        ("register missing from SDF", "missing_cell.sdf", "good.log", "core_clk", 1, "not from one run"),
        ("other endpoint in the log", "good.sdf", "other_endpoint.log", "core_clk", 1, "is not the worst"),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        selftest_files(folder)
        for name, sdf, log, clock, code, text in cases:
            command = [sys.executable, script, "--sdf", os.path.join(folder, sdf), "--log", os.path.join(folder, log),
                       "--json", os.path.join(folder, "routed.json"), "--clock", clock]
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            last = (result.stdout.strip().splitlines() or [""])[-1]
            good = result.returncode == code and text in result.stdout
            failed += not good
            print(f"  {'ok' if good else 'FAILED':<6} {name:<28} exit {result.returncode}  {last}")
            if not good:
                print(result.stdout + result.stderr)
    print(f"setup_paths self-test: {len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
