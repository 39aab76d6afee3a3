# =============================================================================
# test_profile_flow.py : metered cases from the update cycles to the comparison
# =============================================================================
import json
import sys
import types
from fractions import Fraction

import pytest

from model.case import CaseError, load
from model.compare import compare
from model.edit import edit
from model.packet import build
from model.result import ideal_result
from model.switch import meter_replay, run_case
from model.tables import meter_count_words, meter_field, meter_unfield, rule_encode


# -----------------------------------------------------------------------------
# Sweep meter of the model, or a stand-in while it is missing
# -----------------------------------------------------------------------------
class StandInMeter:
    """Sweep meter as the interface note gives it, one slot at a time."""

    def __init__(self):
        zero = {"cir_inc": 0, "eir_inc": 0, "cbs": 0, "ebs": 0, "cf": 0, "cm": 0}
        self.config = [dict(zero) for _ in range(256)]
        self.c, self.e, self.slots = [0] * 256, [0] * 256, [0] * 256
        self.counts = [self.zero_counts() for _ in range(256)]

    @staticmethod
    def zero_counts():
        return {f"{colour}_{kind}": 0 for colour in ("green", "yellow", "red") for kind in ("frames", "bytes")}

    def core_reset(self):
        self.slots = [0] * 256

    def catch_up(self, cycle, index):
        cfg = self.config[index]
        while 512 * self.slots[index] + 2 * index < cycle:
            if self.slots[index] == 0:
                self.c[index], self.e[index] = cfg["cbs"] << 12, cfg["ebs"] << 12
                self.counts[index] = self.zero_counts()
            else:
                total = self.c[index] + cfg["cir_inc"]
                self.c[index] = min(total, cfg["cbs"] << 12)
                overflow = max(0, total - (cfg["cbs"] << 12)) if cfg["cf"] else 0
                self.e[index] = min(self.e[index] + cfg["eir_inc"] + overflow, cfg["ebs"] << 12)
            self.slots[index] += 1

    def configure(self, cycle, index, cfg):
        self.catch_up(cycle, index)
        self.config[index] = dict(cfg)
        self.c[index], self.e[index] = cfg["cbs"] << 12, cfg["ebs"] << 12

    def frame(self, cycle, index, nbytes, dei):
        self.catch_up(cycle, index)
        tokens = nbytes << 12
        if not (self.config[index]["cm"] and dei) and tokens <= self.c[index]:
            colour = "green"
            self.c[index] -= tokens
        elif tokens <= self.e[index]:
            colour = "yellow"
            self.e[index] -= tokens
        else:
            colour = "red"
        self.counts[index][colour + "_frames"] += 1
        self.counts[index][colour + "_bytes"] += nbytes
        return colour

    def read_config(self, cycle, index):
        self.catch_up(cycle, index)
        return dict(self.config[index]), self.c[index], self.e[index]

    def counters(self, cycle, index, clear=False):
        self.catch_up(cycle, index)
        counts = dict(self.counts[index])
        if clear:
            self.counts[index] = self.zero_counts()
        return counts


def standin_module():
    module = types.ModuleType("model.meter")
    module.SweepMeter = StandInMeter
    module.rate_inc = lambda rate: int(Fraction(rate) * 262144 / 93750000 + Fraction(1, 2))

    def config_ok(cfg):
        least = 1526 << 12
        if cfg["cir_inc"] and cfg["cbs"] << 12 < least + cfg["cir_inc"]:
            return False
        excess = cfg["eir_inc"] + (cfg["cir_inc"] if cfg["cf"] else 0)
        return not ((cfg["eir_inc"] or cfg["cf"]) and cfg["ebs"] << 12 < least + excess)

    module.config_ok = config_ok
    return module


@pytest.fixture(autouse=True)
def sweep_meter(monkeypatch):
    try:
        import model.meter  # noqa: F401
    except ImportError:
        monkeypatch.setitem(sys.modules, "model.meter", standin_module())


