# normanton-dft

ndft stitches scan chains into placed ASAP7 blocks. It balances chains across clock domains and edges, puts a
lockup latch at every crossing, reorders the chains after clock-tree synthesis against the built latencies,
repairs shift-mode hold with its own delay cells, and writes a SCANDEF, a STIL description, a replayable change
list and a report. Decisions are made in Python (`ndft/`), and the database, the legalizer and the timer are
reached through Tcl inside OpenROAD (`ndft/tcl/`). The first test block is a five-stage RV32IM CPU core with
caches and an asynchronous bus interface (`rtl/cpu/`), taken through OpenROAD-flow-scripts on the asap7
platform. The second is an L2 cache slice with tag and data arrays on both clock edges (`rtl/l2/`).

The specification is `doc/specification.rst`, with the CPU core in `doc/cpu_core.rst` and its testbench in
`doc/testbench.rst`. `doc/design_review.rst` keeps the findings of the plan's reviews and what covers each.
`doc/user_guide.rst` tells a block owner how to install the tool and run it on a block.

## Layout

| folder | contents |
|---|---|
| `ndft/`, `bin/ndft` | the tool: engine, Tcl side, trace and shift-simulation generator |
| `rtl/cpu/`, `rtl/models/` | CPU core RTL; own simulation models of the two fakeram macros |
| `tb/cpu/` | CPU core testbench, reference model, assembler and programs |
| `flow/` | ORFS settings, SDC, scan constraints and flow scripts; `flow/flow.mk` has a target per stage |
| `signoff/`, `designs/` | signoff limits and configurations |
| `tests/unit/` | unit tests; `tests/cases/` small designs and scan views; `tests/faults/` planted faults |
| `runs/` | records of the full-size and reduced runs, with report excerpts and pictures |

`build/` is not committed. Every stage keeps its database there, and a stage is redone when the content of its
inputs changes (`flow/stamp.py`).

## Use

    bin/ndft stitch --db 3_place.odb --lib SLOW.lib ... --constraints scan.tcl --out-dir OUT --out-db stitched.odb
    bin/ndft restitch --db 3_place.odb --lib SLOW.lib ... --constraints scan.tcl --scandef OLD/scan.def \
        --stil OLD/scan.stil --out-dir OUT --out-db stitched.odb
    bin/ndft reorder --db 4_cts.odb --lib SLOW.lib ... --lib-fast FAST.lib ... --constraints scan.tcl \
        --scandef OUT/scan.def --out-dir OUT2 --out-db reordered.odb
    bin/ndft fix-hold --db reordered.odb --lib ... --lib-fast ... --constraints scan.tcl --out-dir OUT3 --out-db fixed.odb
    bin/ndft func-paths --netlist stitched.v --lib ... --constraints scan.tcl --out func_paths.sdc
    bin/ndft fix-hold --eco --db 5_route.odb --lib ... --lib-fast ... --constraints scan.tcl --route-script layers.tcl \
        --out-dir OUT4 --out-db eco.odb
    bin/ndft trace --netlist final.v --lib ... --constraints scan.tcl --scandef OUT/scan.def --stil OUT/scan.stil
    bin/ndft simgen --stil OUT/scan.stil --netlist final.v --out-dir SIM --run
    bin/ndft replay --db 3_place.odb --changes OUT/changes.tcl --out-db replayed.odb
    bin/ndft dbdiff replayed.odb stitched.odb

The scan constraints of the CPU core are in `flow/cpu/scan.tcl`.

## Tests

The test command is

    make ci

