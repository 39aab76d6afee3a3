#!/usr/bin/env python3
# =============================================================================
# label_stack_unwritten.py : generates the stale stack word case
# =============================================================================

from case_json import write

GROUP, MASK = 20, [2, 5]


def flow_set(vid, mac):
    key = (vid << 48) | int(mac.replace(":", ""), 16)
    index = 0
    for i in range(8):
        index ^= (key >> 8 * i) & 0xFF
    return index


WRITTEN, AFTER_WRITE = "02:00:00:00:a1:01", "02:00:00:00:a1:02"
LABELLED_2, AFTER_RULE_READ = "02:00:00:00:a1:03", "02:00:00:00:a1:04"
LABELLED_3, READ, AFTER_FLOW_READ = "02:00:00:00:a1:05", "02:00:00:00:a1:07", "02:00:00:00:a1:06"
FLOWS = (WRITTEN, AFTER_WRITE, LABELLED_2, AFTER_RULE_READ, LABELLED_3, READ, AFTER_FLOW_READ)
assert len({flow_set(1, dmac) for dmac in FLOWS}) == len(FLOWS)


def stack(labels, ttl):
    return {"labels": [{"value": f"0x{value:05X}", "tc": tc} for value, tc in labels], "label_ttl": ttl}


CONFIGURED = stack([(0x1A001, 1), (0x1A002, 2), (0x1A003, 3)], 17)
STACK_1 = stack([(0xFA5C3, 5), (0x8E71D, 6), (0xC0DE9, 7)], 0xB3)
STACK_2 = stack([(0xD1234, 3), (0xE5678, 4), (0xF9ABC, 2)], 0x9D)
STACK_3 = stack([(0xA0A0A, 1), (0xB0B0B, 6), (0x90909, 4)], 0x5E)
STACK_READ = stack([(0xEDCBA, 7), (0x98765, 1), (0xFFFFF, 5)], 0xFE)
NO_STACK = stack([], 0)

RULE_2 = {"group": GROUP, "port": 2, "label_count": 3}
RULE_5 = {"group": GROUP, "port": 5, "set_smac": 1, "smac": "0a:00:00:00:14:05", "set_dmac": 1,
          "dmac": "0a:00:00:00:14:55", "push_count": 1, "tci_a": "0x2A05", "label_count": 2, "label_multicast": 1}


def flow(dmac, labels=None):
    return dict({"vid": 1, "dmac": dmac, "mask": MASK, "group": GROUP}, **(labels or {}))


# -----------------------------------------------------------------------------
# Data words as Pins, Host Interface, Registers (section 3.1) lays them out
# -----------------------------------------------------------------------------
def flow_words(dmac, labels):
    address = int(dmac.replace(":", ""), 16)
    port_mask = sum(1 << port for port in MASK)
    words = [address & 0xFFFFFFFF, (address >> 32) | (1 << 16) | (1 << 31), port_mask | (GROUP << 8), 0, 0]
    pushed = [(int(label["value"], 16), label["tc"]) for label in labels["labels"]]
    pushed += [(0, 0)] * (3 - len(pushed))
    words += [value | (tc << 20) for value, tc in pushed]
    words[5] |= labels["label_ttl"] << 24
    return words


RULE_LAYOUT = {"smac": (0, 48), "dmac": (48, 48), "tci_b": (96, 16), "tci_a": (112, 16), "label_count": (128, 2),
               "push_count": (131, 2), "set_smac": (138, 1), "set_dmac": (139, 1), "label_multicast": (141, 1)}


def rule_words(rule):
    bits = 0
    for name, (lsb, width) in RULE_LAYOUT.items():
        value = rule.get(name, 0)
        value = int(value.replace(":", ""), 16) if isinstance(value, str) else value
        assert value < 1 << width
        bits |= value << lsb
    return [(bits >> (32 * k)) & 0xFFFFFFFF for k in range(5)] + [0, 0, 0]


def data_reads(prefix, words):
    return [{"rd": {"addr": f"0x{0x0310 + 4 * k:04X}", "label": f"{prefix}.data{k}", "expect": f"0x{word:08X}"}}
            for k, word in enumerate(words)]


def stale(words, kept):
    """Data words after DATA0 to DATA2 of words are written over kept."""
    return words[:3] + kept[3:]


def frames(dmac, count, ttl, seed):
    return {"frame": {"port": 0, "repeat": count, "len": {"min": 64, "max": 200}, "seed": seed, "eth": {"dst": dmac},
                      "ipv4": {"ttl": ttl}}}


def read_flow(dmac):
    return {"table": {"read": {"flow": {"vid": 1, "dmac": dmac}}}}


def written_alone(dmac):
    return {"table": {"flow": flow(dmac), "words": [0, 1, 2]}}


traffic = [
    {"ipg": {"port": 0, "bytes": 120}},
    frames(WRITTEN, 2, 40, 1),
    {"idle": 20000},

    # after a labelled entry is written
    {"table": {"flow": flow(WRITTEN, STACK_1)}},
    written_alone(AFTER_WRITE),
    *data_reads("after_write", stale(flow_words(AFTER_WRITE, NO_STACK), flow_words(WRITTEN, STACK_1))),
    frames(WRITTEN, 3, 41, 2),
    frames(AFTER_WRITE, 3, 42, 3),
    {"idle": 20000},
    read_flow(AFTER_WRITE),
    *data_reads("entry_1", flow_words(AFTER_WRITE, STACK_1)),

    # a rule read between the labelled entry and the next
    {"table": {"flow": flow(LABELLED_2, STACK_2)}},
    {"table": {"read": {"rule": {"group": GROUP, "port": 5}}}},
    *data_reads("rule_read", rule_words(RULE_5)),
    written_alone(AFTER_RULE_READ),
    *data_reads("after_rule_read", stale(flow_words(AFTER_RULE_READ, NO_STACK), rule_words(RULE_5))),
    frames(LABELLED_2, 2, 43, 4),
    frames(AFTER_RULE_READ, 3, 44, 5),
    {"idle": 20000},
    read_flow(AFTER_RULE_READ),
    *data_reads("entry_2", flow_words(AFTER_RULE_READ, NO_STACK)),

    # a flow-entry read between the labelled entry and the next
    {"table": {"flow": flow(LABELLED_3, STACK_3)}},
    read_flow(READ),
    *data_reads("flow_read", flow_words(READ, STACK_READ)),
    written_alone(AFTER_FLOW_READ),
    *data_reads("after_flow_read", stale(flow_words(AFTER_FLOW_READ, NO_STACK), flow_words(READ, STACK_READ))),
    frames(LABELLED_3, 2, 45, 6),
    frames(READ, 2, 46, 7),
    frames(AFTER_FLOW_READ, 3, 47, 8),
    {"idle": 20000},
    read_flow(AFTER_FLOW_READ),
    *data_reads("entry_3", flow_words(AFTER_FLOW_READ, STACK_READ)),
]

write({
    "name": "label_stack_unwritten",
    "description": "Flow entries written through TBL_DATA0 to TBL_DATA2 alone take the stack that TBL_DATA5 to "
                   "TBL_DATA7 hold: that of a labelled entry written just before, none after a rule read, and that of "
                   "the entry read after a flow-entry read. Their frames carry those stacks under label rules, and the "
                   "data words and the entries read back show them.",
    "tags": ["short", "mpls", "host"],
    "config": {"flows": [flow(WRITTEN, CONFIGURED), flow(READ, STACK_READ)], "rules": [RULE_2, RULE_5]},
    "traffic": traffic,
})
