# =============================================================================
# test_table_data.py : data words kept between table commands
# =============================================================================
import json
from pathlib import Path

import pytest

from model.case import CaseError, load
from model.edit import egress_bytes
from model.packet import pad60
from model.switch import run_case
from model.tables import (TABLE_FLOW, TABLE_RULE, flow_encode, flow_set, label_stack, rule_decode, rule_encode,
                          rule_words)

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"

OLD = [{"value": "0x11111", "tc": 1}, {"value": "0x22222", "tc": 2}, {"value": "0x33333", "tc": 3}]
NEW = [{"value": "0xAAAAA", "tc": 5}, {"value": "0xBBBBB", "tc": 6}, {"value": "0xCCCCC", "tc": 7}]
FIRST = {"vid": 1, "dmac": "02:00:00:00:00:05", "mask": [2, 5], "group": 3, "labels": OLD, "label_ttl": 10}
SECOND = {"vid": 1, "dmac": "02:00:00:00:00:06", "mask": [2, 5], "group": 3}
RULES = [{"group": 3, "port": 2, "label_count": 3}, {"group": 3, "port": 5, "label_count": 2, "label_ttl_copy": 1}]
RULE_5 = {"group": 3, "port": 5, "set_smac": 1, "smac": "0a:00:00:00:00:05", "tci_a": "0xBEEF", "label_count": 2}


def run(tmp_path, traffic, flows=(FIRST,), rules=RULES, tags=("short", "mpls")):
    case = {"name": "data", "description": "data", "tags": list(tags),
            "config": {"flows": list(flows), "rules": list(rules)},
            "traffic": [{"ipg": {"port": 0, "bytes": 120}}] + traffic}
    path = tmp_path / "data.json"
    path.write_text(json.dumps(case))
    return run_case(load(str(path)))


def frames(dmac, count=2):
    return {"frame": {"port": 0, "repeat": count, "len": 100, "eth": {"dst": dmac}, "ipv4": {"ttl": 50}}}


def alone(flow=SECOND, words=(0, 1, 2)):
    return {"table": {"flow": flow, "words": list(words)}}


def stacks_of(model, dmac):
    """Stack of every copy to port 2 of the frames to dmac, taken back from the expected bytes."""
    found = []
    for step in model.case["steps"]:
        if step["op"] != "frame" or step["data"][:6] != bytes.fromhex(dmac.replace(":", "")):
            continue
        for stack in (label_stack(OLD, 10), label_stack(NEW, 20), label_stack()):
            want = pad60(egress_bytes(step["data"], {"label_count": 3}, stack)).hex()
            if any(copy["port"] == 2 and copy["hex"] == want for copy in model.copies):
                found.append(stack)
                break
        else:
            found.append(None)
    return found


def block(model, first, last):
    """Stimulus lines after the first line equal to first, up to the next line starting with last."""
    start = model.lines.index(first)
    end = next(k for k in range(start + 1, len(model.lines)) if model.lines[k].startswith(last))
    return model.lines[start:end]


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------
def test_words_left_out_are_not_written(tmp_path):
    model = run(tmp_path, [frames(FIRST["dmac"]), {"idle": 20000}, alone(), frames(SECOND["dmac"])])
    index = flow_set(1, 0x020000000006) * 4
    words = flow_encode(1, 1, 0x020000000006, 0b100100, 3)
    lines = block(model, f"cfg 0x0310 0x{words[0]:08X}", "frame")
    assert lines == [f"cfg 0x0310 0x{words[0]:08X}", f"cfg 0x0314 0x{words[1]:08X}", f"cfg 0x0318 0x{words[2]:08X}",
                     f"cfg 0x0300 0x{index:08X}", "cfg 0x0304 0x00000002", "poll 0x0304 0x80000000 0x00000000 100000"]


def test_read_step(tmp_path):
    model = run(tmp_path, [frames(FIRST["dmac"]), {"table": {"read": {"rule": {"group": 3, "port": 5}}}},
                           {"table": {"read": {"flow": {"dmac": FIRST["dmac"]}}}}])
    index = flow_set(1, 0x020000000005) * 4
    frame = max(k for k, line in enumerate(model.lines) if line.startswith("frame"))
    lines = model.lines[frame + 1:frame + 7]
    assert lines == [f"cfg 0x0300 0x{(TABLE_RULE << 28) | 29:08X}", "cfg 0x0304 0x00000001",
                     "poll 0x0304 0x80000000 0x00000000 100000",
                     f"cfg 0x0300 0x{(TABLE_FLOW << 28) | index:08X}", "cfg 0x0304 0x00000001",
                     "poll 0x0304 0x80000000 0x00000000 100000"]


def test_sets_and_groups_of_reads_written_at_start(tmp_path):
    model = run(tmp_path, [{"table": {"read": {"rule": {"group": 9, "port": 1}}}},
                           {"table": {"read": {"flow": {"dmac": "02:00:00:00:07:07"}}}}])
    prologue = model.lines[:model.lines.index("cfg 0x0304 0x00000001")]
    index = flow_set(1, 0x020000000707) * 4
    for way in range(4):
        assert f"cfg 0x0300 0x{index + way:08X}" in prologue
    for port in range(8):
        assert f"cfg 0x0300 0x{(1 << 28) | (9 * 8 + port):08X}" in prologue


