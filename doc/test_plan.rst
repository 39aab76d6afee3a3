=========
Test Plan
=========

1 Requirements
==============

Each requirement of the verification is mapped to the cases in
``tests/cases/`` and the unit tests under ``tb/unit/`` that cover it in the
following table. The Run column gives only runs that have been seen, and the
runs themselves are listed in section 3. Unless a row says otherwise, a case
result is that of the top-level runs at commit bfc4064, where the 27 short
cases and the 6 long cases all passed on the whole design, and a unit test
result is that of ``make -C tb/unit/UNIT test``. The model tests were run with
``python3 -m pytest model/tests`` and the Murphi models with ``make model``.

==================================  ==================================================  ============================================
Requirement                         Covered by                                          Run
==================================  ==================================================  ============================================
flooded frames with different       flood_edits, ttl_rules, tb_edit_engine              cases passed, tb_edit_engine passed, model
edits per copy                      edit_all_operations and edit_golden_matches_model,  tests passed
                                    model/tests/test_edit.py
every headroom offset against       headroom_matrix, tb_reader every H against every    headroom_matrix passed, unit tests passed
every header length                 H', tb_edit_engine edit_all_operations
first and last beats of each cell   cell_beats, cell_beats_all, tb_reader lengths 60    cases passed, tb_reader passed
                                    to 1,522 at every cell and beat boundary
pause on one port                   pause_one_port, r10_paused_side,                    cases passed, tb_mac_port passed
                                    quota_change_traffic, headroom_return_race,
                                    tb_mac_port pause test
link loss mid-chain                 link_loss_mid_chain, rxclk_loss_mid_frame,          cases passed (r3_link_loss_repeat after one
                                    r3_link_loss_repeat, tb_reader drain with a full    failure, section 3), tb_reader passed
                                    queue and five link losses
single and double errors in the     payload_errors, headroom_errors, link_errors,       cases passed, core unit tests passed,
cell store                          r7_free_list_error, tb_edit_engine                  tb_edit_engine passed, tb_reader passed
                                    error_injection, tb_reader link and data errors,
                                    tb_secded, tb_payload_store, tb_cell_manager
                                    frame-table errors
cell exhaustion, drops counted      cell_exhaustion, anchor_collision, drop_reasons,    cases passed, tb_admission passed
                                    quota_change_traffic, tb_admission drop_reasons
minimum-size frames back to back    full_64, tb_reader line rate with 60-byte frames,   full_64 passed (worst port 99.971 % of line
on all eight ports, full length     tb_mac_port line-rate tests                         rate), unit tests passed
1,526-byte and mixed frames up to   full_1526, full_mixed, tb_reader line rate with     full_1526 and full_mixed passed (worst ports
1,526 bytes on all ports, full      1,522-byte and with mixed frames                    99.978 % and 99.588 %), tb_reader passed
length
port reset alone (rx_clk and        r8_resets, resets_first_access,                     cases passed, unit tests passed
tx_clk of one port) in              rxclk_loss_mid_frame, tb_mac_port port reset (TX
mid-traffic, access in the first    word offered in the first ready cycle), tb_reader
cycle after                         port reset alone mid-traffic (new copy in the
                                    first cycle)
core reset alone in mid-traffic,    r8_resets, resets_first_access, tb_host bridge      cases passed, unit tests passed
access in the first cycle after     during a core reset, no replay, access once
                                    CORE_READY reads 1, Gray counters across a core
                                    reset, tb_egress_queues reset_empties
board and statistics resets         every case (starts from a board reset),             every case passed, tb_mac_port and
                                    resets_first_access (board reset in mid-traffic),   tb_mac_port_ivl passed
                                    tb_mac_port_ivl four-state run after reset,
                                    tb_mac_port statistics reset
reg_clk reset alone                 none, no such reset exists (specification section   not applicable
                                    7.1)
==================================  ==================================================  ============================================

2 Review findings
=================

