#!/usr/bin/env python3
# =============================================================================
# check_reset_enables.py : cleared flops driving state kept through the clear
# =============================================================================
# When a reset clears a flop asynchronously, the flop changes at any phase of
# the clock of the logic it feeds. The check follows every path of LUT4,
# CCU2C and distributed-RAM read cells from the Q of an asynchronously cleared
# flop, and the end of the path decides which rule applies.
#
# A path into the DI or CE of a flop with an asynchronous reset of its own is
# reported when the flops of one reset reach two or more such flops of one
# clock that are not cleared whenever it is. Two of them can catch the change
# apart at one edge, for example the bits of a counter whose enable falls. A
# single flop catches the change alone and resolves it as a synchronizer stage
# does. An origin of the reset in the clock of the sink changes on its edge,
# so the path is a timed one and is not reported. Every other origin must
# imply the reset of the sink. Such an origin changes at any phase of the
# sink's clock, and so does a LUT that it masks the path with, so masking is
# not applied to this rule. The first stage of a level synchronizer in
# LEVEL_SYNCHRONIZERS is not a sink of this rule. Each of its bits is a
# signal of its own that changes at any phase in normal operation, so a
# reset that changes several at once is caught as any other change.
#
# A path into kept state is reported unless every origin of the reset is the
# Q of a flop on the edge of the kept clock and, through LUTs alone, either
# masks the path or holds the write off. The cleared flops settle after that
# edge on untimed paths, while the timed path holds the write off from the
# next edge. Kept state is the write ports of the RAMs in KEPT and the flops
# in KEPT without an asynchronous reset. The sinks of a DP16KD port whose WE
# is not tied off are its WE, CE, CS, AD and DI pins, with DIB as data of
# port A in 36-bit mode. Those of a TRELLIS_DPR16X4 are WRE, WAD and DI, and
# those of a kept flop are DI, CE and a synchronous LSR.
#
# A LUT masks the path when the values that the origin fixes on its other
# inputs leave its output independent of the path for every value of the
# inputs left free. A masked path is not followed further. Carry cells and
# LUT-RAM reads never mask. The write is held off when the origin fixes one of
# the following to its inactive value: WE, CE or a chip select of a block-RAM
# port, both byte enables of an 18-bit port (AD0 and AD1) or all four of a
# 36-bit port (ADA0 to ADA3), WRE of a LUT RAM, or CE of a kept flop together
# with its LSR.
#
# Which resets imply which is read from the netlist. A literal implies another
# through a LUT that the first decides alone, through an asynchronous set or
# clear, and through a flop that loads its D every cycle. A reset is asserted
# by its origins, found by walking back through LUTs and asynchronous clears.
# A reset synchronizer stage, which shifts a constant or an earlier stage of
# its own chain, rises only through its clear and is walked through; any other
# flop on the way is an origin in its own clock. The values that an origin
# fixes for kept state are followed through LUTs only, because only those
# paths are timed. An origin also fixes its copies, the flops without a reset
# that load the same D on the same edge every cycle, so a write gated with one
# copy of a reset is held off by every other copy.
#
# Every RAM with a write port must match exactly one entry of KEPT or
# DISCARDED by its memory name, and every entry must match at least one cell.
# A DISCARDED RAM holds contents that the reset of its writer discards, and is
# not examined. Other flops without an asynchronous reset are not sinks. They
# hold data that a cleared flag or pointer qualifies, or they take a cleared
# signal in one flop, as the RX MAC events do, and resolve it there.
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

# -----------------------------------------------------------------------------
# Level synchronizers, by source file of their flops
# -----------------------------------------------------------------------------
# Flattening adds the instance lines of the enclosing modules to a cell's
# source list, in no fixed order, so a flop is taken as a level synchronizer
# when any file of that list matches. Library files of the installation are
# left out of the list.
LEVEL_SYNCHRONIZERS = [r"(^|/)host_sync\.sv"]

