#!/usr/bin/env python3
# =============================================================================
# run_reset_write.py : board reset against MEP and MAID table writes
# =============================================================================

import argparse
import fcntl
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import oam_build  # noqa: E402
import tbbuild  # noqa: E402

ROOT = tbbuild.ROOT
HARNESS = tbbuild.TB_TOP / "reset_harness.cpp"
PROBE = tbbuild.TB_TOP / "reset_take_probe.sv"
WORK = tbbuild.BUILD / "reset_write"

# =============================================================================
# Registers and tables
# =============================================================================
STATUS           = 0x0010
LINK_STATUS      = 0x0024
TBL_ADDR         = 0x0300
TBL_CMD          = 0x0304
TBL_DATA0        = 0x0310
OAM_MAC_LO       = 0x050C
OAM_MAC_HI       = 0x0510
HOST_RX_COUNT    = 0x0618
MEP_STATUS       = 0x3000
PORT_COUNT       = 0x1000
CCM_RX           = 27
CODE_MEP         = 6
CODE_MAID        = 7
CODE_REMOTE      = 8
CFG_LO_MASK      = 0xBF771FFF
CFG_HI_MASK      = 0x00070FFF
REMOTE_MASK      = 0x803F1FFF
ERROR_CCM        = 1 << 3
XCON_CCM         = 1 << 4

MEP              = 20          # visited 260 us into every tick, once the ports are up
NEIGHBOUR        = 21
REMOTE           = 80
CYCLES           = range(0, 17)
HOLD_NS          = 1000
POLL_NS          = 300000
END_WAIT_NS      = 20000


@dataclass(frozen=True)
class Mep:
    enable: int
    rdi_auto: int
    rdi_host: int
    tpid_s: int
    pcp: int
    interval: int
    mel: int
    mepid: int
    vid: int
    port: int

    def words(self):
        low = (self.enable << 31 | self.rdi_auto << 29 | self.rdi_host << 28 | self.tpid_s << 27
               | self.pcp << 24 | self.interval << 20 | self.mel << 16 | self.mepid)
        return [low, self.port << 16 | self.vid]


# field, word, shift, width
MEP_FIELDS = [("enable", 0, 31, 1), ("rdi_auto", 0, 29, 1), ("rdi_host", 0, 28, 1), ("tpid_s", 0, 27, 1),
              ("pcp", 0, 24, 3), ("interval", 0, 20, 3), ("mel", 0, 16, 3), ("mepid", 0, 0, 13),
              ("vid", 1, 0, 12), ("port", 1, 16, 3)]

CONFIG_A = Mep(enable=1, rdi_auto=0, rdi_host=1, tpid_s=0, pcp=5, interval=1, mel=3, mepid=0x0123, vid=100,
               port=2)
CONFIG_B = Mep(enable=1, rdi_auto=0, rdi_host=0, tpid_s=1, pcp=2, interval=2, mel=6, mepid=0x1A5C, vid=712,
               port=5)
CONFIG_N = Mep(enable=1, rdi_auto=0, rdi_host=0, tpid_s=0, pcp=7, interval=1, mel=4, mepid=0x0777, vid=300,
               port=6)

MAID_A = bytes(0x40 + i for i in range(48))
MAID_B = bytes(0x90 + i for i in range(48))
MAID_N = bytes(0x10 + i for i in range(48))

PORTS = sorted({CONFIG_A.port, CONFIG_B.port, CONFIG_N.port})


def oam_mac(port):
    return bytes([0x02, 0x00, 0x00, 0x00, 0x0A, port])


def maid_halves(maid):
    """The two table entries of a MAID, six words each, first byte in bits 31:24."""
    return [[int.from_bytes(maid[24 * h + 4 * k:24 * h + 4 * k + 4], "big") for k in range(6)] for h in range(2)]


def ccm_bytes(mep, maid, source, sequence):
    """CCM as the interface document gives it, without FCS."""
    frame = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x30 | mep.mel]) + source
    if mep.vid:
        frame += (0x88A8 if mep.tpid_s else 0x8100).to_bytes(2, "big")
        frame += (mep.pcp << 13 | mep.vid).to_bytes(2, "big")
    frame += bytes([0x89, 0x02, mep.mel << 5, 0x01, mep.rdi_host << 7 | mep.interval, 70])
    frame += sequence.to_bytes(4, "big") + mep.mepid.to_bytes(2, "big") + maid + bytes(16)
    frame += bytes([2, 0, 1, 2, 4, 0, 1, 1, 0])
    return frame


