# =============================================================================
# test_oam.py : OAM model against the specification, rule by rule
# =============================================================================
import pytest

from model.oam import (CCM_PORT_SHARE, HOST_RX_FRAMES, HOST_RX_WORDS, HOST_SKIP_CYCLES, INTERVAL_TICKS,
                       LOC_QUARTERS, MEP_SLOT_CYCLES, TICK_CYCLES, TRAP_CCM, TRAP_CFM, TRAP_LLDP, TRAP_SLOW,
                       HostReceive, LocalFrame, LocalPort, MepConfig, Oam, RemoteConfig, Trap, ccm_frame,
                       count_tags, highest_defect, highest_levels, maid_words, mep_status_word, parse_ccm,
                       present_rdi, trap_decision, window_word, words)

MAID = bytes([1, 4, 5]) + b"carrier" + bytes(range(100, 138))
MAC = 0x02_00_5E_10_20_30
TICK = TICK_CYCLES


def local_mep(**fields):
    settings = dict(enable=1, rdi_auto=1, interval=1, mel=4, mepid=10, port=0, vid=100)
    settings.update(fields)
    return MepConfig(**settings)


def far_ccm(mepid=20, sequence=0, rdi=0, interval=1, mel=4, vid=100, maid=MAID, port_up=True, tpid_s=0):
    far = MepConfig(enable=1, interval=interval, mel=mel, mepid=mepid, vid=vid, tpid_s=tpid_s)
    return ccm_frame(far, maid, sequence, rdi, 0x02_00_00_00_00_99, port_up)


def engine(sweep_start=0, sweep_step=0, **fields):
    """One local MEP 0 expecting MEPID 20 in remote entry 0, from a core reset."""
    oam = Oam(sweep_start, sweep_step)
    oam.configure(0, 0, local_mep(**fields), MAID, {0: 20})
    oam.core_reset()
    return oam


def frame(ethertype, tags=(), mel=0, opcode=1, length=64):
    data = bytes.fromhex("0180c2000030") + bytes.fromhex("020000000001")
    for tpid, tci in tags:
        data += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    data += ethertype.to_bytes(2, "big") + bytes([mel << 5, opcode, 1, 70])
    return data + bytes(length - len(data))


# -----------------------------------------------------------------------------
# CCM frame
# -----------------------------------------------------------------------------
def test_ccm_untagged_layout():
    cfg = local_mep(vid=0, mel=5, mepid=0x1ABC, interval=3, pcp=6)
    data = ccm_frame(cfg, MAID, 0x01020304, 1, MAC)
    assert len(data) == 97
    assert data[0:6] == bytes.fromhex("0180c2000035")
    assert data[6:12] == MAC.to_bytes(6, "big")
    assert data[12:14] == b"\x89\x02"
    assert data[14] == 5 << 5 and data[15] == 1
    assert data[16] == 0x80 | 3 and data[17] == 70
    assert data[18:22] == bytes([1, 2, 3, 4])
    assert data[22:24] == bytes([0x1A, 0xBC])
    assert data[24:72] == MAID
    assert data[72:88] == bytes(16)
    assert data[88:92] == bytes([2, 0, 1, 2])
    assert data[92:96] == bytes([4, 0, 1, 1])
    assert data[96] == 0
    assert data[18 + 70] == 2


@pytest.mark.parametrize("tpid_s, tpid", [(0, 0x8100), (1, 0x88A8)])
def test_ccm_tagged_layout(tpid_s, tpid):
    cfg = local_mep(vid=0xABC, pcp=5, tpid_s=tpid_s, mel=7, interval=7, rdi_auto=0)
    data = ccm_frame(cfg, MAID, 7, 0, MAC, port_up=False)
    assert len(data) == 101
    assert data[12:16] == tpid.to_bytes(2, "big") + (5 << 13 | 0xABC).to_bytes(2, "big")
    assert data[16:18] == b"\x89\x02"
    assert data[5] == 0x37 and data[18] == 7 << 5
    assert data[20] == 7
    assert data[96:100] == bytes([4, 0, 1, 2])
    assert data[100] == 0
    fields = parse_ccm(data)
    assert (fields["ntags"], fields["vid"], fields["mel"], fields["interval"]) == (1, 0xABC, 7, 7)
    assert (fields["sequence"], fields["mepid"], fields["maid"]) == (7, 10, MAID)
    assert (fields["port_status"], fields["interface_status"], fields["rdi"]) == (2, 2, 0)


def test_parse_tlvs_absent_and_moved():
    data = bytearray(far_ccm(vid=0))
    data[88] = 0                                   # End TLV in place of Port Status
    fields = parse_ccm(bytes(data))
    assert (fields["port_status"], fields["interface_status"]) == (0, 0)

    # an organization-specific TLV ahead of the two status TLVs, with a first TLV offset of 74
    data = bytearray(far_ccm(vid=0))
    body = bytes([31, 0, 4, 0, 0x12, 0x34, 0x56]) + bytes([4, 0, 1, 6]) + bytes([2, 0, 1, 1]) + b"\x00"
    data = bytes(data[:17]) + bytes([74]) + bytes(data[18:88]) + bytes(4) + body
    fields = parse_ccm(data)
    assert (fields["port_status"], fields["interface_status"]) == (1, 6)


