# CI rehearsal

`bash .ci/run` in a fresh clone of commit 6b3d2a7 (`/tmp/ci-rehearsal`), with an empty HOME, `CI=true` and a
clean environment, on the development machine while two full-size detailed routes were running beside it. It
passed. It started at 18:11 and ended at 18:43 (32 minutes), against an aim of twenty.

| step | time |
|---|---:|
| pip install pytest | under 0.5 min |
| unit tests: 972 passed, 1 expected failure | 4.0 min |
| CPU testbench, 7 runs on each configuration, all pass (build included) | about 3 min |
| reduced core: synth | 0.8 min |
| floorplan | 1.2 min |
| place | 3.2 min |
| ndft stitch | 0.3 min |
| cts | 1.5 min |
| grt | 2.5 min |
| route | 15.0 min |
| final | 1.2 min |
| checks: netlist, trace, shift simulation, replay, replay equals the run (5 passed) | about 1.5 min |

The reduced core's detailed routing is the largest step. Planted faults (`make faults`) are not part of this
run yet.

## Rehearsal at commit cca49a6

`bash .ci/run` in a fresh clone of commit cca49a6 (`/tmp/ci-rehearsal`), with `env -i`, an empty HOME and
`CI=true`. `make ci` now runs the unit tests, the bench and the reduced flow side by side (`make -j3`), the flow
with every core (15), and the flow includes the tool's func-paths proof, clock-tree pass and post-route ECO. The
machine also ran a reorder of the full-size core and two signoff deck runs. It passed in 23 minutes 31 seconds,
against the aim of twenty.

| step | time |
|---|---:|
| unit tests: 1,032 passed (beside the flow) | 3.9 min |
| CPU testbench, 7 runs on each configuration, all pass (beside the flow) | about 3 min |
| reduced core: synth | 0.8 min |
| floorplan | 1.4 min |
| place | 2.5 min |
| ndft stitch and func-paths | 0.2 min |
| cts | 0.8 min |
| ndft reorder | 0.6 min |
| ndft fix-hold (38 delay cells) | 0.9 min |
| grt | 1.4 min |
| route | 6.0 min |
| ndft fix-hold --eco (25 delay cells, 2 rounds) | 5.6 min |
| final | 1.0 min |
| checks: netlist, trace, false-path proof, shift simulation, four replays and their comparisons (12 passed) | about 1 min |

The flow is the critical path, and two detailed routes (the flow's and the ECO's first round) take half of it.
The reduced core gave the same figures as the development run of the same commit's flow (38 and 25 delay cells,
final setup 6.6 ps at the slow corner).

## Rehearsal at commit 91bdf3d

The same procedure on commit 91bdf3d, which adds the reorder's functional-setup guard and the post-route
tolerance, on a machine that was otherwise running two short signoff jobs. It passed in 19 minutes 41 seconds.

| step | time |
|---|---:|
| unit tests: 1,077 passed (beside the flow) | 2.7 min |
| CPU testbench, 7 runs on each configuration, all pass (beside the flow) | about 3 min |
| reduced core: synth | 0.5 min |
| floorplan | 0.8 min |
| place | 2.3 min |
| ndft stitch and func-paths | 0.2 min |
| cts | 0.7 min |
| ndft reorder | 0.6 min |
| ndft fix-hold (40 delay cells) | 0.7 min |
| grt | 0.9 min |
| route | 5.1 min |
| ndft fix-hold --eco (15 delay cells, one routed round) | 5.0 min |
| final | 0.9 min |
| checks (12 passed) | about 1 min |

The ECO's second round found no input more than 0.5 ps short of the margin and routed nothing, where the
previous rehearsal spent a second detailed route on one input.

## Rehearsal at commit c9d4615

The same procedure on commit c9d4615, in which `make ci` also runs the planted faults (`faults-run`) as make
jobs beside the flow, the unit tests and the bench, three jobs at a time. The machine was busy with other
full-size work throughout (global and detailed routes, fix-hold runs of the full-size core, KLayout DRC), and
its load average over one minute ran from 17 to 48, about 28 for most of the run, on 15 cores. It passed in
31 minutes 20 seconds, against the aim of twenty.

