# Four-state run of the top level in Icarus

## 1 Run

The run is described in the following table.

| Item | Value |
|---|---|
| Design | commit d6b5143, `rtl/` unchanged from it |
| Command | `make fourstate` (`make -C tb/fourstate test`) |
| Sources | `flow/rtl_files.sh`, `rtl/mac/sim/ecp5_io_models.sv`, `tb/sim/ehxplll_model.sv` (event-driven form), `tb/fourstate/tb_switch_top_ivl.sv` |
| Simulator | Icarus Verilog 13.0, `iverilog -g2012 -DSYNTHESIS` |
| Result | failed, the top level does not compile |

The release requirement (no unknown control output after reset in a short
four-state run) is not met, because the RTL cannot be compiled by Icarus 13.
The run ends as follows:

```
../../rtl/reader/reader_walker.sv:184: error: Syntax error in continuous assignment
FAIL compile, 10 errors in ../../build/fourstate/top/compile.log
0 passed, 1 failed
make: *** [Makefile:48: fourstate] Error 2
```

`SYNTHESIS` is defined only to hide the six concurrent assertions of
`admission`, `edit_engine` and `egress_queues`. Icarus cannot parse the
implication of `retire_held` (`admission.sv` line 334) even with
`-gno-assertions`, so these assertions are not part of the run.

## 2 Cause

Icarus 13 has no parser rule for a struct assignment pattern with member
names. The ten such patterns are listed in the following table.

| File | Lines | Target type |
|---|---|---|
| `rtl/core/cell_manager.sv` | 479 | `ft_word_t` |
| `rtl/core/cell_manager.sv` | 555, 571 | `chain_free_t` |
| `rtl/core/cell_writer.sv` | 508 | frame memory entry |
| `rtl/reader/packer.sv` | 80, 84 | header and payload queue entries |
| `rtl/reader/packer.sv` | 294 | `tx_word_t` |
| `rtl/reader/reader.sv` | 335, 342 | `pk_beat_t` |
| `rtl/reader/reader_walker.sv` | 184 | `retire_t` |

A positional pattern in field order (for example
`'{s2_op.head, s2_new.tail, s2_op.ncells}`) parses and is sized per field in
Icarus 13. `make -C tb/fourstate elab-errors` writes such a copy of the RTL to
`build/fourstate/positional` with `tb/fourstate/positional.py` and compiles it.
Elaboration then stops with an internal assertion of Icarus at the first of
the errors below. With that line also rewritten by hand in the copy,
elaboration went on and stopped at a second assertion in
`cell_writer.sv` line 426 (`elab_expr.cc:2677`), so the list is not complete.

| File and line | Construct that Icarus 13 rejects |
|---|---|
| `edit_engine.sv` 108, 353 | variable index into a packed array member of a struct (`incoming.ip[11 - i]`, `c_fields.ip[i]`) |
| `edit_engine.sv` 496 | loop variable in a constant context inside a concatenation |
| `egress_queues.sv` 63, 139, 143, 144 | variable index into a two-dimensional packed array (`grant_after[last][p]`, `top_pick[enq_port][...]`) |
| `packer.sv` 164 | enum assigned from a `?:` of two enum constants, needs a cast |
| `cell_writer.sv` 351 to 386 | member assignment to an element of an array of structs (`cand[p].valid`) and package enum constants inside the generate block (`END_ABORT` not bound) |
| `cell_writer.sv` 426 | comparison of `cand[p].reason` with an enum constant, Icarus aborts |

These are RTL changes in six files, not a small one. Row F6 of the design
review (no initial value in the flow table and rule RAMs) could not be
checked, because elaboration never completes.

## 3 Testbench

The testbench drives `clk_ref` at 25 MHz, every `rgmii_rxc` at 125 MHz with
its own phase, `rgmii_rx_ctl` and `rgmii_rxd` low, `rst_n` low for 1 us,
`phy_int_n` high and SPI idle, with pull-ups on both MDIO lines. The check
window opens 2 us after `rst_n` rises (PLL lock at 50 reference edges, then
the reset synchronizers) and lasts 50 us. Every output and inout is sampled
10 ps after each edge of `clk_ref`, `rgmii_rxc` and `rgmii_txc`, and on a 1 ns
grid for the `core_clk` and `reg_clk` edges that have no pin. X or Z fails,
except `spi_miso`, which must be Z while `spi_cs_n` is high and known while it
is low. One read of DEVICE_ID at 12.5 MHz is made 10 us into the window. The
run has 13 checks: eleven signal groups, `rgmii_txc` running, and DEVICE_ID
equal to 0x4A455453. A run past 200 us of simulated time or `WALL` seconds
(900 by default) fails, as does a missing closing line.

## 4 Self-check

`make -C tb/fourstate selftest` runs the testbench on
`tb/fourstate/standin_top.sv`, which is `switch_top` with the real
`clock_reset`, PLL model, eight `mac_port` instances and host units and with
the core tied off. It then runs a copy of `reg_bus` whose interrupt enables
have no reset value. The results are given in the following table.

