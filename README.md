# joinville-etm

Data plane of an eight-port gigabit access switch for carrier demarcation, on a
Lattice ECP5 LFE5U-85F-8BG756. Eight RGMII ports at 2.5 V, a host on SPI, and a
central payload store in which every received frame is kept once as a chain of
64-byte SECDED cells. Every queued copy gets its own headroom cell holding its
edited header, and a reader per port splices headroom and payload into its MAC.

Release 3.0 added ingress bandwidth profiles: 256 two-rate three-color meters
of MEF 10.2 (Ethernet Services Attributes Phase 2, section 7.11.1), chosen per
flow, per ingress port or per traffic class, refilled by a fixed sweep and
acting at admission (red frames freed, yellow copies held to YELLOW_LIMIT) and
in the edit engines (`dei_mark`), on top of the MPLS label push of release
2.x.

Release 4.0, the released image, adds service OAM. It has a host frame path
(a trap stage, a local port with a CCM queue and a host queue, host receive
and transmit windows, burst SPI commands) and Ethernet continuity check in
hardware (ITU-T G.8013/Y.1731 ETH-CC with the CCM state machines of IEEE
802.1Q, clause 20): 64 local MEPs with a CCM generator and insertion point per
port, 256 remote MEPs, loss of continuity, the clause 20 defects and automatic
RDI. It keeps the pins, clocks, PLL and register addresses of releases 1.0 to
3.0 (specification, section 14; interface document, section 10). Release 1.0
stays in flash as the golden image, and release 4.0 replaces release 3.0 in
the primary slot.

## Layout

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, frame path, label push, sizes and margins, memories, errors, resets, crossings, timing budgets, earlier releases, bandwidth profiles (section 13) |
| `doc/interface.rst` | pins, SPI transfers, register map, tables, counters, concurrent requests, flash update |
| `doc/pins.rst` | ball and bank plan (generated from the package database), clock and reset plan, floorplan, configuration flash |
| `doc/units.rst` | unit boundaries and internal formats |
| `doc/cell_protocol.rst` | the cell ownership protocol and its model checks |
| `doc/design_review.rst` | review tables of release 1.0, of the label push and of the bandwidth profiles: failing case, severity, fix, covering test |
| `doc/test_plan.rst` | each required test and the case that covers it |
| `rtl/` | SystemVerilog of the whole design, `rtl/top/switch.lpf` constraints |
| `model/` | bit-exact Python reference model with the sweep meter (`model/meter.py`) and the OAM engine with its clause 20 reference (`model/oam.py`, `model/tests/test_oam*.py`), stimulus compiler, comparator, unit tests and rate runs against a continuous-time MEF 10.2 meter |
| `murphi/` | Murphi models of the cell ownership protocol (`make model`) |
| `tb/unit/` | unit testbenches, among them `tb/unit/meter` (the meter against a cycle-exact model) and `tb/unit/meter_path`; `tb/top/` the top-level Verilator testbench, with the meter monitor and the metered-case runner |
| `tests/cases/` | top-level test cases; `tests/cases/generators/` writes the label, meter and OAM cases |
| `rtl/oam/` | OAM unit (`oam`, `oam_tx`, `oam_tx_send`, `oam_rx`), local port, insertion point; the trap stage is `rtl/fwd/classifier_trap.sv` |
| `tb/top/oam_*`, `tb/top/run_oam_*.py` | OAM harness extension, monitor, checker and runners (`tb/top/oam_harness.rst`) |
| `flow/` | synthesis, place-and-route, floorplan, pin, fault, compatibility, fallback, flash and report scripts |
| `runs/` | records of runs that decided something |

## Running

The test command is

    make test

It runs in parallel: lint (Verilator and slang), the pin check, every unit
testbench, the model's unit tests, the short top-level cases against the
reference model, the short metered cases through the meter runner and the
short OAM cases through the OAM runner with both runners' self-tests, the
board reset met with MEP and MAID writes (`make sim-reset-write`), the
reset-enable check's self-test, the planted faults, the budget, hold-probe, receive-delay and landing self-checks,
the compatibility checks against releases 1.0, 2.1 and 3.0 (test and case
files, constraints and PLL, register map, reference model), the
case-generator and flash-image self-tests, and synthesis, place and route and
`ecppack`. It
prints one line per check and a final `N passed, M failed`. `.ci/run`
installs what it needs and calls it. Other targets:

