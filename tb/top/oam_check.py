# =============================================================================
# oam_check.py : service OAM checks of one run against the OAM model
# =============================================================================

import json
import re
import sys
from collections import deque
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from model import oam as oam_model  # noqa: E402
from model.compare import compare  # noqa: E402
from model.tables import TBL_CMD, TBL_DATA, oam_address, oam_port_register  # noqa: E402

# -----------------------------------------------------------------------------
# Timing of the design and of the checks
# -----------------------------------------------------------------------------
CORE_HZ        = 93_750_000
TICK_CYCLES    = 78_125
DEPARTURE_NS   = 59_600        # specification, section 4.5, with a host frame of the port ahead
# The sweep of tick T issues operation k in cycle T + 2 + 4k and writes it five
# stages later (Unit Formats, oam_rx).
SWEEP_START    = 7
SWEEP_STEP     = 4
# The receiver takes a CCM in one pass of 96 cycles after its last beat, and up
# to four CCMs staged before it can delay the pass (Unit Formats, oam_rx). The
# model takes each CCM one pass after its last beat, and a defect change that a
# CCM causes may come up to RX_LATE cycles after that.
RX_UPDATE      = 96
RX_LATE        = 600
# A register read may see a change made this many cycles before or after it
# either way, since the bus, the OAM unit and the model count the access at
# different stages.
READ_SLACK     = 16
# a defect change of the design may lie this far from the model's
STATUS_SLACK   = 64
# The model moves a host frame into the host receive buffer as soon as it has
# room, the local reader some hundred cycles later, after reading the frame.
HOST_RX_SLACK  = 4000
# A frame is decided three cycles before its first word reaches the port, and
# a host frame sets its sent bit four cycles after its eof word (Unit Formats,
# oam_tx). The end of a host transmission may follow that by a few cycles.
GRANT_DELAY    = 3
SENT_DELAY     = 4
HOST_TX_SLACK  = 8
# a frame passed by a cable enters the core within this time of its start
CABLE_NS       = 20_000
# the free lists are built this long after a core reset release
STARTUP_NS     = 100_000
LOCAL_LIMIT    = 0x0100        # addresses below are answered in reg_clk and never reach the core
RESERVED       = 0x8000
CORE_IRQ_STATUS = 0x0210
CORE_IRQ_BITS  = {"irq_host_rx": 6, "irq_host_tx": 7, "irq_defect": 8}
COUNTER_BASE   = 0x1000
OAM_COUNTERS   = {22: "TRAP_CCM_DROP", 23: "TRAP_HOST_DROP", 24: "OAM_TX_FRAMES", 25: "CCM_TX_DROP",
                  26: "HOST_TX_SKIP", 27: "CCM_RX"}
PORTS          = 8


# -----------------------------------------------------------------------------
# Monitor output
# -----------------------------------------------------------------------------
FIELDS = {
    "port": ("cycle", "mask"),
    "bus": ("cycle", "rw", "addr", "data"),
    "tick": ("cycle",),
    "tbl": ("cycle", "code", "index", "rw", "data"),
    "ccm": ("first", "cycle", "port", "tclass", "vid", "err", "length", "hex"),
    "host": ("first", "cycle", "port", "tclass", "vid", "err", "length", "hex"),
    "grant": ("cycle", "last", "port", "length", "hex"),
    "ev": ("cycle", "name", "mask"),
    "irq": ("cycle", "name"),
    "status": ("cycle", "mep", "bits"),
    "queue": ("cycle", "port", "tclass", "length", "queue"),
    "tx": ("path",),
    "pause": ("path", "state"),
    "freed": ("cycle", "port", "queue"),
    "room": ("cycle", "port", "queue", "room"),
}
HEX_FIELDS = {"mask", "addr", "data", "bits"}
TEXT_FIELDS = {"rw", "hex", "name", "queue", "path"}
FINALS = {"bus": 2, "unit": 3, "status": 1, "queue": 2, "refused": 2, "tx": 2, "pause": 2}


def parse_monitor(text):
    """Releases, events by kind with their times, and final counts; every line must parse."""
    mon = {"releases": [], "events": [], "finals": {}, "end_ns": None}
    errors = []
    unit_releases = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        try:
            if words[:1] != ["oam"] or len(words) < 2:
                raise ValueError
            kind = words[1]
            if kind == "release" and len(words) == 4:
                (mon["releases"] if words[2] == "bus" else unit_releases).append(float(words[3]))
            elif kind == "final":
                if words[2] == "time":
                    mon["end_ns"] = float(words[3])
                elif words[2] in ("tx", "pause") and len(words) == 5:
                    mon["finals"][(words[2], port_of_path(words[3]))] = int(words[4])
                elif words[2] in FINALS and len(words) == 3 + FINALS[words[2]]:
                    mon["finals"][words[2]] = [int(word) for word in words[3:]]
                else:
                    raise ValueError
            elif kind == "error":
                errors.append(f"monitor line {number}: {line}")
            elif kind in FIELDS and len(words) == 3 + len(FIELDS[kind]):
                event = {"kind": kind, "ns": float(words[-1]), "line": number}
                for name, word in zip(FIELDS[kind], words[2:-1]):
                    event[name] = word if name in TEXT_FIELDS else int(word, 16 if name in HEX_FIELDS else 10)
                mon["events"].append(event)
            else:
                raise ValueError
        except (ValueError, IndexError):
            errors.append(f"monitor line {number}: unparsed: {line[:100]!r}")

    # every core monitor sees each core reset release in the same cycle
    if len(unit_releases) != len(mon["releases"]) or any(abs(a - b) > 0.01 for a, b in
                                                          zip(unit_releases, mon["releases"])):
        errors.append(f"monitor: the OAM unit saw core reset releases at {unit_releases[:4]}, the register bus at "
                      f"{mon['releases'][:4]}")
    counts = {}
    for event in mon["events"]:
        counts[event["kind"]] = counts.get(event["kind"], 0) + 1
    finals = mon["finals"]
    for name in FINALS:
        if name not in ("tx", "pause") and name not in finals:
            errors.append(f"monitor: no final line of the {name} monitor, so it is not bound or did not run to the end")
    if "bus" in finals and finals["bus"] != [len(mon["releases"]), counts.get("bus", 0)]:
        errors.append(f"monitor: the bus monitor counted {finals['bus']}, the log holds "
                      f"{len(mon['releases'])} releases and {counts.get('bus', 0)} accesses")
    if "unit" in finals:
        lines = sum(counts.get(kind, 0) for kind in ("tbl", "ccm", "host", "grant"))
        if finals["unit"] != [len(unit_releases), counts.get("tick", 0), lines]:
            errors.append(f"monitor: the unit monitor counted {finals['unit']}, the log holds "
                          f"{[len(unit_releases), counts.get('tick', 0), lines]}")
    if "status" in finals and finals["status"] != [counts.get("status", 0)]:
        errors.append(f"monitor: {finals['status'][0]} defect changes counted, {counts.get('status', 0)} logged")
    if "queue" in finals and finals["queue"] != [counts.get("queue", 0), counts.get("freed", 0)]:
        errors.append(f"monitor: {finals['queue']} local queue entries and releases counted, "
                      f"{[counts.get('queue', 0), counts.get('freed', 0)]} logged")
    refused = sum(1 for event in mon["events"] if event["kind"] == "ev"
                  and event["name"] in ("trap_ccm_drop", "trap_host_drop"))
    if "refused" in finals and finals["refused"] != [refused, counts.get("room", 0)]:
        errors.append(f"monitor: {finals['refused']} refused frames and room samples counted, "
                      f"{[refused, counts.get('room', 0)]} logged")
    for port in range(PORTS):
        for kind, what, counted in (("tx", "insertion point", "OAM frames"), ("pause", "TX MAC", "PAUSE changes")):
            logged = sum(1 for event in mon["events"] if event["kind"] == kind and port_of_path(event["path"]) == port)
            if (kind, port) not in finals:
                errors.append(f"monitor: no final line of the {what} of port {port}")
            elif finals[(kind, port)] != logged:
                errors.append(f"monitor: port {port} counted {finals[(kind, port)]} {counted}, {logged} logged")
    if mon["end_ns"] is None:
        errors.append("monitor: no final time line")

    # each event belongs to the core reset epoch whose release precedes it
    releases = mon["releases"]
    for event in mon["events"]:
        if event["kind"] in ("tx", "pause"):
            event["port"] = port_of_path(event["path"])
        event["epoch"] = max((k for k, ns in enumerate(releases) if ns <= event["ns"] + 0.01), default=-1)
    return mon, errors


