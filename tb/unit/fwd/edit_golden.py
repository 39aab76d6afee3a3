#!/usr/bin/env python3
# =============================================================================
# edit_golden.py : edit-engine test vectors with expected headers
# =============================================================================
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

RULE_FIELDS = [            # name, width, from bit 143 down
    ("reserved", 3), ("mpls_reserved", 1), ("set_dmac", 1), ("set_smac", 1),
    ("ttl_dec", 1), ("pop_count", 2), ("translate", 1), ("translate_tpid", 1),
    ("push_count", 2), ("tpid_a", 1), ("reserved2", 2), ("tci_a", 16),
    ("tci_b", 16), ("dmac", 48), ("smac", 48),
]


def pack_rule(rule):
    value = 0
    for name, width in RULE_FIELDS:
        value = (value << width) | (rule[name] & ((1 << width) - 1))
    return value


def ones_add(a, b):
    s = a + b
    return (s & 0xFFFF) + (s >> 16)


# -----------------------------------------------------------------------------
# Edit of one copy, written from the forwarding rules
# -----------------------------------------------------------------------------
def edit(frame, ntags, ipv4, rule):
    tags = [(frame[12 + 4 * i] << 8 | frame[13 + 4 * i],
             frame[14 + 4 * i] << 8 | frame[15 + 4 * i]) for i in range(ntags)]
    l2 = 14 + 4 * ntags
    ethertype = frame[l2 - 2:l2]
    tpid_a = 0x88A8 if rule["tpid_a"] else 0x8100

    pop = min(min(rule["pop_count"], 2), len(tags))
    tags = tags[pop:]
    if rule["translate"] and tags:
        tpid, tci = tags[0]
        tci = (tci & 0xF000) | (rule["tci_a"] & 0x0FFF)
        if rule["translate_tpid"]:
            tpid = tpid_a
        tags[0] = (tpid, tci)
    push = min(min(rule["push_count"], 2), 2 - len(tags))
    if push == 2:
        tags = [(tpid_a, rule["tci_a"]), (0x8100, rule["tci_b"])] + tags
    elif push == 1:
        tags = [(tpid_a, rule["tci_a"])] + tags

    dmac = rule["dmac"].to_bytes(6, "big") if rule["set_dmac"] else bytes(frame[0:6])
    smac = rule["smac"].to_bytes(6, "big") if rule["set_smac"] else bytes(frame[6:12])

    # a rule rewritten after admission can meet a TTL that admission let through
    ttl_active = rule["ttl_dec"] and ipv4 and frame[l2 + 8] >= 2
    header = bytearray(dmac + smac)
    for tpid, tci in tags:
        header += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    header += bytes(ethertype)
    if ttl_active:
        ip = bytearray(frame[l2:l2 + 12])
        ttl, proto = ip[8], ip[9]
        checksum = ip[10] << 8 | ip[11]
        m_old = ttl << 8 | proto
        m_new = (ttl - 1) << 8 | proto
        s = ones_add(ones_add(~checksum & 0xFFFF, ~m_old & 0xFFFF), m_new)
        checksum = ~s & 0xFFFF
        ip[8] = ttl - 1
        ip[10], ip[11] = checksum >> 8, checksum & 0xFF
        header += ip
    h_old = l2 + (12 if ttl_active else 0)
    return h_old, bytes(header)


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
def random_frame(rng, ntags, ipv4, outer_tpid, ttl, checksum):
    frame = bytearray(rng.randrange(256) for _ in range(48))
    if ntags >= 1:
        frame[12:14] = outer_tpid.to_bytes(2, "big")
    if ntags == 2:
        frame[16:18] = (0x8100).to_bytes(2, "big")
    l2 = 14 + 4 * ntags
    if ntags == 0 and frame[12:14] in (b"\x81\x00", b"\x88\xa8"):
        frame[12] = 0x86
    if ntags == 1 and frame[16:18] == b"\x81\x00":
        frame[16] = 0x86
    if ipv4:
        frame[l2 - 2:l2] = b"\x08\x00"
        frame[l2] = 0x40 | rng.randrange(5, 16)
        frame[l2 + 8] = ttl
        frame[l2 + 10:l2 + 12] = checksum.to_bytes(2, "big")
    return frame


# The project model must agree with the edit above on every copy; a model
# that cannot be loaded is a failure.
def model_check(cases):
    try:
        sys.path.insert(0, ROOT)
        from model.edit import edit as model_edit
    except Exception as error:
        print(f"FAIL edit_golden_matches_model (model not loaded: {error})")
        return
    misses = 0
    for frame, rule, h_old, header in cases:
        try:
            got = model_edit(bytes(frame) + bytes(12), pack_rule(rule))
        except Exception as error:
            got = (repr(error), 0, 0)
        if got != (header, h_old, len(header)):
            misses += 1
    if misses:
        print(f"FAIL edit_golden_matches_model ({misses} of {len(cases)} copies differ)")
    else:
        print(f"PASS edit_golden_matches_model")


