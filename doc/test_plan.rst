=========
Test Plan
=========

1 Requirements
==============

Each requirement of the verification is mapped to the cases in
``tests/cases/``, the unit tests under ``tb/unit/`` and the sign-off checks
that cover it in the following table. The runs are listed in section 3, and a
result in the Run column is that of those runs.

==================================  ==================================================  ============================================
Requirement                         Covered by                                          Run
==================================  ==================================================  ============================================
flooded frames with different       flood_edits, ttl_rules, tb_edit_engine              cases, tb_edit_engine and model tests passed
edits per copy                      edit_all_operations and edit_golden_matches_model,
                                    model/tests/test_edit.py
every headroom offset against       headroom_matrix, tb_reader every H against every    passed
every header length                 H', tb_edit_engine edit_all_operations, tb_packer
                                    64 x 64 offsets
first and last beats of each cell   cell_beats, cell_beats_all, tb_reader lengths 60    passed
                                    to 1,522 at every cell and beat boundary
pause on one port                   pause_one_port, r10_paused_side,                    passed
                                    quota_change_traffic, headroom_return_race,
                                    tx_fifo_link_loss, tb_mac_port pause test
link loss mid-chain                 link_loss_mid_chain, rxclk_loss_mid_frame,          passed, every lost copy reconciled with
                                    r3_link_loss_repeat, tx_fifo_link_loss, tb_reader   DRAINED, TX_FLUSHED and TX_FIFO_FLUSHED
                                    drain with a full queue and five link losses
lost clock or link drains within    every case with a loss, timed by the testbench's    worst 91.8 us (r3_link_loss_repeat, most of
10 ms, counted                      drain monitor (tb/top/README.rst section 6)         it the link poll), every loss drained
single and double errors in the     payload_errors, headroom_errors, link_errors,       passed
cell store                          r7_free_list_error, tb_edit_engine
                                    error_injection, tb_reader link and data errors,
                                    tb_secded, tb_payload_store, tb_cell_manager and
                                    tb_cell_manager_errors frame-table errors
cell exhaustion, drops counted      cell_exhaustion, anchor_collision, drop_reasons,    passed
                                    quota_change_traffic, tb_admission drop_reasons
minimum-size frames back to back    full_64, tb_reader line rate with 60-byte frames,   passed, worst port 99.971 % of line rate
on all eight ports, full length     tb_mac_port line-rate tests
1,526-byte and mixed frames up to   full_1526, full_mixed, tb_reader line rate with     passed, worst ports 99.976 % and 99.588 % of
1,526 bytes on all ports, full      1,522-byte and with mixed frames                    line rate
length
drifting clocks                     every case (receive clocks at -100 + 28 i ppm,      passed, no frame lost, held cells grow at
                                    wandering 3 ppm), drift_full_load (receive clocks   388 cells/s (25 kB/s derived)
                                    +100 ppm, reference -100 ppm, 81 ms at full load)