def port_of_path(path):
    """Port of an insertion point from its instance path, the index of its generate block."""
    found = re.findall(r"\[(\d+)\]", path)
    return int(found[-1]) if found else -1


def core_period_ns(stim_lines):
    ppm = 0
    for line in stim_lines:
        words = line.split()
        if words[:1] == ["ref_ppm"]:
            ppm = int(words[1])
    return Fraction(10 ** 9, CORE_HZ) * Fraction(10 ** 6, 10 ** 6 + ppm)


# -----------------------------------------------------------------------------
# Result file
# -----------------------------------------------------------------------------
def parse_result(path):
    """tx lines by port, every other line in order, read values, and the frames that cables passed on."""
    lines = Path(path).read_text().splitlines()
    tx = {port: [] for port in range(PORTS)}
    other, values, cabled = [], {}, {port: [] for port in range(PORTS)}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["tx"] and len(words) in (4, 5):
            tx[int(words[1])].append({"line": number, "ns": float(words[2]), "bad": words[3] == "badfcs",
                                      "hex": words[4].lower() if len(words) == 5 else "", "text": line})
            continue
        if words[:1] == ["cable"] and len(words) == 3 and tx[int(words[1])]:
            sent = tx[int(words[1])][-1]
            cabled[int(words[2])].append({"ns": sent["ns"], "hex": sent["hex"], "port": int(words[1])})
            continue
        other.append(line)
        if words[:1] == ["rd"] and len(words) == 4:
            values[words[1]] = int(words[3], 16)
        elif words[:1] == ["brd"] and len(words) >= 3:
            values[words[1]] = [int(word, 16) for word in words[3:]]
        elif words[:1] == ["hostrx"] and len(words) == 4:
            info = int(words[2], 16)
            data = [] if words[3] == "-" else [int(words[3][8 * k:8 * k + 8], 16) for k in range(len(words[3]) // 8)]
            values[words[1]] = {"info": info, "words": data}
        elif words[:1] == ["pin"] and len(words) == 4:
            values[words[1]] = int(words[3])
    return tx, other, values, cabled


# -----------------------------------------------------------------------------
# Stimulus against the core bus
# -----------------------------------------------------------------------------
def core_reached(addr):
    return LOCAL_LIMIT <= addr < RESERVED


def match_bus(stim_lines, bus, values, errors):
    """Pair every core access of the stimulus with the bus access the monitor saw.

    Returns reads: label (or label and word) -> bus event. A burst read of N
    words issues N + 2 reads, the last two for words the host never clocks.
    """
    reads, cursor = {}, [0]

    def fits(event, rw, addr, data):
        return event["rw"] == rw and event["addr"] == addr and (data is None or event["data"] == data)

    def take(rw, addr, what, data=None):
        """The next bus access, which must be this one; after a mismatch the pairing resumes where it fits."""
        wanted = f"core access {rw} 0x{addr:04x}" + (f" 0x{data:08x}" if data is not None else "")
        if cursor[0] < len(bus) and fits(bus[cursor[0]], rw, addr, data):
            cursor[0] += 1
            return bus[cursor[0] - 1]
        ahead = next((k for k in range(cursor[0], min(len(bus), cursor[0] + 64)) if fits(bus[k], rw, addr, data)),
                     None)
        if ahead is None:
            seen = (f", monitor line {bus[cursor[0]]['line']} has {bus[cursor[0]]['rw']} "
                    f"0x{bus[cursor[0]]['addr']:04x} 0x{bus[cursor[0]]['data']:08x}") if cursor[0] < len(bus) else ""
            errors.append(f"{what}: {wanted} not seen{seen}")
            return None
        errors.append(f"{what}: {ahead - cursor[0]} core accesses from monitor line {bus[cursor[0]]['line']} "
                      f"that no stimulus line made, before {wanted}")
        cursor[0] = ahead + 1
        return bus[ahead]

    def burst(addr, count, label, what):
        found = []
        for k in range(count + 2):
            event = take("R", addr + 4 * k, what)
            if event is None:
                return found
            if k < count:
                found.append(event)
        return found

    for number, line in enumerate(stim_lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        what = f"stimulus line {number} ({' '.join(words[:3])})"
        op = words[0]
        if op == "cfg" and core_reached(int(words[1], 0)):
            take("W", int(words[1], 0), what, int(words[2], 0) & 0xFFFFFFFF)
        elif op == "rd" and core_reached(int(words[1], 0)):
            event = take("R", int(words[1], 0), what)
            if event is not None:
                reads[words[2]] = event
        elif op == "poll" and core_reached(int(words[1], 0)):
            # reads of the address until the first that meets the condition
            addr, mask, value = (int(word, 0) for word in words[1:4])
            event = take("R", addr, what)
            while event is not None and event["data"] & mask != value:
                event = take("R", addr, what)
        elif op == "brd" and core_reached(int(words[1], 0)):
            found = burst(int(words[1], 0), int(words[2]), words[3], what)
            for k, event in enumerate(found):
                reads[(words[3], k)] = event
        elif op in ("bwr", "bwr_cut") and core_reached(int(words[1], 0)):
            data = words[2:] if op == "bwr" else words[3:3 + int(words[2]) // 32]
            for k, word in enumerate(data):
                take("W", int(words[1], 0) + 4 * k, what, int(word, 0))
        elif op == "hostrx":
            label = words[1]
            event = take("R", oam_model.HOST_RX_INFO, what)
            if event is not None:
                reads[(label, "info")] = event
            got = values.get(label)
            if got is None or not got["info"] >> 31:
                continue
            count = len(got["words"])
            pieces = [0] * count if words[2] == "single" else host_pieces(words[2], count)
            at = 0
            for piece in pieces:
                if piece == 0:
                    event = take("R", oam_model.HOST_RX_WINDOW + 4 * at, what)
                    if event is not None:
                        reads[(label, at)] = event
                    at += 1
                    continue
                for k, event in enumerate(burst(oam_model.HOST_RX_WINDOW + 4 * at, piece, label, what)):
                    reads[(label, at + k)] = event
                at += piece
            take("W", oam_model.HOST_RX_CMD, what, 1)
    if cursor[0] < len(bus):
        event = bus[cursor[0]]
        errors.append(f"core access {event['rw']} 0x{event['addr']:04x} at monitor line {event['line']} and "
                      f"{len(bus) - cursor[0] - 1} more that no stimulus line made")
    return reads


def host_pieces(mode, count):
    if mode == "burst":
        return [count] if count else []
    pieces, taken = [], 0
    for item in mode.split(","):
        length = int(item)
        if length == 0:
            continue
        if taken + length > count:
            break
        pieces.append(length)
        taken += length
    if taken < count:
        pieces.append(count - taken)
    return pieces


# -----------------------------------------------------------------------------
# Replay through the OAM model
# -----------------------------------------------------------------------------
class Replay:
    """The OAM model driven by the monitored cycles of one run."""

    def __init__(self, expect, mon, period, errors, cabled):
        self.expect, self.mon, self.period, self.errors = expect, mon, period, errors
        self.cabled, self.cable_cursor = cabled, {port: 0 for port in cabled}
        for frames in cabled.values():
            for frame in frames:
                frame["taken"] = False
        self.engine = oam_model.Oam(SWEEP_START, SWEEP_STEP)
        self.pushed = []
        push = self.engine.host_rx.push

        def recorded(frame):
            push(frame)
            self.pushed.append((self.engine.epoch, self.engine.cycle, frame))
        self.engine.host_rx.push = recorded

        # A frame counts against its local queue until the design releases
        # it, after the local reader has read it. The model moves a host frame
        # into the host receive buffer, and a CCM into the receiver, at once,
        # so both stay counted here until their monitored release.
        self.unreleased = deque()    # host frames moved by the model, not yet released
        self.staged = deque()        # CCMs released, not yet taken by the model's receiver
        self.ccm_early = 0           # CCMs taken by the receiver before their release
        pump, local = self.engine.pump, self.engine.local
        host_counts = local.host_counts

        def pumped(cycle):
            moved = pump(cycle)
            self.unreleased.extend(moved)
            return moved

        def counted():
            frames, held = host_counts()
            return frames + len(self.unreleased), held + sum(frame.cells for frame in self.unreleased)
        self.engine.pump = pumped
        local.host_counts = counted
        self.predicted = {}          # id of a bus read -> set of values
        self.rx_cycles = set()       # (epoch, cycle) of the model's receive updates
        self.sent_host = []          # (epoch, cycle, port, bytes)
        self.host_grants = set()     # monitor lines of the grants of host frames
        self.streamed = []           # (epoch, cycle, port, frame) of every CCM sent to a port
        self.tbl_data = [None] * 8
        self.irq_status = 0
        self.irq_seen = 0
        self.trapped = {}            # (epoch, port) -> model frames in order
        for frame in expect["oam"]["trapped"]:
            self.trapped.setdefault((frame["epoch"], frame["port"]), []).append(frame)
        self.trap_cursor = {}

    def ns_of(self, epoch, cycle):
        return self.mon["releases"][epoch] + float(cycle * self.period)

    def cycle_of(self, epoch, ns):
        return int((Fraction(ns) - Fraction(self.mon["releases"][epoch])) / self.period + Fraction(1, 2))

    # one epoch ----------------------------------------------------------------
    def run(self):
        events = self.mon["events"]
        for epoch in range(len(self.mon["releases"])):
            if epoch:
                self.engine.core_reset()
                self.irq_status = 0
                self.tbl_data = [None] * 8
                self.unreleased.clear()
                self.staged.clear()
                self.ccm_early = 0
            self.irq_seen = len(self.engine.events)
            self.run_epoch(epoch, [event for event in events if event["epoch"] == epoch])
        # every frame that the model traps and the design surely received
        # reaches a local queue or is refused there
        for (epoch, port), frames in sorted(self.trapped.items()):
            for frame in frames[self.trap_cursor.get((epoch, port), 0):]:
                if frame["status"] == "in":
                    self.errors.append(f"frame {frame['serial']} of port {port}, trapped by the model in reset "
                                       f"epoch {epoch}, neither entered a local queue nor was refused")
                    break

    def decision_cycles(self, epoch, events):
        """Cycle in which admission sampled the room for each trapped frame, by monitor line.

        Admission takes one frame at a time, so its room samples and the
        frames it queued or refused come in the same order.
        """
        rooms = [event for event in events if event["kind"] == "room"]
        decided = [event for event in events if event["kind"] == "queue" or event["kind"] == "ev"
                   and event["name"] in ("trap_ccm_drop", "trap_host_drop")]
        cycles = {}
        for room, event in zip(rooms, decided):
            queued = event["kind"] == "queue"
            queue = event["queue"] if queued else "ccm" if event["name"] == "trap_ccm_drop" else "host"
            port = event["port"] if queued else (event["mask"] & -event["mask"]).bit_length() - 1
            if (room["port"], room["queue"], room["room"]) != (port, queue, int(queued)):
                self.errors.append(f"reset epoch {epoch}: admission sampled room {room['room']} for a frame of port "
                                   f"{room['port']} to the {room['queue']} queue (monitor line {room['line']}), "
                                   f"and then {'queued' if queued else 'refused'} one of port {port} to the "
                                   f"{queue} queue (monitor line {event['line']})")
                return {}
            cycles[event["line"]] = room["cycle"] - 1
        # a core reset may end the epoch between a frame's decision and its enqueue
        cut = epoch + 1 < len(self.mon["releases"]) and len(rooms) == len(decided) + 1
        if len(rooms) != len(decided) and not cut:
            self.errors.append(f"reset epoch {epoch}: {len(rooms)} room samples of admission for {len(decided)} "
                               f"trapped frames queued or refused")
        return cycles

    def run_epoch(self, epoch, events):
        steps = []
        decided = self.decision_cycles(epoch, events)
        for event in events:
            kind = event["kind"]
            if kind == "port":
                steps.append((event["cycle"], 0, event))
            elif kind == "bus":
                if event["rw"] == "W":
                    steps.append((event["cycle"], 1, event))
                else:
                    for shift in (-READ_SLACK, 0, READ_SLACK):
                        steps.append((max(0, event["cycle"] + shift), 2, dict(event, probe=shift)))
            elif kind == "tbl":
                steps.append((event["cycle"], 1, event))
            elif kind in ("queue",) or kind == "ev" and event["name"] in ("trap_ccm_drop", "trap_host_drop"):
                steps.append((decided.get(event["line"], event["cycle"]), 1, event))
            elif kind == "freed":
                # counts drop in the cycle after the release
                steps.append((event["cycle"] + 1, 0, event))
            elif kind == "ccm":
                steps.append((event["cycle"] + RX_UPDATE, 1, event))
            elif kind == "grant":
                # decided three cycles before the first word, and a host
                # frame's sent bit set four cycles after its eof word
                steps.append((event["cycle"] - GRANT_DELAY, 1, event))
                steps.append((event["last"] + SENT_DELAY, 1, dict(event, kind="sent", grant=event)))
        steps.sort(key=lambda step: (step[0], step[1], step[2]["line"]))
        for cycle, _, event in steps:
            try:
                self.step(epoch, cycle, event)
            except ValueError as error:
                self.errors.append(f"OAM model at cycle {cycle} of reset epoch {epoch} (monitor line "
                                   f"{event['line']}): {error}")
            self.catch_irqs()
        end = self.epoch_end(epoch)
        try:
            self.engine.run_until(end)
        except ValueError as error:
            self.errors.append(f"OAM model at the end of reset epoch {epoch}: {error}")
        self.catch_irqs()

    def epoch_end(self, epoch):
        releases = self.mon["releases"]
        end_ns = releases[epoch + 1] if epoch + 1 < len(releases) else self.mon["end_ns"] or releases[epoch]
        return max(self.engine.cycle, self.cycle_of(epoch, end_ns))

    def catch_irqs(self):
        for event in self.engine.events[self.irq_seen:]:
            self.irq_status |= 1 << CORE_IRQ_BITS[event.kind]
        self.irq_seen = len(self.engine.events)

    def step(self, epoch, cycle, event):
        engine, kind = self.engine, event["kind"]
        if kind == "port":
            for port in range(PORTS):
                down = bool(event["mask"] >> port & 1)
                if down != engine.port_down[port] or cycle == 0:
                    engine.port_state(cycle, port, down)
        elif kind == "bus" and event["rw"] == "W":
            self.write(cycle, event["addr"], event["data"])
        elif kind == "bus":
            self.probe(cycle, event)
        elif kind == "tbl":
            words = [event["data"] >> (32 * k) & 0xFFFFFFFF for k in range(8)]
            if event["rw"] == "W":
                engine.table_write(cycle, event["code"], event["index"], words)
            else:
                self.tbl_data = engine.table_read(cycle, event["code"], event["index"])
        elif kind in ("queue", "ev"):
            self.trap(epoch, cycle, event)
        elif kind == "freed":
            self.freed(event)
        elif kind == "ccm":
            if self.staged:
                head = self.staged.popleft()
            elif engine.local.ccm:
                head = engine.local.ccm.popleft()
                self.ccm_early += 1
            else:
                raise ValueError("a CCM reached the receiver with the model's CCM queue empty")
            if head.data.hex() != event["hex"]:
                raise ValueError(f"the receiver got a CCM of port {event['port']} other than the model's next "
                                 f"one of port {head.port}")
            engine.receive(cycle, head.data, head.port, bool(event["err"]))
            self.rx_cycles.add((epoch, cycle))
        elif kind == "grant":
            # A frame sent to a port is the host frame when it equals the one
            # pending for that port, and otherwise a CCM.
            data = engine.host_tx.data
            port = event["port"]
            if data is not None and engine.host_tx.pending >> port & 1 and data.hex() == event["hex"]:
                engine.host_grant(cycle, port)
                self.host_grants.add(event["line"])
                self.sent_host.append((epoch, event["cycle"], port, data))
            else:
                self.streamed.append((epoch, event["cycle"], port, bytes.fromhex(event["hex"])))
        elif kind == "sent" and event["grant"]["line"] in self.host_grants:
            # a port reset during the frame has skipped it already
            if engine.host_tx.pending >> event["port"] & 1:
                engine.host_take(cycle, event["port"])

    def freed(self, event):
        """The local reader released a frame, which then no longer counts against its queue."""
        if event["queue"] == "ccm":
            if self.ccm_early:
                self.ccm_early -= 1
                return
            if not self.engine.local.ccm:
                raise ValueError(f"port {event['port']}: a CCM released with the model's CCM queue empty")
            head = self.engine.local.ccm.popleft()
            self.staged.append(head)
        elif self.unreleased:
            head = self.unreleased.popleft()
        else:
            raise ValueError(f"port {event['port']}: a host frame released that the model has not moved to the "
                             f"host receive buffer")
        if head.port != event["port"]:
            raise ValueError(f"a frame of port {event['port']} released from the {event['queue']} queue, the "
                             f"model's oldest is one of port {head.port}")

    def write(self, cycle, addr, value):
        engine = self.engine
        if TBL_DATA <= addr < TBL_DATA + 32:
            self.tbl_data[(addr - TBL_DATA) // 4] = value
        elif addr == CORE_IRQ_STATUS:
            engine.advance(cycle)
            self.catch_irqs()
            self.irq_status &= ~value
        elif oam_address(addr) or oam_port_register(addr):
            engine.reg_write(cycle, addr, value)
        elif addr == TBL_CMD and value == 1:
            self.tbl_data = [None] * 8

    def trap(self, epoch, cycle, event):
        """A trapped frame enters its local queue or is refused, as the model's next trapped frame of its port."""
        if event["kind"] == "ev":
            ports = [port for port in range(PORTS) if event["mask"] >> port & 1]
        else:
            ports = [event["port"]]
        for port in ports:
            key = (epoch, port)
            frames = self.trapped.get(key, [])
            at = self.trap_cursor.get(key, 0)
            if at < len(frames):
                frame = frames[at]
                self.trap_cursor[key] = at + 1
            else:
                frame = self.cable_frame(port, event)
            data = bytes.fromhex(frame["hex"])
            trap = self.engine.trap(data, port)
            if not trap.trapped or trap.tclass != frame["tclass"]:
                raise ValueError(f"frame {frame['serial']} of port {port}: the OAM model gives {trap}")
            taken = self.engine.admit(cycle, data, port, trap)
            if event["kind"] == "queue":
                if (event["tclass"], event["length"]) != (frame["tclass"], len(data)):
                    raise ValueError(f"port {port} queued a frame of class {event['tclass']} and {event['length']} "
                                     f"bytes, the model's next one is frame {frame['serial']} of class "
                                     f"{frame['tclass']} and {len(data)} bytes")
                if not taken:
                    raise ValueError(f"frame {frame['serial']} of port {port} was queued, the model refuses it")
            elif taken:
                raise ValueError(f"frame {frame['serial']} of port {port} was refused, the model queues it")

    def cable_frame(self, port, event):
        """The frame that a cable passed to the port just before the port took it.

        A frame that a cable passed while the port was in reset never reaches
        the core, so frames older than the transit time are passed over.
        """
        at = self.cable_cursor[port]
        passed = self.cabled[port]
        while at < len(passed) and passed[at]["ns"] < event["ns"] - CABLE_NS:
            at += 1
        if at >= len(passed) or passed[at]["ns"] > event["ns"]:
            raise ValueError(f"port {port} trapped a frame that the model does not trap")
        self.cable_cursor[port] = at + 1
        passed[at]["taken"] = True
        data = bytes.fromhex(passed[at]["hex"])
        trap = self.engine.trap(data, port)
        return {"hex": passed[at]["hex"], "tclass": trap.tclass, "serial": f"from port {passed[at]['port']}"}

    def probe(self, cycle, event):
        """Value that a read of the design may return at this cycle."""
        addr, engine = event["addr"], self.engine
        value = None
        if TBL_DATA <= addr < TBL_DATA + 32:
            value = self.tbl_data[(addr - TBL_DATA) // 4]
        elif addr == CORE_IRQ_STATUS:
            engine.advance(cycle)
            self.catch_irqs()
            value = self.irq_status
        elif COUNTER_BASE <= addr < COUNTER_BASE + 0x400 and (addr - COUNTER_BASE) % 0x80 // 4 in OAM_COUNTERS:
            port, k = divmod(addr - COUNTER_BASE, 0x80)
            value = self.counter(cycle, event["epoch"], port, k // 4)
        elif oam_address(addr) or oam_port_register(addr):
            value = engine.reg_read(cycle, addr)
        if value is not None:
            self.predicted.setdefault(id_of(event), set()).add(value & 0xFFFFFFFF)

    def counter(self, cycle, epoch, port, k):
        engine = self.engine
        engine.advance(cycle)
        ns = self.ns_of(epoch, cycle)
        inside = lambda event: event["epoch"] == epoch and event["port"] == port and event["ns"] <= ns
        if k == 24:
            return sum(1 for event in self.mon["events"] if event["kind"] == "tx" and inside(event))
        value = engine.port_counter(port, k)
        if k == 25:
            # the model counts the CCMs due on a port that is down, the events every other drop
            events = [event for event in self.mon["events"] if event["kind"] == "ev" and event["epoch"] == epoch
                      and event["ns"] <= ns and event["name"] in ("ccm_drop", "ccm_replace")
                      and event["mask"] >> port & 1]
            down = sum(1 for ccm in engine.sent if ccm.epoch == epoch and ccm.port == port and ccm.dropped
                       and ccm.cycle <= cycle)
            value += len(events) - down
        return value


def id_of(event):
    return event["line"]


# -----------------------------------------------------------------------------
# OAM frames at the pins
# -----------------------------------------------------------------------------
def pause_intervals(mon):
    """PAUSE periods of each port's TX MAC, (start, end) in ns, end None while still paused."""
    periods = {port: [] for port in range(PORTS)}
    for event in mon["events"]:
        if event["kind"] != "pause":
            continue
        spans = periods[event["port"]]
        if event["state"]:
            spans.append([event["ns"], None])
        elif spans and spans[-1][1] is None:
            spans[-1][1] = event["ns"]
    return periods


def held_until(spans, since, until):
    """Start of the departure bound: since, or the end of a PAUSE that holds the port after since.

    The bound of the specification holds for a port that is not paused
    between the due time and the departure, so a pause moves its start.
    """
    start = since
    for begin, end in spans:
        if begin <= until and (end is None or end >= since):
            start = max(start, until if end is None else end)
    return start


def oam_streams(replay, mon, errors, paused):
    """OAM frames that each port was given, in order, checked against the model's CCMs and host frames.

    A CCM of the model that no port was given must be accounted for by a drop
    or replacement event of its port, or be due too close to the end.
    """
    end_ns = mon["end_ns"] or 0.0
    streams = {port: [] for port in range(PORTS)}
    given = sorted([(epoch, cycle, port, "ccm", data) for epoch, cycle, port, data in replay.streamed]
                   + [(epoch, cycle, port, "host", data) for epoch, cycle, port, data in replay.sent_host])
    expected = {}
    for ccm in replay.engine.sent:
        if not ccm.dropped:
            expected.setdefault((ccm.epoch, ccm.port), []).append(ccm)
    cursor = {}
    skipped = {}
    for epoch, cycle, port, kind, data in given:
        item = {"kind": kind, "epoch": epoch, "grant": cycle, "hex": unit_pad(data),
                "grant_ns": replay.ns_of(epoch, cycle)}
        if kind == "host":
            item.update(ns=item["grant_ns"], what=f"host frame taken in cycle {cycle}")
            streams[port].append(item)
            continue
        queue = expected.get((epoch, port), [])
        at = cursor.get((epoch, port), 0)
        found = next((k for k in range(at, len(queue)) if queue[k].frame == bytes(data)), None)
        if found is None:
            errors.append(f"port {port}: a CCM given to the port in cycle {cycle} of reset epoch {epoch} is none "
                          f"that the model sends next ({len(data)} bytes)")
            continue
        skipped[(epoch, port)] = skipped.get((epoch, port), 0) + found - at
        cursor[(epoch, port)] = found + 1
        ccm = queue[found]
        if cycle < ccm.cycle:
            errors.append(f"port {port}: CCM {ccm.sequence} of MEP {ccm.mep} given in cycle {cycle}, before its due "
                          f"cycle {ccm.cycle}")
        item.update(ns=replay.ns_of(epoch, ccm.cycle), what=f"CCM {ccm.sequence} of MEP {ccm.mep} due in cycle "
                                                            f"{ccm.cycle} of reset epoch {epoch}")
        streams[port].append(item)

    for (epoch, port), queue in expected.items():
        at = cursor.get((epoch, port), 0)
        late = [ccm for ccm in queue[at:]
                if held_until(paused[port], replay.ns_of(epoch, ccm.cycle), end_ns) + DEPARTURE_NS < end_ns
                and (epoch + 1 >= len(mon["releases"]) or replay.ns_of(epoch, ccm.cycle) + DEPARTURE_NS
                     < mon["releases"][epoch + 1])]
        lost = skipped.get((epoch, port), 0) + len(late)
        events = sum(1 for event in mon["events"] if event["kind"] == "ev" and event["epoch"] == epoch
                     and event["name"] in ("ccm_drop", "ccm_replace") and event["mask"] >> port & 1)
        down = sum(1 for ccm in replay.engine.sent if ccm.epoch == epoch and ccm.port == port and ccm.dropped)
        if lost > events - down:
            first = (queue[at:] or queue)[0]
            errors.append(f"port {port}: {lost} CCMs of the model missing in reset epoch {epoch}, the first of them "
                          f"CCM {first.sequence} of MEP {first.mep} due in cycle {first.cycle}, and "
                          f"{events - down} drops or replacements seen")
    return streams


def unit_pad(data):
    return (bytes(data) + bytes(max(0, 60 - len(data)))).hex()


def split_egress(tx, streams, mon, errors, paused):
    """Take each port's OAM frames out of its tx lines; return the data lines and the departure figures.

    The insertion point writes OAM frames in the order in which it is given
    them, so the tx lines of a port must show that order. A port reset
    discards the frames that its port was given and has not sent.
    """
    data_lines, worst, checked, whole = {}, None, 0, {port: [] for port in range(PORTS)}
    end_ns = mon["end_ns"] or 0.0
    for port in range(PORTS):
        pending = list(streams[port])
        kept = []
        downs = port_resets(mon, port)
        for line in tx[port]:
            reset = max((ns for ns in downs if ns <= line["ns"]), default=None)
            if reset is not None:
                pending = [item for item in pending if item["grant_ns"] >= reset]
            found = next((k for k, item in enumerate(pending[:8]) if item["hex"] == line["hex"] and not line["bad"]),
                         None)
            # A port reset cuts an OAM frame in transmission, which then
            # shows its first bytes with a bad FCS. From its source address
            # on it can be told from a data frame.
            cut = next((k for k, item in enumerate(pending[:8]) if line["bad"] and len(line["hex"]) >= 24
                        and item["hex"].startswith(line["hex"])), None) if found is None else None
            if cut is not None:
                del pending[cut]
                continue
            if found is None:
                kept.append(line)
                continue
            for item in pending[:found]:
                errors.append(f"port {port}: {item['what']} missing before result line {line['line']}")
            item = pending[found]
            del pending[:found + 1]
            whole[port].append(line["ns"])
            start = held_until(paused[port], item["ns"], line["ns"])
            late = line["ns"] - start
            checked += 1
            if line["ns"] < item["ns"] or late > DEPARTURE_NS:
                held = f" (port paused until {start:.1f} ns)" if start > item["ns"] else ""
                errors.append(f"port {port}: {item['what']} left at {line['ns']:.1f} ns, "
                              f"{(line['ns'] - item['ns']) / 1000:.2f} us after {item['ns']:.1f} ns{held}, "
                              f"outside 0 to {DEPARTURE_NS / 1000:.1f} us")
            worst = late if worst is None else max(worst, late)
        for item in pending:
            if any(ns > item["grant_ns"] for ns in downs):
                continue
            if held_until(paused[port], item["grant_ns"], end_ns) + DEPARTURE_NS < end_ns:
                errors.append(f"port {port}: {item['what']}, given to the port, missing at the pins")
        data_lines[port] = kept
    return data_lines, whole, {"oam_frames": checked, "worst_ns": worst}


def port_resets(mon, port):
    """Times at which the port goes down, a core reset included."""
    times, was = [], False
    for event in mon["events"]:
        if event["kind"] == "port":
            down = bool(event["mask"] >> port & 1)
            if down and not was:
                times.append(event["ns"])
            was = down
    return times


def oam_flushed(mon, whole, reads, expect, errors):
    """OAM frames in TX_FIFO_FLUSHED at each read of it: label -> count.

    TX_FIFO_FLUSHED counts the OAM frames that a port reset discards from the
    TX FIFO with the data frames. Every OAM frame written into the FIFO and
    not sent whole when its port goes down is discarded there.
    """
    counts = {}
    releases = mon["releases"]
    # only the counter snapshots, which the comparator reconciles with the data copies
    snapshots = {item["prefix"] for item in expect["epochs"]}
    for label in expect["reads"]:
        match = re.fullmatch(r"(.*)p(\d)\.TX_FIFO_FLUSHED", label)
        event = reads.get(label)
        if not match or match.group(1) not in snapshots or event is None:
            continue
        port, epoch = int(match.group(2)), event["epoch"]
        since = releases[epoch]
        inside = lambda ns: since <= ns <= event["ns"]
        written = sorted(item["ns"] for item in mon["events"] if item["kind"] == "tx" and item["port"] == port
                         and item["epoch"] == epoch)
        left = sorted(ns for ns in whole[port] if inside(ns))
        downs, was = [], None
        for item in mon["events"]:
            if item["kind"] == "port" and item["epoch"] == epoch and inside(item["ns"]):
                down = bool(item["mask"] >> port & 1)
                if down and was is False:
                    downs.append(item["ns"])
                was = down
        flushed = 0
        for at in downs:
            held = sum(1 for ns in written if ns <= at) - sum(1 for ns in left if ns <= at) - flushed
            flushed += max(0, held)
        counts[label] = flushed
    return counts


# -----------------------------------------------------------------------------
# Defects and interrupts against the model
# -----------------------------------------------------------------------------
def check_status(replay, mon, errors):
    rtl = [(event["epoch"], event["mep"], event["bits"], event["cycle"]) for event in mon["events"]
           if event["kind"] == "status"]
    model = [(change.epoch, change.mep, change.new, change.cycle) for change in replay.engine.changes]
    by_mep = lambda items: {key: [item for item in items if item[:2] == key] for key in {item[:2] for item in items}}
    got, want = by_mep(rtl), by_mep(model)
    worst = 0
    for key in sorted(set(got) | set(want)):
        a, b = got.get(key, []), want.get(key, [])
        for k in range(max(len(a), len(b))):
            where = f"reset epoch {key[0]}, MEP {key[1]}, change {k + 1}"
            if k >= len(a):
                errors.append(f"{where}: the model changes the defects to {b[k][2]:#04x} in cycle {b[k][3]} "
                              f"(tick {b[k][3] // TICK_CYCLES}), the design does not")
                break
            if k >= len(b):
                errors.append(f"{where}: the design changes the defects to {a[k][2]:#04x} in cycle {a[k][3]} "
                              f"(tick {a[k][3] // TICK_CYCLES}), the model does not")
                break
            if a[k][2] != b[k][2]:
                errors.append(f"{where}: defects {a[k][2]:#04x} in cycle {a[k][3]}, the model has {b[k][2]:#04x} "
                              f"in cycle {b[k][3]}")
                break
            shift = a[k][3] - b[k][3]
            worst = max(worst, abs(shift))
            early, late = (RX_UPDATE, RX_LATE) if (b[k][0], b[k][3]) in replay.rx_cycles else \
                (STATUS_SLACK, STATUS_SLACK)
            if not -early <= shift <= late:
                errors.append(f"{where}: defects {a[k][2]:#04x} in cycle {a[k][3]} (tick {a[k][3] // TICK_CYCLES}), "
                              f"the model in cycle {b[k][3]} (tick {b[k][3] // TICK_CYCLES})")
    return {"changes": len(rtl), "status_shift": worst}


def check_irqs(replay, mon, errors):
    names = {"host_rx": "irq_host_rx", "host_tx": "irq_host_tx", "defect": "irq_defect"}
    for name, kind in names.items():
        rtl = [(event["epoch"], event["cycle"]) for event in mon["events"]
               if event["kind"] == "irq" and event["name"] == name]
        model = [(event.epoch, event.cycle) for event in replay.engine.events if event.kind == kind]
        if len(rtl) != len(model):
            errors.append(f"{len(rtl)} {kind} pulses in the design, {len(model)} in the model")
            continue
        for (epoch, cycle), (model_epoch, model_cycle) in zip(rtl, model):
            early, late = (RX_UPDATE, RX_LATE) if (model_epoch, model_cycle) in replay.rx_cycles else \
                (STATUS_SLACK, STATUS_SLACK)
            if kind == "irq_host_rx":
                late = HOST_RX_SLACK
            elif kind == "irq_host_tx":
                late = HOST_TX_SLACK
            if epoch != model_epoch or not -early <= cycle - model_cycle <= late + 2:
                errors.append(f"{kind} in cycle {cycle} of reset epoch {epoch}, the model's in cycle {model_cycle} "
                              f"of epoch {model_epoch}")
                break


def check_ticks(mon, errors):
    for epoch in range(len(mon["releases"])):
        ticks = [event["cycle"] for event in mon["events"] if event["kind"] == "tick" and event["epoch"] == epoch]
        want = [TICK_CYCLES * k for k in range(len(ticks))]
        if ticks != want:
            wrong = next(k for k, (a, b) in enumerate(zip(ticks, want)) if a != b)
            errors.append(f"reset epoch {epoch}: tick {wrong} in cycle {ticks[wrong]}, not {want[wrong]}")


def check_host_buffer(replay, mon, errors):
    rtl = [(event["epoch"], event["port"], event["hex"]) for event in mon["events"] if event["kind"] == "host"]
    model = [(epoch, frame.port, frame.data.hex()) for epoch, _, frame in replay.pushed]
    for k in range(max(len(rtl), len(model))):
        if k >= len(rtl) or k >= len(model) or rtl[k] != model[k]:
            errors.append(f"host receive buffer frame {k + 1}: the design takes "
                          f"{'none' if k >= len(rtl) else f'one of port {rtl[k][1]}'}, the model "
                          f"{'none' if k >= len(model) else f'one of port {model[k][1]}'}")
            break


# -----------------------------------------------------------------------------
# Reads
# -----------------------------------------------------------------------------
def check_reads(expect, replay, reads, values, errors):
    """Every labelled read: pins equal the bus, and OAM reads equal the model at their cycle."""
    checked = 0
    oam_labels = {label for label, entry in expect["reads"].items() if entry["kind"] == "oam"}

    def judge(what, got, event, required):
        nonlocal checked
        if event is None:
            return
        if got is not None and got != event["data"]:
            errors.append(f"{what}: 0x{got:08x} at the pins, 0x{event['data']:08x} on the core bus")
        allowed = replay.predicted.get(id_of(event))
        if allowed is None:
            if required:
                errors.append(f"{what}: the OAM model gives no value for 0x{event['addr']:04x}")
            return
        checked += 1
        if event["data"] not in allowed:
            want = " or ".join(f"0x{value:08x}" for value in sorted(allowed))
            errors.append(f"{what}: 0x{event['data']:08x} in cycle {event['cycle']}, the model gives {want}")

    for label, event in reads.items():
        if isinstance(label, str):
            judge(f"read {label}", values.get(label), event, label in oam_labels)
    for item in expect["oam"]["items"]:
        label = item["label"]
        if item["kind"] == "brd":
            got = values.get(label)
            if got is None:
                errors.append(f"burst read {label} missing from the result")
                continue
            if len(got) != item["words"]:
                errors.append(f"burst read {label}: {len(got)} words, {item['words']} clocked")
            for k, word in enumerate(got):
                judge(f"burst read {label} word {k}", word, reads.get((label, k)), False)
        elif item["kind"] == "hostrx":
            got = values.get(label)
            if got is None:
                errors.append(f"host receive {label} missing from the result")
                continue
            judge(f"host receive {label} HOST_RX_INFO", got["info"], reads.get((label, "info")), True)
            length = got["info"] & 0x7FF
            if got["info"] >> 31 and len(got["words"]) != -(-length // 4) + item["extra"]:
                errors.append(f"host receive {label}: {len(got['words'])} words for {length} bytes")
            for k, word in enumerate(got["words"]):
                judge(f"host receive {label} word {k}", word, reads.get((label, k)), True)
        elif item["kind"] == "pin":
            got = values.get(label)
            if got is None:
                errors.append(f"pin {label} missing from the result")
            elif item.get("expect") is not None and got != item["expect"]:
                errors.append(f"pin {label}: irq_n {got}, expected {item['expect']}")
    for label in oam_labels:
        if label not in reads:
            errors.append(f"read {label}: no core access paired with it")
    return checked


# -----------------------------------------------------------------------------
# Whole check
# -----------------------------------------------------------------------------
def data_result(other, data_lines, oam_labels, flushed, path, errors):
    """The result without OAM frames and OAM reads, for the data-path comparator.

    The OAM frames that TX_FIFO_FLUSHED counts are taken out of it, so the
    comparator sees the data copies alone.
    """
    keep = []
    for line in other:
        words = line.split()
        if words[:1] in (["brd"], ["hostrx"], ["pin"]):
            continue
        if words[:1] == ["rd"] and words[1] in oam_labels:
            continue
        if words[:1] == ["rd"] and flushed.get(words[1]):
            value = int(words[3], 16)
            if value < flushed[words[1]]:
                errors.append(f"read {words[1]} = {value}, below the {flushed[words[1]]} OAM frames discarded "
                              f"from the TX FIFO")
            words[3] = f"0x{max(0, value - flushed[words[1]]):08x}"
            line = " ".join(words)
        keep.append(line)
    tx = [line["text"] for port in range(PORTS) for line in data_lines[port]]
    done = [line for line in keep if line == "done"]
    rest = [line for line in keep if line != "done"]
    Path(path).write_text("\n".join(tx + rest + done) + "\n")


def cable_counts(expect, cabled, reads, mon, errors):
    """Port counters of the frames that a cable gave a port since the core reset.

    A frame that reached the local queues counts in RX_FRAMES and RX_OCTETS.
    One that arrived while the core was still building its free lists after
    a core reset finds no cell and counts in RX_NO_CELL, and any other that
    never reached the queues fails the case.
    """
    for port, frames in cabled.items():
        for frame in frames:
            epoch = max((k for k, ns in enumerate(mon["releases"]) if ns <= frame["ns"]), default=0)
            frame["no_cell"] = not frame["taken"] and frame["ns"] - mon["releases"][epoch] < STARTUP_NS
            if not frame["taken"] and not frame["no_cell"] and frame["ns"] + DEPARTURE_NS < (mon["end_ns"] or 0):
                errors.append(f"port {port}: the frame that port {frame['port']} sent at {frame['ns']:.1f} ns and "
                              f"a cable passed on never reached the local queues")
    for label, entry in expect["reads"].items():
        match = re.fullmatch(r"(.*)p(\d)\.RX_(FRAMES|OCTETS|NO_CELL)", label)
        event = reads.get(label)
        if not match or event is None or not cabled[int(match.group(2))]:
            continue
        since = mon["releases"][event["epoch"]]
        passed = [frame for frame in cabled[int(match.group(2))] if since <= frame["ns"] < event["ns"]]
        if match.group(3) == "NO_CELL":
            extra = sum(1 for frame in passed if frame["no_cell"])
        elif match.group(3) == "FRAMES":
            extra = sum(1 for frame in passed if frame["taken"])
        else:
            extra = sum(len(frame["hex"]) // 2 + 4 for frame in passed if frame["taken"])
        entry["lo"] += extra
        entry["hi"] += extra


def check_run(expect, stim_lines, monitor_text, result_path, work):
    """Errors, comparator report and figures of one OAM run."""
    errors = []
    mon, monitor_errors = parse_monitor(monitor_text)
    errors += monitor_errors
    if not mon["releases"]:
        return errors + ["monitor: no core reset release seen"], [], {}
    period = core_period_ns(stim_lines)
    tx, other, values, cabled = parse_result(result_path)
    check_ticks(mon, errors)
    bus = [event for event in mon["events"] if event["kind"] == "bus"]
    reads = match_bus(stim_lines, bus, values, errors)
    replay = Replay(expect, mon, period, errors, cabled)
    replay.run()
    checked = check_reads(expect, replay, reads, values, errors)
    status = check_status(replay, mon, errors)
    check_irqs(replay, mon, errors)
    check_host_buffer(replay, mon, errors)
    paused = pause_intervals(mon)
    streams = oam_streams(replay, mon, errors, paused)
    data_lines, whole, figures = split_egress(tx, streams, mon, errors, paused)

    oam_labels = {label for label, entry in expect["reads"].items() if entry["kind"] == "oam"}
    data_expect = json.loads(json.dumps(expect))
    data_expect["reads"] = {label: entry for label, entry in expect["reads"].items() if label not in oam_labels}
    cable_counts(data_expect, cabled, reads, mon, errors)
    data_path = Path(work) / "data.out"
    flushed = oam_flushed(mon, whole, reads, data_expect, errors)
    data_result(other, data_lines, oam_labels, flushed, data_path, errors)
    found, report = compare(data_expect, data_path)
    errors += found
    figures.update(status, reads=checked, ccms=sum(1 for ccm in replay.engine.sent if not ccm.dropped),
                   oam_flushed=max(flushed.values(), default=0))
    return errors, report, figures


def figures_text(figures):
    if not figures:
        return ""
    worst = figures.get("worst_ns")
    text = f"{figures.get('oam_frames', 0)} OAM frames"
    if worst is not None:
        text += f", latest {worst / 1000:.2f} us after due"
    text += (f", {figures.get('changes', 0)} defect changes (largest shift {figures.get('status_shift', 0)} "
             f"cycles), {figures.get('reads', 0)} OAM reads")
    if figures.get("oam_flushed"):
        text += f", up to {figures['oam_flushed']} OAM frames in a TX_FIFO_FLUSHED"
    if figures.get("meter"):
        text += f"; {figures['meter']}"
    return text
