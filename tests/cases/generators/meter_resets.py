#!/usr/bin/env python3
# =============================================================================
# meter_resets.py : generates the meter reset case
# =============================================================================

from case_json import write

TOKENS = 4096

# Port 0 to meter 90, port 1 to meter 91 (color-aware), and the misses of
# port 2 to its default meter 92, flooded to port 6 only
METERS = {
    90: {"cir": 200_000_000, "eir": 100_000_000, "cbs": 5000, "ebs": 4000, "cf": 1, "cm": 0},
    91: {"cir": 50_000_000, "eir": 50_000_000, "cbs": 3000, "ebs": 3000, "cf": 0, "cm": 1},
    92: {"cir": 10_000_000, "eir": 0, "cbs": 2000, "ebs": 0, "cf": 0, "cm": 0},
}
FLOWS = {90: (0, 4), 91: (1, 5)}
MISS = "02:00:00:00:99:99"
YELLOW_LIMIT_0 = 0x0504
PORT_METER_2 = 0x0500 + 0x20 * 2


def dmac(meter):
    return f"02:00:00:00:00:{meter:02x}"


def frames(meter, lengths, dei=0):
    port = FLOWS[meter][0]
    return {"frame": {"port": port, "len": lengths, "eth": {"dst": dmac(meter)}, "vlan": [{"vid": 1, "dei": dei}]}}


def misses(lengths):
    return {"frame": {"port": 2, "len": lengths, "eth": {"dst": MISS}}}


def rate_inc(rate):
    return (rate * 512 * TOKENS + 4 * 93_750_000) // (8 * 93_750_000)


def config_words(meter):
    config = METERS[meter]
    return [rate_inc(config["cir"]), rate_inc(config["eir"]), config["cbs"], config["ebs"],
            config["cf"] | config["cm"] << 1]


def full_reads(meter, label):
    """Configuration kept and both buckets full, word by word."""
    config = METERS[meter]
    expected = config_words(meter) + [config["cbs"] * TOKENS, config["ebs"] * TOKENS]
    steps = [{"table": {"read": {"meter": meter, "label": label}}}]
    for number, word in enumerate(expected):
        steps.append({"rd": {"addr": f"0x{0x0310 + 4 * number:04X}", "label": f"{label}.word{number}",
                             "expect": f"0x{word:08X}"}})
    return steps


def zero_counters(meter, label):
    steps = [{"table": {"read": {"meter_counters": meter, "label": label}}}]
    for number in range(8):
        steps.append({"rd": {"addr": f"0x{0x0310 + 4 * number:04X}", "label": f"{label}.word{number}",
                             "expect": 0}})
    return steps


# Distinct lengths on each port, so that a frame cut by a reset cannot pass
# for the next one at the meter
LONG_RUN = [1526, 1500, 1474, 1448, 1422, 1396]

traffic = [
    # all three meters in use
    frames(90, [1000, 900, 800, 700, 600, 500, 400, 300]),
    frames(91, [700, 650, 600, 550, 500], dei=1),
    frames(91, [450, 400, 350]),
    misses([300, 280, 260, 240, 220, 200, 180, 160, 140, 120]),
    {"idle": 20000},
    {"counters": "before"},

    # port reset of port 1 while it receives; cut frames take no tokens
    frames(91, LONG_RUN),
    {"wait": 30000},
    {"port_enable": "0xfd"},
    {"port_enable": "0xff"},
    {"idle": 20000},
    frames(91, [1370, 1344]),
    {"idle": 20000},
    {"table": {"read": {"meter": 91, "label": "after_port_reset"}}},

    # core reset while ports 0 and 2 receive
    {"idle": 1000},
    frames(90, [1000]),
    misses([300]),
    {"wait": 8000},
    {"core_reset": {"mid_traffic": True, "first": [
        {"rd": {"addr": f"0x{PORT_METER_2:04X}", "label": "reset.port_meter2", "expect": 0}},
        {"rd": {"addr": f"0x{YELLOW_LIMIT_0:04X}", "label": "reset.yellow_limit0", "expect": "0xFFF"}},
    ]}},
    *[step for meter in METERS for step in full_reads(meter, f"core.m{meter}")],
    *[step for meter in METERS for step in zero_counters(meter, f"core.m{meter}.counters")],

    # from full buckets, five 1,000-byte frames of meter 90 are green
    {"idle": 1000},
    frames(90, [1000] * 5),
    misses([100] * 3),
    {"idle": 20000},
    {"table": {"read": {"meter_counters": 90, "label": "refilled"}}},
    {"rd": {"addr": "0x0310", "label": "refilled.green", "expect": 5}},
]

write({
    "name": "meter_resets",
    "description": "Three meters, one a PORT_METER, in use before a port reset of port 1 and a core reset, each in "
                   "mid-traffic. Frames cut by the port reset take no tokens and the meters keep their state. "
                   "After the core reset PORT_METER and YELLOW_LIMIT read their reset values, every meter keeps "
                   "its configuration with both buckets full and its counters cleared, and five frames of meter "
                   "90 are green from its full C.",
    "tags": ["meter", "meter-short", "congested", "reset"],
    "config": {
        "ports": {"0": {"yellow_limit": 50}, "2": {"flood_mask": [6], "port_meter": {"index": 92}}},
        "meters": [dict({"index": meter}, **config) for meter, config in METERS.items()],
        "flows": [{"vid": 1, "dmac": dmac(meter), "mask": [egress], "meter": {"index": meter}}
                  for meter, (_, egress) in FLOWS.items()],
    },
    "traffic": traffic,
})
