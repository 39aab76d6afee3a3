#!/usr/bin/env python3
# =============================================================================
# rule_race_vectors.py : frames, rules and expected copies for table races
# =============================================================================
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.edit import edit, egress_bytes, ipv4_checksum, label_push, label_refused, rule_fields  # noqa: E402
from model.packet import build, parse  # noqa: E402
from model.tables import flow_encode, flow_set, label_stack, rule_encode  # noqa: E402

FRAME_BYTES = 128
EGRESS_BYTES = 176
INGRESS = 7
DMAC = 0x020000AA0001
VID = 1                    # PORT_CFG default VID, and the outer VID of tagged frames
GROUP = 5
OTHER_GROUP = 99

# -----------------------------------------------------------------------------
# Frames, all on one flow key
# -----------------------------------------------------------------------------
ETH = {"dst": "02:00:00:aa:00:01"}
TAG = [{"vid": VID, "pcp": 3}]
FRAMES = [
    ("ipv4_ttl64",     {"eth": ETH, "ipv4": {"ttl": 64}, "len": 94}),
    ("ipv4_ttl1",      {"eth": ETH, "ipv4": {"ttl": 1}, "len": 80}),
    ("ipv4_tag_ttl0",  {"eth": ETH, "vlan": TAG, "ipv4": {"ttl": 0}, "len": 84}),
    ("arp",            {"eth": ETH, "arp": {"op": 2}, "len": 64}),
    ("mpls",           {"eth": ETH, "mpls": [{"value": 1000, "tc": 2, "ttl": 33}], "len": 88}),
    ("ipv4_tag_ttl2",  {"eth": ETH, "vlan": TAG, "ipv4": {"ttl": 2, "proto": 6}, "len": 100}),
    ("ipv6_two_tags",  {"eth": ETH, "vlan": [{"tpid": 0x88A8, "vid": VID}, {"vid": 5}], "ipv6": {}, "len": 120}),
    ("three_tags",     {"eth": ETH, "vlan": [{"vid": VID}, {"vid": 2}, {"vid": 3}], "ipv4": {"ttl": 9}, "len": 96}),
    ("mpls_two_tags",  {"eth": ETH, "vlan": [{"tpid": 0x88A8, "vid": VID}, {"vid": 7}],
                        "mpls": [{"value": 77, "s": 0, "ttl": 200}, {"value": 78, "ttl": 199}], "len": 110}),
    ("ipv4_two_tags",  {"eth": ETH, "vlan": [{"vid": VID}, {"vid": 9}], "ipv4": {"ttl": 255}, "len": 128}),
]

# -----------------------------------------------------------------------------
# Rules, each old and new pair differing in the fields that a copy shows
# -----------------------------------------------------------------------------
RULES = [
    ("plain",          {}),
    ("lab2",           {"label_count": 2, "set_dmac": 1, "dmac": 0x02AA00000002}),
    ("lab2_refuse",    {"label_count": 2, "label_refuse": 1, "set_dmac": 1, "dmac": 0x02BB00000002,
                        "push_count": 1, "tci_a": 0x2123}),
    ("lab1_refuse",    {"label_count": 1, "label_refuse": 1, "set_smac": 1, "smac": 0x02CC00000003}),
    ("lab1",           {"label_count": 1, "set_smac": 1, "smac": 0x02DD00000003}),
    ("mac_only",       {"set_dmac": 1, "dmac": 0x02EE00000004}),
    ("ttl_dec",        {"ttl_dec": 1, "set_dmac": 1, "dmac": 0x02FF00000004}),
    ("lab1_copy",      {"label_count": 1, "label_ttl_copy": 1, "set_dmac": 1, "dmac": 0x021100000005}),
    ("lab1_copy_ttl",  {"label_count": 1, "label_ttl_copy": 1, "ttl_dec": 1, "set_dmac": 1,
                        "dmac": 0x022200000005}),
    ("lab1_flow_ttl",  {"label_count": 1, "set_smac": 1, "smac": 0x023300000006}),
    ("lab3_multicast", {"label_count": 3, "label_multicast": 1, "pop_count": 1, "set_smac": 1,
                        "smac": 0x024400000006}),
    ("lab3_full",      {"label_count": 3, "label_ttl_copy": 1, "ttl_dec": 1, "push_count": 2, "tpid_a": 1,
                        "tci_a": 0x0064, "tci_b": 0x00C8}),
    ("refuse_no_labels", {"label_refuse": 1, "set_dmac": 1, "dmac": 0x025500000007}),
    ("lab2_translate", {"label_count": 2, "translate": 1, "translate_tpid": 1, "tci_a": 0x0ABC,
                        "label_refuse": 1}),
]