| Design | Result | Expected |
|---|---|---|
| stand-in | 13 passed, 0 failed | pass |
| stand-in, unreset interrupt enables | 12 passed, 1 failed (`irq_n` unknown in 162,500 of 162,500 samples) | fail |
| stand-in, `WALL=2` | 0 passed, 1 failed (wall-clock limit) | fail |
| selftest target | 2 passed, 0 failed | pass |

## 5 Not checked

- The whole top level, since it does not compile (section 2).
- The concurrent assertions, which are hidden by `SYNTHESIS`.
- Traffic, MDIO replies from a PHY and any register other than DEVICE_ID. The
  window covers idle ports only, and MDIO reads see the pull-up.
- Outputs during reset and before PLL lock, and glitches shorter than 1 ns
  between two samples.

## 6 Netlist run

Because the RTL does not compile, the same testbench was run on the
synthesized netlist, which is plain Verilog. The run is described in the
following table.

| Item | Value |
|---|---|
| Design | `build/netlist/switch_top_sim.v` as written by `flow/netlist_sim.tcl` from `build/synth/switch_top.json` (75,459 cells), checkout at commit de7eccf |
| Command | `make -C tb/fourstate netlist` (`NET_SPAN=20000`, `NET_WALL=1020` by default) |
| Cell models | `tb/top/dp16kd_model.sv`, `tb/fourstate/trellis_ff_ivl.sv`, `rtl/mac/sim/ecp5_io_models.sv`, `tb/sim/ehxplll_model.sv` (event-driven form), other cells from the Yosys `cells_sim.v` of the installation |
| Simulator | Icarus Verilog 13.0, `iverilog -g2012 -DSYNTHESIS -DNO_INCLUDES` |
| Check window | 3 us to 23 us (20 us) by default, and 3 us to 53 us with `NET_SPAN=50000`, the window of the RTL form |
| Result | 13 passed, 0 failed in both windows (428 s and 756 s of wall time) |

The `test` target still runs the RTL and fails as listed in section 1. The
netlist run is a separate target and does not replace it.

Three copies are generated in `build/fourstate/cells` at build time, and none
is kept in the repository:

- `cells_sim.v` of the installation without its empty DP16KD black box, since
  Icarus reports a second declaration of a module as an error.
- `common_sim.vh` without TRELLIS_FF. The library flop starts at its set or
  reset value, as the device does after configuration, which would hide every
  flop without a reset. `trellis_ff_ivl.sv` models the same modes with `Q`
  starting at X.
- `tb/top/dp16kd_model.sv` with its table of initial-value lines turned into a
  function by `tb/fourstate/dp16kd_ivl.py`, because Icarus 13 does not support
  unpacked array parameters.

The block RAM and distributed RAM contents and the block RAM output latches
still start at their configured values, as in the device.

### 6.1 Speed

The first attempt used the library TRELLIS_FF. Icarus spent more than 11 min
in `PGenerate::elaborate_sig` (99% of the samples of `perf`) and was stopped,
because the three generate blocks of that model are elaborated in time that
grows with the square of the 34,560 instances. Without generate blocks the
netlist compiles in about 1 min. The speed measured from the progress lines is
given in the following table.

| Step | Wall time |
|---|---|
| Compile (`iverilog`, 245 MB of `sim.vvp`) | 44 s to 63 s |
| Load and 0 us to 2 us | about 60 s |
| Each further microsecond, idle ports and SPI read | 9 s to 15 s |
| Whole run, 23 us simulated | 428 s |
| Whole run, 53 us simulated, one other run beside it | 756 s |

In the first run the microsecond from 2 us to 3 us took 113 s. Two later runs
took 10 s to 12 s for it, so the delay is taken to be load from other jobs on
the machine and not the design.

The run ended as follows:

```
11:47:06 check window opens at 3000.00 ns
11:49:42 DEVICE_ID read 0x4a455453
11:50:31 13 passed, 0 failed
13 passed, 0 failed
wall time 428 s, compile 63 s
```

### 6.2 Self-check

`make -C tb/fourstate netlist-selftest` runs a copy of the netlist in which the
LUT that drives `irq_n` is disconnected and `irq_n` is assigned `1'bx`, with a
16 us window. The results are given in the following table.

| Design | Result | Expected |
|---|---|---|
| netlist | 13 passed, 0 failed | pass |
| netlist, `irq_n` tied to X | 12 passed, 1 failed (`irq_n` unknown in 52,000 of 52,000 samples) | fail |
| selftest target | 1 passed, 0 failed | pass |

### 6.3 Not checked

- The RTL itself, and any X that synthesis removed or introduced. The netlist
  is taken before nextpnr, so packing and routing are not covered.
- The RAM contents at start-up, which keep their configured values.
- Every limit of section 5 also applies here.

## 7 Netlist label run, release 2.1

`make -C tb/fourstate netlist` runs the idle window and, beside it, the label
run of `runs/fourstate-rtl.md` section 7 on the synthesized netlist, with its
own limit of 5,400 s. In the release run of b1bc3dc the idle run passed 13
checks and the label run 21, both label copies equal to the expected bytes,
in 1,993 s (`runs/release2.1.md`).
