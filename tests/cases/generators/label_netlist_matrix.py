#!/usr/bin/env python3
# =============================================================================
# label_netlist_matrix.py : generates the largest-header case for the netlist
# =============================================================================

from case_json import write

# Complementary stacks, so every label bit leaves as 0 and as 1 on every port
FLOW_A, FLOW_B = "02:00:00:00:46:00", "02:00:00:00:46:01"
flows = [
    {"vid": 1, "dmac": FLOW_A, "mask": [0, 1, 2, 3, 4, 5, 6, 7], "group": 1,
     "labels": [{"value": "0xFFFFF", "tc": 7}, {"value": "0x00000", "tc": 0}, {"value": "0xA5A5A", "tc": 5}],
     "label_ttl": 255},
    {"vid": 1, "dmac": FLOW_B, "mask": [0, 1, 2, 3, 4, 5, 6, 7], "group": 1,
     "labels": [{"value": "0x00000", "tc": 0}, {"value": "0xFFFFF", "tc": 7}, {"value": "0x5A5A5", "tc": 2}],
     "label_ttl": 0},
]

# Every rule leaves two tags, three labels and the TTL edit, so H' = 46 on
# every port. Even ports replace the received tags, odd ports keep them and
# push up to two.
rules = []
for port in range(8):
    rule = {"group": 1, "port": port, "ttl_dec": 1, "label_count": 3, "push_count": 2,
            "tci_a": f"0x{(port << 13) | 0x460 | port:04X}", "tci_b": f"0x{0x1460 | port:04X}"}
    if port % 2 == 0:
        rule["pop_count"] = 2
        if port >= 4:
            rule["tpid_a"] = 1
    else:
        rule["label_ttl_copy"] = 1
    if (port // 2) % 2:
        rule["label_multicast"] = 1
    rules.append(rule)

VLANS = {0: [], 1: [{"vid": 1, "pcp": 3}], 2: [{"tpid": "0x88a8", "vid": 1, "pcp": 5}, {"vid": 2, "pcp": 0}]}
TTLS = [2, 3, 64, 128, 255]


def length(tags, lane):
    """Length with FCS whose last byte lies in this lane of the second cell, in beat (lane + tags) mod 4."""
    beat = (lane + tags) % 4
    return 64 + 16 * beat + lane + 1 + 4


# 0, 1 and 2 received tags give H = 26, 30 and 34 under the TTL edit
ORIGINAL = {tags: 14 + 4 * tags + 12 for tags in VLANS}
covered = {}
traffic = [{"ipg": {"ports": [0, 4], "bytes": 40}}]
for ingress in (0, 4):
    for tags in VLANS:
        for lane in range(16):
            serial = 16 * tags + lane
            dmac = FLOW_A if (serial + ingress // 4) % 2 == 0 else FLOW_B
            frame_length = length(tags, lane)
            step = {"port": ingress, "len": frame_length, "eth": {"dst": dmac}}
            if tags:
                step["vlan"] = VLANS[tags]
            step["ipv4"] = {"ttl": TTLS[serial % len(TTLS)]}
            traffic.append({"frame": step})
            for egress in range(8):
                if egress != ingress:
                    covered.setdefault((egress, ORIGINAL[tags]), set()).add((frame_length - 5) % 16)
    traffic.append({"wait": 2000})

# every port, every original header length, every lane of the last byte
assert all(covered.get((egress, h), set()) == set(range(16)) for egress in range(8) for h in ORIGINAL.values())
assert {h % 16 for h in ORIGINAL.values()} == {10, 14, 2}

write({
    "name": "label_netlist_matrix",
    "description": "Short case for the synthesized netlist with the largest new header, H' = 46 (two tags out, three "
                   "labels and the TTL edit), on every egress port and both edit engines. The 46 header bytes fill "
                   "headroom beats 1 to 3 from lane 2, so every header beat and lane is written on every copy. "
                   "Frames with 0, 1 and 2 tags start the payload at lanes 10, 14 and 2, each with its last byte in "
                   "all 16 lanes and all four beats of the second cell, and two flows with complementary stacks set "
                   "every label bit both ways.",
    "tags": ["short", "mpls", "edit", "splice"],
    "config": {"flows": flows, "rules": rules},
    "traffic": traffic,
})
