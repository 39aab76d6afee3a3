# RTL line coverage of the top-level testbench

## 1 Run

The run is described in the following table.

| Item | Value |
|---|---|
| Design | commit 2325907, `rtl/` and `tests/` unchanged from it |
| Command | `make coverage` (`flow/coverage.py -j 4`) |
| Method | the tree is copied to `build/coverage/tree`, `tb/top/run_suite.py --coverage` runs the short and then the long tag there, and `verilator_coverage` merges the 34 data files (`--write`, `--write-info`, `--annotate`) |
| Simulator | Verilator 5.046 with `--coverage-line` |
| Cases | 34 (28 short, 6 long), 34 passed |
| Wall time | 3 min 53 s on four workers |

The required figure is 90 % of the RTL lines, and it is met:

```
rtl line coverage 96.99% (2613/2694 lines, 34 cases)
rtl branch coverage 94.99% (2786/2933 branches, for information)
rtl coverage points over instances 93.35% (1964/2104, for information)
coverage passed
```

## 2 What is counted

Verilator places a line counter at the start of each procedural block, in each
arm of an `if` or `case`, and on both arms of a `?:` operator. Each counter
carries the source lines of the statements it stands for, and `--write-info`
lists those lines. A line is counted once, however many counters or instances
it has, and it is covered when any of them was hit in any case. So a line of
`mac_port.sv` is covered when one of the eight ports ran it.

Only files under `rtl/` are counted. The ECP5 models in `rtl/mac/sim/`, the PLL
model in `tb/sim/` and the testbench are left out. No line of the RTL carries a
coverage pragma, and no file or line was excluded otherwise.

Lines without a counter are not counted at all: declarations, port lists,
instances, generate loops, package functions evaluated at elaboration, and
continuous assignments without `?:` (278 of the 310 `assign` lines). Of the
6,339 non-blank lines outside comments under `rtl/`, 2,694 are counted. For this
reason `rtl/common/` has no counted line (its SECDED encoders and decoders are
continuous XOR trees) and neither has `rgmii_tx_io.sv`, which holds only
ODDRX1F instances.

## 3 Results

The figures by directory are given in the following table.

| Directory | Covered | Counted | Line coverage |
|---|---|---|---|
| `rtl/common/` | 0 | 0 | not counted |
| `rtl/core/` | 585 | 598 | 97.8 % |
| `rtl/fwd/` | 661 | 663 | 99.7 % |
| `rtl/host/` | 658 | 714 | 92.2 % |
| `rtl/mac/` | 312 | 320 | 97.5 % |
| `rtl/reader/` | 370 | 372 | 99.5 % |
| `rtl/top/` | 27 | 27 | 100.0 % |
| Total | 2,613 | 2,694 | 97.0 % |

The least-covered files and the reason for their missed lines are given in the
following table. The figure for every file is in `build/coverage/coverage_rtl.txt`
and the annotated sources are in `build/coverage/annotate/`.

| File | Coverage | Missed | Lines not reached |
|---|---|---|---|
| `host/mdio_master.sv` | 75.9 % | 20 | host-issued MDIO commands and their read data; only the automatic link poll runs in the top-level cases |
| `host/reg_bus.sv` | 82.5 % | 22 | writes and reads of IRQ_ENABLE, PHY_RESET, MDIO_CMD, MDIO_DATA and MDIO_POLL, and the error answer to a core access pending when the core reset is asserted |
| `mac/rx_mac.sv` | 96.1 % | 5 | RX_ER on the first byte, DV or RX_ER dropping in the preamble, a preamble byte other than 0x55, the state default |
| `mac/tx_mac.sv` | 96.2 % | 3 | the TX FIFO underrun (TX_ER) path, which whole frames in the FIFO prevent, and the state default |
| `host/core_regs.sv` | 96.7 % | 13 | read-back of flow-table and rule entries, a table command while busy, CORE_IRQ_ENABLE |
| `core/cell_writer.sv` | 97.4 % | 8 | a one-word frame right after a cut one, the glue marker, the candidate of an idle context |
| `core/cell_manager.sv` | 97.9 % | 5 | both free lists retired at once, a double error in the old frame-table entry, the frame-table injection hit |

The other misses are the default arms of fully decoded state machines
(`reader_walker.sv`, `packer.sv`, `admission.sv`), an unknown SPI command and
the host read of the rule RAM in `edit_engine.sv`. The host MDIO commands and the
rule read are driven by the unit testbenches, which were not measured.

## 4 Check

`make coverage` fails when a case fails, when a case has no data file, when a
line of the info file cannot be parsed, when a case file carries neither the
short nor the long tag, when no `rtl/` line is found, or when the figure is
under 90 %. It was seen to fail on three bad inputs:

| Input | Result |
|---|---|
| `flow/coverage.py --no-run` before any case had run | 34 "no coverage data" errors, exit 1 |
| `flow/coverage.py --no-run --min 98` on this run's data | "rtl line coverage 96.99% is under the required 98%", exit 1 |
| a case folder with one good short case and one long case that sends on port 9 | `FAIL selftest_bad: model.stim exit 1`, exit 1 |

## 5 Weaknesses and what was not run

Line coverage is a weak measure for this design. The case `unicast_pairs` alone
reaches 91.5 %, because most counted lines sit in blocks that run on every
clock. The branch figure (95.0 %) and the figure over instances (93.4 %) are
lower, and neither is a requirement. Toggle, expression and state-machine
coverage were not measured, nor were the unit testbenches or the netlist.