# Probe CCMs sent into the device to see which keys the trap stage and the
# receiver hold. The remote entry makes the probe of the entry read back valid.
PROBE_MEPID = 0x0999
REMOTE_WORD = 1 << 31 | MEP << 16 | PROBE_MEPID


def probe_source(port):
    return bytes([0x02, 0x00, 0x00, 0x00, 0x0B, port])


def probe_frame(mep, name):
    sequence = 0x5A5A0000 | ord(name)
    return ccm_bytes(replace(mep, mepid=PROBE_MEPID, tpid_s=0, rdi_host=0), MAID_A, probe_source(mep.port), sequence)


# =============================================================================
# Stimulus
# =============================================================================
def table_write(code, index, words):
    lines = [f"cfg 0x{TBL_ADDR:04x} 0x{code << 28 | index:08x}"]
    lines += [f"cfg 0x{TBL_DATA0 + 4 * i:04x} 0x{word:08x}" for i, word in enumerate(words)]
    return lines + [f"cfg 0x{TBL_CMD:04x} 2", f"poll 0x{TBL_CMD:04x} 0xc0000000 0 {POLL_NS}"]


def table_read(code, index, words, label):
    lines = [f"cfg 0x{TBL_ADDR:04x} 0x{code << 28 | index:08x}", f"cfg 0x{TBL_CMD:04x} 1",
             f"poll 0x{TBL_CMD:04x} 0xc0000000 0 {POLL_NS}"]
    return lines + [f"rd 0x{TBL_DATA0 + 4 * i:04x} {label}.{i}" for i in range(words)]


def read_entries(phase, neighbour):
    lines = table_read(CODE_MEP, MEP, 2, f"{phase}.mep")
    lines += table_read(CODE_MAID, 2 * MEP, 6, f"{phase}.maid0")
    lines += table_read(CODE_MAID, 2 * MEP + 1, 6, f"{phase}.maid1")
    if neighbour:
        lines += table_read(CODE_MEP, NEIGHBOUR, 2, f"{phase}.near")
        lines += table_read(CODE_MAID, 2 * NEIGHBOUR, 6, f"{phase}.nearmaid0")
        lines += table_read(CODE_MAID, 2 * NEIGHBOUR + 1, 6, f"{phase}.nearmaid1")
        lines += table_read(CODE_REMOTE, REMOTE, 1, f"{phase}.remote")
    return lines


def plan(kind, cycle):
    """The MEP written first, the interrupted entry (code, index, words) and the interrupted MAID half."""
    if kind == "mep":
        return CONFIG_A, (CODE_MEP, MEP, CONFIG_B.words()), None
    half = cycle & 1
    return replace(CONFIG_A, enable=0), (CODE_MAID, 2 * MEP + half, maid_halves(MAID_B)[half]), half


