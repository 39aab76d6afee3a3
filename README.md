# joinville-etm

Data plane of an eight-port gigabit access switch for carrier demarcation, on a
Lattice ECP5 LFE5U-85F-8BG756. Eight RGMII ports at 2.5 V, a host on SPI, and a
central payload store in which every received frame is kept once as a chain of
64-byte SECDED cells. Every queued copy gets its own headroom cell holding its
edited header, and a reader per port splices headroom and payload into its MAC.

Release 2.0 adds up to three MPLS labels pushed per flow, on the pins, clocks
and register addresses of release 1.0. Release 1.0 stays in flash as the
fallback image, and both go into one dual-boot flash image. Release 2.1 closes
`core_clk` on every seed, runs labelled frames through the synthesized
netlist and the four-state runs, and adds the tests of table read-back, of a
flow entry written without its stack and of host writes raced against
admission and edit.

## Layout

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, frame path, label push, sizes and margins, memories, errors, resets, crossings, timing budgets, differences from release 1.0 |
| `doc/interface.rst` | pins, SPI transfers, register map, tables, counters, concurrent requests, flash update |
| `doc/pins.rst` | ball and bank plan (generated from the package database), clock and reset plan, floorplan, configuration flash |
| `doc/units.rst` | unit boundaries and internal formats |
| `doc/cell_protocol.rst` | the cell ownership protocol and its model checks |
| `doc/design_review.rst` | review tables of release 1.0 and of the label push: failing case, severity, fix, covering test |
| `doc/test_plan.rst` | each required test and the case that covers it |
| `rtl/` | SystemVerilog of the whole design, `rtl/top/switch.lpf` constraints |
| `model/` | bit-exact Python reference model, stimulus compiler, comparator, unit tests |
| `murphi/` | Murphi models of the cell ownership protocol (`make model`) |
| `tb/unit/` | unit testbenches; `tb/top/` the top-level Verilator testbench |
| `tests/cases/` | top-level test cases; `tests/cases/generators/` writes the label cases |
| `flow/` | synthesis, place-and-route, floorplan, pin, fault, compatibility, fallback, flash and report scripts |
| `runs/` | records of runs that decided something |

## Running

The test command is

    make test

It runs in parallel: lint (Verilator and slang), the pin check, every unit
testbench, the model's unit tests, the short top-level cases against the
reference model, the planted faults, the budget, hold-probe, receive-delay and
landing self-checks, the release 1.0 compatibility checks (test files,
constraints and PLL, register map, reference model), the case-generator and
flash-image self-tests, and synthesis, place and route and `ecppack`. It
prints one line per check and a final `N passed, M failed`. `.ci/run`
installs what it needs and calls it. Other targets:

| Target | Function |
|---|---|
| `make release` | every full-size sign-off step from one checkout, with one summary (`flow/release.py`) |
| `make synth` | Yosys `synth_ecp5` of the whole design |
| `make pnr SEED=n` | nextpnr-ecp5 sign-off run on one seed with the side regions, every clock required, no allow-fail option, then the crossing, hold and receive-delay checks and the 15 worst `core_clk` endpoints from the SDF (`flow/setup_paths.py`) |
| `make pnr-seeds` | seeds 1 to 4 side by side, with the sign-off summary |
| `make sim-long` | full-length top-level runs |
| `make coverage` | line coverage over every top-level case, and over the lines added after release 1.0 |
| `make netlist-smoke` | four cases on the synthesized netlist, two of them with labels |
| `make ooc-cell-core` | the cell writer and cell manager placed and routed together out of context, three seeds at 125 MHz |
| `make model` | Murphi model checks (needs `rumur`, outside CI) |
| `make unit-util` | per-unit utilization of the label-push units against the release 1.0 baseline |
| `make fallback` | release 1.0 rebuilt from 7726fc4 by its own flow, checked against `flow/fallback.lock` |
| `make flash-shipping`, `make flash-upgrade` | dual-boot flash images: release 1.0 in both slots, and release 2.1 primary with release 1.0 golden |
| `make flash-verify`, `make flash-diff` | each bitstream of an image against its own pack, and the sectors that the upgrade rewrites |

Tools: Yosys with `read_slang`, nextpnr-ecp5, ecppack, ecpmulti, ecpunpack,
Verilator 5, Icarus Verilog, Python 3.11 with pytest, rumur. Every build stage
is redone when the content of its inputs changes, so a clean checkout rebuilds
every result with `make test` and `make release`.

## Release 1.0, the fallback image

