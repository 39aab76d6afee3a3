# Cell writer head slot out of the pop path

## Cause

The release runs of 807c15f missed `core_clk` on seeds 1 and 3 (83.18 and
92.06 MHz, `runs/floorplan-by-instance.md`) on one loop of the cell writer:
the frame-end operation register `op_q` fed the end queue's bypass compares
(`end_wr == end_rd_plus`, `end_wr == end_rd`), those chose the next head
slot between `op_q.slot` and two queue entries, the slot was decoded to one
hot, and the pop decision, itself made from `head_hot`, selected between the
two decoded candidates into `head_hot`. Nine LUT levels lay between two
registers of one unit, so the path failed wherever the placer spread the
writer (40 rows on seed 1).

## Fix (c0adc21)

The pop no longer selects the head slot. The head register is loaded every
cycle from the queue entry at `end_rd`, or from `op_q.slot` when a frame
ends into an empty queue, tested by a registered empty flag (`end_none`).
After a pop the head register holds the old front for one cycle. That cycle
cannot pop, because the writer chooses the next frame only once the record
of the chosen one is loaded (`chosen` high), so the new front is in place
before the head is tested again. The commit order and timing are the same
cycle for cycle: a pop could never follow a pop in the next cycle before the
change either.

Two assertions hold the argument in every simulation of the writer:
`head_front` (a frame is chosen only from the queue's front) and
`end_none_flag` (the empty flag follows the count). On a copy of the writer
whose head skipped the `op_q` path, `tb_cell_writer` stopped on
`head_front` at 775 ns, with and without `--assert`.

The netlist has 48,739 LUT4, 3,793 CCU2C, 986 DPR16X4, 49,675 FF and
161 DP16KD, 80 LUT4 fewer than that of 807c15f. The cell
writer and cell manager alone at 125 MHz reach 128.57, 130.14 and
127.21 MHz on seeds 1 to 3 (`make ooc-cell-core`). The reset-enable check
passes on the new netlist (49,675 flops, 17,013 cleared asynchronously,
1,771 kept write ports and flops).

## Release run

`make release` on a clean clone of c0adc21, `PNR_LIMIT` 9000 s, started
00:08 UTC with nothing else on the machine; `.ci/run` on a clean clone of
the same commit joined it after seeds 1 and 2 had routed.

| Seed | Router1 | `core_clk` | `tx_clk` | `reg_clk` | slowest `rgmii_rxc` | Hold (worst) | Crossings, receive delays | Outcome |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 3,640 s | **97.55 MHz** | 156.69 | 151.19 | 141.48 | 0.094 ns | 36 pairs bounded, 40 of 40 | met |
| 2 | 2,989 s | **100.95 MHz** | 169.15 | 156.35 | 138.16 | 0.014 ns | 36 pairs bounded, 40 of 40 | met |
| 3 | 7,588 s | **98.25 MHz** | 149.34 | 146.24 | 148.96 | 0.017 ns | 36 pairs bounded, 40 of 40 | met |
| 4 | 6,302 s | **97.20 MHz** | 172.47 | 137.42 | 157.18 | 0.094 ns | 36 pairs bounded, 40 of 40 | met |

Hold is checked from the routed SDF after an assumed 0.30 ns clock
uncertainty (`flow/check_hold.py`). The head-slot loop is gone from the 15
worst endpoint groups of every seed that routed. Seed 1 is now limited by
the trap stage's decision through the meter into the cell manager's release
stage, 10.25 ns of which 8.42 ns are routing:

    Info:   clk-to-q  0.40  0.40 Source trap.o_block_TRELLIS_FF_Q_7.Q
    Info:    routing  2.76  3.15 Net trap.o_block[3] (24,63) -> (50,41)
    Info:    routing  2.81  7.21 Net trap.decision_LUT4_Z_1_D[1] (51,40) -> (65,81)
    Info:    routing  0.85  8.24 Net trap.decision[22] (65,81) -> (65,72)
    Info:    routing  0.17  8.59 Net trap_out_commit[499] (65,72) -> (65,72)
    Info:                          Sink cells.s3_release_..._TRELLIS_FF_DI.DI
    Info: 1.84 ns logic, 8.42 ns routing

Seed 2 is limited by the same pair (9.91 ns), seed 3 by port 7's RX FIFO
word into the writer's entry flags (10.18 ns), seed 4 by the register
block's table word into its OAM register decode (10.29 ns).

Every clock is met with hold on all four seeds, the committed seed
included. The release run passed 35 steps with no failure and the two listed
four-state misses (`fourstate-rtl-direct`, `fourstate-ccm-netlist`), in
2 h 40 min. Among them: `pnr-seeds` (committed seed met, seeds 2 to 4 met);
`pack-seed1`, `ecppack --compress` of seed 1 with no allow-fail option,
1,737,774 bytes, SHA-256
7abab0b9bdd9d5d7be7ded4bfa39cf4cdb32e978da85af8fa9713ed10427a787, and 40
of 40 receive pins at DEL_VALUE 39 in the bitstream; `floorplan` (the unit
table of the pins document, section 7, is taken from this run);
`flash-images`, the shipping image and the upgrade image with this
bitstream primary and release 1.0 golden, both equal to their own packs
under `flash-verify`, 33 of 256 sectors changed, none outside the primary
slot; `fallback`, release 1.0 rebuilt to the hashes of its lock;
`reset-enables`; `coverage`, 97.81 % of 5,244 RTL lines over 89 cases and
97.47 % of the 2,212 lines added after ab51f2c; the long cases, with worst
port rates of 99.971 % (`full_64`), 99.976 % (`full_1526`), 99.588 %
(`full_mixed`) and 99.659 % (`label_full_mixed`) by `flow/line_rate.py`,
`meter_full_rate` (71,200 updates, worst 6.29 us from the frame end, least
margin 1.76 us) and `oam_full_rate` (latest CCM 20.10 us after due); the
netlist, meter, OAM and four-state netlist runs; and the model checks.

`.ci/run` on a clean clone of c0adc21 with an empty HOME passed 38 of 38
checks in 86 minutes (5,178 s), its first 71 minutes beside the release
run's seeds 3 and 4 and its coverage step; the pack check (`synth-pnr-pack`,
four seeds racing with `--timing-allow-fail`) came last at 5,175 s.

Two more seeds (5 and 6) were started beside the release run and stopped
during routing to make room for `.ci/run`; they decided nothing.

Routing stays slow at 78 % of the logic cells: Router1 took 3,000 to 7,600 s,
and seed 3 ended about 250 s inside the 9,000 s limit of the whole nextpnr
run (`pnr-seeds` took 8,746 s).

Placement of seed 1: `head-slot-placement.png`.
