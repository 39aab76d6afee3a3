#!/usr/bin/env python3
# =============================================================================
# meter_dei_mark.py : generates the dei_mark case
# =============================================================================

from case_json import write

INGRESS, GROUP = 0, 5
BIG = 1_000_000
LENGTH = 200

# Color-blind meters that give one color whatever the input DEI
GREEN_METER, YELLOW_METER = 40, 41
METERS = [{"index": GREEN_METER, "cir": 1_000_000_000, "cbs": BIG},
          {"index": YELLOW_METER, "eir": 1_000_000_000, "ebs": BIG}]
FLOWS = {"green": ("02:00:00:00:40:00", GREEN_METER),
         "yellow": ("02:00:00:00:40:01", YELLOW_METER),
         "unmetered": ("02:00:00:00:40:02", None)}

# Egress rules. Pushed TCIs carry DEI 1, so a green copy must clear it.
RULES = [
    {"port": 1, "dei_mark": 1},
    {"port": 2, "dei_mark": 1, "translate": 1, "tci_a": "0x0123"},
    {"port": 3, "dei_mark": 1, "push_count": 1, "tci_a": "0xB064"},
    {"port": 4, "dei_mark": 1, "push_count": 2, "tpid_a": 1, "tci_a": "0x1065", "tci_b": "0x7066"},
    {"port": 5, "dei_mark": 1, "pop_count": 1},
    {"port": 6},
    {"port": 7, "dei_mark": 1, "pop_count": 2},
]

# Untagged, C-tag DEI 0 and 1, and S-tag over C-tag with the DEIs crossed
INPUTS = [
    [],
    [{"vid": 1, "pcp": 2}],
    [{"vid": 1, "pcp": 2, "dei": 1}],
    [{"tpid": "0x88a8", "vid": 1, "pcp": 6, "dei": 1}, {"vid": 9}],
    [{"tpid": "0x88a8", "vid": 1, "pcp": 6}, {"vid": 9, "dei": 1}],
]

traffic = []
for dmac, _ in FLOWS.values():
    for tags in INPUTS:
        builder = {"port": INGRESS, "len": LENGTH, "eth": {"dst": dmac}, "ipv4": {"ttl": 64}}
        if tags:
            builder["vlan"] = tags
        traffic.append({"frame": builder})
traffic.append({"idle": 20000})

write({
    "name": "meter_dei_mark",
    "description": "Green, yellow and unmetered frames, untagged, C-tagged with DEI 0 and 1, and S-tagged over a "
                   "C-tag with the two DEIs crossed, are sent to seven ports. With dei_mark the outer tag of a "
                   "metered copy leaves with DEI 1 when yellow and 0 when green, whether it was kept, translated, "
                   "pushed with DEI 1 in its TCI or exposed by a pop, and a copy that leaves untagged is unchanged. "
                   "Port 6 has no dei_mark, and unmetered copies keep the DEI that release 2.1 writes on every "
                   "port.",
    "tags": ["meter", "meter-short"],
    "config": {
        "meters": METERS,
        "flows": [{"vid": 1, "dmac": dmac, "mask": [1, 2, 3, 4, 5, 6, 7], "group": GROUP}
                  | ({"meter": {"index": meter}} if meter is not None else {}) for dmac, meter in FLOWS.values()],
        "rules": [dict({"group": GROUP}, **rule) for rule in RULES],
    },
    "traffic": traffic,
})