STACKS = [
    ("stack_a", label_stack([(100, 1), (200, 2), (300, 3)], ttl=50)),
    ("stack_b", label_stack([(0xFFFFF, 5), (2222, 6), (3333, 7)], ttl=60)),
]

frame_id = {name: k for k, (name, _) in enumerate(FRAMES)}
rule_id = {name: k for k, (name, _) in enumerate(RULES)}
stack_id = {name: k for k, (name, _) in enumerate(STACKS)}
frames = [build(spec, INGRESS, k + 1) for k, (_, spec) in enumerate(FRAMES)]
rule_values = [rule_encode(fields) for _, fields in RULES]
stacks = [stack for _, stack in STACKS]


def refusal(frame, rule, stack):
    """Admission reason for a copy of a flow hit: 0 admitted, 1 DROP_TTL, 2 DROP_NON_IP."""
    parsed = parse(frame)
    if rule_fields(rule)["ttl_dec"] and parsed["ipv4"] and parsed["ttl"] <= 1:
        return 1
    if label_refused(parsed, rule, stack):
        return 2
    return 0


# -----------------------------------------------------------------------------
# Rows of the concurrency table, restated on the expected bytes
# -----------------------------------------------------------------------------
def check_expectations():
    for f, frame in enumerate(frames):
        p = parse(frame)
        for r, value in enumerate(rule_values):
            for stack in stacks:
                header, original, new_length = edit(frame, value, stack)
                body = egress_bytes(frame, value, stack)
                fields = rule_fields(value)
                labels = label_push(p, value, stack)
                if not (p["ipv4"] or p["mpls"]):
                    # the engine never pushes on a frame that is neither IPv4 nor MPLS
                    assert labels == 0 and header[new_length - 2:] == frame[p["l2"] - 2:p["l2"]], (f, r)
                else:
                    assert labels == fields["label_count"], (f, r)
                    # the stack of the lookup, with the count of the rule
                    first = new_length - 4 * labels - (12 if original > p["l2"] else 0)
                    for k in range(labels):
                        word = int.from_bytes(header[first + 4 * k:first + 4 * k + 4], "big")
                        assert word >> 12 == stack["labels"][k][0] and (word >> 9) & 7 == stack["labels"][k][1]
                if p["ipv4"]:
                    ip_out = body[new_length - (12 if original > p["l2"] else 0):]
                    if fields["ttl_dec"] and p["ttl"] >= 2:
                        assert original == p["l2"] + 12
                        ip_new = body[new_length - 12:new_length] + frame[original:original + 8]
                        assert ip_new[8] == p["ttl"] - 1 and ipv4_checksum(ip_new) == int.from_bytes(ip_new[10:12], "big")
                    else:
                        # TTL 0 or 1, or no TTL edit: the IPv4 header leaves as received
                        assert original == p["l2"] and ip_out[:20] == frame[p["l2"]:p["l2"] + 20], (f, r)
                assert len(body) == len(frame) - original + new_length


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------
# Classes of a copy: rule class + 6 x stack class, then timing events
RULE_CLASS = {"OO": 0, "ON": 1, "NN": 2, "RO": 3, "RN": 4, "none": 5}
STACK_CLASS = {"none": 0, "old": 1, "new": 2}
ISSUE_WAITED, LOOKUP_WAITED, COMMIT_HELD, WRITE_BETWEEN = 18, 19, 20, 21

WRITE_WINDOW = (-4, 14)          # rule write cycle against the commit offer
FLOW_WINDOW = (0, 7)             # flow table access cycle against the lookup request


