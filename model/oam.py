# =============================================================================
# oam.py : service OAM, trap to continuity check, bit-exact
# =============================================================================

import heapq
from collections import deque
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
PORTS             = 8
LOCAL_MEPS        = 64
REMOTE_MEPS       = 256
MAID_BYTES        = 48
TICK_CYCLES       = 78_125         # 1/1,200 s at 93.75 MHz
MEP_SLOT_CYCLES   = 1_220
HOST_SKIP_CYCLES  = 93_750         # 1 ms
PORT_RELEASE      = 32             # ports leave reset this many cycles after a core reset
CCM_QUEUE_FRAMES  = 32
CCM_QUEUE_CELLS   = 60
CCM_PORT_SHARE    = 8              # frames of one ingress port
CCM_PORT_CELLS    = 16
HOST_QUEUE_FRAMES = 64
LOCAL_LIMIT_RESET = 64
LOC_QUARTERS      = 14
HOST_RX_WORDS     = 1_024
HOST_RX_FRAMES    = 7
WINDOW_WORDS      = 384
CELL_BYTES        = 64
MIN_FRAME         = 60
MAX_FRAME         = 1_522
WORD_MASK         = 0xFFFF_FFFF
GAP_LIMIT         = 0xFFFF
DEFAULT_CODE      = 7              # error and cross-connect timing when no code is known