# -----------------------------------------------------------------------------
# Cases and update cycles
# -----------------------------------------------------------------------------
def mac(port):
    return f"02:00:00:00:00:{port:02x}"


def metered_case(traffic=None, **config):
    base = {
        "ports": {"1": {"flood_mask": [6]}},
        "meters": [{"index": 1, "cbs": 2000, "ebs": 2000},
                   {"index": 10, "cir": 100000000, "cbs": 1600, "ebs": 3000, "cm": 1}],
        "flows": [{"vid": 1, "dmac": mac(4), "mask": [4, 5], "group": 1, "meter": {"index": 1}}],
        "rules": [{"group": 1, "port": 4, "push_count": 1, "tci_a": "0x0064", "dei_mark": 1},
                  {"group": 0, "port": 6, "dei_mark": 1}],
        "port_meter": {"1": {"index": 8, "per_class": 1}},
        "yellow_limit": {"5": 0},
    }
    base.update(config)
    if traffic is None:
        traffic = [{"frame": {"port": 0, "repeat": 10, "len": 500, "eth": {"dst": mac(4)}, "ipv4": {}}},
                   {"frame": {"port": 1, "repeat": 4, "len": 1000, "eth": {"dst": mac(9)},
                              "vlan": [{"vid": 1, "pcp": 4}]}},
                   {"frame": {"port": 1, "len": 200, "eth": {"dst": mac(9)}, "vlan": [{"vid": 1, "pcp": 5, "dei": 1}]}},
                   {"idle": 20000},
                   {"table": {"read": {"meter_counters": 10, "clear": 1, "label": "snap10"}}}]
    return {"name": "metered", "description": "metered", "tags": ["meter", "meter-short"], "config": base,
            "traffic": traffic}


def write_case(tmp_path, case):
    path = tmp_path / f"{case['name']}.json"
    path.write_text(json.dumps(case))
    return load(str(path))


def timeline_of(model, spacing=200):
    """Update cycles in the order of the steps: commands of a step before the frames of later steps."""
    epochs = {}
    for op in model.meter_host:
        epochs.setdefault(op["epoch"], []).append((op["pos"], 0, op))
    for frame in model.meter_frames:
        epochs.setdefault(frame["epoch"], []).append((frame["pos"], 1, frame))
    result = []
    for epoch in range(max(epochs) + 1):
        ops = []
        for k, (_, kind, op) in enumerate(sorted(epochs.get(epoch, []), key=lambda item: item[:2])):
            entry = {"cycle": 1001 + spacing * k, "ns": 11000.0 + spacing * k * 10.7, "index": op["index"]}
            if kind:
                entry.update(kind="frame", port=op["port"], bytes=op["bytes"], dei=op["dei"])
            else:
                entry.update(kind=op["kind"], port=0, bytes=0, dei=0)
            ops.append(entry)
        result.append({"reset_ns": 0.0, "ready_ns": 5461.0, "ops": ops})
    return {"epochs": result, "ends": {}}


def replayed(case, timeline=None, spacing=200):
    first = run_case(case)
    timeline = timeline or timeline_of(first, spacing)
    second = run_case(case, meter_replay(first.meter_host, timeline))
    assert second.lines == first.lines
    return first, second, json.loads(json.dumps(second.expectation()))


def result_file(tmp_path, expect):
    path = tmp_path / "result.out"
    path.write_text("\n".join(ideal_result(expect)) + "\n")
    return path


def read_value(expect, label):
    entry = expect["reads"][label]
    assert entry["lo"] == entry["hi"]
    return entry["lo"]


def counts_of(expect, prefix):
    words = [read_value(expect, f"{prefix}.DATA{k}") for k in range(8)]
    value = sum(word << (32 * k) for k, word in enumerate(words))
    names = ("green_frames", "green_bytes", "yellow_frames", "yellow_bytes", "red_frames", "red_bytes")
    return {name: (value >> (40 * k)) & ((1 << 40) - 1) for k, name in enumerate(names)}