| Target | Function |
|---|---|
| `make release` | every full-size sign-off step from one checkout, with one summary (`flow/release.py`) |
| `make synth` | Yosys `synth_ecp5` of the whole design |
| `make pnr SEED=n` | nextpnr-ecp5 sign-off run on one seed with the side regions, every clock required, no allow-fail option, then the crossing, hold and receive-delay checks and the 15 worst `core_clk` endpoints from the SDF (`flow/setup_paths.py`) |
| `make pnr-seeds` | seeds 1 to 4 side by side, with the sign-off summary |
| `make congestion SEED=n` | routing-demand map (RUDY) of one seed's placement, stopped before routing (`flow/congestion_map.py`) |
| `make sim-long` | full-length top-level runs |
| `make sim-meter`, `make sim-meter-long` | the metered cases through `tb/top/run_meter_suite.py`, which takes each frame's update cycle from the meter monitor, checks it against the latency bound and gives it to the model |
| `make coverage` | line coverage over every top-level case, metered ones included, and over the lines added after releases 1.0 and 2.1 |
| `make netlist-smoke` | five cases on the synthesized netlist, two with labels and one with meters (`meter_netlist`) |
| `make ooc-cell-core` | the cell writer and cell manager placed and routed together out of context, three seeds at 125 MHz |
| `make ooc-meter` | the meter alone out of context, three seeds at 125 MHz |
| `make sim-reset-write` | the board reset asserted in each of cycles 0 to 16 after the OAM unit takes a MEP or a MAID write, each entry checked whole afterwards (`tb/top/run_reset_write.py`, after its self-test) |
| `make sim-oam`, `make sim-oam-long` | the OAM cases through `tb/top/run_oam_suite.py`, which replays the OAM model at the monitored cycles |
| `make ooc-oam`, `ooc-local`, `ooc-trap`, `ooc-admission`, `ooc-insert`, `ooc-regs` (`ooc-r4` all) | the release 4.0 units alone out of context, three seeds at 125 MHz |
| `make unit-util-oam` | per-unit growth of release 4.0 against `runs/oam-baseline.json` (7,000 LUT4 sites, 12 DP16KD) |
| `make model` | Murphi model checks (needs `rumur`, outside CI) |
| `make unit-util` | per-unit utilization of the release 3.0 allowance units against `runs/meter-baseline.json` (`make unit-util-label` for the label-push allowance against release 1.0) |
| `make fallback` | release 1.0 rebuilt from 7726fc4 by its own flow, checked against `flow/fallback.lock` |
| `make flash-shipping`, `make flash-upgrade` | dual-boot flash images: release 1.0 in both slots, and release 4.0 primary with release 1.0 golden |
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

## Status of release 4.0

The released image is the one of the release run recorded in
`runs/head-slot.md` (commit c0adc21, bitstream SHA-256 7abab0b9...).
Release 4.0 was first built from c1669cd (`runs/release4.0.md`). Since then
the RTL has gained four changes: the payload store no longer counts the
check results of a port reader's end-marker read (specification section 6,
case `link_error_stale_cell`), no flop cleared asynchronously by a reset
loads state kept through it (specification section 7.3,
`flow/check_reset_enables.py`), the core reset is driven by eight copies of
its last synchronizer stage (pins document, section 3), and the core reset
is raised on `core_clk` edges, holds off every write of a kept table and
lets a taken MEP or MAID write finish whole (specification sections 7.1 and
7.3, `runs/kept-table-writes.md`). The side regions select the MACs and
packers by instance, and each port chooses its receive ready between two
terms of the cell writer by its own output word (pins document, section 7,
`runs/floorplan-by-instance.md`). The cell writer loads its head slot from
the end queue every cycle, with neither the pop nor the queue's bypass
compare in its path (unit formats section 5.1, `runs/head-slot.md`).

The figures below come from `make release` on a clean clone of c0adc21
(`runs/head-slot.md`), unless a row names another run; the commits after it
change documents and run records only.

