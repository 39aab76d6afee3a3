# Side regions by instance, and the receive ready across the die

## Cause

At f9fe259 every seed that routed lost `core_clk` on the reader's payload
arbiter, whose `above` register synthesis had named after a packer net
(`g_packer[0].pack.take_pay_...`). `flow/floorplan.py` assigned the side
regions by cell name, so it pinned that register into the left region and
the arbiter's path crossed the die and back (`runs/kept-table-writes.md`).
113 cells of other RTL carried packer or port names, and which of them did
turned on names that synthesis chose for reasons of its own.

## Fix 1: regions by instance (cd147ad)

Synthesis now reads the RTL with its hierarchy (`read_slang
--best-effort-hierarchy`), flattens everything except `mac_port_core` and
`packer`, maps, and flattens those last. Every cell of a port or packer is
then named after its instance, and no other cell can be, which
`flow/synth.tcl` asserts before the last flatten. The floorplan selects the
prefixes `g_port[n].port.` and `g_packer[n].pack.` and drops its exclusion
of the event outputs. With a cell writer flop renamed into packer 0 before
that step, synthesis stops:

    ERROR: Assertion failed: selection is not empty: switch_top/g_port?*?.port.* switch_top/g_packer?*?.pack.*
    switch_top/g_packer[0].pack.stray

| Netlist | LUT4 | CCU2C | FF | Left region (logic, flops) | Right region |
|---|---|---|---|---|---|
| f9fe259 | 48,328 | 3,795 | 49,662 | 11,237 | 11,317 |
| cd147ad | 48,734 | 3,779 | 49,678 | 11,067, 5,540 | 11,052, 5,540 |

The regions now hold the same number of flops on both sides. The LUT count
grows by 406, because the ports and packers are optimized without their
surroundings. Flattening in Yosys puts the instance lines of the enclosing
modules into a cell's source list, so `flow/check_reset_enables.py` read
`switch_top.sv` as the file of the `host_sync` first stages and reported 19
paths into them. It now looks at every project file of the list and passes.

`make release` on a clean clone of cd147ad, `PNR_LIMIT` 9000 s:

| Seed | Router1 | `core_clk` | Hold, crossings | Outcome |
|---|---|---|---|---|
| 1 | 2,386 s | **88.42 MHz** | not run | fails `core_clk` |
| 2 | 3,445 s | 98.14 MHz | 0.017 ns, 36 pairs bounded | met |
| 3 | stopped at 9,000 s | - | - | did not route |
| 4 | 6,074 s | 101.58 MHz | 0.014 ns, 36 pairs bounded | met |

The arbiter path is gone from every report. Seed 1 lost on a new path, the
receive handshake between a port's RX FIFO and the cell writer:

    Info:   clk-to-q  0.40  0.40 Source g_port[4].port.rx_word_TRELLIS_FF_Q_32.Q
    Info:    routing  3.83  4.22 Net rx_word[176] (93,25) -> (54,61)
    Info:    routing  3.88  9.44 Net rx_ready[4] (54,61) -> (95,15)
    Info:    routing  0.94 11.05 Net g_port[4].port.u_rx_fifo.issue (95,15) -> (98,22)
    Info:                          Sink g_port[4].port.u_rx_fifo.mem.0.0.CEB
    Info: 1.55 ns logic, 9.76 ns routing

The writer's ready tested the start mark of the word offered (a start mark
inside a frame needs both entries of the port's pair), so the FIFO's read
enable waited for its own output word to reach the centre and for the ready
to come back.

## Fix 2: the ready split in two (807c15f)

The writer gives each port a ready for a word that starts no frame and one
for a start mark, both from its own registers, and the port chooses between
them by the start mark of its FIFO output word. The handshake is the same
cycle for cycle. The unit testbench of the writer keeps the combined ready
(`SPLIT_READY` 0), and `mac_port` drives both terms from its one ready. The
long meter and OAM cases gave the same figures as before (worst meter update
6.29 us after its frame, latest CCM 20.10 us after due), and the unit
testbenches and the 43 short cases pass. The netlist has 48,819 LUT4.