# -----------------------------------------------------------------------------
# Kept and discarded storage
# -----------------------------------------------------------------------------
# A RAM is named by its cells without the ".<row>.<column>" suffix, and a flop
# by its Q net without trailing indices. A pattern matches the whole name. A
# kept entry gives the section of the specification that keeps it.
KEPT = [
    # kind    name                                                        section
    ("ram",   r"classify\.table_(even|odd)",                              "7.1, 13.8"),
    ("ram",   r"g_side\[\d+\]\.edit\.rule_ram",                           "7.1"),
    ("ram",   r"admission_unit\.rule_bits",                               "7.1"),
    ("ram",   r"meters\.cfg_mem",                                         "13.8"),
    ("ram",   r"oam_unit\.tx\.maid_ram",                                  "14.8"),
    ("ram",   r"oam_unit\.rx\.info_mem",                                  "14.8"),
    ("ram",   r"oam_unit\.rx\.state_mem",                                 "14.8"),
    ("ram",   r"oam_unit\.rx\.g_mep_key\[\d+\]\.key",                     "14.8"),
    ("ram",   r"oam_unit\.rx\.g_rkey\[\d+\]\.key",                        "14.8"),
    ("ram",   r"oam_unit\.rx\.g_lane\[\d+\]\.lane",                       "14.8"),
    ("ram",   r"core_registers\.mac_copy",                                "7.1, 7.3"),
    ("flops", r"trap\.(ring(_head)?|write_(valid|index|key))",            "7.1"),
    ("flops", r"oam_unit\.rx\.mep_op_(pending|index|check|key)",          "7.3, 14.8"),
]

DISCARDED = [
    # name                                                  contents after the reset of the writer
    (r"payload\.g_row\[\d+\]\.bank",                        "payload cells, all free after a core reset"),
    (r"cells\.link_ram",                                    "link words, rewritten as the free lists are rebuilt"),
    (r"cells\.ft_ram",                                      "frame table, whose frames a core reset frees"),
    (r"cells\.(append_q|prefetch)",                         "queues, pointers cleared by the core reset"),
    (r"writer\.(cls_mem|frame_mem)",                        "cell writer slots, freed by the core reset"),
    (r"writer\.g_hdr\[\d+\]\.copy_(req|commit)",            "cell writer slots, freed by the core reset"),
    (r"g_side\[\d+\]\.edit\.bank[1-3]",                     "headroom cells, all free after a core reset"),
    (r"g_side\[\d+\]\.edit\.fifo_ram",                      "headroom free FIFO, pointers cleared by the core reset"),
    (r"g_side\[\d+\]\.queues\.(desc|next)_ram",             "egress queues, emptied by the core reset"),
    (r"meters\.(bucket|count)_mem",                         "buckets and counters, set by the start-up sweep"),
    (r"trap\.fifo",                                         "decision FIFO, pointers cleared by the core reset"),
    (r"core_registers\.count_ram",                          "counters, cleared by the counter sweep"),
    (r"core_registers\.copy_(vid_map|limits|flood)",        "port register copies, unused until written again"),
    (r"g_port\[\d+\]\.port\.u_(rx|tx)_fifo\.mem",           "RX and TX FIFOs, pointers cleared by the port reset"),
    (r"g_packer\[\d+\]\.pack\.(head|pay)_mem",              "packer queues, pointers cleared by the port reset"),
    (r"local_unit\.desc_mem",                               "local queues, emptied by the core reset"),
    (r"oam_unit\.rx\.frame_mem",                            "host frame list, pointers cleared by the core reset"),
    (r"oam_unit\.rx\.record_mem",                           "CCM records, pointers cleared by the core reset"),
    (r"oam_unit\.rx\.row_mem",                              "remote entries, rebuilt by the start-up sweep"),
    (r"oam_unit\.rx\.status_mem",                           "MEP status, rewritten by the start-up sweep"),
    (r"oam_unit\.tx\.send\.slot_ram",                       "CCM slots, emptied by the core reset"),
    (r"oam_unit\.tx\.send\.window_ram",                     "host transmit buffer, emptied by the core reset"),
]


def net_of(value):
    return value if isinstance(value, int) else None


def level(value, fixed):
    if isinstance(value, int):
        return fixed.get(value)
    return int(value) if str(value) in ("0", "1") else None


def number(value):
    if isinstance(value, int):
        return value
    text = value.strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def inverted(params, pin):
    return params.get(pin + "MUX", pin).strip() == "INV"


