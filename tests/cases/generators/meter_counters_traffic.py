#!/usr/bin/env python3
# =============================================================================
# meter_counters_traffic.py : generates the host access under traffic case
# =============================================================================

from case_json import write

# Meter 80 takes a long stream from port 0 while the host reads, clears and
# rewrites it. Meter 81 takes a stream from port 1 and sees only reads.
BUSY, QUIET = 80, 81
STREAMS = {BUSY: (0, 4), QUIET: (1, 5)}
LENGTH, COUNT = 600, 400

START = {"cir": 300_000_000, "eir": 200_000_000, "cbs": 4000, "ebs": 4000, "cf": 0, "cm": 0}
SLOWER = {"cir": 100_000_000, "eir": 100_000_000, "cbs": 3000, "ebs": 3000, "cf": 1, "cm": 0}
FASTER = {"cir": 600_000_000, "eir": 0, "cbs": 5000, "ebs": 0, "cf": 0, "cm": 0}


def dmac(meter):
    return f"02:00:00:00:00:{meter:02x}"


def snapshot(meter, label, clear):
    return {"table": {"read": {"meter_counters": meter, "clear": clear, "label": label}}}


traffic = [{"frame": {"port": ingress, "repeat": COUNT, "len": LENGTH, "eth": {"dst": dmac(meter)}}}
           for meter, (ingress, _) in STREAMS.items()]

# about 2 ms of frames, against 1 to 2 ms of accesses below
traffic += [
    {"wait": 100000},
    snapshot(BUSY, "read", 0),
    snapshot(QUIET, "quiet.read", 0),
    snapshot(BUSY, "clear", 1),
    {"table": {"meter": dict({"index": BUSY}, **SLOWER)}},
    {"table": {"read": {"meter": BUSY, "label": "slower"}}},
    {"wait": 100000},
    snapshot(BUSY, "slower.clear", 1),
    {"table": {"meter": dict({"index": BUSY}, **FASTER)}},
    snapshot(BUSY, "faster.read", 0),
    {"table": {"read": {"meter": BUSY, "label": "faster"}}},
    snapshot(QUIET, "quiet.clear", 1),
    snapshot(BUSY, "faster.clear", 1),
    {"idle": 20000},
]

write({
    "name": "meter_counters_traffic",
    "description": "While port 0 streams 400 frames of 600 bytes into meter 80 and port 1 into meter 81, the host "
                   "takes counter snapshots with and without clear, rewrites the configuration of meter 80 twice "
                   "and reads it back. Each snapshot holds exactly the updates issued before it, a clear loses "
                   "none, and each write sets both buckets full under the new profile, so every color and count "
                   "follows the issue order of the meter pipeline.",
    "tags": ["meter", "meter-short", "host"],
    "config": {
        "meters": [dict({"index": BUSY}, **START), dict({"index": QUIET}, **START)],
        "flows": [{"vid": 1, "dmac": dmac(meter), "mask": [egress], "meter": {"index": meter}}
                  for meter, (_, egress) in STREAMS.items()],
    },
    "traffic": traffic,
})