# -----------------------------------------------------------------------------
# Trap
# -----------------------------------------------------------------------------
KEYS = [(1, 3, 100, 4), (1, 3, 100, 2), (1, 3, 0, 6), (0, 3, 200, 7), (1, 5, 100, 1)]


@pytest.mark.parametrize("port, tags, mel, opcode, expect", [
    (3, [(0x8100, 100)], 4, 1, Trap(True, TRAP_CCM, 100)),
    (3, [(0x8100, 0x6064)], 0, 3, Trap(True, TRAP_CFM, 100)),            # PCP bits ignored
    (3, [(0x8100, 100)], 5, 1, Trap(False, 0, 100)),                     # above the highest MEL there
    (3, [(0x88A8, 100), (0x8100, 7)], 3, 1, Trap(True, TRAP_CCM, 100)),
    (3, [(0x8100, 100), (0x8100, 7)], 4, 5, Trap(True, TRAP_CFM, 100)),
    (3, [(0x8100, 100), (0x88A8, 7)], 4, 1, Trap(False, 0, 100)),        # 0x88A8 inside is no tag
    (3, [(0x8100, 200)], 0, 1, Trap(False, 0, 200)),                     # MEP there is disabled
    (3, [(0x8100, 300)], 0, 1, Trap(False, 0, 300)),                     # no MEP on the VID
    (3, [], 6, 1, Trap(True, TRAP_CCM, 0)),
    (3, [], 7, 1, Trap(False, 0, 0)),
    (3, [(0x8100, 0)], 2, 1, Trap(True, TRAP_CCM, 0)),                   # priority tag, outer VID 0
    (5, [(0x8100, 100)], 1, 1, Trap(True, TRAP_CCM, 100)),
    (5, [(0x8100, 100)], 2, 1, Trap(False, 0, 100, 0b0000_1000)),         # refused at port 3
    (4, [(0x8100, 100)], 0, 1, Trap(False, 0, 100, 0b0010_1000)),         # no MEP on the port
])
def test_trap_cfm(port, tags, mel, opcode, expect):
    data = frame(0x8902, tags, mel, opcode)
    assert trap_decision(data, port, KEYS, 1, 1) == expect
    assert trap_decision(data, port, highest_levels(KEYS), 1, 1) == expect


@pytest.mark.parametrize("tags, ntags", [
    ([], 0), ([(0x8100, 1)], 1), ([(0x88A8, 1)], 1), ([(0x88A8, 1), (0x8100, 2)], 2),
    ([(0x8100, 1), (0x8100, 2)], 2), ([(0x8100, 1), (0x88A8, 2)], 1), ([(0x9100, 1)], 0),
])
def test_count_tags(tags, ntags):
    assert count_tags(frame(0x8902, tags)) == ntags


@pytest.mark.parametrize("ethertype, tags, slow, lldp, expect", [
    (0x8809, [], 1, 0, Trap(True, TRAP_SLOW, 0)),
    (0x8809, [], 0, 1, Trap(False, 0, 0)),
    (0x88CC, [], 0, 1, Trap(True, TRAP_LLDP, 0)),
    (0x88CC, [], 1, 0, Trap(False, 0, 0)),
    (0x88CC, [(0x8100, 9)], 1, 1, Trap(False, 0, 9)),
    (0x8809, [(0x88A8, 9)], 1, 1, Trap(False, 0, 9)),
    (0x0800, [], 1, 1, Trap(False, 0, 0)),
])
def test_trap_slow_and_lldp(ethertype, tags, slow, lldp, expect):
    assert trap_decision(frame(ethertype, tags), 2, KEYS, slow, lldp) == expect


def test_trap_follows_mep_table_and_trap_cfg():
    oam = Oam()
    data = frame(0x8902, [(0x8100, 100)], 4)
    assert not oam.trap(data, 0).trapped
    oam.table_write(10, 6, 9, local_mep().words())
    assert oam.trap(data, 0) == Trap(True, TRAP_CCM, 100)
    oam.table_write(20, 6, 9, local_mep(enable=0).words())
    assert not oam.trap(data, 0).trapped
    oam.reg_write(30, 0x0508 + 0x20 * 6, 2)
    assert oam.trap(frame(0x88CC), 6) == Trap(True, TRAP_LLDP, 0)
    assert not oam.trap(frame(0x88CC), 5).trapped
    oam.core_reset()
    assert oam.trap(frame(0x88CC), 6).trapped                             # TRAP_CFG kept


# -----------------------------------------------------------------------------
# Local queues
# -----------------------------------------------------------------------------
def test_ccm_queue_port_share_and_total():
    local = LocalPort()
    for port in range(4):
        for _ in range(CCM_PORT_SHARE):
            assert local.offer(LocalFrame(bytes(64), port, TRAP_CCM, 1))
        assert not local.offer(LocalFrame(bytes(64), port, TRAP_CCM, 1))
    assert local.ccm_counts() == (32, 32)
    assert not local.offer(LocalFrame(bytes(64), 4, TRAP_CCM, 1))
    local.ccm.popleft()
    assert local.offer(LocalFrame(bytes(64), 4, TRAP_CCM, 1))


