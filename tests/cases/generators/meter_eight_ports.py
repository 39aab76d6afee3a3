#!/usr/bin/env python3
# =============================================================================
# meter_eight_ports.py : generates the eight ports into one meter case
# =============================================================================

from case_json import write

METER = 100
MAX_FRAME = 1526
ALIGNED, MIXED = 4, 30

# 1 Gb/s of each color against about 8 Gb/s offered, so most frames are red
METERS = [{"index": METER, "cir": 1_000_000_000, "eir": 1_000_000_000, "cbs": 20000, "ebs": 20000,
           "cf": 1, "cm": 0}]


def dmac(port):
    return f"02:00:00:00:00:{port:02x}"


# Each port sends to its neighbor, so no egress port is oversubscribed
NEIGHBOR = {"by_port": [dmac(port ^ 1) for port in range(8)]}

traffic = [
    # maximum frames that end together on all eight ports
    {"frame": {"ports": "all", "repeat": ALIGNED, "len": MAX_FRAME, "eth": {"dst": NEIGHBOR}}},
    {"frame": {"ports": "all", "repeat": MIXED, "seed": 23, "len": {"min": 64, "max": MAX_FRAME},
               "eth": {"dst": NEIGHBOR}}},
    {"idle": 20000},
    {"table": {"read": {"meter_counters": METER, "label": "all"}}},
    {"rd": {"addr": "0x0310", "label": "all.green", "expect": {"fields": [[0, 32, 10, 200]]}}},
    {"rd": {"addr": "0x0318", "label": "all.yellow", "expect": {"fields": [[16, 16, 10, 200]]}}},
    {"rd": {"addr": "0x0324", "label": "all.red", "expect": {"fields": [[0, 32, 100, 272]]}}},
]

write({
    "name": "meter_eight_ports",
    "description": "All eight ports send at line rate into meter 100 (1 Gb/s committed and excess, CF = 1), first "
                   "1,526-byte frames that end together on every port, then frames of random length. The meter "
                   "updates them in the order in which the cell writer ends them, most of them red, and each "
                   "update must come within the latency bound from its frame's end.",
    "tags": ["meter", "meter-short"],
    "config": {
        "meters": METERS,
        "flows": [{"vid": 1, "dmac": dmac(port), "mask": [port], "meter": {"index": METER}} for port in range(8)],
    },
    "traffic": traffic,
})
