# Smoke test of the synthesized netlist

## 1 Run

The mapped design that `make synth` writes (`synth_ecp5 -nowidelut`) is turned
back into a Verilog netlist by Yosys and simulated in the top-level Verilator
testbench in place of `rtl/`. The pins, the stimulus and the comparison with the
reference model are those of the RTL runs. The run is described in the following
table.

| Item | Value |
|---|---|
| Design | commit f8dcf71, `rtl/` unchanged from it; `build/synth/switch_top.json` reported up to date by its content stamp |
| Command | `make netlist-smoke` |
| Netlist | `flow/netlist_sim.tcl`: `read_json`, `hierarchy -top switch_top`, `techmap -map +/simcells.v` on the three `$_TBUF_` cells, `write_verilog -noattr` (46 MB, 75,459 cells) |
| Simulator | Verilator 5.046, `tb/top/run_case.py --netlist build/netlist/switch_top_sim.v` |
| Cases | `flood_edits`, `unicast_pairs` |
| Result | both passed |
| Wall time | 5 min 15 s with the simulator already built; the build alone takes 7 min 21 s |

The two cases passed against the model:

```
PASS flood_edits (120.2 s; simulated 1647.8 us in 119.11 s wall: 13.8 us/s, 3995798 evals, 35 egress frames, 124 MDIO frames)
PASS unicast_pairs (182.6 s; simulated 2670.9 us in 181.54 s wall: 14.7 us/s, 6476811 evals, 56 egress frames, 202 MDIO frames)
```

## 2 Cell models

The netlist holds the cells in the following table. The library models are read
at build time from `$(yosys-config --datdir)/ecp5/cells_sim.v` and its include
files, and nothing of the installation is copied into the repository.

| Cell | Count | Model |
|---|---|---|
| LUT4 | 36,690 | Yosys `cells_sim.v` |
| TRELLIS_FF | 34,560 | Yosys `cells_sim.v` |
| CCU2C | 3,207 | Yosys `cells_sim.v` |
| TRELLIS_DPR16X4 | 781 | Yosys `cells_sim.v` |
| DP16KD | 129 | `tb/top/dp16kd_model.sv` |
| IDDRX1F, ODDRX1F | 40, 48 | `rtl/mac/sim/ecp5_io_models.sv`, as in the RTL runs |
| EHXPLLL | 1 | `tb/sim/ehxplll_model.sv`, as in the RTL runs |
| `$_TBUF_` | 3 | expanded by Yosys into `assign ... ? ... : 1'bz` |

The `cells_sim.v` of Yosys 0.69 declares DP16KD as an empty black box, so it
cannot simulate the block RAMs. `tb/top/dp16kd_model.sv` was written for this run
from the mapping rules in `lattice/brams_map_16kd.v` of the same installation.
It covers the two configurations that the netlist uses (56 cells 36 bits wide
with a byte-enabled write on port A and a read on port B, 73 cells 9 bits wide
in read-before-write mode) and also 18-bit ports and initial values. Any other
width, an output register or a chip-select decode stops the simulation at time
zero. The model is read ahead of `cells_sim.v`, Verilator keeps the first
declaration, and `-Wno-MODDUP` silences the duplicate.

The netlist build adds `--no-timing`, `-Wno-MODDUP` and `-I` on the library
folder to the RTL flags. Verilator reports ten SPECIFYIGN warnings for the delay
paths of the library and one INITIALDLY for the initial loop of
TRELLIS_RAM16X2, none of which changes the zero-delay behavior. The 128 MB of C++
is compiled on four jobs at `-O1` (`-O0` for the start-up code). A first attempt
with the RTL settings (two jobs, `-O2`) had compiled none of the design files
after 3 min of compiling and was stopped.

## 3 Speed

The netlist runs about fourteen times slower than the RTL, as the following
table shows. The RTL figures are those of the short suite at the same commit.

| Case | Simulated | Netlist | RTL |
|---|---|---|---|
| `flood_edits` | 1,647.8 µs | 13.8 µs/s | 213.1 µs/s |
| `unicast_pairs` | 2,670.9 µs | 14.7 µs/s | 195.7 µs/s |

The short tag (28 cases, about 90 ms simulated) would therefore take about
1 h 50 min of one core, and the long cases were not tried.

## 4 Failure checks

The target stops at the first failing step, because every recipe line is a
command whose exit status make tests. The case runner returns 1 on a build
error, a simulation error or timeout, a missing `done` line and a compare
mismatch. Two bad inputs were tried. The first names a netlist that does not
exist:

```
$ tb/top/run_case.py --netlist build/netlist/scratch/none.v --name missing_netlist tests/cases/flood_edits.json
FAIL missing_netlist: build: missing sources: /var/cache/joinville-etm/build/netlist/scratch/none.v
```

In the second, one LUT of the port 3 transmit path in a copy of the netlist had
its lower eight INIT bits inverted (16'h0f8f to 16'h0f70, the LUT that drives
`g_port[3].port.u_tx_mac.tx_data[0]`). The simulator was rebuilt from that copy
(9 min 17 s with the run) and the case failed:

```
$ tb/top/run_case.py --netlist build/netlist/scratch/switch_top_fault.v --name fault_flood_edits tests/cases/flood_edits.json
FAIL fault_flood_edits: simulation exit 1: error port 3: egress frame at 619957 ns without a 7-byte preamble and SFD (116 bytes: 54545454545454d4fefefefe...) (at 620885 ns)
```

The fault was caught by the pin model before the compare with the model was
reached. A subtler fault that only the byte compare would see was not tried. The
simulator in `build/netlist/obj_dir` is the one of the faulty copy after this
check, so the next `make netlist-smoke` rebuilds it from its content key.

## 5 Not checked

- Timing. The run is zero-delay and the specify blocks of the library are
  ignored, so it says nothing about setup, hold or the clock crossings.
- The routed design. The netlist is taken before nextpnr, so packing and
  routing are not covered.
- The vendor behavior of the I/O cells, the PLL and the block RAMs. They use the
  project's own models, and the DP16KD model returns the old word when one port
  reads the address that the other writes on the same edge, a collision that the
  silicon leaves undefined.
- Four-state behavior. Verilator is two-state, and each TRELLIS_FF starts at its
  reset value.
- The other 26 short cases and all long cases.

## 6 Label cases, release 2.1

From release 2.1 `make netlist-smoke` also runs `label_push_matrix` (every H'
from 14 to 46) and `label_netlist_matrix` (H' = 46 on every copy, the last
byte in every lane and beat for each port and original header length). In
the release run of b1bc3dc all four cases passed against the model:

```
PASS flood_edits (774.7 s; simulated 1690.3 us in 130.42 s wall: 13.0 us/s, 4099003 evals, 35 egress frames, 126 MDIO frames)
PASS unicast_pairs (210.7 s; simulated 2713.4 us in 209.78 s wall: 12.9 us/s, 6580019 evals, 56 egress frames, 204 MDIO frames)
PASS label_push_matrix (229.6 s; simulated 3100.1 us in 228.25 s wall: 13.6 us/s, 7517620 evals, 672 egress frames, 234 MDIO frames)
PASS label_netlist_matrix (171.4 s; simulated 2319.2 us in 170.15 s wall: 13.6 us/s, 5624085 evals, 672 egress frames, 174 MDIO frames)
```

The first case's time includes the build of the netlist simulator.
