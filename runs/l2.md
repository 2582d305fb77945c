# L2 slice, full size: first flow runs

The L2 slice was taken through the flow for the first time at commits c5cac82 to e00733c (`flow/l2/`,
`make l2-place`, `make l2-base l2-base-seeds`, `make l2-ndft-run`), on a machine shared with the CPU core's drop
and the tool's rerun on the release 1.0 core, with a load average of 26 to 42 on 15 cores for most of the time.

## Size and clock

Synthesis gave 28,201 cells, 25,546 without buffers and ties (signoff's size check passes against the
specification's estimate of about 25,000), 4,932.6 um2, 22.8% of it sequential, and 8 SRAMs. At 65% utilization
and an aspect ratio of 1.7 the core is 7,641.7 um2, with two ways in a column on each side.

The first placement, at the planned 1.25 ns, missed setup by 351 ps on 1,252 endpoints, all of them half-cycle
paths from rising-edge flops into the falling-edge data arrays, fill buffers and victim capture. The full-cycle
paths missed by 31 ps at most.

| endpoints (1.25 ns, after placement) | count | worst (ps) |
|---|---:|---:|
| `u_lookup.capture_way_q_reg[*]/D` | 2 | -351.3 |
| `u_lookup.g_way[*].u_data/ce_in` | 4 | -347.4 |
| `u_lookup.g_way[*].u_data/wd_in[*]` | 128 | -246.9 |
| `u_lookup.g_way[*].u_data/addr_in[*]` | 8 | -221.5 |
| `u_fill.data_q_reg[*]/D` | 1,024 | -171.0 |
| `u_lookup.g_way[*].u_tag/addr_in[*]` (full cycle) | 19 | -30.6 |

The way enable follows the whole lookup decision (queue head, hit, MSHR match) inside the half cycle, about 40
levels of logic. The clock was set to 1.9 ns, where the placement missed by 117 ps on 10 endpoints
(`u_data/ce_in` and the victim capture). The flow's repair after CTS ended at +0.2 ps on the baseline of the
committed seed, in 46 minutes of repair under the load above. The RTL was not changed.

## CTS of the inverted array clock

The first baseline stopped in CTS: `post_cts.tcl` looked for the data arrays' clock net, which only the SRAMs
loaded, after CTS had removed it (`invalid command name "NULL"`). `pre_cts.tcl` now leaves an SRAM on its clock
net when that net reaches no register, so the array clock behind `u_array_clock` gets a tree of its own. On the
full CPU core every SRAM clock net reaches registers, so its CTS is unchanged.

## Stitch

The tool's stitch on the committed seed:

    ndft: 3842 flops on 8 chains of at most 481, 1 lockup latches, 14 left off

The 14 left off are the eight clock gates, the four dont-touch spares and the two flops of the reset
synchronizer. Each chain holds 480 or 481 flops (L = 481), the falling-edge flops first, and chain 1 has the one lockup latch, from a
falling-edge memory-port flop to a rising-edge flop. The reorder's scan wire estimate is 6,767 um, and fix-hold
added 238 delay cells with no shift path failing (seed 2: 6,806 um and 231 cells).

## Baseline, committed seed

The stock stitcher's branch with the flow's repairs finished on the committed seed (`make l2-base`, stage report
from `flow/scripts/stage_report.py`). The baselines of seeds 2 and 3 were stopped in detailed routing to give the
machine to the tool's branch, and have not been rerun.

| stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---:|---:|---:|---:|---:|---:|---|
| place | 9.4 | 1.23 | 32,204 | 3,784.3 | -117.4 | 16.4 | |
| stitch | 1.3 | 0.96 | | | | | 8 chains, 3,842 flops, longest 483 |
| cts | 52.7 | 1.40 | 31,171 | 3,945.3 | -2.0 | 15.0 | |
| grt | 47.4 | 1.83 | 31,273 | 3,954.9 | -25.6 | 15.0 | |
| route | 108.5 | 9.50 | | | | | 0 DRC, 145,639 um wire |
| final | 8.9 | 2.09 | 31,273 | 3,954.9 | -28.8 | 8.7 | setup slow -28.8, hold slow 33.1, setup fast 217.8, hold fast 8.8 |

The routed setup slack at the slow corner is -28.8 ps, 1.5% of the 1.9 ns period, so the slice clock is near its
limit as the test block asks. The placement picture is `runs/l2-base-placement.png` (SRAMs dark, flops blue).

signoff (`signoff run signoff/l2.toml -D config=full -D variant=base --only timing,layout,logic,decks`) on this
branch ends

    SIGNOFF FAIL l2-full-base (not signed off): 18 passed; failed: rtl, slack, electrical

with these failures:

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 42 pins over; worst _52249_/A1 0.3712 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.028841 ns (at least 0), u_lookup.drain_index_reg[0]/QN to
            u_lookup.g_way[1].u_data/wd_in[18]; 25 of 7982 endpoints miss, by 0.252 ns in all
    FAIL  rtl          3 of 6 items passed
            fail registers: 71 of 112 registers' next states differ from the RTL
            note: 3727 registers of the RTL have no partner: u_write.data_q[192], ...

Placement, grid, size, structure, macros, equiv (the routed netlist against the synthesized one), crossings,
parasitics, corners, LVS, routing, clocks, exceptions, constraints, SDC, power, IR and DRC passed. The baseline's
figures from `flow/scripts/bars.py` on that report:

| figure | base, committed seed |
|---|---:|
| area (um2) | 3,922.8 |
| router violations | 0 |
| func setup SS, worst (total) (ps) | -28.8 (-252.0) |
| func hold SS / FF (ps) | 33.1 / 8.8 |
| shift hold SS / FF, scan inputs included (ps) | 33.1 / 8.8 |
| shift setup SS, chains' own endpoints (ps) | 1,704.9 |
 The rtl check's
register matching pairs almost none of the slice's registers with the RTL's, although the names in the netlist
are those of synthesis (`u_write.data_q_reg[192]`); the cause is not found, and the same check passed on a
floorplan database in an earlier preview. It is a listed miss.

## Tool branch, committed seed

The tool's branch of the committed seed (`make l2-ndft-run`, tool of commit 2523b7b, unchanged up to 65284eb) was
restarted from its routed database and finished its post-route ECO and final stage. The ECO took three rounds,
two of them routed: the first placed 49 shift and 7 functional hold cells, the second one functional hold cell,
and the third found nothing to fix. Each routed round is a whole detailed route of the block (65 minutes for
the first under a load of about 40).

| stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---:|---:|---:|---:|---:|---:|---|
| stitch | 1.0 | 0.78 | | | | | 8 chains, 3,842 flops, longest 481 |
| cts | 21.7 | 1.17 | 28,884 | 3,759.7 | -1.1 | 15.2 | |
| reorder | 6.4 | 1.44 | | | | | scan wire estimate 6,767 um |
| fixhold | 7.6 | 1.46 | | | | | 238 delay cells, 17.41 um2, 0 shift paths failing |
| grt | 47.5 | 1.50 | 29,168 | 3,783.3 | -8.8 | 15.1 | |
| route | 83.1 | 9.45 | | | | | 0 DRC, 143,658 um wire |
| eco | 121.7 | 9.97 | | | | | 57 delay cells, 4.04 um2, 0 shift paths failing |
| final | 7.1 | 1.76 | 29,225 | 3,787.3 | -5.6 | 14.4 | setup slow -5.6, hold slow 39.1, setup fast 258.3, hold fast 15.0 |

The tool's checks (`make l2-ndft-checks`: netlist, trace, false-path proof, shift simulation, replay of each pass
and its comparison) passed, 12 of 12. signoff on the branch ends

    SIGNOFF FAIL l2-full-ndft (not signed off): 20 passed; failed: slack

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.005621 ns (at least 0), u_lookup.drain_index_reg[0]/QN to
            u_fill.data_q_reg[86]/D; 23 of 7983 endpoints miss, by 0.05766 ns in all

