# =============================================================================
# test_checksum.py : incremental TTL checksum against full recompute
# =============================================================================
import random

import pytest

from model.edit import ipv4_checksum, ttl_checksum_update


def full_checksum(header):
    total = 0
    for i in range(0, 20, 2):
        if i == 10:
            continue
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def random_header(rng, ttl):
    header = bytearray(rng.getrandbits(8) for _ in range(20))
    header[0] = 0x45
    header[8] = ttl
    header[10:12] = b"\x00\x00"
    checksum = full_checksum(header)
    header[10:12] = checksum.to_bytes(2, "big")
    return header


def test_full_recompute_matches_reference():
    rng = random.Random(7)
    for _ in range(500):
        header = random_header(rng, rng.randrange(256))
        assert ipv4_checksum(header) == full_checksum(header)


@pytest.mark.parametrize("ttl", range(1, 256))
def test_incremental_equals_recompute_for_every_ttl(ttl):
    rng = random.Random(ttl)
    for _ in range(200):
        header = random_header(rng, ttl)
        m = (header[8] << 8) | header[9]
        m_new = ((ttl - 1) << 8) | header[9]
        hc = (header[10] << 8) | header[11]
        edited = bytearray(header)
        edited[8] = ttl - 1
        assert ttl_checksum_update(hc, m, m_new) == full_checksum(edited)


def test_sum_edge_cases():
    # headers whose one's complement sum lands on 0xFFFF or 0x0000 before and after the edit
    rng = random.Random(99)
    hits = 0
    for _ in range(200000):
        header = random_header(rng, rng.randrange(2, 256))
        hc = (header[10] << 8) | header[11]
        if hc not in (0x0000, 0xFFFF, 0x0001, 0xFFFE, 0x0100, 0xFEFF):
            continue
        hits += 1
        ttl = header[8]
        edited = bytearray(header)
        edited[8] = ttl - 1
        m = (ttl << 8) | header[9]
        m_new = ((ttl - 1) << 8) | header[9]
        assert ttl_checksum_update(hc, m, m_new) == full_checksum(edited)
    assert hits > 0
