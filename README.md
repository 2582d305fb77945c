# normanton-dft

ndft stitches scan chains into placed ASAP7 blocks. It balances chains across clock domains and edges, puts a
lockup latch at every crossing, reorders the chains after clock-tree synthesis against the built latencies,
repairs shift-mode hold with its own delay cells, and writes a SCANDEF, a STIL description, a replayable change
list and a report. Decisions are made in Python (`ndft/`), and the database, the legalizer and the timer are
reached through Tcl inside OpenROAD (`ndft/tcl/`). The first test block is a five-stage RV32IM CPU core with
caches and an asynchronous bus interface (`rtl/cpu/`), taken through OpenROAD-flow-scripts on the asap7
platform.

The specification is `doc/specification.rst`, with the CPU core in `doc/cpu_core.rst` and its testbench in
`doc/testbench.rst`. `doc/design_review.rst` keeps the findings of the plan's reviews and what covers each.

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

which runs, side by side, the unit tests (`make test`), the CPU core testbench on both configurations
(`make tb-cpu`), and the reduced CPU core through synthesis, the tool's stitch and false-path proof, CTS, the
clock-tree pass, routing and the post-route ECO, followed by the chain trace, the proof on the routed netlist, the
shift simulation and the replay of every pass (`make ci-reduced`). `.ci/run` installs what it needs and calls it.

Full-size runs are one target each, outside CI:

| target | run |
|---|---|
| `make cpu-base` | the baseline: stock stitcher on the placed database, then the stock flow with its repairs, routed |
| `make cpu-ndft-run` | the tool's branch from the same placed database, clock-tree pass and ECO included |
| `make cpu-ndft-checks` | trace, false-path proof, shift simulation and replays on the routed tool branch |
| `make cpu-base-seeds` | the baseline on two further placement seeds, for rerun noise |

## Status

Figures come from the run records in `runs/`, each of which names the commit of the files it ran.

| part | state | evidence |
|---|---|---|
| specification, review table | written | `doc/specification.rst`, `doc/design_review.rst` |
| CPU core RTL and testbench | written; 7 runs pass on both configurations, line coverage 99.0% (full) and 99.6% (reduced), 26 of 30 and 18 of 20 signoff mutants caught | `doc/testbench.rst` |
| stock-stitcher baseline | routed on the reduced core and on three placement seeds of the full-size core; signoff timing, layout, logic and decks run on the committed seed | `runs/cpu-full.md` |
| ndft stitch, replay, trace, simgen | built; run on both configurations | `runs/cpu-reduced.md`, `runs/cpu-full.md` |
| ndft func-paths | built; proves every scan input of both configurations false in functional mode | `doc/specification.rst` |
| ndft reorder, fix-hold, fix-hold --eco | built and called by the CPU flow's tool branch; shift hold met at both sizes by the tool's own repair | `runs/cpu-reduced.md`, `runs/cpu-full.md` |
| restitch after a netlist drop | not built | |
| unit tests | 1,033 pass (`make test`, in the CI rehearsal of `runs/ci.md` and since) | |
| planted faults | F001, F002, F004 and F005 caught, F003 equivalent (`make faults`, outside CI) | `tests/faults/faults.csv` |

### Bars on the full-size core (commit 39fd0a7, committed seed)

Slacks in ps from signoff at the slow (SS) and fast (FF) corners with the 5% derate, from
`flow/scripts/bars.py`, which leaves out the lockup latch's borrowing endpoint. Rerun noise is the spread over
the baseline's three placement seeds. Functional hold is also given without the scan inputs, which signoff's
functional mode times although they are proved false there (`runs/cpu-full.md`).

| bar | base (noise) | ndft | state |
|---|---|---|---|
| 1 balance: longest chain, L = 237 | 244 | 237 | met |
| 2 shift hold SS / FF | 36.8 / 7.4 | 24.0 / 2.8 | met; scan inputs at least 10.0 at FF, by the tool's repair |
| 2 shift setup SS | 188.2 | 187.2 | met |
| 3 func setup SS, worst | 0.5 (17.7) | -16.3 | within noise |
| 3 func setup SS, total | 0 (56.4) | -178.3 | missed (known issue 1) |
| 3 func hold SS, functional endpoints | 39.8 (2.7) | 40.0 | met |
| 3 func hold FF, functional endpoints | 7.8 (1.6) | 2.8 | missed by 3.4 (known issue 2) |
| 3 area (um2) | 5,261.9 (28.7) | 5,173.1 | met (-1.7%) |
| 3 router violations | 0 | 0 | met |
| 3 DRC markers per rule | | | missed in 6 unjudged rules (known issue 3) |
| 4 trace, shift simulation, replay of every pass | | pass | met |
| 4 equivalence with scan off | pass | pass | met |

