#!/usr/bin/env python3
# =============================================================================
# oam_trap_meter.py : generates the case of traps and meters together
# =============================================================================

from case_json import write

MS = 1_000_000
LENGTH = 500
LLDP = {"dst": "01:80:c2:00:00:0e", "type": "0x88CC"}
SLOW = {"dst": "01:80:c2:00:00:02", "type": "0x8809"}
BROADCAST = "ff:ff:ff:ff:ff:ff"
VID = 100
MAID = {"icc": "JVLMETER00001"}
SERVICE = "02:00:00:00:0e:31"

# No rates, so the colors follow the order of the metered frames alone: with
# 500-byte frames four green, two yellow, then red. A trapped frame that took
# tokens would move every later color.
METERS = [{"index": 10, "cbs": 2000, "ebs": 1000}, {"index": 11, "cbs": 2000, "ebs": 1000}]

# Port 2 floods through PORT_METER 10 and traps its untagged LLDP and slow
# protocol frames. Port 1 has a MEP at level 4 on VID 100, whose far end sends
# unicast CCMs that hit the flow of meter 11, and port 3 a MEP at level 5 that
# refuses the level-5 CFM frames forwarded from port 1.
MEPS = [{"index": 0, "port": 1, "vid": VID, "mel": 4, "mepid": 31, "interval": 1, "maid": MAID},
        {"index": 1, "port": 3, "vid": VID, "mel": 5, "mepid": 32, "interval": 1,
         "maid": {"icc": "JVLMETER00002"}}]
PEERS = {"far": {"port": 1, "vid": VID, "mel": 4, "mepid": 41, "interval": 1, "maid": MAID, "dst": SERVICE}}


def flood(kind):
    """One 500-byte frame into port 2: a tagged broadcast, or an LLDP or slow protocol frame."""
    if kind == "data":
        return {"frame": {"port": 2, "len": LENGTH, "eth": {"dst": BROADCAST}, "vlan": [{"vid": 1}]}}
    eth = LLDP if kind in ("lldp", "lldp_tagged") else SLOW
    vlan = {"vlan": [{"vid": 1}]} if kind == "lldp_tagged" else {}
    return {"frame": {"port": 2, "len": LENGTH, "eth": eth, **vlan}}


def service(kind):
    """One 500-byte frame into port 1 on VID 100 through the flows of meter 11."""
    if kind == "data":
        return {"frame": {"port": 1, "len": LENGTH, "eth": {"dst": SERVICE}, "vlan": [{"vid": VID}]}}
    return {"frame": {"port": 1, "len": LENGTH, "eth": {"dst": SERVICE, "src": "02:00:00:00:0e:05"},
                      "vlan": [{"vid": VID}], "cfm": {"mel": 5, "opcode": 3, "body": "00" * 8}}}


def counter_reads(meter, green, yellow, red):
    label = f"m{meter}"
    return [{"table": {"read": {"meter_counters": meter, "label": label}}},
            {"rd": {"addr": "0x0310", "label": f"{label}.green", "expect": {"fields": [[0, 32, green, green]]}}},
            {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16, yellow, yellow]]}}},
            {"rd": {"addr": "0x0324", "label": f"{label}.red", "expect": {"fields": [[0, 32, red, red]]}}}]


PORT2 = ["data", "lldp", "data", "slow", "data", "lldp", "lldp_tagged", "slow", "data", "data", "lldp", "data"]
PORT1 = ["data", "cfm5", "data", "data", "cfm5", "data", "data", "cfm5"]
TRAPPED = sum(kind in ("lldp", "slow") for kind in PORT2)
METERED2 = len(PORT2) - TRAPPED


def colors(count):
    return [min(count, 4), min(max(count - 4, 0), 2), max(count - 6, 0)]


# port 2 frames 20 us apart, port 1 frames between the peer's CCMs
timed = [[200_000 + 20_000 * k, flood(kind)] for k, kind in enumerate(PORT2)]
timed += [[1_200_000 + 1_500_000 * k, service(kind)] for k, kind in enumerate(PORT1)]
timed += [[14 * MS, {"rd": {"addr": "0x3000", "label": "mep0", "expect": "0x00000000"}}]]

traffic = [
    {"play": {"ns": 15 * MS, "label": "metered", "peers": {"far": [[0, 15 * MS]]}, "steps": timed}},
    {"idle": 20000},
    {"rd": {"addr": "0x0618", "label": "rx_count", "expect": f"0x{TRAPPED:08X}"}},
    *[{"host_rx": {"label": f"rx{k}", "mode": "burst"}} for k in range(TRAPPED)],
    *counter_reads(10, *colors(METERED2)),
    *counter_reads(11, *colors(len(PORT1))),
]

write({
    "name": "oam_trap_meter",
    "description": "LLDP and slow protocol frames trapped on a port with PORT_METER, and unicast CCMs trapped on a "
                   "flow with a meter, take no token, so the data and forwarded CFM frames of both meters are green, "
                   "yellow with DEI set and red as without traps. The meters have no rates, so the colors follow the "
                   "order of the metered frames alone.",
    "tags": ["oam", "oam-short", "meter"],
    "config": {
        "meters": METERS,
        "flows": [{"vid": VID, "dmac": SERVICE, "mask": [3, 4], "meter": {"index": 11}}],
        "rules": [{"group": 0, "port": port, "dei_mark": 1} for port in range(8)],
        "port_meter": {"2": {"index": 10}},
        "oam": {
            "mac": {"1": "02:00:00:00:0e:01", "3": "02:00:00:00:0e:03"},
            "trap": {"2": ["lldp", "slow"]},
            "meps": MEPS,
            "remotes": [{"index": 0, "mep": 0, "mepid": 41}],
            "peers": PEERS,
        },
    },
    "traffic": traffic,
})