The findings of the design review, and the counterexamples of the Murphi
models given in Cell Ownership Protocol, section 5, are mapped to their
coverage in the following table.

==================================  ==================================================  ============================================
Finding                             Covered by                                          Run
==================================  ==================================================  ============================================
R1 RX FIFO drain                    full_1526, tb_mac_port line-rate tests              full_1526 passed with no RX_OVERFLOW and no
                                                                                        drop, tb_mac_port passed
R2 copies dropped after commit      ttl_rules, ttl1_stream, tb_admission drop_reasons   cases passed, tb_admission passed
R3 drained headroom cells           r3_link_loss_repeat, tb_reader drain with five      case passed, tb_reader passed
                                    link losses
R4 lost frame-table decrements      broadcast_release, broadcast_release_burst,         cases passed, ft_pipeline.m passed with its
                                    murphi/ft_pipeline.m                                no-bypass variants failing
R5 frame-table width                synthesis utilization report                        not checked per memory, the first full-size
                                                                                        run reports 129 EBR in all
R6 down port waits out PAUSE        r6_pause_clock_loss, tb_mac_port pause test         case passed, tb_mac_port passed
R7 uncorrectable link word          link_errors, r7_free_list_error, tb_reader link     cases passed, tb_cell_manager passed,
                                    errors, tb_cell_manager link double error           tb_reader passed
R8 one domain reset alone           r8_resets, resets_first_access,                     cases passed, unit tests passed
                                    rxclk_loss_mid_frame, tb_mac_port port reset,
                                    tb_reader port reset
R9 SPI MISO at 12.5 MHz             specification section 10.3, r9_spi_stream, tb_host  r9_spi_stream passed, tb_host passed (180 ns)
                                    reads at 12.5 MHz
R10 paused port and headroom pool   r10_paused_side, tb_admission side_pool_limit       case passed, tb_admission passed
C1 headroom cell at link loss       r3_link_loss_repeat, tb_reader every copy and       case passed, tb_reader passed,
                                    headroom cell retired exactly once,                 cell_messages.m passed
                                    cell_messages.m
C2 endless or oversize frame        rx_acceptance, stuck_rx_ctl, tb_mac_port receive    cases passed, tb_mac_port passed
                                    errors
C3 append meets pop                 murphi/ft_pipeline.m (no-anchor variant),           ft_pipeline.m passed and its no-anchor
                                    anchor_collision, broadcast_release,                variant failed, cases passed,
                                    cell_exhaustion, tb_cell_manager anchor case        tb_cell_manager passed
C4 handshakes under a one-sided     tb_host bridge and Gray counter checks,             unit tests passed, cases passed
reset                               tb_mac_port statistics reset, r8_resets,
                                    resets_first_access
C5 quota change under traffic       tb_admission quota_change and side_pool_limit,      tb_admission passed, cases passed
                                    drop_reasons, quota_change_traffic
F1 RGMII receive capture            specification section 10.1, routed I/O timing       no check exists
F2 TTL edit under a rule rewrite    tb_edit_engine ttl_rule_rewrite                     passed, fails on an engine without the   
                                                                                        guard
F3 RX FIFO store and forward        full_1526, tb_mac_port overflow test                full_1526 passed, tb_mac_port passed
F4 200 ppm drift                    none                                                no check exists
F5 copies lost in the packer        r3_link_loss_repeat, link_loss_mid_chain,           cases passed with TX_FLUSHED reconciled
                                    rxclk_loss_mid_frame
F6 table contents in simulation     four-state run at release                           not yet run
F7 engine without a wait            cell_messages.m and its variant without the wait,   variant failed as required,
                                    headroom_return_race                                headroom_return_race passed
F8 uncorrectable frame-table word   tb_cell_manager two copies, ft_pipeline_word_error   tb_cell_manager passed,
with copies left                                                                        ft_pipeline_word_error passed            
                                                                                        
