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
    bin/ndft trace --netlist final.v --lib ... --constraints scan.tcl --scandef OUT/scan.def --stil OUT/scan.stil
    bin/ndft simgen --stil OUT/scan.stil --netlist final.v --out-dir SIM --run
    bin/ndft replay --db 3_place.odb --changes OUT/changes.tcl --out-db replayed.odb
    bin/ndft dbdiff replayed.odb stitched.odb

The scan constraints of the CPU core are in `flow/cpu/scan.tcl`.

## Tests

The test command is

    make ci

which runs the unit tests (`make test`), the CPU core testbench on both configurations (`make tb-cpu`), and the
reduced CPU core through synthesis, the tool's stitch, CTS and routing, followed by the chain trace, the shift
simulation and the replay comparison (`make ci-reduced`). `.ci/run` installs what it needs and calls it.

Full-size runs are one target each, outside CI:

| target | run |
|---|---|
| `make cpu-base` | the baseline: stock stitcher on the placed database, then the stock flow with its repairs, routed |
| `make cpu-ndft NDFT_STITCH_ARGS=...` | the tool's branch from the same placed database |
| `make cpu-base-seeds` | the baseline on the two further seeds, for rerun noise |

## Status

Figures come from the run records in `runs/`, each of which names the commit of the files it ran.

| part | state | evidence |
|---|---|---|
| specification, review table | written | `doc/specification.rst`, `doc/design_review.rst` |
| CPU core RTL and testbench | written; 7 runs pass on both configurations, line coverage 99.0% (full) and 99.6% (reduced), 26 of 30 and 18 of 20 signoff mutants caught | `doc/testbench.rst` |
| stock-stitcher baseline | routed on the reduced core and on the full-size core's committed seed; extra seeds not run | `runs/cpu-reduced.md`, `runs/cpu-full.md` |
| ndft stitch, replay, trace, simgen | built; on the reduced and the full-size core the routed netlist traces clean against the SCANDEF and STIL, every chain shifts a random pattern, and the change list replays to an equal database | `runs/cpu-reduced.md`, `runs/cpu-full.md` |
| ndft reorder and fix-hold | built and tested on the mini block; not yet part of the CPU flow branches | `doc/specification.rst`, tests |
| restitch after a netlist drop | not built | |
| unit tests | 972 pass and one strict expected failure (`make test`) | |

### Bars on the reduced core (commit e83828a)

| bar | base | ndft | state |
|---|---|---|---|
| 1 balance: longest chain, L = 95 | 99 | 95 | met by ndft |
| 2 shift hold, worst at FF (ps) | 8.8 | 10.1 | met on both, by the flow's own hold repair; the tool's clock-tree pass did not run |
| 2 shift setup | met | met | |
| 3 func hold, worst at FF (ps) | 8.8 | 10.1 | no worse |
| 3 func setup, worst at SS (ps) | 19.6 | 11.3 (0.0 reported for a borrowing lockup latch) | 8.3 ps worse; rerun noise not measured |
| 3 area (um2) | 1,739.5 | 1,729.9 | met (-0.6%) |
| 3 router violations | 0 | 0 | met; the kit's DRC deck not run |
| 4 trace, shift simulation | | pass | met |
| 4 equivalence | | | not run |
| signoff electrical | pass | fail (unbuffered scan-in ports, since fixed in the tool, not rerun) | open |

### Bars on the full-size core (commit e83828a, committed seed)

Slacks in ps from signoff at the slow (SS) and fast (FF) corners with the 5% derate; total negative slack is 0
in every mode and corner of both branches.

| bar | base | ndft | state |
|---|---|---|---|
| 1 balance: longest chain, L = 237 | 244 | 237 | met by ndft |
| 2 shift hold SS / FF | 36.8 / 7.4 | 21.2 / 2.5 | met, by the flow's own hold repair |
| 2 shift setup SS | 188.2 | 184.2 | met |
| 3 func setup SS | 0.5 | 10.5 | no worse |
| 3 func hold FF | 7.4 | 2.5 | 4.9 ps worse; rerun noise not measured |
| 3 area (um2) | 5,261.9 | 5,255.4 | met (-0.12%) |
| 3 router violations | 0 | 0 | met; the kit's DRC deck not run |
| 4 trace, shift simulation, replay | | pass | met |
| 4 equivalence | | | not run |
| signoff electrical, clocks | electrical fails | electrical and clocks fail | open (known issues 10, 16, 17) |

