# Full-size CPU core: baseline on the committed seed, and the first tool branch

Both branches start from one placed database (`build/cpu/full/results/asap7/cpu_core/place/3_place.odb`, sha256
`95bfd1381571b833...`), made by `make cpu-place` from the files frozen at commit e83828a (`runs/cpu-freeze.md`).
The baseline (`make cpu-base`) stitches it with the stock stitcher; the tool branch (`make cpu-ndft`) with
`ndft stitch`. Both then take the stock flow through CTS with its repairs, global and detailed routing and the
final stage. The core clock is 1.25 ns: at the first placement with 1.0 ns the worst setup slack was -387 ps,
and with 1.25 ns and ABC's area script -37 ps before repair. The runs shared the machine with up to three other
routes, so their wall times are long.

## Stage times, baseline

From `flow/scripts/stage_report.py build/cpu/full place base`.

| stage | wall (min) | peak memory (GB) | std cells | std-cell area (um2) |
|---|---:|---:|---:|---:|
| synth | 1.6 | 0.79 | 41,313 | 4,685.9 |
| floorplan | 2.1 | 0.98 | 41,338 | 4,687.0 |
| place | 7.2 | 1.48 | 46,602 | 5,192.6 |
| stitch (stock) | 0.6 | 1.12 | | |
| cts | 13.6 | 2.32 | 44,688 | 5,293.3 |
| grt | 28.8 | 2.98 | 44,884 | 5,312.4 |
| route | 54.7 | 13.13 | | |
| final | 6.5 | 3.27 | 44,884 | 5,312.4 |

## Chains

| | baseline | ndft |
|---|---|---|
| scan flops stitched | 3,782 | 3,782 |
| left off | 48 (6 reset-synchronizer flops, 32 synchronizer stages, 4 dont-touch spares, 6 clock gates) | the same 48 |
| lengths | 186 to 244 (max_length 244; domains bus falling 373, core rising 3,409) | 236 or 237 (L = 237) |
| longest chain against L + 1 = 238 | 244, fails bar 1 | 237, meets bar 1 |
| lockup latches | none | 1, bus falling to core rising on chain 3 (DLLx1 on the bus branch) |
| tool wall time | 0.6 min (stitch stage) | 25 s for `ndft stitch` (3.3 s reading the view, 0.7 s planning), 0.88 GB |

## Signoff, baseline

`signoff run signoff/cpu.toml -D config=full -D variant=base --only timing,layout --out build/signoff-runs/full-base`.
Slacks in ps with the 5% derate. Total negative slack is 0 wherever the worst slack is not negative, since
signoff's slack check passed in every mode and corner.

| figure | SS | FF |
|---|---:|---:|
| func setup (worst) | 0.5 | 276.7 |
| func hold (worst) | 36.8 | 7.4 |
| shift setup (worst) | 188.2 | 651.3 |
| shift hold (worst) | 36.8 | 7.4 |

| figure | value |
|---|---|
| std-cell area without fill, taps or macros | 5,261.9 um2 |
| router violations | 0 |
| wire length | 202,570 um |
| power (workload) | 34.3 mW |
| checks | 13 passed; electrical failed; antenna N/A |

The routed functional setup slack at the slow corner is +0.5 ps at 1.25 ns, within 5% of the period. The
electrical check fails on slew:

    fail slew/func/SS: 219 pins over; worst clone14383/A 0.6422 ns (at most 0.32), clone14376/A 0.6415 ns (at most 0.32)

The pins are inputs of gates that the flow's timing repair cloned, on nets it left without a buffer. This is the
stock flow's result and stands in the known issues. Not run on the baseline: signoff's function, logic and decks
groups, and the two further seeds (stopped, see below).

## First tool branch, without the clock-tree pass (commit e83828a)

`make cpu-ndft` with the stitch arguments of `flow/checks.mk`; its detailed routing was run again after the
memory kill described under Seeds, from the same global route. The branch does not call the tool's clock-tree
pass yet, so its shift-mode figures come from the flow's own hold repair.