def scenario(name, frames_used, mask, old_rules, rule_op=None, flow=None, gap=16, way=0,
             group=GROUP, new_group=None, new_stack=None, old_stack="stack_a", events=()):
    """One scenario line and the classes that its sweep must reach for each frame."""
    rule_kind, rule_index, rule_new = 0, 0, 0
    if rule_op:
        rule_kind = {"write": 1, "read": 2}[rule_op[0]]
        rule_index = rule_op[1]
        rule_new = rule_id[rule_op[2]] if rule_op[0] == "write" else 0
    flow_kind = {None: 0, "write": 1, "read": 2}[flow]
    new_group = group if new_group is None else new_group
    new_stack = old_stack if new_stack is None else new_stack
    setup = sorted(old_rules.items())
    old_of = dict(setup)

    required = []
    for frame_name in frames_used:
        frame = frames[frame_id[frame_name]]
        bits = 0
        rule_classes = ["none"]
        target_used = rule_kind == 1 and rule_index // 8 in (group, new_group) and mask >> (rule_index % 8) & 1
        if target_used:
            old_rule = rule_values[rule_id[old_of[rule_index]]]
            new_rule = rule_values[rule_new]
            stack = stacks[stack_id[old_stack]]
            rule_classes = (["RO"] if refusal(frame, old_rule, stack) else ["OO", "ON"]) + \
                           (["RN"] if refusal(frame, new_rule, stack) else ["NN"])
        stack_classes = ["old", "new"] if flow_kind == 1 else ["none"]
        for s in stack_classes:
            for r in rule_classes:
                bits |= 1 << (RULE_CLASS[r] + 6 * STACK_CLASS[s])
        for event in events:
            bits |= 1 << event
        required.append((frame_id[frame_name], bits))

    fields = [name, INGRESS, gap, way, flow_set(VID, DMAC),
              group, mask, stack_id[old_stack], new_group, mask, stack_id[new_stack],
              flow_kind, FLOW_WINDOW[0], FLOW_WINDOW[1],
              rule_kind, rule_index, rule_new, WRITE_WINDOW[0], WRITE_WINDOW[1]]
    line = "S " + " ".join(str(v) for v in fields)
    line += f" {len(required)} " + " ".join(f"{f} {bits}" for f, bits in required)
    line += f" {len(setup)} " + " ".join(f"{index} {rule_id[r]}" for index, r in setup)
    return line


def index(group, port):
    return group * 8 + port