Release 1.0 is commit 7726fc4 (RTL, constraints and flow; its README is at
af10445). `make fallback` unpacks that commit into `build/fallback/tree`,
builds seed 1 with its own Makefile and `ecppack --compress`, and fails unless
the bitstream and the routed configuration have the SHA-256 recorded in
`flow/fallback.lock` (b7365830... and 1b93e94c...), naming any tool whose
version differs from the recorded one. Two rebuilds from empty folders gave
the same hashes (`runs/fallback.md`). The flash images take release 1.0 from
that rebuild.

## Status

This is release 2.1. The figures below come from the release run recorded in
`runs/release2.1.md`, made by `make release` on a clean clone of commit
b1bc3dc, whose RTL, constraints and flow are unchanged up to the commit of
this README. CI figures are those of `.ci/run` on a clean clone of the same
commit (`runs/ci-time.md`). Release 2.1 restructures the cell writer's grant,
request and commit logic and the register block's address decode for timing.
Of what they do, only a frame slot's release and the CELLS_LOST report come a
cycle later; the rest is cycle for cycle as before. It adds the out-of-context timing of the cell
writer with the cell manager, the SDF path lister, the label cases on the
netlist and in the four-state runs, the read-back, unwritten-stack and
rule-race tests, and a comparator that is near-linear in the frames of a port.