which runs, four jobs at a time and with the parts beside the reduced core's flow at a lower scheduling priority
(that flow's route and routed ECO round are the critical path), the unit tests (`make test`), the CPU core testbench on both configurations
(`make tb-cpu`), the planted faults (`faults-run`: each drawn row of `tests/faults/faults.csv` in its own copy,
failing unless every one is caught), the reduced CPU core through synthesis, the reset assertion check on its
synthesized netlist (`make cpu-reduced-reset-check`), the tool's stitch and
false-path proof, CTS, the clock-tree pass, routing and the post-route ECO, followed by the chain trace, the proof
on the routed netlist, the shift simulation and the replay of every pass (`make ci-reduced`), and a netlist drop
of the mini block (`make ci-restitch`, in `build/ci-restitch/`). The drop (`tests/cases/drop/mini/`) is
restitched from the mini block's chains before the drop, kept in `tests/cases/drop/mini/previous` as generated
files, taken through CTS and the tool's clock-tree pass (`make mini-drop-clocktree`), and checked there: the trace,
the false-path proof and the shift simulation on fix-hold's netlist, and the replay of the restitch, the reorder
and fix-hold with their comparisons (10 checks). The run fails unless the restitch report shows kept flops on their
old chains in order. Routing and the post-route ECO of the drop run in `make mini-drop`, outside CI; in CI they are
run on the reduced core, whose branch shares their code. `.ci/run`
installs what it needs and calls it. `make test-clocktree-openroad` builds the mini block to CTS and runs the
fix-hold test that needs OpenROAD (about 4.5 minutes, outside CI).

Full-size runs are one target each, outside CI:

| target | run |
|---|---|
| `make cpu-base` | the baseline: stock stitcher on the placed database, then the stock flow with its repairs, routed |
| `make cpu-ndft-run` | the tool's branch from the same placed database, clock-tree pass and ECO included |
| `make cpu-ndft-checks` | trace, false-path proof, shift simulation and replays on the routed tool branch |
| `make cpu-base-seeds` | the baseline on two further placement seeds, for rerun noise |
| `make cpu-ndft-seeds` | the tool's branch on the same two seeds |
| `make cpu-release` | the release set from an empty build folder: both branches on all three seeds, the tool's checks, signoff's timing, layout, logic and decks groups, and the bar tables (`build/release/cpu/tables.md`) |
| `make l2-release` | the same set on the L2 slice (`build/release/l2/`) |
| `make cpu-drop-release` | the same set on the core after the netlist drop that adds a third data-cache way (`build/release/cpu-drop/`). Its tool branches restitch from the release 1.0 chains (`flow/cpu/release-1.0`), and its tables add each restitch's stability figures |
| `make release` | the three release sets in turn, the core first |
| `make cpu-reset-check`, `make cpu-drop-reset-check`, `make l2-reset-check` | the reset assertion check on a block's synthesized netlist: every path from an asynchronous clear, through its arc, to a data pin of a flop that this reset does not reset (`flow/scripts/reset_assert_check.tcl`) |
| `make crossing-plant` | after `make ci-reduced`: signoff's crossing check on a copy of the reduced layout with a low binary pointer bit planted into a synchronizer, which must fail with the committed limits and pass with the binary counts named whole |
| `make cpu-drc`, `make l2-drc`, `make cpu-drop-drc` | the flow's KLayout deck on the whole die of every variant of a block (`make l2-drc-base` for one), its markers mapped to cells and nets, and the comparison of each tool branch with the baseline of its seed (`build/<block>/.../drc/compare.md`) |

The L2 slice and the core after the drop have the same branch targets, named `l2-...` and `cpu-drop-...`
(`make l2-ndft-run`, for example).

## Status

Figures come from the run records in `runs/`, each of which names the commit of the files it ran. From commit
029bcd8 the CPU core's two core-domain reset synchronizers assert at a clock edge (`runs/cpu-reset.md`). The
reduced core's bars below come from that RTL, and so do the full-size core's and the drop's on the committed
seed, from the release sets run in a clone of commit 029bcd8. Their other two seeds with the new RTL had not
finished when this was written (known issue 28).

| part | state | evidence |
|---|---|---|
| specification, review table | written | `doc/specification.rst`, `doc/design_review.rst` |
| CPU core RTL and testbench | written; core-domain resets assert at a clock edge, and `make cpu-reduced-reset-check` (in CI) lists no path from an asynchronous clear to a flop that the reset leaves running, against 1,420 data pins before the change; 7 runs pass on the full, reduced and drop configurations at commit 029bcd8; line coverage 99.0% (full) and 99.6% (reduced), 26 of 30 and 18 of 20 signoff mutants caught | `doc/testbench.rst` |
| stock-stitcher baseline | routed on the reduced core and on three placement seeds of the full-size core; signoff timing, layout, logic and decks run on the committed seed | `runs/cpu-full.md` |
| ndft stitch, replay, trace, simgen | built; run on both configurations | `runs/cpu-reduced.md`, `runs/cpu-full.md` |
| ndft func-paths | built; proves every scan input of both configurations false in functional mode | `doc/specification.rst` |
| ndft reorder, fix-hold, fix-hold --eco | built and called by the CPU flow's tool branch; the reorder guards functional setup; shift hold met at both sizes by the tool's own repair | `runs/cpu-reduced.md`, `runs/cpu-full.md` |
| ndft restitch (netlist drops) | built; runs in `make ci` on a drop of the mini block through the clock-tree pass with 10 checks (141 of 152 flops kept, 140 on their old chain in order, 1 moved), and through routing and the ECO with 12 checks in `make mini-drop`; on the CPU core's cache-way drop, restitched from the release 1.0 SCANDEF: 3,781 of 3,781 kept flops on their old chain in order, 386 new, 0 moved, 0 runs split, longest chain 261 = L; on the committed seed, with the RTL of commit 029bcd8, the drop's tool branch meets bars 1, 2 and 4 beside its baseline, 1.5% smaller, with functional setup -20.2 ps against -6.1, beyond the noise, see known issue 7; in the release checkout the restitch gives the same figures on all three placement seeds. A probe of the built command found six faults, each with a failing case (review rows 14 to 19); all six are fixed with 13 tests from the specification, and the fixed engine writes the release run's plan, SCANDEF, STIL and edits byte for byte on the drop's three seeds | `runs/restitch-mini.md`, `runs/cpu-drop.md`, `doc/design_review.rst` |
| ndft fix-hold --eco --func-hold-margin | built; restores functional hold after routing to the flow's margin; full size, release run: worst functional hold at FF 3.1 to 14.6 ps (seed 1) and 13.3 to 14.7 ps (seed 3) | `runs/cpu-func-hold.md` |
| unit tests | 1,833 passed at commit dbe336d in the development checkout, with the reset check's 20; 1,808 passed in a fresh clone at commit 818b371 (CI rehearsal); without the OpenROAD fix-hold test of `make test-clocktree-openroad` | `runs/ci.md` |
| planted faults | in `make ci`: F001, F002, F004 and F005 caught, F003 equivalent (rehearsal at c9d4615) | `runs/faults.md` |
| user guide | written, and followed from a clean checkout on the mini block | `doc/user_guide.rst` |
| L2 cache slice | specified, protocol model-checked (`make model`), RTL, self-checking testbench (`make tb-l2`); flow and signoff configuration written, slice clock 1.9 ns, sources frozen before the tool's first run; release set run on three seeds from a clean clone: the tool branch meets bars 1 to 4 beside the baseline of each seed, whole-die DRC not finished (below, known issues 21 and 23) | `doc/l2_slice.rst`, `doc/testbench_l2.rst`, `runs/l2.md`, `runs/l2-freeze.md`, `runs/release-2.0.md` |

### Bars on the full-size core (RTL of commit 029bcd8, committed seed)

From `runs/cpu-reset.md`: `make cpu-release` in a clone of commit 029bcd8, resumed from its stamps; the tool
branch and the baseline of seed 1 have finished, and the baseline of seed 3 gives the second baseline for the
noise. Slacks in ps from signoff at SS and FF with the 5% derate, from `flow/scripts/bars.py`. Functional figures
leave out the scan inputs and the lockup latch's input; shift hold is read with them. Noise is the spread of the
baselines of seeds 1 and 3.

| bar | base / ndft seed 1 | base seed 3 | noise | state |
|---|---:|---:|---:|---|
| 1 longest chain (L = 237) | 244 / 237 | 244 | | met |
| 2 shift hold SS / FF | 34.1 / 7.8, 24.0 / 9.5 | 36.7 / 9.4 | 2.5 / 1.6 | met: no violation |
| 2 shift setup SS, chains' own endpoints | 1,803.5 / 1,753.1 | 1,806.7 | 3.2 | met |
| 3 func setup SS, worst (total) | -8.7 (-60.5) / 6.9 (0) | -2.0 (-3.8) | 6.7 (56.6) | met |
| 3 func hold FF | 7.8 / 14.6 | 9.4 | 1.6 | met |
| 3 area (um2) | 5,283.2 / 5,189.1 | 5,323.7 | 40.4 | met (-1.8%) |
| 3 router violations | 0 / 0 | 0 | | met |
| 3 DRC | signoff's drc passes | passes | | whole-die deck not run on this layout (known issue 3) |
| 4 trace, proof, shift simulation, replays | 12 passed | | | met |
| 4 equivalence with scan off (signoff logic) | pass / pass | pass | | met |

signoff under the narrowed crossing entry: the tool branch passes 20 checks and fails clocks alone (clock slew at
TT 62.2 ps against 60 at three clock pins of `u_biu.u_rsp_fifo`, from the stock clock tree); the baseline of seed 1
fails slack, electrical (31 pins) and clocks (79.9 ps at the same pins), and that of seed 3 slack and electrical
(175 pins); crossings passes on all three (known issue 31). The release run of the RTL before commit 029bcd8 on
all three seeds, at commit 6fdd7bc, is in `runs/release-1.0.md`.

### Bars on the L2 slice (release 2.0 run, clone of commit e45dcb7)

From `runs/release-2.0.md`: `make l2-release` on a clean clone, the tool branch on each of three placement seeds
beside the baseline of its seed. Slacks in ps from signoff at SS and FF with the 5% derate, from
`flow/scripts/bars.py`. Functional figures leave out the scan inputs and the lockup latch's input; shift hold is
read with them. Noise is the spread over the run's three baselines.

| bar | base / ndft seed 1 | base / ndft seed 2 | base / ndft seed 3 | noise | state |
|---|---:|---:|---:|---:|---|
| 1 longest chain (L = 481) | 483 / 481 | 483 / 481 | 483 / 481 | | met |
| 2 shift hold SS / FF | 33.1 / 8.8, 15.9 / 9.5 | 35.6 / 5.5, 20.3 / 9.5 | 35.5 / 11.8, 27.9 / 9.5 | 2.5 / 6.3 | met: no violation |
| 2 shift setup SS, chains' own endpoints | 1,704.9 / 1,815.2 | 1,715.7 / 1,813.4 | 1,732.6 / 1,810.3 | 27.7 | met |
| 3 func setup SS, worst (total) | -28.8 (-252.0) / -5.6 (-57.7) | 8.7 (0) / -2.0 (-2.0) | -13.7 (-32.8) / -2.3 (-6.9) | 37.6 | met |
| 3 func hold FF | 10.5 / 15.0 | 5.5 / 15.6 | 12.5 / 14.9 | | met |
| 3 area (um2) | 3,922.8 / 3,755.2 | 3,927.4 / 3,759.9 | 3,937.7 / 3,770.9 | 15.0 | met (-4.2 to -4.3%) |
| 3 router violations | 0 / 0 | 0 / 0 | 0 / 0 | | met |
| 3 DRC | signoff's drc passes | passes | passes | | whole-die deck not finished (known issue 23) |
| 4 trace, proof, shift simulation, replays | 12 passed | 12 passed | 12 passed | | met |
| 4 equivalence with scan off (signoff logic) | pass | pass | pass | | met |

signoff fails slack only on every tool branch (-5.6, -2.0 and -2.3 ps). The baselines fail slack on seeds 1 and
3, and the baseline of seed 1 also fails electrical (42 slew pins).

### Bars on the core after the drop (RTL of commit 029bcd8, committed seed)

From `runs/cpu-reset.md`: `make cpu-drop-release` in a clone of commit 029bcd8, resumed from its stamps; the tool
branch and the baseline of seed 1 have finished. Slacks in ps from signoff at SS and FF with the 5% derate, from
`flow/scripts/bars.py`. Functional figures leave out the scan inputs and the lockup latch's input; shift hold is
read with them. With one baseline of the new RTL there is no noise figure of its own; the spread of the three
baselines of the RTL before it was 11.1 ps (total 20.7 ps) in functional setup and 112.2 um2 in area.

| bar | base / ndft seed 1 | state |
|---|---:|---|
| 1 longest chain (L = 261) | 271 / 261 | met |
| 2 shift hold SS / FF | 26.6 / 9.1, 20.4 / 9.5 | met: no violation |
| 2 shift setup SS, chains' own endpoints | 1,720.7 / 1,638.9 | met |
| 3 func setup SS, worst (total) | -6.1 (-31.6) / -20.2 (-239.8) | not met: beyond the old noise (known issue 7) |
| 3 func hold FF | 9.1 / 15.4 | met |
| 3 area (um2) | 5,705.6 / 5,617.6 | met (-1.5%) |
| 3 router violations | 0 / 0 | met |
| 3 DRC | signoff's drc passes | whole-die deck not run (known issue 23) |
| 4 trace, proof, shift simulation, replays | 12 passed | met |
| 4 equivalence with scan off (signoff logic) | pass / pass | met |
| kept flops on their old chain in order | 3,781 of 3,781 | 386 new, 0 runs split, 0 moved |

signoff under the narrowed crossing entry: the tool branch passes 19 checks and fails slack (-20.2 ps, 50
endpoints) and electrical (two scan inputs at the heads of kept runs, 0.3273 and 0.3223 ns against 0.32); the
baseline passes 19 and fails slack (-6.1 ps, 7 endpoints) and electrical (16 pins); crossings and clocks pass on
both. The release 2.0 rerun of the RTL before commit 029bcd8 on all three seeds, from commit 49bfba8, is in
`runs/release-2.0.md` and `runs/release-2.0/cpu-drop-tables.md`.

### Bars on the reduced core (RTL and tool of commit 029bcd8)

Both branches from one placed database in the development build (`make ci-reduced`, `make cpu-reduced-base`),
signoff's timing, layout, logic and decks groups run with the limits of commit 029bcd8, figures from
`flow/scripts/bars.py` (`runs/cpu-reset.md`). The reduced core has one baseline here; the noise in brackets is
the spread of the reduced baselines at commit e5143cd.

| bar | base (noise) | ndft | state |
|---|---|---|---|
| 1 balance: longest chain, L = 95 | 99 | 95 | met |
| 2 shift hold SS / FF, with the scan inputs (ps) | 34.5 / 10.8 | 22.1 / 9.6 | met: no violation |
| 3 func setup SS (ps) | 11.1 (19.4) | 6.7 | within noise |
| 3 func hold SS / FF, functional endpoints (ps) | 39.7 / 12.0 (0.2 / 1.0) | 39.3 / 15.0 | FF met; SS 0.4 below, beyond the old noise, at 39 ps of slack (known issue 20) |
| 3 area (um2) | 1,741.8 (5.2) | 1,701.6 | met (-2.3%) |
| 3 router violations | 0 | 0 | met |
| 4 trace, proof, shift simulation, replays | | 12 passed | met |
| 4 equivalence with scan off (signoff logic) | pass | pass | met |
| signoff timing, layout, logic, decks | 21 passed | 21 passed | met; frozen and antenna not applicable |

## Known issues

Each item gives its reason. Missed targets, failing tests and parts not yet built are all listed here.

1. The release run at commit 6fdd7bc finished on all three seeds, with the RTL before commit 029bcd8; the
   README's core bars now come from the new RTL's layout of the committed seed (item 28). The one tool change since, the scan-out buffer's placement (commit 2523b7b), was run again on seed 3 of the
   release 1.0 core only (`runs/cpu-sobuf.md`): no scan-out buffer is over the slew limit any more, one scan
   input is over by 1.8 ps, and functional setup at SS moved from +2.8 to -12.0 ps, inside the 17.2 ps of rerun
   noise. Seeds 1 and 2 were not rerun with it. Release 2 is not finished. `make l2-release` ran on a clean clone of
   commit e45dcb7 (`ndft --version` 2.0), resumed once from its stamps after a stop, and finished on all three
   seeds with the bars above (`runs/release-2.0.md`). The drop's set was lost with the machine before it
   finished; it was started again from a clean clone of commit 49bfba8, beside `make cpu-release` (the release
   1.0 core with the 2.0 tool), and finished on all three seeds with the bars above (the baseline of seed 2
   routed again alone after the kernel killed its route for memory). The core's set was lost with the machine before it finished; with the RTL change of commit 029bcd8 both
   sets were started again (item 28). In that run the baselines' stitches of one work folder raced for one partial
   Liberty file, and the baseline of seed 3 failed; commit b30df2b fixes the race, and that branch was run again
   alone.
2. The post-route ECO can stop in detailed routing with DRT-1231 (a pin without an access point) on a net that it
   did not touch. On seed 2, `value_q_reg[18]/SE` of a register-file flop loses its access point in every run;
   the ECO routes the named pin's net again after destroying its wires, at most three times, and in the release
   run that routed the round clean at the second attempt. The cause of the lost access point is not found.
3. DRC: signoff's drc check passes on every run, but it samples 36 of the die's 126 windows, and its per-rule count
   of unjudged markers then follows which cells fall in them (V1.S.4: 390 on the tool branch against 346 on the
   baseline, with 8 of spread over the seeds, none on a cell the tool added). The flow's KLayout deck on the whole
   die takes over two hours a layout here. On the seed 1 layouts and the baseline's three seeds it gives V1.S.4 922
   on the tool branch against 895 (spread 19), all inside stock cells and none on a tool cell (`runs/cpu-drc.md`).
   It has not been run on the tool branches of seeds 2 and 3. Whole-die figures come from that deck, not from
   signoff.
4. Electrical: signoff's slew limit fails on the baselines of seeds 1 (222 pins) and 3 (7 pins), on gates that the
   flow's repair left slow, and on the tool branches of seeds 1 (38 pins of functional gates, worst 0.346 ns) and 3
   (4 pins). One of seed 3's is the tool's scan-out buffer `ndft_sobuf_10` (0.431 ns against 0.32 ns): the stitch
   places the buffer beside its port at the die's lower left corner, 122 um from the chain's last flop, whose QN
   drives that wire alone. The stitch now places the buffer beside the chain's last element and the reorder moves
   it with that element (commit 2523b7b, 15 tests from the specification, the mini block's branch passing its 12
   checks); on seed 3's rerun no scan-out buffer is over the limit, and one scan input is, at 0.3218 ns (item 1). The
   baselines also miss functional setup at SS on every seed (-6.6, -17.2 and -0.03 ps).
5. CI time: the CI run of commit 91cc355 passed in 47.7 minutes (2,859 s), against the aim of twenty; what CI
   prints for a passing run is not kept, so which part grew is not known. That of commit b282019, the first with
   the side parts at a lower priority, passed in 26.6 minutes (1,598 s). Before it, the CI run of commit 82a703a passed in 46 minutes, and a rehearsal at 818b371 from a fresh clone in
   39.6 minutes beside two full-size release sets, against the aim of twenty. `make ci` is 165 CPU-minutes of work,
   79% of it in the reduced core's branch; its detailed route and the ECO's routed round (a whole-die detailed
   route, item 25) are the critical path, and every other part ended 27 minutes before it in the rehearsal. From
   commit 1487d94 the other parts run at a lower scheduling priority, and `.ci/run` prints the machine's cores and
   memory, since what CI prints for a passing run is not kept; neither change has been timed in CI yet
   (`runs/ci.md`). Earlier: the CI runs of commits 16cb56c and 188cd6e passed in 51 and 55 minutes,
   with the mini drop routed and its ECO run (a whole-die detailed route each, 23 minutes together in CI). From
   commit 10d5427 the mini drop in CI stops after the clock-tree pass and is checked there (10 checks), and its
   routing and ECO run in `make mini-drop` outside CI; the reduced core still routes and runs the ECO in CI. The
   rehearsal at 6733707 passed from a fresh clone under `env -i` in 99.5 minutes, but beside a full-size release
   set at a load of 30 to 35 with 4 flow threads, so its time is not a quiet machine's; the mini drop finished
   in 9 minutes there, and the reduced core's route and ECO took 75 (`runs/ci.md`). Quiet rehearsals of the same
   reduced flow took 20 to 24 minutes, so CI is expected near 20 to 25 minutes; it has not been timed on a quiet
   machine since.
6. The full-size CPU core is smaller than its estimate: 41,313 cells after synthesis (38,696 without buffers and
   ties, signoff's count) against about 45,000. It was neither padded nor cut. The reduced configuration is now
   planned at 13,500 cells, derived from its parameters in `doc/cpu_core.rst`, and signoff's size check passes.
7. `ndft restitch` on the CPU core's cache-way drop (`make cpu-drop-...`, `CPU_THIRD_DC_WAY`) kept all 3,781
   surviving flops on their old chain in their old order, with 386 new flops, none moved and no run split, but the
   drop was placed afresh, so the reorder, which leaves segments with ORDERED runs as they are, ends with 38,688
   um of scan wire against 8,645 um on the release 1.0 core, and the routed tool branch has 10.8% more wire than
   the drop's baseline (`runs/cpu-drop.md`). On the committed seed the tool branch meets bars 1, 2 and 4 and is
   1.6% smaller, but functional setup at SS is -8.4 ps (total -111.1) against -5.4 (-20.7) on the baseline, and
   two scan inputs at the heads of kept runs are over the slew limit (0.352 and 0.342 ns). The drop has one
   baseline, so its noise is not measured, and the total is beyond the release 1.0 core's noise of 56.4 ps, so
   bar 3 is not shown as met on the drop. The kept order sums the scan hops to 37.0 mm against 10.0 mm for the
   stock stitcher on the same placement, with 179 hops over 40 um on nets that also carry functional loads, but
   none of the 19 failing endpoints' worst paths passes through such a net: they are the instruction cache's LRU
   age updates, where the baseline misses on the data cache's (`runs/cpu-drop.md`, `flow/scripts/scan_hops.py`,
   `flow/scripts/hop_paths.tcl`). Both slew misses are chain heads fed by the scan-in buffer at the port, 166 and
   148 um away; a buffer on long hops is not built (it would change the fresh stitches too). In the release
   rerun from commit 49bfba8 both branches of seed 1 gave the same figures to the last digit; the baseline of seed
   3 ends at +5.7 ps; on seed 2 the baseline ends at +1.2 ps and the tool branch at -27.5 ps (total -548.0, 52
   endpoints) with 9 pins over the slew limit and 102 routing violations left by its ECO (item 27). Against the
   three baselines' noise of 11.1 ps (total 20.7 ps), the totals of both finished pairs and seed 2's worst slack
   are beyond it, so bar 3's functional setup is not met on seeds 1 and 2; on seed 3 the tool branch ends at
   -0.4 ps against +5.7, inside the noise (`runs/release-2.0.md`). With the RTL of commit 029bcd8 the committed
   seed's tool branch ends at -20.2 ps (total -239.8, 50 endpoints) against -6.1 (-31.6) on its baseline, again
   beyond the noise, with two scan inputs at kept runs' heads over the slew limit (0.3273 and 0.3223 ns)
   (`runs/cpu-reset.md`).
8. The planted faults' sharing of the reduced flow's early stages rests on the flow's stamps naming every file a
   stage reads; no drawn row uses it yet (`tests/faults/README.md`).
9. signoff reports a setup slack of exactly 0.0 for the tool branch in every mode, because the lockup latch
   borrows time and OpenSTA gives a borrowing latch zero slack. `flow/scripts/bars.py` leaves latch setup checks
   out unless negative.
10. signoff's functional mode reads the block's SDC, which does not carry the proved false paths to the scan
   inputs, so its functional hold figures include the scan inputs. Both figures are given in the run records.
11. `tests/unit/test_holdfix_openroad.py` runs under `make test-clocktree-openroad`, which builds its databases
    from committed files in about 4.5 minutes (2 passed from a fresh clone), and not in CI, to keep CI near its
    aim. Its copy with late clock leaves is redone by file date, not content.
12. The shift simulation replaces the platform's flop and latch models in its run-time copies with behavioural
    equivalents that sample once the clock nets settle, because a zero-delay flop behind one more clock buffer
    takes its neighbour's new bit. It cannot show a missing latch or a hold miss; the trace and the timing do.
13. After CTS the trace accepts a lockup latch on any leaf of the launch element's branch, not only on the launch
    element's own net, because CTS splits the net.
14. The stock stitcher builds unbalanced chains in no_mix mode (longest 244 against a balanced 237 at full size),
    as expected of the baseline.
15. The CPU flow's SDC sets no asynchronous clock group between core_clk and bus_clk, because signoff treats one
    as removing the bound on the crossings; they are bounded by set_max_delay with set_false_path -hold instead.
16. Rerun noise comes from three seeds only, which can understate the spread, of total negative slack above all.
    The committed seed's baseline, rerun in the release run with the same cells, moved from +0.5 to -6.6 ps of
    functional setup.
17. A stage that runs the tool is redone when any file of the tool changes, since its stamp covers all of
    `ndft/`; the full-size records name the commits whose tool made them.
18. The post-route ECO's functional repair leaves an endpoint within 0.5 ps of the 15 ps margin alone, and one
    whose setup slack has no room for the smallest delay cell is listed as unfixable (two SRAM address pins at
    11 to 12 ps on seed 2's first round). The ECO report's Rounds table counts shift cells only; the functional
    cells are in its own section.
19. `flow/mini/config.mk` needs `FLOW_ROOT` on the command line when ORFS is run on it directly, outside the
    project's make (the user guide says so).
20. The reduced core's functional hold at SS on the tool branch was 0.7 ps below its baseline, beyond 0.2 ps of
    noise, with 38.9 ps of slack (commit e5143cd, before the functional repair after routing existed).
21. The L2 slice's flow runs at 1.9 ns instead of the planned 1.25 ns: its half-cycle paths into the falling-edge
   data arrays and buffers missed by 351 ps at the first placement, since the way enable follows the whole lookup
   decision (`runs/l2.md`). At 1.9 ns every branch of the release run is within 1.5% of the period at the
   slow corner, and signoff fails slack on all three tool branches (-5.6, -2.0 and -2.3 ps) and on the baselines
   of seeds 1 and 3 (-28.8 and -13.7 ps), whose spread of 37.6 ps is the noise. In the first version the baseline
   of seed 1 failed signoff's rtl check from the flop names (item 26); the second version names its flops so that
   signoff pairs them by name (`runs/l2-freeze.md`), and rtl passes on all six branches of the release run. The
   baseline of seed 1 fails electrical (42 pins over the slew limit) in both versions.
22. The reduced L2 configuration has no flow, so signoff's gatesim check fails on it for want of a netlist. Its
    bench catches 28 of 30 of signoff's mutants with the replacement run, and the two survivors are equivalent
    (`runs/l2-mutants.md`). signoff itself once stopped that mutants check with `Text file busy` when it started a
    bench script that it had just written; the same run again passed. The fault is in signoff, not in the bench.
23. Whole-die DRC on the new blocks is not done. The flow's deck (`make l2-drc`, `make cpu-drop-drc` and `make
   cpu-drc` in `flow/drc.mk`) finished on the first version's L2 baseline of seed 1 in 4 h 51 min under load
   (25,739 markers, `runs/l2.md`). On the L2 release layouts it was started on the pair of seed 2 and on the tool
   branch of seed 1 (two threads each, under a load of about 30) and had not finished when this was written;
   after three hours the pair had passed about half of the deck's 272 rule outputs. Those layouts were lost with
   the machine before the runs finished, and must be built again (`make l2-release`). On the drop's release
   layouts the deck was started on the tool branch of seed 1 and stopped in a memory shortage; it has not
   finished on any of them. signoff's sampled drc check passes on every finished branch of both blocks.
24. Memory: with nine full-size flow jobs on the 47 GB machine, the kernel killed the release 1.0 core's ECO on
   seed 3 (12.7 GB) and the drop baseline's detailed route (10.6 GB); the drop's detailed routes peak near 14 GB.
   The release targets run all six branches of one block at once (`RELEASE_JOBS=6`) but let at most three L2
   or two CPU-core detailed routes and routed ECOs run at a time (`FLOW_HEAVY_SLOTS`, lock files taken by
   `flow/scripts/slot.sh`); two blocks' release sets at once are not safe. Even within the two slots, two
   detailed routes (14 GB each), two signoff runs and a whole-die DRC (up to 7 GB) together ran the machine out
   of memory in the release rerun from commit 49bfba8, and the kernel killed a route; signoff runs and DRC are
   not counted by the slots.
25. Each routed round of the post-route ECO is a whole detailed route of the block: 65 minutes for the L2 slice's
   first round under load, and a second routed round for one functional hold cell. This is most of the tool
   branch's time after routing, in CI too. The ECO already routes incrementally (its global routing between
   `-start_incremental` and `-end_incremental`, the other nets' wires kept), but the detailed router still works
   through the whole die on each iteration: with one net's wires destroyed on the routed mini drop it took 318 s,
   as long as the first route (`runs/ci.md`).
26. signoff's rtl check pairs a flop with its RTL register by name only when `_reg` ends the name, and the flow
   names vector flops `age_q_reg[0]`, so most registers are paired by behaviour. That matching failed on the L2
   baseline of seed 1 from one register that synthesis recoded one-hot without a reset, and passed on every other
   routed branch so far. The L2 slice now uses `age_q[0]_reg`; the CPU core keeps the old names because its
   netlist drops are restitched from chains that name its flops that way, so its rtl check still rests on that
   matching.
27. The post-route ECO can leave routing violations and still pass. On the drop's tool branch of seed 2 (release
    rerun from commit 49bfba8) each of its three routed rounds ended with 102 violations by the detailed router's
    own report (85 metal spacing, most between clock roots and the power rails on M1 and M2, 7 end-of-line, and
    10 shorts, 9 of them on nets of the ECO's delay cells), where the flow's route of that branch ended with 0.
    The ECO writes the count into its report and goes on; the tool's checks do not read the router, and
    signoff's router figure (0), drc and lvs checks pass on that layout, so they do not see it either. Bar 3's
    router count is not met on that branch. The cause is not found; a DRT-1231 retry (item 2) ran in one of the
    drop's ECOs before the count was first seen, and is the first suspect. From commit e1168c0 the ECO stops
    with NDFT-111 when its last routed round leaves violations, writes its report (with `routing_violations` in
    the summary) and no database (review row 20, 5 engine tests that failed before the change); the release runs
    in this record were made with the tool before it (`runs/release-2.0.md`).
28. The CPU core's RTL changed at commit 029bcd8 (core-domain reset synchronizers asserting at a clock edge,
    `runs/cpu-reset.md`). The reduced core, and the full-size core's and the drop's committed seed (tool branch
    and baseline), are laid out again with it, as is the full-size core's baseline of seed 3. In the clone of
    that commit, `make cpu-release` and `make cpu-drop-release` were resumed from their stamps by priority, since
    both sets together were estimated at about 145 CPU-hours, more than the time left. Not finished: the
    full-size core's baseline of seed 2 (in detailed routing) and its tool branches of seeds 2 and 3 (routed
    globally), and the drop's seeds 2 and 3 (routed globally). So neither configuration has the rerun
    noise of the new RTL, and the release tables (`make cpu-release-tables`) are not written. The reset check
    lists no path on the full core's synthesized netlist of the clone (35 data pins reached), and `make
    cpu-drop-reset-check` on the drop's synthesized netlist of commit 91cc355 lists none either (35 data pins
    reached).
29. `make l2-reset-check` fails: it lists 11 memory-port flops of the L2 slice (`read_sent_index_q`,
    `sending_word_q`, `sending_index_q`) that the slice's asynchronously asserted reset reaches and does not reset.
    Each is read only behind a flag that the reset clears and is loaded at the edge that sets it, and nothing in the
    slice survives its reset, so the value is never used; this was read from the RTL, not proved. The slice was
    not changed, since a change needs its release set again.
30. The reset check counts a register as reset when either value of the asynchronous register's outputs holds its
    data pin constant, or when the same net clears it asynchronously; a register cleared through a buffered copy
    of that net is not recognized and would be listed. `make crossing-plant` is not in CI (two signoff runs of
    about a minute each on the reduced layout). The least reset length of three `core_clk` cycles comes from a
    zero-delay sweep of a bench copy outside the tree; the committed bench runs at the rated clocks only, where
    four `bus_clk` cycles always cover three of `core_clk`.
31. signoff's clocks check fails on the full-size core's tool branch of the new RTL (commit 029bcd8, seed 1): clock
    slew at TT is 62.2 ps against 60 at three clock pins of the response FIFO (`u_biu.u_rsp_fifo.read_bin_q_reg`),
    on the stock clock tree, which the tool does not change. The baseline of the same seed fails it at the same
    pins with 79.9 ps. It was not mended.