#!/usr/bin/env python3
# =============================================================================
# oam_full_rate.py : generates the full-rate service OAM case
# =============================================================================

import random
from fractions import Fraction

from case_json import write

US          = 1_000
MS          = 1_000_000
TICK_NS     = Fraction(MS * 1_000, 1_200)
INTERVAL_NS = 4 * TICK_NS
PORTS       = 8

PLAY_NS     = 42_500 * US
DATA_END    = 42_100 * US
PEERS_END   = 42 * MS

# Every peer sends in the first SPREAD_NS of each interval after the mark, and
# the host accesses go into the rest of it, because a timed step cannot start
# while the SPI transfers of the step before it run.
SPREAD_NS       = 2_400 * US
QUIET_FROM      = 2_450 * US
QUIET_TO        = 3_300 * US
SILENT_INTERVAL = 5
RESUME_INTERVAL = 9
RESUMED_SEQ     = 5000

# Data is queued in steps every FILL_NS, each topping the port's receive queue
# up to LEAD_NS beyond the next step, so that every port receives back to back.
# The lead must exceed the late bound that the model gives the SPI transfers
# of the host, or that bound would move every later frame of the port.
FILL_NS     = 50 * US
LEAD_NS     = 1_200 * US
MIN_FRAME   = 64
MAX_FRAME   = 1526
WIRE_EXTRA  = 20                  # preamble with SFD and the 12-byte gap

# One data frame in SINK_EVERY goes to a flow without ports, so the egress
# ports carry about 96 % of line rate and the model's late bound of each egress
# port keeps up with the frames.
SINK_EVERY  = 32
SINK        = "02:00:00:00:00:ff"

# SPI timing of the harness (Top-Level Testbench, Service OAM, section 2)
SPI_BIT_NS   = 80
SPI_END_NS   = 200
SPI_GUARD_NS = 1_000

STATUS         = 0x3000
MEP_CHANGED_LO = 0x0630
HOST_RX_INFO   = 0x0610
HOST_RX_CMD    = 0x0614
HOST_RX_WINDOW = 0x2000
HOST_TX_STATUS = 0x0624
TICK_COUNT     = 0x0640


# -----------------------------------------------------------------------------
# MEPs, remote entries and peers
# -----------------------------------------------------------------------------
# MEP m sits on port m % 8. The first MEP of a port is a port MEP on untagged
# frames, the others take C-tags and S-tags in turn on their own VIDs.
def mep(m):
    rank = m // PORTS
    entry = {"index": m, "port": m % PORTS, "vid": 0 if rank == 0 else 100 * rank + m % PORTS, "mel": rank,
             "mepid": 1 + m, "interval": 1, "pcp": rank, "maid": {"icc": f"JVLRATE{m:06d}"}}
    if rank % 2:
        entry["tpid"] = "0x88A8"
    return entry


