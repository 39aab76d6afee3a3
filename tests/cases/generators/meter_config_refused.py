#!/usr/bin/env python3
# =============================================================================
# meter_config_refused.py : generates the refused configuration case
# =============================================================================

from case_json import write

TOKENS = 4096
MAX_FRAME = 1526
METER, BOUNDARY, COUPLED = 60, 61, 62
INGRESS, EGRESS = 0, 4
DMAC = "02:00:00:00:00:3c"
LENGTH = 1000

# Whole bytes of increment, so each minimum lies exactly on a byte
CIR_INC, EIR_INC = 68 * TOKENS, 34 * TOKENS
CBS_MIN = MAX_FRAME + CIR_INC // TOKENS
EBS_MIN = MAX_FRAME + EIR_INC // TOKENS
COUPLED_EBS_MIN = MAX_FRAME + (EIR_INC + CIR_INC) // TOKENS

CONFIG = {"cir_inc": CIR_INC, "eir_inc": EIR_INC, "cbs": 3000, "ebs": 2500, "cf": 0, "cm": 0}
IN_FORCE = {METER: CONFIG, COUPLED: dict(CONFIG, cf=1, ebs=3000)}


def meter(index, **changes):
    return dict({"index": index}, **dict(CONFIG, **changes))


# each one byte below a minimum, or an E with no size at all
REFUSED = [
    meter(METER, cbs=CBS_MIN - 1),
    meter(METER, cbs=CBS_MIN, ebs=EBS_MIN - 1),
    meter(METER, eir_inc=0, cf=1, ebs=MAX_FRAME + CIR_INC // TOKENS - 1),
    meter(METER, cir_inc=0, eir_inc=0, cbs=0, cf=1, ebs=MAX_FRAME - 1),
    meter(METER, eir_inc=1, ebs=0),
    meter(COUPLED, cf=1, ebs=COUPLED_EBS_MIN - 1),
]


def words(config):
    return [config["cir_inc"], config["eir_inc"], config["cbs"], config["ebs"], config["cf"] | config["cm"] << 1]


def config_reads(index, config, label):
    """Configuration read, with its five words checked against the configuration in force."""
    steps = [{"table": {"read": {"meter": index, "label": label}}}]
    for number, word in enumerate(words(config)):
        steps.append({"rd": {"addr": f"0x{0x0310 + 4 * number:04X}", "label": f"{label}.word{number}",
                             "expect": f"0x{word:08X}"}})
    return steps


def burst(count):
    return {"frame": {"port": INGRESS, "repeat": count, "len": LENGTH, "eth": {"dst": DMAC}}}


traffic = [burst(12), {"idle": 20000}]

# Each refused write leaves the old configuration, buckets included
for number, entry in enumerate(REFUSED):
    traffic.append({"table": {"meter": dict(entry, expect_error=1)}})
    traffic += config_reads(entry["index"], IN_FORCE[entry["index"]], f"refused{number}")

# exactly at each minimum, accepted
BOUNDARY_CONFIG = dict(CONFIG, cbs=CBS_MIN, ebs=EBS_MIN)
COUPLED_CONFIG = dict(CONFIG, cf=1, ebs=COUPLED_EBS_MIN)
traffic.append({"table": {"meter": dict({"index": BOUNDARY}, **BOUNDARY_CONFIG)}})
traffic += config_reads(BOUNDARY, BOUNDARY_CONFIG, "boundary")
traffic.append({"table": {"meter": dict({"index": COUPLED}, **COUPLED_CONFIG)}})
traffic += config_reads(COUPLED, COUPLED_CONFIG, "coupled")

# A refused write in mid-burst changes no color, and the burst after it is
# colored by the old configuration too. The write leaves the start of the
# last burst open by its register accesses, so CELL_LIMIT of port 4 is raised
# to hold every copy that may still be queued.
traffic += [{"idle": 1000}, burst(12), {"wait": 40000},
            {"table": {"meter": dict(REFUSED[0], expect_error=1)}},
            burst(12), {"idle": 20000}]
traffic += config_reads(METER, CONFIG, "after_traffic")

write({
    "name": "meter_config_refused",
    "description": "Meter configuration writes one byte below each minimum burst size (CBS with CIR, EBS with "
                   "EIR, EBS with CF = 1 with and without rates, and an EIR with no EBS) set TBL_CMD.ERROR and "
                   "change nothing: each read-back returns the old configuration and buckets, and traffic before, "
                   "during and after a refused write keeps the colors of the old configuration. Writes exactly at "
                   "the minimums are accepted.",
    "tags": ["meter", "meter-short", "host"],
    "config": {
        "meters": [dict({"index": index}, **config) for index, config in IN_FORCE.items()],
        "flows": [{"vid": 1, "dmac": DMAC, "mask": [EGRESS], "meter": {"index": METER}}],
        "ports": {str(EGRESS): {"cell_limit": 1024}},
    },
    "traffic": traffic,
})