## Known issues

Each item gives its reason. Missed targets, failing tests and parts not yet built are all listed here.

1. The full-size baseline has been routed on its committed seed only. The two further seeds were stopped when
   the tool branch's detailed routing was killed for lack of memory with four routes running, so rerun noise is
   not measured, and bar 3 has no noise figure to compare against.
2. The flow's extra seeds vary only the detailed router (`OR_SEED`), from the committed seed's global route,
   because OpenROAD's global placer takes no seed. The requirements ask for three placement seeds; that needs a
   placement perturbation, which is not built.
3. The CPU core is smaller than its estimates: 34,627 cells after synthesis at full size against about 45,000,
   and 13,413 in the reduced configuration against about 5,000. The designs were neither padded nor cut. The
   reduced count exceeds 1.5 times the planned 5,000, which signoff's size check fails.
4. CI takes longer than its twenty-minute aim: a rehearsal of `.ci/run` in a fresh clone took 32 minutes on a
   shared machine, 15 of them in the reduced core's detailed routing (`runs/ci.md`).
5. The planted-fault table (`tests/faults/faults.csv`) is committed, but `make faults` is not yet part of
   `make ci`. Its last run caught F002 and F004, missed F001 (fix-hold had no test then; it has now) and could not
   run F005 (its check named a configuration that did not exist; now corrected, not rerun).
6. The clock-tree pass (`ndft reorder`, `ndft fix-hold`, `ndft fix-hold --eco`) is not called by the CPU flow
   branches yet, so the full-size shift-hold figures are the flow's own repair, or none.
7. The tool branch's flow times functional paths with scan enable held at 0, but the scan inputs' hold checks
   stay active (the Liberty checks carry no condition), so the flow's hold repair still pads scan paths. A false
   path to the scan inputs in func mode, with its proof from the scan cells' next-state function, is not written.
8. `ndft restitch` (netlist drops) is not built. `ndft reorder` writes ORDERED runs back as FLOATING lists; its
   test is kept as a strict expected failure.
9. signoff reports a setup slack of exactly 0.0 for the tool branch in every mode, because the lockup latch
   borrows time and OpenSTA gives a borrowing latch zero slack. The functional setup comparison of bar 3 must leave
   latch endpoints out; no script makes it yet.
10. The reduced core's tool branch failed signoff's electrical check on 16 unbuffered scan-in ports. The tool now
    buffers them (`ndft_sibuf_<chain>`); the run has not been repeated.
11. signoff's logic and decks groups (equivalence, structure, crossings, gate simulation, DRC, LVS) have not been
    run on either branch.
12. `tests/unit/test_holdfix_openroad.py` needs CTS databases of the mini block that only the clock-tree pass's
    bring-up built, so it runs under `make test-clocktree-openroad` and not in CI.
13. The shift simulation replaces the platform's flop and latch models in its run-time copies with behavioural
    equivalents that sample once the clock nets settle, because a zero-delay flop behind one more clock buffer
    takes its neighbour's new bit. It cannot show a missing latch or a hold miss; the trace and the timing do.
14. After CTS the trace accepts a lockup latch on any leaf of the launch element's branch, not only on the launch
    element's own net, because CTS splits the net.
15. The stock stitcher builds unbalanced chains in no_mix mode (longest 99 against a balanced 95 on the reduced
    core), as expected of the baseline.
16. The full-size baseline fails signoff's electrical check on 219 pins whose slew exceeds 0.32 ns, inputs of
    gates that the flow's timing repair cloned. The tool branch has 6 such pins, at 0.3208 ns.
17. The full-size tool branch fails signoff's clock-slew limit at the typical corner on 4 clock pins of the bus
    FIFO storage (60.8 ps against 60); the baseline passes it. The tree is the stock CTS's; the cause is not yet
    found.
18. The CPU flow's SDC sets no asynchronous clock group between core_clk and bus_clk, because signoff treats one
    as removing the bound on the crossings; they are bounded by set_max_delay with set_false_path -hold instead.