def write_case(out, group, mask, ntags, ipv4, head, length, tclass, frame):
    ncells = (length + 63) // 64
    hdr = int.from_bytes(frame, "little")
    out.write(f"{group:02x} {mask:x} {ntags:x} {ipv4:x} {head:03x} "
              f"{length:03x} {ncells:02x} {tclass:x} {hdr:096x}\n")


def write_copy(out, port, h_old, header):
    cell = bytearray(48)
    cell[48 - len(header):] = header
    image = int.from_bytes(cell, "little")
    out.write(f"C {port:x} {h_old:02x} {len(header):02x} {image:096x}\n")


# -----------------------------------------------------------------------------
# TTL rules written between admission and edit
# -----------------------------------------------------------------------------
# Each request is followed by the four rules that the host writes after the
# request has been taken. Every rule sets ttl_dec, and the tag operations
# differ by port so that H' takes several values.
def rewrite_vectors(rng, out):
    count = 0
    group = 120
    for ttl in (0, 1, 2):
        for ntags in range(3):
            for checksum in (rng.choice([0x0000, 0xFFFF, 0x0100]), rng.randrange(1 << 16)):
                frame = random_frame(rng, ntags, 1, rng.choice([0x8100, 0x88A8]), ttl, checksum)
                out.write("T ")
                write_case(out, group, 0xF, ntags, 1, rng.randrange(2048),
                           rng.randrange(60, 1523), rng.randrange(4), frame)
                rules = []
                for port in range(4):
                    rule = {name: rng.randrange(1 << width) for name, width in RULE_FIELDS}
                    rule["ttl_dec"] = 1
                    rule["push_count"] = port if port < 3 else rng.randrange(4)
                    rule["pop_count"] = rng.randrange(4)
                    rules.append(rule)
                    out.write(f"U {group * 4 + port:03x} {pack_rule(rule):036x}\n")
                for port in range(4):
                    h_old, header = edit(frame, ntags, 1, rules[port])
                    if (h_old == 14 + 4 * ntags) != (ttl < 2):
                        raise SystemExit(f"rewrite vector with TTL {ttl} has H {h_old}")
                    write_copy(out, port, h_old, header)
                    count += 1
                group = 120 + (group - 119) % 8
    return count


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    out = open(sys.argv[1], "w")
    checked = []

    # Every combination of the operation bits once: 512 rules, one a slot.
    rules = []
    for index in range(512):
        bits = index
        rule = {name: rng.randrange(1 << width) for name, width in RULE_FIELDS}
        rule["pop_count"], bits = bits & 3, bits >> 2
        rule["push_count"], bits = bits & 3, bits >> 2
        rule["translate"], bits = bits & 1, bits >> 1
        rule["translate_tpid"], bits = bits & 1, bits >> 1
        rule["tpid_a"], bits = bits & 1, bits >> 1
        rule["ttl_dec"], bits = bits & 1, bits >> 1
        rule["set_dmac"] = bits & 1
        rule["set_smac"] = (index >> 3) & 1
        rules.append(rule)
        out.write(f"W {index:03x} {pack_rule(rule):036x}\n")

    checksums = [0x0000, 0xFFFF, 0xFEFF, 0x0100, 0x00FF, 0x0001, 0xFFFE, 0x8000]
    count = 0
    for group in range(128):
        for ntags in range(3):
            for ipv4 in (0, 1):
                ttl = rng.choice([2, 3, 128, 255, rng.randrange(2, 256)])
                checksum = rng.choice(checksums + [rng.randrange(1 << 16)] * 4)
                outer = rng.choice([0x8100, 0x88A8])
                frame = random_frame(rng, ntags, ipv4, outer, ttl, checksum)
                mask = 0xF if rng.random() < 0.8 else rng.randrange(1, 16)
                head = rng.randrange(2048)
                length = rng.randrange(60, 1523)
                tclass = rng.randrange(4)
                out.write("R ")
                write_case(out, group, mask, ntags, ipv4, head, length, tclass, frame)
                for port in range(4):
                    if not mask >> port & 1:
                        continue
                    h_old, header = edit(frame, ntags, ipv4, rules[group * 4 + port])
                    checked.append((frame, rules[group * 4 + port], h_old, header))
                    write_copy(out, port, h_old, header)
                    count += 1
    rewritten = rewrite_vectors(rng, out)
    out.write("E\n")
    out.close()
    print(f"edit_golden: {count} copies, {rewritten} under rewritten TTL rules")
    model_check(checked)


if __name__ == "__main__":
    main()
