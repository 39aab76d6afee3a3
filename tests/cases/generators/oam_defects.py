#!/usr/bin/env python3
# =============================================================================
# oam_defects.py : generates the case of every defect and its priority
# =============================================================================

from case_json import write

MS = 1_000_000
US = 1_000
STATUS = 0x3000
END = 58 * MS

# MEP 0 on port 0 takes the error and cross-connect CCMs, MEP 1 on port 1 the
# RDI, MAC status and loss of continuity of its two remote MEPs. Both at 3.33 ms
# with automatic RDI.
MAIDS = [{"icc": "JVLDEFECT0020"}, {"md": "carrier", "ma": "defects-1"}]
FOREIGN = {"icc": "JVLDEFECT0099"}
MEPS = [{"index": 0, "port": 0, "vid": 20, "mel": 4, "mepid": 101, "interval": 1, "maid": MAIDS[0]},
        {"index": 1, "port": 1, "vid": 0, "mel": 6, "mepid": 102, "interval": 1, "maid": MAIDS[1]}]
REMOTES = [{"index": 0, "mep": 0, "mepid": 201}, {"index": 1, "mep": 1, "mepid": 211},
           {"index": 2, "mep": 1, "mepid": 212}]
PEERS = {"p": {"port": 0, "vid": 20, "mel": 4, "mepid": 201, "interval": 1, "maid": MAIDS[0]},
         "q1": {"port": 1, "mel": 6, "mepid": 211, "interval": 1, "maid": MAIDS[1]},
         "q2": {"port": 1, "mel": 6, "mepid": 212, "interval": 1, "maid": MAIDS[1], "src": "02:00:00:00:0f:12"}}


def ms(value):
    return int(value * MS)


# q1 sends RDI from 4 to 8 ms and from 25 to 29 ms, and Port Status psBlocked
# from 33 to 37 ms and from 40 to 44 ms. q2 sends Interface Status isDown from
# 6 to 12 ms, is silent from its CCM at 12 ms to 30 ms, and sends psBlocked
# from 34 to 37 ms.
WINDOWS = {
    "p": [[0, END]],
    "q1": [[0, ms(4)], {"from": ms(4), "to": ms(8), "rdi": 1}, [ms(8), ms(25)],
           {"from": ms(25), "to": ms(29), "rdi": 1}, [ms(29), ms(33)],
           {"from": ms(33), "to": ms(37), "port_status": 1}, [ms(37), ms(40)],
           {"from": ms(40), "to": ms(44), "port_status": 1}, [ms(44), END]],
    "q2": [[ms(1), ms(6)], {"from": ms(6), "to": ms(12), "if_status": 2}, [ms(12), ms(13)], [ms(30), ms(34)],
           {"from": ms(34), "to": ms(37), "port_status": 1}, [ms(37.5), END]],
}

# MEP_STATUS: defects in bits 4:0, the highest priority in bits 10:8, RDI sent in bit 16
BIT_PRIORITY = [1, 2, 3, 4, 5]


def mep_status(defects):
    highest = max((BIT_PRIORITY[bit] for bit in range(5) if defects >> bit & 1), default=0)
    rdi = int(bool(defects & 0x1E))
    return defects | highest << 8 | rdi << 16


RDI, MAC, LOC, ERROR, XCON = (1 << bit for bit in range(5))


def status(mep, label, defects):
    return {"rd": {"addr": f"0x{STATUS + 4 * mep:04X}", "label": label, "expect": f"0x{mep_status(defects):08X}"}}


def probe(label, mel=4, mepid=999, maid=None, interval=1):
    """One CCM into port 0 on VID 20 from a far end outside MEP 0's list."""
    return {"frame": {"port": 0, "eth": {"src": "02:00:00:00:0f:99"}, "vlan": [{"vid": 20}],
                      "ccm": {"mel": mel, "mepid": mepid, "maid": maid or MAIDS[0], "interval": interval,
                              "seq": 1000 + len(label)}}}


# 3.25 and 3.5 intervals of 3.33 ms
EARLY = 3.25 * 10 / 3 - 0.1
LATE = 3.5 * 10 / 3 + 0.1

timed = [
    # MEP 0: error CCM by an unknown MEPID, inside and outside its window
    (4.5, probe("unknown", mepid=399)),
    (5.5, status(0, "unknown.mep0", ERROR)),
    (4.5 + EARLY, status(0, "unknown_early.mep0", ERROR)),
    (4.5 + LATE, status(0, "unknown_late.mep0", 0)),
    # by its own MEPID, then a cross-connect by a foreign MAID on top
    (17.5, probe("own", mepid=101)),
    (18.5, status(0, "own.mep0", ERROR)),
    (19.5, probe("maid", mepid=201, maid=FOREIGN)),
    (20.5, status(0, "maid.mep0", ERROR | XCON)),
    (17.5 + LATE, status(0, "maid_only.mep0", XCON)),
    (19.5 + LATE, status(0, "maid_late.mep0", 0)),
    # cross-connect by a level below the MEP's
    (32.5, probe("level", mel=2, mepid=201)),
    (33.5, status(0, "level.mep0", XCON)),
    (32.5 + LATE, status(0, "level_late.mep0", 0)),
    # error CCM by another interval, from the remote MEP's own MEPID; it
    # stands for quarters of 10 ms, so it outlasts 3.5 intervals of 3.33 ms
    (45.5, probe("interval", mepid=201, interval=2)),
    (46.5, status(0, "interval.mep0", ERROR)),
    (45.5 + LATE, status(0, "interval_late.mep0", ERROR)),

    # MEP 1: RDI of q1 alone, with the MAC status of q2, then MAC status alone
    (3.0, status(1, "start.mep1", 0)),
    (5.0, status(1, "rdi.mep1", RDI)),
    (7.6, status(1, "rdi_mac.mep1", RDI | MAC)),
    (8.5, status(1, "mac.mep1", MAC)),
    (12.5, status(1, "mac_clear.mep1", 0)),
    # loss of continuity of q2 after its CCM at 12 ms, then with RDI of q1
    (12 + EARLY, status(1, "loc_early.mep1", 0)),
    (12 + LATE, status(1, "loc.mep1", LOC)),
    (27.0, status(1, "loc_rdi.mep1", RDI | LOC)),
    (31.0, status(1, "loc_clear.mep1", 0)),
    # Port Status psBlocked from both remote MEPs, then from q1 alone
    (35.5, status(1, "blocked_both.mep1", MAC)),
    (38.5, status(1, "blocked_clear.mep1", 0)),
    (42.0, status(1, "blocked_one.mep1", 0)),
    (57.0, status(1, "end.mep1", 0)),
    (57.1, {"rd": {"addr": "0x0630", "label": "end.changed", "expect": {"mask": "0x3", "value": "0x3"}}}),
]
timed = [[ms(at), step] for at, step in sorted(timed, key=lambda item: item[0])]

write({
    "name": "oam_defects",
    "description": "MEP 0 takes error CCMs by an unknown MEPID, its own MEPID and another interval and "
                   "cross-connects by a foreign MAID and a lower level, each read against 3.25 and 3.5 intervals, "
                   "and MEP 1 sees RDI, Interface Status isDown, loss of continuity and Port Status psBlocked from "
                   "its two remote MEPs. Pairs of defects show the higher priority in MEP_STATUS, and RDI is sent "
                   "for every defect but a received RDI.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {"0": "02:00:00:00:10:00", "1": "02:00:00:00:10:01"},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": [{"play": {"ns": END, "label": "defects", "peers": WINDOWS, "steps": timed}}],
})
