#!/usr/bin/env python3
# =============================================================================
# oam_ccm_port_congested.py : generates the case of adjacent MEPs on congested ports
# =============================================================================

from case_json import write

US = 1_000
MS = 1_000_000
DURATION_NS = 12 * MS
WIRE_EXTRA = 20                   # preamble with SFD and the 12-byte gap
COUNTER_BASE = 0x1000
CCM_TX_DROP = 25

# Three MEPs in adjacent slots on port 4 and eight on port 6, so their CCMs
# are due 1,220 cycles (13 us) apart, and a CCM would be replaced if the MEP
# two slots later claimed a slot before it was granted.
CONGESTED = {4: (0, 1), 6: (2, 3)}
MEPS = [{"index": 20 + k, "port": 4, "vid": 400 + k, "mel": 5, "mepid": 20 + k, "interval": 1,
         "maid": {"icc": f"JVLCONGEST{k:03d}"}} for k in range(3)]
MEPS += [{"index": 40 + k, "port": 6, "vid": 600 + k, "mel": 2, "mepid": 40 + k, "interval": 1, "pcp": 7,
          "tpid": "0x88A8" if k % 2 else "0x8100", "maid": {"icc": f"JVLCONGEST{40 + k:03d}"}} for k in range(8)]

# Each egress port takes, every PERIOD_NS, a maximum frame and then minimum
# frames up to 60 us from its first source, and 46 minimum frames from its
# second source from 20 us on. Both sources then send at once for 32 us, so
# the TX FIFO fills with minimum frames and stays full for about 30 us of each
# period. Both ports take a headroom quota of 120 copies, so that no copy is
# refused while the port drains before the next period. The maximum frame ends
# 7.6 us before the second source starts, because a maximum frame reaches
# admission up to 8.2 us after its end at the pins (specification, section
# 13.9), while the data model orders frames ending more than 3 us apart.
PERIOD_NS = 120 * US
FIRST_NS = 60 * US
SECOND_AT = 20 * US
FIRST = [1526] + [64] * ((FIRST_NS - 8 * (1526 + WIRE_EXTRA)) // (8 * (64 + WIRE_EXTRA)))
SECOND = [64] * 46


def dmac(port):
    return f"02:00:00:00:00:{port:02x}"


def frames(port, egress, lengths):
    return {"frame": {"port": port, "len": lengths, "eth": {"dst": dmac(egress)}, "vlan": [{"vid": 1}]}}


timed = []
for start in range(0, DURATION_NS, PERIOD_NS):
    for egress, (one, two) in CONGESTED.items():
        timed.append([start, frames(one, egress, FIRST)])
        timed.append([start + SECOND_AT, frames(two, egress, SECOND)])

# no CCM replaced or dropped on either port
traffic = [{"play": {"ns": DURATION_NS + PERIOD_NS, "label": "congested", "steps": timed}}]
traffic += [{"rd": {"addr": f"0x{COUNTER_BASE + 0x80 * port + 4 * CCM_TX_DROP:04X}", "label": f"p{port}.no_drop",
                    "expect": 0}} for port in CONGESTED]

write({
    "name": "oam_ccm_port_congested",
    "description": "Three MEPs in adjacent slots on port 4 and eight on port 6 send CCMs due 13 us apart while "
                   "two ports at once send each of them minimum frames every 120 us, so its TX FIFO is full of "
                   "frames of 60 bytes for about 30 us of each period. No CCM is replaced "
                   "or dropped, and each leaves within the departure bound.",
    "tags": ["oam", "oam-short"],
    "config": {
        "ports": {str(port): {"hr_quota": 120} for port in CONGESTED},
        "flows": [{"vid": 1, "dmac": dmac(port), "mask": [port]} for port in CONGESTED],
        "oam": {
            "mac": {str(port): f"02:00:00:00:0e:{port:02x}" for port in CONGESTED},
            "meps": MEPS,
        },
    },
    "traffic": traffic,
})