def net_names(module):
    def rank(name):
        generated = name.startswith("$") or re.search(r"_(LUT4|TRELLIS|CCU2C|DP16KD|DPR16X4)", name)
        return (bool(generated), len(name))
    names = {}
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, b in enumerate(net["bits"]):
            if isinstance(b, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                aliases[b].append(label)
                if b not in names or rank(label) < rank(names[b]):
                    names[b] = label
    return names, aliases


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        unknown = sorted({c["type"] for c in self.cells.values()} - KNOWN)
        if unknown:
            raise SystemExit("check_reset_enables: FAIL, cell types not handled: " + ", ".join(unknown))
        self.names, self.aliases = net_names(module)
        self.implies = collections.defaultdict(set)
        self.implied_by = collections.defaultdict(set)
        self.lut_implies = collections.defaultdict(set)
        self.readers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.kept_sinks = collections.defaultdict(list)
        self.kept = []
        self.luts = {}
        self.flops = {}
        self.driver = {}
        self.copies = collections.defaultdict(list)
        self.twins = {}
        self.closures = {}
        self.origin_sets = {}
        self.fixed_sets = {}
        self.masks = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            conn = cell["connections"]
            if kind in COMB:
                for port in COMB[kind][0]:
                    for b in conn.get(port, []):
                        if net_of(b) is not None:
                            self.readers[b].append(name)
            if kind == "LUT4":
                self.add_lut(name, conn, cell["parameters"]["INIT"])
            elif kind == "TRELLIS_FF":
                self.add_flop(name, conn, cell["parameters"])

    def add_lut(self, name, conn, init):
        table = init if isinstance(init, str) else format(init, "016b")
        table = table.strip().zfill(16)
        inputs = [conn[p][0] for p in "ABCD"]
        self.luts[name] = (inputs, table)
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
                    effect = (out, results.pop())
                    self.link((net, value), effect, walk_back=True)
                    self.lut_implies[(net, value)].add(effect)

    def add_flop(self, name, conn, params):
        lsr = net_of(conn.get("LSR", [None])[0])
        q = net_of(conn["Q"][0])
        mode = params.get("SRMODE", "LSR_OVER_CE")
        active = 0 if params.get("LSRMUX") == "INV" else 1
        value = 1 if params.get("REGSET") == "SET" else 0
        clock = net_of(conn.get("CLK", [None])[0])
        d = conn.get("DI", [None])[0]
        sources = self.cells[name]["attributes"].get("src", "").split("|") if params else []
        files = [re.sub(r"\.\d+(-\d+\.\d+)?$", "", text) for text in sources if text and not text.startswith("/")]
        self.flops[name] = dict(src="|".join(dict.fromkeys(files)), lsr=lsr, active=active,
                                async_=mode == "ASYNC" and lsr is not None, q=q, clock=clock, value=value, d=d,
                                edge=(clock, inverted(params, "CLK")))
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
            if lsr is None and level(conn.get("LSR", ["0"])[0], {}) != active:
                twins = self.copies[(d, clock, params.get("CLKMUX"), params.get("REGSET"), params.get("GSR"))]
                twins.append(q)
                self.twins[q] = twins
        for port in ("DI", "CE"):
            b = net_of(conn.get(port, [None])[0])
            if b is not None:
                self.sinks[b].append((name, port))

    def link(self, cause, effect, walk_back):
        self.implies[cause].add(effect)
        if walk_back:
            self.implied_by[effect].add(cause)

    def closure(self, literal):
        if literal not in self.closures:
            seen = {literal}
            stack = [literal]
            while stack:
                for nxt in self.implies.get(stack.pop(), ()):
                    if nxt not in seen:
                        seen.add(nxt)
                        stack.append(nxt)
            self.closures[literal] = seen
        return self.closures[literal]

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

    def origins(self, literal):
        if literal not in self.origin_sets:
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
            self.origin_sets[literal] = found
        return self.origin_sets[literal]

    def clock_of(self, net):
        flop = self.driver.get(net)
        return self.flops[flop]["clock"] if flop else None

    def edge_of(self, net):
        flop = self.driver.get(net)
        return self.flops[flop]["edge"] if flop else None

    def label(self, net):
        return self.names.get(net, f"net {net}")

    def flop_label(self, name):
        flop = self.flops[name]
        text = self.label(flop["q"])
        if re.search(r"_(LUT4|TRELLIS|CCU2C)|^\$", text):
            text = "?"
        return f"{group_name(text)} ({flop['src']})"

    # kept sinks
    def write_ports(self, name):
        cell = self.cells[name]
        conn = cell["connections"]
        params = cell["parameters"]
        if cell["type"] == "TRELLIS_DPR16X4":
            enable = conn["WRE"][0]
            idle = int(inverted(params, "WRE"))
            if level(enable, {}) == idle:
                return []
            pins = [("WRE", enable)]
            pins += [(f"WAD{i}", b) for i, b in enumerate(conn["WAD"])]
            pins += [(f"DI{i}", b) for i, b in enumerate(conn["DI"])]
            return [dict(place=name, pins=pins, clock=(net_of(conn["WCK"][0]), inverted(params, "WCK")),
                         stops=[[(enable, idle)]])]

        ports = []
        for x in "AB":
            enable = conn[f"WE{x}"][0]
            idle = int(inverted(params, f"WE{x}"))
            if level(enable, {}) == idle:
                continue
            width = number(params[f"DATA_WIDTH_{x}"])
            if width == 36 and x == "B":
                raise SystemExit(f"check_reset_enables: FAIL, {name} writes port B in 36-bit mode, not handled")
            address = [conn[f"AD{x}{i}"][0] for i in range(14)]
            select = [conn[f"CS{x}{i}"][0] for i in range(3)]
            decode = params.get(f"CSDECODE_{x}", "0b000").strip().removeprefix("0b").zfill(3)
            pins = [(f"WE{x}", enable), (f"CE{x}", conn[f"CE{x}"][0])]
            pins += [(f"CS{x}{i}", b) for i, b in enumerate(select)]
            pins += [(f"AD{x}{i}", b) for i, b in enumerate(address)]
            pins += [(f"DI{x}{i}", conn[f"DI{x}{i}"][0]) for i in range(18)]
            if width == 36:
                pins += [(f"DIB{i}", conn[f"DIB{i}"][0]) for i in range(18)]
            stops = [[(enable, idle)], [(conn[f"CE{x}"][0], int(inverted(params, f"CE{x}")))]]
            stops += [[(b, 1 - int(decode[2 - i]))] for i, b in enumerate(select)]
            if width == 18:
                stops.append([(address[0], 0), (address[1], 0)])
            elif width == 36:
                stops.append([(b, 0) for b in address[:4]])
            ports.append(dict(place=name, pins=pins, stops=stops,
                              clock=(net_of(conn[f"CLK{x}"][0]), inverted(params, f"CLK{x}"))))
        return ports

    def kept_flop(self, name):
        conn = self.cells[name]["connections"]
        params = self.cells[name]["parameters"]
        flop = self.flops[name]
        mux = params.get("CEMUX", "CE").strip()
        enable = conn.get("CE", ["1"])[0]
        lsr = conn.get("LSR", ["0"])[0]
        pins = [("DI", flop["d"]), ("LSR", lsr)]
        stops = []
        if mux != "1":
            pins.append(("CE", enable))
            stops.append([(enable, int(mux == "INV"))])
            if net_of(lsr) is not None:
                stops[0].append((lsr, 1 - flop["active"]))
        return dict(place=self.label(flop["q"]), pins=pins, stops=stops, clock=flop["edge"])

    def classify(self, kept, discarded):
        entries = [(kind, pattern, f"kept, specification section {section}") for kind, pattern, section in kept]
        entries += [("ram", pattern, f"discarded, {reason}") for pattern, reason in discarded]
        hits = collections.Counter()
        problems = []

        memories = collections.defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
                memories[re.sub(r"\.\d+\.\d+$", "", name)].append(name)
        for memory, cells in sorted(memories.items()):
            matched = [e for e in entries if e[0] == "ram" and re.fullmatch(e[1], memory)]
            hits.update(e[1] for e in matched)
            ports = [port for name in sorted(cells) for port in self.write_ports(name)]
            if not ports:
                continue
            if not matched:
                problems.append(f"unclassified RAM {memory}")
            elif len(matched) > 1:
                problems.append(f"RAM {memory} matches {len(matched)} entries: "
                                + ", ".join(e[1] for e in matched))
            elif matched[0][2].startswith("kept"):
                for port in ports:
                    self.add_kept(port, memory, matched[0][2])

        for name, flop in sorted(self.flops.items()):
            if flop["async_"] or flop["q"] is None:
                continue
            groups = {re.sub(r"(\[\d+\])+$", "", text) for text in self.aliases.get(flop["q"], [])}
            matched = [(e, group) for e in entries if e[0] == "flops"
                       for group in sorted(groups) if re.fullmatch(e[1], group)]
            if not matched:
                continue
            hits.update({e[1] for e, _ in matched})
            self.add_kept(self.kept_flop(name), matched[0][1], matched[0][0][2])

        for kind, pattern, _ in entries:
            if not hits[pattern]:
                what = "RAM" if kind == "ram" else "flop without an asynchronous reset"
                problems.append(f"stale entry {pattern}, which matches no {what}")
        return problems

    def add_kept(self, sink, name, note):
        sink.update(name=name, note=note)
        index = len(self.kept)
        self.kept.append(sink)
        for pin, b in sink["pins"]:
            if net_of(b) is not None:
                self.kept_sinks[b].append((index, pin))

    # masks and held writes
    def fixed_by(self, origin):
        if origin not in self.fixed_sets:
            seen = {origin} | {(q, origin[1]) for q in self.twins.get(origin[0], ())}
            stack = list(seen)
            while stack:
                for nxt in self.lut_implies.get(stack.pop(), ()):
                    if nxt not in seen:
                        seen.add(nxt)
                        stack.append(nxt)
            values = collections.defaultdict(set)
            for net, value in seen:
                values[net].add(value)
            self.fixed_sets[origin] = {net: v.pop() for net, v in values.items() if len(v) == 1}
        return self.fixed_sets[origin]

    def masked(self, lut, net, origin, fixed):
        key = (origin, lut, net)
        if key not in self.masks:
            inputs, table = self.luts[lut]
            values = [None if b == net else level(b, fixed) for b in inputs]
            free = [j for j in range(4) if values[j] is None and inputs[j] != net]
            path = [j for j in range(4) if inputs[j] == net]
            result = True
            for assignment in range(1 << len(free)):
                row = sum(values[j] << j for j in range(4) if values[j] is not None)
                row |= sum(((assignment >> k) & 1) << j for k, j in enumerate(free))
                high = row | sum(1 << j for j in path)
                if table[15 - row] != table[15 - high]:
                    result = False
                    break
            self.masks[key] = result
        return self.masks[key]

    def held_off(self, sink, fixed):
        return any(all(level(b, fixed) == value for b, value in stop) for stop in sink["stops"])

    def unmasked_sinks(self, start, origin):
        fixed = self.fixed_by(origin)
        seen = {start}
        stack = [start]
        while stack:
            current = stack.pop()
            yield from self.kept_sinks.get(current, ())
            for comb in self.readers.get(current, []):
                kind = self.cells[comb]["type"]
                if kind == "LUT4" and self.masked(comb, current, origin, fixed):
                    continue
                for port in COMB[kind][1]:
                    for b in self.cells[comb]["connections"].get(port, []):
                        if net_of(b) is not None and b not in seen and b not in fixed:
                            seen.add(b)
                            stack.append(b)

    def check_kept(self, name, starts, reached, findings):
        flop = self.flops[name]
        counted = set()

        def note(index, pin, reason, detail):
            sink = self.kept[index]
            key = (self.flop_label(name), self.label(flop["lsr"]), sink["name"], sink["note"], reason)
            entry = findings[key]
            if (index, pin, reason) not in counted:
                counted.add((index, pin, reason))
                entry[0] += 1
            if entry[1] is None:
                entry[1] = (self.label(flop["q"]), f"{sink['place']}.{pin}", detail)

        for index, pin in reached:
            stray = sorted(f"{self.label(o[0])}={o[1]}" for o in starts
                           if self.edge_of(o[0]) != self.kept[index]["clock"])
            if stray:
                note(index, pin, "reset not on the edge of the kept clock",
                     "origins off that edge: " + ", ".join(stray))

        for origin in sorted(starts):
            edge = self.edge_of(origin[0])
            if edge is None:
                continue
            fixed = self.fixed_by(origin)
            for index, pin in self.unmasked_sinks(flop["q"], origin):
                sink = self.kept[index]
                if sink["clock"] == edge and not self.held_off(sink, fixed):
                    note(index, pin, "write not held off by the reset",
                         f"neither masked nor held off by {self.label(origin[0])}={origin[1]}")


def group_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def level_synchronizer(flop, synchronizers):
    files = [text.split(":")[0] for text in flop["src"].split("|")]
    return any(re.search(pattern + "$", path) for pattern in synchronizers for path in files)


def analyse(netlist_path, top, kept, discarded, synchronizers=LEVEL_SYNCHRONIZERS):
    modules = json.load(open(netlist_path))["modules"]
    if top not in modules:
        raise SystemExit(f"check_reset_enables: FAIL, no module {top} in {netlist_path}")
    net = Netlist(modules[top])
    problems = net.classify(kept, discarded)

    findings = collections.defaultdict(lambda: [0, None])
    kept_findings = collections.defaultdict(lambda: [0, None])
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
        reached = set()
        while stack:
            current = stack.pop()
            reached.update(net.kept_sinks.get(current, ()))
            for sink, port in net.sinks.get(current, []):
                target = net.flops[sink]
                if not target["async_"] or level_synchronizer(target, synchronizers):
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
        if reached:
            net.check_kept(name, starts, sorted(reached), kept_findings)

    # one caught flop per reset and clock resolves the change alone
    single = sorted({f"{net.flop_label(next(iter(flops)))} from {net.label(reset[0])}"
                     for (reset, clock), flops in caught.items() if len(flops) == 1})
    findings = {key[2:]: value for key, value in findings.items() if len(caught[key[:2]]) > 1}
    return dict(flops=len(net.flops), sources=sources, findings=findings, single=single,
                kept_findings=dict(kept_findings), problems=problems, kept_ports=len(net.kept))


def report(netlist_path, top, kept=KEPT, discarded=DISCARDED):
    result = analyse(netlist_path, top, kept, discarded)
    findings, kept_findings, problems = result["findings"], result["kept_findings"], result["problems"]
    for text in result["single"]:
        print(f"  single flop caught, not reported: {text}")
    paths = 0
    for (source, reset, sink, sink_reset), (count, example) in sorted(findings.items(), key=lambda f: -f[1][0]):
        paths += count
        print(f"{count:6d}  {source} (clear {reset}) -> {sink} (reset {sink_reset})")
        print(f"        e.g. {example[0]} -> {example[1]}.{example[2]}, not implied by {', '.join(example[3])}")

    kept_paths = 0
    per_sink = collections.defaultdict(lambda: [0, 0])
    for (source, reset, sink, note, reason), (count, example) in sorted(kept_findings.items(),
                                                                         key=lambda f: (f[0][2], -f[1][0])):
        kept_paths += count
        per_sink[sink][0] += 1
        per_sink[sink][1] += count
        print(f"{count:6d}  {source} (clear {reset}) -> {sink} ({note}), {reason}")
        print(f"        e.g. {example[0]} -> {example[1]}, {example[2]}")
    for sink, (groups, count) in sorted(per_sink.items()):
        print(f"  kept sink {sink}: {count} paths in {groups} groups")
    for text in problems:
        print(f"  {text}")

    totals = (f"{result['flops']} flops, {result['sources']} cleared asynchronously, "
              f"{result['kept_ports']} kept write ports and flops")
    reasons = {key[4] for key in kept_findings} | {p.split(" ")[0] for p in problems}
    if findings:
        reasons.add("flop rule")
    if findings or kept_findings or problems:
        print(f"check_reset_enables: FAIL, {paths} paths in {len(findings)} groups into flops with a reset, "
              f"{kept_paths} paths in {len(kept_findings)} groups into kept state, "
              f"{len(problems)} classification errors ({totals})")
        return 1, reasons
    print(f"check_reset_enables: pass, no asynchronously cleared flop drives state kept through its clear "
          f"({totals})")
    return 0, reasons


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

# Host port flops cleared by rst write an 18-bit and a 36-bit block RAM, a LUT
# RAM kept through rst and a LUT RAM that rst discards.
RAM_PROBE = """
module probe (input logic clk, rst_pin, in_valid,
              input logic [9:0] in_addr, read_addr, input logic [35:0] in_data,
              output logic [31:0] wide_q, output logic [35:0] deep_q, output logic [7:0] list_q, fifo_q);
  logic        rst, host_valid;
  logic [9:0]  host_addr;
  logic [35:0] host_data;

  RESET

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_valid <= 1'b0;
      host_addr  <= '0;
      host_data  <= '0;
    end else begin
      host_valid <= in_valid;
      host_addr  <= in_addr;
      host_data  <= in_data;
    end

  (* no_rw_check *) logic [31:0] wide_ram [1024];
  (* no_rw_check *) logic [35:0] deep_ram [512];
  logic [7:0] list_ram [16];
  logic [7:0] fifo_ram [16];

  always_ff @(posedge clk) begin
    if (host_valid GATE)
      wide_ram[host_addr] <= host_data[31:0];
    wide_q <= wide_ram[read_addr];
  end

  always_ff @(posedge clk) begin
    if (host_valid GATE)
      deep_ram[host_addr[8:0]] <= host_data;
    deep_q <= deep_ram[read_addr[8:0]];
  end

  always_ff @(posedge clk)
    if (host_valid GATE)
      list_ram[host_addr[3:0]] <= host_data[7:0];
  assign list_q = list_ram[read_addr[3:0]];

  always_ff @(posedge clk)
    if (host_valid)
      fifo_ram[host_addr[7:4]] <= host_data[15:8];
  assign fifo_q = fifo_ram[read_addr[7:4]];
endmodule
"""
RAM_KEPT = [("ram", r"wide_ram", "probe"), ("ram", r"deep_ram", "probe"), ("ram", r"list_ram", "probe")]
RAM_DISCARDED = [(r"fifo_ram", "probe")]

# A key table of flops without a reset, with a flag for a waiting write
KEY_PROBE = """
module probe (input logic clk, rst_pin, in_valid, done,
              input logic [1:0] in_index, read_index, input logic [7:0] in_key,
              output logic [7:0] key_q, output logic pending_q);
  logic       rst, host_valid;
  logic [1:0] host_index;
  logic [7:0] host_key;

  always_ff @(posedge clk)
    rst <= rst_pin;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_valid <= 1'b0;
      host_index <= '0;
      host_key   <= '0;
    end else begin
      host_valid <= in_valid;
      host_index <= in_index;
      host_key   <= in_key;
    end

  logic [3:0][7:0] keys;
  logic            pending;

  initial pending = 1'b0;

  always_ff @(posedge clk) begin
    if (host_valid GATE)
      keys[host_index] <= host_key;
    if (host_valid GATE)
      pending <= 1'b1;
    else if (done)
      pending <= 1'b0;
  end

  assign key_q     = keys[read_index];
  assign pending_q = pending;
endmodule
"""
KEY_KEPT = [("flops", r"keys", "probe"), ("flops", r"pending", "probe")]

# Two flags cleared by a clock-edge reset of clk_a cross into clk_b through a
# two-bit synchronizer, which passes only from a level synchronizer's file.
SYNC_PROBE = """
module probe (input logic clk_a, clk_b, rst_pin, rst_b, input logic [1:0] flag_in, output logic [1:0] flag_out);
  logic       rst_a;
  logic [1:0] flags;

  always_ff @(posedge clk_a)
    rst_a <= rst_pin;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) flags <= '0;
    else       flags <= flag_in;

  crossing sync (.clk(clk_b), .rst(rst_b), .d(flags), .q(flag_out));
endmodule
"""
SYNC_MODULE = """
module crossing (input logic clk, rst, input logic [1:0] d, output logic [1:0] q);
  (* async_reg = "true" *) logic [1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= '0;
      q    <= '0;
    end else begin
      meta <= d;
      q    <= meta;
    end
endmodule
"""

PIN_RESET = "assign rst = rst_pin;"
EDGE_RESET = "always_ff @(posedge clk)\n    rst <= rst_pin;"
COPY_RESET = ("logic rst_copy;\n\n  always_ff @(posedge clk)\n    rst <= rst_pin;\n\n"
              "  always_ff @(posedge clk)\n    rst_copy <= rst_pin;")
GATE = "&& !rst"


def synthesize(work, index, text, extra=None):
    source = os.path.join(work, f"probe{index}.sv")
    netlist = os.path.join(work, f"probe{index}.json")
    open(source, "w").write(text)
    if extra:
        name, module = extra
        folder = os.path.join(work, f"probe{index}")
        os.makedirs(folder, exist_ok=True)
        open(os.path.join(folder, name), "w").write(module)
        source += " " + os.path.join(folder, name)

    # the two copies of the reset stay apart, as the core reset copies do
    keep = " ".join(f"setattr -set keep 1 w:{wire} %ci1 w:{wire} %d;" for wire in ("rst", "rst_copy")
                    if "rst_copy" in text)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {source} --top probe; hierarchy -top probe; proc; {keep} "
                    f"synth_ecp5 -top probe -nowidelut -json {netlist}"], check=True)
    return netlist


