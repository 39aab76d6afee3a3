#!/usr/bin/env python3
# =============================================================================
# check_reset_enables.py : cleared flops driving state kept through the clear
# =============================================================================
# When a reset clears a flop asynchronously, the flop changes at any phase of
# the clock of the logic it feeds. If that logic is kept through the reset,
# two of its flops can catch the change apart at one edge, for example the
# bits of a counter whose enable falls. The check follows every path of LUT4,
# CCU2C and distributed-RAM read cells from the Q of an asynchronously cleared
# flop to the DI or CE of a flop with an asynchronous reset of its own, and
# reports the paths of a reset whose flops reach two or more such flops of one
# clock that are not cleared whenever it is. A single flop catches the change
# alone and resolves it as a synchronizer stage does.
#
# Which resets imply which is read from the netlist. A literal implies another
# through a LUT that the first decides alone, through an asynchronous set or
# clear, and through a flop that loads its D every cycle. A reset is asserted
# by its origins, found by walking back through LUTs and asynchronous clears.
# A reset synchronizer stage, which shifts a constant or an earlier stage of
# its own chain, rises only through its clear and is walked through; any other
# flop on the way is an origin in its own clock. An origin in the clock of the
# sink changes on its edge, so the path is a timed one and is not reported.
# Every other origin must imply the reset of the sink.
#
# Flops without an asynchronous reset, and RAMs, are not sinks. They hold data
# that a cleared flag or pointer qualifies, or they take a cleared signal in
# one flop, as the RX MAC events do, and resolve it there.
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

