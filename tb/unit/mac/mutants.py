#!/usr/bin/env python3
# =============================================================================
# mutants.py : planted RTL faults that the testbench must catch
# =============================================================================

import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
WORK = ROOT / "build" / "mac" / "mutants"

# file, original text, faulty text, equivalent
MUTANTS = [
    ("rgmii_rx_io.sv", "rx_data <= {rxd_fall, rxd_rise};", "rx_data <= {rxd_rise, rxd_fall};", False),
    ("tx_mac.sv", "tx_data <= bad ? crc[7:0] : ~crc[7:0];", "tx_data <= ~crc[7:0];", False),
    ("tx_mac.sv", "localparam int GAP_BYTES = 12;", "localparam int GAP_BYTES = 11;", False),
    ("tx_mac.sv", "if (pause_tick == 6'd63)", "if (pause_tick[4:0] == 5'd31)", False),
    ("rx_mac.sv", "if (count == 11'(MAX_WIRE)) begin", "if (count == 11'(MAX_WIRE + 1)) begin", False),
    ("rx_mac.sv", "end_ctrl      <= type_ctrl;", "end_ctrl      <= type_ctrl && opcode_pause;", False),
    ("frame_fifo.sv", "if (wr_rewind)  wr_ptr <= commit_ptr;", "if (1'b0)  wr_ptr <= commit_ptr;", False),
    # The end of frame write also checks full, so this margin fault cannot be seen.
    ("frame_fifo.sv", "almost_full_next = used >= PTR_W'(DEPTH - 2);", "almost_full_next = used >= PTR_W'(DEPTH);", True),
    ("frame_fifo.sv", "full_next        = used >= PTR_W'(DEPTH - 1);",
     "full_next        = used >= PTR_W'(DEPTH);", False),
    ("mac_port.sv", "localparam int ALIVE_TIMEOUT = 188;", "localparam int ALIVE_TIMEOUT = 250;", False),
]

RTL = ["mac_sync.sv", "mac_reset_sync.sv", "mac_crc32.sv", "frame_fifo.sv", "rx_mac.sv",
       "tx_mac.sv", "rgmii_rx_io.sv", "rgmii_tx_io.sv", "mac_port.sv"]

# optional arguments pick mutants by index
chosen = [int(a) for a in sys.argv[1:]] or range(len(MUTANTS))

missed = 0
for index in chosen:
    name, original, faulty, equivalent = MUTANTS[index]
    work = WORK / f"m{index}"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for rtl in RTL:
        shutil.copy(ROOT / "rtl" / "mac" / rtl, work / rtl)
    text = (work / name).read_text()
    if text.count(original) != 1:
        print(f"mutant {index}: text not found once in {name}")
        missed += 1
        continue
    (work / name).write_text(text.replace(original, faulty))
    sources = [str(ROOT / "rtl" / "common" / "switch_pkg.sv")] + [str(work / r) for r in RTL]
    sources += [str(ROOT / "rtl" / "mac" / "sim" / "ecp5_io_models.sv"), str(HERE / "tb_mac_port.sv")]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--timescale", "1ns/1fs",
         "--top-module", "tb_mac_port", "-Mdir", str(work / "obj"), "-o", "../sim"] + sources,
        capture_output=True, text=True)
    if build.returncode != 0:
        print(f"mutant {index}: build failed")
        missed += 1
        continue
    run = subprocess.run([str(work / "sim")], capture_output=True, text=True, timeout=1800)
    closing = [l for l in run.stdout.splitlines() if " passed, " in l]
    caught = run.returncode != 0 and closing and not closing[-1].endswith(" 0 failed")
    verdict = "caught" if caught else ("equivalent, not caught" if equivalent else "MISSED")
    print(f"mutant {index} {name}: {verdict} ({closing[-1] if closing else 'no closing line'})")
    missed += 0 if caught or equivalent else 1

print(f"{len(chosen) - missed} caught or equivalent, {missed} missed")
sys.exit(1 if missed else 0)