def stimulus(kind, cycle):
    first, (code, index, words), _ = plan(kind, cycle)
    lines = ["reset", f"poll 0x{STATUS:04x} 1 1 {POLL_NS}"]

    # tables A
    lines += table_write(CODE_MEP, MEP, first.words())
    for half, entry in enumerate(maid_halves(MAID_A)):
        lines += table_write(CODE_MAID, 2 * MEP + half, entry)
    lines += table_write(CODE_MEP, NEIGHBOUR, CONFIG_N.words())
    lines += table_write(CODE_REMOTE, REMOTE, [REMOTE_WORD])
    for half, entry in enumerate(maid_halves(MAID_N)):
        lines += table_write(CODE_MAID, 2 * NEIGHBOUR + half, entry)
    lines += read_entries("before", False)

    # write B under a board reset
    lines += [f"cfg 0x{TBL_ADDR:04x} 0x{code << 28 | index:08x}"]
    lines += [f"cfg 0x{TBL_DATA0 + 4 * i:04x} 0x{word:08x}" for i, word in enumerate(words)]
    lines += [f"take_reset 0x{TBL_CMD:04x} 2 {cycle} {HOLD_NS} {kind}{cycle}",
              f"poll 0x{STATUS:04x} 1 1 {POLL_NS}"]

    # The board reset cleared OAM_MAC, so it is written again ahead of the first visit
    for port in PORTS:
        mac = int.from_bytes(oam_mac(port), "big")
        lines += [f"cfg 0x{OAM_MAC_LO + 0x20 * port:04x} 0x{mac & 0xFFFFFFFF:08x}",
                  f"cfg 0x{OAM_MAC_HI + 0x20 * port:04x} 0x{mac >> 32:08x}"]
    if kind == "maid":
        lines += table_write(CODE_MEP, MEP, CONFIG_A.words())
    lines += read_entries("after", True)

    # trap keys
    up = sum(1 << (16 + port) for port in PORTS)
    lines += [f"poll 0x{LINK_STATUS:04x} 0x{up:08x} 0x{up:08x} {POLL_NS}"]
    for name, mep in (("A", CONFIG_A), ("B", CONFIG_B)):
        lines += [f"frame {mep.port} good {probe_frame(mep, name).hex()}"]
    lines += ["idle 5000", f"wait {END_WAIT_NS}"]
    for port in (CONFIG_A.port, CONFIG_B.port):
        lines += [f"rd 0x{PORT_COUNT + 0x80 * port + 4 * CCM_RX:04x} ccm_rx.{port}"]
    lines += [f"rd 0x{MEP_STATUS + 4 * MEP:04x} mep_status", f"rd 0x{HOST_RX_COUNT:04x} host_rx", "end"]
    return "\n".join(lines) + "\n"


# =============================================================================
# Checks
# =============================================================================
class Result:
    def __init__(self, lines):
        self.reads, self.frames, self.take, self.error = {}, [], None, None
        for line in lines:
            words = line.split()
            if words[:1] == ["rd"] and len(words) == 4:
                self.reads[words[1]] = int(words[3], 16)
            elif words[:1] == ["tx"] and len(words) >= 4:
                data = bytes.fromhex(words[4]) if len(words) > 4 else b""
                self.frames.append((int(words[1]), int(words[2]), words[3], data))
            elif words[:1] == ["take"]:
                self.take = dict(zip(words[2::2], words[3::2]))
            elif words[:1] == ["error"]:
                self.error = line
        self.done = bool(lines) and lines[-1] == "done"

    def words(self, label, count):
        missing = [f"{label}.{i}" for i in range(count) if f"{label}.{i}" not in self.reads]
        if missing:
            raise KeyError("no read " + ", ".join(missing))
        return [self.reads[f"{label}.{i}"] for i in range(count)]


def mep_of(words):
    values = {name: words[word] >> shift & ((1 << width) - 1) for name, word, shift, width in MEP_FIELDS}
    return Mep(**values)


def mep_mix(read, old, new):
    """Fields that match the old entry only, the new entry only, or neither."""
    got = mep_of(read)
    only_old = [f for f, *_ in MEP_FIELDS if getattr(got, f) == getattr(old, f) != getattr(new, f)]
    only_new = [f for f, *_ in MEP_FIELDS if getattr(got, f) == getattr(new, f) != getattr(old, f)]
    neither = [f for f, *_ in MEP_FIELDS if getattr(got, f) not in (getattr(old, f), getattr(new, f))]
    return only_old, only_new, neither


def words_text(words):
    return " ".join(f"0x{word:08x}" for word in words)


def check_mep(errors, name, read, allowed):
    """read against each allowed (label, Mep); returns the label it matched."""
    masked = [read[0] & CFG_LO_MASK, read[1] & CFG_HI_MASK]
    for label, mep in allowed:
        if masked == mep.words():
            return label
    text = f"{name} reads DATA0 0x{masked[0]:08x} DATA1 0x{masked[1]:08x}, " + ", ".join(
        f"{label} is {words_text(mep.words())}" for label, mep in allowed)
    if len(allowed) == 2:
        old, new, neither = mep_mix(masked, allowed[0][1], allowed[1][1])
        text += f"; fields of {allowed[0][0]}: {', '.join(old) or 'none'}, of {allowed[1][0]}: " \
                f"{', '.join(new) or 'none'}, of neither: {', '.join(neither) or 'none'}"
    errors.append(text)
    return None


