# =============================================================================
# test_tables.py : flow hash, table layouts, FCS and splice
# =============================================================================
import os
import random

from model.edit import headroom_cell, splice
from model.packet import crc32_fcs
from model.tables import check_package, flow_encode, flow_set, rule_decode, rule_encode

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def test_flow_set_examples():
    # XOR of the key bytes, VID in key bits 59:48
    assert flow_set(0, 0) == 0
    assert flow_set(0, 0x000000000001) == 0x01
    assert flow_set(0, 0x010000000000) == 0x01
    assert flow_set(0x001, 0) == 0x01
    assert flow_set(0x100, 0) == 0x01
    assert flow_set(0xFFF, 0xFFFFFFFFFFFF) == 0xF0
    assert flow_set(0x123, 0x0180C2000001) == 0x23 ^ 0x01 ^ 0x01 ^ 0x80 ^ 0xC2 ^ 0x00 ^ 0x00 ^ 0x01


def test_flow_entry_words():
    words = flow_encode(1, 0xABC, 0x112233445566, 0x5A, 0x7F)
    assert words[0] == 0x33445566
    assert words[1] == 0x1122 | (0xABC << 16) | (1 << 31)
    assert words[2] == 0x5A | (0x7F << 8)


def test_rule_layout_matches_package():
    same, found = check_package(os.path.join(ROOT, "rtl/common/switch_pkg.sv"))
    assert same, found


def test_rule_bit_positions():
    assert rule_encode({"smac": 1}) == 1
    assert rule_encode({"dmac": 1}) == 1 << 48
    assert rule_encode({"tci_b": 1}) == 1 << 96
    assert rule_encode({"tci_a": 1}) == 1 << 112
    assert rule_encode({"tpid_a": 1}) == 1 << 130
    assert rule_encode({"push_count": 1}) == 1 << 131
    assert rule_encode({"translate_tpid": 1}) == 1 << 133
    assert rule_encode({"translate": 1}) == 1 << 134
    assert rule_encode({"pop_count": 1}) == 1 << 135
    assert rule_encode({"ttl_dec": 1}) == 1 << 137
    assert rule_encode({"set_smac": 1}) == 1 << 138
    assert rule_encode({"set_dmac": 1}) == 1 << 139


def test_rule_round_trip():
    rng = random.Random(5)
    for _ in range(200):
        value = rng.getrandbits(144)
        assert rule_encode(rule_decode(value)) == value


def test_fcs_known_value():
    # CRC-32 check value of "123456789", sent least significant byte first
    assert crc32_fcs(b"123456789") == bytes.fromhex("2639f4cb")


def test_splice_every_offset():
    payload = bytes(range(256)) * 8
    for h_new in range(14, 47, 4):
        header = bytes((0xA0 + i) & 0xFF for i in range(h_new))
        cell, offset = headroom_cell(header, fill=0xEE)
        assert offset == 64 - h_new and len(cell) == 64
        for h_old in range(14, 35, 4):
            for length in (60, 64, 65, 127, 128, 1522):
                out = splice(cell, offset, payload, h_old, length)
                assert out == header + payload[h_old:length]