def test_ccm_queue_cells():
    local = LocalPort()
    for _ in range(8):
        assert local.offer(LocalFrame(bytes(101), 1, TRAP_CCM, 1))          # 2 cells each
    assert local.ccm_counts(1) == (8, 16)
    assert not local.offer(LocalFrame(bytes(64), 1, TRAP_CCM, 1))
    assert local.offer(LocalFrame(bytes(513), 2, TRAP_CCM, 1))              # 9 cells
    assert not local.offer(LocalFrame(bytes(513), 2, TRAP_CCM, 1))          # 18 cells of port 2
    assert local.offer(LocalFrame(bytes(1024), 3, TRAP_CCM, 1))             # 16 cells, the whole share
    assert not local.offer(LocalFrame(bytes(1025), 4, TRAP_CCM, 1))         # 17 cells never fit
    assert local.offer(LocalFrame(bytes(1024), 5, TRAP_CCM, 1))
    assert local.offer(LocalFrame(bytes(101), 6, TRAP_CCM, 1))
    assert local.ccm_counts() == (12, 59)
    assert not local.offer(LocalFrame(bytes(101), 7, TRAP_CCM, 1))          # 61 cells
    assert local.offer(LocalFrame(bytes(64), 7, TRAP_CCM, 1))
    assert local.ccm_counts() == (13, 60)


def test_host_queue_limits():
    local = LocalPort()
    for k in range(64):
        assert local.offer(LocalFrame(bytes(64), k % 8, TRAP_LLDP, 0))
    assert local.host_counts() == (64, 64)
    assert not local.offer(LocalFrame(bytes(64), 0, TRAP_SLOW, 0))
    local.host.clear()
    local.cell_limit = 100
    for _ in range(4):
        assert local.offer(LocalFrame(bytes(1522), 0, TRAP_CFM, 0))        # 24 cells each
    assert not local.offer(LocalFrame(bytes(320), 0, TRAP_CFM, 0))          # 96 + 5 > 100
    assert local.offer(LocalFrame(bytes(256), 0, TRAP_CFM, 0))              # 96 + 4


def test_queue_drops_counted_and_release_when_read():
    oam = engine()
    data = far_ccm()
    for k in range(9):
        assert oam.admit(100 + k, data, 0, Trap(True, TRAP_CCM, 100)) == (k < 8)     # 2 cells each
    assert oam.counters[0]["TRAP_CCM_DROP"] == 1
    assert oam.reg_read(200, 0x0604) == 8 | 16 << 16
    assert oam.receive_next(300).result == "valid"
    assert oam.reg_read(301, 0x0604) == 7 | 14 << 16
    assert oam.admit(400, data, 0, Trap(True, TRAP_CCM, 100))
    assert oam.counters[0]["CCM_RX"] == 1


# -----------------------------------------------------------------------------
# Host receive buffer
# -----------------------------------------------------------------------------
def test_host_buffer_room_rule():
    buffer = HostReceive()
    buffer.push(LocalFrame(bytes(1522), 0, TRAP_CFM, 0))                   # 381 words
    buffer.push(LocalFrame(bytes(1522), 1, TRAP_CFM, 0))
    assert buffer.room() == HOST_RX_WORDS - 762
    assert not buffer.fits(1522)
    assert buffer.fits(4 * 261) and not buffer.fits(4 * 261 + 1)          # room >= words + 1
    buffer.push(LocalFrame(bytes(4 * 261), 2, TRAP_LLDP, 0))
    assert buffer.room() == 1 and not buffer.fits(1)


def test_host_buffer_frame_limit():
    buffer = HostReceive()
    for k in range(HOST_RX_FRAMES):
        assert buffer.fits(64)
        buffer.push(LocalFrame(bytes(64), k, TRAP_SLOW, 0))
    assert buffer.room() == 0 and not buffer.fits(60)
    buffer.release()
    assert buffer.room() == HOST_RX_WORDS - 6 * 16


def test_host_window_info_and_release():
    oam = engine()
    oam.reg_write(0, 0x0508 + 0x20 * 3, 3)
    lldp = bytes(range(12)) + b"\x88\xcc" + bytes(range(52))                       # 66 bytes
    assert oam.trap(lldp, 3) == Trap(True, TRAP_LLDP, 0)
    assert oam.admit(10, lldp, 3, oam.trap(lldp, 3))
    assert oam.reg_read(11, 0x0618) == 1
    assert oam.reg_read(12, 0x0610) == 66 | 3 << 12 | TRAP_LLDP << 16 | 1 << 31
    window = [oam.reg_read(13, 0x2000 + 4 * k) for k in range(20)]
    assert window[0] == 0x00010203 and window[3] == 0x88CC0001
    assert window[16] == int.from_bytes(lldp[64:66] + bytes(2), "big")
    assert window[17:] == [0, 0, 0]
    assert window == [window_word(lldp, k) for k in range(20)]
    oam.reg_write(14, 0x0614, 1)
    assert oam.reg_read(15, 0x0610) == 0 and oam.reg_read(15, 0x0618) == 0 and oam.reg_read(15, 0x2000) == 0
    assert [e.kind for e in oam.events] == ["irq_host_rx"]