`make release` on a clean clone of 807c15f, `PNR_LIMIT` 9000 s:

| Seed | Router1 | `core_clk` | Outcome |
|---|---|---|---|
| 1 | 3,372 s | **83.18 MHz** | fails `core_clk` |
| 2 | stopped at 9,000 s with 29,600 overused wires | - | did not route |
| 3 | 1,944 s | **92.06 MHz** | fails `core_clk` |
| 4 | 7,874 s | **88.19 MHz** | fails `core_clk` |

The receive handshake left the reports. Seeds 1 and 3 both lose on the
cell writer's head-slot loop, from the frame-end operation register
`op_q` through the end queue's bypass and the one-hot head slot into
`head_hot`, nine LUT levels, with the writer spread over 40 rows. On seed 1:

    Info:   clk-to-q  0.40  0.40 Source writer.op_q_TRELLIS_FF_Q_13.Q
    Info:    routing  1.89  2.28 Net writer.op_q[79] (53,80) -> (51,48)
    Info:    routing  1.58  4.04 Net writer.end_queue_TRELLIS_FF_Q_1_CE_LUT4_Z_C[3] (51,48) -> (34,36)
    Info:    routing  1.98  8.83 Net writer.head_hot_TRELLIS_FF_Q_LSR_LUT4_D_Z_LUT4_Z_2_D[2] (36,40) -> (54,56)
    Info:    routing  1.31 10.31 Net writer.head_hot_TRELLIS_FF_Q_LSR_LUT4_D_Z[1] (54,56) -> (55,72)
    Info:                          Sink writer.head_hot_TRELLIS_FF_Q_13.M
    Info: 2.02 ns logic, 10.01 ns routing

This loop has been the other limit of `core_clk` since release 1.0
(`runs/meter-closure.md`, `runs/oam-closure.md`). It met on the seeds that
kept the writer compact and fails where it is spread. Seed 4 loses on an
outlier of placement instead, the edit engine of side 1 handing a
descriptor to its egress queue 6.02 ns away at the top right corner
(`enq_desc` from (46,75) to (111,3) into `next_ram` WEA, 9.56 ns of
routing). Every other clock is met on seeds 1, 3 and 4.

Placement of seed 1 from the release run of 807c15f:
`floorplan-by-instance-placement.png`.

## Outcome

`core_clk` in MHz on the four seeds of each release run (93.75 required):

| Tree | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| f9fe259 | 88.28 | not routed in 7,800 s | 83.03 | 91.47 |
| cd147ad (regions by instance) | 88.42 | **98.14** | not routed in 9,000 s | **101.58** |
| 807c15f (ready split) | 83.18 | not routed in 9,000 s | 92.06 | 88.19 |

Neither fix meets `core_clk` on the committed seed. Counting the trial of
`runs/kept-table-writes.md` that freed the renamed cells, three attempts
have missed it, and the miss is listed in the README known issues. The next
step is the head-slot loop itself: taking the end queue's bypass compare out
of the path into `head_hot`, or keeping the writer together.

Both release runs passed 31 steps and failed 4 (`pnr-seeds`,
`pack-seed1`, `floorplan`, `flash-images`, all for the timing miss), with
the two listed four-state misses as before; the run of 807c15f took
2 h 39 min. Synthesis, the reset check, coverage (97.81 % of the RTL lines
over 89 cases), the netlist and four-state runs, the long cases and the
fallback rebuild passed. Packing, the floorplan table and the flash images
were not run, because they need the committed seed to meet every clock, so
hold and the crossings were checked only on seeds 2 and 4 of cd147ad. The
test command on a clean clone of 807c15f with an empty HOME (`.ci/run`)
passed 38 of 38 checks in 69 minutes.