def check_words(errors, name, read, allowed):
    for label, words in allowed:
        if read == words:
            return label
    text = f"{name} reads {words_text(read)}, " + ", ".join(f"{label} is {words_text(words)}"
                                                           for label, words in allowed)
    if len(allowed) == 2:
        marks = "".join(allowed[0][0] if r == a else allowed[1][0] if r == b else "?"
                        for r, a, b in zip(read, allowed[0][1], allowed[1][1]))
        text += f" (word by word {marks})"
    errors.append(text)
    return None


def device_ccms(result, after_ns):
    """CCMs that the device sent after after_ns, by MEPID: (port, ns, status, bytes)."""
    found = {}
    sources = {oam_mac(port) for port in range(8)}
    for port, ns, status, data in result.frames:
        if ns <= after_ns or len(data) < 24 or data[6:12] not in sources:
            continue
        offset = 16 if data[12:14] in (b"\x81\x00", b"\x88\xa8") else 12
        if data[offset:offset + 2] != b"\x89\x02" or data[offset + 3] != 1:
            continue
        mepid = int.from_bytes(data[offset + 10:offset + 12], "big") & 0x1FFF
        found.setdefault(mepid, []).append((port, ns, status, data))
    return found


def check_ccm(errors, name, ccms, mep, maid):
    sent = ccms.get(mep.mepid, [])
    if not sent:
        errors.append(f"{name}: no CCM with MEPID {mep.mepid} after the reset")
        return
    port, ns, status, data = sent[0]
    expected = ccm_bytes(mep, maid, oam_mac(mep.port), 0)
    if port != mep.port or status != "good" or data != expected:
        errors.append(f"{name}: first CCM with MEPID {mep.mepid} after the reset, port {port} at {ns} ns "
                      f"({status}) is {data.hex()}, the entry read back gives port {mep.port} {expected.hex()}")


