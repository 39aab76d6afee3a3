#!/usr/bin/env python3
# =============================================================================
# meter_min_cbs_green.py : generates the minimum CBS case
# =============================================================================

from case_json import write

TOKENS = 4096
PERIOD_CYCLES = 512
CORE_HZ = 93_750_000
MAX_FRAME = 1526


def increment(rate):
    return (rate * PERIOD_CYCLES * TOKENS + 4 * CORE_HZ) // (8 * CORE_HZ)


def minimum_cbs(rate):
    return MAX_FRAME + -(-increment(rate) // TOKENS)


# Port 0 sends back-to-back maximum frames (987 Mb/s of B) into 1 Gb/s, and
# port 1 paces them at 98 % of 100 Mb/s. Both meters sit at the minimum CBS
# (2,209 and 1,595 bytes) with no E, so a frame that is not green is red.
FAST, PACED = 50, 51
FAST_RATE, PACED_RATE = 1_000_000_000, 100_000_000
FAST_FRAMES, PACED_FRAMES = 200, 20
PACED_GAP = round(MAX_FRAME * 8 / (0.98 * PACED_RATE) * 1e9 / 8) - MAX_FRAME - 8
assert (minimum_cbs(FAST_RATE), minimum_cbs(PACED_RATE)) == (2209, 1595)

PORTS = {FAST: (0, 4, FAST_RATE, FAST_FRAMES), PACED: (1, 5, PACED_RATE, PACED_FRAMES)}


def dmac(meter):
    return f"02:00:00:00:00:{meter:02x}"


traffic = [{"ipg": {"port": PORTS[PACED][0], "bytes": PACED_GAP}}]
for meter, (ingress, _, _, count) in PORTS.items():
    traffic.append({"frame": {"port": ingress, "repeat": count, "len": MAX_FRAME, "eth": {"dst": dmac(meter)}}})
traffic.append({"idle": 20000})

# every frame green, checked on the counters
for meter, (_, _, _, count) in PORTS.items():
    label = f"m{meter}"
    traffic += [{"table": {"read": {"meter_counters": meter, "label": label}}},
                {"rd": {"addr": "0x0310", "label": f"{label}.green", "expect": count}},
                {"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16, 0, 0]]}}},
                {"rd": {"addr": "0x0324", "label": f"{label}.red", "expect": 0}}]

write({
    "name": "meter_min_cbs_green",
    "description": "Maximum frames near CIR at the minimum CBS are all green: 200 back-to-back 1,526-byte frames "
                   "(987 Mb/s) into a 1 Gb/s meter with CBS = 2,209 bytes, and 20 frames at 98 % of 100 Mb/s into "
                   "a meter with CBS = 1,595 bytes. Both ports run 100 ppm fast against a reference 100 ppm slow, "
                   "and neither meter has an excess bucket, so any frame short of tokens would be red.",
    "tags": ["meter", "meter-short", "review"],
    "config": {
        "meters": [{"index": meter, "cir": rate, "cbs": minimum_cbs(rate)}
                   for meter, (_, _, rate, _) in PORTS.items()],
        "flows": [{"vid": 1, "dmac": dmac(meter), "mask": [egress], "meter": {"index": meter}}
                  for meter, (_, egress, _, _) in PORTS.items()],
        "ppm": {"0": 100, "1": 100},
        "ref_ppm": -100,
    },
    "traffic": traffic,
})