# -----------------------------------------------------------------------------
# Colours, admission and edits
# -----------------------------------------------------------------------------
def test_colours_follow_the_buckets(tmp_path):
    _, second, expect = replayed(write_case(tmp_path, metered_case()))
    assert not expect["meter"]["errors"] and not expect["meter"]["pending"]
    colours = [m["colour"] for m in second.meter_matches if m["port"] == 0]
    assert colours == ["green"] * 4 + ["yellow"] * 4 + ["red"] * 2

    # green and yellow reach port 4 with the colour in the pushed DEI, yellow never reaches port 5
    to_4 = [c for c in expect["copies"] if c["port"] == 4]
    assert [int(c["hex"][28:30], 16) >> 4 & 1 for c in to_4] == [0] * 4 + [1] * 4
    assert len([c for c in expect["copies"] if c["port"] == 5]) == 4
    assert read_value(expect, "p5.DROP_YELLOW") == 4
    assert read_value(expect, "p0.RX_NO_COPY") == 0
    assert read_value(expect, "p0.RX_FRAMES") == 10

    assert counts_of(expect, "meter1") == {"green_frames": 4, "green_bytes": 2000, "yellow_frames": 4,
                                          "yellow_bytes": 2000, "red_frames": 2, "red_bytes": 1000}


def test_colour_aware_meter_with_a_rate(tmp_path):
    first, second, expect = replayed(write_case(tmp_path, metered_case()))
    matches = [m for m in second.meter_matches if m["port"] == 1]
    assert [m["index"] for m in matches] == [10] * 5

    # the frame with DEI 1 can only be yellow, and the snapshot with clear saw every port 1 update
    assert matches[-1]["colour"] in ("yellow", "red")
    colours = [m["colour"] for m in matches]
    seen = counts_of(expect, "snap10")
    assert seen["green_frames"] == colours.count("green") and seen["red_frames"] == colours.count("red")
    assert counts_of(expect, "meter10")["green_frames"] == 0

    # a copy to port 6 keeps its received tag with the colour in its DEI
    for match in matches:
        copies = [c for c in expect["copies"] if c["port"] == 6 and c["frame"] == next(
            f["id"] for f in expect["frames"] if f["serial"] == match["serial"])]
        if match["colour"] == "red":
            assert not copies
        else:
            assert int(copies[0]["hex"][28:30], 16) >> 4 & 1 == (match["colour"] == "yellow")


def test_refill_cycles_change_colours(tmp_path):
    case = write_case(tmp_path, metered_case())
    _, close, _ = replayed(case, spacing=2)
    _, apart, _ = replayed(case, spacing=2000)
    colour = lambda model: [m["colour"] for m in model.meter_matches if m["port"] == 1]
    assert colour(close) != colour(apart)
    assert colour(apart).count("green") > colour(close).count("green")


def test_ideal_result_passes_and_a_changed_one_fails(tmp_path):
    _, _, expect = replayed(write_case(tmp_path, metered_case()))
    path = result_file(tmp_path, expect)
    assert compare(expect, path)[0] == []

    lines = path.read_text().splitlines()
    tx = next(k for k, line in enumerate(lines) if line.startswith("tx 4 "))
    words = lines[tx].split()
    data = bytearray.fromhex(words[4])
    data[14] ^= 0x10
    lines[tx] = " ".join(words[:4] + [data.hex()])
    path.write_text("\n".join(lines) + "\n")
    assert any("unexpected frame" in error for error in compare(expect, path)[0])