| stage | wall (min) | peak memory (GB) | std cells | std-cell area (um2) |
|---|---:|---:|---:|---:|
| stitch (ndft) | 0.4 | 0.88 | | |
| cts | 8.8 | 1.66 | 44,852 | 5,284.6 |
| grt | 21.1 | 2.20 | 45,061 | 5,305.9 |
| route (second attempt) | 34.8 | 13.82 | | |
| final | 4.4 | 2.53 | 45,061 | 5,305.9 |

`signoff run signoff/cpu.toml -D config=full -D variant=ndft --only timing,layout --out build/signoff-runs/full-ndft`.
The worst setup figures leave out the lockup latch's endpoint, which borrows time and is given zero slack by
OpenSTA; they come from signoff's endpoint tables (`timing/MODE/CORNER/sta.tsv`). No endpoint has negative setup
or hold slack in either branch, so total negative slack is 0 in both.

| figure (ps, um2) | baseline | ndft | bar |
|---|---:|---:|---|
| longest chain (L = 237) | 244 | 237 | 1: met by ndft only |
| shift hold SS / FF | 36.8 / 7.4 | 21.2 / 2.5 | 2: met in both, by the flow's repair |
| shift setup SS | 188.2 | 184.2 | 2: met |
| func setup SS / FF | 0.5 / 281.0 | 10.5 / 280.6 | 3: no worse |
| func hold SS / FF | 36.8 / 7.4 | 29.6 / 2.5 | 3: 4.9 ps worse at FF; rerun noise not measured |
| std-cell area | 5,261.9 | 5,255.4 | 3: met (-0.12%) |
| router violations | 0 | 0 | 3: met (the kit's DRC deck not run) |
| signoff checks failed | electrical (219 slew pins) | electrical (6 slew pins at 0.3208 ns against 0.32, 16 unbuffered scan-in ports), clocks (4 clock pins at 60.8 ps against 60 at TT) | |

The tool's checks on the routed netlist (`make cpu-ndft-checks`):

    trace: pass (7 s)
    shift simulation: pass (86 s)
    replay: pass (15 s)
    replay equals the run: pass (9 s)
    5 passed, 0 failed

The trace found the one crossing with its latch: `u_biu.req_out_q_reg[7]` (bus branch, F) through
`ndft_lockup_3_0` (DLLx1, transparent low, on the bus branch) to a register-file flop (core branch, R).

The scan-in ports were unbuffered because the tool connected each chain's first flop to its port; the tool now
adds a buffer there, after this run. The clock-slew misses are on the bus-side FIFO storage flops and come from
the tree the stock CTS built; they are not yet explained. Equivalence with test mode and scan enable held at 0
has not been run on this branch.

The picture of the tool branch's placement is at the end of this record, from its latest run.

## First attempt at the seeds

The two further seeds were first run as detailed routing alone (OR_SEED 2 and 3 from the committed seed's global
route), beside the two branches. With four detailed routes running, the kernel killed the tool branch's route for
lack of memory (13.0 GB at the time, 43.9 minutes in), so the seeds were stopped and the tool branch's route was
run again alone with the baseline's. Those seeds did not vary placement, and were replaced by the placement seeds
below.

![placement of the full-size core, baseline](cpu-full-base-placement.png)

Macros are dark grey, sequential cells blue, other cells light grey.

## Baseline: logic and decks groups

`signoff run signoff/cpu.toml -D config=full -D variant=base --only logic` and `--only decks`, on the committed
seed's final database (folders `full-base-logic`, `full-base-decks`):

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 126 windows; --seed draws others
          note: 11387 markers lie in 15 rules that stock blocks break too, and are not judged

Equivalence holds with scan_en and test_mode at 0. The DRC deck ran on signoff's sample of 36 windows; its
unjudged markers are compared per rule under the tool branch below.

## Placement seeds (commit 39fd0a7)

`make cpu-base-seed2` and `make cpu-base-seed3`: the baseline from placements of their own. The flow's initial
placement is made, every movable cell is moved by up to 10 um at random (Tcl's generator seeded with the seed),
and global placement starts from there (`flow/scripts/place_seed.tcl`). A first version of the hook left seeds 2
and 3 identical (same database hash), because the flow asks for `-force_center_initial_place`, which puts every
cell back at the centre even when the initial placement is skipped; the hook now takes that flag out of the flow's
call, and the two seeds differ (reduced core: HPWL 39.47 and 39.43 m against 39.32 m for the committed seed).
Synthesis and floorplan are the committed seed's. The seeds ran two at a time beside the tool branch.

| stage | seed 2 wall (min) | seed 2 peak (GB) | seed 3 wall (min) | seed 3 peak (GB) |
|---|---:|---:|---:|---:|
| place | 6.4 | 1.44 | 7.2 | 1.44 |
| stitch (stock) | 0.8 | 1.07 | 0.7 | 1.07 |
| cts | 11.1 | 2.22 | 24.8 | 2.12 |
| grt | 32.1 | 2.62 | 23.2 | 2.67 |
| route | 29.5 | 12.37 | 29.4 | 12.45 |
| final | 4.2 | 2.99 | 3.4 | 3.02 |

Both seeds stitched the same 3,782 flops into chains of 186 to 244 flops (max_length 244) and left off the same
48. Router violations are 0 in all three. `signoff run ... -D variant=base-seedN --only timing,layout`, tabulated
by `flow/scripts/bars.py base=... seed2=... seed3=... --noise base seed2 seed3` (ps, um2):

| figure | seed 1 (committed) | seed 2 | seed 3 | rerun noise |
|---|---:|---:|---:|---:|
| std-cell area | 5,261.9 | 5,290.6 | 5,279.1 | 28.7 |
| func setup SS, worst / total | 0.5 / 0 | -17.2 / -56.4 | -0.03 / -0.03 | 17.7 / 56.4 |
| func hold SS / FF | 36.8 / 7.4 | 31.8 / 9.0 | 35.5 / 7.4 | 5.1 / 1.6 |
| shift setup SS | 188.2 | 201.8 | 183.8 | 18.0 |
| shift hold SS / FF | 36.8 / 7.4 | 31.8 / 9.0 | 35.5 / 7.4 | 5.1 / 1.6 |

Seed 2 misses functional setup at SS on 13 endpoints (multiplier product registers) and seed 3 on one, by
0.03 ps; both fail signoff's slack check, and seed 3 fails electrical on 7 slew pins. The baseline's own functional
setup thus swings by 17.7 ps from the placement alone.

Decks on the seeds (`--only decks`): both pass, with the per-rule counts of unjudged markers in the table under
the tool branch below.

## Tool branch with the clock-tree pass (commit 39fd0a7)

`make cpu-ndft-run` from the committed seed's placed database. The branch's flow repairs functional paths only
(its SDC adds the false paths that `ndft func-paths` proved: 3,782 of 3,782 scan inputs and the one latch input),
and shift hold is left to the tool: `ndft reorder` and `ndft fix-hold` after CTS, `ndft fix-hold --eco` after
routing. The flow's CTS repair inserted 95 hold buffers for 76 functional endpoints, against the baseline's 1,367
for 1,297, most of which were scan inputs.

From `flow/scripts/stage_report.py build/cpu/full place ndft`:

| stage | wall (min) | peak (GB) | cells | std-cell area (um2) | notes |
|---|---:|---:|---:|---:|---|
| stitch | 0.5 | 0.84 | | | 16 chains, 3,782 flops, longest 237, one DLLx1 |
| func-paths | 0.1 | 0.27 | | | 3,783 pins proved |
| cts | 7.1 | 1.59 | 43,419 | 5,180.1 | |
| reorder | 2.3 | 1.87 | | | 2,027 scan inputs reconnected; estimated short hops 509 to 155 |
| fix-hold | 3.4 | 1.98 | | | 173 delay cells, 12.66 um2, in 3 passes |
| grt | 27.3 | 2.08 | 43,791 | 5,216.9 | |
| route | 35.7 | 12.43 | | | 0 violations |
| fix-hold --eco | 31.2 | 12.90 | | | 92 delay cells, 6.71 um2, 3 rounds |
| final | 3.0 | 2.40 | 43,883 | 5,223.6 | |

Shift hold before and after the tool's passes, from their reports (ps, worst over the 3,783 chained inputs):

| point | slow | fast | fast inputs under 10 ps / failing |
|---|---:|---:|---:|
| after CTS and reorder | -0.8 | -18.1 | 172 / 41 |
| after fix-hold | 22.9 | 10.0 | 0 / 0 |
| after routing, extracted | 21.3 | 2.1 | 91 / 0 |
| after fix-hold --eco | 24.0 | 10.0 | 0 / 0 |

Routing left no shift hold violation, only 91 inputs under the margin. The ECO's first round added 91 cells
(1,095 s of detailed routing), its second one more (480 s), and its third found none.

`make cpu-ndft-checks` passed all 12 checks: trace (16 chains, 3,782 flops, 1 latch, 0 mismatches), the
false-path proof on the routed netlist, the shift simulation (16 chains loaded and unloaded in 237 cycles), and
the replay of stitch, reorder, fix-hold and fix-hold --eco, each equal to the run's database.

`signoff run signoff/cpu.toml -D config=full -D variant=ndft` with `--only timing,layout` (folder `full-ndft-ct`),
`--only logic` and `--only decks`. The timing figures leave out the lockup latch's borrowing endpoint. The second
column set leaves out the scan inputs and the latch input (`--leave-out '*/SI' 'ndft_lockup_*/D'`), whose checks
signoff's functional mode still times although `ndft func-paths` proved them false there; on the baseline these
are the inputs that the flow padded.

| figure (ps, um2) | baseline seed 1 | ndft | noise | functional endpoints: baseline | ndft | noise | bar |
|---|---:|---:|---:|---:|---:|---:|---|
| longest chain (L = 237) | 244 | 237 | | | | | 1: met |
| shift hold SS / FF | 36.8 / 7.4 | 24.0 / 2.8 | | | | | 2: met, no violation |
| shift setup SS | 188.2 | 187.2 | | | | | 2: met |
| func setup SS worst | 0.5 | -16.3 | 17.7 | 0.5 | -16.3 | 17.7 | 3: within noise |
| func setup SS total | 0 | -178.3 | 56.4 | 0 | -178.3 | 56.4 | 3: missed by 121.9 |
| func hold SS worst | 36.8 | 24.0 | 5.1 | 39.8 | 40.0 | 2.7 | 3: met on functional endpoints |
| func hold FF worst | 7.4 | 2.8 | 1.6 | 7.8 | 2.8 | 1.6 | 3: missed by 3.4 |
| func setup FF, hold totals | met | met | | | | | 3: met |
| std-cell area | 5,261.9 | 5,173.1 | 28.7 | | | | 3: met (-1.7%) |
| router violations | 0 | 0 | | | | | 3: met |
| equivalence, scan off | pass | pass | | | | | 4: met |

signoff failed slack (functional setup at SS, 26 endpoints) and electrical (36 slew pins at SS, worst 0.356 ns at
`place11908/A`, a buffer of the flow's repair) on the tool branch; clocks, the check that failed the first tool
branch, passed. logic passed (size, structure, equiv, crossings, rtl) and so did decks (drc, lvs).

The worst functional hold at FF (2.8 ps) is an instruction-cache tag SRAM's write-data pin, repaired by the flow,
not a scan path. The functional setup misses are multiplier paths. To find which step lost them, the branch's
databases were timed before and after each of the tool's passes with the same SDC (`build/diag`, OpenROAD's STA
at the slow corner):

| database | parasitics | worst setup | total negative |
|---|---|---:|---:|
| flow's CTS (4_cts_flow.odb) | placement estimate | +0.39 | 0 |
| after reorder and fix-hold (4_cts.odb) | placement estimate | -4.53 | -26.2 |
| flow's route (5_route_flow.odb) | extracted | -16.11 | -174.1 |
| after fix-hold --eco (5_route.odb) | extracted | -16.34 | -178.3 |

The ECO cost 0.2 ps. The clock-tree pass after CTS cost 4.9 ps: the reorder lengthened scan hops out of flops that
start critical functional paths, for example `m_result_q_reg[5]/QN`, whose load rose from 2.47 to 3.01 fF and whose
clock-to-output from 77.2 to 80.9 ps. The rest came with global routing, its repair and detailed routing, whose
worst setup after repair spread from -5.4 to -34.1 ps over the baseline's three seeds. The reorder was changed
to keep those hops short, and the branch was run again (next section).

Unjudged DRC markers per rule in signoff's 36 sampled windows (the same windows on every run, since the die is
the same):

| rule | seed 1 | seed 2 | seed 3 | ndft | seeds' spread |
|---|---:|---:|---:|---:|---:|
| GATE.S.1 | 22 | 0 | 0 | 0 | 22 |
| LIG.LISD.S.7 | 12 | 0 | 0 | 12 | 12 |
| LIG.S.4-5 | 1,482 | 1,473 | 1,586 | 1,537 | 113 |
| LIG.SDT.S.8 | 3 | 0 | 0 | 3 | 3 |
| M1.S.2 | 1,666 | 1,672 | 1,782 | 1,757 | 116 |
| M1.S.6 | 357 | 423 | 381 | 360 | 66 |
| M4.S.3 | 16 | 9 | 20 | 12 | 11 |
| M4.S.4 | 4 | 5 | 8 | 4 | 4 |
| M4.S.5 | 592 | 591 | 570 | 625 | 22 |
| M5.S.5 | 20 | 14 | 6 | 16 | 14 |
| V0.S.1 | 10 | 4 | 2 | 10 | 8 |
| V1.S.4 | 346 | 354 | 346 | 370 | 8 |
| V2.M3.AUX.2 | 1,981 | 2,017 | 1,981 | 2,003 | 36 |
| V4.M5.AUX.2 | 4,108 | 4,096 | 4,108 | 4,068 | 12 |
| V5.M6.AUX.2 | 768 | 728 | 773 | 733 | 45 |

signoff judges none of these rules, which stock blocks break too, and passes drc on every run. By the letter of
bar 3 (no rule with more markers than the baseline) the tool branch misses in six rules, two of them (M4.S.5 by
33 and V1.S.4 by 24) beyond the spread of the baseline's seeds.

## Tool branch with the setup guard (commits e5143cd and 32c03eb)

The same target, `make cpu-ndft-run`, again from the committed seed's placed database, after the reorder was made
to guard functional setup (commit e5143cd): it times functional mode before it reorders, and a hop out of a flop
with little functional setup slack may not grow (the specification's clock-tree pass). During the run's ECO the
post-route tolerance of commit 32c03eb landed, so the ECO's second round already left inputs within 0.5 ps of the
margin alone; its first round chose as before. The flow and RTL are unchanged.

Before routing, with the flow's placement estimate and the same SDC (`build/diag`, slow corner for setup, fast for
hold):

| database | worst setup | total negative | worst hold FF |
|---|---:|---:|---:|
| flow's CTS (4_cts_flow.odb) | +0.39 | 0 | 14.7 |
| after reorder (20 hops held back) and fix-hold (179 cells) | +0.36 | 0 | 14.7 |

From `flow/scripts/stage_report.py build/cpu/full place ndft`:

| stage | wall (min) | peak (GB) | cells | std-cell area (um2) | notes |
|---|---:|---:|---:|---:|---|
| stitch | 0.4 | 0.83 | | | 16 chains, 3,782 flops, longest 237 |
| func-paths | 0.1 | 0.26 | | | 3,783 pins proved |
| cts | 5.3 | 1.59 | 43,419 | 5,180.1 | |
| reorder | 2.3 | 1.88 | | | 2,005 scan inputs reconnected; estimated short hops 509 to 161 |
| fix-hold | 2.6 | 1.99 | | | 179 delay cells, 13.06 um2 |
| grt | 17.8 | 2.10 | 43,736 | 5,210.2 | |
| route | 24.4 | 12.36 | | | 0 violations |
| fix-hold --eco | 16.7 | 12.79 | | | 80 delay cells, 5.83 um2, one routed round |
| final | 2.4 | 2.41 | 43,816 | 5,216.1 | |

After routing, extraction found no shift hold violation and 80 scan inputs under the 10 ps margin at the fast
corner (worst 2.2 ps). The ECO's first round repaired them in 911 s, 825 of them detailed routing; its second found
two inputs at 9.6 ps, within the tolerance, and routed nothing.

`make cpu-ndft-checks` passed all 12 checks again. signoff (`full-ndft-guard`, `full-ndft-guard-logic`,
`full-ndft-guard-decks`) passed 13 timing and layout checks, failing electrical only (38 slew pins at SS, worst
0.346 ns at `_57318_/A2`, all inputs of functional gates, none a scan pin or on a cell the tool added), all 5
logic checks and both decks checks. Functional
setup passes signoff's slack check.

| figure (ps, um2) | baseline seed 1 | noise | ndft | bar |
|---|---:|---:|---:|---|
| longest chain (L = 237) | 244 | | 237 | 1: met |
| shift hold SS / FF | 36.8 / 7.4 | | 26.3 / 3.1 | 2: met, no violation; scan inputs at least 9.6 at FF |
| shift setup SS | 188.2 | 18.0 | 187.3 | 2: met |
| func setup SS, worst / total | 0.5 / 0 | 17.7 / 56.4 | 1.8 / 0 | 3: met |
| func setup FF, worst | 276.7 | 3.2 | 278.7 | 3: met |
| func hold SS, functional endpoints | 39.8 | 2.7 | 39.8 | 3: met |
| func hold FF, functional endpoints | 7.8 | 1.6 | 3.1 | 3: missed by 3.1 |
| std-cell area | 5,261.9 | 28.7 | 5,165.6 | 3: met (-1.8%) |
| router violations | 0 | | 0 | 3: met |
| equivalence with scan off | pass | | pass | 4: met |

The functional hold miss at FF is again the flow's repair of a functional path into an SRAM's write-data pin. At
CTS the path has 19.2 ps of hold at FF before the clock-tree pass and 18.8 ps after it (placement estimate), so the
tool's passes moved it by 0.3 ps; routing took it to 3.1 ps. The baseline's routed worst is 7.8 ps, on another SRAM
pin.

Unjudged DRC markers per rule in the same 36 windows:

| rule | seed 1 | seed 2 | seed 3 | ndft | seeds' spread |
|---|---:|---:|---:|---:|---:|
| GATE.S.1 | 22 | 0 | 0 | 0 | 22 |
| LIG.LISD.S.7 | 12 | 0 | 0 | 12 | 12 |
| LIG.S.4-5 | 1,482 | 1,473 | 1,586 | 1,486 | 113 |
| LIG.SDT.S.8 | 3 | 0 | 0 | 3 | 3 |
| M1.S.2 | 1,666 | 1,672 | 1,782 | 1,682 | 116 |
| M1.S.6 | 357 | 423 | 381 | 364 | 66 |
| M4.S.3 | 16 | 9 | 20 | 12 | 11 |
| M4.S.4 | 4 | 5 | 8 | 2 | 4 |
| M4.S.5 | 592 | 591 | 570 | 560 | 22 |
| M5.S.5 | 20 | 14 | 6 | 12 | 14 |
| V0.S.1 | 10 | 4 | 2 | 11 | 8 |
| V1.S.4 | 346 | 354 | 346 | 390 | 8 |
| V2.M3.AUX.2 | 1,981 | 2,017 | 1,981 | 1,981 | 36 |
| V4.M5.AUX.2 | 4,108 | 4,096 | 4,108 | 4,108 | 12 |
| V5.M6.AUX.2 | 768 | 728 | 773 | 779 | 45 |

Six rules have more markers than seed 1, and V1.S.4 (+44) more than the seeds' spread. Mapping each V1.S.4 marker to
the cell under it (`build/diag/drc_cells.py`) gives 246 inside SDFHx1 flops on this branch against 242 on the
baseline, and the rest inside small gates (AOI21, OAI21, NAND2); none lies on a cell the tool added. The count
follows which cells fall in the sampled windows.

![placement of the full-size core, tool branch with the setup guard](cpu-full-ndft-placement.png)

Macros are dark grey, sequential cells blue, other cells light grey, the tool's delay cells green (drawn larger
than they are) and the lockup latch red, on the right beside its launch flop of the bus interface.
