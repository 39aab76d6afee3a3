# =============================================================================
# test_edit.py : tag operations, MAC rewrite, TTL edit and header lengths
# =============================================================================
import random

import pytest

from model.edit import edit, egress_bytes
from model.packet import parse

DMAC = bytes.fromhex("020000000001")
SMAC = bytes.fromhex("020000000002")
NEW_DMAC = 0x0A0B0C0D0E0F
NEW_SMAC = 0x1A1B1C1D1E1F


def tag(tpid, tci):
    return tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")


def ipv4(ttl=64, protocol=17, ihl=5, version=4):
    header = bytearray(20)
    header[0] = (version << 4) | ihl
    header[2:4] = (46).to_bytes(2, "big")
    header[8] = ttl
    header[9] = protocol
    header[12:16] = bytes([10, 0, 0, 1])
    header[16:20] = bytes([10, 0, 0, 2])
    total = sum((header[i] << 8) | header[i + 1] for i in range(0, 20, 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    header[10:12] = (~total & 0xFFFF).to_bytes(2, "big")
    return bytes(header)


def frame(tags=(), ethertype=0x88B5, body=None, length=64):
    head = DMAC + SMAC + b"".join(tags) + ethertype.to_bytes(2, "big")
    body = body if body is not None else bytes(range(256))
    data = head + body
    return (data + bytes(length))[:max(length, len(head) + 20)]


T1 = tag(0x8100, 0x6064)       # PCP 3, VID 100
T2 = tag(0x8100, 0x2C8)        # PCP 0, VID 200
S1 = tag(0x88A8, 0xA00A)       # PCP 5, VID 10

CASES = [
    # name, input tags, rule, expected output tags
    ("keep untagged",        [],       {},                                                    []),
    ("push one 8100",        [],       {"push_count": 1, "tci_a": 0x1005},                    [tag(0x8100, 0x1005)]),
    ("push one 88a8",        [],       {"push_count": 1, "tpid_a": 1, "tci_a": 0x1005},       [tag(0x88A8, 0x1005)]),
    ("push two",             [],       {"push_count": 2, "tpid_a": 1, "tci_a": 0x1005, "tci_b": 0x2006},
                                       [tag(0x88A8, 0x1005), tag(0x8100, 0x2006)]),
    ("push three acts as 2", [],       {"push_count": 3, "tci_a": 0x1005, "tci_b": 0x2006},
                                       [tag(0x8100, 0x1005), tag(0x8100, 0x2006)]),
    ("pop on untagged",      [],       {"pop_count": 1},                                      []),
    ("translate untagged",   [],       {"translate": 1, "tci_a": 0x0123},                     []),
    ("pop one",              [T1],     {"pop_count": 1},                                      []),
    ("translate keeps pcp",  [T1],     {"translate": 1, "tci_a": 0xE123},                     [tag(0x8100, 0x6123)]),
    ("translate with tpid",  [T1],     {"translate": 1, "translate_tpid": 1, "tpid_a": 1, "tci_a": 0x0123},
                                       [tag(0x88A8, 0x6123)]),
    ("translate tpid only with flag", [S1], {"translate": 1, "tpid_a": 0, "tci_a": 0x0007},
                                       [tag(0x88A8, 0xA007)]),
    ("push onto one",        [T1],     {"push_count": 1, "tpid_a": 1, "tci_a": 0x1005},       [tag(0x88A8, 0x1005), T1]),
    ("push two onto one",    [T1],     {"push_count": 2, "tci_a": 0x1005, "tci_b": 0x2006},   [tag(0x8100, 0x1005), T1]),
    ("swap",                 [T1],     {"pop_count": 1, "push_count": 1, "tci_a": 0x3333},    [tag(0x8100, 0x3333)]),
    ("pop one of two",       [S1, T2], {"pop_count": 1},                                      [T2]),
    ("pop two",              [S1, T2], {"pop_count": 2},                                      []),
    ("pop three acts as 2",  [S1, T2], {"pop_count": 3},                                      []),
    ("translate outer of two", [S1, T2], {"translate": 1, "tci_a": 0x0FFF},                  [tag(0x88A8, 0xAFFF), T2]),
    ("push on full stack",   [S1, T2], {"push_count": 2, "tci_a": 0x1005, "tci_b": 0x2006},   [S1, T2]),
    ("pop one push two",     [S1, T2], {"pop_count": 1, "push_count": 2, "tci_a": 0x1005, "tci_b": 0x2006},
                                       [tag(0x8100, 0x1005), T2]),
    ("pop two push two",     [S1, T2], {"pop_count": 2, "push_count": 2, "tpid_a": 1, "tci_a": 0x1005, "tci_b": 0x2006},
                                       [tag(0x88A8, 0x1005), tag(0x8100, 0x2006)]),
    ("pop translate push",   [S1, T2], {"pop_count": 1, "translate": 1, "tci_a": 0x0ABC, "push_count": 1},
                                       [tag(0x8100, 0x0ABC), tag(0x8100, 0x0ABC)]),
]


@pytest.mark.parametrize("name,tags,rule,expected", CASES, ids=[c[0] for c in CASES])
def test_tag_operations(name, tags, rule, expected):
    original = frame(tags)
    header, h_old, h_new = edit(original, rule)
    want = DMAC + SMAC + b"".join(expected) + (0x88B5).to_bytes(2, "big")
    assert header == want
    assert h_old == 14 + 4 * len(tags)
    assert h_new == len(want)
    out = egress_bytes(original, rule)
    assert out == want + original[h_old:]


def test_inner_88a8_is_not_a_tag():
    original = frame([S1, tag(0x88A8, 0x0005)])
    p = parse(original)
    assert p["ntags"] == 1
    assert p["ethertype"] == 0x88A8


def test_mac_rewrite():
    original = frame([T1])
    header, h_old, h_new = edit(original, {"set_dmac": 1, "dmac": NEW_DMAC})
    assert header[:6] == NEW_DMAC.to_bytes(6, "big") and header[6:12] == SMAC
    header, _, _ = edit(original, {"set_smac": 1, "smac": NEW_SMAC})
    assert header[:6] == DMAC and header[6:12] == NEW_SMAC.to_bytes(6, "big")
    header, _, _ = edit(original, {"dmac": NEW_DMAC, "smac": NEW_SMAC})
    assert header[:12] == DMAC + SMAC


@pytest.mark.parametrize("tags", [[], [T1], [S1, T2]])
def test_ttl_edit(tags):
    original = frame(tags, 0x0800, ipv4(ttl=2) + bytes(40))
    l2 = 14 + 4 * len(tags)
    header, h_old, h_new = edit(original, {"ttl_dec": 1})
    assert h_old == l2 + 12 and h_new == l2 + 12
    ip = bytearray(original[l2:l2 + 20])
    ip[8] = 1
    total = sum((ip[i] << 8) | ip[i + 1] for i in range(0, 20, 2) if i != 10)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    ip[10:12] = (~total & 0xFFFF).to_bytes(2, "big")
    assert header[l2:] == bytes(ip[:12])
    assert egress_bytes(original, {"ttl_dec": 1})[l2:l2 + 20] == bytes(ip)


@pytest.mark.parametrize("ip", [ipv4(ihl=4), ipv4(version=6)], ids=["ihl4", "version6"])
def test_ttl_needs_ipv4(ip):
    original = frame([], 0x0800, ip + bytes(40))
    header, h_old, h_new = edit(original, {"ttl_dec": 1})
    assert h_old == 14 and h_new == 14
    assert egress_bytes(original, {"ttl_dec": 1}) == original


def test_ttl_on_non_ip():
    original = frame([T1], 0x86DD, ipv4() + bytes(40))
    assert edit(original, {"ttl_dec": 1})[1] == 18


def test_header_lengths_over_random_rules():
    rng = random.Random(3)
    seen = set()
    for _ in range(3000):
        tags = [[], [T1], [S1, T2]][rng.randrange(3)]
        ethertype = rng.choice([0x0800, 0x88B5])
        original = frame(tags, ethertype, ipv4(ttl=rng.randrange(2, 256)) + bytes(40), rng.randrange(60, 200))
        rule = {"pop_count": rng.randrange(4), "push_count": rng.randrange(4), "translate": rng.randrange(2),
                "ttl_dec": rng.randrange(2), "tci_a": rng.getrandbits(16), "tci_b": rng.getrandbits(16),
                "tpid_a": rng.randrange(2), "set_dmac": rng.randrange(2), "dmac": rng.getrandbits(48)}
        header, h_old, h_new = edit(original, rule)
        assert h_old in (14, 18, 22, 26, 30, 34)
        assert h_new in (14, 18, 22, 26, 30, 34)
        assert len(header) == h_new
        out = egress_bytes(original, rule)
        assert len(out) == len(original) - h_old + h_new
        assert out[h_new:] == original[h_old:]
        seen.add((h_old, h_new))
    assert len(seen) >= 12
