# First full-size place and route

## Run

| Item | Value |
|---|---|
| Design | RTL of commit 639e65d, whole data path at full size |
| Command | `make synth` then `make pnr SEED=1` |
| Tools | Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--placer static`, seed 1) |
| Device | LFE5U-85F-8BG756 (`--85k --package CABGA756 --speed 8`) |
| Constraints | `rtl/top/switch.lpf`, no allow-fail or allow-unconstrained option |
| Wall time | synthesis 5.5 min, place 9 min, route 12 min |
| Result | **failed**: `core_clk` at 77.3 MHz against 93.75 MHz; every other clock met |

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 51,594 | 83,640 |
| TRELLIS_FF | 32,353 | 83,640 |
| TRELLIS_RAMW (LUT RAM write ports) | 701 | 10,455 |
| DP16KD (EBR) | 129 | 208 |
| TRELLIS_IO | 133 | 365 |
| IOLOGIC (IDDRX1F, ODDRX1F) | 88 | 224 |
| DCCA (global clocks) | 11 | 56 |
| EHXPLLL | 1 | 4 |

Synthesis gave 36,255 LUT4, 3,666 CCU2C, 701 DPR16X4, 32,353 FF and 129 DP16KD
against the product estimate of about 49,000 LUTs and 140 EBR.

## Clocks

| Clock | Achieved | Required | Worst path |
|---|---|---|---|
| `core_clk` | 77.29 MHz | 93.75 MHz | 12.94 ns, reader payload-read arbitration (below) |
| `tx_clk` | 152.42 MHz | 125 MHz | 6.56 ns |
| `reg_clk` | 123.35 MHz | 50 MHz | 8.11 ns |
| `rgmii_rxc[0..7]` | 137.38 to 173.82 MHz | 125 MHz | 7.28 ns (port 1) |

Report excerpt, worst `core_clk` path (2.38 ns logic, 10.56 ns routing):

```
clk-to-q  0.40  0.40 Source g_packer[4].pack.rst_TRELLIS_FF_Q.Q
routing   3.22  3.61 Net port_rst[4] (76,15) -> (50,57)
...       (ten LUT levels through read.granted_entry, walker[1] and walker[2] pay_grant)
routing   0.79 12.94 Net read.pr_tag_..._LSR_LUT4_D_Z (24,57) -> (21,56)
setup     0.00 12.94 Sink read.g_walker[1].walker.pay_grant_..._TRELLIS_FF_Q.CE
```

The slack histogram has a handful of endpoints below -1.2 ns and about 700 between
-1.1 and +1 ns, so the reader's path is the worst of many that are close.

## Cause and next steps

The port reset of port 4 is used as data by the central reader, and its flop was
placed beside the packer at the right edge, 3.2 ns of routing away. Behind it the
payload-read arbiter decides grants combinationally across walkers. The units had
been timed alone at 126 to 135 MHz and lost about 40 % in the full device, more
than the third that was allowed for. Placement also spread each packer across the
die (packer 4's cells span columns 41 to 124) and put the walkers of the right-hand
ports on the left.

The fixes that follow are: every unit taken to 150 MHz alone, with the inputs that
come from other units registered and the reader's arbitration registered; and a
floorplan that keeps each side's MACs, packers, edit engine and queues at its own
edge.

## Placement

![placement](pnr-first-placement.png)

Colours: writer olive, payload store teal, cell manager green, reader lavender,
classifier yellow, admission red, core registers orange, MAC ports cyan, packers
purple, edit engines and queues magenta, host pale.

## Not checked

Hold time is not reported by this nextpnr version for ECP5. Cross-domain paths
were reported only as the worst path of each clock pair; the worst `core_clk` to
`tx_clk` path (8.18 ns) is the asynchronous assertion of a port reset, not a data
crossing.
