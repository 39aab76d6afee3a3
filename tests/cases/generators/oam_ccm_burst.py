#!/usr/bin/env python3
# =============================================================================
# oam_ccm_burst.py : generates the case of a far end sending CCMs in bursts
# =============================================================================

from fractions import Fraction

from case_json import write

MS = 1_000_000
US = 1_000
INTERVAL_NS = Fraction(4 * 10 ** 9, 1_200)
MEP_STATUS = 0x3000
COUNTER = 0x1000
TRAP_CCM_DROP, CCM_RX = 22, 27
PORT = 0
BURST = 16

# Sixteen MEPs on port 0, one a VID, each expecting one remote MEP. Their
# remote entries are the last 16, in key rows 60 to 63, which the receiver's
# search reaches last. The far end runs its 16 MEPs in one phase, so their
# CCMs arrive back to back, one every 1.0 us, at every 3.33 ms interval.
MEPS = [{"index": m, "port": PORT, "vid": 500 + m, "mel": 4, "mepid": 50 + m, "interval": 1, "pcp": 7,
         "maid": {"icc": f"JVLBURST{m:05d}"}} for m in range(BURST)]
REMOTES = [{"index": 240 + m, "mep": m, "mepid": 150 + m} for m in range(BURST)]
PEERS = {f"far{m}": {"port": PORT, "vid": 500 + m, "mel": 4, "mepid": 150 + m, "interval": 1, "pcp": 7,
                     "maid": MEPS[m]["maid"], "src": "02:00:00:00:0b:00"} for m in range(BURST)}
START, END = 500 * US, 22 * MS


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect
    return {"rd": step}


def received(at):
    """CCMs of the far end that have reached the receiver by a read at this time."""
    return BURST * sum(1 for k in range(100) if START + k * INTERVAL_NS + 100 * US < at)


# reads halfway between bursts, where the far end is quiet
timed = []
for k in (2, 4, 5):
    at = int(START + k * INTERVAL_NS + INTERVAL_NS / 2)
    timed.append([at, rd(COUNTER + 0x80 * PORT + 4 * TRAP_CCM_DROP, f"burst{k}.TRAP_CCM_DROP", 0)])
    timed.append([at + 20 * US, rd(COUNTER + 0x80 * PORT + 4 * CCM_RX, f"burst{k}.CCM_RX", received(at))])
    timed += [[at + (40 + 20 * m) * US, rd(MEP_STATUS + 4 * m, f"burst{k}.mep{m}", 0)] for m in range(BURST)]

write({
    "name": "oam_ccm_burst",
    "description": "A far end with 16 MEPs in one phase sends 16 tagged CCMs back to back on port 0 at every "
                   "3.33 ms interval, to 16 MEPs of port 0 whose remote entries lie in the last key rows. The "
                   "receiver takes every one of them, none is refused by the CCM queue, and no MEP shows a defect.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {str(PORT): "02:00:00:00:0a:b0"},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": [
        {"play": {"ns": END, "label": "burst", "peers": {name: [[START, END]] for name in PEERS}, "steps": timed}},
        {"oam_table": {"read": {"remote": 240, "label": "remote240"}}},
        {"oam_table": {"read": {"remote": 255, "label": "remote255"}}},
        {"counters": "end"},
    ],
})
