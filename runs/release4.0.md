# Release 4.0 run

`make release` (`flow/release.py`) ran on a clean clone of commit c1669cd,
starting at 00:51. It took 81 min 30 s and passed 34 steps with none
failed. The direct four-state compile of the RTL (missed since release 1.0)
and the four-state CCM run on the netlist are listed misses.

Two earlier starts on 7d389d9 and d67bf1b were stopped after
`fourstate-rtl` failed in each. The four-state steps built the elaborated
RTL side by side, and one read a half-written file (`table_even missing`,
44 memories where there are 148). Commit d67bf1b added a step that builds
the shared inputs first, but its target named the elaborated RTL before the
Makefile defined it and built only the cell models. Commit c1669cd fixed
that. On the first start the Murphi step also failed, because `rumur` was not
installed on the machine. It was installed from Debian's packages before the
second start.

    listed miss fourstate-rtl-direct: still missed (Icarus 13 cannot compile the RTL itself)
    listed miss fourstate-ccm-netlist: still missed (mep_op_pending of the receive half has no reset and the netlist no initial value, so it loads an unknown at the first clock edge)
    34 passed, 0 failed

## Coverage

`make coverage` ran every top-level case (88, OAM cases included) under
Verilator's line coverage:

    rtl line coverage 97.80% (5112/5227 lines, 88 cases)
    rtl line coverage of lines added after 7726fc4 97.92% (2687/2744 lines)
    rtl line coverage of lines added after 35cfb79 97.81% (2453/2508 lines)
    rtl line coverage of lines added after ab51f2c 97.45% (2101/2156 lines)

Of the release 4.0 files, the receive half (`oam_rx.sv`, 97.4 %), the
transmit half (`oam_tx.sv`, 97.0 %) and the register block (`core_regs.sv`,
97.8 %) hold most of the lines not hit, and the step's log lists each of
them. The trap stage and the insertion point are covered in full.

## Place and route

The four seeds gave the following results (MHz; hold slack from the routed
SDF with the assumed 0.30 ns clock uncertainty). The run is also run 3 of
`oam-closure.md`, which gives the worst paths and the congestion study that
came before it.

| Seed | `tx_clk` | `core_clk` | `reg_clk` | slowest `rgmii_rxc` | hold | crossings | result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 133.71 | 98.79 | 136.41 | 146.95 | 0.094 ns | 36 pairs within bound | met |
| 2 | 146.09 | 100.00 | 139.61 | 134.41 | 0.094 ns | 36 pairs within bound | met |
| 3 | 142.71 | 100.55 | 129.58 | 151.08 | 0.014 ns | 36 pairs within bound | met |
| 4 | 132.77 | 93.99 | 130.65 | 132.59 | 0.017 ns | 36 pairs within bound | met |

    committed seed 1: met; other seeds met: [2, 3, 4]

The design fills 65,179 of 83,640 TRELLIS_COMB (78 %) and 161 of 208
DP16KD. The 40 receive pins hold DEL_VALUE 39 in the packed bitstream of
seed 1.

    check_rx_delay: pass, 40 of 40 receive pins at DEL_VALUE 39 (0100111) with an IDDRX1F in build/pnr/seed1/switch_top.bit

![placement, seed 1](release4.0-placement.png)

## Service OAM

| Run | Result |
|---|---|
| `make ooc-r4` | oam 128.14, 134.81, 139.39; local port 147.49, 147.95, 141.94; trap stage 221.43, 223.91, 219.30; admission 156.37, 165.62, 161.16; insertion point 395.26, 386.40, 386.40; register block 134.28, 142.23, 142.29; SPI slave 271.74, 255.95, 254.97; register bus 387.75, 487.57, 472.37; MAC TX FIFO 190.66, 191.75, 189.32 MHz on seeds 1 to 3 at 125 MHz |
| `make unit-util-oam` | +6,405 LUT4 sites of 7,000 and +12 DP16KD of 12 against `oam-baseline.md` |
| `tb/unit/oam` long | 17 of 17 groups, 0 listed misses |
| `make sim-oam-long` | `oam_full_rate`: 904 OAM frames, the latest 20.23 us after its due time (bound 60 us), 24 defect changes, 1,294 OAM reads |
| `make netlist-oam` | `oam_netlist` on the synthesized netlist: 6 CCMs, largest spread 0.06 us, 54 OAM reads |
| `tb/fourstate` CCM, RTL (Yosys-elaborated) | 26 checks passed: the first CCM of MEP 16 byte for byte, remote entry 5 read back as 0x80100456 0x00000098 0x89abcdef |
| `tb/fourstate` CCM self-test | passed: the run that expects the next sequence number fails exactly the CCM bytes and the remote entry's sequence number |
| `tb/fourstate` CCM, netlist | listed miss: 3 passed, 3 failed, cut off at 400 us, because `mep_op_pending` starts unknown in the netlist (README, known issues) |

## Earlier releases kept

