# Release 2.0 run

Not finished: the whole-die DRC and the release 1.0 core with the 2.0 tool are still open. The L2 slice's release
set finished on all three seeds and its bars are below. The drop's set was
lost with the machine before it finished and was started again from a clean clone of commit 49bfba8, beside the
release 1.0 core's set with the 2.0 tool (last section). The drop's set finished on all three seeds; the core's
set was stopped to make room for it, and started again at 02:42 UTC.

## Procedure

A fresh clone of commit e45dcb7 (`ndft --version` 2.0), with `build/` linked to an empty folder, ran

    make l2-release

at 07:51 UTC. The release target runs all six branches of the L2 slice at once (`RELEASE_JOBS=6`: the baseline
and the tool's branch on placement seeds 1, 2 and 3), with at most three detailed routes and routed ECOs in memory
(`FLOW_HEAVY_SLOTS=3`, `flow/scripts/slot.sh`), then signoff's timing, layout, logic and decks groups on each branch
and the bar tables. The flow's stage files are unchanged from e45dcb7 up to the commit of this record. The tool's sources changed
once since, in `ndft restitch` alone (commits a140772 to 02ba7ee: six faults found by a probe of the command,
review rows 14 to 19). Its engine at 02ba7ee, run on the drop's three scan views from this clone with the release
1.0 chains, writes `plan.json`, `scan.def`, `scan.stil` and `edits.tcl` byte for byte as the release run's restitch
stage did, so the drop's figures below hold for both. The stitch's code path is unchanged, so the L2 slice's and
the release 1.0 core's branches are not affected.

In the same clone, the drop's synthesis and its three placements were built (the release target's own
`placed.done` step), and the restitch stage of its three tool branches was run with the release target's own
arguments, beside the L2 set, so that `make cpu-drop-release` later starts from their stamps.

## L2 slice: the release set

The set was stopped before it finished, with the baseline of seed 1 routing, the baseline of seed 3 in signoff and
the tool branch of seed 3 after its ECO. `make l2-release` was run again in the same clone at 15:38 UTC and resumed
from the stamps: it routed the baseline of seed 1 again (78.0 minutes), finished the other two branches
and wrote the tables at 17:14 (1 h 35 min of wall time for the resumed part). The tables are in
`runs/release-2.0/l2-tables.md`. Every stage ran once to its end in this clone, and none was rerun for its result.

The second version of the slice gives the first version's figures on seed 1 at every stage, cell for cell and to
the picosecond after signoff (-28.8 ps and 3,922.8 um2 on the baseline, -5.6 ps, 57 ECO cells and 3,755.2 um2 on
the tool branch, `runs/l2.md`), and seed 3's baseline repeats its first-version figures as well (-13.7 ps). The
flop names change nothing that the placer, the repairs or the router read.

Slacks in ps from signoff at SS and FF with the 5% derate, from `flow/scripts/bars.py`. Functional figures leave
out the scan inputs and the lockup latch's input, and shift figures are read with them. Noise is the spread of the
three baselines of this run.

