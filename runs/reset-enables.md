# Flops cleared asynchronously into state kept through the clear

## Cause

The RX MAC event flags (`events`, `rx_mac.sv`) were cleared asynchronously by
the port's `rx_rst`, which `mac_reset_sync` asserts straight from `port_rst`
in `core_clk`. Each flag is the load enable of the eight `count_bin` and eight
`count_gray` flops of one MAC statistics counter, which only `stats_rst`
clears. A port reset that falls inside the setup window of the `rx_clk` edge
that takes an event can let these flops decide apart. The Gray code then
moves in several bits at the next event, and the core can count a jump of
up to 255 (specification 7.3). Two-state simulation cannot show it.

A netlist check was written for the cause rather than for this one place.
`flow/check_reset_enables.py` reads the synthesized netlist and follows every
path of LUT4, CCU2C and LUT-RAM read cells from an asynchronously cleared
flop to the DI or CE of a flop with an asynchronous reset of its own. It
reports a reset whose flops reach two or more such flops of one clock that
are not cleared whenever the reset is asserted. The implications between
resets and the origins of each reset are read from the netlist, so the RX
FIFO pointers (both sides cleared by the same port reset) and the board
reset (which asserts every other reset) are not reported. An origin in the
sink's own clock is a timed path and is not reported either.

## Check on the netlist before and after

On the netlist of 942064b the check fails, and it finds the same cause in
four more places:

    check_reset_enables: FAIL, 8016 paths in 68 groups (49601 flops, 17168 cleared asynchronously)

| Cleared flops (line) | Reset | Kept flops (line) | Their reset | Paths |
|---|---|---|---|---|
| counter sweep (`core_regs.sv:349`) | `core_rst` | taken Gray values (`core_regs.sv:618`) | `stats_rst` | 2,880 |
| bus inputs (`core_regs.sv:750`) | `core_rst` | TRAP_CFG, OAM_MAC_LO/HI (`core_regs.sv:947`) | `stats_rst` | 2,800 |
| address decodes (`core_regs.sv:774`) | `core_rst` | TRAP_CFG, OAM_MAC_LO/HI (`core_regs.sv:947`) | `stats_rst` | 1,200 |
| RX MAC events (`rx_mac.sv:216`) | `rx_rst` | statistics counters (`rx_mac.sv:242`) | `stats_rst` in `rx_clk` | 600 |
| `in_reset` (`core_regs.sv:612`) | `core_rst` | taken Gray values (`core_regs.sv:618`) | `stats_rst` | 320 |
| bus inputs and decodes | `core_rst` | read-back valid bits (`core_regs.sv:977`) | `stats_rst` | 160 |
| TX MAC state, `tx_en`, FIFO data (`tx_mac.sv:96`) | `tx_rst` | last-FCS and sent-frame samples (`tx_mac.sv:196`) | `stats_rst` in `tx_clk` | 48 |
| PHY_RESET (`reg_bus.sv:223`) | `reg_rst` | `phy_rst_n` (`clock_reset.sv:124`) | board reset | 8 |

The mend clears each listed group of cleared flops synchronously, so it
changes only on a clock edge (specification 7.3 lists them). The event flags
and the sent-frame samples are single flops in front of their counters, as
the sent-frame sample already was, and the core registers' bus inputs and
sweep are cleared on the `core_clk` edge after `core_rst` rises. Commit
eabc15b passes:

    single flop caught, not reported: leds.sync_toggles.meta (rtl/host/host_sync.sv:17) from g_port[0].port.rx_core_rst
    check_reset_enables: pass, no asynchronously cleared flop drives state kept through its clear (49608 flops, 17006 cleared asynchronously)

The LED toggle synchronizer takes one toggle a port from a flop in the port
reset (specification 9, row 23), which the rule lets through as a single
flop. The self-test synthesizes an event flag in front of a statistics
counter three ways and gets the expected verdict each time (port reset:
fails; synchronous clear and board reset: pass).

## Routing after the mend

The sign-off command of `make pnr-seeds` (static placer, side regions, no
allow-fail option) was run on the netlist of eabc15b in a release run on a
clean clone, beside a CI run and a trial of the next commit. The netlist
differed from that of c1669cd by 23 LUT4 and 14 FF, yet it routed far worse
than the 27 to 47 minutes of release 4.0:

| Seed (eabc15b) | Routing | `core_clk` | Outcome |
|---|---|---|---|
| 1 | stopped after 4,400 s with 195,632 arcs left, batches of 1,000 arcs taking 520 s | - | did not route |
| 2 | stopped after 8,670 s with 14,725 arcs left | - | did not route |
| 3 | stopped after 8,670 s with 14,347 arcs left, batches taking 900 s | - | did not route |
| 4 | router1 5,571 s | **88.25 MHz** | fails `core_clk` |

