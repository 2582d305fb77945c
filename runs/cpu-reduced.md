# Reduced CPU core: baseline and first tool branch

Both branches start from one placed database of the reduced configuration (`CPU_REDUCED`), built by
`make cpu-reduced-place` and stitched either by the stock stitcher (`make cpu-reduced-base`) or by ndft
(`make cpu-reduced-ndft-run`), then taken through CTS, global and detailed routing and the final stage. The flow,
RTL and tool were those of commit e83828a. The runs shared the machine with the full-size runs, so the
wall times are long.

## Stage times

From `flow/scripts/stage_report.py build/cpu/reduced place base ndft` (peak memory in GB).

| branch | stage | wall (min) | peak (GB) | cells | std-cell area (um2) |
|---|---|---:|---:|---:|---:|
| shared | synth | 0.7 | 0.68 | 13,413 | 1,530.2 |
| shared | floorplan | 1.2 | 0.75 | 13,438 | 1,531.3 |
| shared | place | 2.8 | 1.02 | 15,233 | 1,707.7 |
| base | stitch | 0.3 | 0.79 | | |
| base | cts | 1.8 | 0.96 | 14,548 | 1,754.5 |
| base | grt | 2.2 | 1.20 | 14,590 | 1,757.7 |
| base | route | 14.1 | 5.55 | | |
| base | final | 1.7 | 1.31 | 14,590 | 1,757.7 |
| ndft | stitch | 0.3 | 0.52 | | |
| ndft | cts | 1.7 | 0.96 | 14,534 | 1,745.8 |
| ndft | grt | 2.9 | 1.16 | 14,562 | 1,748.0 |
| ndft | route | 31.5 | 5.00 | | |
| ndft | final | 2.3 | 1.18 | 14,562 | 1,748.0 |

The reduced configuration came out at 13,413 cells after synthesis against an estimate of about 5,000, and its
detailed routing dominates the CI budget (see the known issues in the README).

## Chains

| | base | ndft |
|---|---|---|
| chains | 16 | 16 |
| flops stitched | 1,516 | 1,516 |
| lengths | 79 to 99 (max_length 99) | 94 or 95 (L = 95) |
| lockup latches | 0 | 1 (bus falling to core rising, DLLx1 on the bus branch) |
| left off | 36 | 36 (6 reset-synchronizer flops without a scan twin, 24 synchronizer stages, 4 dont-touch spares, 2 clock gates) |

The stock stitcher keeps the three clock domains apart in no_mix mode, so its chains cannot be balanced: with
N = 1,516 and C = 16 the balanced length is 95, and its longest chain has 99. ndft's longest chain has 95.

## Signoff

`signoff run signoff/cpu.toml -D config=reduced -D variant=VARIANT --only timing,layout`, each into its own
folder under `build/signoff-runs/`. Slacks in ps, at the slow (SS) and fast (FF) corners with the 5% derate.

| figure | base | ndft |
|---|---:|---:|
| func setup SS | 19.6 | 0.0 reported, 11.3 at the worst flip-flop or macro pin (see below) |
| func hold SS / FF | 35.9 / 8.8 | 34.2 / 10.1 |
| shift setup SS | 183.7 | 0.0 reported, 186.0 at the worst flip-flop or macro pin |
| shift hold SS / FF | 35.9 / 8.8 | 34.2 / 10.1 |
| std-cell area (um2) | 1,739.5 | 1,729.9 |
| router violations | 0 | 0 |
| checks failed | power, ir (bench) | electrical |

The ndft setup figure is 0.0 in every mode because OpenSTA reports the path into the lockup latch
`ndft_lockup_6_0` with 107 ps of time borrowed, and gives a borrowing latch a slack of exactly zero. Leaving
out the latch's endpoint in signoff's endpoint table (`timing/MODE/CORNER/sta.tsv`), the worst func setup slack
at SS is 11.3 ps, at `u_fetch.u_icache.g_way[0].u_data/addr_in[6]`, against 19.6 ps for the baseline. No
endpoint has negative setup or hold slack in either branch, so total negative slack is 0 in both.