@pytest.mark.parametrize("step", [
    {"flow": SECOND, "words": [3]},
    {"flow": SECOND, "words": [0, 0, 1]},
    {"flow": SECOND, "words": "0,1,2"},
    {"rule": RULE_5, "words": [5]},
    {"read": {"rule": {"group": 3, "port": 5}}, "words": [0]},
    {"read": {"rule": {"group": 3, "ports": [5]}}},
    {"read": {"rule": {"group": 3, "port": 5, "label_count": 1}}},
    {"read": {"flow": {"vid": 1}}},
    {"read": {"flow": {"dmac": FIRST["dmac"], "mask": [2]}}},
    {"read": {"flow": {"dmac": FIRST["dmac"]}, "rule": {"group": 3, "port": 5}}},
])
def test_bad_steps(tmp_path, step):
    with pytest.raises(CaseError):
        run(tmp_path, [{"table": step}])


# -----------------------------------------------------------------------------
# Stacks taken from the data words
# -----------------------------------------------------------------------------
def test_stack_left_by_a_write(tmp_path):
    traffic = [{"table": {"flow": dict(FIRST, labels=NEW, label_ttl=20)}}, alone(), frames(SECOND["dmac"])]
    model = run(tmp_path, traffic)
    assert stacks_of(model, SECOND["dmac"]) == [label_stack(NEW, 20)] * 2


def test_full_write_takes_no_stale_stack(tmp_path):
    traffic = [{"table": {"flow": dict(FIRST, labels=NEW, label_ttl=20)}}, {"table": {"flow": SECOND}},
               frames(SECOND["dmac"])]
    assert stacks_of(run(tmp_path, traffic), SECOND["dmac"]) == [label_stack()] * 2


def test_rule_read_leaves_no_stack(tmp_path):
    traffic = [{"table": {"flow": FIRST}}, {"table": {"read": {"rule": {"group": 3, "port": 2}}}}, alone(),
               frames(SECOND["dmac"])]
    assert stacks_of(run(tmp_path, traffic), SECOND["dmac"]) == [label_stack()] * 2


def test_rule_read_puts_the_rule_in_words_0_to_4(tmp_path):
    traffic = [{"table": {"flow": FIRST}}, {"table": {"read": {"rule": {"group": 3, "port": 5}}}}]
    model = run(tmp_path, traffic, rules=RULES[:1] + [RULE_5])
    fields = {key: value for key, value in RULE_5.items() if key not in ("group", "port")}
    assert model.table_data == rule_words(rule_encode(fields)) + [0, 0, 0]


def test_flow_read_loads_its_stack(tmp_path):
    other = dict(FIRST, dmac="02:00:00:00:00:07", labels=NEW, label_ttl=20)
    traffic = [{"table": {"flow": FIRST}}, {"table": {"read": {"flow": {"dmac": other["dmac"]}}}}, alone(),
               frames(SECOND["dmac"])]
    model = run(tmp_path, traffic, flows=(FIRST, other))
    assert stacks_of(model, SECOND["dmac"]) == [label_stack(NEW, 20)] * 2


def test_stack_after_a_flow_read_of_an_empty_way(tmp_path):
    traffic = [{"table": {"flow": FIRST}}, {"table": {"read": {"flow": {"dmac": FIRST["dmac"], "way": 3}}}},
               alone(), frames(SECOND["dmac"])]
    model = run(tmp_path, traffic)
    assert stacks_of(model, SECOND["dmac"]) == [label_stack()] * 2


def test_stack_staged_by_register_writes(tmp_path):
    words = flow_encode(0, 0, 0, 0, 0, label_stack(NEW, 20))
    staged = [{"write": {"addr": f"0x{0x0310 + 4 * k:04X}", "value": words[k]}} for k in (5, 6, 7)]
    model = run(tmp_path, staged + [alone(), frames(SECOND["dmac"])])
    assert stacks_of(model, SECOND["dmac"]) == [label_stack(NEW, 20)] * 2


@pytest.mark.parametrize("reset", [{"core_reset": True}, {"board_reset": True}])
def test_reset_clears_the_data_words(tmp_path, reset):
    traffic = [{"table": {"flow": dict(FIRST, labels=NEW, label_ttl=20)}}, {"idle": 20000}, reset, alone(),
               frames(SECOND["dmac"])]
    assert stacks_of(run(tmp_path, traffic), SECOND["dmac"]) == [label_stack()] * 2


def test_writes_during_a_core_reset_are_lost(tmp_path):
    words = flow_encode(0, 0, 0, 0, 0, label_stack(NEW, 20))
    during = [{"write": {"addr": "0x0324", "value": words[5]}}]
    traffic = [{"idle": 20000}, {"core_reset": {"during": during}}, alone(), frames(SECOND["dmac"])]
    assert stacks_of(run(tmp_path, traffic), SECOND["dmac"]) == [label_stack()] * 2