| Item | State | Figure and record |
|---|---|---|
| Specification, interface, unit formats, review table, test plan | written | specification section 14 and rows of sections 4 to 13, interface section 10, unit formats section 11, review S1 to S16 with covering tests, test plan section 7 |
| Release 3.0 per-unit baseline | recorded before any release 4.0 logic | `runs/oam-baseline.md` (export of ab51f2c) |
| Model of trap, local queues, host path, CCM transmit and receive | pass | 188 tests in `model/tests/test_oam*.py`, among them a continuous-time reference of the clause 20 state machines: loss of continuity within 3.25 to 3.5 intervals for codes 1 to 7, defect priorities, a looped pair healing from a 20 ms break, no defect after a core reset; a threshold of 13 or 15 quarters and a presentRDI with received RDI each fail it |
| Cell ownership protocol with the local port | pass | `make model`: every model passes and every bad variant fails (`runs/model-check.md`, release run) |
| CCM receiver rate | met | 45 to 76 cycles a usual CCM against 96 (review S8); `tb/unit/oam` rx_rate 52.8 to 75.9 cycles a CCM sustained with the tick sweeps, 1.23 M to 1.78 M CCMs a second against 200,000 (408fd39) |
| Unit testbenches | pass | `tb/unit/oam` 17 of 17 groups in its long form (about 1,080 CCMs timed to the cycle), `tb/unit/spi_burst` 5, `tb/unit/trap` 24, `tb/unit/local_port` 14; 25 planted mutants caught, 5 of them in `tb/unit/oam` |
| New and changed units alone at 125 MHz, three seeds | met | oam 136.72, 142.61, 133.46; core_regs 140.06, 135.52, 132.14; local port 147.49, 147.95, 141.94; trap stage 212.00, 216.45, 218.15; admission 157.85, 163.93, 160.44; insertion point 395.26, 386.40, 386.40; SPI slave 271.74, 255.95, 254.97; register bus 333.22, 346.26, 313.77; MAC TX FIFO 190.66, 191.75, 189.32; cell writer and cell manager 128.57, 130.14, 127.21 MHz |
| Growth against the baseline | met | +6,378 LUT4 sites of 7,000 and +12 DP16KD of 12 (`make unit-util-oam`); oam 5,472 sites, core_regs -862, insertion points 8 x 64, local port 572, trap stage 579 |
| Whole design after synthesis | built | 48,739 LUT4, 3,793 CCU2C, 986 DPR16X4, 49,675 FF, 161 DP16KD; 65,538 of 83,640 TRELLIS_COMB (78 %) in nextpnr |
| Side regions | by instance | 11,122 and 11,116 logic cells (41.9 %) and 5,540 flops each in the left and right regions; synthesis stops when a cell of other RTL carries a port or packer instance name |
| Place and route, committed seed 1 | met | `core_clk` 97.55 MHz (93.75 required), `tx_clk` 156.69, `reg_clk` 151.19, slowest `rgmii_rxc` 141.48 MHz; router1 3,640 s |
| Place and route, seeds 2 to 4 | 3 of 3 met | `core_clk` 100.95, 98.25 and 97.20 MHz, every clock met on each; router1 2,989, 7,588 and 6,302 s |
| Hold | met | all four seeds, worst 0.094, 0.014, 0.017 and 0.094 ns on seeds 1 to 4 after an assumed 0.30 ns clock uncertainty (`flow/check_hold.py`) |
| Clock crossings and receive delays | bounded, set | 36 clock pairs within the shorter period on each seed; 40 of 40 receive pins at DEL_VALUE 39 in each routed configuration and in the seed-1 bitstream |
| Flops cleared asynchronously into state kept through the clear | none | `flow/check_reset_enables.py` passes on the netlist (49,675 flops, 17,013 cleared asynchronously, 1,771 kept write ports and flops); it fails on that of 942064b with 8,016 paths in 68 groups into flops and on that of 090bf23 with 3,255 paths in 154 groups into the write ports of kept tables, all mended (`runs/reset-enables.md`, `runs/kept-table-writes.md`) |
| Host table writes met by a reset | whole | `make sim-reset-write`: board reset in each of cycles 0 to 16 of a MEP and of a MAID write, 34 of 34 runs whole (`.ci/run` on a clean clone of c0adc21); 12 of 34 fail on 090bf23 |
| Top-level OAM cases | pass | 22 short cases under `make sim-oam` (`.ci/run` on a clean clone of c0adc21, 1,931 s); OAM runner self-test and netlist runner self-test pass |
| Long OAM case | pass | `oam_full_rate`: eight ports at line rate, 64 local and 256 remote MEPs, 16 remote MEPs falling silent, loss of continuity 3.254 to 3.489 intervals after the last CCM (`runs/oam-full-rate.md`, 408fd39), CCM departure at most 20.10 us (release run) |
| Netlist CCM case | pass | `oam_netlist` on the synthesized netlist, 6 CCMs and 54 OAM reads (`make netlist-oam`) |
| Four-state runs | pass, one listed miss | idle, unicast, broadcast, label, meter and CCM runs on the elaborated RTL, the CCM self-test, and idle, label and meter runs on the netlist pass; the CCM run on the netlist is a listed miss (known issues) |
| Line rates | met | worst port of full_64 / full_1526 / full_mixed / label_full_mixed 99.971 / 99.976 / 99.588 / 99.659 %, as in release 3.0; `meter_full_rate` 71,200 updates, worst 6.29 us from the frame end, least margin 1.76 us |
| Releases 1.0 to 3.0 | pass | release 1.0, 2.1 and 3.0 files byte for byte, 37 of 37 release cases identical in the model, constraints and PLL identical, register map against all three releases |
| Coverage | met | 97.81 % of the RTL lines over 89 cases, 97.47 % of the 2,212 lines added after ab51f2c (`make coverage`) |
| Planted faults over the new lines | caught | F15 to F18 and F20 to F23 caught; F19 equivalent and F14 retired with its line, both listed (`.ci/run` on a clean clone of c0adc21: 21 passed) |
| Bitstream | packs | `ecppack --compress` of seed 1, no allow-fail option, 1,737,774 bytes, SHA-256 7abab0b9...; 2,300,923 bytes uncompressed in the upgrade image |
| Flash images | packed, checked | shipping (release 1.0 in both slots) and upgrade (release 4.0 primary, release 1.0 golden); `flash-verify` passes both, `flash-diff` finds 33 of 256 sectors changed, all in the primary slot; the upgrade takes 36 sectors and 8,987 pages (interface section 9) |