MEPS = [mep(m) for m in range(64)]
REMOTES = [{"index": r, "mep": r // 4, "mepid": 1000 + r} for r in range(256)]


def peer(r):
    local = MEPS[r // 4]
    entry = {"port": local["port"], "vid": local["vid"], "mel": local["mel"], "pcp": local["pcp"],
             "mepid": 1000 + r, "interval": 1, "maid": local["maid"]}
    if "tpid" in local:
        entry["tpid"] = local["tpid"]
    return entry


# one remote entry of each of MEPs 0 to 15 falls silent, those of MEPs 0 to 7
# come back with a jump in their sequence numbers
SILENT = [4 * m + m % 4 for m in range(16)]
RESUMED = SILENT[:8]


def offset(r):
    return Fraction(r * 37 % 256, 256) * SPREAD_NS + 20 * US


def windows(r):
    silent = int(SILENT_INTERVAL * INTERVAL_NS)
    if r not in SILENT:
        return [[int(offset(r)), PEERS_END]]
    if r not in RESUMED:
        return [[int(offset(r)), silent]]
    return [[int(offset(r)), silent], {"from": int(RESUME_INTERVAL * INTERVAL_NS + offset(r)), "to": PEERS_END,
                                       "seq": RESUMED_SEQ}]


def ccm_times(r):
    """Times of the peer's CCMs, as the model places them."""
    times = []
    for window in windows(r):
        start, stop = (window if isinstance(window, list) else [window["from"], window["to"]])
        k = 0
        while start + k * INTERVAL_NS < stop:
            times.append(int(start + k * INTERVAL_NS))
            k += 1
    return times


def ccm_bytes(r):
    return (101 if MEPS[r // 4]["vid"] else 97) + 4


# -----------------------------------------------------------------------------
# Host accesses
# -----------------------------------------------------------------------------
def rd(addr, label):
    return {"rd": {"addr": f"0x{addr:04X}", "label": label}}


def write_reg(addr, value):
    return {"write": {"addr": f"0x{addr:04X}", "value": f"0x{value:X}"}}


def burst_read(addr, words, label):
    return {"burst_read": {"addr": f"0x{addr:04X}", "words": words, "label": label}}


def spi_ns(step):
    op, arg = next(iter(step.items()))
    if op == "rd":
        bits = 64
    elif op == "write":
        bits = 56
    elif op == "burst_read":
        bits = 32 + 32 * arg["words"]
    elif op == "host_tx":
        words = -(-(arg["frame"]["len"] - 4) // 4)
        return 24 * SPI_BIT_NS + 32 * words * SPI_BIT_NS + SPI_END_NS + 56 * SPI_BIT_NS + SPI_END_NS
    else:
        return 0
    return bits * SPI_BIT_NS + SPI_END_NS


# Trapped frames for the host, two an interval on the ports in turn: LLDP,
# and every fourth an LBM to one of the port's MEPs. The host reads them in
# the quiet part of the interval: HOST_RX_INFO, the frame in one burst, then
# the release.
LLDP = {"dst": "01:80:c2:00:00:0e", "type": "0x88CC"}
HOST_FRAME_AT = (1_000 * US, 1_800 * US)


def host_frame(k, rng):
    port = k % PORTS
    if k % 4 == 3:
        local = MEPS[port + PORTS * (1 + k // 4 % 7)]
        tag = {"vid": local["vid"], "pcp": local["pcp"]}
        if "tpid" in local:
            tag["tpid"] = local["tpid"]
        frame = {"port": port, "vlan": [tag], "len": rng.randint(68, 200),
                 "cfm": {"mel": local["mel"], "opcode": 3, "first_tlv": 4, "body": f"{k:08x}00"}}
    else:
        frame = {"port": port, "len": rng.randint(MIN_FRAME, 300), "eth": LLDP}
    return frame


def read_host_frame(k, length):
    words = -(-(length - 4) // 4)
    return [rd(HOST_RX_INFO, f"host{k}.info"), burst_read(HOST_RX_WINDOW, words, f"host{k}.words"),
            write_reg(HOST_RX_CMD, 1)]


# Defects: none at the start, loss of continuity on MEPs 0 to 15 once their
# remote entries have been silent for 3.5 intervals, then cleared on MEPs 0 to
# 7 by the first CCM after the silence. A host frame goes to every port while
# the data runs at line rate.
HOST_TX = {"host_tx": {"label": "tx_all", "mask": list(range(PORTS)), "mode": "burst", "wait": False,
                       "frame": {"len": 300, "eth": {"dst": "02:00:00:00:99:01"}}}}
CHECKS = {
    3: [burst_read(STATUS, 64, "start.status"), rd(MEP_CHANGED_LO, "start.changed")],
    6: [HOST_TX],
    7: [rd(HOST_TX_STATUS, "tx_all.status")],
    8: [burst_read(STATUS, 16, "loc.status"), rd(MEP_CHANGED_LO, "loc.changed"), write_reg(MEP_CHANGED_LO, 0xFFFF),
        rd(TICK_COUNT, "loc.ticks")],
    10: [burst_read(STATUS, 16, "back.status"), rd(MEP_CHANGED_LO, "back.changed")],
}

rng = random.Random(4004)
timed = []                        # [ns, step], SPI steps with their time
frames_at = []                    # (ns, port, wire bytes) of the timed frames
k = 0
interval = 0
while (interval + 1) * INTERVAL_NS <= DATA_END:
    base = interval * INTERVAL_NS
    spi = []
    for at in HOST_FRAME_AT:
        frame = host_frame(k, rng)
        timed.append([int(base + at), {"frame": frame}])
        frames_at.append((int(base + at), frame["port"], frame["len"] + WIRE_EXTRA))
        spi += read_host_frame(k, frame["len"])
        k += 1
    spi += CHECKS.get(interval, [])
    at = int(base + QUIET_FROM)
    for step in spi:
        timed.append([at, step])
        at += spi_ns(step) + SPI_GUARD_NS
    assert at <= base + QUIET_TO, f"host accesses of interval {interval} end at {at} ns"
    interval += 1

busy = sorted((at, at + spi_ns(step) + SPI_GUARD_NS) for at, step in timed if spi_ns(step))


def free(at):
    """A data step may not start while SPI transfers of an earlier step run."""
    return not any(start <= at < end for start, end in busy)


# -----------------------------------------------------------------------------
# Data at line rate
# -----------------------------------------------------------------------------
def dmac(port):
    return f"02:00:00:00:00:{port:02x}"


slots = [at for at in range(50 * US, DATA_END, FILL_NS) if free(at)]
arrivals = sorted([(t, r // 4 % PORTS, ccm_bytes(r) + WIRE_EXTRA) for r in range(256) for t in ccm_times(r)]
                  + frames_at)
queued_until = [0] * PORTS
fills = []
cursor = 0
for number, at in enumerate(slots):
    while cursor < len(arrivals) and arrivals[cursor][0] <= at:
        t, port, wire = arrivals[cursor]
        queued_until[port] = max(queued_until[port], t) + 8 * wire
        cursor += 1
    until = (slots[number + 1] if number + 1 < len(slots) else DATA_END) + LEAD_NS
    for port in range(PORTS):
        lengths = {dmac(port ^ 1): [], SINK: []}
        queued_until[port] = max(queued_until[port], at)
        while queued_until[port] < until:
            length = rng.randint(MIN_FRAME, MAX_FRAME)
            lengths[SINK if rng.randrange(SINK_EVERY) == 0 else dmac(port ^ 1)].append(length)
            queued_until[port] += 8 * (length + WIRE_EXTRA)
        for destination, chosen in lengths.items():
            if chosen:
                fills.append([at, {"frame": {"port": port, "len": chosen, "eth": {"dst": destination},
                                             "vlan": [{"vid": 1}]}}])

timed = sorted(timed + fills, key=lambda item: item[0])

traffic = [
    {"play": {"ns": PLAY_NS, "label": "rate", "peers": {f"r{r:03d}": windows(r) for r in range(256)},
              "steps": timed}},
    {"oam_table": {"read": {"remote": SILENT[0], "label": "resumed_remote"}}},
    {"oam_table": {"read": {"remote": SILENT[-1], "label": "silent_remote"}}},
    {"oam_table": {"read": {"remote": 255, "label": "steady_remote"}}},
    burst_read(STATUS, 64, "end.status"),
]

write({
    "name": "oam_full_rate",
    "description": "All eight ports receive data back to back at line rate for 43 ms, sent on to their neighbors "
                   "except one frame in 32, while 64 local MEPs at 3.33 ms, eight a port, exchange CCMs with 256 "
                   "remote MEPs played at the pins. The host reads 24 trapped LLDP frames and LBMs through the "
                   "window and sends a frame on every port. One remote MEP of each of MEPs 0 to 15 falls silent "
                   "at 16.7 ms, so those MEPs enter loss of continuity and send RDI, and those of MEPs 0 to 7 come "
                   "back at 30 ms. Every frame is compared byte for byte and every CCM against its departure "
                   "bound.",
    "tags": ["oam", "oam-long"],
    "config": {
        "flows": [{"vid": 1, "dmac": dmac(port), "mask": [port]} for port in range(PORTS)]
        + [{"vid": 1, "dmac": SINK, "mask": []}],
        "oam": {
            "mac": {str(port): f"02:00:00:00:0a:{port:02x}" for port in range(PORTS)},
            "trap": {str(port): ["lldp"] for port in range(PORTS)},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": {f"r{r:03d}": peer(r) for r in range(256)},
        },
    },
    "traffic": traffic,
})
