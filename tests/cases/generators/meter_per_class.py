#!/usr/bin/env python3
# =============================================================================
# meter_per_class.py : generates the per-class meter case
# =============================================================================

from case_json import write

INGRESS, SHARED_INGRESS = 0, 3
SERVICE, SHARED = "02:00:00:00:00:0e", "02:00:00:00:00:0d"
SERVICE_EGRESS, SHARED_EGRESS = 1, 2
LENGTH, ROUNDS = 300, 3

# Index 14 per class names meters 12 to 15, whatever its two low bits hold
SERVICE_METER = {"index": 14, "per_class": 1}
SHARED_METER = {"index": 13}

# One color a class, except class 3, whose 1,600-byte C at 1 Mb/s lasts for
# five of its six frames
BIG = 1_000_000
METERS = [
    {"index": 12, "cir": 1_000_000_000, "cbs": BIG},
    {"index": 13, "eir": 1_000_000_000, "ebs": BIG},
    {"index": 14},
    {"index": 15, "cir": 1_000_000, "cbs": 1600},
]

# PCP to class, reversed against the reset map, and class 2 for untagged frames
CLASS_OF_PCP = [3, 2, 1, 0, 0, 1, 2, 3]
UNTAGGED_CLASS = 2
CLASS_MAP = sum(tclass << 2 * pcp for pcp, tclass in enumerate(CLASS_OF_PCP))


def service_frame(pcp):
    builder = {"port": INGRESS, "len": LENGTH, "eth": {"dst": SERVICE}}
    if pcp is not None:
        builder["vlan"] = [{"vid": 1, "pcp": pcp}]
    return {"frame": builder}


traffic = []
frames = {tclass: 0 for tclass in range(4)}
for _ in range(ROUNDS):
    for pcp in list(range(8)) + [None]:
        traffic.append(service_frame(pcp))
        frames[UNTAGGED_CLASS if pcp is None else CLASS_OF_PCP[pcp]] += 1

# Every PCP on a flow whose meter field is not per class takes meter 13 alone
shared = 0
for pcp in range(8):
    traffic.append({"frame": {"port": SHARED_INGRESS, "len": LENGTH, "eth": {"dst": SHARED},
                              "vlan": [{"vid": 1, "pcp": pcp}]}})
    shared += 1
traffic.append({"idle": 20000})


def counter_reads(meter, green, yellow, red):
    label = f"m{meter}"
    return [{"table": {"read": {"meter_counters": meter, "label": label}}},
            {"rd": {"addr": "0x0310", "label": f"{label}.green", "expect": {"fields": [[0, 32] + green]}}},
            {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16] + yellow]}}},
            {"rd": {"addr": "0x0324", "label": f"{label}.red", "expect": {"fields": [[0, 32] + red]}}}]


traffic += counter_reads(12, [frames[0]] * 2, [0, 0], [0, 0])
traffic += counter_reads(13, [0, 0], [frames[1] + shared] * 2, [0, 0])
traffic += counter_reads(14, [0, 0], [0, 0], [frames[2]] * 2)
traffic += counter_reads(15, [frames[3] - 1] * 2, [0, 0], [1, 1])

write({
    "name": "meter_per_class",
    "description": "One flow with a per-class meter field (index 14) sends 300-byte frames of every PCP and "
                   "untagged frames through a reversed class map, so classes 0 to 3 take meters 12 to 15: always "
                   "green, always yellow, a zero profile that is always red, and 1 Mb/s that runs out of C. A flow "
                   "whose field names meter 13 without the per-class bit takes it for every PCP. Each meter counts "
                   "exactly its own class, and dei_mark shows the colors at egress.",
    "tags": ["meter", "meter-short"],
    "config": {
        "ports": {str(INGRESS): {"class_map": f"0x{CLASS_MAP:04X}", "class": UNTAGGED_CLASS}},
        "meters": METERS,
        "flows": [{"vid": 1, "dmac": SERVICE, "mask": [SERVICE_EGRESS], "group": 6, "meter": SERVICE_METER},
                  {"vid": 1, "dmac": SHARED, "mask": [SHARED_EGRESS], "group": 6, "meter": SHARED_METER}],
        "rules": [{"group": 6, "port": SERVICE_EGRESS, "dei_mark": 1}, {"group": 6, "port": SHARED_EGRESS, "dei_mark": 1}],
    },
    "traffic": traffic,
})