def self_test(work):
    os.makedirs(work, exist_ok=True)
    probes = []
    for label, (event, want) in EVENTS.items():
        probes.append((label, PROBE.replace("EVENT", event), [], [], "flop rule" if want else None))
    ram = RAM_PROBE.replace("RESET", PIN_RESET).replace(" GATE", "")
    probes.append(("RAMs written from flops cleared by an input pin", ram, RAM_KEPT, RAM_DISCARDED,
                   "reset not on the edge of the kept clock"))
    ram = RAM_PROBE.replace("RESET", EDGE_RESET).replace(" GATE", "")
    probes.append(("RAMs written from flops cleared by a clock-edge reset, ungated", ram, RAM_KEPT, RAM_DISCARDED,
                   "write not held off by the reset"))
    gated = RAM_PROBE.replace("RESET", EDGE_RESET).replace("GATE", GATE)
    probes.append(("RAMs written from flops cleared by a clock-edge reset, gated", gated, RAM_KEPT, RAM_DISCARDED,
                   None))
    copy = RAM_PROBE.replace("RESET", COPY_RESET).replace("GATE", "&& !rst_copy")
    probes.append(("RAMs written from flops cleared by one copy of a reset, gated by another", copy, RAM_KEPT,
                   RAM_DISCARDED, None))
    probes.append(("RAM in neither list", gated, RAM_KEPT[:2], RAM_DISCARDED, "unclassified"))
    probes.append(("stale list entry", gated, RAM_KEPT + [("ram", r"spare_ram", "probe")], RAM_DISCARDED, "stale"))
    probes.append(("kept key flops loaded from cleared flops, ungated", KEY_PROBE.replace(" GATE", ""), KEY_KEPT, [],
                   "write not held off by the reset"))
    probes.append(("kept key flops loaded from cleared flops, gated", KEY_PROBE.replace("GATE", GATE), KEY_KEPT, [],
                   None))
    probes.append(("two-bit crossing of flags cleared by a reset, plain synchronizer",
                   (SYNC_PROBE, ("crossing.sv", SYNC_MODULE)), [], [], "flop rule"))
    probes.append(("two-bit crossing of flags cleared by a reset, level synchronizer",
                   (SYNC_PROBE, ("host_sync.sv", SYNC_MODULE)), [], [], None))

    failed = 0
    netlists = {}
    for label, text, kept, discarded, want in probes:
        if text not in netlists:
            netlists[text] = (synthesize(work, len(netlists), *text) if isinstance(text, tuple)
                              else synthesize(work, len(netlists), text))
        status, reasons = report(netlists[text], "probe", kept, discarded)
        ok = status == (want is not None) and (want is None or want in reasons)
        failed += not ok
        expected = f"FAIL ({want}) expected" if want else "pass expected"
        print(f"self-test, {label}: {expected}, {'as expected' if ok else 'NOT as expected'}")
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
    return report(args.netlist, args.top)[0]


if __name__ == "__main__":
    sys.exit(main())
