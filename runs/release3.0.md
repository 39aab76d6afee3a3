# Release 3.0 run

`make release` (`flow/release.py`) ran twice on clean clones.

The first run, on commit 8a4651f, took 60 min 45 s while `.ci/run` shared the
machine for its first 51 minutes, and ended with 25 steps passed and one
failed: the Murphi step was cut off by its own 300-second limit in the
`ft_pipeline_word_error` model, unchanged since release 2.1, with a load
average near 35 on the 15 cores. The step run again in the same clone at a
load near 9 passed.

    FAIL  model                  804 s  build/release/model.log
    ft_pipeline_word_error: cut off after 300 s
    25 passed, 1 failed: model

The second run, on commit 480b9a0, whose RTL, constraints, flow and tests
equal those of 8a4651f (only documents and run records differ), ran alone on
the machine in 49 min 3 s and passed every step, the direct four-state
compile of the RTL being missed as listed since release 1.0. It gave every
figure below exactly as the first run did, the SHA-256 of the seed-1
bitstream and configuration included.

    PASS  model                  382 s  build/release/model.log
    listed miss fourstate-rtl-direct: still missed (Icarus 13 cannot compile the RTL itself)
    26 passed, 0 failed

## Place and route

The four seeds gave the following results (MHz; hold slack from the routed
SDF with the assumed 0.30 ns clock uncertainty). They equal run 3 of
`meter-closure.md`, made on the same RTL.

| Seed | `tx_clk` | `core_clk` | `reg_clk` | slowest `rgmii_rxc` | hold | crossings | result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 143.76 | 99.61 | 150.08 | 158.76 | 0.017 ns | 36 pairs within bound | met |
| 2 | 128.19 | 107.45 | 132.84 | 142.09 | 0.017 ns | 36 pairs within bound | met |
| 3 | 139.55 | 99.52 | 143.93 | 154.30 | 0.094 ns | 36 pairs within bound | met |
| 4 | 150.20 | 100.03 | 139.72 | 147.25 | 0.094 ns | 36 pairs within bound | met |

    committed seed 1: met; other seeds met: [2, 3, 4]

Seed 1 is limited by the one-hot head-slot loop of the cell writer, seed 3
by the reader's payload arbiter of release 1.0. The request-flag path that
met seed 2 of release 2.1 by 0.04 ns is not among the 15 worst endpoints of
any seed.

```
  nextpnr critical path     10.04 ns   9 cell arcs  writer.head_hot_TRELLIS_FF_Q_8.Q -> writer.head_hot_TRELLIS_FF_Q.M
     1  10.039      9    16  writer.head_hot -> writer.head_hot
     2   9.167      5     1  g_packer[4].pack.rst -> g_port[4].port.u_rx_fifo.mem (memory)
     6   8.830      8    12  cells.g_head[1].returning -> cells.list_count[1]
```

The design fills 58,972 of 83,640 TRELLIS_COMB (70 %) and 149 of 208 DP16KD.
The 40 receive pins hold DEL_VALUE 39 in the packed bitstream of seed 1.

    check_rx_delay: pass, 40 of 40 receive pins at DEL_VALUE 39 (0100111) with an IDDRX1F in build/pnr/seed1/switch_top.bit

![placement, seed 1](release3.0-placement.png)

## Meter

| Run | Result |
|---|---|
| `make ooc-meter` | 147.84, 156.05 and 158.25 MHz on seeds 1 to 3 at 125 MHz |
| `make ooc-cell-core` | 127.00, 126.20 and 134.30 MHz on seeds 1 to 3 at 125 MHz |
| `make unit-util` | +2,780 LUT4 sites of 5,000 and +12 DP16KD of 16 against `meter-baseline.md`; the meter alone 1,257 LUT4, 313 CCU2C, 2,740 FF, 12 DP16KD |
| `tb/unit/meter` | 18 passed, among them four planted faults each caught |
| `make sim-meter-long` | `meter_full_rate` byte-exact against the model, 71,200 updates, worst 6.27 us from the frame's end, least margin to the bound 1.78 us |
| `make netlist-meter` | `meter_netlist` on the synthesized netlist, 80 updates in a fixed order |
| `tb/fourstate` netlist | idle 21, label 21 and meter 23 checks passed; the metered copy left port 6 with DEI = 1 and meter 201 counted one yellow frame of 90 bytes (2,386 s) |
| `tb/fourstate` RTL (Yosys-elaborated) | idle 13, unicast 15, broadcast 15, label 21 and meter 23 checks passed |

The following table gives the rates of the eight meters of
`meter_full_rate`, from the counters read at the end of the case, over the
window from each meter's snapshot with clear at about 10.5 ms to its last
frame update about 32 ms later.

| Meter | CIR / EIR (Mb/s) | CF / CM | Green (Mb/s) | Yellow (Mb/s) | Green / yellow / red frames |
|---|---|---|---|---|---|
| 120 | 1 / 2 | 0 / 0 | 0.993 | 2.010 | 59 / 117 / 22,054 |
| 121 | 5 / 5 | 1 / 1 | 4.861 | 4.975 | 118 / 154 / 4,639 |
| 122 | 20 / 0 | 0 / 0 | 20.030 | 0 | 472 / 0 / 4,499 |
| 123 | 50 / 50 | 1 / 0 | 49.991 | 49.946 | 806 / 496 / 3,660 |
| 124 | 100 / 200 | 0 / 1 | 97.861 | 199.847 | 783 / 1,449 / 2,692 |
| 125 | 250 / 250 | 1 / 1 | 177.426 | 320.287 | 1,181 / 1,845 / 1,872 |
| 126 | 500 / 300 | 0 / 0 | 497.895 | 282.893 | 2,883 / 1,379 / 667 |
| 127 | 1,000 / 0 | 1 / 0 | 975.560 | 0 | 4,921 / 0 / 0 |