| step | time |
|---|---:|
| unit tests: 1,158 passed (beside the flow) | 4.8 min |
| CPU testbench, 7 runs on each configuration, all pass (beside the flow and the faults) | done at 6.1 min |
| planted faults: three clean copies and four fault copies, two jobs at a time (all four caught) | done at 10.5 min |
| reduced core: synth | 0.5 min |
| floorplan | 0.9 min |
| place | 4.9 min |
| ndft stitch and func-paths | 0.2 min |
| cts | 0.9 min |
| ndft reorder | 0.7 min |
| ndft fix-hold (40 delay cells) | 0.7 min |
| grt | 1.5 min |
| route | 10.6 min |
| ndft fix-hold --eco (15 shift and 9 functional hold cells, one routed round) | 7.7 min |
| final | 1.2 min |
| checks (12 passed) | 1.1 min |

The planted faults finished before the flow reached global routing, so they are not on its critical path. The
flow's route and ECO, which ran after the faults had finished, took 18.3 minutes against 10.1 at 91bdf3d, and
placement took 4.9 against 2.3. The fault copies placed the same core in 2.2 minutes on one core each, so the
flow's placement on 15 threads was held back by the machine's load. This run cannot separate the faults' share
of that from the load of the other work. The ECO now also repairs functional hold (since 38b23f6). The per-row
times and outcomes are in `runs/faults.md`.

## CI at commit 16cb56c, and the mini drop cut down

The CI run of commit 16cb56c, the first with the mini block's netlist drop in `make ci` (`make ci-restitch`),
passed in 3,084 s (51 minutes), on a machine with no other work. At that commit the mini drop built and routed
the mini block's own tool branch first, to restitch from its reorder files, and then took the drop through the
whole branch, so two routed mini branches, each with its ECO and 12 checks, ran one after the other beside the
reduced core.

From commit 65284eb the drop restitches from the mini block's chains kept in `tests/cases/drop/mini/previous`
(generated files, made by the stages that `make mini-drop-previous` runs), so the mini block's own branch is no
longer built in CI. The restitch gives the figures of the earlier drop record (141 kept, 140 in order, 1 moved,
1 run split, 3 latches). `make ci-restitch` alone, with `FLOW_CORES=4` on a machine loaded to 36 to 49 by
full-size runs, passed in 49 minutes 54 seconds, with 2.2 GB at most.

| step of the drop | time under that load |
|---|---:|
| synth | 1.6 min |
| floorplan | 3.2 min |
| place | 6.9 min |
| ndft restitch | 0.4 min |
| cts | 1.7 min |
| ndft reorder / fix-hold | 1.2 / 1.8 min |
| grt | 2.0 min |
| route | 13.2 min |
| ndft fix-hold --eco (1 shift cell, one routed round) | 13.9 min |
| final | 2.0 min |
| checks (12 passed) and restitch figures | about 2 min |

The route and the ECO's routed round are over half of it, as on the reduced core. `make ci` at 65284eb has not
been timed on a quiet machine.

## The mini drop in CI stops after the clock-tree pass

In the CI run of 188cd6e, which passed in 3,318 s (55 minutes), the mini drop still routed its own tool branch.
That branch's detailed route took 12 minutes for 954 nets on a die of 26 x 26 um under a load of 36 to 49, and
the ECO's one routed round, for a single buffer, 11 more (650 s of routing in its report). Run alone on the same
database with 4 threads under a lighter load, the detailed route took 3 min 42 s (9 min 28 s of CPU time). Its
first two iterations leave 202 and 17 violations, which makes the router work through the whole die again. An
incremental route does not save much either. On the mini drop's routed database (`5_route_flow.odb`), one net's
wires were destroyed between `global_route -start_incremental` and `-end_incremental`, and `detailed_route` then
took 318 s. It ran four iterations over the whole die, and the routed nets' 38 violations stayed until the
fourth. That is as long as routing the block afresh, so a routed ECO round costs a whole detailed route, in CI as
at full size.