so electrical (no pin over the slew limit, against 42 on the baseline), rtl, equiv, LVS and DRC pass. The rtl
check passes here with the same flop names that fail it on the baseline; see below.

Figures from `flow/scripts/bars.py` on the two signoff runs (scan inputs and the lockup latch's input left out of
the functional figures, as in the release tables; shift figures with them):

| figure | base | ndft |
|---|---:|---:|
| area (um2) | 3,922.8 | 3,755.2 |
| router violations | 0 | 0 |
| func setup SS, worst (total) (ps) | -28.8 (-252.0) | -5.6 (-57.7) |
| func hold SS / FF (ps) | 39.3 / 10.5 | 39.1 / 15.0 |
| func setup FF (ps) | 215.5 | 258.0 |
| shift hold SS / FF, scan inputs included (ps) | 33.1 / 8.8 | 15.9 / 9.5 |
| shift hold total negative (ps) | 0.0 | 0.0 |
| shift setup SS, chains' own endpoints (ps) | 1,704.9 | 1,815.2 |
| longest chain (L = 481) | 483 | 481 |
| lockup latches | 0 | 1 |

On this seed the tool's branch is 4.3% smaller than the baseline and better in functional setup and hold. The
baseline's repair after CTS added about 2,300 more cells than the tool branch's (31,171 against 28,884 after
CTS), on the stock stitcher's longer scan nets. The rerun noise needs the baselines of seeds 2 and 3.

