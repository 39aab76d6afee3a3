# Kept tables written from flops that the core reset clears

## Cause

The tables that a core reset keeps (specification 7.1, 13.8 and 14.8) were
written from flops that the same reset cleared asynchronously. The core
reset was set asynchronously from its source, so it rose at any phase of
`core_clk`. In the OAM unit, for example, `a_valid`, `a_write`, `a_addr` and
`a_wdata` drive port A of `maid_ram`, and the generator writes words 14 and
15 of a MEP through them at every visit. A clear inside the setup window of
the EBR could let it take the write with some address bits already cleared,
so that a sequence number landed on the MEP's configuration word or MAID.
The table command flops of the core registers, the meter's take logic, the
OAM unit's MEP write strobes and the receive half's pipeline flags reached
the flow table, the rule RAMs, the TTL-edit and refusal bits, the meter
configuration, the MEP key and state RAMs, the remote keys and the trap
stage's key ring in the same way. A reset that met a MEP or MAID write,
which the OAM unit writes over several cycles, also left the entry in part.

## Fix

The core reset is now raised on a `core_clk` edge: only the first flop of its
synchronizer is set asynchronously, and the next stage and the eight copies
are plain flops. The flops it clears change just after the edge that raises
it. Every write enable of a kept table is gated with the unit's copy of the
reset, a LUT path that nextpnr times, so the write at that edge uses the
values of the cycle before and no write follows until the release. Once the
reset is pending the OAM unit takes no table operation and issues no MEP
configuration operation, and a taken one holds the reset off until it is
written (at most nine cycles, and 12 by construction, which a simulation
assertion checks is never reached during a write). The bridge's read data
crosses without a reset. The release of the core reset moves 12 cycles
later.

## Checks before and after

`flow/check_reset_enables.py` now follows paths into the write ports of block
and LUT RAMs and into named kept flops without a reset. On the netlist of
090bf23 (the RTL of 5f7bb2c):

    check_reset_enables: FAIL, 0 paths in 0 groups into flops with a reset, 3255 paths in 154 groups into kept state, 0 classification errors (49625 flops, 17023 cleared asynchronously, 1749 kept write ports and flops)

| Kept sink | Paths | Groups |
|---|---|---|
| `classify.table_even`, `classify.table_odd` | 246 each | 6 each |
| `g_side[0,1].edit.rule_ram` | 196 each | 3 each |
| `meters.cfg_mem` | 200 | 6 |
| `oam_unit.rx.g_lane[0..3].lane` (remote keys) | 241 each | 10 each |
| `oam_unit.rx.state_mem` (checked MEPID and interval) | 143 | 3 |
| `oam_unit.rx.g_rkey[0..7].key` | 105 each | 8 each |
| `oam_unit.tx.maid_ram` | 66 | 4 |
| `admission_unit.rule_bits` | 62 | 5 |
| `trap.write_key`, `write_index`, `write_valid` | 32, 6, 1 | 1 each |
| `oam_unit.rx.mep_op_check`, `mep_op_pending`, `mep_op_key` | 16, 10, 3 | 1, 4, 1 |
| `oam_unit.rx.info_mem`, `g_mep_key[0..3].key` | 8, 5 each | 1 each |

Every finding failed on the origins of the reset: the board reset pin, the
PLL lock and `core_hold`, none of them on a `core_clk` edge.
A first netlist of the mend still failed on `mep_op_pending`, whose clear at
the take of its operation was not gated; 32467cb gates it. On 32467cb:

    check_reset_enables: pass, no asynchronously cleared flop drives state kept through its clear (49662 flops, 16985 cleared asynchronously, 1771 kept write ports and flops)

With the core reset on `core_clk` edges, the old rule for flops with a reset
of their own reported 19 paths into the first stages of five `reg_clk` level
synchronizers (port down, LED toggles, core flags, bridge acknowledge). Each
bit there is a signal of its own that changes at any phase, and the check now
passes the first stage of a `host_sync` as it passes a single flop. Its
self-test has a two-bit crossing that fails through a plain synchronizer and
passes through a level synchronizer.

`sim-reset-write` asserts the board reset pin in each of cycles 0 to 16 after
the OAM unit takes a MEP write and a MAID write, and checks the entry, its
neighbours, the trap stage's key, the receive half's copy and the first CCM
after the reset:

| Tree | MEP write | MAID write |
|---|---|---|
| 090bf23 | fails at k = 2 to 8 (key in the trap stage and receiver without the table entry, DATA0 new with DATA1 old, receiver with the old MEPID) | fails at k = 3 to 7 (k - 2 new words) |
| 32467cb | 17 of 17 whole | 17 of 17 whole |