The same probe was repeated on the routed database before fill cells were inserted (`5_2_route.odb`) and on the
one after (`5_route_flow.odb`, which the ECO reads), 4 threads each, one multi-terminal net's wires destroyed.
Both gave the same 38 violations (M1 and M2 metal spacing) during the 0th iteration, which visits every worker of
the die, and both needed the fourth iteration to clear them; the run without fill took 431 s under a load of 50.
The fill cells are not the cause, and `detailed_route` in this OpenROAD has no option that limits its iterations
to the changed nets' regions.

From commit 10d5427 `make ci-restitch` takes the drop through restitch, CTS and the tool's clock-tree pass
(reorder and fix-hold) and checks it there (`make mini-drop-clocktree`, `ndft_checks.py --until clocktree`): the
trace, the false-path proof and the shift simulation on fix-hold's netlist, and the replays of restitch, reorder
and fix-hold with their comparisons, 10 checks. The reduced core's branch in CI still runs routing and the ECO,
which are the same code for a drop. Run alone at that commit with `FLOW_CORES=4` under a load of about 25, it
passed in 8 minutes (synth 0.6, floorplan 1.8, place 2.2, restitch 0.2, CTS 0.7, reorder 0.4, fix-hold 0.6
minutes, then checks), with the restitch figures of the earlier record (141 kept, 140 in order, 1 moved).

## Rehearsal at commit 10d5427: failed, FLOW_HOME unset

`bash .ci/run` in a fresh clone (`/tmp/ci-s13`) under `env -i` with an empty HOME and `CI=true`, on the machine
that was also running the L2 slice's release set (six full-size branches) and a whole-die DRC, at a load of 30 to
42 throughout. It failed after 4,581 s (76 minutes). All 17 failed unit tests and both failed shift simulations
(the mini drop's and the reduced core's) stopped with NDFT-109: FLOW_HOME is not set, so the platform's cell
models cannot be found. `.ci/run` checked for the platform under a default path but did not export FLOW_HOME; the CI run of 188cd6e
passed, so that environment sets it. From commit 6733707 `.ci/run` exports it with the same default. Everything else passed:
1,776 unit tests, the bench and the planted faults, 9 of the mini drop's 10 checks, and 11 of the reduced core's
12.

| step (under that load) | mini drop | reduced core |
|---|---:|---:|
| synth | 0.7 min | 1.2 min |
| floorplan | 2.0 min | 2.6 min |
| place | 4.6 min | 8.8 min |
| stitch or restitch | 0.5 min | 0.5 min |
| cts | 1.0 min | 2.0 min |
| reorder / fix-hold | 0.7 / 1.1 min | 1.5 / 1.8 min |
| grt | | 3.9 min |
| route | | 27.5 min (8.2 GB) |
| fix-hold --eco | | 22.5 min (8.5 GB) |
| final | | 1.9 min |

The reduced core is now the critical path, and its route and ECO took 50 minutes against 10 to 18 in the quiet
rehearsals above. With 15 threads each on a machine already loaded to 30, the detailed router's threads mostly
wait, so these figures say little about a quiet machine.

## Rehearsal at commit 6733707: passed, under load

The same procedure on commit 6733707 (`/tmp/ci-s13b`, `env -i`, empty HOME, `CI=true`), with `CI_CORES=4` so
that its detailed routes held less memory beside the L2 slice's release set, which was routing three branches at
a time throughout, and a whole-die DRC. The load average stayed at 30 to 35 on 15 cores. It passed in 5,970 s
(99.5 minutes):

| part | outcome | time |
|---|---|---:|
| unit tests | 1,793 passed | 9.7 min |
| planted faults | F001, F002, F004, F005 caught, F003 equivalent (not run, as before) | beside the flows |
| CPU testbench | passed | beside the flows |
| mini drop to the clock-tree pass, then 10 checks and the restitch figures | all passed | done 9 min after the start |
| reduced core: synth, floorplan, place | | 1.2, 1.8, 5.3 min |
| reduced core: stitch, CTS, reorder, fix-hold, grt | | 0.4, 2.7, 2.0, 1.7, 3.5 min |
| reduced core: route | | 41.0 min (5.0 GB) |
| reduced core: fix-hold --eco | | 34.3 min (5.4 GB) |
| reduced core: final, then 12 checks | 12 passed | 2.7 min, then about 2 min |