def test_board_reset_writes_the_entry_as_held(tmp_path):
    traffic = [{"table": {"flow": dict(FIRST, labels=NEW, label_ttl=20)}}, alone(), {"idle": 20000},
               {"board_reset": True}, frames(SECOND["dmac"])]
    model = run(tmp_path, traffic)
    assert stacks_of(model, SECOND["dmac"]) == [label_stack(NEW, 20)] * 2
    index = flow_set(1, 0x020000000006) * 4
    words = flow_encode(1, 1, 0x020000000006, 0b100100, 3, label_stack(NEW, 20))
    after = model.lines[model.lines.index("reset", 1):]
    address = after.index(f"cfg 0x0300 0x{index:08X}")
    assert after[address - 8:address] == [f"cfg 0x{0x0310 + 4 * k:04X} 0x{word:08X}" for k, word in enumerate(words)]


# -----------------------------------------------------------------------------
# Fields that a step gives against the words held
# -----------------------------------------------------------------------------
def staged_flow(flow, reserved):
    words = flow_encode(1, 1, 0x020000000006, 0b100100, 3, label_stack(NEW, 20))
    return [{"write": {"addr": f"0x{0x0310 + 4 * k:04X}", "value": word | mask}}
            for k, (word, mask) in enumerate(zip(words, reserved))]


RESERVED = [0, 0x70000000, 0xFFFF8000, 0xFFFFFFFF, 0xFFFFFFFF, 0x00800000, 0xFF800000, 0xFF800000]


def test_command_alone_writes_what_the_words_hold(tmp_path):
    flow = dict(SECOND, labels=NEW, label_ttl=20)
    model = run(tmp_path, staged_flow(flow, RESERVED) + [alone(flow, ()), frames(SECOND["dmac"])])
    assert stacks_of(model, SECOND["dmac"]) == [label_stack(NEW, 20)] * 2
    assert "cfg 0x0304 0x00000002" in model.lines


@pytest.mark.parametrize("change", [{"label_ttl": 21}, {"labels": OLD}, {"mask": [2]}, {"group": 4}])
def test_given_field_other_than_held(tmp_path, change):
    flow = dict(SECOND, labels=NEW, label_ttl=20)
    with pytest.raises(CaseError, match="the data words hold other"):
        run(tmp_path, staged_flow(flow, RESERVED) + [alone(dict(flow, **change), ())])


def test_rule_from_the_words_held(tmp_path):
    fields = {key: value for key, value in RULE_5.items() if key not in ("group", "port")}
    words = rule_words(rule_encode(fields))
    words[4] |= 0xFFFF0000
    staged = [{"write": {"addr": f"0x{0x0310 + 4 * k:04X}", "value": word}} for k, word in enumerate(words)]
    model = run(tmp_path, staged + [{"table": {"rule": RULE_5, "words": []}}])
    assert model.rules[(3, 5)] == rule_decode(rule_encode(fields))
    with pytest.raises(CaseError, match="tci_a"):
        run(tmp_path, staged + [{"table": {"rule": dict(RULE_5, tci_a="0xBEEE"), "words": []}}])


# -----------------------------------------------------------------------------
# The committed case
# -----------------------------------------------------------------------------
def label_entries(copy, after):
    """Label stack entries from byte after to the bottom of stack, as (value, tc, s, ttl)."""
    data, found = bytes.fromhex(copy["hex"]), []
    while True:
        entry = int.from_bytes(data[after:after + 4], "big")
        found.append((entry >> 12, (entry >> 9) & 7, (entry >> 8) & 1, entry & 0xFF))
        if entry >> 8 & 1:
            return found
        after += 4


def test_label_stack_unwritten_case():
    model = run_case(load(str(CASES / "label_stack_unwritten.json")))
    stacks = {
        "02:00:00:00:a1:02": ([(0xFA5C3, 5), (0x8E71D, 6), (0xC0DE9, 7)], 0xB3),
        "02:00:00:00:a1:04": ([(0, 0)] * 3, 0),
        "02:00:00:00:a1:06": ([(0xEDCBA, 7), (0x98765, 1), (0xFFFFF, 5)], 0xFE),
    }
    seen = {dmac: 0 for dmac in stacks}
    for copy in model.copies:
        sibling = next(other for other in model.copies if other["frame"] == copy["frame"] and other["port"] == 2)
        dmac = ":".join(sibling["hex"][k:k + 2] for k in range(0, 12, 2))
        if dmac not in stacks:
            continue
        labels, ttl = stacks[dmac]
        assert copy["status"] == "sent"
        if copy["port"] == 2:
            assert copy["hex"][24:28] == "8847"
            want = [(value, tc, int(k == 2), ttl) for k, (value, tc) in enumerate(labels)]
            assert label_entries(copy, 14) == want
        else:
            assert copy["hex"][32:36] == "8848"
            want = [(value, tc, int(k == 1), ttl) for k, (value, tc) in enumerate(labels[:2])]
            assert label_entries(copy, 18) == want
        seen[dmac] += 1
    assert seen == {dmac: 6 for dmac in stacks}
