# Model check of the cell ownership protocol

Command, from a clean build folder:

    make -C murphi model

Tool: rumur v2025.02.02-1 (Debian package `rumur`), verifiers compiled with
`cc -O2 -mcx16 ... -lpthread` and run with two threads, `--pack-state off`,
stuttering deadlock detection, a liveness property (quiescence reachable)
and a 300 s limit per verifier. The machine was shared, with a load average
near 5 on 15 cores during the run. The whole target took 6 min 23 s and
exited 0.

## Results

| Model or variant | Expected | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| cell_messages | pass | 913,504 | 4,410,150 | 130 s | No error found |
| ft_pipeline | pass | 488,275 | 2,240,117 | 184 s | No error found |
| cell_messages, ENGINE_WAITS = false | fail | 41,805 | 140,124 | 1 s | engine met an empty headroom pool |
| ft_pipeline, BYPASS = false | fail | 3,045 | 4,372 | 0 s | release on a head whose count is 0 |
| ft_pipeline, BYPASS = false, RELEASE_GAP = 3 | fail | 33,756 | 65,173 | 1 s | count lost |
| ft_pipeline, ANCHOR = false | fail | 706 | 858 | 0 s | invariant "free lists whole" failed |

State counts of the failing variants change from run to run, because two
threads reach the first error in different orders.

Lines from the logs:

    cell_messages.log:  913504 states, 4410150 rules fired in 130s.
    ft_pipeline.log:    488275 states, 2240117 rules fired in 184s.

## Counterexamples

Bypass off, 6 cycles: a COMMIT of count 1 in cycle 3 and its RELEASE in
cycle 4. In cycle 6 the release is in S2 with the commit in S3, and the RAM
data it read at the end of cycle 4 still holds count 0.

Bypass off, releases at least 3 cycles after the commit, 13 cycles: a COMMIT
of count 2 in cycle 6, RELEASEs in cycles 10 and 11. The second release
reaches S2 while the first is in S3, reads count 2 from the RAM and computes
1 where 0 was due, so the chain would never be freed (the lost decrement of
the seven-copy broadcast case).

Anchor rule off, 7 cycles: list 0 holds one cell, which is head and tail.
In cycle 7 a pop of that cell issues and registers its read of its link at
the same edge as the append of an aborted one-cell chain writes that link.
The pop is left with the old, never written word to load into the head.

Engine not waiting, 20 messages: frame A with one copy is read by walker 0,
whose link check fails, and the copy retires. Admission counts its headroom
cell free at once and admits frame B with two copies. The engine takes the
one free cell for the first copy and finds the pool empty for the second,
because the return of A's cell is still in flight.

## Cause and fix

The frame-table bypass and the anchor rule as specified hold at the model
size. The edit engine contract said only that admission guarantees a free
headroom cell, which is false while a return is in flight. The engine must
hold `copy_ready` low until its free list has a cell. The models run with
that rule.

## Not checked

SECDED and list retirement, core reset, strict priority between classes,
the second engine and per-port quotas, seven-copy counts, the append queue
depth at line rate, and the reader lookups in the pointer-chase pipeline
are outside the models. Only port 0 of the message model goes down.
