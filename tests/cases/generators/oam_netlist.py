#!/usr/bin/env python3
# =============================================================================
# oam_netlist.py : generates the CCM case for the synthesized netlist
# =============================================================================

from case_json import write

US = 1_000
MS = 1_000_000
STATUS = 0x3000

# Two MEPs at 3.33 ms in different slots: a port MEP on untagged frames of
# port 0 and a MEP under an S-tag on port 5, each with one remote entry that a
# peer plays at the pins.
MAIDS = [{"icc": "JVLNETLIST001"}, {"md": "carrier", "ma": "netlist"}]
MEPS = [
    {"index": 0, "port": 0, "vid": 0, "mel": 3, "mepid": 10, "interval": 1, "maid": MAIDS[0]},
    {"index": 33, "port": 5, "vid": 300, "mel": 6, "mepid": 11, "interval": 1, "pcp": 5, "tpid": "0x88A8",
     "maid": MAIDS[1]},
]
REMOTES = [{"index": 0, "mep": 0, "mepid": 20}, {"index": 200, "mep": 33, "mepid": 21}]
PEERS = {
    "a": {"port": 0, "vid": 0, "mel": 3, "mepid": 20, "interval": 1, "maid": MAIDS[0], "seq": 0x7FFFFFFE},
    "b": {"port": 5, "vid": 300, "mel": 6, "mepid": 21, "interval": 1, "pcp": 5, "tpid": "0x88A8",
          "maid": MAIDS[1], "seq": 40},
}
PLAY_NS = 7_200 * US


def data(port, destination):
    return {"frame": {"port": port, "repeat": 1, "len": [64, 1526, 300, 65, 1000],
                      "eth": {"dst": destination}, "vlan": [{"vid": 1}]}}


# Data frames share ports 0 and 5 with the CCMs, so CCMs wait for frame
# boundaries there.
timed = [[at, data(2, "02:00:00:00:00:10")] for at in (1 * MS, 3_300 * US, 4_500 * US, 6_600 * US)]
timed += [[at + 10 * US, data(3, "02:00:00:00:00:15")] for at in (1 * MS, 3_300 * US, 4_500 * US, 6_600 * US)]

traffic = [
    {"play": {"ns": PLAY_NS, "label": "netlist", "peers": {"a": [[500 * US, PLAY_NS]], "b": [[520 * US, PLAY_NS]]},
              "steps": sorted(timed, key=lambda item: item[0])}},
    {"rd": {"addr": f"0x{STATUS:04X}", "label": "mep0.status", "expect": 0}},
    {"rd": {"addr": f"0x{STATUS + 4 * 33:04X}", "label": "mep33.status", "expect": 0}},
    {"oam_table": {"read": {"remote": 0, "label": "remote0"}}},
    {"oam_table": {"read": {"remote": 200, "label": "remote200"}}},
]

# The remote entries after three valid CCMs each (Pins, Host Interface,
# Registers, section 10.1): seen, Port Status psUp, Interface Status isUp,
# no gap, and the sequence number of the last CCM. The timer bits 11:8 depend
# on the phase of the last CCM against the tick and are not compared.
SEEN_UP = 1 << 7 | 2 << 2 | 1 << 4
netlist_reads = {
    "remote0.DATA0": f"0x{1 << 31 | 0 << 16 | 20:08X}",
    "remote0.DATA1": {"mask": "0xFFFF00FF", "value": f"0x{SEEN_UP:X}"},
    "remote0.DATA2": "0x80000000",
    "remote200.DATA0": f"0x{1 << 31 | 33 << 16 | 21:08X}",
    "remote200.DATA1": {"mask": "0xFFFF00FF", "value": f"0x{SEEN_UP:X}"},
    "remote200.DATA2": "0x0000002A",
}

write({
    "name": "oam_netlist",
    "description": "Two MEPs at 3.33 ms, a port MEP on port 0 and one under an S-tag on port 5, send CCMs between "
                   "data frames and take the CCMs of two peers played at the pins, one of them with its sequence "
                   "number crossing 0x80000000. Run on the synthesized netlist too, where every CCM is compared "
                   "byte for byte with sequence numbers 0 onwards and the remote entries with netlist_reads.",
    "tags": ["oam", "oam-short", "netlist"],
    "config": {
        "flows": [{"vid": 1, "dmac": "02:00:00:00:00:10", "mask": [0]},
                  {"vid": 1, "dmac": "02:00:00:00:00:15", "mask": [5]}],
        "oam": {
            "mac": {"0": "02:00:00:00:0d:00", "5": "02:00:00:00:0d:05"},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": traffic,
    "netlist_reads": netlist_reads,
})
