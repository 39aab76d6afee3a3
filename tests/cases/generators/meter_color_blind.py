#!/usr/bin/env python3
# =============================================================================
# meter_color_blind.py : generates the color-blind unicast meter case
# =============================================================================

from case_json import write

METER, INGRESS, EGRESS = 1, 0, 1
DMAC = "02:00:00:00:00:01"
LENGTH, COUNT = 1000, 120

# B = 1,000 at line rate is 980 Mb/s, twice CIR, so C and E both run dry
CIR, EIR = 490_000_000, 245_000_000
CBS, EBS = 4000, 4000

# Colors by counting tokens over the 119 frame times of the burst (8.16 us each)
GREEN  = [58, 68]
YELLOW = [29, 38]
RED    = [14, 31]
assert GREEN[0] + YELLOW[0] + RED[0] <= COUNT <= GREEN[1] + YELLOW[1] + RED[1]


def counter_reads(label, green, yellow, red):
    """Counter snapshot of the meter with bounds on its frame counts (below 65,536 each)."""
    return [{"table": {"read": {"meter_counters": METER, "label": label}}},
            {"rd": {"addr": "0x0310", "label": f"{label}.green", "expect": {"fields": [[0, 32] + green]}}},
            {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16] + yellow]}}},
            {"rd": {"addr": "0x0324", "label": f"{label}.red", "expect": {"fields": [[0, 32] + red]}}}]


traffic = [
    {"frame": {"port": INGRESS, "repeat": COUNT, "len": LENGTH, "eth": {"dst": DMAC}, "ipv4": {"ttl": 64}}},
    {"idle": 20000},
    *counter_reads("burst", GREEN, YELLOW, RED),
    {"table": {"read": {"meter": METER, "label": "after_burst"}}},

    # both buckets refilled, so the next frames are green again
    {"wait": 200000},
    {"frame": {"port": INGRESS, "repeat": 3, "len": LENGTH, "eth": {"dst": DMAC}, "ipv4": {"ttl": 64}}},
    {"idle": 20000},
    *counter_reads("refilled", [GREEN[0] + 3, GREEN[1] + 3], YELLOW, RED),
]

write({
    "name": "meter_color_blind",
    "description": "Back-to-back 1,000-byte unicast frames at twice the CIR of a color-blind meter with CIR and EIR "
                   "set, so the burst is green while C lasts, then yellow and red. The meter counters are read "
                   "after the burst and checked for all three colors, with C and E, and three frames after both "
                   "buckets refill are green.",
    "tags": ["meter", "meter-short"],
    "config": {
        "meters": [{"index": METER, "cir": CIR, "eir": EIR, "cbs": CBS, "ebs": EBS, "cf": 0, "cm": 0}],
        "flows": [{"vid": 1, "dmac": DMAC, "mask": [EGRESS], "meter": {"index": METER}}],
    },
    "traffic": traffic,
})
