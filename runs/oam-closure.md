# Release 4.0 closure runs

Each run below used the sign-off command of `make pnr-seeds` (static placer,
side regions, no allow-fail option) on an export (`git archive`) of the
commit named, in a folder of its own, with unit and case runs
sharing the machine (load average 7 to 15).

## Run 1: commit bc4c101, four seeds

The RTL of bc4c101 is that of the first integration (`runs/oam-integration.md`):
49,953 LUT4 after synthesis, 66,594 of 83,640 TRELLIS_COMB (80 %) and 49,650
TRELLIS_FF in nextpnr.

| Seed | Routing | core_clk | tx_clk | Hold | Outcome |
|---|---|---|---|---|---|
| 1 | stopped after 11,120 s with 44,048 overused wires | - | - | - | did not route |
| 2 | stopped after 11,283 s with 14,725 overused wires | - | - | - | did not route |
| 3 | 5,540 s | **88.40 MHz** | 131.94 MHz | - | fails core_clk |
| 4 | 3,855 s | 97.17 MHz | 129.92 MHz | pass | meets every clock |

Seed 4 passed the crossing check (36 clock pairs), the hold check and the
receive-delay check (40 pins at DEL_VALUE 39). Its worst `core_clk` paths,
from `flow/setup_paths.py`, were inside the receive half of the OAM unit and
in the counter sweep of the register block:

```
 1  10.291  10    24  oam_unit.rx.state_hit4 -> oam_unit.rx.irq_defect~
 2  10.119   8  1574  core_registers.sweep_k -> core_registers.next_k~
 3  10.001  10     6  oam_unit.rx.state_hit4 -> oam_unit.rx.rq_write~
 5   9.854   8   238  local_unit.host_valid -> core_registers.tbl_data
```

Seed 3 failed on the same counter sweep: `core_registers.a_index[6]` to
`core_registers.next_k`, 11.31 ns, of which 4.09 ns is one route across the
die from the sweep index to the adder. Both hot spots were reworked before
run 2: the receive half was rebuilt for rate with registered requests and
earlier bypass picks, and the counter sweep of the register block now adds
a never-cleared event count to the word read a cycle ahead.

Seed 1 placed with the least wire of the four (HPWL 625,707 before
refinement) but routed slowest: after 2,939 s it had 125,000 overused wires
and each batch of 1,000 arcs took 600 s or more, so the congestion sits in
one place rather than spread. Two attempts on the routing of seed 1 were run
beside the four seeds on the same netlist:

| Attempt | Change | Result |
|---|---|---|
| A | `--router router2 --threads 2` | overused wires fell to 11,040 at iteration 13 and rose to 21,840 at iteration 25, as in `runs/ci-time.md`; stopped |
| B | `--placer heap --placer-heap-beta 0.8` (at most 80 % placement density) | 130,242 overused wires after 2,566 s of routing, no better than the static placer; stopped |

Neither was adopted. The only change that reaches the cause is fewer logic
cells, which run 2 has.

![placement of seed 4](oam-closure-bc4c101-seed4.png)

The picture shows the placement of seed 4, colored by top-level instance
(`flow/placement_png.py`).

Not checked on this run: the bitstream, the 15 worst endpoints of seeds 1 to
3, and hold on seeds 1 to 3.

## Run 2: commit 408fd39, four seeds

Between the runs the receive half of the OAM unit was rebuilt for rate and
the register block, insertion points, local port and SPI slave were trimmed
(commit 408fd39). Synthesis gave 48,324 LUT4, 3,804 CCU2C, 986 DPR16X4,
49,594 FF and 161 DP16KD, and nextpnr placed 65,167 TRELLIS_COMB (77 %,
1,427 fewer than run 1). The run started at 02:47 beside the case and unit
runs of the tree.

| Seed | Routing | core_clk | tx_clk | Hold (SDF, 0.30 ns skew) | Outcome |
|---|---|---|---|---|---|
| 1 | stopped after 3,768 s with 205,693 overused wires | - | - | - | did not route |
| 2 | stopped after 5,849 s with 29,801 overused wires | - | - | - | not routed when the run was stopped |
| 3 | 3,624 s | **93.26 MHz** | 130.91 MHz | not run | fails core_clk by 0.06 ns |
| 4 | 4,469 s | 96.26 MHz | 137.63 MHz | 0.094 ns | meets every clock |

Seed 4 passed the crossing check (36 clock pairs), the hold check (0.094 ns
on every clock, against 0.017 ns in release 3.0) and the receive-delay check
(40 pins at DEL_VALUE 39). Its worst `core_clk` paths no longer lie in the
new units:

```
 1  10.389  11    16  writer.req_pending -> writer.head_hot
 2  10.067   9    20  read.pay_arbiter.pick~ -> g_packer[7].pack.take_pay~
 3   9.991  10    10  local_unit.desc -> oam_unit.rx.list_in~
 6   9.904  11  2195  oam_unit.tx.cfg_port -> core_registers.visited_count~
```

Seed 3 failed on the first of these, the cell writer's request path of
release 1.0 (`writer.req_out` to `writer.head_hot`, 10.72 ns against 10.67),
which release 3.0 already named as the path with the least margin on seeds 1
and 3. The counter sweep and the receive half, which set the worst paths of
run 1, are gone from the top of the list.