## Status of release 3.0

The figures below come from the release run recorded in
`runs/release3.0.md`, made by `make release` on a clean clone of commit
480b9a0 (26 steps passed), whose RTL, constraints, flow and tests equal those
of 8a4651f. The tree has since gained the release 4.0 units, so these figures
are those of release 3.0 as released. CI figures are those of `.ci/run` on a clean clone of the same
commit (`runs/ci-time.md`). Release 3.0 adds the meter between the cell
writer and admission, the meter field of the flow table, PORT_METER,
YELLOW_LIMIT, DROP_YELLOW, BW_PROFILES and table codes 2 to 5, the yellow
check and red frames at admission, and `dei_mark` in the edit engines. The
classifier and admission keep their release 2.1 port lists as wrappers
around `classifier_core` and `admission_core`. For timing, the cell writer
tests its head slot through a one-hot copy and chooses the next frame only
with its record register empty, and the wide commit registers of the writer,
the meter and admission no longer load on the handshakes between them
(`runs/meter-closure.md`). With every meter disabled the design forwards as
release 2.1 does.

| Item | State | Figure and record |
|---|---|---|
| Whole data path with label push and meters, full size | built | every unit of `doc/units.rst`; 42,767 LUT4, 3,811 CCU2C, 865 DPR16X4, 42,190 FF, 149 DP16KD, 40 DELAYG after synthesis |
| Growth of the meter, classifier, admission, both engines and the register block | within the allowance | +2,780 LUT4 sites of 5,000 and +12 DP16KD of 16 against `runs/meter-baseline.md` (recorded before the meter RTL), per unit by `make unit-util`; the meter alone 1,883 sites and 12 DP16KD |
| Place and route, committed seed 1 | met | `core_clk` 99.61 MHz (93.75 required), `tx_clk` 143.76, `reg_clk` 150.08, slowest `rgmii_rxc` 158.76 MHz |
| Place and route, seeds 2 to 4 | 3 of 3 met | `core_clk` 107.45, 99.52 and 100.03 MHz; every clock met on each (`runs/release3.0.md`) |
| Meter alone | met | 147.84, 156.05 and 158.25 MHz out of context on seeds 1 to 3 at 125 MHz (`make ooc-meter`) |
| Cell writer and cell manager alone | met | 127.00, 126.20 and 134.30 MHz out of context at 125 MHz (`make ooc-cell-core`) |
| Hold | met | all four seeds, worst 0.017 ns after an assumed 0.30 ns clock uncertainty (`flow/check_hold.py`) |
| Clock crossings | bounded | 36 clock pairs on each seed, each worst routed path within the shorter of its two periods |
| Pins, I/O standards, clocks, PLL | identical to release 1.0 | `check_constraints`: 133 pins, their I/O settings, 9 clock lines and the 36 EHXPLLL parameters of the netlist |
| Register map | compatible with releases 1.0 and 2.1 | `check_regmap` probes the word addresses of all three releases: every release 1.0 and 2.1 register unchanged, the new registers and table codes only where both older releases read 0 and ignore writes; FEATURES stays 0x00000001 and VERSION 0x00010000 |
| Release 1.0 and 2.1 regression | unchanged, passes | `check_release1_files` (release 1.0 testbench and case files, release 2.1 case files and generators, byte for byte), `check_model_compat`, every release 1.0 and 2.1 case and unit test (CI and release run) |
| Meter model against MEF 10.2 | passes, with a finding | `model/tests/test_meter_rates.py`: 64 kb/s to 1 Gb/s at the minimum sizes within 3 maximum frames of a continuous-time meter, and the loss just below them; one source of maximum frames falls short (known issues, review P11) |
| Meter unit against a cycle-exact model | pass | `tb/unit/meter`: 14 check groups over 582,494 cycles, and four planted faults each caught |
| Metered cases against the model | pass | 15 cases (`tests/cases/meter_*.json`), 14 short in CI and `meter_full_rate` long; every update within the latency bound of specification section 13.9, worst 8.75 us from the frame's end (`meter_eight_ports`), least margin 1.44 us |
| Meter rates at line rate | shown | `meter_full_rate`: eight ports at line rate, one meter each from 1 Mb/s to 1 Gb/s, byte-exact; green and yellow rate of each meter in `runs/release3.0.md` |
| Metered frames on the netlist | pass | `meter_netlist` (CIR = EIR = 0, one ingress port per meter) in `make netlist-smoke`; a yellow frame with DEI marked, byte for byte, in the four-state runs of the netlist and the elaborated RTL |
| Line rate with meters disabled | met, unchanged | worst port 99.971 % (full_64), 99.976 % (full_1526), 99.588 % (full_mixed), 99.658 % (label_full_mixed) |
| Top-level cases, short | pass | 42 of 42 unmetered and 14 of 14 metered against the reference model, drifting receive clocks, real pins (CI) |
| Top-level cases, long | pass | 8 of 8 and `meter_full_rate` |
| Drain after a lost link or clock | met | worst 91.8 us from the loss to the last cell freed, 10 ms required |
| First cycle after each reset | shown | board, core, and every port's receive and transmit side (`first_cycle_resets`) |
| Line coverage of the RTL | met | 97.73 % of counted lines over 65 cases, 99.67 % of the 600 lines added after release 1.0 and 100.00 % of the 361 added after release 2.1, 90 % required |
| Unit testbenches | pass | mac, core, fwd, reader, packer, host unchanged from release 1.0, plus rule_race, assertions, meter and meter_path (CI) |
| Model unit tests | pass | all of `model/tests` (CI) |
| Protocol models | pass | `make model`: message and pipeline models, append queue; bad variants each give their counterexample. A first release run beside CI cut one model off at its 300 s limit (`runs/release3.0.md`) |
| Planted faults | caught | 13 of 13 (one constraint, twelve RTL lines, five of them drawn over the meter and the lines added after release 2.1; `flow/faults.tsv`) |
| Release 1.0 fallback | rebuilt | `make fallback`: bitstream and configuration equal to `flow/fallback.lock` |
| Flash images | packed, checked | shipping (release 1.0 in both slots) and upgrade (release 3.0 primary, release 1.0 golden); `flash-verify` passes both, `flash-diff` finds 32 of 256 sectors changed, all in the primary slot |
| Bitstream | packs | `ecppack` of seed 1, no allow-fail option, SHA-256 e9011495...; 40 of 40 receive delays in it |
| Four-state run, RTL compiled directly | **missed** | Icarus 13 cannot compile the RTL (`runs/fourstate.md`) |
| CI | passes, **over its aim** | `.ci/run` on a clean clone of 8a4651f: 29 checks in 51 minutes (3,082 s) beside the release run, the pack chain last, against the 20 aimed at (`runs/ci-time.md`) |

