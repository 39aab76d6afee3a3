#!/usr/bin/env python3
# =============================================================================
# oam_trap_classes.py : generates the slow protocol and LLDP trap case
# =============================================================================

from case_json import write

TRAP_CFG = 0x0508
SLOW_BIT, LLDP_BIT = 1, 2
SLOW = {"dst": "01:80:c2:00:00:02", "type": "0x8809"}
LLDP = {"dst": "01:80:c2:00:00:0e", "type": "0x88CC"}
LLDP_NON_TPMR = {"dst": "01:80:c2:00:00:03", "type": "0x88CC"}

# TRAP_CFG of ports 0 to 3 in the first and second halves; ports 4 to 7 trap nothing
FIRST = {0: SLOW_BIT, 1: LLDP_BIT, 2: SLOW_BIT | LLDP_BIT, 3: 0}
SECOND = {0: 0, 1: LLDP_BIT, 2: SLOW_BIT | LLDP_BIT, 3: SLOW_BIT | LLDP_BIT}


def frames(port, serial):
    """The same set from each port: untagged frames, then tagged look-alikes that are never trapped."""
    lacp = "01010114" + f"{port:02x}" * 4
    oam = "030050" + f"{serial:02x}"
    lldp = "020704" + f"0200000013{port:02x}"
    return [
        {"frame": {"port": port, "len": 124, "eth": SLOW, "payload": lacp}},
        {"frame": {"port": port, "len": 64, "eth": SLOW, "payload": oam}},
        {"frame": {"port": port, "len": 90, "eth": LLDP, "payload": lldp}},
        {"frame": {"port": port, "len": 72, "eth": LLDP_NON_TPMR, "payload": lldp}},
        {"frame": {"port": port, "len": 96, "eth": LLDP, "vlan": [{"vid": 1}], "payload": lldp}},
        {"frame": {"port": port, "len": 96, "eth": LLDP, "vlan": [{"vid": 0, "pcp": 7}], "payload": lldp}},
        {"frame": {"port": port, "len": 128, "eth": SLOW, "vlan": [{"tpid": "0x88A8", "vid": 1}], "payload": lacp}},
        {"frame": {"port": port, "len": 100, "eth": LLDP, "vlan": [{"tpid": "0x88A8", "vid": 1}, {"vid": 5}],
                   "payload": lldp}},
        {"frame": {"port": port, "len": 80, "eth": SLOW, "vlan": [{"tpid": "0x9100", "vid": 1}], "payload": oam}},
    ]


def trapped(config):
    """Frames of each set that go to the host: two slow protocol frames and two LLDP frames."""
    return sum(2 * bool(bits & SLOW_BIT) + 2 * bool(bits & LLDP_BIT) for bits in config.values())


def half(config, label):
    steps = []
    for port in range(8):
        steps += frames(port, len(label) + port)
        steps.append({"wait": 15000})
    steps.append({"idle": 20000})
    steps.append({"rd": {"addr": "0x0608", "label": f"{label}.host_queue"}})
    steps.append({"rd": {"addr": "0x0618", "label": f"{label}.rx_count", "expect": "0x00000007"}})
    for k in range(trapped(config)):
        steps.append({"host_rx": {"label": f"{label}.rx{k}", "mode": "burst", "extra": 1}})
    steps.append({"host_rx": {"label": f"{label}.empty", "mode": "burst"}})
    return steps


traffic = [
    *[{"rd": {"addr": f"0x{TRAP_CFG + 0x20 * port:04X}", "label": f"first.trap{port}",
              "expect": f"0x{FIRST.get(port, 0):08X}"}} for port in range(8)],
    *half(FIRST, "first"),
    *[{"write": {"addr": f"0x{TRAP_CFG + 0x20 * port:04X}", "value": f"0x{bits:X}"}}
      for port, bits in SECOND.items() if bits != FIRST[port]],
    *[{"rd": {"addr": f"0x{TRAP_CFG + 0x20 * port:04X}", "label": f"second.trap{port}",
              "expect": f"0x{SECOND.get(port, 0):08X}"}} for port in range(4)],
    {"idle": 20000},
    *half(SECOND, "second"),
]

write({
    "name": "oam_trap_classes",
    "description": "Untagged slow protocol (LACP, link OAM) and LLDP frames (nearest-bridge and non-TPMR addresses) "
                   "into every port are trapped only where the TRAP_CFG bit of their class is set, before and after "
                   "TRAP_CFG is rewritten, and read by the host with their class and port. The same frames behind a "
                   "C-tag, a priority tag, an S-tag, two tags or a 0x9100 tag are forwarded byte for byte.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {"trap": {str(port): [name for name, bit in (("slow", SLOW_BIT), ("lldp", LLDP_BIT)) if bits & bit]
                         for port, bits in FIRST.items() if bits}},
    },
    "traffic": traffic,
})
