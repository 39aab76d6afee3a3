# =============================================================================
# test_compare_speed.py : egress matching rules and work per frame
# =============================================================================
import random

import model.compare as compare_module
from model.compare import ORDER_GUARD, match_port, parse_result


def make_copy(number, ingress, pos, start, end, text, **fields):
    copy = {"id": number, "frame": number, "port": 0, "class": 0, "hex": text, "bad": False, "fuzzy": 0,
            "status": "sent", "reasons": [], "ingress": ingress, "pos": pos, "seg": 0, "epoch": 0,
            "t": [start, end]}
    copy.update(fields)
    return copy


def make_lines(*items):
    return [{"line": number, "hex": text, "bad": bad} for number, (text, bad) in enumerate(items, 1)]


def run(copies, lines, cut_allowed=False):
    errors, report = [], []
    matched, missing, cuts = match_port(0, copies, lines, cut_allowed, errors, report)
    return {"matched": [copy["id"] for _, copy in matched], "missing": [copy["id"] for copy in missing],
            "cuts": [copy["id"] for _, copy in cuts], "errors": errors, "report": report}


# -----------------------------------------------------------------------------
# Result lines
# -----------------------------------------------------------------------------
def test_tx_line_needs_whole_bytes(tmp_path):
    path = tmp_path / "result.out"
    path.write_text("tx 1 10 good 0A0b\ntx 2 10 badfcs abc\ndone\n")
    errors = []
    tx, _ = parse_result(str(path), errors)
    assert tx[1] == [{"line": 1, "bad": False, "hex": "0a0b"}]
    assert tx[2] == []
    assert errors == ["line 2: unparsed: 'tx 2 10 badfcs abc'"]


# -----------------------------------------------------------------------------
# Matching rules
# -----------------------------------------------------------------------------
def test_fuzzy_copy_ahead_of_exact_copy_is_taken_first():
    copies = [make_copy(0, 0, 1, 0, 100, "00ff", bad=True, fuzzy=2),
              make_copy(1, 1, 1, 50, 150, "01ff", bad=True)]
    result = run(copies, make_lines(("01ff", True), ("01ff", True)))
    assert result["matched"] == [0, 1]
    assert result["errors"] == []


def test_fuzzy_copy_matches_on_its_own_bytes_only():
    copies = [make_copy(0, 0, 1, 0, 100, "0000", bad=True, fuzzy=2, alts=[{"hex": "aaaa", "gens": [[0, 0]]}])]
    assert run(copies, make_lines(("aaaa", True)))["matched"] == []
    assert run(copies, make_lines(("0001", True)))["matched"] == [0]


def test_alternatives_replace_the_copy_bytes():
    copies = [make_copy(0, 0, 1, 0, 100, "1111", alts=[{"hex": "1111", "gens": [[0, 0]]},
                                                        {"hex": "2222", "gens": [[1, 1]]}]),
              make_copy(1, 0, 2, 200, 300, "3333", alts=[{"hex": "4444", "gens": [[1, 1]]}])]
    result = run(copies, make_lines(("2222", False), ("3333", False)))
    assert result["matched"] == [0]
    assert result["errors"][0] == "port 0: unexpected frame at result line 2 (2 bytes, good)"


def test_order_within_a_segment():
    copies = [make_copy(0, 0, 1, 0, 500, "a0"),
              make_copy(1, 1, 1, 1000, 1500, "a1"),
              make_copy(2, 1, 2, 500 + ORDER_GUARD + 1, 3500, "a2")]
    assert run(copies, make_lines(("a1", False), ("a0", False), ("a2", False)))["errors"] == []

    result = run(copies, make_lines(("a2", False), ("a0", False), ("a1", False)))
    assert result["matched"] == [2]
    assert result["errors"] == [
        "port 0: unexpected frame at result line 2 (1 bytes, good)",
        "port 0: unexpected frame at result line 3 (1 bytes, good)",
        "port 0: missing or out of order: copy 0 of frame 0 (class 0, 1 bytes)",
        "port 0: missing or out of order: copy 1 of frame 1 (class 0, 1 bytes)"]


