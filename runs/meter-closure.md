# Closure of release 3.0

Three full place-and-route runs of four seeds each (`make pnr-seeds`, sign-off
settings, no allow-fail option) took the metered design from four failing
seeds to four met. Each run was made on an export of the commit named in its
heading, in a build folder of its own.

## 1 Run 1, commit 878f777: four seeds fail `core_clk`

The first whole design with the meter synthesized to 42,755 LUT4, 3,803
CCU2C, 865 DPR16X4, 42,174 FF and 149 DP16KD. Every seed missed `core_clk`.
The following table gives the seeds.

| Seed | `tx_clk` | `core_clk` | `reg_clk` | slowest `rgmii_rxc` | Worst `core_clk` path |
|---|---|---|---|---|---|
| 1 | 134.63 | **93.47** | 136.91 | 134.37 | `admission_unit.rst` -> `admission_unit.color` enable through the meter's leave gate, 10.70 ns |
| 2 | 145.29 | **81.51** | 150.65 | 149.25 | `writer.head_slot` -> `writer.head_slot` through `choose`, 12.27 ns, 10.43 ns of it routing |
| 3 | 161.13 | **91.26** | 143.74 | 150.90 | meter `in_ready` -> writer `commit_valid`, `chosen`, `end_pop` -> `writer.head_slot`, 10.96 ns |
| 4 | 152.81 | **79.26** | 144.57 | 158.86 | `writer.head_slot` -> `writer.head_slot`, 12.62 ns, 10.96 ns routing |

Hold passed on every seed. The placement of seed 2 shows the cause: the cell
writer sits at the top of the device and the meter, admission and classifier
at the bottom, and the handshakes between them carry the load enables of the
wide registers that hold a commit (about 600 bits in the writer, twice that in
the meter's queue and again in admission). Yosys merges the writer's pop
decision and the meter's and admission's accept gates with these enables, so
each handshake pulled a loop across the device.

```
  nextpnr critical path     12.27 ns   8 cell arcs  writer.head_slot_TRELLIS_FF_Q.Q -> writer.head_slot_TRELLIS_FF_Q_2.DI
     1  12.268      8     4  writer.head_slot -> writer.head_slot, writer.head_slot_TRELLIS_FF_Q_2/DI
     2   9.711      5     4  writer.head_slot -> writer.end_rd, writer.end_rd_TRELLIS_FF_Q_1/CE
     8   9.391      7   617  core_registers.a_index -> core_registers.next_k~
```

![placement, run 1 seed 2](meter-closure-run1-seed2.png)

## 2 Run 2, commit 62d530c: the head-slot loop

The cell writer tests the request flags of its head slot through a one-hot
copy of the slot, an AND-OR instead of two 16-way selects, and its pop takes
its own copy of the load condition (commit dde51f4 had already moved the
request-flag set of release 2.1's worst path beside `op_q`). Seeds 1 and 4 met
at 97.32 and 98.15 MHz, limited by the register block's counter sweep and the
reader's payload arbiter, both release 2.1 paths. Seeds 2 and 3 were stopped
during routing once run 3 had met on every seed, so their figures are not
known.

## 3 Run 3, commit 86d3d62: every seed met

The remaining loops through the handshakes were taken off the wide enables:

- The cell writer chooses its next frame only while its record register is
  empty, so the meter's `in_ready` no longer reaches the pop. Frames leave the
  writer at most every second cycle, three times admission's rate.
- A free entry of the meter's queue follows the offered commit in every cycle,
  so the entry registers are enabled by their own held flag.
- Admission's frame register follows the offered commit in every idle cycle,
  so its enable is the state bit alone.

Each change keeps the decision of every frame. The forwarding, core, meter,
meter-path and rule-race unit tests and all 42 short cases passed on it
before the run, and the 14 metered short cases passed after it. The
following table gives the seeds.

| Seed | `tx_clk` | `core_clk` | `reg_clk` | slowest `rgmii_rxc` | hold | Worst `core_clk` path |
|---|---|---|---|---|---|---|
| 1 | 143.76 | 99.61 | 150.08 | 158.76 | 0.017 ns | `writer.head_hot` loop, 10.04 ns |
| 2 | 128.19 | 107.45 | 132.84 | 142.09 | 0.017 ns | engine 0 `e_valid` -> queue tail, 9.31 ns |
| 3 | 139.55 | 99.52 | 143.93 | 154.30 | 0.094 ns | reader payload arbiter pick, 10.05 ns (release 1.0 logic) |
| 4 | 150.20 | 100.03 | 139.72 | 147.25 | 0.094 ns | `writer.entry_marker[1]` -> `writer.entry_head[1]`, 10.00 ns |

    committed seed 1: met; other seeds met: [2, 3, 4]

The request-flag path that met seed 2 of release 2.1 by 0.04 ns
(`op_q` -> `req_pending`) is no longer among the 15 worst endpoints of any
seed. The release run (`release3.0.md`) repeats this run from a clean clone.

## 4 Before and after

| Figure | Release 2.1 | Run 1 | Run 3 |
|---|---|---|---|
| `core_clk`, seeds 1 to 4 (MHz) | 98.19, 94.10, 107.68, 107.49 | 93.47, 81.51, 91.26, 79.26 | 99.61, 107.45, 99.52, 100.03 |
| Seeds met | 4 of 4 | 0 of 4 | 4 of 4 |
| Worst hold slack | 0.094 ns | pass on every seed | 0.017 ns |

Seeds 1 and 2 of run 3 meet hold by 0.017 ns under the assumed 0.30 ns clock
uncertainty, less than the 0.094 ns of release 2.1.
