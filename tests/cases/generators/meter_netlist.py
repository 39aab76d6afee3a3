#!/usr/bin/env python3
# =============================================================================
# meter_netlist.py : generates the timing-free meter case for the netlist
# =============================================================================

from case_json import write

MISS = "02:00:00:00:99:99"

# CIR = EIR = 0, so a refill adds nothing and each meter's colors follow the
# order of its one ingress port: green while C lasts, then yellow while E
# lasts, then red. Port p uses meter 110 + p and sends to port p + 1.
PROFILES = [
    {"cbs": 3000, "ebs": 2000, "cf": 0, "cm": 0},
    {"cbs": 2000, "ebs": 3000, "cf": 1, "cm": 0},
    {"cbs": 4000, "ebs": 0, "cf": 0, "cm": 1},
    {"cbs": 1600, "ebs": 1600, "cf": 1, "cm": 1},
    {"cbs": 0, "ebs": 5000, "cf": 0, "cm": 0},
    {"cbs": 5000, "ebs": 5000, "cf": 0, "cm": 1},
    {"cbs": 2500, "ebs": 2500, "cf": 0, "cm": 0},
    {"cbs": 1526, "ebs": 1526, "cf": 1, "cm": 0},
]
LENGTHS = [64, 1526, 200, 700, 128, 1000, 64, 400, 1200, 90]


def meter(port):
    return 110 + port


# Ports 0 to 3 hit flows and ports 4 to 7 send misses that PORT_METER meters
# and their flood masks send on. The four flows share one set, so that the
# table writes stay few.
FLOW_PORTS, MISS_PORTS = range(4), range(4, 8)


def dmac(port):
    return f"02:00:00:00:{port:02x}:{port ^ 0x10:02x}"


def destination(port):
    return dmac((port + 1) % 8) if port in FLOW_PORTS else MISS


def flow_set(vid, mac):
    key = (vid << 48) | int(mac.replace(":", ""), 16)
    index = 0
    for shift in range(0, 64, 8):
        index ^= (key >> shift) & 0xFF
    return index


assert len({flow_set(1, dmac((port + 1) % 8)) for port in FLOW_PORTS}) == 1


# Odd ports push a tag with DEI 1, which a green copy clears; even ports
# mark the received tag. Port 6 leaves DEI as received.
def rule(port):
    entry = {"group": 0, "port": port, "dei_mark": int(port != 6)}
    if port % 2:
        entry.update(push_count=1, tci_a=f"0x{0x1000 | 0x200 | port:04X}")
    return entry


traffic = []
for number, length in enumerate(LENGTHS):
    for port in range(8):
        dei = (number + port) % 2 if PROFILES[port]["cm"] else number % 2
        traffic.append({"frame": {"port": port, "len": length, "eth": {"dst": destination(port)},
                                  "vlan": [{"vid": 1, "pcp": port, "dei": dei}]}})
traffic.append({"idle": 20000})

write({
    "name": "meter_netlist",
    "description": "Short metered case for the synthesized netlist. Each port has its own meter with CIR = EIR = "
                   "0 and a mix of bucket sizes, CF and CM, so its colors follow the frame order of that port alone "
                   "and no timing moves them. Tagged frames of ten lengths from 64 to 1,526 bytes on all eight "
                   "ports go green, yellow and red, and dei_mark on seven egress ports, four of them pushing a tag, "
                   "shows each copy's color. Ports 0 to 3 are metered by their flows and ports 4 to 7 by PORT_METER.",
    "tags": ["meter", "meter-short", "netlist"],
    "config": {
        "meters": [dict({"index": meter(port), "cir_inc": 0, "eir_inc": 0}, **profile)
                   for port, profile in enumerate(PROFILES)],
        "ports": {str(port): {"port_meter": {"index": meter(port)}, "flood_mask": [(port + 1) % 8]}
                  for port in MISS_PORTS},
        "flows": [{"vid": 1, "dmac": dmac((port + 1) % 8), "mask": [(port + 1) % 8], "meter": {"index": meter(port)}}
                  for port in FLOW_PORTS],
        "rules": [rule(port) for port in range(8)],
    },
    "traffic": traffic,
})