COMB = {"LUT4": (["A", "B", "C", "D"], ["Z"]),
        "CCU2C": (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"], ["S0", "S1", "COUT"]),
        "TRELLIS_DPR16X4": (["RAD"], ["DO"])}
KNOWN = {"TRELLIS_FF", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "ODDRX1F", "IDDRX1F",
         "DELAYG", "EHXPLLL", "$_TBUF_"}


def net_of(value):
    return value if isinstance(value, int) else None


def best_names(module):
    def rank(name):
        generated = name.startswith("$") or re.search(r"_(LUT4|TRELLIS|CCU2C|DP16KD|DPR16X4)", name)
        return (bool(generated), len(name))
    names = {}
    for name, net in module["netnames"].items():
        for index, b in enumerate(net["bits"]):
            if isinstance(b, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if b not in names or rank(label) < rank(names[b]):
                    names[b] = label
    return names


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        unknown = sorted({c["type"] for c in self.cells.values()} - KNOWN)
        if unknown:
            raise SystemExit("check_reset_enables: FAIL, cell types not handled: " + ", ".join(unknown))
        self.names = best_names(module)
        self.implies = collections.defaultdict(set)
        self.implied_by = collections.defaultdict(set)
        self.readers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.flops = {}
        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            conn = cell["connections"]
            if kind in COMB:
                for port in COMB[kind][0]:
                    for b in conn.get(port, []):
                        if net_of(b) is not None:
                            self.readers[b].append(name)
            if kind == "LUT4":
                self.add_lut(conn, cell["parameters"]["INIT"])
            elif kind == "TRELLIS_FF":
                self.add_flop(name, conn, cell["parameters"])

    def add_lut(self, conn, init):
        table = init if isinstance(init, str) else format(init, "016b")
        table = table.strip().zfill(16)
        inputs = [conn[p][0] for p in "ABCD"]
        out = net_of(conn["Z"][0])
        if out is None:
            return
        for i, net in enumerate(inputs):
            if net_of(net) is None:
                continue
            for value in (0, 1):
                results = set()
                for row in range(16):
                    if (row >> i) & 1 != value:
                        continue
                    if any(net_of(inputs[j]) is None and str(inputs[j]) in "01"
                           and int(inputs[j]) != (row >> j) & 1 for j in range(4) if j != i):
                        continue
                    results.add(int(table[15 - row]))
                if len(results) == 1:
                    self.link((net, value), (out, results.pop()), walk_back=True)

    def add_flop(self, name, conn, params):
        lsr = net_of(conn.get("LSR", [None])[0])
        q = net_of(conn["Q"][0])
        mode = params.get("SRMODE", "LSR_OVER_CE")
        active = 0 if params.get("LSRMUX") == "INV" else 1
        value = 1 if params.get("REGSET") == "SET" else 0
        clock = net_of(conn.get("CLK", [None])[0])
        d = conn.get("DI", [None])[0]
        source = params and self.cells[name]["attributes"].get("src", "").split("|")[0]
        self.flops[name] = dict(src=re.sub(r"\.\d+(-\d+\.\d+)?$", "", source), lsr=lsr, active=active, async_=mode == "ASYNC" and lsr is not None,
                                q=q, clock=clock, value=value, d=d)
        if q is None:
            return
        self.driver[q] = name
        if lsr is not None:
            self.link((lsr, active), (q, value), walk_back=mode == "ASYNC")
        always_loads = params.get("CEMUX", "CE").strip() == "1" or str(conn.get("CE", [None])[0]) == "1"
        if always_loads and net_of(d) is not None:
            for v in (0, 1):
                if lsr is None or v == value:
                    self.link((d, v), (q, v), walk_back=False)
        for port in ("DI", "CE"):
            b = net_of(conn.get(port, [None])[0])
            if b is not None:
                self.sinks[b].append((name, port))

    def link(self, cause, effect, walk_back):
        self.implies[cause].add(effect)
        if walk_back:
            self.implied_by[effect].add(cause)

    def closure(self, literal, cache={}):
        if literal not in cache:
            seen = {literal}
            stack = [literal]
            while stack:
                for nxt in self.implies.get(stack.pop(), ()):
                    if nxt not in seen:
                        seen.add(nxt)
                        stack.append(nxt)
            cache[literal] = seen
        return cache[literal]

    def synchronizer_stage(self, name):
        flop = self.flops[name]
        if not flop["async_"]:
            return False
        d = flop["d"]
        if net_of(d) is None:
            return str(d) != str(flop["value"])
        source = self.driver.get(d)
        if source is None:
            return False
        other = self.flops[source]
        return (other["async_"] and other["lsr"] == flop["lsr"] and other["active"] == flop["active"]
                and other["value"] == flop["value"] and self.synchronizer_stage(source))

    def origins(self, literal, cache={}):
        if literal not in cache:
            seen = {literal}
            stack = [literal]
            found = set()
            while stack:
                item = stack.pop()
                flop = self.driver.get(item[0])
                through_clear = (flop is not None and item[1] == self.flops[flop]["value"]
                                 and self.synchronizer_stage(flop))
                if (flop is not None and not through_clear) or not self.implied_by.get(item):
                    found.add(item)
                for cause in self.implied_by.get(item, ()):
                    if cause not in seen:
                        seen.add(cause)
                        stack.append(cause)
            cache[literal] = found
        return cache[literal]

    def clock_of(self, net):
        flop = self.driver.get(net)
        return self.flops[flop]["clock"] if flop else None

    def label(self, net):
        return self.names.get(net, f"net {net}")

    def flop_label(self, name):
        flop = self.flops[name]
        text = self.label(flop["q"])
        if re.search(r"_(LUT4|TRELLIS|CCU2C)|^\$", text):
            text = "?"
        return f"{group_name(text)} ({flop['src']})"


def group_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def analyse(netlist_path, top):
    modules = json.load(open(netlist_path))["modules"]
    if top not in modules:
        raise SystemExit(f"check_reset_enables: FAIL, no module {top} in {netlist_path}")
    net = Netlist(modules[top])

    findings = collections.defaultdict(lambda: [0, None])
    caught = collections.defaultdict(set)
    sources = 0
    for name, flop in sorted(net.flops.items()):
        if not flop["async_"] or flop["q"] is None:
            continue
        sources += 1
        reset = (flop["lsr"], flop["active"])
        starts = net.origins(reset)
        seen = {flop["q"]}
        stack = [flop["q"]]
        while stack:
            current = stack.pop()
            for sink, port in net.sinks.get(current, []):
                target = net.flops[sink]
                if not target["async_"]:
                    continue
                sink_reset = (target["lsr"], target["active"])
                unmet = [o for o in starts
                         if net.clock_of(o[0]) != target["clock"] and sink_reset not in net.closure(o)]
                if not unmet:
                    continue
                caught[(reset, target["clock"])].add(sink)
                key = (reset, target["clock"], net.flop_label(name), net.label(flop["lsr"]),
                       net.flop_label(sink), net.label(target["lsr"]))
                entry = findings[key]
                entry[0] += 1
                if entry[1] is None:
                    entry[1] = (net.label(flop["q"]), net.label(target["q"]), port,
                                sorted(f"{net.label(o[0])}={o[1]}" for o in unmet))
            for comb in net.readers.get(current, []):
                kind = net.cells[comb]["type"]
                for port in COMB[kind][1]:
                    for b in net.cells[comb]["connections"].get(port, []):
                        if net_of(b) is not None and b not in seen:
                            seen.add(b)
                            stack.append(b)

    # one caught flop per reset and clock resolves the change alone
    single = sorted({f"{net.flop_label(next(iter(flops)))} from {net.label(reset[0])}"
                     for (reset, clock), flops in caught.items() if len(flops) == 1})
    findings = {key[2:]: value for key, value in findings.items() if len(caught[key[:2]]) > 1}
    return len(net.flops), sources, findings, single


def report(netlist_path, top):
    flops, sources, findings, single = analyse(netlist_path, top)
    for text in single:
        print(f"  single flop caught, not reported: {text}")
    paths = 0
    for (source, reset, sink, sink_reset), (count, example) in sorted(findings.items(), key=lambda f: -f[1][0]):
        paths += count
        print(f"{count:6d}  {source} (clear {reset}) -> {sink} (reset {sink_reset})")
        print(f"        e.g. {example[0]} -> {example[1]}.{example[2]}, not implied by {', '.join(example[3])}")
    if findings:
        print(f"check_reset_enables: FAIL, {paths} paths in {len(findings)} groups "
              f"({flops} flops, {sources} cleared asynchronously)")
        return 1
    print(f"check_reset_enables: pass, no asynchronously cleared flop drives state kept through its clear "
          f"({flops} flops, {sources} cleared asynchronously)")
    return 0


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
PROBE = """
module probe (input logic clk, port_rst, board_rst, frame_end, output logic [7:0] count);
  logic event_q, stats_rst;
  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) stats_rst <= 1'b1; else stats_rst <= 1'b0;
  EVENT
  always_ff @(posedge clk or posedge stats_rst)
    if (stats_rst) count <= '0; else if (event_q) count <= count + 1'b1;
endmodule
"""
EVENTS = {
    "event cleared by the port reset": ("always_ff @(posedge clk or posedge port_rst)\n"
                                        "    if (port_rst) event_q <= 1'b0; else event_q <= frame_end;", 1),
    "event cleared synchronously": ("always_ff @(posedge clk)\n"
                                    "    if (port_rst) event_q <= 1'b0; else event_q <= frame_end;", 0),
    "event cleared by the board reset": ("always_ff @(posedge clk or posedge board_rst)\n"
                                         "    if (board_rst) event_q <= 1'b0; else event_q <= frame_end;", 0),
}


def self_test(work):
    os.makedirs(work, exist_ok=True)
    failed = 0
    for index, (label, (event, want)) in enumerate(EVENTS.items()):
        source = os.path.join(work, f"probe{index}.sv")
        netlist = os.path.join(work, f"probe{index}.json")
        open(source, "w").write(PROBE.replace("EVENT", event))
        subprocess.run(["yosys", "-q", "-p", f"read_slang {source} --top probe; "
                        f"synth_ecp5 -top probe -nowidelut -json {netlist}"], check=True)
        status = report(netlist, "probe")
        ok = status == want
        failed += not ok
        print(f"self-test, {label}: {'FAIL' if want else 'pass'} expected, {'as expected' if ok else 'NOT as expected'}")
    if failed:
        print("check_reset_enables: self-test FAIL")
        return 1
    print("check_reset_enables: self-test pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--top", default="switch_top")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default=os.path.join(tempfile.gettempdir(), "reset_enables"))
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.work)
    if not args.netlist or not os.path.exists(args.netlist):
        raise SystemExit(f"check_reset_enables: FAIL, no netlist {args.netlist}")
    return report(args.netlist, args.top)


if __name__ == "__main__":
    sys.exit(main())