## Layout

The sign-off command of `make pnr-seeds` (static placer, side regions, no
allow-fail option) was run in `make release` on a clean clone of f9fe259,
with PNR_LIMIT=7800. The netlist is byte for byte the one of 32467cb (48,328
LUT4, 3,795 CCU2C, 986 DPR16X4, 49,662 FF, 161 DP16KD), 72 LUT4 fewer and 37
FF more than that of 5f7bb2c, and it closed far worse:

| Seed (f9fe259) | Router1 | `core_clk` | Other clocks | Outcome |
|---|---|---|---|---|
| 1 | 2,773 s | **88.28 MHz** | met | fails `core_clk` |
| 2 | stopped at 7,800 s with 39,300 arcs left | - | - | did not route |
| 3 | 3,483 s | **83.03 MHz** | met | fails `core_clk` |
| 4 | 4,832 s | **91.47 MHz** | met | fails `core_clk` |

Seeds 1, 3 and 4 fail on one path, from the reader's link or payload grant
through the payload arbiter's pointer logic (`above_next`) to its `above`
register, ten LUT levels with 8.9 to 9.9 ns of routing. In seed 4:

    Info:   clk-to-q  0.40  0.40 Source read.g_walker[2].walker.pay_grant_TRELLIS_FF_Q.Q
    Info:    routing  1.94  2.34 Net read.pay_grant[2] (75,86) -> (31,86)
    Info:    routing  2.12  5.27 Net read.pay_arbiter.pick_LUT4_Z_4_C[0] (31,86) -> (76,85)
    Info:    routing  1.71 10.93 Net read.pay_arbiter.above_next[1] (75,85) -> (40,85)
    Info:                          Sink g_packer[0].pack.take_pay_TRELLIS_FF_DI_Q_CCU2C_CIN_S1_LUT4_C_D_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.M
    Info: 2.02 ns logic, 8.92 ns routing

The arbiter's end register is named after a packer net
(`g_packer[0].pack.take_pay_...`), and `flow/floorplan.py`, which assigns the
side regions by cell name, pins it into the left region, so the arbiter
crosses the die three times. The netlist holds 113 such cells of other RTL
named after packer and port nets (91 of the walkers, 10 of the slots, 5 of
the insertion points, 4 of the reader and 3 of the arbiters). A trial
floorplan that also read each cell's RTL source file and left such cells
free (11,057 and 11,117 logic cells in the left and right regions instead of
11,237 and 11,317) was run on the same netlist and command:

| Seed (trial floorplan) | Router1 | `core_clk` | Worst path |
|---|---|---|---|
| 3 | 1,995 s | **78.30 MHz** | cell writer request into `head_hot`, 10.8 ns of routing |
| 4 | 2,553 s | **78.54 MHz** | the same path |
| 1 | stopped unfinished for the second trial | - | - |

A second trial left free only the three cells of the arbiter file
(`rtl/reader/reader_arbiter.sv`) and ran seeds 1 to 4. After about 2,400 s
of routing, with 27,000 to 47,000 arcs still left on each seed and
placement estimates of 58.6 to 71.2 MHz, it was stopped unfinished, so it
decided nothing.

The arbiter path left the top of the report in the first trial, but the cell writer's
request path, long the other limit of `core_clk`, took its place with worse
spread (a 4.6 to 5.5 ns hop from row 13 or 17 to row 92). The trial was
worse on both seeds that finished, so the floorplan was not changed. Neither
attempt meets `core_clk`; the miss is listed in the README known issues.
Packing, hold, crossings and the flash images were not run, because they
need a seed that meets every clock.

Placement of seed 1 from the release run: `kept-table-writes-placement.png`.

Other steps of the release run: 31 passed, 4 failed (`pnr-seeds`,
`pack-seed1`, `floorplan`, `flash-images`, all for the timing miss), the two
listed four-state misses as before, 145 minutes. Coverage 97.81 % of the RTL
lines over 89 cases; the four-state runs of the netlist (idle, label, meter)
pass; the OAM unit alone meets 125 MHz on three seeds (136.72, 142.61,
133.46 MHz).

## Not checked

The untimed path from the clear of a flop through its Q is still relied on
for flops with a reset of their own in the same clock, as before. No test
meets a single-word table write or a command not yet taken with a reset, and
the harness has no PLL unlock, so the reset-write case uses the board reset
only.