def test_lost_or_changed_update_is_an_error(tmp_path):
    case = write_case(tmp_path, metered_case())
    first = run_case(case)
    timeline = timeline_of(first)
    ops = timeline["epochs"][0]["ops"]
    frames = [k for k, op in enumerate(ops) if op["kind"] == "frame"]

    lost = json.loads(json.dumps(timeline))
    del lost["epochs"][0]["ops"][frames[-1]]
    _, _, expect = replayed(case, lost)
    assert any("next update of the port is none" in error for error in expect["meter"]["errors"])

    longer = json.loads(json.dumps(timeline))
    longer["epochs"][0]["ops"][frames[0]]["bytes"] += 4
    _, _, expect = replayed(case, longer)
    assert any("next update of the port is meter 1, 504 bytes" in error for error in expect["meter"]["errors"])

    extra = json.loads(json.dumps(timeline))
    extra["epochs"][0]["ops"].insert(frames[-1] + 1, dict(ops[frames[-1]], cycle=ops[frames[-1]]["cycle"] + 2))
    _, _, expect = replayed(case, extra)
    assert any("matches no frame" in error for error in expect["meter"]["errors"])

    swapped = json.loads(json.dumps(timeline))
    host = [k for k, op in enumerate(ops) if op["kind"] != "frame"]
    swapped["epochs"][0]["ops"][host[0]]["index"] = 7
    _, _, expect = replayed(case, swapped)
    assert any("the command was cfg_write of meter 1" in error for error in expect["meter"]["errors"])

    errors, _ = compare(expect, result_file(tmp_path, expect))
    assert errors


def test_pending_expectation_fails_compare(tmp_path):
    expect = json.loads(json.dumps(run_case(write_case(tmp_path, metered_case())).expectation()))
    assert expect["meter"]["pending"]
    errors, _ = compare(expect, result_file(tmp_path, expect))
    assert any("no colour is known" in error for error in errors)


def test_core_reset_restarts_the_cycles(tmp_path):
    traffic = [{"frame": {"port": 0, "repeat": 5, "len": 500, "eth": {"dst": mac(4)}, "ipv4": {}}},
               {"core_reset": True},
               {"frame": {"port": 0, "repeat": 5, "len": 500, "eth": {"dst": mac(4)}, "ipv4": {}}}]
    _, second, expect = replayed(write_case(tmp_path, metered_case(traffic)))
    assert [m["epoch"] for m in second.meter_matches] == [0] * 5 + [1] * 5
    # the start-up sweep fills every bucket again and clears the counters
    colours = [m["colour"] for m in second.meter_matches]
    assert colours == ["green"] * 4 + ["yellow"] + ["green"] * 4 + ["yellow"]
    assert counts_of(expect, "e0.meter1")["yellow_frames"] == 1
    assert counts_of(expect, "meter1")["green_frames"] == 4

    short = json.loads(json.dumps(timeline_of(run_case(write_case(tmp_path, metered_case(traffic))))))
    short["epochs"].pop()
    _, _, expect = replayed(write_case(tmp_path, metered_case(traffic)), short)
    assert any("core reset releases" in error for error in expect["meter"]["errors"])


# -----------------------------------------------------------------------------
# Tables and registers
# -----------------------------------------------------------------------------
def test_meter_field_and_counter_words():
    assert meter_field(None) == 0
    assert meter_field({"index": 0x5A, "per_class": 1}) == 0x35A
    assert meter_unfield(0x35A) == {"index": 0x5A, "per_class": 1}
    assert meter_unfield(0x15A) is None
    words = meter_count_words({"green_frames": 1, "green_bytes": 2, "yellow_frames": 3, "yellow_bytes": 4,
                               "red_frames": 5, "red_bytes": (1 << 40) - 1})
    value = sum(word << (32 * k) for k, word in enumerate(words))
    assert value == 1 | 2 << 40 | 3 << 80 | 4 << 120 | 5 << 160 | ((1 << 40) - 1) << 200
    assert words[7] >> 16 == 0