Seed 1 placed again in a way that router1 could not resolve: after 3,768 s
each batch of 1,000 arcs took 650 s or more and the overused wires stayed
near 205,000. The same happened on the netlist of run 1 and with router2 and
a heap placer at 80 % density, so three different attempts at seed 1 have
failed. Seed 1 carries the release bitstream by the flash procedure, so the
upgrade image is not built.

![placement of seed 4](oam-closure-408fd39-seed4.png)

Not checked on this run: hold on seeds 1 to 3, the bitstream and the flash
images.

## Between runs 2 and 3: where the unrouted seeds are congested

`make congestion SEED=n` (`flow/congestion_map.py`) places a seed and
spreads each net's half-perimeter over the tiles of its bounding box (RUDY)
before routing. On the netlist of 408fd39 the two seeds that routed have the
lowest demand in their busiest tiles:

| Seed (408fd39) | Run 2 outcome | Tile demand p99 | p100 | Busiest 8 x 8 window, mean | Units crossing it |
|---|---|---|---|---|---|
| 1 | not routed | 103.5 | 151.8 | 95.0 at x 68, y 64 | OAM unit 52 %, edit engines 26 %, register block 11 % |
| 2 | not routed | 150.0 | 245.7 | 145.8 at x 64, y 44 | OAM unit 32 %, edit engines 23 %, payload store 16 % |
| 3 | routed, 93.26 MHz | 99.1 | 133.7 | 96.2 at x 68, y 76 | register block 45 %, edit engines 19 %, meters 17 % |
| 4 | routed, met | 95.4 | 126.9 | 88.8 at x 72, y 68 | OAM unit 38 %, edit engines 28 %, register block |

router2 with its congestion heat map (`--router2-heatmap`, not a sign-off
option) on the placement of seed 1 shows the overuse as one broad band,
about y 60 to 87 across x 20 to 110, rather than a single hot spot. It fell
to 16,524 overused wires at iteration 7 and rose again to 24,582 at
iteration 21. The nets with the most overused wires were `core_rst` and the
read-back selects of the register block (`oam_answered`, `meter_answered`)
beside the start fields of the edit engines. The congestion therefore comes
from the centre of the die, where the OAM unit, the register block, the
meters and the edit engines meet, and not from a region boundary of the
floorplan. Four placements are too few to make the 100 of p99 a rule.

## Run 3: commit c1669cd, four seeds in the release run

The cell writer now decodes both candidates for its head slot ahead of the
pop, so the pop only selects between two one-hot words. The next-state
function is unchanged, which a SAT miter of the old and new head-slot logic
showed, and it takes one LUT level off the request-flag path on which seed 3
missed in run 2. Synthesis gives 48,358 LUT4 (+34), 3,796 CCU2C (-8), and
the same FF, DPR16X4 and DP16KD counts. The floorplan and the nextpnr options
are those of run 2. The seeds ran as the `pnr-seeds` step of `make release`
on a clean clone (`runs/release4.0.md`), with the other release steps
sharing the machine (load average 9 to 35).

| Seed | Router1 | `core_clk` | `tx_clk` | `reg_clk` | slowest `rgmii_rxc` | Hold | Outcome |
|---|---|---|---|---|---|---|---|
| 1 | 1,977 s | 98.79 MHz | 133.71 | 136.41 | 146.95 | 0.094 ns | met |
| 2 | 1,619 s | 100.00 MHz | 146.09 | 139.61 | 134.41 | 0.094 ns | met |
| 3 | 2,660 s | 100.55 MHz | 142.71 | 129.58 | 151.08 | 0.014 ns | met |
| 4 | 2,824 s | 93.99 MHz | 132.77 | 130.65 | 132.59 | 0.017 ns | met |

    committed seed 1: met; other seeds met: [2, 3, 4]

Every seed passed the crossing check (36 clock pairs), the hold check and
the receive-delay check (40 pins at DEL_VALUE 39). The cell writer's request
path is no longer among the worst endpoints. Seed 4 meets `core_clk` by
0.03 ns on the trap stage's block flag into its FIFO:

```
seed 1   1  10.122   9    8  g_insert[1].insert.rst -> writer.entry_marker[0]
seed 2   1  10.000   6    2  core_registers.sweep_k -> core_registers.count_ram.0.0_DOB10
seed 3   1   9.945   8  238  local_unit.host_valid -> core_registers.tbl_data
seed 4   1  10.639   5   24  trap.o_block -> trap.fifo (memory)
seed 4   2  10.459   5  860  trap.o_block -> meters.held_commit
```

Seeds 1 and 2, which did not route in runs 1 and 2, routed in 33 and 27
minutes. The netlist differs from that of run 2 only in the cell writer's
head-slot logic, so the change did not remove the congestion described
above. It gave router1 placements that it could resolve. Before routing, the
RUDY map of the new seed 1 showed p99 99.7 and p100 157.4, and of seed 2 94.0
and 135.5. At 77 % of the logic cells, routability still turns on small
changes to the netlist, and the README lists this as a known issue.

![placement of seed 1](release4.0-placement.png)
