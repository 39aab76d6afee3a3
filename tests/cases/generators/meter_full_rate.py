#!/usr/bin/env python3
# =============================================================================
# meter_full_rate.py : generates the full-rate metered case
# =============================================================================

import sys

from case_json import write

TOKENS = 4096
MAX_FRAME = 1526
DURATION_US = 40000
BLOCK = 100
MEASURE_FROM_US = 8000
QUEUED_AHEAD_US = 6000
IDLE_LIMIT_US = 20000


def rate_inc(rate):
    return (rate * 512 * TOKENS + 4 * 93_750_000) // (8 * 93_750_000)


def minimum(increment):
    return MAX_FRAME + -(-increment // TOKENS)


# Port p sends to port p ^ 1 through meter 120 + p. Color-aware ports send
# tagged frames whose DEI alternates by block. The 1 Mb/s port sends short
# frames only, so that its meter colors a few dozen frames green in the run.
PROFILES = [
    {"cir": 1_000_000,     "eir": 2_000_000,   "cf": 0, "cm": 0, "lengths": (64, 256)},
    {"cir": 5_000_000,     "eir": 5_000_000,   "cf": 1, "cm": 1, "lengths": (64, MAX_FRAME)},
    {"cir": 20_000_000,    "eir": 0,           "cf": 0, "cm": 0, "lengths": (64, MAX_FRAME)},
    {"cir": 50_000_000,    "eir": 50_000_000,  "cf": 1, "cm": 0, "lengths": (64, MAX_FRAME)},
    {"cir": 100_000_000,   "eir": 200_000_000, "cf": 0, "cm": 1, "lengths": (64, MAX_FRAME)},
    {"cir": 250_000_000,   "eir": 250_000_000, "cf": 1, "cm": 1, "lengths": (64, MAX_FRAME)},
    {"cir": 500_000_000,   "eir": 300_000_000, "cf": 0, "cm": 0, "lengths": (64, MAX_FRAME)},
    {"cir": 1_000_000_000, "eir": 0,           "cf": 1, "cm": 0, "lengths": (64, MAX_FRAME)},
]

# Ports 2 and 6 sit at the minimum sizes, the others have room for a burst
LARGE = 10_000


def meter(port):
    return 120 + port


def sizes(port, profile):
    cir, eir = rate_inc(profile["cir"]), rate_inc(profile["eir"])
    cbs, ebs = minimum(cir), minimum(eir + profile["cf"] * cir) if eir or profile["cf"] else 0
    if port not in (2, 6):
        cbs, ebs = max(cbs, LARGE), max(ebs, LARGE) if ebs else 0
    return cbs, ebs


def dmac(port):
    return f"02:00:00:00:00:{port:02x}"


def frame_time_us(lengths):
    average = sum(lengths) / 2
    return (average + 20) * 8 / 1000


# Blocks of BLOCK random lengths a port, until each port has sent for
# DURATION_US. Every frame step queues at once, so the counters are cleared
# after a wait, at MEASURE_FROM_US, once the blocks queued run well beyond it
# and the register accesses leave no gap in the traffic.
traffic = []
blocks = {port: 0 for port in range(8)}
sent_us = {port: 0.0 for port in range(8)}
cleared = False
while min(sent_us.values()) < DURATION_US:
    if not cleared and min(sent_us.values()) >= MEASURE_FROM_US + QUEUED_AHEAD_US:
        traffic.append({"wait": MEASURE_FROM_US * 1000})
        traffic += [{"table": {"read": {"meter_counters": meter(port), "clear": 1, "label": f"start.m{meter(port)}"}}}
                    for port in range(8)]
        cleared = True
    for port, profile in enumerate(PROFILES):
        if sent_us[port] >= DURATION_US:
            continue
        step = {"port": port, "repeat": BLOCK, "seed": 1000 * port + blocks[port],
                "len": {"min": profile["lengths"][0], "max": profile["lengths"][1]}, "eth": {"dst": dmac(port ^ 1)}}
        if profile["cm"]:
            step["vlan"] = [{"vid": 1, "dei": blocks[port] % 2}]
        traffic.append({"frame": step})
        blocks[port] += 1
        sent_us[port] += BLOCK * frame_time_us(profile["lengths"])

# The testbench waits at most 20 ms for an idle, so most of the traffic is
# waited out first
traffic += [{"wait": (DURATION_US - MEASURE_FROM_US - IDLE_LIMIT_US // 2) * 1000}, {"idle": 20000}]

meters = []
for port, profile in enumerate(PROFILES):
    cbs, ebs = sizes(port, profile)
    meters.append({"index": meter(port), "cir": profile["cir"], "eir": profile["eir"], "cbs": cbs, "ebs": ebs,
                   "cf": profile["cf"], "cm": profile["cm"]})

write({
    "name": "meter_full_rate",
    "description": "All eight ports send frames of random length at line rate to their neighbors for about 40 ms, "
                   "each port through its own meter, from 1 Mb/s to 1 Gb/s committed with excess rates, CF and CM "
                   "mixed, color-aware ports sending tagged frames whose DEI alternates by block of 100. Every "
                   "color and egress byte is checked against the model, and the counters give each meter's green "
                   "and yellow rate.",
    "tags": ["meter", "meter-long", "rate"],
    "config": {
        "meters": meters,
        "flows": [{"vid": 1, "dmac": dmac(port), "mask": [port], "meter": {"index": meter(port ^ 1)}}
                  for port in range(8)],
        "ppm": {"0": 100, "1": -100, "2": 50, "3": -50, "4": 0, "5": 100, "6": -100, "7": 25},
    },
    "traffic": traffic,
})
