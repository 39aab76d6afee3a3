# =============================================================================
# edit.py : per-copy header edit, TTL checksum and splice
# =============================================================================

from model.packet import parse, TPID_VLAN, TPID_SVLAN, ETHERTYPE_MPLS, ETHERTYPE_MPLS_MULTICAST
from model.tables import rule_decode

CELL_BYTES = 64
MAX_HEADER = 46


# -----------------------------------------------------------------------------
# Checksums
# -----------------------------------------------------------------------------
def ones_add(a, b):
    total = a + b
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ttl_checksum_update(hc, m, m_new):
    """RFC 1624 equation 3: HC' = ~(~HC + ~m + m')."""
    total = ones_add(ones_add(~hc & 0xFFFF, ~m & 0xFFFF), m_new & 0xFFFF)
    return ~total & 0xFFFF


def ipv4_checksum(header_bytes):
    header = bytearray(header_bytes)
    header[10:12] = b"\x00\x00"
    total = 0
    for i in range(0, len(header) - 1, 2):
        total = ones_add(total, (header[i] << 8) | header[i + 1])
    return ~total & 0xFFFF


# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
def rule_fields(rule):
    if isinstance(rule, int):
        return rule_decode(rule)
    fields = rule_decode(0)
    fields.update({key: value for key, value in (rule or {}).items() if key in fields})
    return fields


def ttl_active(parsed, rule):
    return bool(rule_fields(rule)["ttl_dec"]) and parsed["ipv4"] and parsed["ttl"] >= 2


def label_push(parsed, rule, stack):
    """Labels pushed on a copy: none without a flow hit (stack None) or on a frame neither IPv4 nor MPLS."""
    r = rule_fields(rule)
    if stack is None or not (parsed["ipv4"] or parsed["mpls"]):
        return 0
    return r["label_count"]


def label_refused(parsed, rule, stack):
    """Admission refuses the copy when its rule would push labels on a frame neither IPv4 nor MPLS."""
    r = rule_fields(rule)
    return stack is not None and bool(r["label_count"]) and bool(r["label_refuse"]) \
        and not (parsed["ipv4"] or parsed["mpls"])


def edit(frame, rule, stack=None, colour=None):
    """New header, original header length H and new header length H'.

    stack is the label stack of the flow entry that the frame hit, or None on a miss or flood.
    colour is the meter colour of a metered frame, None for a frame without a meter.
    """
    r = rule_fields(rule)
    p = parse(frame)
    tpid_a = TPID_SVLAN if r["tpid_a"] else TPID_VLAN

    # tags
    tags = list(p["tags"])
    tags = tags[min(min(r["pop_count"], 2), len(tags)):]
    if r["translate"] and tags:
        tpid, tci = tags[0]
        tci = (tci & 0xF000) | (r["tci_a"] & 0x0FFF)
        if r["translate_tpid"]:
            tpid = tpid_a
        tags[0] = (tpid, tci)
    push = min(min(r["push_count"], 2), 2 - len(tags))
    if push == 2:
        tags = [(tpid_a, r["tci_a"]), (TPID_VLAN, r["tci_b"])] + tags
    elif push == 1:
        tags = [(tpid_a, r["tci_a"])] + tags

    # colour into the outer DEI of a metered copy, whether the tag was pushed, translated or kept
    if colour is not None and r["dei_mark"] and tags:
        tpid, tci = tags[0]
        tags[0] = (tpid, (tci & ~0x1000) | (int(colour == "yellow") << 12))

    # TTL
    active = bool(r["ttl_dec"]) and p["ipv4"] and p["ttl"] >= 2
    ip = b""
    if active:
        l2 = p["l2"]
        ip = bytearray(frame[l2:l2 + 12])
        ttl_new = (ip[8] - 1) & 0xFF
        m = (ip[8] << 8) | ip[9]
        m_new = (ttl_new << 8) | ip[9]
        checksum = ttl_checksum_update((ip[10] << 8) | ip[11], m, m_new)
        ip[8] = ttl_new
        ip[10:12] = checksum.to_bytes(2, "big")

    # labels
    count = label_push(p, rule, stack)
    labels = b""
    if count:
        if not r["label_ttl_copy"]:
            label_ttl = stack["ttl"]
        elif p["ipv4"]:
            label_ttl = ip[8] if active else p["ttl"]
        else:
            label_ttl = p["label_ttl"]
        for k in range(count):
            value, tc = stack["labels"][k]
            bottom = int(k == count - 1 and p["ipv4"])
            labels += ((value << 12) | (tc << 9) | (bottom << 8) | label_ttl).to_bytes(4, "big")
        ethertype = ETHERTYPE_MPLS_MULTICAST if r["label_multicast"] else ETHERTYPE_MPLS
    else:
        ethertype = p["ethertype"]

    # MACs, tags, EtherType, labels and IPv4 bytes 0..11
    dmac = r["dmac"] if r["set_dmac"] else p["dmac"]
    smac = r["smac"] if r["set_smac"] else p["smac"]
    header = bytearray(dmac.to_bytes(6, "big") + smac.to_bytes(6, "big"))
    for tpid, tci in tags:
        header += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    header += ethertype.to_bytes(2, "big") + labels + ip

    original = p["l2"] + (12 if active else 0)
    return bytes(header), original, len(header)


# -----------------------------------------------------------------------------
# Headroom and splice
# -----------------------------------------------------------------------------
def headroom_cell(new_header, fill=0):
    offset = CELL_BYTES - len(new_header)
    return bytes([fill]) * offset + bytes(new_header), offset


def splice(headroom_cell_bytes, offset, payload_bytes, H, L):
    return bytes(headroom_cell_bytes[offset:CELL_BYTES]) + bytes(payload_bytes[H:L])


def egress_bytes(frame, rule, stack=None):
    new_header, original, _ = edit(frame, rule, stack)
    cell, offset = headroom_cell(new_header)
    return splice(cell, offset, frame, original, len(frame))
