# Four-state run of the elaborated RTL

## 1 Run

Icarus 13 cannot compile the RTL itself (`runs/fourstate.md`), so Yosys
elaborates it into plain Verilog first, without synthesis, and the four-state
testbench runs on that. Every memory stays an array with no initial value
unless the RTL gives one, so the flow table and the rule RAMs start unknown in
the simulation. The run is described in the following table.

| Item | Value |
|---|---|
| Design | commit 0d5b05a (exported with `git archive`), then d6bfde7, which differs from it only by the cleared tables |
| Command | `make -C tb/fourstate rtl`, with `RTL_ROOT=<exported tree>` for 0d5b05a |
| Elaboration | `flow/elab_rtl.tcl`, Yosys 0.69 with its built-in `read_slang`, 32,775 cells, 113 memories |
| Models | `rtl/mac/sim/ecp5_io_models.sv`, `tb/sim/ehxplll_model.sv` |
| Simulator | Icarus Verilog 13.0, `iverilog -g2012 -DSYNTHESIS` |
| Result | 0d5b05a passes the idle run and fails both frame runs, d6bfde7 passes all three |
| Wall time | 15 s elaboration, 7 s compile, 80 s for the idle run, 3 min for each frame run |

The elaboration runs `read_slang --keep-hierarchy`, `proc -noopt -norom`,
`memory -nomap -norom`, `bwmuxmap` (Icarus has no `$bwmux` model),
`opt_clean` and `check -assert`, and writes the design with
`write_verilog -noattr`. In commit 0d5b05a the only memory with an initial
value is `ttl_edit` of `admission`, which the RTL clears in an initial block.
Before a run, `tb/fourstate/elab_inits.py` checks that the tables are there
as memories and that every memory of the written Verilog has an initial value
exactly where the RTL gives one:

```
table_even   classifier     no initial value, as in the RTL
table_odd    classifier     no initial value, as in the RTL
rule_ram     edit_engine    no initial value, as in the RTL
rule_ram     edit_engine    no initial value, as in the RTL
113 memories, 0 errors
```

Once the RTL clears the tables, the same check reports them with an initial
value as in the RTL and passes.

A flat design (the default of `read_slang`) also compiles, but Icarus took
3 min in code generation, 99% of it in a linear search of the one scope of
about 90,000 nets. With the hierarchy kept, compilation takes 7 s.

## 2 Testbench

The idle run is the one of `runs/fourstate.md`, with the same eleven signal
groups (every output and inout pin) and the same window of 50 us. Two frame
runs were added, because an idle switch never reads its tables. The option
`+frame=unicast` or `+frame=broadcast` adds the following:

- A clause 22 PHY on each MDIO bus that answers every read, BMSR with the link
  up and other registers with 0, so all ports come up (at 108 us).
- One 64-byte frame into port 0, to 02:00:00:00:00:01 or to the broadcast
  address, with a valid FCS.
- A read of FREE_COUNT before the frame and 10 us after it.
- Two more checks: the frame leaves on each of the seven other ports and on
  no other, and FREE_COUNT returns to its value before the frame. A switch
  that has not been set up floods every frame unchanged (specification,
  section 5.1).

The check window then ends 20 us after the frame starts. Every run writes the
value of every DUT signal at the end of the window to `snapshot.vcd`, and
`tb/fourstate/xsnapshot.py` lists the unknown ones.

## 3 Results

The results with the tables as commit 0d5b05a leaves them, with the four
tables cleared in a copy of its written Verilog (`make -C tb/fourstate
rtl-zero-tables`), and with the tables cleared in the RTL (commit d6bfde7) are
given in the following table.

| Run | 0d5b05a | 0d5b05a, copy with cleared tables | d6bfde7 |
|---|---|---|---|
| idle | 13 passed, 0 failed | 13 passed, 0 failed | 13 passed, 0 failed |
| unicast frame | 12 passed, 3 failed | 15 passed, 0 failed | 15 passed, 0 failed |
| broadcast frame | 13 passed, 2 failed | 15 passed, 0 failed | 15 passed, 0 failed |

The unicast run is the one in which an unknown reaches a pin:

```
every port up at 107740.00 ns
FREE_COUNT 0x03ff03ff, unicast frame on port 0
FAIL 126380.01 ns: spi_miso driven unknown (txd 00000000 tx_ctl 00000000 txc 00000000 miso x mdio 11)
FREE_COUNT 0x0xxx0xxx after the frame
FAIL 133482.00 ns: spi_miso driven known after reset (6240 of 424068 samples unknown)
FAIL 133482.00 ns: frame flooded to the seven other ports (0 egress frames)
FAIL 133482.00 ns: FREE_COUNT back to 0x03ff03ff (0x0xxx0xxx)
12 passed, 3 failed
```

The broadcast run keeps every pin known, but the frame is lost and one payload
cell is never returned:

```
FREE_COUNT 0x03ff03fe after the frame
FAIL 133482.00 ns: frame flooded to the seven other ports (0 egress frames)
FAIL 133482.00 ns: FREE_COUNT back to 0x03ff03ff (0x03ff03fe)
13 passed, 2 failed
```