F9 append-queue overflow            append_queue.m, top-level case                      append_queue.m passed with the hold,     
                                    drain_seven_ports                                   drain_seven_ports passed
counterexample                      tb_cell_manager commit followed at once by          tb_cell_manager passed
commit_release_adjacent             releases
counterexample                      broadcast_release_burst, broadcast_release          cases passed
broadcast_release_burst
counterexample anchor_collision     anchor_collision, cell_exhaustion, tb_cell_manager  cases passed, tb_cell_manager passed
                                    anchor case
counterexample                      headroom_return_race                                passed
headroom_return_race
counterexample ft_word_count_error  tb_cell_manager two copies                          passed
counterexample                      drain_seven_ports                                   passed         
append_queue_overflow
==================================  ==================================================  ============================================

3 Runs seen
===========

The results of the runs seen are given in the following table. The top-level
suites ran with ``python3 tb/top/run_suite.py`` in a clean export of the
commit named.

==================================  ==================================================  ============================================
Run                                 Result                                              Note
==================================  ==================================================  ============================================
run_suite.py --tag short, commit    27 passed, 0 failed                                 whole design with every timing change,
bfc4064                                                                                 ``retire_hold`` not yet wired to the reader
run_suite.py --tag long, commit     6 passed, 0 failed                                  cell_beats_all, full_64, full_1526,
bfc4064                                                                                 full_mixed, r3_link_loss_repeat, ttl1_stream
run_suite.py --tag rate, commit     3 passed, 0 failed, no frame lost, worst ports at   full_64, full_1526 and full_mixed, recorded
5c7b9c4                             99.971 %, 99.978 % and 99.588 % of line rate        in the full-length run record
first run_suite.py --tag long,      5 passed, 1 failed                                  r3_link_loss_repeat, see below
before commit eaa8a74
make synth, make pnr SEED=1,        failed, core_clk at 77.29 MHz against 93.75 MHz,    51,594 LUT4 and carry halves, 129 EBR,
commit 639e65d                      tx_clk, reg_clk and every receive clock met         recorded in the first full-size place and
                                                                                        route record
make -C tb/unit/core test, commit   4 passed, 0 failed                                  allocation 1,000 cells in 1,983 cycles (47.3
bfc4064                                                                                 M cells/s), two copies double error lost
                                                                                        once
make -C tb/unit/fwd test, commit    23 passed, 0 failed                                 classifier, admission, edit engine, egress
bfc4064                                                                                 queues, edit golden vectors
make -C tb/unit/reader test,        11 passed, 0 failed                                 line rate with 1,522-byte frames now passes
commit bfc4064
make -C tb/unit/host test, commit   52 passed, 0 failed                                 longest bridged read 180 ns against 640 ns
bfc4064
make -C tb/unit/mac test            111 passed in Verilator, 9 passed in the Icarus     mac_port alone, RTL unchanged since
                                    four-state smoke run
python3 -m pytest model/tests       295 passed                                          reference model unit tests, on the model
                                                                                        before its later changes
make model                          cell_messages.m and ft_pipeline.m pass, every bad   figures in Cell Ownership Protocol, section
                                    variant fails, and the models of the                4.3, models of the RTL before the retire
                                    fixed RTL pass                                      hold and the frame-table change
==================================  ==================================================  ============================================

r3_link_loss_repeat failed once in the first long run, on port 1, with 600
timing-dependent copies missing and only 575 accounted for. The missing 25
were copies that the walker had retired for sending and that the port reset
discarded in the packer. The RTL already counted them in TX_FLUSHED, but the
reference model did not yet accept that counter in its reconciliation. The
case passed once the model did, and passes at commit bfc4064.

The following were not run: line coverage of the whole suite, the smoke test
on the synthesized netlist, the four-state run of the whole design, place and
route on any seed after the timing changes, the routed crossing check, and
``make model`` against the cell manager with the retire hold and the
frame-table change. The packer unit test (``tb/unit/packer``) has no run on
record after the packer changes of commit bfc4064.
