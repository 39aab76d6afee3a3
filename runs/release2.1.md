# Release 2.1 run

`make release` (`flow/release.py`) ran on a clean clone of commit b1bc3dc. It
took 40 min 37 s and ended with 21 steps passed, 0 failed, and the direct
four-state compile of the RTL missed, as listed since release 1.0.

    listed miss fourstate-rtl-direct: still missed (Icarus 13 cannot compile the RTL itself)
    21 passed, 0 failed

The run holds every step of the release 2.0 run and two more: the cell
writer and cell manager placed and routed together out of context
(`make ooc-cell-core`), and the five planted faults of the rule-race unit
test. The netlist smoke test and both four-state runs now carry labelled
frames.

## Place and route

The four seeds gave the following results (MHz; hold slack from the routed
SDF with the assumed 0.30 ns clock uncertainty).

| Seed | `tx_clk` | `core_clk` | `reg_clk` | slowest `rgmii_rxc` | hold | crossings | result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 138.37 | 98.19 | 126.20 | 151.75 | 0.094 ns | 36 pairs within bound | met |
| 2 | 135.03 | 94.10 | 133.90 | 147.25 | 0.094 ns | 36 pairs within bound | met |
| 3 | 158.38 | 107.68 | 147.19 | 146.22 | 0.094 ns | 36 pairs within bound | met |
| 4 | 143.88 | 107.49 | 144.68 | 139.65 | 0.094 ns | 36 pairs within bound | met |

    committed seed 1: met; other seeds met: [2, 3, 4]

The path from the cell writer's grant into the holding pair, which failed
seed 2 of release 2.0, is gone from every seed; the steps that removed it are
recorded in `core-clk-closure.md`. Each seed's `paths.txt` lists its 15
worst `core_clk` endpoints from the SDF, and its worst path equals nextpnr's.
Seeds 1 and 2 are now limited by the request-flag set from the registered
grant, mostly routing:

```
  nextpnr critical path     10.63 ns   4 cell arcs  writer.op_q_TRELLIS_FF_Q_14.Q -> writer.req_pending_TRELLIS_FF_Q_1.CE
     1  10.627      4    16  writer.op_q -> writer.req_pending
     2  10.132      9    14  cells.list_count[0] -> read.lk_queue[0]
     3   9.965      9    14  cells.list_count[0] -> read.lk_queue[1]
     4   9.845      6   128  writer.op_q -> writer.pw_data
```

Seed 2 meets `core_clk` by 0.04 ns. Seeds 3 and 4 are limited by release 1.0
paths of the reader's link queue (9.29 ns) and the counter block (9.30 ns).
The 40 receive pins hold DEL_VALUE 39 in the packed bitstream of seed 1.

    check_rx_delay: pass, 40 of 40 receive pins at DEL_VALUE 39 (0100111) with an IDDRX1F in build/pnr/seed1/switch_top.bit

The side regions hold 42.0 % (left) and 41.9 % (right) of their LUT sites.
The placement of seed 1 is in `release2.1-placement.png`.

![placement, seed 1](release2.1-placement.png)

## Labelled frames on the netlist

| Run | Result |
|---|---|
| `make netlist-smoke` | flood_edits, unicast_pairs, label_push_matrix and label_netlist_matrix passed on the synthesized netlist, 13.0 to 13.6 us simulated a second |
| `tb/fourstate` netlist | idle run 13 passed; label run 21 passed, both label copies equal to the expected bytes, no unknown control output after reset (wall time 1,993 s) |
| `tb/fourstate` RTL (Yosys-elaborated) | idle 13, unicast 15, broadcast 15 and label 21 checks passed |

## Release 1.0 kept

| Check | Result |
|---|---|
| `check_release1_files` | 93 files of `tb/unit`, `tb/top` and the case files identical to 7726fc4 |
| `check_model_compat` | 37 of 37 release 1.0 cases give the release 1.0 model's stimulus and expectation |
| `check_constraints` | pins, I/O settings, clocks and the 36 EHXPLLL parameters identical |
| `check_regmap` | every release 1.0 register unchanged, new registers only at free addresses |
| `make fallback` | bitstream and configuration of 7726fc4 equal to `flow/fallback.lock` |
| `flash-verify` | both images: each bitstream equal to its own pack apart from the multi-boot flag, BOOTADDR and their CRC16 words |
| `flash-diff` | 32 of 256 sectors differ, all in the primary slot |

The release 2.1 bitstream of seed 1 has SHA-256
e9e9e81cc80126ebedd900d6cb8f36a4ff34eb5d149822af201daa12cb14a9ec and its
routed configuration b94b3e246c6d33e1dcda20ab1bc0cd1d1d5d7132f446197c3d033eaa8b13a019.
It is 2,245,291 bytes uncompressed in the upgrade image, beside 2,226,747 for
release 1.0.

## Before and after

The following table compares this run with the release 2.0 run of 7efddbf
(`release2.md`).

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| LUT4 / CCU2C / DPR16X4 / FF after synthesis | 40,580 / 3,367 / 864 / 38,076 | 41,008 / 3,360 / 863 / 38,875 |
| DP16KD | 137 | 137 |
| TRELLIS_COMB in nextpnr | 55,719 of 83,640 (66 %) | 56,119 of 83,640 (67 %) |
| Allowance units (classifier, 2 engines), LUT4 sites | 8,709 (+3,508 of 4,900) | 8,709 (+3,508 of 4,900) |
| Allowance units, DP16KD | 42 (+8 of 8) | 42 (+8 of 8) |
| `core_clk`, seeds 1 to 4 | 105.31, **89.58**, 103.87, 93.84 | 98.19, 94.10, 107.68, 107.49 |
| `tx_clk`, seeds 1 to 4 | 138.77, 149.61, 145.77, 130.67 | 138.37, 135.03, 158.38, 143.88 |
| Seeds met | 3 of 4 (1, 3, 4) | 4 of 4 |
| Worst hold slack | 0.094 ns | 0.094 ns |
| Cell writer and cell manager out of context, seeds 1 to 3 | 119.75, 121.52, 116.81 | 130.70, 131.13, 131.34 |
| Long cases | 8 of 8 | 8 of 8 |
| Line rate, worst port of full_64 / full_1526 / full_mixed / label_full_mixed | 99.971 / 99.976 / 99.588 / 99.659 % | 99.971 / 99.976 / 99.588 / 99.659 % |
| drift_full_load | about 15 min, 5 of them in the comparator | 697 s, 8.6 s of it in the comparator when measured alone |
| Worst drain | 91.8 us | 91.8 us |
| Line coverage | 97.01 % over 47 cases, 95.50 % of the 111 added lines | 97.49 % over 50 cases, 99.21 % of the 252 added lines |
| Netlist smoke | flood_edits, unicast_pairs | and label_push_matrix, label_netlist_matrix |
| Four-state runs | idle, unicast and broadcast | and a labelled frame on the netlist and the RTL |
| Murphi models | pass | pass |
| Release wall time | 40 min 43 s | 40 min 37 s |

## Not covered

Lines 404 and 405 of `cell_writer.sv` are the added lines no case reaches:
an abort marker at the head of a port that has not written a beat of its
frame. Lines 745 and 746 of `core_regs.sv` (a table command during a read)
cannot be reached through SPI, as the interface document, section 8, gives.