port reset alone (rx_clk and        r8_resets, resets_first_access,                     passed, every landing in its cycle
tx_clk of one port) in              rxclk_loss_mid_frame, first_cycle_resets (frame
mid-traffic, access in the first    start and queued copy landed in the first cycle of
cycle after                         every port's receive and transmit side),
                                    tb_mac_port port reset, tb_reader port reset alone
                                    mid-traffic
core reset alone in mid-traffic,    r8_resets, resets_first_access, first_cycle_resets  passed
access in the first cycle after     (bridged read landed in the first accepted cycle
                                    and one cycle earlier), tb_host bridge during a
                                    core reset, tb_egress_queues reset_empties
board and statistics resets         every case (starts from a board reset),             passed
                                    resets_first_access, first_cycle_resets (register
                                    read in the first reg_clk cycle), tb_mac_port
                                    statistics reset, four-state runs
reg_clk reset alone                 none, no such reset exists (specification section   not applicable
                                    7.1)
no flop cleared asynchronously      flow/check_reset_enables.py on the synthesized      passed (CI and release run); fails on
loads state kept through its        netlist, with its self-test (specification          942064b with 8,016 paths in 68 groups
reset, no kept-table write port     section 7.3)                                        and on 090bf23 with paths into the
driven by such a flop                                                                   write ports of every kept table
host table write met by a reset     sim-reset-write: board reset at cycles 0 to 16 of   passed; fails on 090bf23 at MEP cycles
made whole or not at all            a MEP and of a MAID write, entry, neighbours,       2 to 8 and MAID cycles 3 to 7
                                    trap key, receive copy and first CCM checked
every clock met, hold too, on the   make pnr-seeds, flow/check_hold.py,                 see section 3
committed seed and at least one     flow/seeds_summary.py
other
clock crossings listed,             specification section 9, flow/check_crossings.py    36 clock pairs within bound on every seed
synchronized and bounded in the     on every seed
routed delays
pins and I/O standards              flow/check_pins.py, flow/check_rx_delay.py          133 balls, 40 receive delays in the
                                                                                        bitstream
external interface budgets          flow/io_budget.py (specification section 10)        every margin positive, assumed figures
                                                                                        marked
90 % line coverage                  make coverage, every top-level case                 see section 3
smoke test on the synthesized       make netlist-smoke (flood_edits, unicast_pairs)     see section 3
netlist
four-state run, no unknown control  tb/fourstate netlist and rtl targets                see section 3
output after reset
==================================  ==================================================  ============================================

2 Review findings
=================

The findings of the design review, and the counterexamples of the Murphi
models given in Cell Ownership Protocol, section 5, are mapped to their
coverage in the following table.

==================================  ==================================================  ============================================
Finding                             Covered by                                          Run
==================================  ==================================================  ============================================
R1 RX FIFO drain                    full_1526, tb_mac_port line-rate tests              passed with no RX_OVERFLOW and no drop
R2 copies dropped after commit      ttl_rules, ttl1_stream, tb_admission drop_reasons   passed
R3 drained headroom cells           r3_link_loss_repeat, tb_reader drain with five      passed
                                    link losses
R4 lost frame-table decrements      broadcast_release, broadcast_release_burst,         passed, the no-bypass variants fail
                                    murphi/ft_pipeline.m
R5 frame-table width                synthesis utilization report                        129 DP16KD in all, not checked per memory
R6 down port waits out PAUSE        r6_pause_clock_loss, tb_mac_port pause test         passed
R7 uncorrectable link word          link_errors, link_error_stale_cell,                 passed
                                    r7_free_list_error, tb_reader link
                                    errors, tb_cell_manager link double error
R8 one domain reset alone           r8_resets, resets_first_access,                     passed
                                    first_cycle_resets, rxclk_loss_mid_frame,
                                    tb_mac_port port reset, tb_reader port reset
R9 SPI MISO at 12.5 MHz             specification section 10.3 (flow/io_budget.py),     passed, MISO setup margin 7 ns
                                    r9_spi_stream, tb_host reads at 12.5 MHz
R10 paused port and headroom pool   r10_paused_side, tb_admission side_pool_limit       passed
C1 headroom cell at link loss       r3_link_loss_repeat, tb_reader every copy and       passed
                                    headroom cell retired exactly once,
                                    murphi/cell_messages.m
C2 endless or oversize frame        rx_acceptance, stuck_rx_ctl, tb_mac_port receive    passed
                                    errors
C3 append meets pop                 murphi/ft_pipeline.m (no-anchor variant),           passed, the no-anchor variant fails
                                    anchor_collision, broadcast_release,
                                    cell_exhaustion, tb_cell_manager anchor case
C4 handshakes under a one-sided     tb_host bridge and Gray counter checks,             passed
reset                               tb_mac_port statistics reset, r8_resets,
                                    resets_first_access, first_cycle_resets
C5 quota change under traffic       tb_admission quota_change and side_pool_limit,      passed
                                    drop_reasons, quota_change_traffic
F1 RGMII receive capture            specification section 10.1 (flow/io_budget.py),     margins 0.58 ns, 40 of 40 delays in the
                                    flow/check_rx_delay.py on the sign-off bitstream    bitstream
                                    and its self-test
F2 TTL edit under a rule rewrite    tb_edit_engine ttl_rule_rewrite                     passed, fails on an engine without the guard
F3 RX FIFO store and forward        full_1526, tb_mac_port overflow test                passed
F4 200 ppm drift                    drift_full_load                                     passed, 388 held cells/s
F5 copies lost in the packer        r3_link_loss_repeat, link_loss_mid_chain,           passed with TX_FLUSHED reconciled
                                    rxclk_loss_mid_frame
F6 table contents in simulation     tb/fourstate rtl target (elaborated RTL, tables     passed, failed on the RTL without the
                                    unwritten)                                          initial values
F7 engine without a wait            cell_messages.m and its variant without the wait,   passed, the variant fails
                                    headroom_return_race
F8 uncorrectable frame-table word   tb_cell_manager two copies, ft_pipeline_word_error  passed
with copies left
F9 append-queue overflow            append_queue.m, drain_seven_ports,                  passed, the build without the hold fails
                                    tb_cell_manager_hold
F10 frames lost in the TX FIFO      tx_fifo_link_loss, every link-loss case             passed, TX_FIFO_FLUSHED 34 on the paused
                                                                                        port
F11 second frame-table error        tb_cell_manager_errors                              passed, fails on the RTL without the mark
F12 retire hold not reached         tb_cell_manager_hold and its build without the      passed, the build without the hold fails
                                    hold
F13 receive side at a port reset    first_cycle_resets                                  passed
counterexample                      tb_cell_manager commit followed at once by          passed
commit_release_adjacent             releases
counterexample                      broadcast_release_burst, broadcast_release          passed
broadcast_release_burst
counterexample anchor_collision     anchor_collision, cell_exhaustion, tb_cell_manager  passed
                                    anchor case
counterexample                      headroom_return_race                                passed
headroom_return_race
counterexample ft_word_count_error  tb_cell_manager two copies                          passed
counterexample                      drain_seven_ports, tb_cell_manager_hold             passed
append_queue_overflow
==================================  ==================================================  ============================================

3 Runs seen
===========

The runs behind the results of sections 1, 2, 4 and 5 are given in the
following table. Each ran from a clean clone of the commit named. The release
runs of release 1.0 (7726fc4) and release 2.0 (7efddbf) are recorded in
``runs/release.md`` and ``runs/release2.md``.

==================================  ==================================================  ============================================
Run                                 Result                                              Note
==================================  ==================================================  ============================================
make release, clean clone of        21 steps passed, 0 failed; the direct four-state    runs/release2.1.md
b1bc3dc                             RTL compile missed, as listed
synthesis                           41,008 LUT4, 3,360 CCU2C, 863 DPR16X4, 38,875 FF,   release run
                                    137 DP16KD
make pnr-seeds, seeds 1 to 4        every clock and hold met on all four, core_clk      release run, committed seed 1
                                    98.19, 94.10, 107.68 and 107.49 MHz, worst hold
                                    slack 0.094 ns, 36 clock pairs within bound on
                                    each
make ooc-cell-core                  130.70, 131.13 and 131.34 MHz at 125 MHz            release run
ecppack of seed 1 and               bitstream packed without allow-fail, 40 of 40       release run
flow/check_rx_delay.py              receive delays at 39 taps
flow/check_pins.py,                 133 balls, 0 errors; every budget table equal to    release run and CI
flow/io_budget.py                   its figures, every margin positive
make sim-long                       8 passed, 0 failed; line rate 99.971 %, 99.976 %,   release run
                                    99.588 % and 99.659 % at the worst port of
                                    full_64, full_1526, full_mixed and
                                    label_full_mixed; drift_full_load no frame lost
make coverage                       50 cases passed, 97.49 % of RTL lines, 99.21 % of   release run
                                    the 252 lines added after 7726fc4
make netlist-smoke                  flood_edits, unicast_pairs, label_push_matrix and   release run
                                    label_netlist_matrix passed
tb/fourstate netlist and rtl        idle 13 and label 21 passed on the netlist; idle,   release run
                                    unicast, broadcast and label runs passed on the
                                    elaborated RTL
make fourstate (RTL compiled        compile fails with 10 errors in Icarus 13           release run, listed miss
directly)
make model                          every model passed, every bad variant failed        release run
make unit-util,                     all passed (section 4)                              release run and CI
check_release1_files,
check_constraints, check_regmap,
check_model_compat
make -C tb/unit/rule_race selftest  5 of 5 planted faults caught                        release run
make fallback, flash images         release 1.0 rebuilt to the recorded hashes; both    release run
                                    images verified, 32 sectors differ, all in the
                                    primary slot
make test (.ci/run), clean clone    25 passed, 0 failed, among them 42 short cases,     2,091 s alone on the machine
of b1bc3dc                          every unit testbench with rule_race and the
                                    assertion check, 811 model tests, 8 planted
                                    faults caught, and the compatibility, generator,
                                    flash, budget, hold-probe, receive-delay, landing
                                    and path-lister self-checks
==================================  ==================================================  ============================================

Every case and unit test of sections 1, 2, 4 and 5 ran in these runs: the short
cases and unit tests in ``make test``, the long cases in ``make sim-long``, and
every case again under coverage.

An earlier long run, before commit eaa8a74, failed r3_link_loss_repeat on
port 1, with 600 timing-dependent copies missing and only 575 accounted for.
The missing 25 were copies that the walker had retired for sending and that
the port reset discarded in the packer. The RTL already counted them in
TX_FLUSHED, but the reference model did not yet take that counter into its
reconciliation, and the case passed once it did.

4 Release 2.0
=============

The label push adds the requirements of the following table. Its runs are
those of section 3.

==================================  ==================================================  ============================================
Requirement                         Covered by                                          Run
==================================  ==================================================  ============================================
release 1.0 regression unchanged    every release 1.0 case and unit test,               passed: every release 1.0 case and unit test
                                    check_release1_files (93 files of tb/unit, tb/top   in CI, 93 files identical, 37 of 37 model
                                    and the case files byte for byte),                  outputs identical
                                    check_model_compat (37 cases, stimulus and
                                    expectation equal to the release 1.0 model's)
label cases against the model       label_push_matrix, label_mpls_received,             passed, 13 label cases, 811 model tests
                                    label_arp_ipv6_policy, label_flood_stacks,
                                    label_many_flows, label_jumbo_growth,
                                    label_host_write, label_host_table_write,
                                    label_pause_loss_errors, label_full_mixed,
                                    label_netlist_matrix, label_stack_unwritten,
                                    label_table_readback,
                                    model/tests/test_labels.py, test_label_model.py,
                                    test_table_step.py, test_table_data.py
0 to 3 labels, 0 to 2 tags out,     label_push_matrix (36 (H, H') pairs, every H' from  passed, on the RTL and on the synthesized
TTL edit, H' = 46 on every beat     14 to 46, the end lanes over all H' together),      netlist
and lane                            label_netlist_matrix (H' = 46 on every copy, the
                                    last byte in every lane and beat for each port and
                                    H)
received MPLS, non-IP policy,       label_mpls_received, label_arp_ipv6_policy,         passed
flood, more than 128 flows,         label_flood_stacks, label_many_flows (200 flows to
1,542-byte frames                   one port), label_jumbo_growth (TX_OCTETS by hand)
host write of a flow entry and of   label_host_table_write (table step, every copy      passed, both outcomes seen in each segment;
a rule under traffic                whole old or whole new), label_host_write (data     rule_race 25 of 25 over 1,864 trials
                                    words, FEATURES), tb/unit/rule_race (the write's
                                    cycle swept around lookup, admission and every
                                    copy's issue)
label frames with pause, link loss  label_pause_loss_errors                             passed
and store errors
labels on every copy, mixed         label_full_mixed (long, 400 frames a port on all    passed, worst port 99.659 % of line rate,
frames, full length                 eight)                                              DROP_NON_IP 25 on each even port as the
                                                                                        model gives
growth within 4,900 LUT4 and 8 EBR  make unit-util against runs/label-baseline.json     +3,508 LUT4 sites (+3,136 LUT4, -6 CCU2C,
                                                                                        +64 DPR16X4), +8 DP16KD
pin and clock constraints           check_constraints (LPF pin, I/O and clock lines,    passed, 133 pins, 9 clocks, 36 PLL
identical                           EHXPLLL parameters of the netlist) in CI and the    parameters identical
                                    release run
register map: no release 1.0        check_regmap (all 16,384 word addresses of both     passed, 12 new registers, all at free
register moved or changed           trees probed), r9_spi_stream                        addresses
both images in one multi-boot       make fallback, flash-shipping, flash-upgrade,       passed, hashes equal to the lock, 32 of 256
flash image                         flash-verify, flash-diff, and their self-tests in   sectors differ, all in the primary slot
                                    CI
90 % line coverage of the added     make coverage --since 7726fc4                       99.21 % (250 of 252 lines)
lines
==================================  ==================================================  ============================================

The findings of the review of the label push are mapped to their coverage in
the following table.

==================================  ==================================================  ============================================
Finding                             Covered by                                          Run
==================================  ==================================================  ============================================
U1 update destroys the fallback     flash-diff, flash-verify                            passed, 32 sectors, all in the primary slot
U2 labels on non-IP frames          label_arp_ipv6_policy                               passed
U3 128 stacks a port                label_many_flows                                    passed
U4 register-map check and VERSION   check_regmap, r9_spi_stream, check_release1_files   passed
U5 unpinned tools                   make fallback                                       passed, hashes equal to the lock
U6 MPLS flag and TTL from the       label_mpls_received                                 passed
header
U7 block RAM limit                  make unit-util                                      +3,508 LUT4 sites (+3,136 LUT4, -6 CCU2C,
                                                                                        +64 DPR16X4), +8 DP16KD
U8 flood path unlabelled            label_flood_stacks                                  passed
U9 configuration on the fallback    check_regmap (release 1.0 map)                      passed
U10 stack left in the data words    check_regmap, label_stack_unwritten                 passed: the stack of the last write or read
                                                                                        is pushed, zeros after a rule read
U11 flow without its stack          none, a rule for the host                           not tested
U12 egress above the receive limit  label_full_mixed, label_jumbo_growth                passed
U13 classifier-result write path    make pnr-seeds, result_written assertion            every seed met, the assertion fails with a
                                                                                        two-cycle delay
U14 cell named after another unit   make pnr-seeds (region fill), name assertion of     regions at 41.9 % each; the assertion stops
                                   flow/synth.tcl                                      synthesis when a cell of the cell writer is
                                                                                       renamed into packer 0
U15 grant path through the holding  make pnr-seeds, make ooc-cell-core, the grant and   every seed met, see section 5
pair                                decode assertions
==================================  ==================================================  ============================================

5 Release 2.1
=============

Release 2.1 adds the requirements of the following table. Its runs are
those of section 3.

==================================  ==================================================  ============================================
Requirement                         Covered by                                          Run
==================================  ==================================================  ============================================
core_clk and hold on every seed     make pnr-seeds with the crossing, hold and          passed on seeds 1 to 4, core_clk 98.19,
                                    receive-delay checks, flow/setup_paths.py (15       94.10, 107.68 and 107.49 MHz; runs before
                                    worst endpoints a seed)                             and after in runs/core-clk-closure.md
cell writer and cell manager a      make ooc-cell-core (three seeds at 125 MHz)         130.70, 131.13 and 131.34 MHz
third above core_clk alone
grant, header and decode timing     assertions pick_need_current, decision_current,     no assertion fired in any unit test or
assumptions                         header_written, dry_flag and decode_current in      case; the stale-pick variant stops on
                                    every unit test and case, tb/unit/assertions        pick_need_current
labelled frame on the netlist       make netlist-smoke (label_push_matrix,              passed
                                    label_netlist_matrix), tb/fourstate netlist and
                                    rtl label runs, their wrong-label self-check
flow entry written without its      label_stack_unwritten                               passed, the stack of the last write or read
stack words (U10)                                                                       is pushed, zeros after a rule read
table read-back over SPI            label_table_readback (every word of a three-label   passed, core_regs read-back lines hit
                                    entry and a rule with every label field)
rule write between admission and    tb/unit/rule_race (write cycle swept; refusal set   25 of 25 checks over 1,864 trials, 556
edit, old stack with a new count    and cleared, TTL edit set and cleared, label count  old/new and 0 new/old combinations; 5 of 5
                                    1 to 3 and 3 to 1, commit hold, consecutive         planted faults caught
                                    copies), make -C tb/unit/rule_race selftest
every release 1.0 file unchanged    check_release1_files                                passed, 93 files identical
near-linear comparator              model/tests/test_compare_speed.py, old and new      passed, identical output; drift_full_load
                                    comparator compared on real and random results      compared in 8.6 s instead of 313 s
planted faults over the changed     F7, F8 of flow/faults.tsv                           both caught
lines
==================================  ==================================================  ============================================

The combination of a copy admitted under a new rule and edited under the old
one cannot occur. One command writes both copies of a rule in the same cycle,
admission takes no commit in a cycle with a rule write, and the engine reads
the rule at a copy's issue, which comes at least four admission states after
the acceptance. The rule-race test asserts these premises in every cycle.

6 Release 3.0
=============

6.1 Requirements
----------------

The bandwidth profiles of release 3.0 (specification, section 13) add the
requirements of the following table. The meter cases are listed in Test
Cases, section 9, and the groups of a unit testbench are named after it. The
results of these runs are recorded with the release run of release 3.0
rather than here.

==================================  ===========================================================================
Requirement                         Covered by
==================================  ===========================================================================
release 1.0 to 2.1 case files and   check_release1_files (release 1.0 testbenches, tb/top and case files at
release 1.0 unit testbenches        7726fc4, release 2.1 case files and generators at 35cfb79, byte for byte)
byte-identical                      and its self-test, which must report a changed release 2.1 case and
                                    generator mode
every release 1.0 to 2.1 case       make sim-short and make sim-long with every meter disabled after
passing                             configuration, check_model_compat (stimulus and expectation equal to the
                                    release 1.0 model's)
release 1.0 unit testbenches        every unit testbench in CI, tb_classifier and tb_admission on the release
passing, new inputs defaulted or    2.1 wrappers, tb_host on core_regs with its new inputs at their defaults,
wrapped                             tb/unit/rule_race on the lookup strobes copied by the classifier wrapper,
                                    the top-level cases on the held-count probe bound to admission_core
line rate with every meter          full_64, full_1526, full_mixed and label_full_mixed under make sim-long
disabled
line rate with meters               meter_eight_ports (all eight ports into one meter), meter_full_rate (all
                                    eight ports at line rate for 40 ms, each through its own meter) under make
                                    sim-meter-long
meter selection by flow entry,      meter_per_class, meter_port_default, meter_flow_codes, meter_netlist,
traffic class and PORT_METER        tb_meter_path classifier_meter_selection
(specification, section 13.1)
colors, refill and coupling         meter_color_blind, meter_color_aware, meter_coupling,
(sections 13.2 and 13.3)            meter_min_cbs_green, tb_meter colour_modes and refill_rates
effect of the colors (section       meter_yellow_limit, meter_dei_mark, meter_color_blind (red frames outside
13.5)                               RX_NO_COPY), tb_meter_path admission_red, admission_yellow and
                                    edit_dei_mark
counters, snapshots and host        meter_counters_traffic, meter_config_refused, tb_meter host_races and
operations under traffic (sections  counter_wrap
13.6 and 13.7)
meters at port and core resets      meter_resets, tb_meter startup_sweep and reset_mid_traffic, check_regmap
(section 13.8)                      (core-reset pass)
model meter bit-exact with the      model/tests/test_meter.py (sizes and layouts against switch_pkg, rate
sweep                               increments, minimum burst sizes, refill caps and overflow, colors, refills
                                    in their own slots only, start-up sweep, core reset, configuration writes,
                                    snapshots, clears and wraps of the counters),
                                    model/tests/test_profile_flow.py (table codes, meter fields, dei_mark and
                                    replay of monitored update cycles in the top-level model)
sweep meter against a continuous    model/tests/test_meter_rates.py: test_rate_at_minimum and
MEF 10.2 meter, 64 kb/s to 1 Gb/s,  test_rate_below_minimum (64 kb/s to 1 Gb/s, EIR 0 or equal to CIR, CF 0
at the minimum sizes and just       and 1, maximum and mixed frames from eight ports, 1,000 maximum frames of
below, tolerance in frames          tokens from the first frame short of tokens, tolerance 3 frames plus the
                                    rate rounding), test_single_source_at_minimum (one or two ports, against
                                    a continuous meter whose CBS is one increment smaller),
                                    test_single_source_at_two_frames (CBS of two maximum frames and one
                                    increment, against CIR), test_review_example
metered top-level cases with        tb/top/run_meter_case.py with the bound monitor tb/top/meter_monitor.sv on
update cycles from a monitor,       all 15 meter cases, the 14 tagged meter-short under make sim-meter in CI and
colors predicted exactly, egress    meter_full_rate under make sim-meter-long
compared byte for byte
update latency bound                the latency check of run_meter_case.py on every update of every meter case,
(section 13.9)                      against D(f) + 2.0 us with 8 cycles a beat and at least 48 cycles a frame,
                                    meter_eight_ports with 1,526-byte frames ending together on all eight ports
meter runner fails on bad input     run_meter_case.py --self-test in CI, which must see a late update, a lost
                                    monitor line, other bytes, a cut log, a recolored copy and a wrong counter
                                    each fail
timing-free metered case on the     meter_netlist under make netlist-meter (part of make netlist-smoke), with
synthesized netlist                 CIR = EIR = 0 and one ingress port a meter
no unknown control output after     tb/fourstate meter runs on the netlist and on the elaborated RTL (a meter
reset, with a metered frame         written over the host port, the yellow copy compared byte for byte and the
                                    meter counters read), and the RTL self-test in which a meter run that
                                    expects green must fail
meter driven cycle by cycle         tb_meter (make -C tb/unit/meter test) against its cycle-exact model of the
against a cycle-exact model         unit's rules, every output compared in every cycle, the stage-0 registers
                                    in every cycle (stage0_registers) and the three memories of every quiet
                                    meter (memories)
back-to-back frames on one meter    tb_meter back_to_back and random_traffic
from several ports
refill of the same meter in the     tb_meter refill_adjacent, with the coverage group requiring each order and
cycle before or after               distance of frame, refill and host operation
configuration writes and counter    tb_meter host_races and random_traffic
reads raced against updates
both CF and CM values, rates of 0   tb_meter colour_modes and refill_rates, and its coverage group, which
and 1 Gb/s, full and empty          requires every CF, CM, DEI and color, refills at 0 and 1 Gb/s on both
buckets, B from 64 to 1,526 bytes   rates, C and E capped, frames into a full C and with both buckets short,
                                    and frames of 64 and 1,526 bytes
counters across a wrap and at       tb_meter counter_wrap, model/tests/test_meter.py test_counters_wrap and
their top value                     test_counter_wrap_time
back-pressure, unmetered frames     tb_meter backpressure, unmetered_frames, startup_sweep and
and resets in the meter unit        reset_mid_traffic
tb_meter and tb_meter_path see a    the four planted faults of tb_meter (end_reason, colour_mode, coupling,
wrong unit                          short_frame) and the five of tb_meter_path, each of which must fail its
                                    testbench
register map: no release 1.0 or     check_regmap, which probes the tree against releases 1.0 (7726fc4) and 2.1
2.1 register moved or changed,      (35cfb79), with a core-reset pass, a meter stand-in and the meter table
new registers at free addresses     steps, and its self-test with ten planted faults
planted faults over the meter       F9 to F13 of flow/faults.tsv, drawn over the meter lines and the lines added
lines                               after 35cfb79 and committed before their first run, run by flow/faults.py
                                    in CI, F9 to F12 in meter.sv against lint, tb_meter, make sim-meter and
                                    the short cases, F13 in admission.sv against lint, the short cases and
                                    make sim-meter
growth within 5,000 LUT4 sites and  make unit-util against runs/meter-baseline.json
16 EBR
meter alone at 125 MHz              make ooc-meter (three seeds)
every clock and hold on all four    make pnr-seeds with the crossing, hold and receive-delay checks
seeds
90 % line coverage, also of the     make coverage --since 7726fc4 --since 35cfb79, with the metered cases run
lines added after 35cfb79           under the meter runner
release 3.0 primary, release 1.0    make flash-upgrade, flash-verify and flash-diff
golden
==================================  ===========================================================================

One point has no test that can show a fault. A core reset that meets a
configuration write which the meter has taken keeps the write (specification,
section 13.8), but tb_meter asserts its resets only while no configuration
write is in flight, and meter_resets resets the core with no meter command
pending. Every planted fault outside the meter also runs the metered short
cases after the unmetered ones, because those run with every meter disabled
and YELLOW_LIMIT at its reset value of 4,095 cells, so a fault on a color path
such as F13 shows only in the metered cases.

6.2 Review findings
-------------------

The findings of the review of the bandwidth profiles are mapped to their
coverage in the following table.

====================================  =========================================================================
Finding                               Covered by
====================================  =========================================================================
P1 refill sweep and small CBS         model/tests/test_meter_rates.py test_rate_at_minimum,
                                      test_rate_below_minimum and test_review_example, meter_min_cbs_green,
                                      meter_config_refused
P2 meter field from ignored data      label_table_readback and every release 2.1 case unchanged,
bits                                  meter_flow_codes
P3 FEATURES and the flash update      label_host_write unchanged, check_regmap (BW_PROFILES at 0x003C only)
P4 netlist case not timing-free       meter_netlist under make netlist-meter
P5 rate runs and counter wrap         model/tests/test_meter_rates.py (run length and tolerance), tb_meter
                                      counter_wrap, model/tests/test_meter.py test_counter_wrap_time
P6 rule bit 143 on unmetered copies   label_push_matrix unchanged, meter_dei_mark, tb_meter_path
                                      edit_unmetered_kept and its planted fault dei_unmetered
P7 yellow check on other held counts  meter_yellow_limit (both limits at 150 cells under retires),
                                      tb_meter_path admission_yellow
P8 frame metered during the start-up  tb_meter startup_sweep and reset_mid_traffic (a frame and a host operation
sweep                                 offered from the first cycle after the reset are taken at cycle 512),
                                      meter_resets
P9 latency bound and the RX FIFO      the latency check of run_meter_case.py on every meter case and its
drain                                 self-test, meter_eight_ports
P10 meter field left in the data      no test, a rule for the host
words
P11 minimum CBS and one source of     model/tests/test_meter_rates.py test_single_source_at_minimum and
maximum frames                        test_single_source_at_two_frames
====================================  =========================================================================

7 Release 4.0
=============

7.1 Requirements
----------------

The service OAM of release 4.0 (specification, section 14) adds the
requirements of the following table. The OAM cases carry the tag ``oam``,
with ``oam-short`` for those that CI runs under make sim-oam and
``oam-long`` for oam_full_rate. The unit testbenches of the trap stage, the
local port, the burst commands and the OAM unit run in CI under make unit,
and every OAM case but oam_full_rate carries ``oam-short`` and runs under
make sim-oam. The four-state CCM run on the elaborated RTL and its
self-test are steps of the release run (tb/fourstate rtl-ccm and
rtl-selftest-ccm). The CCM run on the netlist (netlist-ccm) fails and is a
listed miss, because mep_op_pending of the receive half has no reset and the
netlist carries no initial value for it.

==================================  ===========================================================================
Requirement                         Covered by
==================================  ===========================================================================
release 1.0 to 3.0 case files and   check_release1_files (release 1.0 testbenches, tb/top and case files at
release 1.0 and 3.0 unit            7726fc4, release 2.1 case files and generators at 35cfb79, release 3.0 case
testbenches byte-identical          files, generators and unit testbenches at ab51f2c, byte for byte) and its
                                    self-test, which must report a changed release 3.0 case
every release 1.0 to 3.0 case       make sim-short, make sim-long, make sim-meter and make sim-meter-long on
passing with every MEP disabled     the unchanged case files, check_model_compat (stimulus and expectation
and every trap enable off           equal to those of the release 3.0 model)
release 1.0 and 3.0 unit            every unit testbench in CI, tb_admission over the admission wrapper of
testbenches passing, new inputs     admission_core, tb_cell_manager, tb_reader and tb_mac_port over their
defaulted or wrapped                release 3.0 wrappers, tb_host on spi_slave with the burst commands present
line rates of release 3.0 with      full_64, full_1526, full_mixed and label_full_mixed under make sim-long,
every trap disabled                 meter_full_rate under make sim-meter-long
model: trap, local queues, host     model/tests/test_oam.py (CCM layouts with and without a tag, TLVs absent
path, CCM transmit and receive,     and moved, trap decisions for every class, tag count and TRAP_CFG, both
bit-exact                           local queues with their limits and port shares, host buffer room, windows
                                    and release, the receive checks in their order and the choice of MEP,
                                    remote entries, timers and defects, the transmit schedule and countdowns,
                                    host transmission with its refusals and skips, core reset), run with the
                                    rest of the model tests
continuous-time reference of IEEE   model/tests/test_oam_reference.py, the model against the clause 20 state
802.1Q, clause 20                   machines in continuous time: test_loc_window_over_phases and
                                    test_loc_from_entry_start (every interval code from 3.33 ms to 10 min, the
                                    far end stopped at every phase of the tick, loss of continuity 3.25 to 3.5
                                    intervals after its last CCM), test_lost_ccms, test_defect_priorities (all
                                    32 combinations), test_error_and_xcon_windows, test_rdi_loop_with_break and
                                    test_core_reset_with_both_ends_up (presentRDI, never a received RDI)
OAM unit driven cycle by cycle      tb_oam (make -C tb/unit/oam test), written from the specification alone and
against a cycle-exact model         not from the RTL of the OAM unit, against its cycle-exact model of the
                                    unit's rules, every output compared in every cycle
CCMs for every interval             tb_oam ccm_every_interval (codes 1 to 7, countdowns and slots, a MEP
                                    enabled at every phase of its interval)
TPID and untagged CCMs              tb_oam ccm_tags (TPID 0x8100 and 0x88A8 with every PCP, VID 0 untagged)
sequence number across a            tb_oam sequence_config_write (a write in the visit slot of its MEP, one
configuration write                 before and one after)
RDI by the host and by presentRDI   tb_oam rdi_host_and_present (host RDI set and cleared, automatic RDI from
                                    each defect, received RDI never sent)
TLVs following the port state       tb_oam tlv_port_state (Port Status and Interface Status as the port goes
                                    down and up between due time and generation)
every receive defect and its        tb_oam rx_defects_priority (lower level, foreign MAID, unknown and own
priority                            MEPID, other interval, valid, each alone and in every pair, MEP_STATUS and
                                    MEP_CHANGED)
MAID differing in its first and     tb_oam maid_first_last_byte
last byte
a CCM meeting the expiry of its     tb_oam expiry_same_cycle (the CCM in every pipeline position around the
remote entry in one cycle           quarter's end, timer at 13)
table writes raced against the      tb_oam table_races (MEP, MAID and remote writes and reads in every cycle
sweep and the receiver              around a visit, a receive update and a sweep update of the same MEP or
                                    entry)
256 remote MEPs at 3.33 ms          tb_oam remote_256 (every entry fed at 3.33 ms, a set falling silent, none
                                    lost)
200,000 CCMs a second               tb_oam rx_rate (CCMs offered back to back for 10 ms, whatever the table
                                    holds, at least 2,000 taken)
host windows empty and full         tb_oam host_windows (receive buffer empty, with 7 frames, with two maximum
                                    frames, transmit buffer at 60 and 1,522 bytes)
CCM slots and insertion points      tb_oam driving oam with eight tx_insert and a TX FIFO stand-in:
                                    tlv_port_state (a paused port with four MEPs in adjacent slots replaces its
                                    two older waiting CCMs and sends the two newer ones after the pause, no
                                    other port delayed, every CCM granted within 2,664 cycles of its visit) and
                                    host_windows (host frames to every port, skip after 1 ms and on a down
                                    port)
receiver at one CCM every 96        tb_oam rx_rate (CCMs back to back on one port, on random entries, on entry
cycles                              255 of 256 and with unknown MEPIDs, the tick sweeps included)
burst SPI commands                  tb_spi_burst (make -C tb/unit/spi_burst test): burst_end_every_word and
                                    burst_write_every_word (burst reads and writes of 1 to 24 words, CS_N
                                    rising at every bit of the last word), single_and_other_commands (single
                                    transfers in lockstep with the slave of release 3.0, other command codes),
                                    pin_timing_worst_phase (SCK at 12.5 MHz with three duty cycles and 20
                                    phases against reg_clk, no late answer) and burst_across_boundaries (bursts
                                    across local, bridged and window boundaries)
trap stage                          tb_classifier_trap (make -C tb/unit/trap test): transparent (every key and
                                    enable off, every frame unchanged and in order), cfm_levels, slow_lldp,
                                    not_good, meter_cleared, cfm_block, fifo_order, throughput, key_race (key
                                    writes raced against frames), reset_keeps_keys and random, every decision
                                    also compared with the trap decision of the model (check_trap_model.py)
admission with traps                tb_admission_trap (make -C tb/unit/trap test): release30_lockstep
                                    (admission_core against the admission of release 3.0, cycle for cycle, with
                                    every trap off), trap_enqueue, trap_commit_stall, trap_no_room,
                                    cfm_filtered and mixed
local port                          tb_local_port (make -C tb/unit/local_port test): queue_limits, ccm_first (8
                                    CCMs, then the waiting host frame), beats, reader_traffic (port reads and
                                    lookups undisturbed), local_release_last_read, local_release_hold,
                                    link_error, core_reset, ccm_rate (one CCM every 37 cycles with the port
                                    readers at line rate) and random
unit testbenches of the new units   make mutants in tb/unit/trap (8 planted faults), tb/unit/local_port (6) and
see a wrong unit                    tb/unit/spi_burst (6), each of which must fail its testbench, and make test
                                    plants a part of them in CI
tb_oam sees a wrong unit            the planted faults of tb_oam (tb/unit/oam/plant_fault.py), each of which
                                    must fail it
cell ownership with the local       make model: murphi/cell_messages.m and murphi/append_queue.m with the local
port, model-checked                 port as a holder, and the variants cell_messages_local_early_release,
                                    cell_messages_local_early_enqueue, cell_messages_local_count_zero and
                                    append_queue_local_no_hold, each of which must fail
planted faults over the new lines   F14 to F23 of flow/faults.tsv, drawn over the lines added after ab51f2c
                                    (receive half, transmit half and its sender, local port, trap stage,
                                    insertion point, burst SPI) and committed before their first run, run by
                                    flow/faults.py in CI against lint, the unit testbench of the trap stage,
                                    the local port, the burst commands or the OAM unit, the short cases of
                                    releases 1.0 to 3.0 and, for the OAM unit and the insertion point, the
                                    OAM short cases; F19 is equivalent and F14 retired with its line, both
                                    listed
register map: no register of        check_regmap against 7726fc4, 35cfb79 and ab51f2c (OAM_FEATURES only at
releases 1.0 to 3.0 moved or        0x0040, every new register, table code, counter and interrupt bit where
changed, new ones where they read   release 3.0 reads 0 and ignores writes), with a core-reset pass, and its
0                                   self-test
CFM at every level with and         oam_cfm_transparency, oam_trap_classes (slow protocols and LLDP per
without a MEP, both TPIDs,          TRAP_CFG, tagged ones forwarded)
untagged, one and two tags
CCMs below, at and above the level  oam_levels
of a MEP
CCM exchange at 3.33, 10 and 100    oam_ccm_exchange (remote MEPs played by the testbench at the pins, every
ms                                  host access through SPI)
loss of continuity entered and      oam_loc
left with its interrupt
each defect                         oam_defects (RDI, MAC status, loss of continuity, error CCM by unknown
                                    MEPID, own MEPID and interval, cross-connect by MAID and by level,
                                    MEP_STATUS priorities)
two looped MEPs, a 20 ms break and  oam_rdi_loop
a core reset
host not reading with 256 remote    oam_host_stalled
MEPs up
a port flooding CFM at line rate    oam_cfm_flood (port 0 at line rate, joined by ports 1 and 2 so that CCMs
                                    always wait, the host reading throughout)
port 2 held by PAUSE while host     oam_pause_skip
frames and CCMs leave the other
ports on time
host receive of a maximum frame in  oam_host_burst
bursts and single reads
host transmit on a mask with a      oam_host_tx_mask
down port
port reset with OAM and data        oam_tx_flush
frames in the TX FIFO
MEP table writes during             oam_table_writes (MEP, MAID and remote writes while CCMs leave and arrive)
transmission
core and port resets in             oam_resets (a port reset with a CCM landed in its first receive cycle, a
mid-traffic with both local queues  core reset in mid-traffic with frames in both local queues and a window read
busy, access in the first cycle     landed in the first bridged cycle and an OAM table read after CORE_READY, a
after                               quiet core reset with a MEP_STATUS read landed so; OAM_MAC and TRAP_CFG
                                    kept, the free lists whole after)
traps and meters together           oam_trap_meter (trapped LLDP and slow protocol frames under PORT_METER and
                                    trapped CCMs of a metered flow take no token, the data and forwarded CFM
                                    frames of both meters colored as without traps, run with the OAM and meter
                                    monitors)
OAM frames compared as a stream of  tb/top/run_oam_case.py with the monitor tb/top/oam_monitor.sv on every OAM
their own within the departure      case, with the bound of the specification, section 4.5, and its self-test,
bound, defect times against the     which must see a late CCM, a missing CCM, a data frame out of order, a
tick                                wrong byte and a defect at the wrong tick each fail
long case at line rate              oam_full_rate under make sim-oam-long (all eight ports at line rate, 64
                                    local and 256 remote MEPs at 3.33 ms, traps read by the host, a set of
                                    remote MEPs falling silent)
CCM case on the synthesized         oam_netlist under make netlist-oam, part of make netlist-smoke
netlist
no unknown control output after     tb/fourstate CCM runs on the netlist and on the elaborated RTL, and the
reset, with a CCM                   self-test in which a run that expects another sequence number must fail
growth within 7,000 LUT4 sites and  make unit-util-oam against runs/oam-baseline.json
12 DP16KD
new units and each changed unit     make ooc-r4 (three seeds a unit: oam, local_port, classifier_trap,
alone at 125 MHz                    admission_core, tx_insert, core_regs, spi_slave, reg_bus, and frame_fifo
                                    for the MAC, because mac_port_core holds the DDR and delay cells of its
                                    pins; the cell manager and the readers are unchanged)
every clock and hold on all four    make pnr-seeds with the crossing, hold and receive-delay checks, no
seeds                               allow-fail option
90 % line coverage, also of the     make coverage --since 7726fc4 --since 35cfb79 --since ab51f2c, with the OAM
lines added after ab51f2c           cases under run_oam_case.py
release 4.0 primary, release 1.0    make flash-upgrade, flash-verify and flash-diff, and the update procedure
golden                              of Pins, Host Interface, Registers, section 9
==================================  ===========================================================================

Some points have no test that can show a fault. Loss of continuity at the
intervals of 10 s to 10 min takes 35 s to 35 minutes of device time, which
no simulation of the RTL reaches, so tb_oam runs the remote timers at
intervals of up to 1 s and the model alone covers the longer ones against
the continuous-time reference. The departure bound of the specification,
section 4.5, is checked on every CCM of every case, but no case builds its
worst case (a TX FIFO full of 13-word frames behind a 1,542-byte frame, a
host frame of another port just granted and a CCM ready on every other
port), so the cases show that the bound holds and not that it is tight. The
corner in which a CCM of a port that is not paused can still be replaced
(Design Review, S9) is not built by any case either. The cases of releases 1.0 to 3.0 show
that the device with every MEP and trap disabled sends the same bytes in the
same order with the same counters as release 3.0. tb_admission_trap compares
admission_core with the admission of release 3.0 cycle for cycle, and the
insertion point adds no cycle, but the trap stage delays every frame by 2
cycles and a CFM frame by 5, so the device is not cycle for cycle equal to
release 3.0 and no test compares the two so. A core reset that meets an OAM table write in flight is
not run, as for the meter configuration write of release 3.0.

7.2 Review findings
-------------------

The findings of the review of the service OAM are mapped to their coverage
in the following table. The tests named for S8 to S16 check the fixes
recommended in Design Review, section 4, and must fail on a design without
them.

====================================  =========================================================================
Finding                               Covered by
====================================  =========================================================================
S1 frames for the host stop           oam_host_stalled, oam_cfm_flood, tb_local_port queue_limits
continuity checking
S2 automatic RDI echoed received RDI  oam_rdi_loop, tb_oam rdi_host_and_present,
                                      model/tests/test_oam_reference.py test_rdi_loop_with_break
S3 paused port and the host transmit  oam_pause_skip, tb_oam tlv_port_state and host_windows
buffer
S4 burst read-ahead                   oam_host_burst, tb_spi_burst burst_end_every_word
S5 lower-level CCM                    oam_levels, tb_oam rx_defects_priority
S6 trap and transparency              oam_cfm_transparency
S7 flush accounting of OAM frames     oam_tx_flush
S8 CCM burst from one far end         oam_ccm_burst, tb_oam rx_rate, tb_local_port ccm_rate
S9 CCMs of two MEPs on one port       oam_ccm_port_congested, tb_oam tlv_port_state
S10 MAC status with several remote    oam_mac_status_sites, tb_oam mac_status, model/tests/test_oam.py
MEPs                                  test_port_status_blocked_and_absent with several remote MEPs
S11 error CCM and cross-connect       oam_defect_intervals, tb_oam defect_intervals,
timers                                model/tests/test_oam_reference.py test_error_and_xcon_windows with an
                                      offending CCM of another interval
S12 source address after a core       oam_resets
reset
S13 CFM leaking out through a MEP's   oam_level_leak, tb_classifier_trap cfm_block, tb_admission_trap
                                      cfm_filtered
port
S14 host path behind a CFM flood      oam_cfm_flood, tb_local_port ccm_first
S15 window write during a             tb_oam host_windows
transmission
S16 sequence gap count                tb_oam gap_count_saturates
====================================  =========================================================================

The rules D15 to D19 that the cell ownership models gave for the local port
(Cell Ownership Protocol, sections 3 and 5) are mapped to their coverage in
the following table.

====================================  =========================================================================
Rule and counterexample               Covered by
====================================  =========================================================================
D15 enqueue with the commit,          tb_admission_trap trap_commit_stall and trap_enqueue, the variant
trap_commit_stall                     cell_messages_local_early_enqueue failing, planted fault enqueue_early of
                                      tb/unit/trap
D16 count of exactly 1,               trap_free_count (top-level case, planned), tb_admission_trap
trap_free_count                       trap_enqueue, the variant cell_messages_local_count_zero failing, planted
                                      fault count_zero of tb/unit/trap
D17 release after the last read,      tb_local_port local_release_last_read, assertion release_after_reads, the
local_release_last_read               variant cell_messages_local_early_release failing, planted fault
                                      release_at_last_read of tb/unit/local_port
D18 release under the hold,           tb_local_port local_release_hold, the variant append_queue_local_no_hold
local_release_hold                    failing, planted fault release_ignores_hold of tb/unit/local_port
D19 no headroom cell for a local      no test: the local release reaches only the cell manager in switch_top,
release                               and admission takes the reader's retire bus alone, which tb_local_port
                                      reader_traffic passes unchanged
====================================  =========================================================================