def check_run(kind, cycle, result):
    """Errors of one run, and a short note of what the entries held."""
    errors = []
    if result.error:
        return [result.error], ""
    if not result.done:
        return ["result does not end with 'done'"], ""
    if result.take is None:
        return ["no take line"], ""
    first, (code, index, _), half = plan(kind, cycle)
    take = result.take
    if take.get("unit_reset", "none") == "none":
        errors.append("the board reset never reached the OAM unit")
    if int(take.get("cycle", -1)) != cycle or int(take.get("code", -1)) != code \
            or int(take.get("index", -1)) != index or take.get("write") != "1":
        errors.append(f"take line {take} is not the write of code {code} index {index} with the reset in "
                      f"cycle {cycle}")
    try:
        # entries before the reset
        check_mep(errors, f"MEP {MEP} before the reset", result.words("before.mep", 2), [("A", first)])
        for h in range(2):
            check_words(errors, f"MAID {2 * MEP + h} before the reset", result.words(f"before.maid{h}", 6),
                        [("A", maid_halves(MAID_A)[h])])
        if errors:
            return ["set-up: " + e for e in errors], ""

        # the written entry, whole
        if kind == "mep":
            mep_is = check_mep(errors, f"MEP {MEP}", result.words("after.mep", 2),
                               [("A", CONFIG_A), ("B", CONFIG_B)])
            maid_is = [check_words(errors, f"MAID {2 * MEP + h}", result.words(f"after.maid{h}", 6),
                                   [("A", maid_halves(MAID_A)[h])]) for h in range(2)]
        else:
            mep_is = check_mep(errors, f"MEP {MEP}", result.words("after.mep", 2), [("A", CONFIG_A)])
            maid_is = [check_words(errors, f"MAID {2 * MEP + h}", result.words(f"after.maid{h}", 6),
                                   [("A", maid_halves(MAID_A)[h]), ("B", maid_halves(MAID_B)[h])]
                                   if h == half else [("A", maid_halves(MAID_A)[h])]) for h in range(2)]

        # neighbour
        check_mep(errors, f"neighbour MEP {NEIGHBOUR}", result.words("after.near", 2), [("N", CONFIG_N)])
        for h in range(2):
            check_words(errors, f"neighbour MAID {2 * NEIGHBOUR + h}", result.words(f"after.nearmaid{h}", 6),
                        [("N", maid_halves(MAID_N)[h])])

        remote = result.words("after.remote", 1)[0] & REMOTE_MASK
        if remote != REMOTE_WORD:
            errors.append(f"remote entry {REMOTE} reads DATA0 0x{remote:08x}, written 0x{REMOTE_WORD:08x}")
        counts = {port: result.reads[f"ccm_rx.{port}"] for port in (CONFIG_A.port, CONFIG_B.port)
                  if f"ccm_rx.{port}" in result.reads}
        status, host_rx = result.reads["mep_status"], result.reads["host_rx"]
    except KeyError as error:
        return errors + [str(error)], ""
    note = f"MEP {mep_is or 'mixed'}, MAID {''.join(m or '?' for m in maid_is)}"

    # behaviour of what reads back
    after_ns = int(take.get("release_ns", 0))
    ccms = device_ccms(result, after_ns)
    if mep_is and all(maid_is):
        mep = CONFIG_A if mep_is == "A" else CONFIG_B
        maid = b"".join(w.to_bytes(4, "big") for h in range(2)
                        for w in (maid_halves(MAID_A if maid_is[h] == "A" else MAID_B)[h]))
        check_ccm(errors, f"MEP {MEP}", ccms, mep, maid)
        other = CONFIG_B if mep is CONFIG_A else CONFIG_A
        if ccms.get(other.mepid):
            errors.append(f"MEP {MEP} reads back MEPID {mep.mepid}, but CCMs with MEPID {other.mepid} left "
                          f"after the reset")

        # trap keys: the probe of the entry read back is trapped, the other one forwarded
        for name, probe_mep in (("A", CONFIG_A), ("B", CONFIG_B)):
            frame = probe_frame(probe_mep, name)
            copies = sum(1 for _, _, _, data in result.frames if data[6:12] == frame[6:12]
                         and frame[-70:] in data)
            trapped = counts.get(probe_mep.port)
            if probe_mep == mep and (copies or trapped != 1):
                errors.append(f"probe CCM of entry {name} (port {probe_mep.port}, VID {probe_mep.vid}, MEL "
                              f"{probe_mep.mel}) forwarded {copies} times, CCM_RX {trapped}, but MEP {MEP} "
                              f"reads back {mep_is}, so the trap stage must take it")
            if probe_mep != mep and (not copies or trapped != 0):
                errors.append(f"probe CCM of entry {name} (port {probe_mep.port}, VID {probe_mep.vid}, MEL "
                              f"{probe_mep.mel}) forwarded {copies} times, CCM_RX {trapped}, but MEP {MEP} "
                              f"reads back {mep_is}, so the trap stage must pass it as data")

        # receiver: the trapped probe carries MAID A, the probe MEPID and the interval read back
        wanted = XCON_CCM if maid_is != ["A", "A"] else 0
        if status & 0x1F != wanted or host_rx & 7:
            errors.append(f"MEP_STATUS({MEP}) 0x{status:08x} and HOST_RX_COUNT {host_rx & 7} after the probe of "
                          f"entry {mep_is}, wanted defects 0x{wanted:02x} and no frame for the host, so the "
                          f"receiver does not hold the MEP that reads back")
    check_ccm(errors, f"neighbour MEP {NEIGHBOUR}", ccms, CONFIG_N, MAID_N)
    note += f", OAM unit reset at {take.get('unit_reset', '?').replace(':', ' ')}"
    return errors, note