### Bars on the reduced core (commit 39fd0a7)

| bar | base | ndft | state |
|---|---|---|---|
| 1 balance: longest chain, L = 95 | 99 | 95 | met |
| 2 shift hold SS / FF (ps) | 35.9 / 8.8 | 26.2 / 10.0 | met, by the tool's repair |
| 3 func setup SS (ps) | 19.6 | 6.6 | 13.0 ps worse; the reduced core's noise is not measured |
| 3 area (um2) | 1,739.5 | 1,697.9 | met (-2.4%) |
| 4 trace, shift simulation, replay, equivalence | | pass | met |
| signoff timing, layout, logic | | 18 checks pass, size fails | known issue 6 |

## Known issues

Each item gives its reason. Missed targets, failing tests and parts not yet built are all listed here.

1. Functional setup at full size: the tool branch's total negative setup slack at SS is -178.3 ps over 26
   multiplier endpoints, against 0 on the baseline's committed seed and a rerun noise of 56.4 ps; its worst slack
   (-16.3 ps) lies within the noise (17.7 ps). Timing the branch's databases before and after each pass showed that
   the post-route ECO cost 0.2 ps and the clock-tree pass after CTS 4.9 ps, by lengthening scan hops out of flops
   that start critical paths. A reorder that keeps those hops short is being built; the rest of the loss came
   with global routing and its repair, whose result spreads by 29 ps over the baseline's seeds.
2. Functional hold at FF at full size: 2.8 ps at an SRAM write-data pin on the tool branch, against 7.8 ps on the
   baseline with 1.6 ps of noise. Both are the flow's own hold repair of a functional path, with the same margin;
   the cause of the difference is not found.
3. DRC: signoff's drc check passes on every run, but by the letter of bar 3 (no rule with more markers than the
   baseline) the tool branch has more unjudged markers in six kit rules of signoff's 36 sampled windows, M4.S.5
   (+33) and V1.S.4 (+24) beyond the baseline seeds' spread. These rules are broken by stock blocks too.
4. Electrical: every full-size run fails signoff's slew limit on some pins left by the flow's repair: the baseline
   on 219 pins (seed 1), 0 (seed 2) and 7 (seed 3), the tool branch on 36 (worst 0.356 ns at a buffer of the flow's
   repair). Seed 2 and seed 3 of the baseline also miss functional setup (-17.2 and -0.03 ps).
5. CI takes longer than its twenty-minute aim: the last rehearsal of `.ci/run` in a fresh clone passed in 23.5
   minutes (`runs/ci.md`). The reduced core's detailed routing and the ECO's detailed routing are half of it; each
   ECO round repeats the whole block's pin access. A larger hold margin
   before routing, to leave the ECO nothing to do, cost 1,134 delay cells on the reduced core and was dropped.
6. The CPU core is smaller than its estimates: 34,627 cells after synthesis at full size against about 45,000,
   and 13,413 in the reduced configuration against about 5,000. The designs were neither padded nor cut. The
   reduced count exceeds 1.5 times the planned 5,000, which signoff's size check fails.
7. `ndft restitch` (netlist drops) is not built.
8. `make faults` is not part of `make ci`, to keep CI near its aim; its last run is in the table above.
9. signoff reports a setup slack of exactly 0.0 for the tool branch in every mode, because the lockup latch
   borrows time and OpenSTA gives a borrowing latch zero slack. `flow/scripts/bars.py` leaves latch setup checks
   out unless negative.
10. signoff's functional mode reads the block's SDC, which does not carry the proved false paths to the scan
    inputs, so its functional hold figures include the scan inputs. Both figures are given.
11. `tests/unit/test_holdfix_openroad.py` needs CTS databases of the mini block that only the clock-tree pass's
    bring-up built, so it runs under `make test-clocktree-openroad` and not in CI.
12. The shift simulation replaces the platform's flop and latch models in its run-time copies with behavioural
    equivalents that sample once the clock nets settle, because a zero-delay flop behind one more clock buffer
    takes its neighbour's new bit. It cannot show a missing latch or a hold miss; the trace and the timing do.
13. After CTS the trace accepts a lockup latch on any leaf of the launch element's branch, not only on the launch
    element's own net, because CTS splits the net.
14. The stock stitcher builds unbalanced chains in no_mix mode (longest 244 against a balanced 237 at full size),
    as expected of the baseline.
15. The CPU flow's SDC sets no asynchronous clock group between core_clk and bus_clk, because signoff treats one
    as removing the bound on the crossings; they are bounded by set_max_delay with set_false_path -hold instead.
16. The stage report dates the committed seed's baseline stages as stale, because the placement stage was run
    again, with an identical database (sha256 95bfd138...), after the baseline's stitch had started.
17. Rerun noise comes from three seeds only, which can understate the spread of total negative slack.
