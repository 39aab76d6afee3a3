# Meter baseline: utilization of the release 2.1 units

The bandwidth profiles of release 3.0 may take at most 5,000 LUT4 sites and 16
EBR (DP16KD) for the meter with its RAMs and the growth of the classifier,
admission, both edit engines and the register block. This record fixes the
release 2.1 figures of those units before the meter is written, by the method
that is later applied unchanged to the release 3.0 tree.

## 1 Method

`flow/unit_util.py --mode meter` synthesizes each unit alone, as its own top,
from the RTL list of `flow/rtl_files.sh`, with the commands of the full design
(`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`), and reads `stat`. Growth
is judged in LUT4 sites, LUT4 + 2 x CCU2C + 6 x DPR16X4, as for the label-push
allowance. Flip-flops are reported but not limited.

In release 3.0 the classifier and admission keep their old module names as thin
wrappers around `classifier_core` and `admission_core`. The script measures the
core module where it exists and the old module otherwise, so the same logic is
compared in both trees. A unit that a tree does not contain counts zero, which
is the case for the meter in release 2.1. A counted unit that the baseline has
and the measured tree lacks fails the check. The rule RAM and headroom store
lie inside each edit engine, and both engines are the same module, so the
engine is counted twice. The register block is `core_regs` with `reg_bus`, and
both count, because the new table codes sit in the first and the BW_PROFILES
register in the second. The cell writer is outside the allowance. It is
measured beside the other units so that any change to it is seen.

The baseline was measured on an export of commit 35cfb79 (`git archive`) with
Yosys 0.69, twice, with identical figures. `runs/meter-baseline.json` holds them
and was written by the script. `make unit-util` measures the working tree and
fails when the growth of the counted units exceeds the allowance. The label-push
comparison with its own baseline stays available as `make unit-util-label`.

## 2 Figures

The following table gives the release 2.1 figures.

| Unit | Module | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT4 sites |
|---|---|---|---|---|---|---|---|
| meter | absent | 0 | 0 | 0 | 0 | 0 | 0 |
| classifier with flow table | `classifier` | 1,483 | 0 | 0 | 2,764 | 10 | 1,483 |
| admission | `admission` | 708 | 322 | 0 | 1,117 | 2 | 1,352 |
| edit engine with rule RAM and headroom store (each) | `edit_engine` | 3,285 | 68 | 32 | 3,627 | 16 | 3,613 |
| core registers | `core_regs` | 5,656 | 881 | 0 | 4,487 | 2 | 7,418 |
| register bus | `reg_bus` | 270 | 0 | 0 | 284 | 0 | 270 |
| **allowance units (edit engine twice)** | | **14,687** | **1,339** | **64** | **15,906** | **46** | **17,749** |
| cell writer (outside) | `cell_writer` | 4,945 | 134 | 229 | 4,935 | 0 | 6,587 |

Release 3.0 may therefore reach 22,749 LUT4 sites and 62 DP16KD in the
allowance units.