def scenarios():
    lines = []
    one = lambda port: 1 << port

    # refusal set after admission: a frame neither IPv4 nor MPLS goes without labels
    lines.append(scenario("refusal_set", ["arp", "ipv6_two_tags", "three_tags", "ipv4_ttl64", "mpls"],
                          one(1), {index(GROUP, 1): "lab2"},
                          ("write", index(GROUP, 1), "lab2_refuse"), events=[COMMIT_HELD]))
    lines.append(scenario("refusal_set_translate", ["arp", "ipv4_two_tags", "mpls_two_tags"],
                          one(6), {index(GROUP, 6): "lab1"},
                          ("write", index(GROUP, 6), "lab2_translate"), events=[COMMIT_HELD]))

    # refusal needs a label count
    lines.append(scenario("refusal_without_labels", ["arp", "ipv4_ttl64"], one(6),
                          {index(GROUP, 6): "plain"},
                          ("write", index(GROUP, 6), "refuse_no_labels"), events=[COMMIT_HELD]))

    # refusal cleared after admission: a refused copy stays refused
    lines.append(scenario("refusal_cleared", ["arp", "ipv6_two_tags", "ipv4_ttl64", "mpls_two_tags"],
                          one(1), {index(GROUP, 1): "lab1_refuse"},
                          ("write", index(GROUP, 1), "lab1"), events=[COMMIT_HELD]))

    # TTL edit set and cleared between admission and edit
    ttl_frames = ["ipv4_ttl64", "ipv4_tag_ttl2", "ipv4_ttl1", "ipv4_tag_ttl0", "arp"]
    lines.append(scenario("ttl_edit_set", ttl_frames, one(2), {index(GROUP, 2): "mac_only"},
                          ("write", index(GROUP, 2), "ttl_dec"), events=[COMMIT_HELD]))
    lines.append(scenario("ttl_edit_cleared", ttl_frames, one(2), {index(GROUP, 2): "ttl_dec"},
                          ("write", index(GROUP, 2), "mac_only"), events=[COMMIT_HELD]))
    lines.append(scenario("ttl_edit_set_label_copy", ["ipv4_ttl64", "ipv4_ttl1", "ipv4_tag_ttl0", "mpls"],
                          one(5), {index(GROUP, 5): "lab1_copy"},
                          ("write", index(GROUP, 5), "lab1_copy_ttl"), events=[COMMIT_HELD]))

    # stack from the lookup, label count from the edit
    lines.append(scenario("count_1_to_3_stack", ["ipv4_ttl64", "mpls", "ipv4_tag_ttl2"], one(0),
                          {index(GROUP, 0): "lab1_flow_ttl"}, ("write", index(GROUP, 0), "lab3_multicast"),
                          flow="write", gap=64, way=0, old_stack="stack_a", new_stack="stack_b",
                          events=[COMMIT_HELD]))
    lines.append(scenario("count_3_to_1_stack", ["ipv4_ttl64", "mpls_two_tags"], one(4),
                          {index(GROUP, 4): "lab3_full"}, ("write", index(GROUP, 4), "lab1_flow_ttl"),
                          flow="write", gap=64, way=2, old_stack="stack_b", new_stack="stack_a",
                          events=[COMMIT_HELD]))

    # new group and stack in one flow write
    lines.append(scenario("group_and_stack_switch", ["ipv4_ttl64", "mpls", "arp"], one(3) | one(4),
                          {index(20, 3): "lab1_flow_ttl", index(20, 4): "lab1_copy",
                           index(21, 3): "lab3_multicast", index(21, 4): "lab2_refuse"},
                          flow="write", way=1, group=20, new_group=21,
                          old_stack="stack_a", new_stack="stack_b"))
    lines.append(scenario("flow_way3_write", ["ipv4_tag_ttl2"], one(2),
                          {index(GROUP, 2): "lab2"}, flow="write", way=3,
                          old_stack="stack_a", new_stack="stack_b"))

    # copies of one frame issue in consecutive cycles
    copies = {index(GROUP, 0): "lab2", index(GROUP, 1): "mac_only", index(GROUP, 2): "lab1_copy",
              index(GROUP, 3): "lab1_flow_ttl", index(GROUP, 4): "plain", index(GROUP, 5): "lab1"}
    new_of = {0: "lab2_refuse", 1: "ttl_dec", 2: "lab1_copy_ttl", 3: "lab3_full", 4: "lab3_multicast",
              5: "lab1_refuse"}
    for port in range(6):
        lines.append(scenario(f"copies_write_port{port}", ["ipv4_ttl64", "ipv4_tag_ttl2", "arp", "ipv4_ttl1"],
                              0x3F, copies, ("write", index(GROUP, port), new_of[port]),
                              events=[COMMIT_HELD, WRITE_BETWEEN, ISSUE_WAITED]))

    # host accesses to other entries of the same resources
    lines.append(scenario("other_rule_same_side", ["ipv4_ttl64"], 0x0F, copies,
                          ("write", index(OTHER_GROUP, 1), "lab3_full"), events=[COMMIT_HELD, ISSUE_WAITED]))
    lines.append(scenario("other_rule_other_side", ["ipv4_ttl64"], 0x0F, copies,
                          ("write", index(OTHER_GROUP, 5), "lab3_full"), events=[COMMIT_HELD]))
    lines.append(scenario("rule_read_during_issue", ["ipv4_ttl64", "arp"], 0x0F, copies,
                          ("read", index(GROUP, 2)), events=[ISSUE_WAITED]))
    lines.append(scenario("flow_read_during_lookup", ["ipv4_ttl64"], 0x03, copies,
                          flow="read", way=2, events=[LOOKUP_WAITED]))
    return lines


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: rule_race_vectors.py OUTPUT")
    check_expectations()
    out = [f"K {VID} {DMAC:012x} {flow_set(VID, DMAC)}"]
    for f, frame in enumerate(frames):
        assert len(frame) <= FRAME_BYTES and not parse(frame)["multicast"]
        padded = frame + bytes(FRAME_BYTES - len(frame))
        out.append(f"F {f} {len(frame)} {padded[::-1].hex()}")
    for r, value in enumerate(rule_values):
        out.append(f"R {r} {value:036x}")
    for t, stack in enumerate(stacks):
        words = flow_encode(1, VID, DMAC, 0, 0, stack)[5:8]
        packed = stack["ttl"]
        for value, tc in reversed(stack["labels"]):
            packed = (packed << 23) | (tc << 20) | value
        out.append(f"T {t} {packed:020x} " + " ".join(f"{w:08x}" for w in words))
    for f, frame in enumerate(frames):
        for r, value in enumerate(rule_values):
            for t, stack in enumerate(stacks):
                body = egress_bytes(frame, value, stack)
                assert len(body) <= EGRESS_BYTES
                padded = body + bytes(EGRESS_BYTES - len(body))
                out.append(f"E {f} {r} {t} {refusal(frame, value, stack)} {len(body)} {padded[::-1].hex()}")
    out.extend(scenarios())
    out.append("X")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{len(frames)} frames, {len(rule_values)} rules, {len(stacks)} stacks, "
          f"{len(scenarios())} scenarios written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
