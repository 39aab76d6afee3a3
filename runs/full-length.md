# Full-length line-rate runs

## Run

| Item | Value |
|---|---|
| Design | commit 5c7b9c4, real `switch_top` at its pins |
| Command | `python3 tb/top/run_suite.py --tag rate -j 3` in a clean export of the commit |
| Simulator | Verilator 5.046, C++ event loop, receive clocks at +100, -100, +50, -50, 0, +100, -100 and +25 ppm on ports 0 to 7 |
| Traffic | each port sends to its neighbour (0 and 1, 2 and 3, ...) with its source MAC rewritten, frames back to back at the minimum gap |
| Rate figure | `flow/line_rate.py` on the result file: frames sent after the first, over the time between the first and last start of frame, against the same frames at 125 MB/s with FCS, preamble and a 12-byte gap |

## Results

| Case | Frames per port | Frame length with FCS | Simulated time | Frames lost | Worst port, measured against line rate |
|---|---|---|---|---|---|
| `full_64` | 2,000 | 64 bytes | 3.97 ms | 0 | 99.971 % |
| `full_1526` | 300 | 1,526 bytes | 6.36 ms | 0 | 99.978 % |
| `full_mixed` | 400 | 64 to 1,526 bytes | 5.19 ms | 0 | 99.588 % |

In every case RX_FRAMES and TX_FRAMES summed over the ports are equal (16,000,
2,400 and 3,200), and RX_OVERFLOW, RX_NO_CELL, DROP_LIMIT, DROP_QUOTA and TX_BAD
are all zero, so the RX FIFOs never overflowed at line rate with 1,522-byte frames
on all eight ports (R1).

Per-port figures of `full_64` (measured and line rate in M frames/s):

| Port | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Measured | 1.4877 | 1.4877 | 1.4878 | 1.4880 | 1.4880 | 1.4880 | 1.4881 | 1.4880 |
| Line rate | 1.4881 | 1.4881 | 1.4881 | 1.4881 | 1.4881 | 1.4881 | 1.4881 | 1.4881 |

The egress of a port can run no faster than the ingress feeding it, which is up to
100 ppm slow, and the measured span also holds the difference between the first
frame's store-and-forward latency and the last one's. The mixed case's 0.4 % is
that latency for its largest frames over a 5 ms run; no frame waited in a queue.

## Not run

The runs are short against the drift limit of section 4.2 of the specification
(25 kB/s of backlog at 200 ppm), so that limit is derived, not shown by a run.

## Repeat on the closed design

The six long cases were run again on the RTL of commit 49b1cbd, the one that
meets every clock on seed 1 (`runs/pnr-closure.md`), with
`python3 tb/top/run_suite.py --tag long -j 6`: 6 passed, 0 failed. The worst
port against line rate was 99.971 % (`full_64`), 99.976 % (`full_1526`) and
99.588 % (`full_mixed`), with no frame lost.