## Baseline of seed 3, and the noise

The baseline of placement seed 3 finished (`make l2-base-seed3`, flow of commit a31a0e8): routed with 0
violations, final setup -13.7 ps at the slow corner. signoff on it fails slack alone (6 endpoints, -13.7 ps); its
rtl and electrical checks pass. With the baselines of seeds 1 and 3 as the rerun noise (the spread over two
seeds, since seed 2's baseline was stopped), from `flow/scripts/bars.py`:

| figure | base | base-seed3 | ndft | noise |
|---|---:|---:|---:|---:|
| area (um2) | 3,922.8 | 3,937.7 | 3,755.2 | 15.0 |
| func setup SS, worst (total) (ps) | -28.8 (-252.0) | -13.7 (-32.8) | -5.6 (-57.7) | 15.2 (219.2) |
| func hold SS / FF, scan inputs left out (ps) | 39.3 / 10.5 | 38.6 / 12.5 | 39.1 / 15.0 | 0.6 / 2.0 |
| func setup FF (ps) | 215.5 | 254.0 | 258.0 | 38.5 |
| shift hold SS / FF, scan inputs included (ps) | 33.1 / 8.8 | 35.5 / 11.8 | 15.9 / 9.5 | 2.4 / 3.0 |
| shift hold total negative (ps) | 0.0 | 0.0 | 0.0 | 0.0 |
| shift setup SS, chains' own endpoints (ps) | 1,704.9 | 1,732.6 | 1,815.2 | 27.7 |

The tool's branch of seed 1 is inside or better than the baselines on every functional figure, and its area is
4.3% below the smaller baseline. Shift hold at SS is 15.9 ps on the tool branch against 33.1 and 35.5 on the
baselines: the tool's repair works to its 10 ps margin at the fast corner, and the stock chains are not repaired
for shift hold at all. Only one tool seed has figures, so the bars on the L2 slice are not yet shown on three
seeds.

## Why the rtl check fails on the baseline

The flow renames every flop after its register with `_reg` before the bit index (`u_lookup.age_q_reg[0]`,
`flow/scripts/rename_flops.tcl`). signoff pairs a register with the RTL's by name only when `_reg` ends the name,
so only single-bit registers and a few named by an output port pair by name, and the other 3,836 are left to its
matching by behaviour. On the baseline that matching fails from one register that synthesis recoded without a
reset (`u_memory_port.read_sent_index`, three binary bits in the RTL, eight one-hot flops in the netlist) and the
MSHR state that reads it, and the difference then spreads to 7,460 unpaired register bits. On the tool's branch
and on the synthesized netlist the same matching happens to succeed. With the flops renamed in memory to
`age_q[0]_reg`, the check on the baseline's routed netlist passed, 6 of 6, with all 3,844 registers paired by name,
and the L2 synthesis with that naming (`FLOP_NAMES = bit_reg`) passes it too. The CPU core keeps `_reg[i]`,
since its restitch matches the release 1.0 chains by flop name.

## Runs lost

Two full-size processes were killed by the kernel for memory at 02:17 and 02:37, with nine flow jobs running: the
release 1.0 core's ECO on seed 3 (12.7 GB, after 92 minutes) and the drop baseline's detailed route (10.6 GB).
Three drop branches and the L2 tool branch of seed 3 were then stopped to leave room for the routes and ECOs of
the branches nearest to finishing, and the memory watch now holds a detailed route back by hand until another
ends.

## Whole-die DRC

The flow's KLayout deck ran on the whole die of the baseline of seed 1 (`make l2-drc-base`, flat, as in
`runs/cpu-drc.md`) in 4 h 51 min under a load of 15 to 49, with 5.5 GB at most. It gives 25,739 markers in 14
rules, the largest V4.M5.AUX.2 (10,710), M1.S.2 (5,532), LIG.S.4-5 (3,846, every one inside a scan flop, as on the
CPU core) and V2.M3.AUX.2 (3,807); the per-rule table is `drc/base/markers.md` in the work folder. The same deck
on the tool branch of seed 1 (`make l2-drc-ndft`) was started late and had not finished, so the tool's whole-die
comparison is open.

## Not finished

The baseline of seed 2 and the tool branches of seeds 2 and 3 were stopped (seed 2's tool branch after global
routing, seed 3's in its clock-tree pass) and have no final figures. The flow's flop names for the slice changed
after these runs (second version of the freeze record), so the next figures come from a new baseline.
