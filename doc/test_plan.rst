=========
Test Plan
=========

1 Requirements
==============

Each requirement of the verification is mapped to the cases in
``tests/cases/`` and the unit tests under ``tb/unit/`` that cover it in the
following table. The Run column gives only runs that have been seen. The unit
tests were run with ``make -C tb/unit/UNIT test`` on the RTL as it stood
then, the model tests with ``python3 -m pytest model/tests`` and the Murphi
models with ``make model``. No
top-level case has been run, because the cell writer, the cell manager and
the payload store were not yet in ``rtl/core`` when the runs were made.

==================================  ==================================================  ============================================
Requirement                         Covered by                                          Run
==================================  ==================================================  ============================================
flooded frames with different       flood_edits, ttl_rules, tb_edit_engine              cases not yet run, tb_edit_engine passed,
edits per copy                      edit_all_operations and edit_golden_matches_model,  model tests passed
                                    model/tests/test_edit.py
every headroom offset against       headroom_matrix, tb_reader every H against every    headroom_matrix not yet run, unit tests
every header length                 H', tb_edit_engine edit_all_operations              passed
first and last beats of each cell   cell_beats, cell_beats_all, tb_reader lengths 60    cases not yet run, tb_reader test passed
                                    to 1,522 at every cell and beat boundary
pause on one port                   pause_one_port, r10_paused_side,                    cases passed on the RTL, tb_mac_port passed
                                    quota_change_traffic, headroom_return_race,
                                    tb_mac_port pause test
link loss mid-chain                 link_loss_mid_chain, rxclk_loss_mid_frame,          cases not yet run, tb_reader test passed
                                    r3_link_loss_repeat, tb_reader drain with a full
                                    queue and five link losses
single and double errors in the     payload_errors, headroom_errors, link_errors,       cases not yet run, tb_edit_engine and
cell store                          r7_free_list_error, tb_edit_engine                  tb_reader tests passed, tb_secded not yet
                                    error_injection, tb_reader link and data errors,    run (its folder has no Makefile)
                                    tb/unit/core/tb_secded.sv
cell exhaustion, drops counted      cell_exhaustion, anchor_collision, drop_reasons,    cases passed on the RTL, tb_admission passed
                                    quota_change_traffic, tb_admission drop_reasons
minimum-size frames back to back    full_64, tb_reader line rate with 60-byte frames,   full_64 not yet run, unit tests passed
on all eight ports, full length     tb_mac_port line-rate tests
1,526-byte and mixed frames up to   full_1526, full_mixed, tb_reader line rate with     cases not yet run, tb_reader mixed passed,
1,526 bytes on all ports, full      1,522-byte and with mixed frames                    tb_reader 1,522-byte failed (a walker waited
length                                                                                  for a link lookup in steady state)
port reset alone (rx_clk and        r8_resets, resets_first_access,                     cases passed on the RTL, unit tests passed
tx_clk of one port) in              rxclk_loss_mid_frame, tb_mac_port port reset (TX
mid-traffic, access in the first    word offered in the first ready cycle), tb_reader
cycle after                         port reset alone mid-traffic (new copy in the
                                    first cycle)
core reset alone in mid-traffic,    r8_resets, resets_first_access, tb_host bridge      cases passed on the RTL, unit tests passed
access in the first cycle after     during a core reset, no replay, access once
                                    CORE_READY reads 1, Gray counters across a core
                                    reset, tb_egress_queues reset_empties
board and statistics resets         every case (starts from a board reset),             every short case passed on the RTL,
                                    resets_first_access (board reset in mid-traffic),   tb_mac_port and tb_mac_port_ivl passed
                                    tb_mac_port_ivl four-state run after reset,
                                    tb_mac_port statistics reset
reg_clk reset alone                 none, no such reset exists (specification section   not applicable
                                    7.1)
==================================  ==================================================  ============================================

2 Review findings
=================

The findings of ``doc/design_review.rst``, and the counterexamples of the
Murphi models given in ``doc/cell_protocol.rst``, are mapped to their coverage
in the following table.

==================================  ==================================================  ============================================
Finding                             Covered by                                          Run
==================================  ==================================================  ============================================
R1 RX FIFO drain                    full_1526, tb_mac_port line-rate tests              full_1526 not yet run, tb_mac_port passed
R2 copies dropped after commit      ttl_rules, ttl1_stream, tb_admission drop_reasons   cases not yet run, tb_admission passed
R3 drained headroom cells           r3_link_loss_repeat, tb_reader drain with five      case not yet run, tb_reader test passed
                                    link losses
