#!/usr/bin/env python3
# =============================================================================
# meter_color_aware.py : generates the color-aware and color-blind case
# =============================================================================

from case_json import write

AWARE, BLIND = 2, 3
FLOWS = {AWARE: (0, "02:00:00:00:00:02", 4), BLIND: (1, "02:00:00:00:00:03", 5)}
LENGTH = 512

# one profile, with CM = 1 on meter 2 only
PROFILE = {"cir": 200_000_000, "eir": 200_000_000, "cbs": 3000, "ebs": 3000, "cf": 0}

# Input colors by the DEI of the outer tag: untagged, C-tag DEI 0 and 1, S-tag
# DEI 1 over a C-tag DEI 0, and S-tag DEI 0 over a C-tag DEI 1
PATTERN = [
    ([], 0),
    ([{"vid": 1, "pcp": 3}], 0),
    ([{"vid": 1, "pcp": 3, "dei": 1}], 1),
    ([{"tpid": "0x88a8", "vid": 1, "pcp": 5, "dei": 1}, {"vid": 2}], 1),
    ([{"tpid": "0x88a8", "vid": 1, "pcp": 5}, {"vid": 2, "dei": 1}], 0),
]
SLOW_ROUNDS, FAST_ROUNDS = 4, 12
SLOW_GAP = 20000


def frame(port, dmac, tags):
    builder = {"port": port, "len": LENGTH, "eth": {"dst": dmac}, "ipv4": {"ttl": 64}}
    if tags:
        builder["vlan"] = tags
    return {"frame": builder}


def both_ports(tags):
    return [frame(port, dmac, tags) for port, dmac, _ in FLOWS.values()]


def counter_reads(meter, label, green, yellow, red, clear):
    return [{"table": {"read": {"meter_counters": meter, "clear": clear, "label": label}}},
            {"rd": {"addr": "0x0310", "label": f"{label}.green", "expect": {"fields": [[0, 32] + green]}}},
            {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16] + yellow]}}},
            {"rd": {"addr": "0x0324", "label": f"{label}.red", "expect": {"fields": [[0, 32] + red]}}}]


# Slow phase, 123 Mb/s that may be green and 82 Mb/s yellow on input, so
# neither bucket runs dry and each frame keeps its input color
traffic = []
for _ in range(SLOW_ROUNDS):
    for tags, _ in PATTERN:
        traffic += both_ports(tags)
        traffic.append({"wait": SLOW_GAP})
traffic.append({"idle": 20000})

frames = SLOW_ROUNDS * len(PATTERN)
marked = SLOW_ROUNDS * sum(dei for _, dei in PATTERN)
traffic += counter_reads(AWARE, "slow.aware", [frames - marked] * 2, [marked] * 2, [0, 0], 1)
traffic += counter_reads(BLIND, "slow.blind", [frames] * 2, [0, 0], [0, 0], 1)

# Line rate, 963 Mb/s against 400 Mb/s of tokens, so both meters reach red.
# A marked frame on the color-aware meter is never green. The burst starts a
# new segment, so that the time open by the register accesses before it does
# not leave every earlier copy possibly held.
fast = FAST_ROUNDS * len(PATTERN)
traffic.append({"idle": 1000})
for _ in range(FAST_ROUNDS):
    for tags, _ in PATTERN:
        traffic += both_ports(tags)
traffic.append({"idle": 20000})
traffic += counter_reads(AWARE, "fast.aware", [1, fast - FAST_ROUNDS * 2], [1, fast], [1, fast], 0)
traffic += counter_reads(BLIND, "fast.blind", [1, fast], [1, fast], [1, fast], 0)

write({
    "name": "meter_color_aware",
    "description": "The same 512-byte frames, untagged, C-tagged with DEI 0 and 1, and S-tagged with the outer DEI "
                   "0 or 1 over an inner tag of the other value, go to a color-aware and a color-blind meter of "
                   "the same profile, with dei_mark showing each copy's color at egress. Below both rates the "
                   "color-aware meter colors exactly the frames whose outer DEI is 1 yellow and the color-blind one "
                   "colors all green, and at line rate both reach red while no frame marked yellow on input is "
                   "green.",
    "tags": ["meter", "meter-short"],
    "config": {
        "meters": [dict({"index": meter, "cm": int(meter == AWARE)}, **PROFILE) for meter in FLOWS],
        "flows": [{"vid": 1, "dmac": dmac, "mask": [egress], "group": 2, "meter": {"index": meter}}
                  for meter, (_, dmac, egress) in FLOWS.items()],
        # dei_mark shows the color of each copy in its outer tag
        "rules": [{"group": 2, "port": egress, "dei_mark": 1} for _, _, egress in FLOWS.values()],
    },
    "traffic": traffic,
})