# =============================================================================
# Build and runs
# =============================================================================
def build(work, quiet=False):
    files = tbbuild.design_files(None) + [PROBE]
    missing = [str(p) for p in files + [HARNESS, tbbuild.TB_TOP / "harness.cpp"] if not p.exists()]
    if missing:
        raise RuntimeError("missing sources: " + ", ".join(missing))
    target = Path(work) / "obj_dir"
    flags = tbbuild.VERILATOR_FLAGS + [tbbuild.PROBE_DEFINE]
    key = tbbuild._key([HARNESS, tbbuild.TB_TOP / "harness.cpp"] + files, flags)
    stamp = target / ".inputs.sha256"
    binary = target / "Vtb_top"
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(target.parent / ".build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text().strip() == key:
            return binary
        if stamp.exists():
            stamp.unlink()
        target.mkdir(parents=True, exist_ok=True)
        command = (["verilator"] + flags + ["-Mdir", str(target), "-o", "Vtb_top", str(HARNESS)]
                   + [str(p) for p in files])
        log = target / "build.log"
        if not quiet:
            print(f"building {target} ({len(files)} sources)", file=sys.stderr, flush=True)
        result = oam_build.run_verilator(command, log)
        if result.returncode != 0 or not binary.exists():
            tail = log.read_text().splitlines()[-30:]
            raise RuntimeError("verilator build failed, see " + str(log) + "\n" + "\n".join(tail))
        stamp.write_text(key + "\n")
    return binary


def run_one(binary, work, kind, cycle, timeout):
    """Return (passed, line, seconds)."""
    name = f"{kind}_k{cycle:02d}"
    out_dir = Path(work) / "runs"
    out_dir.mkdir(parents=True, exist_ok=True)
    stim, result, log = (out_dir / f"{name}{suffix}" for suffix in (".stim", ".out", ".log"))
    stim.write_text(stimulus(kind, cycle))
    if result.exists():
        result.unlink()
    started = time.monotonic()
    command = [str(binary), "--stim", str(stim), "--out", str(result), "--max-sim-us", "5000"]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        log.write_text("$ " + " ".join(command) + "\n" + run.stdout + run.stderr)
    except subprocess.TimeoutExpired:
        return False, f"FAIL {name}: timeout after {timeout:.0f} s", timeout
    seconds = time.monotonic() - started
    lines = result.read_text().splitlines() if result.exists() else []
    errors, note = check_run(kind, cycle, Result(lines))
    if run.returncode != 0 and not errors:
        errors = [f"simulator exit {run.returncode}"]
    if errors:
        more = f" (+{len(errors) - 1} more in {log})" if len(errors) > 1 else ""
        with open(log, "a") as out:
            out.write("check:\n" + "".join(f"  {e}\n" for e in errors))
        return False, f"FAIL {name}: k={cycle}: {errors[0]}{more}", seconds
    return True, f"PASS {name}: k={cycle}: {note} ({seconds:.1f} s)", seconds


# =============================================================================
# Self-test
# =============================================================================
def synthetic(kind, cycle, mep_words=None, maid=None, near=None, ccm_mep=None, ccm_maid=None, trap=None,
              remote=REMOTE_WORD, status=None, host_rx=0):
    """A result file as a faithful design gives it, with the changes named."""
    first, (code, index, _), half = plan(kind, cycle)
    after_mep = CONFIG_A if kind == "maid" else CONFIG_B
    after_maid = list(maid_halves(MAID_A))
    if kind == "maid":
        after_maid[half] = maid_halves(MAID_B)[half]
    lines = [f"take {kind}{cycle} cycle {cycle} code {code} index {index} write 1 take_ns 400000 "
             f"reset_ns 400050 release_ns 401050 unit_reset edge:{cycle + 3}"]

    def reads(label, words):
        lines.extend(f"rd {label}.{i} 0x{TBL_DATA0 + 4 * i:04x} 0x{w:08x}" for i, w in enumerate(words))

    reads("before.mep", first.words())
    for h in range(2):
        reads(f"before.maid{h}", maid_halves(MAID_A)[h])
    reads("after.mep", mep_words or after_mep.words())
    for h in range(2):
        reads(f"after.maid{h}", (maid or after_maid)[h])
    reads("after.near", (near or CONFIG_N).words())
    for h in range(2):
        reads(f"after.nearmaid{h}", maid_halves(MAID_N)[h])
    reads("after.remote", [remote])
    sent_mep = ccm_mep or after_mep
    sent_maid = ccm_maid or b"".join(w.to_bytes(4, "big") for entry in after_maid for w in entry)
    lines.append(f"tx {sent_mep.port} 660000 good {ccm_bytes(sent_mep, sent_maid, oam_mac(sent_mep.port), 0).hex()}")
    lines.append(f"tx {CONFIG_N.port} 673000 good {ccm_bytes(CONFIG_N, MAID_N, oam_mac(CONFIG_N.port), 0).hex()}")
    trapped = trap or after_mep
    for name, mep in (("A", CONFIG_A), ("B", CONFIG_B)):
        if mep != trapped:
            lines.append(f"tx 0 700000 good {probe_frame(mep, name).hex()}")
    for port in (CONFIG_A.port, CONFIG_B.port):
        lines.append(f"rd ccm_rx.{port} 0x{PORT_COUNT + 0x80 * port + 4 * CCM_RX:04x} "
                     f"0x{int(port == trapped.port):08x}")
    if status is None:
        status = XCON_CCM if after_maid != maid_halves(MAID_A) else 0
    lines.append(f"rd mep_status 0x{MEP_STATUS + 4 * MEP:04x} 0x{status:08x}")
    lines.append(f"rd host_rx 0x{HOST_RX_COUNT:04x} 0x{host_rx:08x}")
    return lines + ["done"]


def self_test():
    mixed_mep = [CONFIG_B.words()[0], CONFIG_A.words()[1]]
    mixed_maid = [maid_halves(MAID_B)[0][:2] + maid_halves(MAID_A)[0][2:], maid_halves(MAID_A)[1]]
    trials = [
        ("faithful MEP write", "mep", 3, {}, ""),
        ("faithful MAID write", "maid", 4, {}, ""),
        ("MEP DATA0 new, DATA1 old", "mep", 3, {"mep_words": mixed_mep}, "fields of A: vid, port"),
        ("MAID half with two new words", "maid", 4, {"maid": mixed_maid}, "word by word BBAAAA"),
        ("neighbour MEP changed", "mep", 5, {"near": replace(CONFIG_N, vid=301)}, "neighbour MEP 21 reads"),
        ("CCM with the old MEPID", "mep", 6, {"ccm_mep": CONFIG_A}, "no CCM with MEPID 6748"),
        ("CCM with a mixed MAID", "maid", 6, {"ccm_maid": MAID_A[:24] + MAID_B[24:]}, "first CCM with MEPID 291"),
        ("trap key of the old entry", "mep", 2, {"trap": CONFIG_A}, "so the trap stage must"),
        ("remote entry changed", "mep", 7, {"remote": REMOTE_WORD ^ 1}, "remote entry 80 reads"),
        ("probe judged an error CCM", "mep", 8, {"status": ERROR_CCM}, "the receiver does not hold"),
        ("probe given to the host", "mep", 9, {"host_rx": 1}, "the receiver does not hold"),
        ("MAID B half without its cross-connect", "maid", 10, {"status": 0}, "the receiver does not hold"),
    ]
    passed = 0
    for title, kind, cycle, changes, reason in trials:
        errors, _ = check_run(kind, cycle, Result(synthetic(kind, cycle, **changes)))
        if reason:
            ok = any(reason in error for error in errors)
            shown = next((e for e in errors if reason in e), errors[0] if errors else "passed")
        else:
            ok = not errors
            shown = errors[0] if errors else "passed"
        passed += ok
        print(f"{'ok  ' if ok else 'FAIL'} {title} (must {'fail' if reason else 'pass'}): {shown}", flush=True)
    print(f"self-test: {passed} of {len(trials)} trials as intended", flush=True)
    return passed == len(trials)


# =============================================================================
# Entry
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="board reset in each cycle of a MEP or MAID table write")
    parser.add_argument("--work", default=str(WORK), help="folder of the simulator and of the runs")
    parser.add_argument("--kind", choices=["mep", "maid"], action="append", help="table written (both by default)")
    parser.add_argument("--cycle", type=int, action="append", help="reset cycle k (0 to 16 by default)")
    parser.add_argument("-j", "--jobs", type=int, default=8, help="runs at once")
    parser.add_argument("--timeout", type=float, default=600.0, help="wall seconds per run")
    parser.add_argument("--self-test", action="store_true", help="check the checks on changed result files")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)

    started = time.monotonic()
    try:
        binary = build(args.work)
    except RuntimeError as error:
        print(f"FAIL build: {error}", flush=True)
        sys.exit(1)
    cycles = args.cycle if args.cycle else list(CYCLES)
    if any(cycle < 0 or cycle > 64 for cycle in cycles):
        parser.error("cycles lie in 0 to 64")
    runs = [(kind, cycle) for kind in (args.kind or ["mep", "maid"]) for cycle in cycles]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda run: run_one(binary, args.work, *run, args.timeout), runs))
    for _, line, _ in outcomes:
        print(line, flush=True)
    failed = [f"{kind} k={cycle}" for (kind, cycle), (ok, _, _) in zip(runs, outcomes) if not ok]
    print(f"{len(runs) - len(failed)} passed, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else "") + f" in {time.monotonic() - started:.0f} s", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