With the tables cleared, in the copy or in the RTL, each frame leaves once on
ports 1 to 7 and FREE_COUNT returns to 0x03FF03FF. At the end of the window
of the 0d5b05a runs, `xsnapshot.py` lists 864 unknown signals after the
unicast frame and 1,305 after the broadcast frame, against 381 for either
frame in the copy with cleared tables and 1,087 for the idle run, most of them
data registers that are not reset. The other memories that
start unknown (payload store, link and frame tables, headroom store and free
list, queue RAMs, MAC FIFOs, counters) made neither frame run fail.

## 4 Cause

Both failures are review row F6. The unknown entries reach the design by the
paths in the following table, with the line numbers of commit 0d5b05a.

| Table | Path of the unknown |
|---|---|
| Flow table (`table_even`, `table_odd` in `rtl/fwd/classifier.sv`) | `a_hit0`, `a_hit1`, `b_hit2`, `b_hit3` (lines 335 to 377) and so `hit` (line 423) are unknown, so `rsp.mask`, `rsp.group` and `rsp.flood` are too (lines 445 to 448). In `admission` the `S_DISPATCH` choice on `admit_q` makes `state` unknown for one cycle, and with it `ftc_valid` and `free_valid`. No copy is made, the free-list counts of `cell_manager` stay unknown, and FREE_COUNT carries them to `spi_miso`. |
| Rule RAMs (`rule_ram` in `rtl/fwd/edit_engine.sv`) | A multicast frame skips the lookup, so its copies are made, but `b_rule` (line 227) gives unknown pop and push counts, so `c_hlen_new` (line 308) and the descriptor field `hlen_new` are unknown. In `reader_walker` the header offset (`hdr_offset`, line 127) and with it the header and payload requests become unknown, so the packers never start and no copy returns its reference to the payload cell. |

The fix is the one that F6 gives: an initial block that clears `table_even`
and `table_odd` in `classifier.sv` and `rule_ram` in `edit_engine.sv`, as
`admission.sv` does for `ttl_edit`. An all-zero flow entry is invalid and an
all-zero rule makes no edit. Block RAM starts at zero after configuration and
an all-zero initial value gives the same DP16KD contents, so the device is
unchanged. A reset clear is not wanted, because both tables are kept through a
core reset. The `rtl-zero-tables` target applies this change to a copy of the
written Verilog, and commit d6bfde7 has it in the RTL. Both pass.

## 5 Self-check

`make -C tb/fourstate rtl-selftest` runs the idle case on a copy of the written
Verilog whose `irq_n` is assigned `1'bx`, with a 16 us window, and runs the
initial-value check on a copy in which `next_ram` of both `egress_queues`
instances is cleared. The results are given in the following table.

| Input | Result | Expected |
|---|---|---|
| `irq_n` tied to X | 12 passed, 1 failed (`irq_n` unknown in 52,000 of 52,000 samples) | fail |
| `next_ram` cleared | `next_ram egress_queues initial value, unlike the RTL`, 2 errors | fail |
| selftest target | 2 passed, 0 failed | pass |
| idle run, `WALL=2` | compile stopped by the wall-clock limit, 0 passed, 1 failed | fail |
| `FRAMES` empty | 0 passed, 0 failed, nonzero exit | fail |

The self-check gives the same results on commit d6bfde7, where the check
reports the tables with an initial value as in the RTL. The stand-in
self-check (`make -C tb/fourstate selftest`) still gives 2 passed, 0 failed
with the changed testbench.

## 6 Not checked

- The written Verilog is not the RTL in every four-state detail. `proc` turns
  `if` and `case` into multiplexers, which pass an unknown select on as an
  unknown, where an event-driven simulator of the RTL takes the `else`
  branch. Flop enables keep the RTL form. `admission` in the unicast run is
  one place where the two differ.
- `--keep-hierarchy` is marked experimental in `read_slang`.
- The concurrent assertions, hidden by `SYNTHESIS`.
- One frame size, one ingress port, no VLAN tags and no IPv4, and the egress
  bytes are counted as frames but not compared.
- The netlist run (`make -C tb/fourstate netlist`) was not repeated with the
  changed testbench. Without `+frame` the added PHY model drives nothing.
- The limits of `runs/fourstate.md` section 5 apply to the idle run.

## 7 Label frame, release 2.1

From release 2.1 the testbench also has a `label` run (`+frame=label`): it
reads FEATURES, writes a flow entry with three labels and two rules over SPI,
each write polled for BUSY and ERROR, sends a 100-byte double-tagged IPv4
frame on port 0 and compares every byte of the two label copies on ports 1
and 5, preamble to FCS (46-byte header, 0x8847 with the frame's TTL and
0x8848 with the flow's). The expected bytes equal the reference model's. The
FREE_COUNT check now compares the sum of the two free lists, because a freed
chain goes to the shorter list and a two-cell frame moves a cell between
them (0x03ff03ff becomes 0x03fe0400). `rtl-selftest` adds a run with one
label bit inverted in the table, which must fail both copies at byte 40. In
the release run of b1bc3dc the four runs passed with 13, 15, 15 and 21
checks (`runs/release2.1.md`).
