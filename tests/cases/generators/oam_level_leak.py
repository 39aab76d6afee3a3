#!/usr/bin/env python3
# =============================================================================
# oam_level_leak.py : generates the case of CFM filtered at a MEP's port
# =============================================================================

from case_json import write

VID = 100
CFM_FILTERED = 28
UNICAST = "02:00:00:00:14:07"

# A level-4 MEP on port 7 and a level-6 MEP on port 5, both on VID 100, with
# no MEP on port 1, where the customer's CFM frames enter
MEPS = [{"index": 0, "port": 7, "vid": VID, "mel": 4, "mepid": 7, "interval": 1, "maid": {"icc": "JVLLEAK000007"}},
        {"index": 1, "port": 5, "vid": VID, "mel": 6, "mepid": 5, "interval": 1, "maid": {"icc": "JVLLEAK000005"}}]
LEVELS = {7: 4, 5: 6}


def cfm(level, opcode, vlan, dst=None):
    eth = {"src": f"02:00:00:00:14:{16 * opcode + level:02x}"}
    if dst:
        eth["dst"] = dst
    body = f"0000{level:02x}00"
    return {"frame": {"port": 1, "eth": eth, "vlan": vlan,
                      "cfm": {"mel": level, "opcode": opcode, "flags": 0, "first_tlv": 4, "body": body}}}


def ccm(level, vlan):
    return {"frame": {"port": 1, "eth": {"src": f"02:00:00:00:14:{level:02x}"}, "vlan": vlan,
                      "ccm": {"mel": level, "mepid": 300 + level, "maid": {"icc": "JVLCUSTOMER01"}, "seq": level}}}


C_TAG = [{"vid": VID}]
S_TAG = [{"tpid": "0x88A8", "vid": VID}]
TWO_TAGS = [{"tpid": "0x88A8", "vid": VID}, {"vid": 7}]

# frames of VID 100 into port 1, with the level each carries
sent = []
for level in range(8):
    sent += [(level, ccm(level, C_TAG)), (level, cfm(level, 3, C_TAG)), (level, cfm(level, 5, C_TAG))]
sent += [(3, ccm(3, S_TAG)), (5, ccm(5, S_TAG)), (4, cfm(4, 3, TWO_TAGS)), (6, cfm(6, 3, TWO_TAGS))]
# a flow hit to port 7 alone is filtered as a flood copy is
sent += [(2, cfm(2, 3, C_TAG, dst=UNICAST)), (5, cfm(5, 3, C_TAG, dst=UNICAST))]

# Frames that no MEP refuses: untagged, another VID, and a copy whose rule
# translates VID 300 onto VID 100 at port 7, which the trap stage does not see
others = [ccm(0, []), ccm(0, [{"vid": 200}]), cfm(1, 3, [{"vid": 300}], dst="02:00:00:00:14:30")]


def filtered(port):
    flood = sum(1 for level, step in sent if level <= LEVELS[port] and "dst" not in step["frame"]["eth"])
    unicast = sum(1 for level, step in sent if level <= LEVELS[port] and "dst" in step["frame"]["eth"])
    return flood + (unicast if port == 7 else 0)


traffic = []
for _, step in sent:
    traffic += [step, {"wait": 3000}]
traffic += [step for item in others for step in (item, {"wait": 3000})]
traffic += [{"idle": 20000}]
traffic += [{"rd": {"addr": f"0x{0x1000 + 0x80 * port + 4 * CFM_FILTERED:04X}", "label": f"filtered{port}",
                    "expect": f"0x{filtered(port) if port in LEVELS else 0:08X}"}} for port in range(8)]

write({
    "name": "oam_level_leak",
    "description": "CFM frames at levels 0 to 7 into port 1 on VID 100, under a C-tag, an S-tag and two tags, are "
                   "refused at port 7 (a level-4 MEP) up to level 4 and at port 5 (a level-6 MEP) up to level 6, "
                   "counted in CFM_FILTERED, and forwarded byte for byte everywhere else. Untagged frames, another "
                   "VID and a copy whose rule translates it onto VID 100 pass.",
    "tags": ["oam", "oam-short"],
    "config": {
        "flows": [{"vid": VID, "dmac": UNICAST, "mask": [7]},
                  {"vid": 300, "dmac": "02:00:00:00:14:30", "mask": [7], "group": 3}],
        "rules": [{"group": 3, "port": 7, "translate": 1, "tci_a": VID}],
        "oam": {
            "mac": {"5": "02:00:00:00:14:05", "7": "02:00:00:00:14:07"},
            "meps": MEPS,
        },
    },
    "traffic": traffic,
})