def test_dei_mark_only_on_metered_copies():
    frame = build({"eth": {"dst": mac(4)}, "vlan": [{"vid": 5, "pcp": 3, "dei": 1}], "ipv4": {}}, 0, 1)
    rule = {"dei_mark": 1}
    assert edit(frame, rule)[0] == frame[:18]
    assert edit(frame, rule, colour="green")[0][14] == frame[14] & ~0x10
    assert edit(frame, rule, colour="yellow")[0][14] == frame[14] | 0x10
    plain = build({"eth": {"dst": mac(4)}, "ipv4": {}}, 0, 1)
    assert edit(plain, rule, colour="yellow")[0] == plain[:14]
    assert rule_encode({"reserved": 1}) == rule_encode({"dei_mark": 1}) == 1 << 143


def test_code_0_and_code_2_flow_writes_and_reads(tmp_path):
    flow = {"vid": 1, "dmac": mac(4), "mask": [4], "group": 1, "meter": {"index": 3, "per_class": 1}}
    traffic = [{"table": {"flow": flow, "code": 0}},
               {"table": {"read": {"flow": {"vid": 1, "dmac": mac(4)}, "code": 2}}},
               {"frame": {"port": 0, "len": 100, "eth": {"dst": mac(4)}}},
               {"idle": 20000},
               {"table": {"flow": flow}},
               {"table": {"read": {"flow": {"vid": 1, "dmac": mac(4)}, "code": 0}}},
               {"frame": {"port": 0, "len": 100, "eth": {"dst": mac(4)}}}]
    case = write_case(tmp_path, metered_case(traffic, flows=[]))
    first = run_case(case)
    lines = first.lines
    commands = [int(line.split()[2], 16) for line in lines if line.startswith("cfg 0x0300 ")]
    assert [value >> 28 for value in commands if value & 0xFFFFFFF == 0x1C] == [0, 0, 2, 2, 0]
    assert [f["serial"] for f in first.meter_frames] == [2]
    # code 2 stores the field, code 0 stores it disabled
    assert first.meter_frames[0]["index"] == 3 & ~3


def test_refused_configuration_is_checked(tmp_path):
    bad = {"index": 11, "cir": 1000000000, "cbs": 2000}
    first = run_case(write_case(tmp_path, metered_case([{"table": {"meter": dict(bad, expect_error=1)}}])))
    assert first.reads[f"step1.meter11.cmd"]["value"] == 1 << 30
    assert all(op["index"] != 11 for op in first.meter_host)
    with pytest.raises(CaseError, match="expect_error"):
        write_case(tmp_path, metered_case([{"table": {"meter": bad}}]))
    with pytest.raises(CaseError, match="minimum"):
        write_case(tmp_path, metered_case(meters=[bad]))


def test_tags_of_a_metered_case(tmp_path):
    case = metered_case()
    with pytest.raises(CaseError, match="need the tag meter"):
        write_case(tmp_path, dict(case, tags=["short"]))
    with pytest.raises(CaseError, match="exactly one of"):
        write_case(tmp_path, dict(case, tags=["meter"]))
    with pytest.raises(CaseError, match="not with the tag short"):
        write_case(tmp_path, dict(case, tags=["meter", "meter-short", "short"]))


def test_stimulus_tool_refuses_a_metered_case(tmp_path):
    from model.stim import main
    path = tmp_path / "metered.json"
    path.write_text(json.dumps(metered_case()))
    assert main([str(path), "-o", str(tmp_path / "a.stim")]) == 1
    assert main([str(path), "-o", str(tmp_path / "b.stim"), "--meter"]) == 0
    assert (tmp_path / "b.stim").is_file() and not (tmp_path / "b.expect.json").exists()


def test_unmetered_expectation_has_no_meter_key(tmp_path):
    case = {"name": "plain", "description": "plain", "tags": ["short"],
            "config": {"rules": [{"group": 0, "port": 3, "reserved": 1}]},
            "traffic": [{"frame": {"port": 0, "len": 100, "eth": {"dst": mac(3)}, "vlan": [{"vid": 1, "dei": 1}]}}]}
    expect = run_case(write_case(tmp_path, case)).expectation()
    assert "meter" not in expect
    assert all(int(c["hex"][28:30], 16) >> 4 & 1 for c in expect["copies"])
