# joinville-etm

Data plane of an eight-port gigabit access switch for carrier demarcation, on a
Lattice ECP5 LFE5U-85F-8BG756. Eight RGMII ports at 2.5 V, a host on SPI, and a
central payload store in which every received frame is kept once as a chain of
64-byte SECDED cells. Every queued copy gets its own headroom cell holding its
edited header, and a reader per port splices headroom and payload into its MAC.

## Layout

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, frame path, sizes and margins, memories, errors, resets, crossings, timing budgets |
| `doc/interface.rst` | pins, SPI transfers, register map, tables, counters, concurrent requests |
| `doc/pins.rst` | ball and bank plan, generated from the package database |
| `doc/units.rst` | unit boundaries and internal formats |
| `doc/cell_protocol.rst` | the cell ownership protocol and its model checks |
| `doc/design_review.rst` | review table: failing case, severity, fix, covering test |
| `doc/test_plan.rst` | each required test and the case that covers it |
| `rtl/` | SystemVerilog of the whole design, `rtl/top/switch.lpf` constraints |
| `model/` | bit-exact Python reference model, stimulus compiler, comparator, unit tests |
| `murphi/` | Murphi models of the cell ownership protocol (`make model`) |
| `tb/unit/` | unit testbenches; `tb/top/` the top-level Verilator testbench |
| `tests/cases/` | top-level test cases |
| `flow/` | synthesis, place-and-route, floorplan, pin, fault and report scripts |
| `runs/` | records of runs that decided something |

## Running

The test command is

    make test

It runs in parallel: lint (Verilator and slang), the pin check, every unit
testbench, the model's unit tests, the short top-level cases against the
reference model, the planted faults, and synthesis, place and route and
`ecppack`. It prints one line per check and a final `N passed, M failed`.
`.ci/run` installs what it needs and calls it. Other targets:

| Target | Function |
|---|---|
| `make synth` | Yosys `synth_ecp5` of the whole design |
| `make pnr SEED=n` | nextpnr-ecp5 sign-off run on one seed, every clock required, no allow-fail option |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make sim-long` | full-length top-level runs |
| `make model` | Murphi model checks (needs `rumur`, outside CI) |

Tools: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, Python 3.11 with pytest, rumur. Every build stage is redone when the
content of its inputs changes, so a clean checkout rebuilds every result with
`make test`, `make pnr-seeds`, `make sim-long` and `make model`.

## Status

Figures below come from the runs recorded in `runs/`; the RTL they were made
from is that of commit 49b1cbd, which is unchanged up to the commit of this
README except where a line says otherwise.

| Item | State | Figure and record |
|---|---|---|
| Whole data path at full size | built | every unit of `doc/units.rst`; 36,690 LUT4, 3,207 CCU2C, 781 DPR16X4, 34,560 FF, 129 DP16KD after synthesis (`runs/pnr-closure.md`) |
| Place and route, committed seed 1 | met | `core_clk` 102.73 MHz (93.75 required), `tx_clk` 152.65, `reg_clk` 141.94, slowest `rgmii_rxc` 157.95 MHz (`runs/pnr-closure.md`) |
| Place and route, seeds 2 to 4 | met | `core_clk` 98.29, 99.86 and 101.09 MHz, every other clock met; seed 2 routed in 54 minutes (`runs/pnr-seeds.md`) |
| Clock crossings | bounded | 36 clock pairs, each worst routed path shorter than a period of the receiving clock (`flow/check_crossings.py`) |
| Pins | checked | 133 balls against the bank plan and the package database (`flow/check_pins.py`) |
| Top-level cases, short | pass | 28 of 28 against the reference model, drifting receive clocks, real pins |
| Line coverage of the RTL | met | 96.99 % of counted lines over every top-level case, 90 % required (`runs/coverage.md`) |
| Top-level cases, long | pass | 6 of 6, among them the full-length runs, on the design that meets timing |
| Line rate | met | 64-byte and 1,526-byte frames back to back on all eight ports, no frame lost, 99.97 % of line rate or better per port (`runs/full-length.md`) |
| Unit testbenches | pass | mac, core, fwd, reader, packer (64 x 64 offsets), host |
| Model unit tests | pass | 295 (checksum for every TTL, every tag operation, layouts, splice) |
| Protocol models | pass | `make model`: message and pipeline models, append queue; bad variants each give their counterexample (`runs/model-check.md`) |
| Planted faults | caught | 3 of 3 (one constraint, two RTL lines; `flow/faults.tsv`) |
| Bitstream | packs | `ecppack` in CI |
| CI | passes | `.ci/run` on a clean clone: 12 checks, about 30 minutes |
| Four-state run, synthesized netlist | pass | Icarus 13, every output known for 50 us after reset, DEVICE_ID read at 12.5 MHz (`runs/fourstate.md`) |
| Four-state run, RTL | **missed** | Icarus 13 cannot compile the RTL (`runs/fourstate.md`) |
| Netlist smoke test | pass | `flood_edits` and `unicast_pairs` on the synthesized netlist against the reference model, 14 us/s (`runs/netlist-smoke.md`) |

## Known issues

- RGMII receive capture is not budgeted from data-sheet figures. RXC reaches
  the IDDRX1F cells through the primary clock network, whose insertion delay
  is not in any stored document and is not modelled by nextpnr (it reports it
  as zero); with the assumed figures of `doc/specification.rst` section 10 the
  capture can fail hold by about 2.3 ns, and no DELAYG is placed on the data.
  nextpnr ignores the DELAYG mode that would match the clock tree.
- Hold time is not checked: nextpnr-ecp5 0.11.1 reports no hold analysis.
- The SPI MISO setup margin at 12.5 MHz is 2 ns and rests on assumed figures.
- CI takes about 30 minutes against the 20 aimed at, because packing the
  bitstream needs a full place and route (25 minutes). The CI pack check runs
  nextpnr with `--timing-allow-fail`, since its purpose is the bitstream; the
  timing sign-off is `make pnr`, which has no such option.
- A floorplan with a region per side was tried and abandoned (the static
  placer did not finish legalising it, the heap placer failed on a carry
  chain), so the packers spread across the die.
- TX_FRAMES counts copies handed whole to the TX FIFO. Frames still in the TX
  FIFO when its port goes down are lost and stay counted in TX_FRAMES.
- The retire hold that keeps the append queue from overflowing is shown by the
  protocol model only; no simulation reaches its threshold.
- A second uncorrectable read of a frame-table word that was already given up
  would count the frame's cells lost twice.
- The protocol models are cut down to stay under five minutes: at most two
  copies a frame and five cells in the pipeline model; SECDED, list
  retirement and core reset are outside them (`doc/cell_protocol.rst`).
- Each reset alone with an access right after it is shown at top level only
  within one SPI transfer of the reset; the first-cycle access is covered by
  the host and packer unit tests.
- The drift limit (25 kB/s of backlog at 200 ppm) is derived, not run.
- The flow table and rule RAMs have no initial value in simulation, so a
  four-state run would see unknowns on unwritten entries; the device starts
  with zeros.
- The four-state Icarus run of the RTL of the whole top level does not
  compile: Icarus 13 cannot parse named struct assignment patterns and
  crashes on several packed-array indexings (`runs/fourstate.md`). The
  four-state run passes on the synthesized netlist instead, where RAM
  contents start at their configured values, so review row F6 (unknown table
  contents in simulation) stays untested.
- Line coverage counts statements and branches only (Verilator), not
  continuous assignments; `unicast_pairs` alone reaches 91.5 %.
- The netlist smoke test uses a block RAM model of the project's own, because
  the Yosys cell library declares DP16KD without a behaviour; it runs two
  cases, at 14 us of simulated time a second.
- The coverage figure was measured on a copy of the working tree whose RTL and
  cases equal commit 2325907; the testbench scripts then carried the netlist
  option added right after.
- Not started: the MPLS upgrade image and the multi-boot flash image.