| bar | base / ndft seed 1 | base / ndft seed 2 | base / ndft seed 3 | noise | state |
|---|---:|---:|---:|---:|---|
| 1 longest chain (L = 481) | 483 / 481 | 483 / 481 | 483 / 481 | | met |
| 2 shift hold SS | 33.1 / 15.9 | 35.6 / 20.3 | 35.5 / 27.9 | 2.5 | met: no violation, total negative 0 |
| 2 shift hold FF | 8.8 / 9.5 | 5.5 / 9.5 | 11.8 / 9.5 | 6.3 | met: no violation, total negative 0 |
| 2 shift setup SS, chains' own endpoints | 1,704.9 / 1,815.2 | 1,715.7 / 1,813.4 | 1,732.6 / 1,810.3 | 27.7 | met |
| 3 func setup SS, worst (total) | -28.8 (-252.0) / -5.6 (-57.7) | 8.7 (0) / -2.0 (-2.0) | -13.7 (-32.8) / -2.3 (-6.9) | 37.6 (252.0) | met |
| 3 func hold SS | 39.3 / 39.1 | 41.1 / 40.8 | 38.6 / 40.6 | | met |
| 3 func hold FF | 10.5 / 15.0 | 5.5 / 15.6 | 12.5 / 14.9 | | met |
| 3 area (um2) | 3,922.8 / 3,755.2 | 3,927.4 / 3,759.9 | 3,937.7 / 3,770.9 | 15.0 | met (-4.2 to -4.3%) |
| 3 router violations | 0 / 0 | 0 / 0 | 0 / 0 | | met |
| 3 DRC | signoff's drc passes on all six | | | | whole-die deck below |
| 4 trace, proof, shift simulation, replays | 12 passed | 12 passed | 12 passed | | met |
| 4 equivalence with scan off (signoff logic) | pass | pass | pass | | met |

On seed 2 the tool branch's functional setup at SS is 10.7 ps below its baseline's, inside the 37.6 ps of rerun
noise, and its total is 2.0 ps. On seeds 1 and 3 it is 23.2 and 11.4 ps better. Functional hold at FF is better
on every seed: the tool's post-route repair brings it to its 15 ps margin, where the flow's repair leaves 5.5 to
12.5 ps. Shift hold at SS is lower on the tool branch (15.9 to 27.9 ps against 33 to 36) and has no violation;
the cause of the difference was not looked into. The functional hold
figures with the scan inputs are in the tables (signoff's functional mode times them, though they are proved
false).

signoff's verdicts: every tool branch fails slack only (-5.6, -2.0 and -2.3 ps, with 23, 1 and 4 endpoints), and
passes the other 20 checks it ran, rtl and electrical included. The baselines fail slack on seeds 1 and 3, and
the baseline of seed 1 also fails electrical (42 pins over the slew limit, as in the first version); the baseline
of seed 2 passes the 21 checks it ran.

| branch | ECO cells | ECO rounds' wall (min) | route (min) |
|---|---:|---:|---:|
| ndft | 57 | 77.4 | 109.8 |
| ndft-seed2 | 52 | 122.7 | 116.0 |
| ndft-seed3 | 74 | 197.1 | 107.7 |

Wall times include the load of six branches, and from 15:45 of the drop's set and two whole-die DRC runs (load
30 to 50 on 15 cores).

## The drop: restitch on three seeds

`flow/scripts/restitch_table.py` on the three restitch reports, against the release 1.0 chains in
`flow/cpu/release-1.0`:

| figure | ndft | ndft-seed2 | ndft-seed3 |
|---|---:|---:|---:|
| flops kept | 3,781 | 3,781 | 3,781 |
| kept flops on their old chain in order | 3,781 | 3,781 | 3,781 |
| share in order (%) | 100.00 | 100.00 | 100.00 |
| kept runs | 17 | 17 | 17 |
| runs split | 0 | 0 | 0 |
| flops moved between chains | 0 | 0 | 0 |
| new flops | 386 | 386 | 386 |
| regrouped flops | 0 | 0 | 0 |
| removed flops | 1 | 1 | 1 |

The drop's placement took 19.0 minutes on the committed seed. `make cpu-drop-release` was started in the same
clone at 15:43 UTC, once the L2 set had only its last baseline left, with `RELEASE_JOBS=6` and two route slots
shared with the L2 set through the same lock files.

## The drop's set and the core's set again, from commit 49bfba8

The machine was replaced before the drop's set finished, and every build folder went with it: the drop's
half-finished branches, the L2 slice's release layouts and the whole-die DRC runs on them. The L2 bars above stand
from their run; its layouts would have to be built again for the whole-die DRC.