The mini drop is now off the critical path: it finished 9 minutes after the start, where its route and ECO alone
took 23 minutes in the CI run of 188cd6e. What is left is the reduced core's detailed route and the ECO's routed
round, 75 minutes here with 4 threads on a loaded machine, against 10 to 11 minutes in the quiet rehearsals at
cca49a6 and 91bdf3d. This rehearsal therefore shows that `make ci` passes from a fresh clone with a bare
environment, not how long it takes on a quiet machine; from the earlier quiet rehearsals, whose critical path was
the same reduced flow, that should be about 20 to 25 minutes.

## CPU time of each part of `make ci` (commit 49bfba8)

The CI run of commit 82a703a passed in 2,747 s (46 minutes). What the CI machine printed is not kept for a run that
passes, so its core count is not known. To see how much work each part is, the five parts of `make ci` were run
one after another in a fresh clone of 49bfba8 under `nice -n 19` with `FLOW_CORES=4`, each under `/usr/bin/time`,
while the drop's and the core's release sets ran beside them (load 30 to 40 on 15 cores). CPU seconds (user and
system) depend little on that load; wall times here do.

| part | wall (s) | CPU (s) | peak (GB) |
|---|---:|---:|---:|
| `test` (unit tests, one process) | 339 | 378 | 0.3 |
| `tb-cpu` | 54 | 103 | 0.4 |
| `faults-run` | 1,203 | 1,351 | 1.0 |
| `ci-restitch` (the mini drop to the clock-tree pass, 10 checks) | 292 | 308 | 0.8 |
| `ci-reduced` | 2,645 | 7,732 | 5.4 |
| all | | 9,872 | |

Of `ci-reduced`, the detailed route took 17.9 minutes of wall and 4,032 CPU seconds, and the ECO's two rounds
811 s, 711 s of it the first round's detailed route (13 shift cells, 0 violations); the second round found
nothing to repair. The whole run is 165 CPU-minutes of work, 79% of it in the reduced core's branch, and the
detailed router is the one part that runs on more than one thread. On 15 cores the other parts fit beside the
reduced core's flow, whose quiet time at 91bdf3d was about 18 minutes; on 8 cores or fewer, the CPU time alone
is 20 minutes or more.

From commit 1487d94 `make ci` runs the parts beside the reduced core's flow at `nice -n 10` (`CI_SIDE_NICE`), so
that the router, on the critical path, takes the cores first, and each part prints its wall time and status;
`.ci/run` prints the machine's core count and memory first. Neither change has been timed in CI yet.

## Rehearsal at commit 818b371: passed, beside the release sets

`bash .ci/run` in a fresh clone (`env -i` with PATH only, an empty HOME, `CI=true`, `CI_CORES=6`, under `nice -n
5`), while the drop's and the core's release sets ran beside it with two detailed routes or ECOs at a time (load
7 to 28 on 15 cores). It passed in 2,375 s (39.6 minutes). `.ci/run` printed `ci: 15 cores, 47.2 GB`, and each
part its own line:

| part | outcome | wall (s) |
|---|---|---:|
| `tb-cpu` | passed | 55 |
| `ci-restitch` | 10 checks passed | 387 |
| `test` | 1,808 passed | 399 |
| `faults-run` | 4 of 4 caught | 766 |
| `ci-reduced` | 12 checks passed | 2,373 |

The reduced core's branch: synth 0.7, floorplan 1.1, place 2.7, stitch 0.2, CTS 1.1, reorder 0.8, fix-hold 0.9,
grt 1.9, route 13.1 (4,085 CPU seconds, 5.9 GB), ECO 13.6 (3,159 CPU seconds, 6.1 GB; one routed round of 678 s
for 13 shift cells, and a second round with nothing to repair), final 1.5 minutes, then the checks. Every other
part had ended 27 minutes before it. The route and the ECO's routed round are 26.7 of its 39.5 minutes; on
6 threads that are shared with two full-size routes they cannot reach the 5-minute figures of the quiet
rehearsal at 91bdf3d. This rehearsal shows that the priority change and the new unit test pass from a fresh
clone; it does not time CI on a quiet machine.