| Check | Result |
|---|---|
| `make sim-long` | 8 of 8 long cases; worst drain 91.8 us |
| Line rate (`flow/line_rate.py` on the outputs of `sim-long`) | worst port of full_64 / full_1526 / full_mixed / label_full_mixed 99.9714 / 99.9764 / 99.5875 / 99.6586 % |
| `make sim-meter-long` | `meter_full_rate`: 71,200 updates, worst 6.29 us from the frame's end, least margin 1.76 us |
| `make ooc-cell-core` | 133.67, 129.99 and 133.40 MHz on seeds 1 to 3 at 125 MHz |
| `make ooc-meter` | 147.84, 156.05 and 158.25 MHz on seeds 1 to 3 at 125 MHz |
| `make unit-util` | +2,003 LUT4 sites of 5,000 and +12 DP16KD of 16 against `meter-baseline.md` |
| `tb/unit/meter` | 18 passed, four planted faults each caught |
| `make netlist-cases`, `netlist-meter` | flood_edits, unicast_pairs, label_push_matrix, label_netlist_matrix and meter_netlist on the synthesized netlist |
| `tb/fourstate` netlist | idle, label and meter runs passed (3 of 3) |
| `tb/fourstate` RTL (Yosys-elaborated) | idle, unicast, broadcast, label and meter runs passed (5 of 5) |
| `make model` | every Murphi model passes and every bad variant fails |
| `check_release1_files` | release 1.0, 2.1 and 3.0 files identical to 7726fc4, 35cfb79 and ab51f2c |
| `check_model_compat` | 37 of 37 release cases identical |
| `check_constraints` | pins, I/O settings, clocks and the 36 EHXPLLL parameters identical to release 1.0 |
| `check_regmap` | every release 1.0, 2.1 and 3.0 register unchanged, release 4.0 registers, counters, interrupt bits and table codes as specified |
| `make fallback` | bitstream and configuration of 7726fc4 equal to `flow/fallback.lock` |
| `flash-verify` | both images: each bitstream equal to its own pack apart from the multi-boot fields |
| `flash-diff` | 33 of 256 sectors differ, all in the primary slot |

The release 4.0 bitstream of seed 1 has SHA-256
27a066d3baae7d2989b9311e284747068f85342533209d54568ad48c257d1086 and its
routed configuration f911d2635421a2eb220412b9ef7996aad0e09ca42583d42f4fd884f140c0ba14.
It is 2,300,923 bytes uncompressed in the upgrade image, which takes 36
sectors and 8,987 pages that are not blank.

## Before and after

The following table compares this run with the release 3.0 run of 480b9a0
(`release3.0.md`).

| Figure | Release 3.0 | Release 4.0 |
|---|---|---|
| LUT4 / CCU2C / DPR16X4 / FF after synthesis | 42,767 / 3,811 / 865 / 42,190 | 48,358 / 3,796 / 986 / 49,594 |
| DP16KD | 149 | 161 |
| TRELLIS_COMB in nextpnr | 58,972 of 83,640 (70 %) | 65,179 of 83,640 (78 %) |
| `core_clk`, seeds 1 to 4 | 99.61, 107.45, 99.52, 100.03 | 98.79, 100.00, 100.55, 93.99 |
| `tx_clk`, seeds 1 to 4 | 143.76, 128.19, 139.55, 150.20 | 133.71, 146.09, 142.71, 132.77 |
| `reg_clk`, seeds 1 to 4 | 150.08, 132.84, 143.93, 139.72 | 136.41, 139.61, 129.58, 130.65 |
| slowest `rgmii_rxc`, seeds 1 to 4 | 158.76, 142.09, 154.30, 147.25 | 146.95, 134.41, 151.08, 132.59 |
| Seeds met | 4 of 4 | 4 of 4 |
| Worst hold slack | 0.017 ns | 0.014 ns |
| Router1 time, seeds 1 to 4 | not recorded | 1,977, 1,619, 2,660, 2,824 s |
| Cell writer and cell manager out of context, seeds 1 to 3 | 127.00, 126.20, 134.30 | 133.67, 129.99, 133.40 |
| Long cases | 8 of 8, and `meter_full_rate` | 8 of 8, `meter_full_rate` and `oam_full_rate` |
| Line rate, worst port of full_64 / full_1526 / full_mixed / label_full_mixed | 99.971 / 99.976 / 99.588 / 99.658 % | 99.971 / 99.976 / 99.588 / 99.659 % |
| Worst drain | 91.8 us | 91.8 us |
| Line coverage | 97.73 % over 65 cases | 97.80 % over 88 cases, 97.45 % of the 2,156 lines added after ab51f2c |
| Netlist smoke | and meter_netlist | and oam_netlist |
| Four-state runs | and a metered frame on the netlist and the RTL | and a CCM on the RTL; the CCM on the netlist is a listed miss |
| Bitstream, uncompressed in the upgrade image | 2,273,107 bytes | 2,300,923 bytes |
| Sectors that differ from the shipping image | 32 of 256 | 33 of 256 |

Not checked by this run: the rates of the CCM receiver while the host reads
its windows, for which no test exists, and the CI check set (`make test`),
which runs at each landing.