The congestion study of `oam-closure.md` had found `core_rst` among the nets
with the most overused wires in the centre of the die. It drives about 8,200
flops from one synchronizer flop, so every branch of its tree starts at one
place. Commit 5f7bb2c builds the last synchronizer stage of the core reset
eight times, once for each group of units, so that the placer can put each
copy near its own loads. Each copy is set and clocked as the single stage
was, so every unit sees the same reset edges, and `flow/synth.tcl` marks the
copies keep so that synthesis does not merge them. On the same command, in a
worktree of that commit and beside the other runs:

| Seed (5f7bb2c) | Routing | `core_clk` | Outcome |
|---|---|---|---|
| 1 | router1 2,906 s | 94.37 MHz | meets every clock |
| 2 | router1 6,231 s | 95.44 MHz | meets every clock |
| 3 | router1 2,775 s | **89.35 MHz** | fails `core_clk` |
| 4 | router1 2,972 s | 98.08 MHz | meets every clock |

Two placements of one netlist are too few to prove that the copies caused
the difference, since routability at 78 % turns on small changes. The
record of every run stays here so that the next change can be compared.

## Release run of 5f7bb2c

`make release` ran on a clean clone of 5f7bb2c from 09:01 to 10:42 (100
minutes) with `PNR_LIMIT=5400`, below the Makefile's 9,000 s, so that the
run would end in time. It passed 35 steps with none failed. The direct
four-state compile of the RTL and the four-state CCM run on the netlist are
the listed misses they were in release 4.0.

    listed miss fourstate-ccm-netlist: still missed (mep_op_pending of the receive half has no reset and the netlist no initial value, so it loads an unknown at the first clock edge)
    35 passed, 0 failed

Seeds 1, 3 and 4 routed exactly as in the trial (same arcs at the same
iterations), and seed 2 was stopped at the limit with 18,850 arcs left. Its
row below comes from the trial run of the same content.

| Seed | `tx_clk` | `core_clk` | `reg_clk` | slowest `rgmii_rxc` | hold | crossings | router1 | result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 136.95 | 94.37 | 132.19 | 147.99 | 0.094 ns | 36 pairs within bound | 2,959 s | met |
| 2 (trial) | 131.35 | 95.44 | 130.58 | 143.88 | 0.094 ns | 36 pairs within bound | 6,231 s | met |
| 3 | 141.50 | **89.35** | 134.14 | 142.29 | not run | not run | 2,720 s | fails `core_clk` |
| 4 | 142.53 | 98.08 | 131.29 | 140.00 | 0.094 ns | 36 pairs within bound | 2,910 s | met |

    committed seed 1: met; other seeds met: [4]

The worst `core_clk` path of seed 1 is the cell writer's request path into
its head slot (`writer.op_q` to `writer.head_hot`, 10.60 ns), which has set
the least margin since release 3.0, and that of seed 4 runs from the trap
stage's block flag into the meter (10.20 ns).

Against release 4.0 as first built (c1669cd, `release4.0.md`):

| Figure | c1669cd | 5f7bb2c |
|---|---|---|
| LUT4 / CCU2C / FF after synthesis | 48,358 / 3,796 / 49,594 | 48,400 / 3,788 / 49,625 |
| TRELLIS_COMB in nextpnr | 65,179 (78 %) | 65,195 (78 %) |
| `core_clk`, seeds 1 to 4 (MHz) | 98.79, 100.00, 100.55, 93.99 | 94.37, 95.44 (trial), **89.35**, 98.08 |
| router1, seeds 1 to 4 (s) | 1,977, 1,619, 2,660, 2,824 | 2,959, 6,231 (trial), 2,720, 2,910 |
| worst hold | 0.014 ns | 0.094 ns |
| coverage, all lines / after ab51f2c | 97.80 % / 97.45 % | 97.80 % / 97.44 % (89 cases) |
| growth against the baseline | +6,405 LUT4 sites | +6,322 LUT4 sites |
| bitstream SHA-256 | 27a066d3... | e870db13... |

The other steps gave the figures of release 4.0 again: eight long cases
with the same line rates (99.9714, 99.9764, 99.5875 and 99.6586 % at the
worst port), `oam_full_rate` with 904 OAM frames at most 20.23 us late,
`meter_full_rate` with the worst update 6.29 us after its frame, the netlist
cases, the four-state runs, the release 1.0 fallback rebuilt to its lock,
and both flash images verified (33 of 256 sectors differ, none outside the
primary slot).

![placement, seed 1](reset-enables-placement.png)

Not run: the crossing, hold and receive-delay checks of seed 3, which stop
at its `core_clk` miss; seed 2 inside the release run. Not checked by any
test: the RX MAC counter jump itself, which needs a reset inside a setup
window and cannot be shown in two-state or four-state simulation; the check
on the netlist stands for it.

`.ci/run` on a clean clone of 5f7bb2c with an empty HOME, at lower priority
beside the release run, passed 37 of 37 checks in 116 minutes; its pack
race was won by seed 3.
