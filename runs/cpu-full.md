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

## The tool branch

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

![placement of the full-size core, tool branch](cpu-full-ndft-placement.png)

The lockup latch is the red mark on the right, beside its launch flop of the bus interface.

## Seeds

The two further seeds (`make cpu-base-seeds`, detailed routing with OR_SEED 2 and 3 from the committed seed's
global route) were started beside the two branches. With four detailed routes running, the kernel killed the
tool branch's route for lack of memory (13.0 GB at the time, 43.9 minutes in), so the seeds were stopped and the
tool branch's route was run again alone with the baseline's. Rerun noise is therefore not measured yet.

![placement of the full-size core, baseline](cpu-full-base-placement.png)

Macros are dark grey, sequential cells blue, other cells light grey.