A fresh clone of commit 49bfba8 (`ndft --version` 2.0; its tool differs from e45dcb7 in `ndft restitch` only, as
above), with `build/` linked to an empty folder, ran at 19:50 UTC

    make cpu-drop-release RELEASE_JOBS=6
    nice -n 5 make cpu-release RELEASE_JOBS=3 RELEASE_SLOTS_cpu=1

side by side in the one clone, so that both share the clone's two heavy slots (`flow/scripts/slot.sh`): the core's
set may hold one of them at most. A script outside the clone stopped the core's waiting routes while one of the
drop's waited, so the drop went first; it changes no stage's inputs.

At 21:14 the drop's first make stopped scheduling: the stitch of the baseline of seed 3 failed with
`FileNotFoundError` on `build/cpu/drop/liberty/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib.partial`. The three
baselines of one work folder stitch at once, and each wrote the test_cell copies of the kit's SEQ Liberty files
through the same partial file name, so one writer renamed the file that another was about to rename. The release
1.0 and L2 sets had not met it. Commit b30df2b gives each writer a partial file of its own
(`flow/scripts/liberty_testcell.py`), with a test that runs six writers at once and failed before the change; the
copies' text is unchanged. In the clone, which stays at 49bfba8, `make cpu-drop-base-seed3` was run alone at
21:21 and finished, and each finished branch's signoff was run with the release target's own rule
(`make .../build/release/cpu-drop/VARIANT.signoff`).

The restitch gives the table above on all three seeds again. The tool branch of seed 1 and the baseline of seed 1
give the first drop run's figures to the last digit (`runs/cpu-drop.md`: areas 5,588.2 and 5,678.0 um2,
functional setup at SS -8.4 ps with -111.1 in all and -5.4 with -20.7, 109 ECO cells in three rounds, the same two
scan inputs over the slew limit), so the flow and the tool repeat on the drop too.

Figures from `flow/scripts/bars.py` on each branch's signoff folder, in ps unless named; functional figures leave
out the scan inputs and the latch input, shift hold is read with them:

| figure | base | ndft | base-seed2 | ndft-seed2 | base-seed3 | ndft-seed3 | noise |
|---|---:|---:|---:|---:|---:|---:|---:|
| longest chain (L = 261) | 271 | 261 | 271 | 261 | 271 | 261 | |
| area (um2) | 5,678.0 | 5,588.2 | 5,565.8 | 5,474.9 | 5,589.7 | 5,496.6 | 112.2 |
| func setup SS, worst (total) | -5.4 (-20.7) | -8.4 (-111.1) | 1.2 (0) | -27.5 (-548.0) | 5.7 (0) | -0.4 (-0.4) | 11.1 (20.7) |
| func hold SS / FF | 39.7 / 5.4 | 40.2 / 15.0 | 39.1 / 9.3 | 39.0 / 14.6 | 39.6 / 8.5 | 39.0 / 14.2 | 0.6 / 3.9 |
| shift hold SS / FF, with the scan inputs | 33.4 / 5.4 | 25.3 / 9.5 | 23.6 / 8.0 | 22.2 / 9.6 | 26.4 / 8.5 | 30.5 / 9.5 | 9.8 / 3.1 |
| shift setup SS, chains' own endpoints | 1,684.2 | 1,608.6 | 1,748.3 | 1,734.6 | 1,745.1 | 1,713.3 | 64.1 |
| router violations, signoff's figure | 0 | 0 | 0 | 0 | 0 | 0 | |
| router violations left by the ECO's last detailed route | | 0 | | 102 | | 0 | |
| ECO cells (rounds) | | 109 (3) | | 145 (3) | | 102 (3) | |
| tool's checks | | 12 passed | | 12 passed | | 12 passed | |
| signoff | fails slack | fails slack, electrical (2 scan inputs) | fails electrical (14 pins) | fails slack, electrical (9 pins) | fails electrical (101 pins) | fails slack (-0.4 ps, 1 endpoint) | |

