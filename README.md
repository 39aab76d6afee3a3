# joinville-etm

Data plane of an eight-port gigabit access switch for carrier demarcation, on a
Lattice ECP5 LFE5U-85F-8BG756. Eight RGMII ports at 2.5 V, a host on SPI, and a
central payload store in which every received frame is kept once as a chain of
64-byte SECDED cells. Every queued copy gets its own headroom cell holding its
edited header, and a reader per port splices headroom and payload into its MAC.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface and register map, pins, unit interfaces, review table |
| `rtl/` | SystemVerilog of the whole design, `rtl/top/switch.lpf` constraints |
| `model/` | bit-exact Python reference model, stimulus compiler, comparator |
| `murphi/` | Murphi models of the cell ownership protocol (`make model`) |
| `tb/` | unit testbenches and the top-level Verilator testbench |
| `tests/cases/` | top-level test cases |
| `flow/` | synthesis, place-and-route and report scripts |
| `runs/` | records of runs that decided something |

## Running

The test command is

    make test

It lints, runs the unit testbenches, the model's unit tests and the short
top-level cases, synthesizes the whole design, places and routes it and packs
the bitstream. `.ci/run` installs what it needs and calls it. Other targets:

| Target | Function |
|---|---|
| `make synth` | Yosys `synth_ecp5` of the whole design |
| `make pnr SEED=n` | nextpnr-ecp5 sign-off run on one seed, every clock required |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make sim-long` | full-length top-level runs |
| `make model` | Murphi model checks (needs `rumur`, outside CI) |

Tools: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, Python 3.11 with pytest, rumur.

## Status

The status is being established; see the known issues below.

## Known issues

- The design is being brought up; nothing is signed off yet.
