#!/usr/bin/env python3
# =============================================================================
# oam_table_writes.py : generates the case of OAM table writes under traffic
# =============================================================================

from case_json import write

MS = 1_000_000
STATUS = 0x3000

# MEPs 0 and 1 on ports 0 and 1 are looped to each other by cables, so their
# CCMs leave and arrive through every table step. MEP 2 on port 2 has a far
# end played at the pins between the steps.
LOOP_MAID = {"icc": "JVLWRITE00030"}
OLD_MAID = {"icc": "JVLWRITE00040"}
NEW_MAID = {"md": "carrier", "ma": "moved-to-41"}
MEP0 = {"index": 0, "port": 0, "vid": 30, "mel": 3, "mepid": 1, "interval": 1, "pcp": 2, "maid": LOOP_MAID}
MEP1 = {"index": 1, "port": 1, "vid": 30, "mel": 3, "mepid": 2, "interval": 1, "pcp": 2, "maid": LOOP_MAID}
MEP2 = {"index": 2, "port": 2, "vid": 40, "mel": 5, "mepid": 10, "interval": 1, "maid": OLD_MAID}
REMOTES = [{"index": 0, "mep": 0, "mepid": 2}, {"index": 1, "mep": 1, "mepid": 1},
           {"index": 2, "mep": 2, "mepid": 20}]
PEERS = {"far": {"port": 2, "vid": 40, "mel": 5, "mepid": 20, "interval": 1, "maid": OLD_MAID}}

# MEP_STATUS values
ERROR = 0x00010408              # error CCM, priority 4, RDI sent
ERROR_LOC = 0x0001040C          # error CCM and loss of continuity


def status(mep, label, expect=None):
    step = {"addr": f"0x{STATUS + 4 * mep:04X}", "label": label}
    if expect is not None:
        step["expect"] = f"0x{expect:08X}"
    return {"rd": step}


def table(kind, entry):
    return {"oam_table": {kind: entry}}


def read(kind, index, label):
    return {"oam_table": {"read": {kind: index, "label": label}}}


def play(label, ms, windows, steps):
    return {"play": {"ns": int(ms * MS), "label": label, "peers": {"far": windows},
                     "steps": [[int(at * MS), step] for at, step in steps]}}


def stray(at, vid, maid):
    """A level-5 CCM on a VID, from a far end that no entry expects."""
    return (at, {"frame": {"port": 2, "eth": {"src": "02:00:00:00:11:99"}, "vlan": [{"vid": vid}],
                           "ccm": {"mel": 5, "mepid": 77, "maid": maid, "seq": vid}}})


traffic = [
    {"cable": {"from": 0, "to": 1, "state": "on"}},
    {"cable": {"from": 1, "to": 0, "state": "on"}},
    play("steady", 8, [[0, 8 * MS]], [(7.0, status(0, "steady.mep0", 0)), (7.1, status(1, "steady.mep1", 0)),
                                       (7.2, status(2, "steady.mep2", 0))]),
    read("remote", 1, "remote1_a"),
    read("mep", 0, "mep0_a"),

    # MEP 0 written again restarts its sequence number, so MEP 1 counts a gap.
    # Remote entry 2 now expects MEPID 21 and restarts, so the far end, still
    # at MEPID 20, sends error CCMs, and the entry enters loss of continuity
    # until the far end moves to MEPID 21.
    table("mep", MEP0),
    table("remote", {"index": 2, "mep": 2, "mepid": 21}),
    play("mepid", 14, [[MS // 2, int(12.5 * MS)], {"from": int(12.5 * MS), "to": 14 * MS, "mepid": 21}],
         [(12.2, status(2, "mepid_loc.mep2", ERROR_LOC)), (13.6, status(2, "mepid_up.mep2", ERROR)),
          (13.7, status(0, "mepid.mep0", 0)), (13.8, status(1, "mepid.mep1", 0))]),
    read("remote", 1, "remote1_b"),
    read("mep", 0, "mep0_b"),

    # MEP 0 moves to 10 ms and PCP 7 while MEP 1 stays at 3.33 ms: each sees
    # error CCMs of the other's interval, and MEP 1 loses continuity
    table("mep", dict(MEP0, interval=2, pcp=7)),
    play("interval", 15, [{"from": int(0.3 * MS), "to": 11 * MS, "mepid": 21}],
         [(5.0, status(2, "interval.mep2", ERROR)), (14.5, status(1, "interval.mep1", ERROR_LOC)),
          (14.6, status(0, "interval.mep0", ERROR)), (14.7, status(2, "interval_end.mep2", 0))]),

    # MEP 1 follows, which clears its error CCM defect at once. MEP 2 moves
    # to VID 41 under a new MAID, written while the MEP is disabled.
    table("mep", dict(MEP1, interval=2)),
    table("mep", dict(MEP2, enable=0)),
    table("maid", {"mep": 2, "maid": NEW_MAID}),
    table("mep", dict(MEP2, vid=41, maid=NEW_MAID)),
    # Each end's RDI, sent while its own defects stood, clears at the first
    # CCM after them, at most two intervals of 10 ms after the writes.
    play("moved", 24, [{"from": int(0.2 * MS), "to": 24 * MS, "vid": 41, "maid": NEW_MAID, "mepid": 21}],
         [stray(1.0, 40, OLD_MAID), stray(1.1, 41, NEW_MAID),
          (2.0, status(1, "moved.mep1")), (2.1, status(2, "moved_error.mep2", ERROR)),
          (23.0, status(0, "moved.mep0", 0)), (23.1, status(1, "moved_end.mep1", 0)),
          (23.2, status(2, "moved.mep2", 0))]),

    # the loop entry written again restarts with no gap and no CCM seen
    table("remote", {"index": 1, "mep": 1, "mepid": 1}),
    read("remote", 1, "remote1_c"),
    {"wait": 11 * MS},
    read("remote", 1, "remote1_d"),
    read("remote", 2, "remote2"),
    read("mep", 0, "mep0_c"),
    read("mep", 2, "mep2"),
    read("maid", 4, "maid2_lo"),
    read("maid", 5, "maid2_hi"),
    {"rd": {"addr": "0x0630", "label": "changed"}},
]

write({
    "name": "oam_table_writes",
    "description": "Two MEPs looped by cables keep exchanging CCMs through MEP writes that restart a sequence number "
                   "(a gap at the far end) and change the interval (error CCMs and loss of continuity until both "
                   "ends agree), while a remote entry rewritten to another MEPID restarts into loss of continuity. A "
                   "MEP disabled, given a new MAID and moved to another VID sends and accepts only the new MAID "
                   "there, and CFM on its old VID is forwarded as data.",
    "tags": ["oam", "oam-short"],
    "config": {
        "ports": {"2": {"flood_mask": [3, 4, 5, 6, 7]}},
        "oam": {
            "mac": {str(port): f"02:00:00:00:11:{port:02x}" for port in range(3)},
            "meps": [MEP0, MEP1, MEP2],
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": traffic,
})
