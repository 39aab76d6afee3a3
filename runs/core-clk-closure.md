# core_clk on every seed

## 1 Starting point

The release 2.0 run (`runs/release2.md`, commit 7efddbf) met `core_clk` on
seeds 1, 3 and 4 and missed it on seed 2. Its SDF paths were listed with
`flow/setup_paths.py`, which agrees with nextpnr's own critical path on every
seed. The worst path of each seed is given in the following table.

| Seed | core_clk | Worst path | Delay |
|---|---|---|---|
| 1 | 105.31 MHz | `writer.entry_head[0]` -> `writer.hold_cell[0]`, 9 levels | 9.50 ns |
| 2 | **89.58 MHz** | `writer.entry_head[0]` -> `writer.hold_cell[0]`, 9 levels, 2.15 ns on one net from (52,7) to (74,18) | 11.16 ns |
| 3 | 103.87 MHz | `cells.s2_code` -> `cells.ev_cells_lost_n`, 10 levels | 9.63 ns |
| 4 | 93.84 MHz | `writer.entry_sof[0]` -> `writer.hold_cell[0]`, 9 levels | 10.66 ns |

Behind the worst path, seeds 2 and 4 also had `entry_head` -> `op_q` (9.53
and 10.14 ns), the slot ring into the outstanding-request flags (9.72 and
9.28 ns), `request_q` -> `rr_upper` (9.38 ns) and the header-copy memories
(9.49 ns). The cell writer's grant checked whether a cell was at hand from
the head entry of the picked port, and the holding-pair update, five LUT
levels of select on the cell manager's prefetch output, followed the grant in
the same cycle.

## 2 Restructure, out of context

The cell writer and the cell manager were timed together out of context at
125 MHz (`make ooc-cell-core`, `flow/ooc/cell_core_ooc.sv`, three seeds). The
changes were made one path at a time, each with the next worst path from the
same run:

1. The picked port's need for a cell is registered at the pick
   (`pick_need`), since a picked port is neither granted nor discarding until
   its grant, so its head entry and beat count hold still.
2. The whole grant decision of every port is worked out a cycle ahead and
   registered (`decide_q`); only the holding pair is applied at the grant.
3. The round-robin masks are worked out beside the picks, and the last pick
   is left out of the registered requests.
4. The header copies are written from the beat register a cycle after the
   payload write, and read two cycles after their last write at the
   earliest.
5. The end queue sits in registers (as a memory, synthesis folded
   `head_slot` into its read), and both its front and next entries are read
   from registered addresses.
6. The dry flag and the slot of each port's next classifier response are
   registered or worked out per port, and the cells-lost report leaves a
   cycle after S2.

Assertions `pick_need_current`, `decision_current`, `header_written` and
`dry_flag` state the assumptions and are evaluated in every core unit test
and top-level case. `tb/unit/assertions` shows them firing on a cell writer
in which a port can be picked again right after its grant. No stall, bypass
or ownership step of the cell pipeline changed, so the Murphi models stand
as they were. The out-of-context results are given in the following table.

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 6518dd8 (release 2.0 RTL) | 119.75 | 121.52 | 116.81 MHz |
| d504c0e | 137.51 | 128.62 | 132.66 MHz |
| 91dda31 | 130.70 | 131.13 | 131.34 MHz |

## 3 Full runs

Each full run is `make pnr-seeds` on an export of the commit named. The
results are given in the following table.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path of the failing seeds |
|---|---|---|---|---|---|
| d504c0e | **92.80** | **84.96** | **92.10** | 100.33 | admission's state and reset -> `commit_ready` -> record load -> slot state of every port (10.78, 11.77, 10.86 ns) |
| 921909a | **90.96** | **93.51** | 105.11 | 112.66 | `core_registers.bus_addr_q` -> TBL_DATA range decode -> enables of 221 data-word flip-flops (10.99, 10.69 ns) |
| 91dda31 | 101.09 | 100.00 | 102.07 | 106.69 | none |
| b1bc3dc | 98.19 | 94.10 | 107.68 | 107.49 | none |

The out-of-context runs could not show the d504c0e path, because
`commit_ready` comes from admission and is a free input there. The commit
handshake reached the slot state of all eight ports through the record
load, 3.3 ns of routing on the load net alone:

```
Info:   clk-to-q  0.40  0.40 Source admission_unit.rst_TRELLIS_FF_Q.Q
Info:    routing  3.76  4.16 Net core_rst (66,72) -> (45,72)
Info:    routing  1.23  5.57 Net writer.chosen_LUT4_C_D[2] (45,72) -> (66,15)
Info:    routing  3.79  9.55 Net writer.commit_load (66,15) -> (66,15)
Info:      setup  0.29 11.77 Source writer.slot_busy[0]_TRELLIS_FF_Q_4.LSR
```

A slot is now released the cycle after its record is loaded (921909a). The
released slot has no request pending or out, so the delay changes no choice
of the request and response logic. The seeds of 921909a then showed the
slot ring into the outstanding flags next (10.37 ns on seed 1), fixed in
91dda31, and the register block's data-word enables, whose decode was
registered in b1bc3dc. From 91dda31 on every seed meets `core_clk`. On
91dda31 the worst paths were 9.37 to 10.00 ns, in the payload beat select
(`op_q` -> `pw_data`), the end-queue front and the edit engine's queue link
write. On b1bc3dc, the release commit, the data-word enables no longer
appear, and the worst path of seeds 1 and 2 is the request flag set from the
registered grant (`op_q` -> `req_pending`, 4 levels, 10.18 and 10.63 ns,
mostly routing), which leaves seed 2 at 94.10 MHz, 0.04 ns inside the
period. A one-hot set flag registered beside `op_q` would remove the slot
decode from it; it was not made, because the release run had started.

Synthesis grew from 40,580 to 41,000 LUT4 and from 38,076 to 38,863 flip-flops
at 91dda31, mostly the registered grant decisions of eight ports. DP16KD
stay at 137 and DPR16X4 went from 864 to 863. Hold was met on every seed of
91dda31 and b1bc3dc (worst 0.017 ns on 91dda31, 0.094 ns on b1bc3dc, after
the assumed 0.30 ns uncertainty), and the 36 clock pairs stayed within their
bounds.

![placement, seed 2 of 91dda31](core-clk-seed2-placement.png)