def test_host_queue_waits_for_buffer_room():
    oam = engine()
    trap = Trap(True, TRAP_CFM, 100)
    for k in range(4):
        assert oam.admit(10 + k, bytes([k]) * 1522, 1, trap)
    assert oam.reg_read(20, 0x0618) == 2
    assert oam.reg_read(20, 0x0608) == 2 | 48 << 16
    oam.reg_write(30, 0x0614, 1)
    assert oam.reg_read(31, 0x0618) == 2 and oam.reg_read(31, 0x0608) == 1 | 24 << 16
    assert oam.reg_read(32, 0x2000) == 0x01010101


# -----------------------------------------------------------------------------
# Receive checks
# -----------------------------------------------------------------------------
def receive(oam, cycle, **ccm):
    return oam.receive(cycle, far_ccm(**ccm), 0)


@pytest.mark.parametrize("ccm, result", [
    (dict(), "valid"),
    (dict(mel=3), "xcon"),
    (dict(mel=3, maid=bytes(48), mepid=99), "xcon"),                     # step 1 before 2 and 3
    (dict(maid=bytes([0xFF]) + MAID[1:]), "xcon"),
    (dict(maid=MAID[:-1] + bytes([MAID[-1] ^ 1])), "xcon"),
    (dict(maid=MAID[:-1] + bytes([0]), mepid=99, interval=2), "xcon"),   # step 2 before 3 and 4
    (dict(mepid=10), "error"),                                          # the MEP's own MEPID
    (dict(mepid=21), "error"),
    (dict(mepid=21, interval=3), "error"),
    (dict(interval=2), "error"),
    (dict(interval=0), "error"),
])
def test_receive_checks_in_order(ccm, result):
    oam = engine()
    outcome = receive(oam, 5000, **ccm)
    assert outcome.result == result
    bit = {"valid": None, "xcon": 4, "error": 3}[result]
    assert oam.defects(5001, 0) == (0 if bit is None else 1 << bit)


@pytest.mark.parametrize("tpid_s", [0, 1])
def test_receive_either_tpid(tpid_s):
    oam = engine()
    data = far_ccm(tpid_s=tpid_s)
    assert oam.trap(data, 0) == Trap(True, TRAP_CCM, 100)
    assert oam.receive(100, data, 0).result == "valid"


def test_receive_double_tagged():
    oam = engine()
    data = far_ccm()
    data = data[:16] + bytes.fromhex("81000005") + data[16:]              # C-tag inside the S-VID 100
    assert count_tags(data) == 2 and parse_ccm(data)["vid"] == 100
    assert oam.receive(100, data, 0).result == "valid"


def test_mep_choice_lowest_level_at_or_above():
    oam = Oam()
    for m, mel in ((0, 6), (1, 3), (2, 5), (3, 3)):
        oam.configure(0, m, local_mep(mel=mel, mepid=10 + m), MAID, {m: 20})
    oam.core_reset()
    assert oam.match_mep(0, 100, 0) == 1
    assert oam.match_mep(0, 100, 3) == 1
    assert oam.match_mep(0, 100, 4) == 2
    assert oam.match_mep(0, 100, 6) == 0
    assert oam.match_mep(0, 100, 7) is None
    assert oam.match_mep(0, 101, 0) is None
    outcome = receive(oam, 100, mel=4)
    assert (outcome.result, outcome.mep) == ("xcon", 2)
    outcome = oam.receive(200, far_ccm(mel=7), 0)
    assert outcome.result == "host"
    assert oam.reg_read(201, 0x0610) == 101 | TRAP_CCM << 16 | 100 << 18 | 1 << 31


def test_unmatched_ccm_without_room_is_counted():
    oam = engine()
    for k in range(HOST_RX_FRAMES):
        assert oam.receive(10 + k, far_ccm(vid=300), 4).result == "host"
    assert oam.receive(20, far_ccm(vid=300), 4).result == "host_drop"
    assert oam.counters[4]["TRAP_HOST_DROP"] == 1 and oam.counters[4]["CCM_RX"] == 8


def test_bad_ccm_counted_and_ignored():
    oam = engine()
    assert oam.receive(10, far_ccm(mel=1), 0, err=True).result == "bad"
    assert oam.defects(11, 0) == 0 and oam.counters[0]["CCM_RX"] == 1


def test_valid_ccm_latches_and_counts_gaps():
    oam = engine()
    assert receive(oam, 1000, sequence=5, rdi=1).gap is False
    data1 = oam.remote_words(1001, 0)[1]
    assert data1 == 0b10 | 2 << 2 | 1 << 4 | 1 << 7
    assert oam.defects(1001, 0) == 1
    assert receive(oam, 2000, sequence=6).gap is False
    assert receive(oam, 3000, sequence=8, port_up=False).gap is True
    assert receive(oam, 4000, sequence=8, port_up=False).gap is True
    assert receive(oam, 5000, sequence=9).gap is False
    words_ = oam.remote_words(5001, 0)
    assert words_[0] == RemoteConfig(1, 0, 20).word()
    assert words_[1] >> 16 == 2 and words_[2] == 9
    assert oam.defects(5001, 0) == 0