The base branch failed power and ir because the testbench checked that `scan_out` is zero, which no stitched
netlist keeps; the check was removed from the bench, and the ndft run, made after that, passed both. The ndft
branch fails electrical:

    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...

The scan-in ports are unread before stitching, so the flow buffered none of them, and the tool connected the
first flop of each chain straight to its port. The tool now adds a buffer beside every scan-in port that has
none (`ndft_sibuf_<chain>`); this run predates the change and has not been repeated.

Signoff's shift mode at FF has all 1,516 chained scan inputs among its hold endpoints, 236 of them on
register-file flops behind clock gates, and 224 register-file flops among the test clock's sinks. The gated flops
are therefore timed in shift mode although test_mode and scan_en are held at 1.

## Tool checks on the routed netlist

`make cpu-reduced-ndft-checks`: netlist written without physical cells, `ndft trace` against the SCANDEF and
STIL (16 chains, one crossing with its DLLx1, transparent low, on the bus branch), `ndft simgen --run` (a random
load and unload of every chain in Verilator), `ndft replay` of the change list on the placed database and
`ndft dbdiff` against the stitched database.

    trace: pass (4 s)
    shift simulation: pass (48 s)
    replay: pass (30 s)
    replay equals the run: pass (4 s)
    5 passed, 0 failed

Not run on this configuration: signoff's function, logic and decks groups (bench, gate simulation, equivalence,
structure, crossings, DRC, LVS), and the clock-tree pass of the tool, which the branch does not call yet.

![placement of the reduced core, tool branch](cpu-reduced-ndft-placement.png)

Macros are dark grey, sequential cells blue, other cells light grey, and the lockup latch red.

## Tool branch with the clock-tree pass (commit 39fd0a7)

`make cpu-reduced-ndft-run FLOW_CORES=3` from the same placed database, with the flow, RTL and tool of commit
39fd0a7 and the ndft branch's functional-mode constraints carrying the false paths that `ndft func-paths` proved
(1,516 of 1,516 scan inputs, 1 of 1 lockup-latch input). The flow's CTS repair therefore fixed functional hold
alone, and shift hold was left to `ndft fix-hold` after CTS and `ndft fix-hold --eco` after routing. The run
shared the machine with two full-size flows, so its wall times are long.

From `flow/scripts/stage_report.py build/cpu/reduced place ndft`:

| stage | wall (min) | peak (GB) | cells | std-cell area (um2) | notes |
|---|---:|---:|---:|---:|---|
| stitch | 0.3 | 0.52 | | | 16 chains, 1,516 flops, longest 95 |
| func-paths | 0.0 | 0.10 | | | 1,517 pins proved |
| cts | 1.3 | 0.96 | 14,052 | 1,710.7 | |
| reorder | 0.8 | 1.06 | | | 759 scan inputs reconnected; estimated hops short of the margin 103 to 35 |
| fix-hold | 1.1 | 1.07 | | | 38 delay cells, 2.77 um2 |
| grt | 3.2 | 1.16 | 14,099 | 1,714.3 | |
| route | 27.7 | 4.67 | | | 0 violations |
| fix-hold --eco | 18.1 | 4.66 | | | 25 delay cells, 1.82 um2, in 2 rounds |
| final | 1.9 | 1.17 | 14,124 | 1,716.1 | |

After routing, extraction found no shift hold violation, but 25 scan inputs between 5.4 and 10 ps of hold slack
at the fast corner, under the 10 ps margin. The ECO's first round added a BUFx2 in SLVT before each of them and
spent 971 s of its 1,024 s in detailed routing. Its second round found none.

    before  fast    1517   worst hold 5.4 ps   25 below margin   0 failing
    after   fast    1517   worst hold 10.0 ps   0 below margin   0 failing