| Item | State | Figure and record |
|---|---|---|
| Whole data path with the label push, full size | built | every unit of `doc/units.rst`; 41,008 LUT4, 3,360 CCU2C, 863 DPR16X4, 38,875 FF, 137 DP16KD, 40 DELAYG after synthesis |
| Growth of the classifier, both engines and the rule RAMs | within the allowance | +3,508 LUT4 sites (+3,136 LUT4, -6 CCU2C, +64 DPR16X4) of 4,900, and +8 DP16KD of 8, per unit by `make unit-util` against `runs/label-baseline.md` |
| Place and route, committed seed 1 | met | `core_clk` 98.19 MHz (93.75 required), `tx_clk` 138.37, `reg_clk` 126.20, slowest `rgmii_rxc` 151.75 MHz |
| Place and route, seeds 2 to 4 | 3 of 3 met | `core_clk` 94.10, 107.68 and 107.49 MHz; every clock met on each (`runs/release2.1.md`, `runs/core-clk-closure.md`) |
| Cell writer and cell manager alone | met | 130.70, 131.13 and 131.34 MHz out of context on seeds 1 to 3 at 125 MHz (`make ooc-cell-core`) |
| Hold | met | all four seeds, worst 0.094 ns after an assumed 0.30 ns clock uncertainty (`flow/check_hold.py`) |
| Clock crossings | bounded | 36 clock pairs on each seed, each worst routed path within the shorter of its two periods |
| Pins, I/O standards, clocks, PLL | identical to release 1.0 | `check_constraints`: 133 pins, their I/O settings, 9 clock lines and the 36 EHXPLLL parameters of the netlist |
| Register map | compatible | `check_regmap` probes all 16,384 word addresses of both releases: every release 1.0 register unchanged; FEATURES, TBL_DATA5 to TBL_DATA7 and port counter 20 only at free addresses; VERSION stays 0x00010000 |
| Release 1.0 regression | unchanged, passes | `check_release1_files` (93 testbench and case files byte for byte), `check_model_compat` (37 of 37 cases), every release 1.0 case and unit test (CI and release run) |
| Label cases against the model | pass | 13 cases (`tests/cases/label_*.json`), 12 short in CI and `label_full_mixed` long |
| Labelled frames on the netlist | pass | `label_push_matrix` and `label_netlist_matrix` (H' = 46 with the last byte in every lane and beat) in `make netlist-smoke`; a three-label frame byte for byte in the four-state runs of the netlist and the elaborated RTL |
| Table read-back, stack left in the data words | pass | `label_table_readback` (every word of a three-label entry and a full rule), `label_stack_unwritten` (review U10) |
| Host writes against admission and edit | pass | `tb/unit/rule_race`: every old/new combination of the interface document's table forced by cycle, 25 of 25 checks over 1,864 trials; new at admission with old at the edit never occurs; five planted RTL faults caught |
| Line rate with labels | met | `label_full_mixed`: labels on every copy of mixed frames up to 1,526 bytes on all eight ports, worst port 99.659 %, DROP_NON_IP 25 on each even port, equal to the model |
| Release 1.0 fallback | rebuilt | `make fallback`: bitstream and configuration equal to `flow/fallback.lock` (`runs/fallback.md`) |
| Flash images | packed, checked | shipping (release 1.0 in both slots) and upgrade (release 2.1 primary, release 1.0 golden); `flash-verify` passes both, `flash-diff` finds 32 of 256 sectors changed, all in the primary slot |
| Bitstream | packs | `ecppack` of seed 1, no allow-fail option, SHA-256 e9e9e81c...; 40 of 40 receive delays in it |
| Top-level cases, short | pass | 42 of 42 against the reference model, drifting receive clocks, real pins (CI) |
| Top-level cases, long | pass | 8 of 8, among them the full-length runs and the drift run |
| Line rate | met | 64-byte and 1,522-byte frames back to back on all eight ports, no frame lost, 99.971 % of line rate or better per port; mixed sizes 99.588 % |
| Drain after a lost link or clock | met | worst 91.8 us from the loss to the last cell freed, 10 ms required |
| First cycle after each reset | shown | board, core, and every port's receive and transmit side (`first_cycle_resets`) |
| Line coverage of the RTL | met | 97.49 % of counted lines over 50 cases, and 99.21 % of the 252 lines added after release 1.0, 90 % required |
| Unit testbenches | pass | mac, core, fwd, reader, packer, host unchanged from release 1.0, plus rule_race and the assertion check (CI) |
| Model unit tests | pass | 811 (CI) |
| Protocol models | pass | `make model`: message and pipeline models, append queue; bad variants each give their counterexample |
| Planted faults | caught | 8 of 8 (one constraint, seven RTL lines, three drawn over the label-push lines and two over the cell writer lines of release 2.1; `flow/faults.tsv`) |
| Four-state run, RTL compiled directly | **missed** | Icarus 13 cannot compile the RTL (`runs/fourstate.md`) |
| CI | passes, **over its aim** | `.ci/run` on a clean clone of b1bc3dc: 25 checks in 35 minutes (2,091 s, alone on the machine), the pack chain last, against the 20 aimed at (`runs/ci-time.md`) |

## Known issues

- `core_clk` meets on every seed, but seed 2 by 0.04 ns (94.10 MHz) and
  seed 1 at 98.19 MHz, both on the request-flag set from the cell writer's
  registered grant (`op_q` -> `req_pending`, 4 LUT levels, mostly routing).
  A one-hot set flag registered beside `op_q` would take the slot decode off
  it; it was not tried, because the release run had started
  (`runs/core-clk-closure.md`).
- The out-of-context run of the cell writer and cell manager leaves the
  inputs from other units free, so it cannot see a path that starts in
  admission or the reader; the commit handshake into the slot state, which
  failed three seeds of d504c0e, was found only in the full runs.
- `flow/setup_paths.py` times rising-edge captures only (it refuses a
  falling-edge check as an unparsed line), takes clocks by their root, groups
  registers into buses by their Yosys names, which can gather unrelated
  registers under a neighbouring net's name, and accepts a different
  endpoint from nextpnr's only when the two are tied within 0.5 ps.
- The RGMII receive budget rests on assumed figures: the data sheet's setup
  and hold at the pins for a centered DDRX1 input with a PCLK clock (0.52 ns
  each), that the SCLK centered DELAYG mode and its 39 taps are the ones the
  data sheet characterizes, and a board skew of ±0.1 ns. No stored copy of the
  ECP5 and ECP5-5G Family Data Sheet gave them. nextpnr does not time the
  capture at all (it models the primary clock route as 0 ns). A board
  measurement or the data-sheet table would settle it.
- The PHY's receive clock delay must be on (interface section 5.1); a PHY
  strapped otherwise needs the host to set it over MDIO before the port is
  enabled.
- Hold is checked from the routed SDF with the skew of the primary clock
  network taken as an assumed 0.30 ns; the met seeds pass by 0.094 ns under
  it, so a larger skew would fail them. Paths from and to pins, and the write
  to read path of distributed RAM, are not in the hold analysis
  (`runs/hold.md`). nextpnr itself times hold only between related clocks
  and prints no slack.
- CI takes 28 to 42 minutes against the 20 aimed at (35 minutes for release
  2.1), because packing the bitstream needs a full place and route. Three attempts to shorten it did
  not (`runs/ci-time.md`). The CI pack check runs nextpnr with
  `--timing-allow-fail`, since its purpose is the bitstream; the timing
  sign-off is `make pnr`, which has no such option.
- The side regions cost `tx_clk` margin (slowest 135.03 MHz in release 2.1,
  against 152.65 without them in release 1.0) and hold the receive logic of a port only within its side,
  not near its pins; on the netlist before the receive delays one seed missed
  `rgmii_rxc[1]` by 0.41 ns with them (`runs/floorplan.md`). A few MAC cells
  end up to six columns outside their region.
- TX_FIFO_FLUSHED is taken 15 cycles into a port reset and relies on the port
  reset lasting at least 16 cycles (checked at elaboration) and on the TX FIFO
  holding fewer frames than its 6-bit count tells apart (at most 40 fit in its
  512 words); a frame whose last byte meets the reset within a synchronizer's
  resolution may be counted on either side.
- The given-up mark of a frame-table word is outside its SECDED code, so a
  second fault in the mark can hide a loss or count it twice.
- A short port reset (a PORT_ENABLE pulse of about 10 us) ends any PAUSE that
  the peer requested, and the copies still queued are then sent at once. The
  specification (section 8.3) has a port reset end any pause, and keeping the
  pause across it would change release 1.0 behaviour, so it stays.
- A frame loss found by a release in the frame table and a chain lost with
  no free list left, reported in the same cycle, count only the release's
  cells in CELLS_LOST. Both need an uncorrectable error, and the second a
  retired list as well; no case reaches them together.
- The protocol models are cut down to stay under five minutes: at most two
  copies a frame and five cells in the pipeline model; SECDED, list
  retirement and core reset are outside them (`doc/cell_protocol.rst`).
- The four-state run of the RTL compiled directly does not compile: Icarus 13
  cannot parse named struct assignment patterns and crashes on several
  packed-array indexings (`runs/fourstate.md`). The run passes on the
  Yosys-elaborated RTL, in which `proc` turns conditions into multiplexers
  that pass an unknown select on, so it is not the RTL in every four-state
  detail.
- A bridged register access cannot land in the first cycle after a core
  reset: the bridge refuses accesses until STATUS.CORE_READY, about 2,050
  cycles later, so the landing is on the first accepted cycle.
- The comparator is near-linear in the frames of a port except for fuzzy
  copies of a line's length and the cut-frame candidates, which are still
  scanned one by one; real cases hold few of either. The drift case takes
  697 s, almost all of it simulation.
- Line coverage counts statements and branches only (Verilator), not
  continuous assignments.
- The netlist smoke test uses a block RAM model of the project's own, because
  the Yosys cell library declares DP16KD without a behaviour; it runs four
  cases, at 13 us of simulated time a second, and cannot time drains.
- The four-state label run checks one frame from one port to two ports with
  one header length (H' = 46), and relies on the tables starting at zero for
  the entries it does not write. On the netlist it takes 33 minutes, because
  the ports and tables need about 230 us before the frame; it is the longest
  release step.
- The flash layout, the boot sequence and the fallback after a failed primary
  rest on assumed figures and on the documents cited in the pins document,
  section 8: the part (128 Mbit, 64 KB sectors), the golden slot at 0x800000,
  the jump command and PROGRAMN behaviour, and the configuration clock
  tolerance that led to 19.4 MHz. No image was loaded into a device. The
  installed `ecpmulti` stops with `std::out_of_range` when `--golden` is given
  with two images, so the jump command is written by `flow/flash_image.py`,
  whose bytes the self-test compares with those that `ecpmulti` writes for
  three images. `ecpmulti` drops any SPI mode command, so only standard read
  (0x03) is possible.
- The fallback lock names the Trellis database by a hash of its files, since
  the installed database carries no version.
- The label push takes the whole block RAM allowance (8 of 8 DP16KD), and only
  because each engine's headroom free list moved into LUT RAM (review U7).
- Admission carries the refusal bit and the DROP_NON_IP events in its
  existing ports `rule_ttl_dec` and `ev_drop_ttl`, widened to two bits and two
  bytes, because the release 1.0 unit testbench connects the unit by `.*` and
  a new port would not compile there.
- The rule-race unit test has one frame in flight at a time, models the
  walker and the payload, leaves the reader and packer out, and does not
  exercise port-down, quota or cell-limit refusals. Its write timing rests on
  the register block's two cycles from command to strobe, and a change there
  fails its timing check rather than passing.
- A flow without a stack under a label rule (review U11) is a host rule
  without a test.
- The register-map probe sees the decode of `reg_bus`, `core_regs` and
  `clock_reset` only, with stand-in table RAMs; a new read-only register that
  reads 0 and that no input drives would not be seen.
- `label_many_flows` takes 65 to 75 s, the longest short case.
- Lines 745 and 746 of `core_regs.sv` (a table command during a read) cannot
  be reached through SPI, and lines 404 and 405 of `cell_writer.sv` (an abort
  marker before a frame's first beat) are reached by no case.