def test_gap_count_saturates_and_restarts():
    oam = engine()
    receive(oam, 100, sequence=0)
    oam.remotes[0].gaps = 0xFFFE
    receive(oam, 200, sequence=5)
    receive(oam, 300, sequence=9)
    assert oam.remote_words(301, 0)[1] >> 16 == 0xFFFF
    oam.table_write(400, 8, 0, [RemoteConfig(1, 0, 20).word()])
    assert oam.remote_words(401, 0)[1] >> 16 == 0


def test_sequence_wraps_without_gap():
    oam = engine()
    receive(oam, 1000, sequence=0xFFFFFFFF)
    assert receive(oam, 2000, sequence=0).gap is False


@pytest.mark.parametrize("port_up, tlv_value, defect", [(True, None, 0), (False, None, 1)])
def test_mac_status_defect(port_up, tlv_value, defect):
    oam = engine()
    receive(oam, 1000, port_up=port_up)
    assert oam.defects(1001, 0) == defect << 1
    assert present_rdi(oam.defects(1001, 0)) == defect
    assert oam.mep_status(1001, 0) >> 16 == defect


@pytest.mark.parametrize("port_status, interface_status, defect", [
    (2, 1, 0), (1, 1, 1), (0, 1, 0), (2, 0, 0), (2, 2, 1), (2, 3, 1), (2, 7, 1), (3, 1, 1)])
def test_mac_status_values(port_status, interface_status, defect):
    oam = engine()
    far = MepConfig(enable=1, interval=1, mel=4, mepid=20, vid=100)
    oam.receive(1000, ccm_frame(far, MAID, 0, 0, 1, port_status=port_status, interface_status=interface_status), 0)
    assert oam.defects(1001, 0) == defect << 1
    assert oam.remote_words(1001, 0)[1] >> 2 & 0x1F == port_status | interface_status << 2


def test_mac_status_over_several_remote_meps():
    oam = Oam()
    oam.configure(0, 0, local_mep(), MAID, {0: 20, 1: 21, 2: 22})
    oam.core_reset()
    far = {mepid: MepConfig(enable=1, interval=1, mel=4, mepid=mepid, vid=100) for mepid in (20, 21, 22)}

    def send(cycle, mepid, port_status=2, interface_status=1):
        data = ccm_frame(far[mepid], MAID, 0, 0, 1, port_status=port_status, interface_status=interface_status)
        assert oam.receive(cycle, data, 0).result == "valid"
        return oam.defects(cycle + 1, 0) >> 1 & 1

    assert send(100, 20, port_status=1) == 0            # one site blocked of three
    assert send(200, 21, port_status=1) == 0
    assert send(300, 22, port_status=0) == 0            # no Port Status TLV counts as up
    assert send(400, 22, port_status=1) == 1            # every site blocked
    assert send(500, 21) == 0
    assert send(600, 21, interface_status=2) == 1       # one interface down is enough
    assert send(700, 21, interface_status=0) == 0
    oam.table_write(800, 8, 1, [RemoteConfig(0, 0, 21).word()])
    assert oam.defects(801, 0) >> 1 & 1 == 1            # the enabled entries 0 and 2 are blocked


def test_port_status_blocked_and_absent():
    oam = engine()
    data = bytearray(far_ccm())
    data[95] = 1                                   # psBlocked
    oam.receive(1000, bytes(data), 0)
    assert oam.defects(1001, 0) == 0b10
    data[92] = 0                                   # no TLV from Port Status on
    oam.receive(2000, bytes(data), 0)
    assert oam.defects(2001, 0) == 0
    assert (oam.remote_words(2001, 0)[1] >> 2) & 0x1F == 0


def test_received_rdi_never_sets_own_rdi():
    oam = engine()
    receive(oam, 1000, rdi=1)
    assert oam.defects(1001, 0) == 1
    assert oam.mep_status(1001, 0) == mep_status_word(1, 0) == 1 | 1 << 8
    sent = oam.run_until(9 * TICK)
    assert [c.rdi for c in sent] == [0, 0, 0]


# -----------------------------------------------------------------------------
# Timers
# -----------------------------------------------------------------------------
def loc_changes(oam):
    return [(c.cycle, c.new >> 2 & 1) for c in oam.changes if (c.old ^ c.new) >> 2 & 1]


def test_entry_start_and_loc_window():
    oam = engine()
    oam.run_until(40 * TICK)
    # quarter ends of code 1 at every tick, tick 0 included, so the 14th is tick 13
    assert loc_changes(oam) == [(13 * TICK, 1)]
    assert oam.remote_words(40 * TICK, 0)[1] == 1 | 14 << 8


def test_ccm_and_fourteenth_quarter_in_one_tick():
    sweep = 400
    for offset, expect in ((sweep - 1, []), (sweep, []), (sweep + 1, [(20 * TICK + sweep, 1)])):
        oam = engine(sweep_start=sweep)
        receive(oam, 6 * TICK + sweep + 10)        # timer 0, quarters at ticks 7 to 20
        receive(oam, 20 * TICK + offset)
        oam.run_until(21 * TICK)
        changes = loc_changes(oam)
        if expect:
            expect = expect + [(20 * TICK + offset, 0)]
        assert changes == expect
        timer = oam.remote_words(21 * TICK, 0)[1] >> 8 & 0xF
        assert timer == (1 if offset <= sweep else 0)


