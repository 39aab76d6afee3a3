#!/usr/bin/env python3
# =============================================================================
# oam_build.py : Verilator build of the service OAM harness
# =============================================================================

import fcntl
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tbbuild  # noqa: E402

ROOT = tbbuild.ROOT
HARNESS = tbbuild.TB_TOP / "harness.cpp"
OAM_HARNESS = tbbuild.TB_TOP / "oam_harness.cpp"
MONITOR = tbbuild.TB_TOP / "oam_monitor.sv"
METER_MONITOR = tbbuild.TB_TOP / "meter_monitor.sv"
WORK = tbbuild.BUILD / "oam"


def obj_dir(work, standin=None, variant="plain", netlist=None, monitor=True):
    name = "obj_dir" + (f"_standin_{standin}" if standin else "") + ("" if variant == "plain" else "_" + variant)
    if netlist:
        name += "_netlist"
    elif not standin and not monitor:
        name += "_bare"
    return Path(work) / name


# A C++ compiler that dies on a signal (seen on this kind of host under heavy
# load) has its build run once more. The first log is kept beside the second.
COMPILER_CRASH = ("internal compiler error", "Segmentation fault", "terminated program cc1plus")


def run_verilator(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text(errors="replace")
    if result.returncode != 0 and any(sign in text for sign in COMPILER_CRASH):
        first = log.with_suffix(".crash.log")
        log.rename(first)
        with open(log, "w") as out:
            out.write(f"rebuilt after a compiler crash, first log in {first.name}\n")
            out.flush()
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    return result


def build(work=WORK, standin=None, variant="plain", netlist=None, monitor=True, extra=(), quiet=False):
    """Build the OAM simulator unless an identical build exists; return its path.

    The RTL build binds the OAM monitor and the meter monitor unless monitor
    is False, so that a case with meters can run too. Stand-ins and netlists
    have no OAM unit, so they get no monitor.
    """
    files = tbbuild.design_files(standin, netlist)
    if monitor and not standin and not netlist:
        files = files + [MONITOR, METER_MONITOR]
    files = files + [Path(p).resolve() for p in extra]
    missing = [str(p) for p in files + [HARNESS, OAM_HARNESS] if not p.exists()]
    if not standin and not netlist and not (ROOT / "rtl" / "top" / "switch_top.sv").exists():
        missing.append(str(ROOT / "rtl" / "top" / "switch_top.sv"))
    if missing:
        raise RuntimeError("missing sources: " + ", ".join(missing))

    target = obj_dir(work, standin, variant, netlist, monitor)
    flags = tbbuild.VERILATOR_FLAGS + tbbuild.VARIANTS[variant]
    if not standin and not netlist:
        flags = flags + [tbbuild.PROBE_DEFINE]
    hashed = list(files)
    if netlist:
        cells = files[2]
        previous = [None] + flags
        flags = [tbbuild.NETLIST_MAKE.get(before, flag) for before, flag in zip(previous, flags)]
        flags = flags + tbbuild.NETLIST_FLAGS + ["-I" + str(cells.parent)]
        hashed = files + sorted(cells.parent.glob("*.vh"))
    key = tbbuild._key([OAM_HARNESS, HARNESS] + hashed, flags)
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
        command = (["verilator"] + flags + ["-Mdir", str(target), "-o", "Vtb_top", str(OAM_HARNESS)]
                   + [str(p) for p in files])
        log = target / "build.log"
        if not quiet:
            print(f"building {target} ({len(files)} sources)", file=sys.stderr)
        result = run_verilator(command, log)
        if result.returncode != 0 or not binary.exists():
            tail = log.read_text().splitlines()[-30:]
            raise RuntimeError("verilator build failed, see " + str(log) + "\n" + "\n".join(tail))
        stamp.write_text(key + "\n")
    return binary


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="build the service OAM simulator")
    parser.add_argument("--work", default=str(WORK), help="build folder")
    parser.add_argument("--standin", choices=["loop", "host"], help="build a stand-in top level")
    parser.add_argument("--variant", choices=sorted(tbbuild.VARIANTS), default="plain")
    parser.add_argument("--netlist", help="build on this synthesized Verilog netlist instead of rtl/")
    parser.add_argument("--no-monitor", action="store_true", help="RTL build without the OAM monitor")
    parser.add_argument("--extra", action="append", default=[], help="further source file")
    args = parser.parse_args()
    if args.standin and args.netlist:
        parser.error("--netlist replaces the real top level and cannot go with --standin")
    try:
        print(build(Path(args.work), args.standin, args.variant, args.netlist, not args.no_monitor, args.extra))
    except RuntimeError as error:
        print("error", error, file=sys.stderr)
        sys.exit(1)
