#!/usr/bin/env python3
# =============================================================================
# oam_tx_flush.py : generates the case of a port reset with OAM frames queued
# =============================================================================

from case_json import write

MS = 1_000_000
US = 1_000
COUNTER = 0x1000
TX_FIFO_FLUSHED, OAM_TX_FRAMES, CCM_TX_DROP = 19, 24, 25
PORT = 4
DATA_FRAMES = 4

# four MEPs at 3.33 ms on port 4 and one on port 5, no remote MEP
MEPS = [{"index": m, "port": PORT, "vid": 400 + m, "mel": 2, "mepid": 40 + m, "interval": 1,
         "maid": {"icc": f"JVLFLUSH{m:05d}"}} for m in range(4)]
MEPS.append({"index": 4, "port": 5, "vid": 0, "mel": 2, "mepid": 50, "interval": 1, "maid": {"icc": "JVLFLUSH00005"}})


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect
    return {"rd": step}


def counter(port, k):
    return COUNTER + 0x80 * port + 4 * k


def data(port, count, length, dst):
    return {"frame": {"port": port, "repeat": count, "len": length, "eth": {"dst": dst}, "vlan": [{"vid": 1}]}}


# Port 4 is paused, so the CCMs of its MEPs gather in its TX FIFO for 5 ms,
# about six of 26 words each, then a host frame of 16 words and four data
# copies of 63 words join them, some 430 of the 512 words. A port reset of
# port 4 discards them all, and TX_FIFO_FLUSHED counts the data copies and the
# OAM frames alike.
traffic = [
    {"frame": {"port": PORT, "pause": 65535}},
    {"wait": 5 * MS},
    {"host_tx": {"label": "tx_held", "mask": [PORT, 5], "mode": "burst",
                 "frame": {"len": 64, "eth": {"dst": "02:00:00:00:99:04"}}}},
    {"rd": {"addr": "0x0624", "label": "tx_held.sent", "expect": 0x10030}},
    data(0, DATA_FRAMES, 256, "02:00:00:00:00:04"),
    data(1, 6, 300, "02:00:00:00:00:05"),
    {"wait": 300 * US},
    {"rd": {"addr": f"0x{counter(PORT, OAM_TX_FRAMES):04X}", "label": "held.OAM_TX_FRAMES"}},
    {"rd": {"addr": f"0x{counter(PORT, CCM_TX_DROP):04X}", "label": "held.CCM_TX_DROP"}},
    {"port_enable": f"0x{0xFF & ~(1 << PORT):02X}"},
    {"wait": 50 * US},
    {"port_enable": "0xFF"},
    {"idle": 20000},
    # at least the data copies and one OAM frame were discarded from the TX FIFO
    {"rd": {"addr": f"0x{counter(PORT, TX_FIFO_FLUSHED):04X}", "label": "flush.TX_FIFO_FLUSHED",
            "expect": [DATA_FRAMES + 1, DATA_FRAMES + 40]}},
    {"rd": {"addr": f"0x{counter(PORT, CCM_TX_DROP):04X}", "label": "flush.CCM_TX_DROP"}},
    {"counters": "flushed"},
    # port 4 forwards and sends its CCMs again
    data(0, 3, 128, "02:00:00:00:00:04"),
    {"wait": 4 * MS},
    {"rd": {"addr": f"0x{counter(PORT, OAM_TX_FRAMES):04X}", "label": "after.OAM_TX_FRAMES"}},
]

write({
    "name": "oam_tx_flush",
    "description": "Port 4 is held by a PAUSE while its four MEPs at 3.33 ms fill its TX FIFO with CCMs, four data "
                   "copies and a host frame join them, and a port reset of port 4 then discards them all. "
                   "TX_FIFO_FLUSHED counts the data copies and the OAM frames that OAM_TX_FRAMES had counted, the "
                   "waiting CCMs are dropped into CCM_TX_DROP, and port 4 forwards and sends CCMs again after the "
                   "reset.",
    "tags": ["oam", "oam-short", "congested"],
    "config": {
        "flows": [{"vid": 1, "dmac": "02:00:00:00:00:04", "mask": [PORT]},
                  {"vid": 1, "dmac": "02:00:00:00:00:05", "mask": [5]}],
        "oam": {
            "mac": {str(PORT): "02:00:00:00:0f:04", "5": "02:00:00:00:0f:05"},
            "meps": MEPS,
        },
    },
    "traffic": traffic,
    "require": [{"sum": [f"flushed.p{PORT}.TX_FIFO_FLUSHED"], "min": DATA_FRAMES}],
})