def test_error_and_xcon_clear_after_fourteen_quarters():
    oam = engine(interval=2)                       # quarter of 3 ticks
    receive(oam, 5 * TICK + 7, mepid=99, interval=2)
    receive(oam, 7 * TICK, mel=1, interval=2)
    oam.run_until(60 * TICK)
    changes = [(c.cycle, c.new) for c in oam.changes]
    # error: quarter ends at ticks 6, 9 .. 45; xcon: ticks 9 .. 48; the silent entry: ticks 0 .. 39
    assert changes == [(5 * TICK + 7, 0b01000), (7 * TICK, 0b11000), (39 * TICK, 0b11100),
                       (45 * TICK, 0b10100), (48 * TICK, 0b00100)]


@pytest.mark.parametrize("mep_code, ccm_code, mepid, clear_tick", [
    (1, 3, 20, 420),        # error on the interval: 14 quarters of 30 ticks, ticks 30 to 420
    (1, 0, 20, 14),         # code 0 takes the MEP's own, quarters at ticks 1 to 14
    (0, 0, 99, 2_520_000),  # and code 7 when the MEP has none
])
def test_error_defect_times_on_offending_interval(mep_code, ccm_code, mepid, clear_tick):
    oam = engine(interval=mep_code)
    receive(oam, 10, interval=ccm_code, mepid=mepid)
    assert oam.defects(11, 0) & 0b1000
    oam.run_until(clear_tick * TICK + 1)
    falls = [c.cycle for c in oam.changes if c.old >> 3 & 1 and not c.new >> 3 & 1]
    assert falls == [clear_tick * TICK]


def test_xcon_latches_its_own_interval():
    oam = engine(interval=1)
    receive(oam, 10, maid=bytes(48), interval=2)               # quarters of 3 ticks: 3 .. 42
    receive(oam, 20 * TICK + 5, maid=bytes(48), interval=1)    # restarted on 1 tick: 21 .. 34
    oam.run_until(50 * TICK)
    falls = [c.cycle for c in oam.changes if c.old >> 4 & 1 and not c.new >> 4 & 1]
    assert falls == [34 * TICK]


def test_mep_write_restarts_defects_and_sequence():
    oam = engine()
    receive(oam, 1000, mel=2)
    sent = oam.run_until(10 * TICK)
    assert [(c.sequence, c.rdi) for c in sent] == [(0, 0), (1, 1), (2, 1)]
    oam.table_write(10 * TICK + 5, 6, 0, local_mep().words())
    assert oam.defects(10 * TICK + 6, 0) == 0
    assert oam.table_read(10 * TICK + 6, 6, 0)[2] == 0
    sent = oam.run_until(12 * TICK)
    assert [(c.cycle, c.sequence) for c in sent] == [(11 * TICK, 0)]


# -----------------------------------------------------------------------------
# Transmit schedule
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("code", [1, 2, 3])
def test_schedule_and_countdown(code):
    oam = Oam()
    oam.configure(0, 37, local_mep(interval=code, port=2), MAID)
    oam.core_reset()
    ticks = INTERVAL_TICKS[code]
    sent = oam.run_until(3 * ticks * TICK + 1)
    assert [c.cycle for c in sent] == [k * ticks * TICK + 37 * MEP_SLOT_CYCLES for k in range(3)]
    assert [c.sequence for c in sent] == [0, 1, 2]


def test_write_between_visits_sends_at_next_visit():
    oam = Oam()
    oam.configure(5 * TICK + 3 * MEP_SLOT_CYCLES, 3, local_mep(interval=4), MAID)        # in the visit's cycle
    oam.configure(5 * TICK + 4 * MEP_SLOT_CYCLES - 1, 4, local_mep(interval=4), MAID)    # a cycle before it
    sent = oam.run_until(7 * TICK)
    assert [(c.mep, c.cycle) for c in sent] == [(4, 5 * TICK + 4 * MEP_SLOT_CYCLES),
                                                (3, 6 * TICK + 3 * MEP_SLOT_CYCLES)]


def test_drop_on_down_port_advances_sequence():
    oam = engine()
    oam.reg_write(1, 0x050C, 0x11223344)
    oam.reg_write(1, 0x0510, 0xAABB)
    oam.port_state(3 * TICK, 0, 1)
    oam.port_state(5 * TICK, 0, 0)
    sent = oam.run_until(9 * TICK)
    # the visit in cycle 0 finds every port still in reset after the core reset
    assert [(c.sequence, c.dropped) for c in sent] == [(0, True), (1, True), (2, False)]
    assert sent[0].frame[6:12] == bytes(6)
    assert sent[2].frame[6:12] == bytes.fromhex("aabb11223344")
    assert sent[1].frame[96 + 3] == 2 and sent[2].frame[96 + 3] == 1
    assert oam.counters[0]["CCM_TX_DROP"] == 2


