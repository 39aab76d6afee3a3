#!/usr/bin/env python3
# =============================================================================
# meter_port_default.py : generates the PORT_METER case
# =============================================================================

from case_json import write

BROADCAST = "ff:ff:ff:ff:ff:ff"
MULTICAST = "01:00:5e:00:00:07"
MISS = "02:00:00:00:99:99"
PLAIN_HIT, METERED_HIT = "02:00:00:00:00:33", "02:00:00:00:00:34"
LENGTH = 500
BIG = 1_000_000

# No rates, so these colors follow the frame order alone: four green and two
# yellow 500-byte frames, then red
COUNTED = {"cbs": 2000, "ebs": 1000}
METERS = [
    {"index": 20, **COUNTED},
    {"index": 21, **COUNTED},
    {"index": 22, "eir": 1_000_000_000, "ebs": BIG},
    {"index": 24},
    {"index": 25, "cir": 1_000_000_000, "cbs": BIG},
    {"index": 26, "eir": 1_000_000_000, "ebs": BIG},
    {"index": 27},
]

# Port 1 per class under the reset map: PCP 0 and 1 red, 2 and 3 green, 4 and
# 5 yellow, 6 and 7 red. Port 2 has no default meter until the last segment.
PORT_METERS = {"0": {"index": 20}, "1": {"index": 24, "per_class": 1}, "3": {"index": 21}}


def flood(port, dmac, count, pcp=0, dei=0):
    return {"frame": {"port": port, "repeat": count, "len": LENGTH, "eth": {"dst": dmac},
                      "vlan": [{"vid": 1, "pcp": pcp, "dei": dei}]}}


def counter_reads(meter, green, yellow, red, label=None):
    label = label or f"m{meter}"
    return [{"table": {"read": {"meter_counters": meter, "label": label}}},
            {"rd": {"addr": "0x0310", "label": f"{label}.green", "expect": {"fields": [[0, 32] + green]}}},
            {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16] + yellow]}}},
            {"rd": {"addr": "0x0324", "label": f"{label}.red", "expect": {"fields": [[0, 32] + red]}}}]


# One ingress port at a time, so no egress queue holds more than a few copies
gap = {"wait": 60000}
traffic = [
    flood(0, BROADCAST, 3), flood(0, MULTICAST, 3), flood(0, MISS, 3), gap,
    *[flood(1, BROADCAST, 1, pcp=pcp) for pcp in range(8)], gap,
    flood(2, BROADCAST, 2, dei=1), flood(2, MISS, 2, dei=1), gap,
    flood(3, PLAIN_HIT, 2, dei=1), flood(3, METERED_HIT, 2), flood(3, BROADCAST, 3), gap,
    {"idle": 20000},
    *counter_reads(20, [4, 4], [2, 2], [3, 3]),
    *counter_reads(21, [3, 3], [0, 0], [0, 0]),
    *counter_reads(22, [0, 0], [2, 2], [0, 0]),
    *counter_reads(24, [0, 0], [0, 0], [2, 2]),
    *counter_reads(25, [2, 2], [0, 0], [0, 0]),
    *counter_reads(26, [0, 0], [2, 2], [0, 0]),
    *counter_reads(27, [0, 0], [0, 0], [2, 2]),

    # A default meter on port 2 takes its floods from the next frame on. Meter
    # 25 already holds the two green frames of port 1.
    {"set_port": {"port": 2, "port_meter": {"index": 25}}},
    {"idle": 1000},
    flood(2, BROADCAST, 2, dei=1), flood(2, MISS, 2, dei=1),
    {"idle": 20000},
    *counter_reads(25, [6, 6], [0, 0], [0, 0], label="port2.m25"),
]

write({
    "name": "meter_port_default",
    "description": "PORT_METER meters the broadcast, multicast and unknown unicast floods of its port: meter 20 "
                   "on port 0 without rates, meters 24 to 27 per class on port 1, and none on port 2, whose "
                   "floods stay unmetered and keep DEI 1 under dei_mark. On port 3 a flow hit without a meter is "
                   "not metered and one with a meter takes its own, while its floods take PORT_METER. A "
                   "PORT_METER write on port 2 meters its later floods. dei_mark on every port shows each copy's "
                   "color.",
    "tags": ["meter", "meter-short"],
    "config": {
        "meters": METERS,
        "flows": [{"vid": 1, "dmac": PLAIN_HIT, "mask": [4, 6]},
                  {"vid": 1, "dmac": METERED_HIT, "mask": [5, 7], "meter": {"index": 22}}],
        "rules": [{"group": 0, "port": port, "dei_mark": 1} for port in range(8)],
        "port_meter": PORT_METERS,
    },
    "traffic": traffic,
})
