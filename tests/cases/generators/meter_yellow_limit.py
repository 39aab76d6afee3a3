#!/usr/bin/env python3
# =============================================================================
# meter_yellow_limit.py : generates the YELLOW_LIMIT case
# =============================================================================

from case_json import write

METER, EGRESS = 30, 2
DMAC = "02:00:00:00:00:02"
LOADERS, PROBE = [0, 1, 3], 4
CELL_LIMIT, YELLOW_LIMIT, EDGE = 600, 100, 150
LONG, SHORT = 1526, 64
LOAD_FRAMES = 8

# Color-aware with buckets that never run dry, so the outer DEI alone gives
# the color: DEI 1 yellow, DEI 0 green
BIG = 1_000_000
METERS = [{"index": METER, "cir": 1_000_000_000, "eir": 1_000_000_000, "cbs": BIG, "ebs": BIG, "cm": 1}]

YELLOW_LIMIT_REG = 0x0504 + 0x20 * EGRESS


def frame(port, length, dei, count=1):
    return {"frame": {"port": port, "repeat": count, "len": length, "eth": {"dst": DMAC},
                      "vlan": [{"vid": 1, "dei": dei}]}}


def probes(deis):
    return [frame(PROBE, SHORT, dei) for dei in deis]


traffic = [
    {"set_port": {"port": EGRESS, "cell_limit": CELL_LIMIT}},
    {"rd": {"addr": f"0x{YELLOW_LIMIT_REG:04X}", "label": "yellow_limit", "expect": YELLOW_LIMIT}},
    {"idle": 1000},

    # Three ports at line rate into port 2 build a backlog of about 16 long
    # frames (384 cells) in 100 us, far above YELLOW_LIMIT and below CELL_LIMIT
    *[frame(port, LONG, 0, LOAD_FRAMES) for port in LOADERS],
    {"wait": 70000},
    *probes([1, 0, 1, 0]),

    # the backlog drains at line rate in about 200 us
    {"wait": 330000},
    *probes([1, 0, 1]),
    {"counters": "limit"},

    # With both limits at 150 cells the backlog crosses them, and yellow and
    # green copies are refused by DROP_YELLOW and DROP_LIMIT while retires
    # move the held count. Which copy meets which limit depends on timing.
    {"set_port": {"port": EGRESS, "cell_limit": EDGE, "yellow_limit": EDGE}},
    {"rd": {"addr": f"0x{YELLOW_LIMIT_REG:04X}", "label": "edge.yellow_limit", "expect": EDGE}},
    {"idle": 1000},
    *[frame(port, LONG, dei) for _ in range(LOAD_FRAMES // 2) for dei in (0, 1) for port in LOADERS],
    {"idle": 20000},
]

write({
    "name": "meter_yellow_limit",
    "description": "Three ports send 1,526-byte green frames at line rate to port 2, whose backlog rises far above "
                   "its YELLOW_LIMIT of 100 cells. Short yellow frames sent then are refused and counted in "
                   "DROP_YELLOW, while short green frames are still admitted under a CELL_LIMIT of 600, and once "
                   "the backlog has drained yellow frames are admitted again. With both limits at 150 cells, "
                   "alternating green and yellow frames then meet DROP_LIMIT and DROP_YELLOW under retires, "
                   "which copy meets which depending on timing.",
    "tags": ["meter", "meter-short", "congested"],
    "config": {
        "meters": METERS,
        "flows": [{"vid": 1, "dmac": DMAC, "mask": [EGRESS], "meter": {"index": METER}}],
        "yellow_limit": {str(EGRESS): YELLOW_LIMIT},
    },
    "traffic": traffic,
    "require": [{"sum": ["p2.DROP_YELLOW"], "min": 3}, {"sum": ["p2.DROP_LIMIT"], "min": 1},
                {"sum": ["p2.DROP_YELLOW", "p2.DROP_LIMIT"], "min": 6}],
})