def test_core_reset_restarts_everything():
    oam = engine()
    receive(oam, 1000, mel=2, sequence=3)
    oam.run_until(20 * TICK)
    assert oam.reg_read(20 * TICK, 0x0640) == 20
    assert oam.reg_read(20 * TICK, 0x0630) == 1
    oam.reg_write(20 * TICK, 0x050C + 0x20 * 5, 0x12345678)
    oam.reg_write(20 * TICK, 0x0600, 100)
    oam.core_reset()
    assert oam.defects(0, 0) == 0 and oam.reg_read(0, 0x0630) == 0 and oam.reg_read(0, 0x0640) == 0
    assert oam.reg_read(0, 0x050C + 0x20 * 5) == 0x12345678 and oam.reg_read(0, 0x0600) == 64
    assert oam.table_read(0, 6, 0)[:2] == local_mep().words()
    assert oam.remote_words(0, 0)[1] == 0
    assert [(c.epoch, c.cycle, c.sequence) for c in oam.sent[-1:]] == [(2, 0, 0)]


def test_mep_changed_is_write_one_to_clear():
    oam = Oam()
    oam.configure(0, 40, local_mep(), MAID, {7: 20})
    oam.core_reset()
    oam.receive(100, far_ccm(mepid=77), 0)
    assert oam.reg_read(101, 0x0634) == 1 << 8 and oam.reg_read(101, 0x0630) == 0
    oam.reg_write(102, 0x0634, 1 << 9)
    assert oam.reg_read(103, 0x0634) == 1 << 8
    oam.reg_write(104, 0x0634, 1 << 8)
    assert oam.reg_read(105, 0x0634) == 0
    assert [(e.kind, e.value) for e in oam.events] == [("irq_defect", 40)]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def test_table_words():
    oam = Oam()
    data0 = 1 << 31 | 1 << 29 | 1 << 27 | 5 << 24 | 3 << 20 | 6 << 16 | 0x1FFF
    oam.table_write(0, 6, 63, [data0 | 1 << 30 | 0x7 << 13, 0xFFFFFFFF])
    assert oam.table_read(1, 6, 63) == [data0, 7 << 16 | 0xFFF, 0, 0, 0, 0, 0, 0]
    oam.table_write(2, 7, 127, maid_words(MAID, 1))
    assert oam.maids[63] == bytes(24) + MAID[24:]
    assert oam.table_read(3, 7, 126) == [0] * 8
    assert oam.table_read(3, 7, 127)[:6] == [int.from_bytes(MAID[24 + 4 * k:28 + 4 * k], "big") for k in range(6)]
    oam.table_write(4, 8, 255, [0xFFFFFFFF])
    assert oam.table_read(5, 8, 255)[0] == 1 << 31 | 63 << 16 | 0x1FFF
    for code, index in ((6, 64), (7, 128), (8, 256), (9, 0)):
        with pytest.raises(ValueError):
            oam.table_write(6, code, index, [0] * 8)


def test_remote_write_restarts_entry():
    oam = engine()
    receive(oam, 1000, rdi=1, sequence=4)
    oam.run_until(3 * TICK)
    oam.table_write(3 * TICK, 8, 0, [RemoteConfig(1, 0, 20).word()])
    assert oam.remote_words(3 * TICK, 0)[1:] == [0, 0]
    assert oam.defects(3 * TICK, 0) == 0
    oam.run_until(30 * TICK)
    assert loc_changes(oam) == [(16 * TICK, 1)]   # ticks 3 to 16 after the restart in tick 3


def test_disabled_entry_and_mep_stop_timers():
    oam = engine()
    oam.table_write(5 * TICK + 1, 8, 0, [RemoteConfig(0, 0, 20).word()])
    oam.run_until(40 * TICK)
    assert loc_changes(oam) == []
    oam.table_write(40 * TICK + 1, 8, 0, [RemoteConfig(1, 0, 20).word()])
    oam.table_write(41 * TICK + 1, 6, 0, local_mep(interval=0).words())
    oam.run_until(80 * TICK)
    assert oam.remote_words(80 * TICK, 0)[1] >> 8 & 0xF == 1
    oam.table_write(80 * TICK + 1, 6, 0, local_mep().words())
    oam.run_until(100 * TICK)
    assert loc_changes(oam) == [(93 * TICK, 1)]   # 13 more quarters, ticks 81 to 93


# -----------------------------------------------------------------------------
# Host transmit
# -----------------------------------------------------------------------------
def write_host_frame(oam, cycle, data):
    for k in range(words(len(data))):
        oam.reg_write(cycle, 0x2800 + 4 * k, window_word(data, k))


def test_host_transmit_refusals():
    oam = Oam()
    data = bytes(range(60))
    write_host_frame(oam, 100, data)
    for value in (1 << 31 | 60 << 16, 1 << 31 | 59 << 16 | 1, 1 << 31 | 1523 << 16 | 1):
        oam.reg_write(101, 0x0620, value)
        assert oam.reg_read(101, 0x0624) == 1 << 17
    oam.reg_write(103, 0x0620, 1 << 31 | 60 << 16 | 0x05)
    assert oam.reg_read(104, 0x0624) == 0 and oam.reg_read(104, 0x0620) == 1 << 31 | 60 << 16 | 5
    assert oam.host_tx.data == data
    oam.reg_write(105, 0x0620, 1 << 31 | 60 << 16 | 0x02)
    assert oam.reg_read(106, 0x0624) == 1 << 17 and oam.reg_read(106, 0x0620) & 0xFF == 5