INTERVAL_TICKS = {1: 4, 2: 12, 3: 120, 4: 1_200, 5: 12_000, 6: 72_000, 7: 720_000}
QUARTER_TICKS  = {code: ticks // 4 for code, ticks in INTERVAL_TICKS.items()}

# -----------------------------------------------------------------------------
# Frame constants
# -----------------------------------------------------------------------------
TPID_VLAN        = 0x8100
TPID_SVLAN       = 0x88A8
ETHERTYPE_CFM    = 0x8902
ETHERTYPE_SLOW   = 0x8809
ETHERTYPE_LLDP   = 0x88CC
CCM_OPCODE       = 1
CCM_GROUP_MAC    = 0x0180C2000030  # class 1 multicast, level in the last nibble
FIRST_TLV_OFFSET = 70
TLV_END          = 0
TLV_PORT_STATUS  = 2
TLV_IF_STATUS    = 4
PS_UP            = 2
IS_UP            = 1
IS_DOWN          = 2

TRAP_CCM, TRAP_CFM, TRAP_SLOW, TRAP_LLDP = range(4)

# -----------------------------------------------------------------------------
# Defects, in 802.1Q priority order (bit b has priority b + 1)
# -----------------------------------------------------------------------------
DEFECT_RDI, DEFECT_MAC, DEFECT_LOC, DEFECT_ERROR, DEFECT_XCON = range(5)
DEFECT_NAMES = ("someRDIdefect", "someMACstatusDefect", "someRMEPCCMdefect", "errorCCMdefect", "xconCCMdefect")
PRESENT_RDI_MASK = 0b11110

# -----------------------------------------------------------------------------
# Registers and counters
# -----------------------------------------------------------------------------
OAM_FEATURES       = 0x0040
OAM_FEATURES_VALUE = 0x01004001
TRAP_CFG           = 0x0508
OAM_MAC_LO         = 0x050C
OAM_MAC_HI         = 0x0510
PORT_STRIDE        = 0x20
LOCAL_CELL_LIMIT   = 0x0600
LOCAL_CCM_STATE    = 0x0604
LOCAL_HOST_STATE   = 0x0608
HOST_RX_INFO       = 0x0610
HOST_RX_CMD        = 0x0614
HOST_RX_COUNT      = 0x0618
HOST_TX_CMD        = 0x0620
HOST_TX_STATUS     = 0x0624
MEP_CHANGED_LO     = 0x0630
MEP_CHANGED_HI     = 0x0634
TICK_COUNT         = 0x0640
HOST_RX_WINDOW     = 0x2000
HOST_TX_WINDOW     = 0x2800
MEP_STATUS         = 0x3000

TABLE_MEP, TABLE_MAID, TABLE_REMOTE = 6, 7, 8
TABLE_SIZES = {TABLE_MEP: LOCAL_MEPS, TABLE_MAID: 2 * LOCAL_MEPS, TABLE_REMOTE: REMOTE_MEPS}

PORT_COUNTERS = {22: "TRAP_CCM_DROP", 23: "TRAP_HOST_DROP", 24: "OAM_TX_FRAMES", 25: "CCM_TX_DROP",
                 26: "HOST_TX_SKIP", 27: "CCM_RX", 28: "CFM_FILTERED"}


# -----------------------------------------------------------------------------
# Frame fields
# -----------------------------------------------------------------------------
def word16(frame, at):
    return (frame[at] << 8) | frame[at + 1]


def count_tags(frame):
    """Tags as the classifier counts them: 0x8100 or 0x88A8 outside, 0x8100 inside."""
    if word16(frame, 12) not in (TPID_VLAN, TPID_SVLAN):
        return 0
    return 2 if word16(frame, 16) == TPID_VLAN else 1


def outer_vid(frame, ntags):
    return word16(frame, 14) & 0xFFF if ntags else 0


def ethertype(frame, ntags):
    return word16(frame, 12 + 4 * ntags)


def cells(length):
    return -(-length // CELL_BYTES)


def words(length):
    return -(-length // 4)


def window_word(data, index):
    """Window word of a frame: byte 4k in bits 31:24, bytes past the frame 0."""
    chunk = bytes(data[4 * index:4 * index + 4])
    return int.from_bytes(chunk + bytes(4 - len(chunk)), "big")


def window_words(data):
    return [window_word(data, k) for k in range(words(len(data)))]


def frame_from_words(values, length):
    return b"".join(value.to_bytes(4, "big") for value in values)[:length]


@dataclass(frozen=True)
class Trap:
    trapped:   bool
    tclass:    int
    vid:       int
    cfm_block: int = 0         # egress ports that refuse a forwarded CFM frame


def highest_levels(keys):
    """Highest MEL of the enabled MEP keys of each (port, VID)."""
    levels = {}
    for enable, port, vid, mel in keys:
        if enable:
            levels[port, vid] = max(mel, levels.get((port, vid), 0))
    return levels


def trap_decision(frame, port, keys, trap_slow, trap_lldp, ntags=None):
    """Trap stage of one frame that ended good.

    keys holds (enable, port, vid, mel) of every local MEP, or the map of
    highest_levels, and trap_slow and trap_lldp are the TRAP_CFG bits of the
    ingress port.
    """
    if ntags is None:
        ntags = count_tags(frame)
    vid = outer_vid(frame, ntags)
    kind = ethertype(frame, ntags)
    if kind == ETHERTYPE_CFM:
        levels = keys if isinstance(keys, dict) else highest_levels(keys)
        header = 14 + 4 * ntags
        level = frame[header] >> 5
        if level <= levels.get((port, vid), -1):
            return Trap(True, TRAP_CCM if frame[header + 1] == CCM_OPCODE else TRAP_CFM, vid)
        block = sum(1 << egress for egress in range(PORTS) if level <= levels.get((egress, vid), -1))
        return Trap(False, 0, vid, block)
    if ntags == 0 and kind == ETHERTYPE_SLOW and trap_slow:
        return Trap(True, TRAP_SLOW, 0)
    if ntags == 0 and kind == ETHERTYPE_LLDP and trap_lldp:
        return Trap(True, TRAP_LLDP, 0)
    return Trap(False, 0, vid)


# -----------------------------------------------------------------------------
# Table entries
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class MepConfig:
    enable:   int = 0
    rdi_auto: int = 0
    rdi_host: int = 0
    tpid_s:   int = 0
    pcp:      int = 0
    interval: int = 0
    mel:      int = 0
    mepid:    int = 0
    port:     int = 0
    vid:      int = 0

    @classmethod
    def from_words(cls, data0, data1):
        return cls(enable=data0 >> 31 & 1, rdi_auto=data0 >> 29 & 1, rdi_host=data0 >> 28 & 1,
                   tpid_s=data0 >> 27 & 1, pcp=data0 >> 24 & 7, interval=data0 >> 20 & 7, mel=data0 >> 16 & 7,
                   mepid=data0 & 0x1FFF, port=data1 >> 16 & 7, vid=data1 & 0xFFF)

    def words(self):
        data0 = (self.enable << 31 | self.rdi_auto << 29 | self.rdi_host << 28 | self.tpid_s << 27
                 | self.pcp << 24 | self.interval << 20 | self.mel << 16 | self.mepid)
        return [data0, self.port << 16 | self.vid]

    @property
    def sends(self):
        return bool(self.enable) and self.interval in INTERVAL_TICKS

    @property
    def tpid(self):
        return TPID_SVLAN if self.tpid_s else TPID_VLAN


@dataclass(frozen=True)
class RemoteConfig:
    enable: int = 0
    mep:    int = 0
    mepid:  int = 0

    @classmethod
    def from_word(cls, data0):
        return cls(enable=data0 >> 31 & 1, mep=data0 >> 16 & 0x3F, mepid=data0 & 0x1FFF)

    def word(self):
        return self.enable << 31 | self.mep << 16 | self.mepid


def maid_words(maid, half):
    """DATA0 to DATA5 of MAID half 0 or 1."""
    part = bytes(maid)[24 * half:24 * half + 24]
    return [int.from_bytes(part[4 * k:4 * k + 4], "big") for k in range(6)]


def maid_half(data):
    return b"".join((value & WORD_MASK).to_bytes(4, "big") for value in data[:6])


def mep_key(cfg):
    return (cfg.enable, cfg.port, cfg.vid, cfg.mel)


# -----------------------------------------------------------------------------
# CCM frames
# -----------------------------------------------------------------------------
def ccm_frame(cfg, maid, sequence, rdi, mac, port_up=True, port_status=PS_UP, interface_status=None):
    """CCM of a local MEP without FCS, 97 bytes untagged and 101 tagged.

    The two status values can be given for a far end played by a testbench.
    """
    if len(maid) != MAID_BYTES:
        raise ValueError(f"MAID of {len(maid)} bytes")
    data = (CCM_GROUP_MAC | cfg.mel).to_bytes(6, "big") + (mac & 0xFFFF_FFFF_FFFF).to_bytes(6, "big")
    if cfg.vid:
        data += cfg.tpid.to_bytes(2, "big") + (cfg.pcp << 13 | cfg.vid).to_bytes(2, "big")
    data += ETHERTYPE_CFM.to_bytes(2, "big")
    data += bytes([cfg.mel << 5, CCM_OPCODE, (rdi & 1) << 7 | cfg.interval, FIRST_TLV_OFFSET])
    data += (sequence & WORD_MASK).to_bytes(4, "big") + cfg.mepid.to_bytes(2, "big") + bytes(maid)
    data += bytes(16)
    if interface_status is None:
        interface_status = IS_UP if port_up else IS_DOWN
    data += bytes([TLV_PORT_STATUS, 0, 1, port_status])
    data += bytes([TLV_IF_STATUS, 0, 1, interface_status])
    return data + bytes([TLV_END])


def parse_ccm(frame, ntags=None):
    """Fields of a received CCM as the receiver takes them.

    Bytes past the frame read 0. TLVs are scanned from the first TLV offset
    up to the End TLV or the frame's end, and the last Port Status and
    Interface Status TLV whose value byte lies in the frame is kept.
    """
    frame = bytes(frame)
    if ntags is None:
        ntags = count_tags(frame)
    header = 14 + 4 * ntags
    padded = frame + bytes(max(0, header + 58 - len(frame)))
    flags = padded[header + 2]
    port_status = interface_status = 0
    at = header + 4 + padded[header + 3]
    while at < len(frame) and frame[at] != TLV_END:
        if at + 3 >= len(frame):
            break
        if frame[at] == TLV_PORT_STATUS:
            port_status = frame[at + 3] & 3
        elif frame[at] == TLV_IF_STATUS:
            interface_status = frame[at + 3] & 7
        at += 3 + word16(frame, at + 1)
    return {
        "ntags": ntags,
        "vid": outer_vid(frame, ntags),
        "mel": padded[header] >> 5,
        "opcode": padded[header + 1],
        "rdi": flags >> 7,
        "interval": flags & 7,
        "sequence": int.from_bytes(padded[header + 4:header + 8], "big"),
        "mepid": word16(padded, header + 8) & 0x1FFF,
        "maid": padded[header + 10:header + 10 + MAID_BYTES],
        "port_status": port_status,
        "interface_status": interface_status,
    }


# -----------------------------------------------------------------------------
# Defect summary
# -----------------------------------------------------------------------------
def highest_defect(bits):
    return (bits & 0x1F).bit_length()


def present_rdi(bits):
    return int(bool(bits & PRESENT_RDI_MASK))


def mac_status_defect(remotes):
    """someMACstatusDefect over (Port Status, Interface Status) of the enabled remote entries."""
    remotes = list(remotes)
    return any(status not in (0, IS_UP) for _, status in remotes) or \
        bool(remotes) and all(status not in (0, PS_UP) for status, _ in remotes)


def mep_status_word(bits, rdi_sent):
    return (bits & 0x1F) | highest_defect(bits) << 8 | (rdi_sent & 1) << 16


# -----------------------------------------------------------------------------
# Local port
# -----------------------------------------------------------------------------
@dataclass
class LocalFrame:
    data:   bytes
    port:   int
    tclass: int
    vid:    int

    @property
    def length(self):
        return len(self.data)

    @property
    def cells(self):
        return cells(len(self.data))


class LocalPort:
    """CCM and host queues of the local port; a frame leaves its queue when read."""

    def __init__(self):
        self.ccm = deque()
        self.host = deque()
        self.cell_limit = LOCAL_LIMIT_RESET

    def ccm_counts(self, port=None):
        frames = [f for f in self.ccm if port is None or f.port == port]
        return len(frames), sum(f.cells for f in frames)

    def host_counts(self):
        return len(self.host), sum(f.cells for f in self.host)

    def ccm_room(self, frame):
        frames, held = self.ccm_counts()
        port_frames, port_cells = self.ccm_counts(frame.port)
        return (frames < CCM_QUEUE_FRAMES and held + frame.cells <= CCM_QUEUE_CELLS
                and port_frames < CCM_PORT_SHARE and port_cells + frame.cells <= CCM_PORT_CELLS)

    def host_room(self, frame):
        frames, held = self.host_counts()
        return frames < HOST_QUEUE_FRAMES and held + frame.cells <= self.cell_limit

    def offer(self, frame):
        """Enqueue a trapped frame; False when its queue refuses it."""
        if frame.tclass == TRAP_CCM:
            if not self.ccm_room(frame):
                return False
            self.ccm.append(frame)
        else:
            if not self.host_room(frame):
                return False
            self.host.append(frame)
        return True

    def clear(self):
        self.ccm.clear()
        self.host.clear()
        self.cell_limit = LOCAL_LIMIT_RESET


# -----------------------------------------------------------------------------
# Host receive buffer
# -----------------------------------------------------------------------------
class HostReceive:
    """1,024-word buffer of up to 7 frames, each starting on a word boundary."""

    def __init__(self):
        self.frames = deque()

    def used_words(self):
        return sum(words(f.length) for f in self.frames)

    def room(self):
        """Free words as the local reader sees them, 0 with 7 frames held."""
        if len(self.frames) >= HOST_RX_FRAMES:
            return 0
        return HOST_RX_WORDS - self.used_words()

    def fits(self, length):
        return self.room() >= words(length) + 1

    def push(self, frame):
        if not self.fits(frame.length):
            raise ValueError(f"host receive buffer has no room for {frame.length} bytes")
        self.frames.append(frame)

    def info(self):
        if not self.frames:
            return 0
        f = self.frames[0]
        return f.length | f.port << 12 | f.tclass << 16 | f.vid << 18 | 1 << 31

    def window(self, index):
        return window_word(self.frames[0].data, index) if self.frames else 0

    def release(self):
        return self.frames.popleft() if self.frames else None

    def clear(self):
        self.frames.clear()


# -----------------------------------------------------------------------------
# Host transmit
# -----------------------------------------------------------------------------
class HostTransmit:
    """Transmit buffer, command and status; the window holds None where unwritten."""

    def __init__(self):
        self.window = [None] * WINDOW_WORDS
        self.clear()

    def clear(self):
        self.window = [None] * WINDOW_WORDS
        self.mask = 0
        self.length = 0
        self.busy = False
        self.start = None
        self.sent = 0
        self.skipped = 0
        self.done = 0
        self.error = 0
        self.pending = 0
        self.granted = 0
        self.data = None

    def write_window(self, index, value):
        """A window write while a transmission is in progress is refused, so no port sends a mixed frame."""
        if self.busy:
            self.error = 1
        else:
            self.window[index] = value & WORD_MASK

    def command_word(self):
        return self.mask | self.length << 16 | int(self.busy) << 31

    def status_word(self):
        return self.sent | self.skipped << 8 | self.done << 16 | self.error << 17

    def frame(self):
        missing = [k for k in range(words(self.length)) if self.window[k] is None]
        if missing:
            raise ValueError(f"host frame sent with window words {missing[:4]} unwritten since the core reset")
        return frame_from_words(self.window[:words(self.length)], self.length)

    def command(self, cycle, value, down):
        """HOST_TX_CMD write; returns True when a transmission starts."""
        start = value >> 31 & 1
        if self.busy:
            if start:
                self.error = 1
            return False
        if not start:
            return False
        mask, length = value & 0xFF, value >> 16 & 0x7FF
        if not mask or not MIN_FRAME <= length <= MAX_FRAME:
            self.error = 1
            return False
        self.mask, self.length = mask, length
        self.data = self.frame()
        self.busy, self.start = True, cycle
        self.sent = self.done = self.error = 0
        self.skipped = self.mask & down
        self.pending = self.mask & ~down & 0xFF
        self.granted = 0
        return True

    def settle(self, port, sent):
        bit = 1 << port
        if not self.pending & bit:
            return False
        self.pending &= ~bit
        if sent:
            self.sent |= bit
        else:
            self.skipped |= bit
        return True

    def finished(self):
        if self.busy and not self.pending:
            self.busy, self.done = False, 1
            return True
        return False


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
@dataclass
class CcmSent:
    epoch:    int              # core resets before it
    cycle:    int              # due time, the MEP's visit
    mep:      int
    port:     int
    sequence: int
    rdi:      int
    frame:    bytes
    dropped:  bool             # port down at the due time


@dataclass
class DefectChange:
    epoch: int
    cycle: int
    mep:   int
    old:   int
    new:   int


@dataclass
class Event:
    epoch: int
    cycle: int
    kind:  str                 # irq_host_rx, irq_host_tx, irq_defect
    value: int                 # ingress port, ports sent, or MEP


@dataclass
class Received:
    result:   str              # valid, error, xcon, host, host_drop, bad
    mep:      int = None
    entry:    int = None
    gap:      bool = False
    fields:   dict = None


@dataclass
class Remote:
    loc:        bool = False
    rdi:        int = 0
    port_status: int = 0
    if_status:  int = 0
    seen:       bool = False
    gaps:       int = 0
    sequence:   int = 0
    timer:      int = 0        # quarters at base
    base:       int = 0        # cycle from which quarter ends count

    def port_defect(self):
        return self.port_status not in (0, PS_UP)

    def interface_defect(self):
        return self.if_status not in (0, IS_UP)


# -----------------------------------------------------------------------------
# OAM engine
# -----------------------------------------------------------------------------
VISIT, SWEEP = 0, 2


class Oam:
    """The OAM unit, the trap tables and the local port, bit-exact.

    Cycles count core_clk from the last core reset release (cycle 0). Every
    call takes the cycle of its event, never below the last one. In one cycle
    a transmit visit comes first and sees the state of the cycle before, then
    the caller's operation, then the sweep steps of that cycle. Remote entry r
    is swept at sweep_start + sweep_step x r cycles after each tick's start,
    and local MEP m at sweep_start + sweep_step x (256 + m).
    """

    def __init__(self, sweep_start=0, sweep_step=0, skip_cycles=HOST_SKIP_CYCLES):
        self.sweep_start = sweep_start
        self.sweep_step = sweep_step
        self.skip_cycles = skip_cycles
        if self.sweep_offset(REMOTE_MEPS + LOCAL_MEPS - 1) >= TICK_CYCLES:
            raise ValueError("sweep longer than a tick")
        self.meps = [MepConfig()] * LOCAL_MEPS
        self.levels = {}
        self.trap_cfg = [0] * PORTS
        self.oam_mac = [0] * PORTS
        self.maids = [bytes(MAID_BYTES)] * LOCAL_MEPS
        self.remote_cfg = [RemoteConfig()] * REMOTE_MEPS
        self.members = [set() for _ in range(LOCAL_MEPS)]
        self.members[0] = set(range(REMOTE_MEPS))
        self.local = LocalPort()
        self.host_rx = HostReceive()
        self.host_tx = HostTransmit()
        self.sent = []
        self.reported = 0
        self.changes = []
        self.events = []
        self.epoch = -1
        self.host_commands = 0
        self.core_reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------
    def core_reset(self, ports_up=0xFF, release=PORT_RELEASE):
        """Core reset; the next call counts cycles from its release.

        Every port is in port reset at cycle 0, and the ports of ports_up
        come up in cycle release unless port_state says otherwise first.
        """
        self.epoch += 1
        self.cycle = 0
        self.heap = []
        self.order = 0
        self.port_down = [True] * PORTS
        self.port_gen = [0] * PORTS
        for port in range(PORTS):
            if ports_up >> port & 1:
                self.push(release, VISIT, "port", port, 0)
        self.counters = [dict.fromkeys(PORT_COUNTERS.values(), 0) for _ in range(PORTS)]
        self.local.clear()
        self.host_rx.clear()
        self.host_tx.clear()
        self.mep_changed = 0
        self.bits = [0] * LOCAL_MEPS
        self.sequence = [0] * LOCAL_MEPS
        self.due_tick = [0] * LOCAL_MEPS
        self.visit_gen = [0] * LOCAL_MEPS
        self.defect_time = [[None, None] for _ in range(LOCAL_MEPS)]
        self.defect_code = [[0, 0] for _ in range(LOCAL_MEPS)]
        self.defect_gen = [[0, 0] for _ in range(LOCAL_MEPS)]
        self.remotes = [Remote() for _ in range(REMOTE_MEPS)]
        self.remote_gen = [0] * REMOTE_MEPS
        for m in range(LOCAL_MEPS):
            self.schedule_visit(m)
        for r in range(REMOTE_MEPS):
            self.schedule_loc(r)

    def port_state(self, cycle, port, down):
        """Port down (1) or up (0) as the core sees it from cycle on."""
        self.advance(cycle)
        self.port_gen[port] += 1
        self.port_down[port] = bool(down)
        if down:
            self.skip_host_port(port)

    def port_reset(self, cycle, port):
        """A port reset skips a host frame offered to the port."""
        self.advance(cycle)
        self.skip_host_port(port)

    # -------------------------------------------------------------------------
    # Time
    # -------------------------------------------------------------------------
    def sweep_offset(self, slot):
        return self.sweep_start + self.sweep_step * slot

    def tick_of(self, cycle):
        return cycle // TICK_CYCLES

    def quarter_sweeps(self, code, offset, first, stop):
        """Quarter ends of code swept at offset in cycles first <= c < stop."""
        if stop <= first:
            return 0
        return (self.first_sweep_tick(code, offset, stop) - self.first_sweep_tick(code, offset, first)) \
            // QUARTER_TICKS[code]

    def first_sweep_tick(self, code, offset, cycle):
        quarter = QUARTER_TICKS[code]
        tick = max(0, -(-(cycle - offset) // TICK_CYCLES))
        return -(-tick // quarter) * quarter

    def nth_sweep(self, code, offset, first, count):
        """Cycle of the count-th quarter end of code swept at or after cycle first."""
        tick = self.first_sweep_tick(code, offset, first) + (count - 1) * QUARTER_TICKS[code]
        return tick * TICK_CYCLES + offset

    def push(self, cycle, order, kind, index, generation):
        self.order += 1
        heapq.heappush(self.heap, (cycle, order, self.order, kind, index, generation))

    def advance(self, cycle):
        """Run every scheduled step before cycle, and the visits in it."""
        if cycle < self.cycle:
            raise ValueError(f"OAM event at cycle {cycle} after cycle {self.cycle}")
        self.cycle = cycle
        heap = self.heap
        while heap and (heap[0][0] < cycle or heap[0][0] == cycle and heap[0][1] == VISIT):
            at, _, _, kind, index, generation = heapq.heappop(heap)
            if kind == "visit" and generation == self.visit_gen[index]:
                self.visit(at, index)
            elif kind == "loc" and generation == self.remote_gen[index]:
                self.declare_loc(at, index)
            elif kind in ("error", "xcon") and generation == self.defect_gen[index][kind == "xcon"]:
                self.defect_time[index][kind == "xcon"] = None
                self.update_defects(at, index)
            elif kind == "port" and generation == self.port_gen[index]:
                self.port_down[index] = False
            elif kind == "skip" and generation == self.host_commands:
                for port in range(PORTS):
                    if (self.host_tx.pending & ~self.host_tx.granted) >> port & 1:
                        self.skip_host_port(port, at)

    def run_until(self, cycle):
        """Advance to cycle and return the CCMs due since the last run_until."""
        self.advance(cycle)
        first, self.reported = self.reported, len(self.sent)
        return self.sent[first:]

    # -------------------------------------------------------------------------
    # Transmit
    # -------------------------------------------------------------------------
    def visit_cycle(self, m, tick):
        return tick * TICK_CYCLES + MEP_SLOT_CYCLES * m

    def schedule_visit(self, m):
        self.visit_gen[m] += 1
        if self.meps[m].sends:
            self.push(self.visit_cycle(m, self.due_tick[m]), VISIT, "visit", m, self.visit_gen[m])

    def rdi_sent(self, m):
        cfg = self.meps[m]
        return present_rdi(self.bits[m]) if cfg.rdi_auto else cfg.rdi_host

    def visit(self, cycle, m):
        cfg = self.meps[m]
        rdi = self.rdi_sent(m)
        down = self.port_down[cfg.port]
        frame = ccm_frame(cfg, self.maids[m], self.sequence[m], rdi, self.oam_mac[cfg.port], not down)
        self.sent.append(CcmSent(self.epoch, cycle, m, cfg.port, self.sequence[m], rdi, frame, down))
        if down:
            self.count(cfg.port, "CCM_TX_DROP")
        self.sequence[m] = (self.sequence[m] + 1) & WORD_MASK
        self.due_tick[m] += INTERVAL_TICKS[cfg.interval]
        self.schedule_visit(m)

    def next_visit_tick(self, m, cycle):
        """First tick whose visit of m follows an operation in cycle."""
        return max(0, (cycle - MEP_SLOT_CYCLES * m) // TICK_CYCLES + 1)

    # -------------------------------------------------------------------------
    # Remote entries
    # -------------------------------------------------------------------------
    def remote_active(self, r):
        cfg = self.remote_cfg[r]
        return bool(cfg.enable) and self.meps[cfg.mep].sends

    def timer(self, r, cycle):
        entry = self.remotes[r]
        if not self.remote_active(r):
            return entry.timer
        code = self.meps[self.remote_cfg[r].mep].interval
        return min(LOC_QUARTERS, entry.timer + self.quarter_sweeps(code, self.sweep_offset(r), entry.base, cycle))

    def rebase(self, r, cycle):
        entry = self.remotes[r]
        entry.timer, entry.base = self.timer(r, cycle), cycle

    def schedule_loc(self, r):
        self.remote_gen[r] += 1
        entry = self.remotes[r]
        if entry.loc or not self.remote_active(r):
            return
        code = self.meps[self.remote_cfg[r].mep].interval
        at = self.nth_sweep(code, self.sweep_offset(r), entry.base, LOC_QUARTERS - entry.timer)
        self.push(at, SWEEP, "loc", r, self.remote_gen[r])

    def declare_loc(self, cycle, r):
        entry = self.remotes[r]
        entry.loc, entry.timer, entry.base = True, LOC_QUARTERS, cycle
        self.update_defects(cycle, self.remote_cfg[r].mep)

    def restart_remote(self, r, cycle):
        self.remotes[r] = Remote(base=cycle)
        self.schedule_loc(r)

    def remote_words(self, cycle, r):
        """DATA0 to DATA2 of a remote entry read."""
        self.advance(cycle)
        entry = self.remotes[r]
        data1 = (int(entry.loc) | entry.rdi << 1 | entry.port_status << 2 | entry.if_status << 4
                 | int(entry.seen) << 7 | self.timer(r, cycle) << 8 | entry.gaps << 16)
        return [self.remote_cfg[r].word(), data1, entry.sequence]

    # -------------------------------------------------------------------------
    # Defects
    # -------------------------------------------------------------------------
    def defect_bits(self, m):
        bits = 0
        enabled = [self.remotes[r] for r in self.members[m] if self.remote_cfg[r].enable]
        for entry in enabled:
            bits |= entry.rdi << DEFECT_RDI | entry.loc << DEFECT_LOC
        if mac_status_defect((entry.port_status, entry.if_status) for entry in enabled):
            bits |= 1 << DEFECT_MAC
        error, xcon = self.defect_time[m]
        return bits | (error is not None) << DEFECT_ERROR | (xcon is not None) << DEFECT_XCON

    def update_defects(self, cycle, m):
        new = self.defect_bits(m)
        if new != self.bits[m]:
            self.changes.append(DefectChange(self.epoch, cycle, m, self.bits[m], new))
            self.events.append(Event(self.epoch, cycle, "irq_defect", m))
            self.bits[m] = new
            self.mep_changed |= 1 << m

    def raise_defect(self, cycle, m, kind, code):
        """Error or cross-connect CCM; its timer counts quarters of the CCM's own interval."""
        which = kind == "xcon"
        code = code or self.meps[m].interval or DEFAULT_CODE
        self.defect_time[m][which] = cycle
        self.defect_code[m][which] = code
        self.defect_gen[m][which] += 1
        at = self.nth_sweep(code, self.sweep_offset(REMOTE_MEPS + m), cycle, LOC_QUARTERS)
        self.push(at, SWEEP, kind, m, self.defect_gen[m][which])
        self.update_defects(cycle, m)

    def defects(self, cycle, m):
        self.advance(cycle)
        return self.bits[m]

    def mep_status(self, cycle, m):
        self.advance(cycle)
        return mep_status_word(self.bits[m], self.rdi_sent(m))

    # -------------------------------------------------------------------------
    # Tables
    # -------------------------------------------------------------------------
    def table_write(self, cycle, code, index, data):
        """Host write of an OAM table entry; data holds DATA0 onwards."""
        self.check_index(code, index)
        self.advance(cycle)
        if code == TABLE_MEP:
            self.write_mep(cycle, index, MepConfig.from_words(data[0], data[1]))
        elif code == TABLE_MAID:
            m, half = divmod(index, 2)
            maid = bytearray(self.maids[m])
            maid[24 * half:24 * half + 24] = maid_half(data)
            self.maids[m] = bytes(maid)
        else:
            self.write_remote(cycle, index, RemoteConfig.from_word(data[0]))

    def table_read(self, cycle, code, index):
        """DATA0 to DATA7 of a host read of an OAM table entry."""
        self.check_index(code, index)
        self.advance(cycle)
        if code == TABLE_MEP:
            data = self.meps[index].words() + [self.sequence[index]]
        elif code == TABLE_MAID:
            data = maid_words(self.maids[index // 2], index % 2)
        else:
            data = self.remote_words(cycle, index)
        return data + [0] * (8 - len(data))

    def check_index(self, code, index):
        if code not in TABLE_SIZES or not 0 <= index < TABLE_SIZES[code]:
            raise ValueError(f"OAM table {code} has no entry {index}")

    def write_mep(self, cycle, m, cfg):
        for r in self.members[m]:
            self.rebase(r, cycle)
        self.meps[m] = cfg
        self.levels = highest_levels(self.keys())
        self.sequence[m] = 0
        self.due_tick[m] = self.next_visit_tick(m, cycle)
        self.schedule_visit(m)
        self.defect_time[m] = [None, None]
        self.defect_gen[m] = [g + 1 for g in self.defect_gen[m]]
        for r in self.members[m]:
            self.schedule_loc(r)
        self.update_defects(cycle, m)

    def write_remote(self, cycle, r, cfg):
        old = self.remote_cfg[r].mep
        self.members[old].discard(r)
        self.members[cfg.mep].add(r)
        self.remote_cfg[r] = cfg
        self.restart_remote(r, cycle)
        self.update_defects(cycle, old)
        self.update_defects(cycle, cfg.mep)

    def configure(self, cycle, mep, cfg, maid, remotes=()):
        """Convenience: write a MAID, a MEP and its remote entries {index: mepid}."""
        for half in range(2):
            self.table_write(cycle, TABLE_MAID, 2 * mep + half, maid_words(maid, half))
        self.table_write(cycle, TABLE_MEP, mep, cfg.words())
        for r, mepid in dict(remotes).items():
            self.table_write(cycle, TABLE_REMOTE, r, [RemoteConfig(1, mep, mepid).word()])

    # -------------------------------------------------------------------------
    # Trap and local port
    # -------------------------------------------------------------------------
    def keys(self):
        return [mep_key(cfg) for cfg in self.meps]

    def trap(self, frame, port, ntags=None):
        cfg = self.trap_cfg[port]
        return trap_decision(frame, port, self.levels, cfg & 1, cfg >> 1 & 1, ntags)

    def admit(self, cycle, frame, port, trap):
        """A trapped frame reaches the local port; False when its queue refuses it."""
        self.advance(cycle)
        local = LocalFrame(bytes(frame), port, trap.tclass, trap.vid)
        if not self.local.offer(local):
            self.count(port, "TRAP_CCM_DROP" if trap.tclass == TRAP_CCM else "TRAP_HOST_DROP")
            return False
        self.pump(cycle)
        return True

    def pump(self, cycle):
        """The local reader moves host frames while the host receive buffer has room."""
        moved = []
        while self.local.host and self.host_rx.fits(self.local.host[0].length):
            frame = self.local.host.popleft()
            self.host_rx.push(frame)
            self.events.append(Event(self.epoch, cycle, "irq_host_rx", frame.port))
            moved.append(frame)
        return moved

    def receive_next(self, cycle, err=False):
        """The oldest CCM of the CCM queue reaches the receiver in cycle."""
        if not self.local.ccm:
            raise ValueError("no CCM in the CCM queue")
        frame = self.local.ccm.popleft()
        return self.receive(cycle, frame.data, frame.port, err)

    # -------------------------------------------------------------------------
    # Receive
    # -------------------------------------------------------------------------
    def match_mep(self, port, vid, mel):
        best = None
        for m, cfg in enumerate(self.meps):
            if cfg.enable and cfg.port == port and cfg.vid == vid and cfg.mel >= mel:
                if best is None or cfg.mel < self.meps[best].mel:
                    best = m
        return best

    def find_remote(self, m, mepid):
        found = [r for r in self.members[m] if self.remote_cfg[r].enable and self.remote_cfg[r].mepid == mepid]
        return min(found, default=None)

    def receive(self, cycle, frame, port, err=False, ntags=None):
        """CCM receive processing of a trapped CCM, in the cycle of its update."""
        self.advance(cycle)
        self.count(port, "CCM_RX")
        if err:
            return Received("bad")
        fields = parse_ccm(frame, ntags)
        m = self.match_mep(port, fields["vid"], fields["mel"])
        if m is None:
            local = LocalFrame(bytes(frame), port, TRAP_CCM, fields["vid"])
            if self.host_rx.fits(local.length):
                self.host_rx.push(local)
                self.events.append(Event(self.epoch, cycle, "irq_host_rx", port))
                return Received("host", fields=fields)
            self.count(port, "TRAP_HOST_DROP")
            return Received("host_drop", fields=fields)

        cfg = self.meps[m]
        if fields["mel"] < cfg.mel or fields["maid"] != self.maids[m]:
            self.raise_defect(cycle, m, "xcon", fields["interval"])
            return Received("xcon", m, fields=fields)
        r = None if fields["mepid"] == cfg.mepid else self.find_remote(m, fields["mepid"])
        if r is None or fields["interval"] != cfg.interval:
            self.raise_defect(cycle, m, "error", fields["interval"])
            return Received("error", m, r, fields=fields)

        entry = self.remotes[r]
        gap = entry.seen and fields["sequence"] != (entry.sequence + 1) & WORD_MASK
        entry.gaps = min(entry.gaps + gap, GAP_LIMIT)
        entry.seen, entry.sequence = True, fields["sequence"]
        entry.loc, entry.timer, entry.base = False, 0, cycle
        entry.rdi = fields["rdi"]
        entry.port_status, entry.if_status = fields["port_status"], fields["interface_status"]
        self.schedule_loc(r)
        self.update_defects(cycle, m)
        return Received("valid", m, r, gap, fields)

    # -------------------------------------------------------------------------
    # Host transmit
    # -------------------------------------------------------------------------
    def host_grant(self, cycle, port):
        """Port is granted the offered host frame, which it then sends and is no longer skipped for."""
        self.advance(cycle)
        if cycle - self.host_tx.start >= self.skip_cycles:
            raise ValueError(f"port {port} is granted the host frame after its skip at cycle "
                             f"{self.host_tx.start + self.skip_cycles}")
        if not self.host_tx.pending >> port & 1:
            raise ValueError(f"port {port} is granted a host frame not offered to it")
        self.host_tx.granted |= 1 << port

    def host_take(self, cycle, port):
        """The insertion point of port takes the offered host frame, and its sent bit is set.

        A port granted the frame before (host_grant) is settled here, in the
        cycle in which the unit sets its sent bit after the frame's last word.
        """
        self.advance(cycle)
        if not self.host_tx.granted >> port & 1 and cycle - self.host_tx.start >= self.skip_cycles:
            raise ValueError(f"port {port} takes the host frame after its skip at cycle "
                             f"{self.host_tx.start + self.skip_cycles}")
        if not self.host_tx.settle(port, True):
            raise ValueError(f"port {port} takes a host frame not offered to it")
        self.host_finish(cycle)

    def skip_host_port(self, port, cycle=None):
        if self.host_tx.settle(port, False):
            self.count(port, "HOST_TX_SKIP")
            self.host_finish(self.cycle if cycle is None else cycle)

    def host_finish(self, cycle):
        if self.host_tx.finished():
            self.events.append(Event(self.epoch, cycle, "irq_host_tx", self.host_tx.sent))

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------
    def port_register(self, addr):
        """Port and register base of TRAP_CFG, OAM_MAC_LO and OAM_MAC_HI, or None."""
        port, offset = divmod(addr - TRAP_CFG, PORT_STRIDE)
        if 0 <= port < PORTS and offset in (0, OAM_MAC_LO - TRAP_CFG, OAM_MAC_HI - TRAP_CFG):
            return port, TRAP_CFG + offset
        return None

    def reg_read(self, cycle, addr):
        self.advance(cycle)
        if addr == OAM_FEATURES:
            return OAM_FEATURES_VALUE
        decoded = self.port_register(addr)
        if decoded:
            port, base = decoded
            return {TRAP_CFG: self.trap_cfg[port], OAM_MAC_LO: self.oam_mac[port] & WORD_MASK,
                    OAM_MAC_HI: self.oam_mac[port] >> 32}[base]
        if addr == LOCAL_CELL_LIMIT:
            return self.local.cell_limit
        if addr == LOCAL_CCM_STATE:
            frames, held = self.local.ccm_counts()
            return frames | held << 16
        if addr == LOCAL_HOST_STATE:
            frames, held = self.local.host_counts()
            return frames | held << 16
        if addr == HOST_RX_INFO:
            return self.host_rx.info()
        if addr == HOST_RX_COUNT:
            return len(self.host_rx.frames)
        if addr == HOST_TX_CMD:
            return self.host_tx.command_word()
        if addr == HOST_TX_STATUS:
            return self.host_tx.status_word()
        if addr == MEP_CHANGED_LO:
            return self.mep_changed & WORD_MASK
        if addr == MEP_CHANGED_HI:
            return self.mep_changed >> 32
        if addr == TICK_COUNT:
            return self.tick_of(cycle) & WORD_MASK
        if HOST_RX_WINDOW <= addr < HOST_RX_WINDOW + 4 * WINDOW_WORDS:
            return self.host_rx.window((addr - HOST_RX_WINDOW) // 4)
        if HOST_TX_WINDOW <= addr < HOST_TX_WINDOW + 4 * WINDOW_WORDS:
            return self.host_tx.window[(addr - HOST_TX_WINDOW) // 4]
        if MEP_STATUS <= addr < MEP_STATUS + 4 * LOCAL_MEPS:
            return self.mep_status(cycle, (addr - MEP_STATUS) // 4)
        return 0

    def reg_write(self, cycle, addr, value):
        self.advance(cycle)
        decoded = self.port_register(addr)
        if decoded:
            port, base = decoded
            if base == TRAP_CFG:
                self.trap_cfg[port] = value & 3
            elif base == OAM_MAC_LO:
                self.oam_mac[port] = self.oam_mac[port] & ~WORD_MASK | value & WORD_MASK
            else:
                self.oam_mac[port] = self.oam_mac[port] & WORD_MASK | (value & 0xFFFF) << 32
        elif addr == LOCAL_CELL_LIMIT:
            self.local.cell_limit = value & 0xFFF
            self.pump(cycle)
        elif addr == HOST_RX_CMD:
            if value == 1 and self.host_rx.release() is not None:
                self.pump(cycle)
        elif addr == HOST_TX_CMD:
            down = sum(1 << p for p in range(PORTS) if self.port_down[p])
            if self.host_tx.command(cycle, value, down):
                for port in range(PORTS):
                    if self.host_tx.skipped >> port & 1:
                        self.count(port, "HOST_TX_SKIP")
                self.host_commands += 1
                self.push(cycle + self.skip_cycles, SWEEP, "skip", 0, self.host_commands)
                self.host_finish(cycle)
        elif addr == MEP_CHANGED_LO:
            self.mep_changed &= ~(value & WORD_MASK)
        elif addr == MEP_CHANGED_HI:
            self.mep_changed &= ~((value & WORD_MASK) << 32)
        elif HOST_TX_WINDOW <= addr < HOST_TX_WINDOW + 4 * WINDOW_WORDS:
            self.host_tx.write_window((addr - HOST_TX_WINDOW) // 4, value)

    # -------------------------------------------------------------------------
    # Counters
    # -------------------------------------------------------------------------
    def count(self, port, name):
        self.counters[port][name] = (self.counters[port][name] + 1) & WORD_MASK

    def port_counter(self, port, k):
        """Port counter k of 22 to 31 as far as the unit decides it."""
        return self.counters[port].get(PORT_COUNTERS.get(k), 0)