Meter 127 passes everything offered. Meter 125 is color-aware and takes the
DEI-marked frames of its port as yellow only, and its coupling flag moves the
committed tokens that those frames leave unused into E, so its green rate is
below CIR and its yellow rate above EIR. Meter 126 holds its minimum EBS,
whose cap loses excess tokens while frames are green (review P11). Every
color equals the model's, which replays the monitored update cycles.

## Release 1.0 and 2.1 kept

| Check | Result |
|---|---|
| `check_release1_files` | the release 1.0 testbench and case files identical to 7726fc4, and the release 2.1 case files and generators identical to 35cfb79 |
| `check_model_compat` | every release 1.0 case gives the release 1.0 model's stimulus and expectation |
| `check_constraints` | pins, I/O settings, clocks and the 36 EHXPLLL parameters identical |
| `check_regmap` | every release 1.0 and 2.1 register unchanged, release 3.0 registers and table codes only where both older releases read 0 and ignore writes |
| `make fallback` | bitstream and configuration of 7726fc4 equal to `flow/fallback.lock` |
| `flash-verify` | both images: each bitstream equal to its own pack apart from the multi-boot fields |
| `flash-diff` | 32 of 256 sectors differ, all in the primary slot |

The release 3.0 bitstream of seed 1 has SHA-256
e901149545b796e54a3bf7ff0c502ecfbfb6043f18d42b03e2cf14bac59bbdba and its
routed configuration 44bf5080f56c79e3bf2a227c8ac3e3851cf7152dd3760a17899909efed6f25e7.
It is 2,273,107 bytes uncompressed in the upgrade image, beside 2,226,747 for
release 1.0.

## Before and after

The following table compares this run with the release 2.1 run of b1bc3dc
(`release2.1.md`).

| Figure | Release 2.1 | Release 3.0 |
|---|---|---|
| LUT4 / CCU2C / DPR16X4 / FF after synthesis | 41,008 / 3,360 / 863 / 38,875 | 42,767 / 3,811 / 865 / 42,190 |
| DP16KD | 137 | 149 |
| TRELLIS_COMB in nextpnr | 56,119 of 83,640 (67 %) | 58,972 of 83,640 (70 %) |
| Release 3.0 allowance units, LUT4 sites | 17,749 (baseline) | 20,529 (+2,780 of 5,000) |
| Release 3.0 allowance units, DP16KD | 46 (baseline) | 58 (+12 of 16) |
| `core_clk`, seeds 1 to 4 | 98.19, 94.10, 107.68, 107.49 | 99.61, 107.45, 99.52, 100.03 |
| `tx_clk`, seeds 1 to 4 | 138.37, 135.03, 158.38, 143.88 | 143.76, 128.19, 139.55, 150.20 |
| `reg_clk`, seeds 1 to 4 | 126.20, 133.90, 147.19, 144.68 | 150.08, 132.84, 143.93, 139.72 |
| slowest `rgmii_rxc`, seeds 1 to 4 | 151.75, 147.25, 146.22, 139.65 | 158.76, 142.09, 154.30, 147.25 |
| Seeds met | 4 of 4 | 4 of 4 |
| Worst hold slack | 0.094 ns | 0.017 ns |
| Cell writer and cell manager out of context, seeds 1 to 3 | 130.70, 131.13, 131.34 | 127.00, 126.20, 134.30 |
| Meter out of context, seeds 1 to 3 | none | 147.84, 156.05, 158.25 |
| Long cases | 8 of 8 | 8 of 8, and `meter_full_rate` |
| Line rate, worst port of full_64 / full_1526 / full_mixed / label_full_mixed, meters disabled | 99.971 / 99.976 / 99.588 / 99.659 % | 99.971 / 99.976 / 99.588 / 99.658 % |
| Worst drain | 91.8 us | 91.8 us |
| Line coverage | 97.49 % over 50 cases, 99.21 % of the 252 lines added after 7726fc4 | 97.73 % over 65 cases, 99.67 % of the 600 lines added after 7726fc4, 100.00 % of the 361 added after 35cfb79 |
| Netlist smoke | flood_edits, unicast_pairs, label_push_matrix, label_netlist_matrix | and meter_netlist |
| Four-state runs | idle, unicast, broadcast and a labelled frame | and a metered frame on the netlist and the RTL |
| Murphi models | pass | pass (cut off at 300 s in the first, loaded run) |
| Release wall time | 40 min 37 s | 49 min 3 s alone (60 min 45 s beside a CI run) |

## Not covered

Lines 406 and 407 of `cell_writer.sv` (an abort marker at the head of a port
that has not written a beat of its frame) are the two added lines after
release 1.0 that no case reaches; the same lines were unhit in release 2.1.
No test meets a configuration write with a core reset.