def test_order_by_end_time_across_ingress():
    copies = [make_copy(0, 0, 1, 0, 1e18, "c0", status="maybe"),
              make_copy(1, 0, 2, 100, 200, "c1"),
              make_copy(2, 1, 1, 5000, 5100, "c2")]
    result = run(copies, make_lines(("c2", False), ("c1", False)))
    assert (result["matched"], result["missing"]) == ([2], [0])
    assert result["errors"] == ["port 0: unexpected frame at result line 2 (1 bytes, good)",
                                "port 0: missing or out of order: copy 1 of frame 1 (class 0, 1 bytes)"]


def test_later_segment_passes_earlier_copies_of_its_class_only():
    copies = [make_copy(0, 0, 1, 0, 100, "b0", seg=0, status="maybe"),
              make_copy(1, 1, 1, 0, 100, "b1", seg=0, **{"class": 1}),
              make_copy(2, 2, 1, 0, 100, "b2", seg=1),
              make_copy(3, 3, 1, 0, 100, "b3", seg=1, epoch=1)]
    result = run(copies, make_lines(("b2", False), ("b1", False)))
    assert result["matched"] == [2, 1]
    assert result["missing"] == [0]
    assert result["errors"] == ["port 0: missing or out of order: copy 3 of frame 3 (class 0, 1 bytes)"]


def test_cut_frame_takes_first_timing_dependent_copy():
    copies = [make_copy(0, 0, 1, 0, 100, "aabbcc"),
              make_copy(1, 0, 2, 200, 300, "aabbdd", status="maybe"),
              make_copy(2, 0, 3, 400, 500, "aabbee", status="maybe")]
    lines = make_lines(("aabb", True), ("aabbcc", False))
    result = run(copies, lines, cut_allowed=True)
    assert (result["cuts"], result["matched"], result["missing"]) == ([1], [0], [1, 2])
    assert result["errors"] == []

    result = run(copies, lines, cut_allowed=False)
    assert result["errors"] == ["port 0: unexpected frame at result line 1 (2 bytes, badfcs)"]
    assert "expected copy 0 " in result["report"][0]


def test_nearest_copy_is_sought_in_the_first_64_pending():
    line = "ab" * 8
    near = {5: 5, 70: 6, 76: 7}
    copies = [make_copy(i, 0, i, i, i, "ab" * near.get(i, 1) + f"{i:02x}" + "00" * (7 - near.get(i, 1)))
              for i in range(80)]
    before = run(copies, make_lines((line, False)))
    assert "expected copy 5 " in before["report"][0]

    after = run(copies, make_lines(*[(copy["hex"], False) for copy in copies[:10]], (line, False)))
    assert after["matched"] == list(range(10))
    assert "expected copy 70 " in after["report"][0]


# -----------------------------------------------------------------------------
# Work per frame
# -----------------------------------------------------------------------------
def test_match_work_grows_linearly(monkeypatch):
    calls = {"same": 0, "precedes": 0}

    def counted(name, function):
        def wrapper(*args):
            calls[name] += 1
            return function(*args)
        return wrapper

    monkeypatch.setattr(compare_module, "same", counted("same", compare_module.same))
    monkeypatch.setattr(compare_module, "precedes", counted("precedes", compare_module.precedes))

    # eight ingress ports, two classes and four segments, sent slightly out of order
    generator = random.Random(5)
    count = 4000
    copies = []
    for number in range(count):
        start = number * 700
        copies.append(make_copy(number, number % 8, number // 8, start, start + 600, f"{number:08x}" * 16,
                                seg=number * 4 // count, status="maybe" if number % 50 == 0 else "sent",
                                **{"class": number % 3 // 2}))
    order = sorted(copies, key=lambda copy: (copy["seg"], copy["t"][0] + generator.uniform(0, ORDER_GUARD)))
    lines = make_lines(*[(copy["hex"], False) for copy in order if copy["status"] == "sent"])

    result = run(copies, lines)
    assert len(result["matched"]) == len(lines)
    assert result["errors"] == []
    assert calls["same"] + calls["precedes"] < 20 * count