Noise is the spread of the three baselines. The set finished on all three seeds: after the tool branch of seed 3
ended its signoff at 03:02 UTC, `make cpu-drop-release` ran again and wrote the tables at 03:03
(`runs/release-2.0/cpu-drop-tables.md`). Bars 1, 2 and 4 are met on every seed, and every tool branch is 1.6 to
1.7% smaller than its baseline. Bar 3's functional setup at SS is met on seed 3 only (-0.4 ps against +5.7, 6.1 ps
worse and 0.4 ps in total, inside the noise). Seed 1 is 3.0 ps worse in its worst endpoint, inside the 11.1 ps of
noise, but 90.4 ps worse in total, beyond the 20.7 ps; seed 2 is 28.7 ps worse in its worst endpoint and 548.0 ps
in total, both beyond the noise, with 52 endpoints failing where its baseline has none. Functional hold at FF is
better on every seed (15.0, 14.6 and 14.2 ps against 5.4, 9.3 and 8.5). Bar 3's router count is not met on seed 2
(below). The longest chains come from `flow/scripts/stage_report.py` on the stitched databases.

The ECO of seed 2's tool branch left 102 violations in each of its three routed rounds (`eco/route_drc_3.rpt`):
85 metal spacing, most of them on M1 and M2 between clock roots (`clknet_0_core_clock_regs`, the multiplier's
product clock) and the power rails, 7 end-of-line rules, and 10 shorts, 9 of them between a net of the ECO's own
delay cells (`ndft_net_ndft_hold_*`) and another net. The flow's route of that branch ended with 0. The ECO
reports the count and goes on, the tool's 12 checks passed (none of them reads the router), and signoff's router
figure is 0 and its drc and lvs checks pass, so neither sees them. By the router's own report, bar 3's router
count is not met on this branch. Its first round's detailed route took 3,874 s against 1,378 s on seed 1, and one
of the drop's ECO rounds met DRT-1231 on a register-file flop's SE pin and routed that net again, as on the
release 1.0 core's seed 2. From commit e1168c0 the ECO stops with NDFT-111 on such a round and writes no database
(review row 20); the branches here were made by the tool before it.

Read afterwards on that branch's databases: of the 102 markers, 38 lie within 2 um of one of the 615 delay cells
that fix-hold and the ECO placed, and the median distance is 3.2 um, so they are not all at the ECO's cells. The
clock roots named in the markers were routed again by the ECO's detailed route: the wires of
`clknet_0_core_clock_regs`, `clknet_0_u_muldiv.step_clk` and two others differ between the flow's routed database
(`5_route_flow.odb`) and the ECO's (`5_route.odb`), with 200 and 370 wire steps before against 144 and 294 after,
although the ECO does not touch those nets itself. The ECO calls `detailed_route` with its report path only, while
the flow's route passes this branch's `-or_seed` and `-or_k`; whether that or the DRT-1231 retry leaves the
router unable to clear these markers was not tried.

At 01:18 UTC the kernel killed the detailed route of the drop's baseline of seed 2 for memory (13.9 GB, 40
minutes in): two detailed routes, two signoff runs and a whole-die DRC were running together. The core's set,
which could not have finished in this session behind the drop, was stopped at 01:47 to free its slot, keeping its
stamps (only its baseline of seed 2 had finished), and `make cpu-drop-base-seed2` was run again alone at 01:49.
The whole-die DRC on the drop's tool branch of seed 1, started at 00:42, was stopped in the same memory shortage.

## Not yet run

- Whole-die DRC: not finished on any release layout of the drop (the one run was stopped for memory) and not run
  on the L2 release layouts, which are lost.
- The release 1.0 core with the tool of release 2.0 on all three seeds (`make cpu-release`): stopped at 01:47 with
  its baseline of seed 2 finished, started again at 02:42, and not finished when this was written; it resumes
  from its stamps.