## Known issues

Release 4.0:

- `core_clk` is met on every seed by 3.45 to 7.20 MHz (97.20 to
  100.95 MHz against 93.75, `runs/head-slot.md`). The worst paths cross
  the die between units: the trap stage's decision through the meter into
  the cell manager's release stage (seeds 1 and 2, 8.42 of 10.25 ns routing
  on seed 1), a port's RX FIFO word into the cell writer's entry flags
  (seed 3) and the register block's table word into its OAM register decode
  (seed 4). Routing is slow at 78 % of the logic cells: Router1 took 3,000
  to 7,600 s, seed 3 ended about 250 s inside the 9,000 s limit of
  `make pnr`, and in earlier release runs one seed of each did not route
  within it, so a release run can fail `pnr-seeds` for time alone. The
  congestion sits in the centre of the die, where the OAM unit, the
  register block, the meters and the edit engines meet.
- The case of the end-marker reads, `link_error_stale_cell` (a port reader's
  end read after a failed link word must not move PAYLOAD_SBE, PAYLOAD_DBE or
  CORE_IRQ_STATUS bit 1), reaches the fault only because
  the walkers' cell registers have no reset, the payload RAM keeps its
  contents through a core reset and cells are handed out in the same order
  after each reset. A change to any of these can leave the case passing
  without reaching a stale cell, and nothing in the case shows that it does.
  The case does not write CORE_IRQ_ENABLE, because the model takes no write
  to 0x0100 to 0x02FF in cases without OAM, so `irq_n` is not checked there.
