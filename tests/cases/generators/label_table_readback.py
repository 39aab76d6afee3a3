#!/usr/bin/env python3
# =============================================================================
# label_table_readback.py : generates the flow entry and rule read-back case
# =============================================================================

from case_json import write

VID, DMAC, MASK, GROUP = 0xABC, "fe:dc:ba:98:76:54", [0, 2, 5, 7], 90
LABELS, LABEL_TTL = [(0xFEDCB, 7), (0x89ABC, 5), (0xF1E2D, 6)], 0xE9

# every field set on port 5 (engine 1), other values on port 2 (engine 0)
RULE_5 = {"group": GROUP, "port": 5, "smac": "ce:9a:78:56:34:12", "dmac": "da:bc:9e:f1:23:46", "tci_b": "0xD789",
          "tci_a": "0xB456", "label_count": 3, "tpid_a": 1, "push_count": 2, "translate_tpid": 1, "translate": 1,
          "pop_count": 2, "ttl_dec": 1, "set_smac": 1, "set_dmac": 1, "label_ttl_copy": 1, "label_multicast": 1,
          "label_refuse": 1}
RULE_2 = {"group": GROUP, "port": 2, "smac": "31:65:87:a9:cb:ed", "dmac": "24:43:61:0e:dc:b9", "tci_b": "0x2876",
          "tci_a": "0x4BA9", "label_count": 1, "push_count": 1, "pop_count": 1}

FLOW = {"vid": VID, "dmac": DMAC, "mask": MASK, "group": GROUP,
        "labels": [{"value": f"0x{value:05X}", "tc": tc} for value, tc in LABELS], "label_ttl": LABEL_TTL}


def flow_set(vid, mac):
    key = (vid << 48) | int(mac.replace(":", ""), 16)
    index = 0
    for i in range(8):
        index ^= (key >> 8 * i) & 0xFF
    return index


# -----------------------------------------------------------------------------
# Data words as Pins, Host Interface, Registers (section 3.1) lays them out
# -----------------------------------------------------------------------------
def flow_words():
    address = int(DMAC.replace(":", ""), 16)
    words = [address & 0xFFFFFFFF, (address >> 32) | (VID << 16) | (1 << 31),
             sum(1 << port for port in MASK) | (GROUP << 8), 0, 0]
    words += [value | (tc << 20) for value, tc in LABELS]
    words[5] |= LABEL_TTL << 24
    return words


# bits that a flow entry leaves unused in each word
FLOW_UNUSED = [0x00000000, 0x70000000, 0xFFFF8000, 0xFFFFFFFF, 0xFFFFFFFF, 0x00800000, 0xFF800000, 0xFF800000]

# rule bits of the specification, section 3.5, as (lsb, width)
RULE_LAYOUT = {
    "smac":           (0, 48),
    "dmac":           (48, 48),
    "tci_b":          (96, 16),
    "tci_a":          (112, 16),
    "label_count":    (128, 2),
    "tpid_a":         (130, 1),
    "push_count":     (131, 2),
    "translate_tpid": (133, 1),
    "translate":      (134, 1),
    "pop_count":      (135, 2),
    "ttl_dec":        (137, 1),
    "set_smac":       (138, 1),
    "set_dmac":       (139, 1),
    "label_ttl_copy": (140, 1),
    "label_multicast": (141, 1),
    "label_refuse":   (142, 1),
}


def rule_words(rule):
    bits = 0
    for name, (lsb, width) in RULE_LAYOUT.items():
        value = rule.get(name, 0)
        value = int(value.replace(":", ""), 16) if isinstance(value, str) else value
        assert value < 1 << width
        bits |= value << lsb
    return [(bits >> (32 * k)) & 0xFFFFFFFF for k in range(5)]


# DATA4[31:16] lies above rule bit 143
RULE_UNUSED = [0, 0, 0, 0, 0xFFFF0000]


def data_writes(words):
    return [{"write": {"addr": f"0x{0x0310 + 4 * k:04X}", "value": f"0x{word:08X}"}} for k, word in enumerate(words)]


def data_reads(prefix, words):
    return [{"rd": {"addr": f"0x{0x0310 + 4 * k:04X}", "label": f"{prefix}.data{k}", "expect": f"0x{word:08X}"}}
            for k, word in enumerate(words)]


def register_reads(prefix, table, index):
    return [{"rd": {"addr": "0x0300", "label": f"{prefix}.addr", "expect": f"0x{(table << 28) | index:08X}"}},
            {"rd": {"addr": "0x0304", "label": f"{prefix}.cmd", "expect": 0}}]


def frame(**builder):
    return {"frame": dict({"port": 1, "len": 100, "eth": {"dst": DMAC}}, **builder)}


FLOW_INDEX = flow_set(VID, DMAC) * 4
staged_flow = [word | unused for word, unused in zip(flow_words(), FLOW_UNUSED)]
staged_rules = {rule["port"]: [word | unused for word, unused in zip(rule_words(rule), RULE_UNUSED)]
                for rule in (RULE_5, RULE_2)}

traffic = [
    # flow entry with every unused bit set
    *data_writes(staged_flow),
    *data_reads("staged_flow", staged_flow),
    {"table": {"flow": FLOW, "words": []}},

    # rules over the flow's DATA5 to DATA7
    *data_writes(staged_rules[5][:5]),
    {"table": {"rule": RULE_5, "words": []}},
    *data_writes(staged_rules[2][:5]),
    {"table": {"rule": RULE_2, "words": []}},

    # read-backs, each over the other's words
    {"table": {"read": {"flow": {"vid": VID, "dmac": DMAC}}}},
    *register_reads("flow", 0, FLOW_INDEX),
    *data_reads("flow", flow_words()),
    {"table": {"read": {"rule": {"group": GROUP, "port": 5}}}},
    *register_reads("rule_5", 1, GROUP * 8 + 5),
    *data_reads("rule_5", rule_words(RULE_5) + [0, 0, 0]),
    {"table": {"read": {"flow": {"vid": VID, "dmac": DMAC}}}},
    *data_reads("flow_again", flow_words()),
    {"table": {"read": {"rule": {"group": GROUP, "port": 2}}}},
    *register_reads("rule_2", 1, GROUP * 8 + 2),
    *data_reads("rule_2", rule_words(RULE_2) + [0, 0, 0]),

    # the entries read back forward as written
    {"ipg": {"port": 1, "bytes": 120}},
    frame(ipv4={"ttl": 64}),
    frame(len=140, ipv4={"ttl": 2}),
    frame(len=64, arp={"op": 2}),
]

write({
    "name": "label_table_readback",
    "description": "A flow entry with three labels and rules with every field set are written with every unused data "
                   "bit set, and read back through the table registers. Each of TBL_DATA0 to TBL_DATA7 reads what was "
                   "written, unused bits and the words that a rule does not hold read 0, and frames on the flow "
                   "leave as the entry and rules give.",
    "tags": ["short", "mpls", "host"],
    "config": {"ports": {"1": {"vid": f"0x{VID:03X}"}}},
    "traffic": traffic,
})