A larger margin before routing, meant to leave the ECO nothing to do, was tried on the same reordered database:
fix-hold with a 20 ps margin added 1,134 delay cells (82.7 um2, 4.8% of the block's cell area) against 38 at
10 ps, since most scan hops lie between 10 and 20 ps at the fast corner. The flow keeps one margin of 10 ps.

`signoff run signoff/cpu.toml -D config=reduced -D variant=ndft --only timing,layout,logic` (folder
`reduced-ndft-ct`) passed 18 checks and failed only size (the known cell count). Electrical now passes: the
scan-in ports have their buffers. Equivalence with test_mode and scan_en held at 0 passed. From
`flow/scripts/bars.py`, in ps:

| figure | base | first ndft branch | ndft with clock-tree pass |
|---|---:|---:|---:|
| std-cell area (um2) | 1,739.5 | 1,729.9 | 1,697.9 (-2.4%) |
| func setup SS (latch borrow left out) | 19.6 | 11.3 | 6.6 |
| func hold SS / FF | 35.9 / 8.8 | 34.2 / 10.1 | 26.2 / 10.0 |
| shift setup SS | 183.7 | 186.0 | 187.5 |
| shift hold SS / FF | 35.9 / 8.8 | 34.2 / 10.1 | 26.2 / 10.0 |
| router violations | 0 | 0 | 0 |

No endpoint has negative slack in any mode or corner. The worst functional setup path goes from
`w_valid_q_reg` into the instruction cache's address pins in this run, and from `w_rd_q_reg` into the same
macros in the baseline; neither touches the chains. The reduced core's rerun noise is not measured.

`make cpu-reduced-ndft-checks` passed all 12 checks: the trace of the reordered chains, the false-path proof on
the routed netlist, the shift simulation, and a replay of each of the four passes (stitch, reorder, fix-hold,
fix-hold --eco), each equal to the run's database.

## Placement seeds and the tool branch with the setup guard (commits e5143cd and d04c180)

`make -j2 cpu-reduced-base-seeds FLOW_CORES=3` ran the baseline from placement seeds 2 and 3 (the full-size
record describes the seeding). Both chained the same 1,516 flops into chains of up to 99 and routed with no
violation. `make cpu-reduced-ndft-run FLOW_CORES=4` ran the tool branch again with the reorder's functional-setup
guard (2 hops held back, 728 scan inputs reconnected, 40 delay cells after CTS and 21 after routing, the ECO in
three rounds, before the post-route tolerance landed). `make cpu-reduced-ndft-checks` passed all 12 checks, and
signoff passed 18 timing, layout and logic checks and failed only size (folder `reduced-ndft-guard`).

From `flow/scripts/bars.py ... --noise base seed2 seed3 --leave-out '*/SI' 'ndft_lockup_*/D'` (ps, um2; the hold
figures leave out the scan inputs, which are proved false in functional mode):

| figure | seed 1 | seed 2 | seed 3 | noise | ndft |
|---|---:|---:|---:|---:|---:|
| std-cell area | 1,739.5 | 1,744.2 | 1,739.1 | 5.2 | 1,697.8 (-2.4%) |
| func setup SS | 19.6 | 34.6 | 15.1 | 19.4 | 9.2 |
| func hold SS | 39.6 | 39.6 | 39.5 | 0.2 | 38.9 |
| func hold FF | 8.8 | 8.0 | 9.0 | 1.0 | 10.9 |
| shift setup SS | 183.7 | 212.7 | 187.9 | 29.0 | 193.5 |
| shift hold FF (all endpoints) | 8.8 | 8.0 | 9.0 | 1.0 | 10.0 |

No endpoint has negative slack on any of the four runs. Functional setup at SS is 10.4 ps below seed 1, within the
19.4 ps of noise. Functional hold at SS is 0.7 ps below seed 1, against 0.2 ps of noise, with 38.9 ps of slack left.