- A reset asserted by a flop of the same clock, such as a port reset taken
  from the link state or the core reset, reaches the flops it clears through
  their asynchronous clear, and nextpnr does not time the path from the
  clear through Q onwards. `flow/check_reset_enables.py` passes such paths
  into flops with a reset of their own as synchronous, and no report bounds
  them. The writes of kept tables do not rely on them, because `core_rst`
  holds each write enable off through a LUT path that nextpnr times.
- The core reset is raised on `core_clk` edges. While the PLL is out of
  lock, `core_clk` can run outside its specification or stop, and the core
  reset then takes effect only at its edges. No design can keep its tables
  safe from a clock that it runs on. That the core reset flops, like the
  other flops without a reset, start at their initial values after
  configuration (here 1) is assumed, not taken from a data sheet.
- The first `core_clk` flop that samples the core reset source
  (`core_reset_pending`) feeds the copies' term and the OAM unit's take
  logic as well as the next stage, so its settling time eats into the slack
  of those paths. No mean time between failures is computed for it.
- `flow/check_reset_enables.py` classes the RAMs by name as kept or as
  cleared in effect by their writer's reset (FIFOs, queues, buffers and
  swept state), with a reason each, from the specification and the RTL. The
  second class is not examined, and a RAM with mixed contents must be put in
  the first. Flops without a reset are examined only where the check names
  them as kept state. The level synchronizers (`host_sync`) are not taken as
  kept state, since each of their bits is a signal of its own that can
  change at any phase.
- The event counts of the port counters in the register block are as narrow
  as the most events that one counter sweep can bring (TX_FRAMES and TX_BAD 5
  bits on frames of at least 13 TX FIFO words, TX_FIFO_FLUSHED 9 bits on at
  most 63 a port reset with resets at least 34 cycles apart). Only the
  `delta_room` assertion checks these bounds, and only builds with assertions
  run it.
- The receive times and rates of the CCM receiver (45 to 76 cycles a usual
  CCM) hold without window reads. A host reading HOST_RX_WINDOW lengthens
  them, and no test measures by how much.
- Growth is within its allowance by 622 LUT4 sites (+6,378 of 7,000) and
  uses all 12 DP16KD.
- A waiting CCM can still be replaced in one corner of review finding S9: a
  TX FIFO full of frames shorter than 60 bytes behind a maximum frame, with a
  host frame just granted and every other port's CCM ready.
