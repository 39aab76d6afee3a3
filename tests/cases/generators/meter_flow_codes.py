#!/usr/bin/env python3
# =============================================================================
# meter_flow_codes.py : generates the flow-table code case
# =============================================================================

from case_json import write

INGRESS, EGRESS, GROUP = 0, 2, 3
DMAC = "02:00:00:00:00:46"
LENGTH, COUNT = 300, 4
BIG = 1_000_000

# Meter 70 colors every frame yellow. Per class, index 71 names meters 68 to
# 71, and PCP 6 takes class 3 under the reset map, so meter 71, always green.
YELLOW_METER, GREEN_METER = 70, 71
METERS = [{"index": YELLOW_METER, "eir": 1_000_000_000, "ebs": BIG},
          {"index": GREEN_METER, "cir": 1_000_000_000, "cbs": BIG}]
PER_CLASS = {"index": GREEN_METER, "per_class": 1}
FLOW = {"vid": 1, "dmac": DMAC, "mask": [EGRESS], "group": GROUP}


def field(meter):
    return (1 << 9) | (meter.get("per_class", 0) << 8) | meter["index"]


def reads(label, data3):
    """Flow entry read with code 2, then code 0, DATA3 checked after each."""
    steps = []
    for code, expect in ((2, data3), (0, 0)):
        steps += [{"table": {"read": {"flow": {"vid": 1, "dmac": DMAC}, "code": code}}},
                  {"rd": {"addr": "0x031C", "label": f"{label}.code{code}.data3", "expect": f"0x{expect:03X}"}}]
    return steps


def frames(pcp, dei):
    return {"frame": {"port": INGRESS, "repeat": COUNT, "len": LENGTH, "eth": {"dst": DMAC},
                      "vlan": [{"vid": 1, "pcp": pcp, "dei": dei}]}}


def yellow_count(label, count):
    return [{"table": {"read": {"meter_counters": YELLOW_METER, "label": label}}},
            {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16, count, count]]}}}]


traffic = [
    # written with code 2 in the configuration: metered, yellow
    frames(0, 0),
    {"idle": 20000},
    *reads("metered", field({"index": YELLOW_METER})),

    # The release 2.1 code over the metered entry, with DATA3 still holding an
    # enabled field, stores the field disabled
    {"table": {"flow": dict(FLOW, meter={"index": YELLOW_METER}), "code": 0}},
    *reads("code0", 0),
    frames(0, 0),
    {"idle": 20000},
    *yellow_count("unmetered", COUNT),

    # code 2 again, per class
    {"table": {"flow": dict(FLOW, meter=PER_CLASS), "code": 2}},
    *reads("per_class", field(PER_CLASS)),
    frames(6, 1),
    {"idle": 20000},
    *yellow_count("per_class", COUNT),
]

write({
    "name": "meter_flow_codes",
    "description": "A flow written with table code 2 and meter 70 is metered yellow, and reads its meter field in "
                   "DATA3 with code 2 and 0 with code 0. Written again with the release 2.1 code 0 while DATA3 "
                   "holds the enabled field, it reads a disabled field under both codes, and its frames leave "
                   "green with their DEI unchanged under dei_mark, not counted by meter 70. Written with code 2 "
                   "and a per-class field, it takes meter 71 for PCP 6 and reads the field back.",
    "tags": ["meter", "meter-short", "host"],
    "config": {
        "meters": METERS,
        "flows": [dict(FLOW, meter={"index": YELLOW_METER})],
        "rules": [{"group": GROUP, "port": EGRESS, "dei_mark": 1}],
    },
    "traffic": traffic,
})
