# Full-rate service OAM run

## 1 Run

The long OAM case runs every port at line rate while all 64 local MEPs and
256 remote MEPs exchange CCMs at 3.33 ms, and a set of remote MEPs falls
silent and comes back. The run is described in the following table.

| Item | Value |
|---|---|
| Design | commit b19b886 (receiver reworked for rate); the same figures came from ff07236 with the working tree of 00:55 |
| Command | `python3 tb/top/run_oam_case.py tests/cases/oam_full_rate.json` |
| Simulator | Verilator 5.046, real `switch_top` at its pins, OAM monitor bound |
| Case | `tests/cases/oam_full_rate.json` from `tests/cases/generators/oam_full_rate.py` |
| Simulated | 58.8 ms, of which 13.9 ms prologue (tables) and 42.5 ms timeline |
| Wall time | 270 s of simulation at 218 us/s; 5 min 50 s in all with the model and the checks on one core with the simulator built (ff07236), 6 min 2 s with the build (b19b886) |
| Result | passed |

Each port receives 43.25 ms of frames back to back from 50 us after the
timeline starts, about 6,950 frames of 64 to 1,526 bytes a port with the
peers' CCMs and the trapped frames between them. One frame in 32 goes to a
flow without ports and counts in RX_NO_COPY, so the egress ports carry about
96 % of line rate. The other frames go to the neighbor port with the CCMs of
its eight MEPs and a 300-byte host frame. The host reads 24 trapped LLDP
frames and LBMs through HOST_RX_WINDOW in bursts.

The checker compared 51,821 egress frames byte for byte, 904 OAM frames (896
CCMs and 8 host frames) against the model within the departure bound, 24
defect changes against the tick (largest shift 46 cycles) and 1,294 OAM
reads against the model.

## 2 Loss of continuity

One remote entry of each of MEPs 0 to 15 loses its peer from the fifth
interval of the timeline on, and the peers of MEPs 0 to 7 come back in the
ninth with their sequence numbers moved on. The times in the following table
are in ms after the core reset release, taken at the receiver (the local
reader's last beat of the CCM) and at the MEP's defect change.

| MEP | Remote entry | Last CCM | Loss of continuity | After, intervals | CCM back | Cleared |
|---|---|---|---|---|---|---|
| 0 | 0 | 28.487 | 40.000 | 3.454 | 45.141 | 45.141 |
| 1 | 5 | 30.196 | 41.667 | 3.441 | 46.900 | 46.901 |
| 2 | 10 | 29.548 | 40.834 | 3.386 | 46.191 | 46.192 |
| 3 | 15 | 28.890 | 40.001 | 3.333 | 45.542 | 45.543 |
| 4 | 16 | 29.241 | 40.834 | 3.478 | 45.892 | 45.893 |
| 5 | 21 | 28.544 | 40.001 | 3.437 | 45.237 | 45.237 |
| 6 | 26 | 30.285 | 41.668 | 3.415 | 46.942 | 46.943 |
| 7 | 31 | 29.644 | 40.835 | 3.357 | 46.285 | 46.285 |
| 8 | 32 | 29.990 | 40.835 | 3.254 | | |
| 9 | 37 | 29.298 | 40.835 | 3.461 | | |
| 10 | 42 | 28.635 | 40.002 | 3.410 | | |
| 11 | 47 | 30.394 | 41.669 | 3.382 | | |
| 12 | 48 | 30.740 | 41.669 | 3.279 | | |
| 13 | 53 | 30.040 | 41.669 | 3.489 | | |
| 14 | 58 | 29.388 | 40.836 | 3.434 | | |
| 15 | 63 | 28.746 | 40.003 | 3.377 | | |

Every loss of continuity falls at a tick (ticks 48, 49 and 50 at 40.0, 40.83
and 41.67 ms) between 3.254 and 3.489 intervals after the last CCM, inside
the 3.25 to 3.5 intervals of the specification, section 14.7. Each MEP cleared
0.53 us after the local reader handed over the first CCM after the silence
(0.94 us for MEP 3), and sent RDI in between, which the byte comparison of
its CCMs covers.

## 3 CCM departure

The time from each CCM's due time to its first preamble byte on TXD is given
in the following table, in us, over every CCM of the run.

| Port | CCMs | Least | Median | 99th percentile | Largest |
|---|---|---|---|---|---|
| 0 | 112 | 0.87 | 12.70 | 19.20 | 20.23 |
| 1 | 112 | 0.87 | 11.49 | 17.82 | 18.52 |
| 2 | 112 | 0.86 | 12.25 | 18.43 | 18.56 |
| 3 | 112 | 0.87 | 13.13 | 19.37 | 19.39 |
| 4 | 112 | 0.87 | 11.70 | 18.68 | 19.31 |
| 5 | 112 | 0.86 | 12.93 | 18.45 | 18.64 |
| 6 | 112 | 0.87 | 11.67 | 18.41 | 18.75 |
| 7 | 112 | 0.87 | 12.42 | 18.49 | 19.58 |
| all | 896 | 0.86 | 12.18 | 18.64 | 20.23 |

The least figures belong to the CCMs sent during the prologue, on idle
ports. Under line-rate data the largest delay, 20.23 us, stays well inside
the bound of 47.2 us of the specification, section 4.5, because the TX FIFO
held mostly long frames. No CCM was replaced or dropped. The figures are
printed from the files of the run by
`python3 tb/top/ccm_figures.py tests/cases/oam_full_rate.json`.

## 4 Earlier failure and what was not checked

A first run of the same case failed on one line of the checker:

```
monitor: the unit monitor counted [1, 71, 4566], the log holds [1, 71, 4568]
```

The unit block of `tb/top/oam_monitor.sv` counted its table, local-reader
and stream lines with three non-blocking increments of one counter in one
always block, so two lines that ended in the same cycle counted once. At full
rate a CCM reaches the receiver in the same cycle as a frame ends on the
stream now and then, twice in that run. The monitor now counts with blocking
increments, and the run above passed with the same figures.

The ingress line rate is that of the stimulus, in which each port's receive
queue never runs empty, and no figure of the run measures it at the pins.
The departure bound of 47.2 us was not approached, as the test plan already
notes for every case.