- The trap stage delays every frame by 2 cycles and a CFM frame by 5, also
  with every trap off, so the device forwards as release 3.0 in bytes, order
  and counters but not cycle for cycle.
- The insertion points are left out of the side regions, because nextpnr's
  strict legalisation did not finish with them inside. At 78 % of the logic
  cells a seed routes in 50 to 126 minutes after placement
  (`runs/head-slot.md`), so the CI pack check routes seeds 1 to 4 at once
  and packs the first to finish, and `.ci/run` took 86 minutes on a clean
  clone of c0adc21 against its aim of 20 minutes.
- A read of HOST_TX_WINDOW puts a one-cycle gap into a host frame being
  streamed to an insertion point (no port notices it). The host receive buffer
  keeps at most two CCMs matched to no MEP (specification, sections 5.1 and
  14.6), and stages only the first 512 bytes of a CCM.
- The OAM checker matches register reads to the model within 16 cycles, and
  holds every CCM to the 59.6 us bound, not to the 47.2 us that applies when
  no host frame of the port went first.

- The four-state CCM run on the netlist fails (`make -C tb/fourstate
  netlist-ccm`, a listed miss of the release run). `mep_op_pending` of the
  receive half is kept through a core reset, so that a MEP write waiting for
  its operation is still made, and has no reset. In the four-state runs the
  reset synchronizer sets only at the first `core_clk` edge, and the flag
  loads `mep_we` at that edge. The RTL starts both flops at 0, and the CCM run
  on the elaborated RTL passes, but the netlist carries no initial value and
  the flop model starts unknown. That the device starts these flops at 0
  after configuration is assumed, not taken from a data sheet.
- The model allows 3 us from a frame's end to its commit, while a 1,522-byte
  frame reaches admission about 4.1 us after its end (up to 8.2 us by
  specification section 13.9). A maximum frame of one port and minimum frames
  of another that end up to 3.84 us after it can therefore leave in an order
  the comparator reports as wrong; the RTL of release 3.0 does the same.
  `oam_ccm_port_congested` keeps its sources apart to avoid it.
- `oam_defect_intervals` shows that a cross-connect from a CCM at 1 s outlasts
  3.5 intervals of 3.33 ms, but not that it clears after 3.5 s, which would
  take 3.5 s of simulated time; the model's tests cover the clearing.
- Two cc1plus processes died on protection faults while CI checks shared the
  machine, which cost one trial its OAM simulator build. The OAM build now
  runs Verilator once more after such a crash; the other builds do not.

Release 3.0:

- A single source of maximum frames at the minimum CBS gets less green than
  a continuous-time MEF 10.2 meter with the same CBS: at 700 Mb/s, 747 green
  frames for every 1,000 frames of committed tokens against 941 (review P11).
  Tokens arrive in lumps of one 512-cycle period, and a frame that waits for
  them lets the bucket reach its cap. The sweep never does worse than a
  continuous-time meter whose CBS is one increment smaller, and a CBS of at
  least 2 x 1,526 bytes + CIR_INC / 4,096 keeps a single source within one
  frame of MEF 10.2 and of CIR (`model/tests/test_meter_rates.py`). The
  minimum that the device enforces stays the plan's (P1), and the
  specification (section 13.4) states the claim that holds.
- The protocol models need most of their 300 s limit: a release run beside
  CI cut `ft_pipeline_word_error` off under a load average near 35, while the
  run alone passed. A release run on a loaded machine can fail this step for
  time alone.
- Hold is met by 0.017 ns on seeds 1 and 2 under the assumed 0.30 ns skew of
  the primary clock network (0.094 ns in release 2.1), so a larger skew would
  fail them. Hold is checked from the routed SDF; paths from and to pins, and
  the write to read path of distributed RAM, are not in the analysis
  (`runs/hold.md`). nextpnr itself times hold only between related clocks and
  prints no slack.
- `core_clk` meets on every seed with its least margin on seeds 1 and 3
  (99.61 and 99.52 MHz), limited by the cell writer's one-hot head-slot loop
  and the reader's payload arbiter of release 1.0.
- The metered cases take each frame's update cycle from a monitor bound into
  the meter, so the netlist case needs CIR = EIR = 0 and one ingress port per
  meter, and checks no latency. The stimulus run of the model takes every
  metered frame as green, so a case whose YELLOW_LIMIT or CELL_LIMIT
  decisions could go either way carries the `congested` tag and is judged
  with ranges. A possibly lost frame is matched greedily to an update with
  the same meter, length and DEI, which can fail a correct run if an
  identical frame follows it.
