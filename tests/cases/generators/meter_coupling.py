#!/usr/bin/env python3
# =============================================================================
# meter_coupling.py : generates the coupling flag case
# =============================================================================

from case_json import write

CIR, EIR = 100_000_000, 50_000_000
CBS, EBS = 3000, 3000
TOKENS = 4096
LENGTH, BURST = 1000, 10

# Meter 4 + k takes the frames of port k to port 4 + k
METERS = {4: {"eir": 0, "cf": 0}, 5: {"eir": 0, "cf": 1}, 6: {"eir": EIR, "cf": 0}, 7: {"eir": EIR, "cf": 1}}


def ingress(meter):
    return meter - 4


def dmac(meter):
    return f"02:00:00:00:00:{meter:02x}"


def burst():
    return [{"frame": {"port": ingress(meter), "repeat": BURST, "len": LENGTH, "eth": {"dst": dmac(meter)}}}
            for meter in METERS]


def counter_reads(meter, label, yellow=None, clear=0):
    steps = [{"table": {"read": {"meter_counters": meter, "clear": clear, "label": label}}}]
    if yellow is not None:
        steps.append({"rd": {"addr": "0x0318", "label": f"{label}.yellow", "expect": {"fields": [[16, 16] + yellow]}}})
    return steps


# First burst empties C and E of every meter
traffic = burst() + [{"idle": 20000}]
for meter in METERS:
    traffic += counter_reads(meter, f"first.m{meter}", clear=1)

# C refills within 240 us and then overflows. Only meters 5 and 7 pass the
# overflow on to E, so meter 5 fills E without an EIR, and meter 4 keeps the
# E that the first burst left, less than one frame. Meter 6 fills E from its
# EIR in about 480 us, too close to the pause to be checked here.
E_AFTER_PAUSE = {4: [0, LENGTH * TOKENS - 1], 5: EBS * TOKENS, 7: EBS * TOKENS}
traffic.append({"wait": 300000})
for meter in METERS:
    traffic.append({"table": {"read": {"meter": meter, "label": f"refilled.m{meter}"}}})
    if meter in E_AFTER_PAUSE:
        traffic.append({"rd": {"addr": "0x0328", "label": f"refilled.m{meter}.e", "expect": E_AFTER_PAUSE[meter]}})

# Second burst, yellow only where E was refilled
traffic.append({"idle": 1000})
traffic += burst() + [{"idle": 20000}]
traffic += counter_reads(4, "second.m4", yellow=[0, 0])
traffic += counter_reads(5, "second.m5", yellow=[2, BURST])
traffic += counter_reads(6, "second.m6", yellow=[2, BURST])
traffic += counter_reads(7, "second.m7", yellow=[2, BURST])

write({
    "name": "meter_coupling",
    "description": "Four meters with the same CIR, CBS and EBS take the same bursts of 1,000-byte frames from ports "
                   "0 to 3: CF = 0 and CF = 1 without an EIR, and CF = 0 and CF = 1 with one. The first burst "
                   "empties both buckets. After a pause in which C refills and overflows, E reads full only with "
                   "CF = 1 or an EIR, and the second burst has yellow frames on every meter but the one with CF = 0 "
                   "and no EIR.",
    "tags": ["meter", "meter-short"],
    "config": {
        "meters": [dict({"index": meter, "cir": CIR, "cbs": CBS, "ebs": EBS, "cm": 0}, **settings)
                   for meter, settings in METERS.items()],
        "flows": [{"vid": 1, "dmac": dmac(meter), "mask": [meter], "meter": {"index": meter}} for meter in METERS],
    },
    "traffic": traffic,
})