def test_host_transmit_command_reads_last_accepted():
    oam = Oam()
    write_host_frame(oam, 100, bytes(range(64)))
    oam.reg_write(101, 0x0620, 1 << 31 | 64 << 16 | 0x01)
    oam.host_take(200, 0)
    accepted = 64 << 16 | 0x01
    assert oam.reg_read(201, 0x0620) == accepted
    values = (1 << 31 | 64 << 16, 1 << 31 | 59 << 16 | 1, 1 << 31 | 1523 << 16 | 1, 100 << 16 | 0x02)
    for cycle, value in enumerate(values, 300):
        oam.reg_write(2 * cycle, 0x0620, value)
        assert oam.reg_read(2 * cycle + 1, 0x0620) == accepted
    assert oam.reg_read(700, 0x0624) == 1 | 1 << 16 | 1 << 17


def test_host_transmit_sent_skipped_done():
    oam = Oam()
    write_host_frame(oam, 0, bytes(100))
    oam.port_state(50, 6, 1)
    oam.reg_write(60, 0x0620, 1 << 31 | 100 << 16 | 0b1100_0011)
    assert oam.counters[6]["HOST_TX_SKIP"] == 1
    oam.host_take(500, 0)
    oam.host_take(900, 1)
    assert oam.reg_read(901, 0x0620) >> 31 == 1
    oam.port_reset(1000, 7)
    assert oam.reg_read(1001, 0x0624) == 0b11 | 0b1100_0000 << 8 | 1 << 16
    assert oam.reg_read(1001, 0x0620) == 100 << 16 | 0b1100_0011
    assert [(e.cycle, e.value) for e in oam.events] == [(1000, 0b11)]
    assert oam.counters[7]["HOST_TX_SKIP"] == 1


def test_host_window_write_while_busy_is_refused():
    oam = Oam()
    write_host_frame(oam, 100, bytes(64))
    oam.reg_write(200, 0x0620, 1 << 31 | 64 << 16 | 1)
    oam.reg_write(300, 0x2800, 0xDEADBEEF)
    assert oam.reg_read(301, 0x2800) == 0 and oam.reg_read(301, 0x0624) == 1 << 17
    oam.host_take(400, 0)
    assert oam.reg_read(401, 0x0624) == 1 | 1 << 16 | 1 << 17
    oam.reg_write(500, 0x2800, 0xDEADBEEF)
    assert oam.reg_read(501, 0x2800) == 0xDEADBEEF


def test_host_transmit_skip_after_one_millisecond():
    oam = Oam()
    write_host_frame(oam, 0, bytes(64))
    assert oam.port_down[0]
    oam.run_until(33)
    assert not oam.port_down[0]
    start = 40
    oam.reg_write(start, 0x0620, 1 << 31 | 64 << 16 | 0b101)
    oam.host_take(start + HOST_SKIP_CYCLES - 1, 0)
    assert oam.reg_read(start + HOST_SKIP_CYCLES, 0x0624) == 1
    assert oam.reg_read(start + HOST_SKIP_CYCLES + 1, 0x0624) == 1 | 0b100 << 8 | 1 << 16
    assert oam.counters[2]["HOST_TX_SKIP"] == 1
    assert [(e.cycle, e.kind, e.value) for e in oam.events] == [(start + HOST_SKIP_CYCLES, "irq_host_tx", 1)]
    with pytest.raises(ValueError):
        oam.host_take(start + HOST_SKIP_CYCLES + 10, 2)


def test_host_transmit_granted_before_skip_is_sent():
    oam = Oam()
    write_host_frame(oam, 0, bytes(64))
    oam.run_until(33)
    start = 40
    oam.reg_write(start, 0x0620, 1 << 31 | 64 << 16 | 0b1)
    oam.host_grant(start + HOST_SKIP_CYCLES - 1, 0)
    assert oam.reg_read(start + HOST_SKIP_CYCLES + 5, 0x0624) == 0
    oam.host_take(start + HOST_SKIP_CYCLES + 20, 0)
    assert oam.reg_read(start + HOST_SKIP_CYCLES + 21, 0x0624) == 1 | 1 << 16
    assert oam.counters[0]["HOST_TX_SKIP"] == 0
    assert [(e.cycle, e.kind) for e in oam.events] == [(start + HOST_SKIP_CYCLES + 20, "irq_host_tx")]
    with pytest.raises(ValueError):
        oam.host_grant(start + HOST_SKIP_CYCLES + 30, 0)


def test_summary_functions():
    assert [highest_defect(bits) for bits in (0, 1, 2, 3, 4, 8, 16, 31, 0b00110)] == [0, 1, 2, 2, 3, 4, 5, 5, 3]
    assert [present_rdi(bits) for bits in (0, 1, 2, 4, 8, 16, 17)] == [0, 0, 1, 1, 1, 1, 1]
    assert LOC_QUARTERS == 14 and words(1522) == 381