- The latency bound of section 13.9 is derived, not simulated at its worst.
  The worst update in any case was 8.75 us after its frame's end, 1.44 us
  inside the bound.
- No test meets a meter configuration write with a core reset (specification
  section 13.8 gives the outcome). Table commands with an index above 255 and
  writes with codes 4 and 5 are checked only by the register-map probe with a
  stand-in meter, because the case format has no raw TBL_CMD write.
- A flow written with code 2 without DATA3 takes the meter field that the
  data words still hold, for example the EBS bits of a meter configuration
  read (review P10). This is a rule for the host, without a test.
- The top level binds the top-level testbench's held-count probe to
  `admission_core` under `TB_RESET_PROBES`, and the classifier wrapper copies
  the lookup strobes of its core for the rule-race testbench, because those
  testbenches, kept unchanged, name the old modules. An RTL file thus names a
  testbench module.
- The meter's queue of two commits costs about 560 LUT4 in its output select,
  most of the meter's 1,883 LUT4 sites besides its arithmetic.
- The four-state meter run reads the green and yellow counters only, and its
  bad-input check runs on the elaborated RTL, not on the netlist. On the
  netlist it is now the longest release step (2,386 s), because ports and
  tables need about 230 us before its frame.
- In `meter_full_rate` the 1 Mb/s meter colors only 59 frames green in its
  window, so its measured rate is good to about one 256-byte frame (6 %).
- The out-of-context runs of the meter and of the cell writer with the cell
  manager leave the inputs from other units free, so they cannot see a path
  that starts in another unit; the handshake loops between the writer, the
  meter and admission were found only in the full runs.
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
- CI takes 28 to 51 minutes against the 20 aimed at (51 minutes for release
  3.0 beside a release run), because packing the bitstream needs a full place
  and route. Three attempts to shorten it did not (`runs/ci-time.md`). The CI
  pack check runs nextpnr with `--timing-allow-fail`, since its purpose is the
  bitstream; the timing sign-off is `make pnr`, which has no such option.
- The side regions cost `tx_clk` margin (slowest 128.19 MHz in release 3.0,
  against 152.65 without them in release 1.0) and hold the receive logic of a
  port only within its side, not near its pins; on the netlist before the
  receive delays one seed missed `rgmii_rxc[1]` by 0.41 ns with them
  (`runs/floorplan.md`). A few MAC cells end up to six columns outside their
  region.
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
  retirement and core reset are outside them (`doc/cell_protocol.rst`). The
  meter is not model-checked; its pipeline is checked cycle by cycle against
  a model in `tb/unit/meter`.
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
  about 950 s in the release run, almost all of it simulation.
- Line coverage counts statements and branches only (Verilator), not
  continuous assignments.
- The netlist smoke test uses a block RAM model of the project's own, because
  the Yosys cell library declares DP16KD without a behaviour; it runs five
  cases, at 12 to 15 us of simulated time a second, and cannot time drains.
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
- The label push takes the whole block RAM allowance of release 2.0 (8 of 8
  DP16KD), and only because each engine's headroom free list moved into LUT
  RAM (review U7).
- Admission carries the label refusal bit and the DROP_NON_IP events of
  release 2.x in its existing ports `rule_ttl_dec` and `ev_drop_ttl`, widened
  to two bits and two bytes, because the release 1.0 unit testbench connects
  the unit by `.*`. Release 3.0 adds its ports through the wrapper instead.
- The rule-race unit test has one frame in flight at a time, models the
  walker and the payload, leaves the reader and packer out, and does not
  exercise port-down, quota or cell-limit refusals. Its write timing rests on
  the register block's two cycles from command to strobe, and a change there
  fails its timing check rather than passing.
- A flow without a stack under a label rule (review U11) is a host rule
  without a test.
- The register-map probe sees the decode of `reg_bus`, `core_regs` and
  `clock_reset` only, with stand-in table RAMs and a stand-in meter; a new
  read-only register that reads 0 and that no input drives would not be seen.
- Lines 421 and 422 of `cell_writer.sv` (an abort marker before a frame's
  first beat) are reached by no case.