R4 lost frame-table decrements      broadcast_release, broadcast_release_burst,         cases passed on the RTL, ft_pipeline.m
                                    murphi/ft_pipeline.m                                passed with its no-bypass variants failing
R5 frame-table width                synthesis utilization report                        not yet run
R6 down port waits out PAUSE        r6_pause_clock_loss, tb_mac_port pause test         case not yet run, tb_mac_port passed
R7 uncorrectable link word          link_errors, r7_free_list_error, tb_reader link     cases not yet run, tb_reader test passed
                                    errors
R8 one domain reset alone           r8_resets, resets_first_access,                     cases passed on the RTL, unit tests passed
                                    rxclk_loss_mid_frame, tb_mac_port port reset,
                                    tb_reader port reset
R9 SPI MISO at 12.5 MHz             specification section 10.3, r9_spi_stream, tb_host  r9_spi_stream passed on the RTL, tb_host
                                    reads at 12.5 MHz                                   passed, longest bridged read 160 ns against
                                                                                        640 ns
R10 paused port and headroom pool   r10_paused_side, tb_admission side_pool_limit       case not yet run, tb_admission passed
C1 headroom cell at link loss       r3_link_loss_repeat, tb_reader every copy and       case not yet run, tb_reader test passed,
                                    headroom cell retired exactly once, Murphi          cell_messages.m passed
                                    cell_messages.m
C2 endless or oversize frame        rx_acceptance, stuck_rx_ctl, tb_mac_port receive    cases passed on the RTL, tb_mac_port passed
                                    errors
C3 append meets pop                 murphi/ft_pipeline.m (no-anchor variant),           ft_pipeline.m passed and its no-anchor
                                    anchor_collision, broadcast_release,                variant failed, cases passed on the RTL
                                    cell_exhaustion
C4 handshakes under a one-sided     tb_host bridge and Gray counter checks,             unit tests passed, cases passed on the RTL
reset                               tb_mac_port statistics reset, r8_resets,
                                    resets_first_access
C5 quota change under traffic       tb_admission quota_change and side_pool_limit,      tb_admission passed, cases passed on the RTL
                                    drop_reasons, quota_change_traffic
F1 RGMII receive capture            specification section 10.1, routed I/O timing       no check exists
F2 TTL edit under a rule rewrite    none                                                no check exists
F3 RX FIFO store and forward        full_1526, tb_mac_port overflow test                full_1526 not yet run, tb_mac_port passed
F4 200 ppm drift                    none                                                no check exists
F5 copies lost in the packer        link_loss_mid_chain, rxclk_loss_mid_frame           not yet run
F6 table contents in simulation     four-state run at release                           not yet run
F7 engine without a wait            cell_messages.m variant without the wait,           variant failed as required,
                                    headroom_return_race                                headroom_return_race passed on the RTL
counterexample                      tb/unit/core/tb_cell_manager.sv                     not yet run (its folder has no Makefile)
commit_release_adjacent
counterexample                      broadcast_release_burst, broadcast_release          cases passed on the RTL
broadcast_release_burst
counterexample anchor_collision     anchor_collision, cell_exhaustion,                  cases passed on the RTL, tb_cell_manager not
                                    tb/unit/core/tb_cell_manager.sv anchor case         run here
counterexample                      headroom_return_race                                passed on the RTL
headroom_return_race
==================================  ==================================================  ============================================

3 Runs seen
===========

The results of the runs seen are given in the following table.

==================================  ==================================================  ============================================
Run                                 Result                                              Note
==================================  ==================================================  ============================================
make -C tb/unit/mac test            111 passed in Verilator, 9 passed in the Icarus     mac_port alone
                                    four-state smoke run
make -C tb/unit/host test           52 passed                                           host side with a cell manager stand-in
make -C tb/unit/fwd test            23 passed, 0 failed                                 classifier, admission, edit engine, egress
                                                                                        queues, edit golden vectors
make -C tb/unit/reader test         9 passed, 1 failed                                  line rate with 1,522-byte frames fails, a
                                                                                        listed miss
python3 -m pytest model/tests       295 passed                                          reference model unit tests
make model                          cell_messages.m 913,504 states and ft_pipeline.m    engine without wait, frame table without
                                    488,275 states, no error, every bad variant fails   bypass (two timings), free list without
                                    with its expected counterexample                    anchor
tb/top/run_suite.py --tag short     27 passed, 0 failed                                 the whole RTL with rtl/core as it stood
                                                                                        then, long cases not run
==================================  ==================================================  ============================================
