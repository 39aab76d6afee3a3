# CI wall time

## Cause

CI runs every check at once (`flow/run_checks.py`), so its wall time is that
of the longest chain: synthesis (about 6.5 minutes), then the place and route
of the pack check, then `ecppack`. The other checks finish within that time.
The last CI run before this record took 1,651 s, against the 20 minutes aimed
at.

## Attempts

Three ways of shortening the pack chain were tried on the netlist of commit
5d0aadf, each alone with nextpnr-ecp5 0.11.1 and `--timing-allow-fail`, since
the pack check needs a routed design, not a timing result.

| Attempt | Change | Result |
|---|---|---|
| 1 | the pack chain starts at time zero beside every other check | already so; it sets the wall time |
| 2 | `--router router2 --threads 8` | did not converge: overused wires fell to 313 at iteration 39, then rose to 2,232 at iteration 82, 25 minutes into routing, and the run was stopped |
| 3 | `--no-tmdriv` (placement and routing without timing) | 20 min 40 s for nextpnr, no shorter than the timing-driven pack chain of the last CI run (1,651 s less synthesis, about 21 minutes) |

The side regions of `runs/floorplan.md`, adopted for other reasons, shorten
routing of the sign-off seeds to about 33 minutes in all against 35 to 54
without them. The pack check uses them too.

## Outcome

The 20-minute aim is not met. `.ci/run` on a clean clone of commit 7726fc4,
with 16 checks, took 2,057 s while a release run shared the machine, its pack
chain being the last check to finish (2,054 s). The known issue stays in the
README.

## Release 2.0

The label push adds six checks (release 1.0 files, constraints self-test,
register map, model compatibility, case generators, flash images), all of
which end within six minutes beside the pack chain. The larger netlist
lengthens place and route: `.ci/run` on a clean clone of commit 9681777, with
22 checks, took 2,509 s alone on the machine, the pack chain again the last
to finish. A clean clone of 76e0bc2 took 2,402 s while four sign-off seeds
shared the machine. The aim stays unmet and listed.

## Release 2.1

Release 2.1 adds three checks (the rule-race and assertion unit folders and
the path lister's self-test), three short cases and two planted faults. The
planted faults now stop at the first failing case (`flow/fault_cases.py`),
so that check ends in 498 s with eight faults. `.ci/run`
on a clean clone of commit b1bc3dc, with 25 checks, took 2,091 s alone on the
machine; the pack chain (2,088 s) was again the last to finish, the next
longest being the planted faults (498 s) and the short cases (408 s). The aim
stays unmet and listed.

## Release 3.0

Release 3.0 adds four checks (the meter and meter-path unit folders, the
metered short cases and the meter runner's self-test) and five planted
faults, and every planted fault outside the meter runs the metered short
cases after the unmetered ones. `.ci/run` on a clean clone of commit 8a4651f,
with 29 checks, took 3,082 s (51 min) while the release run of the same
commit shared the machine at a load average of 25 to 38. The pack chain
(3,075 s) was again the last to finish, followed by the planted faults (1,868
s, 13 of 13 caught) and the register-map probe (1,323 s), which now builds
three releases. No run alone on the machine was made for release 3.0, so its
unloaded time is not known; the aim stays unmet and listed.
