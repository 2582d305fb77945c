# Core-domain reset assertion on a clock edge

## Cause

Up to commit b282019 all three reset synchronizers of the CPU core were cleared asynchronously by their input.
The outputs of the two core-domain ones (`u_core_reset_sync`, `u_link_reset_sync`) reach through logic only
(`rst_n = core_sync_rst_n && link_rst_n`, `can_push`, `push`) the D pins of flops that a core reset leaves
running: the request bookkeeping of `cpu_biu` (`outstanding_q`, `stale_q`, `kind_write_q`, `kind_q`) and the
request FIFO's write pointers and storage. A core reset that falls late in a `core_clk` cycle could reach some of
them before the next edge and not others, so a request could be taken by the FIFO and not counted, or counted and
not taken. A zero-delay simulation applies the reset to every flop at once, and OpenSTA with its default finds no
path through a clear arc, so neither the bench nor signoff showed it.

## Fix

From commit 029bcd8 the core-domain synchronizers pass the reset through two plain flops (`reset_sync` with
`ASYNC_ASSERT` clear), so the core domain sees an assertion only at a rising edge of `core_clk`. The bus-domain
synchronizer keeps its asynchronous clear, which gates the bus ports at once; its output reaches only the two
ports and flops that it resets. The new plain stages are left off the chains as synchronizer stages, so the
chains keep their flops and the drop's restitch inputs (`flow/cpu/release-1.0`) still apply.

## The check

`flow/scripts/reset_assert_check.tcl` (OpenSTA, `sta_preset_clear_arcs_enabled`, `test_mode` and `scan_en` at 0)
lists every path from a live asynchronous clear or preset, through its arc, to a data pin of a register that this
reset does not reset, and fails on any (`make cpu-reset-check` and the like, in `make ci-reduced` for the
reduced core). On the synthesized netlists:

| netlist | live asynchronous pins | register data pins reached | listed |
|---|---:|---:|---:|
| reduced core, RTL of b282019 | 6 | 1,987 | 1,420 (718 from `u_core_reset_sync`, 702 from `u_link_reset_sync`) |
| reduced core, RTL of 029bcd8 | 2 | 27 | 0 |
| full core, RTL of 029bcd8 (release clone) | 2 | 35 | 0 |
| drop (third data-cache way), commit 91cc355 (`make cpu-drop-reset-check`) | 2 | 35 | 0 |
| L2 slice | 2 | 1,152 | 11 |

Before the fix the list holds every flop that the issue names, for example

    u_core_reset_sync.stage2_q_reg  u_core_reset_sync.stage2_q_reg/RESETN  u_biu.outstanding_q_reg[0]/D
    u_core_reset_sync.stage2_q_reg  u_core_reset_sync.stage2_q_reg/RESETN  u_biu.stale_q_reg[0]/D
    u_core_reset_sync.stage2_q_reg  u_core_reset_sync.stage2_q_reg/RESETN  u_biu.u_req_fifo.write_bin_q_reg[0]/D

The L2 slice's 11 are memory-port flops (`read_sent_index_q`, `sending_word_q`, `sending_index_q`) that its one
reset does not reset. Each is read only behind a flag that the reset clears (`read_sent_q`, `sending_q`) and is
loaded at the edge that sets that flag, and nothing in the slice survives its reset, so a value that such a path
leaves in them is never used. This was read from the RTL, not proved. The slice was not changed, and `make l2-reset-check` fails.

The unit tests (`tests/unit/test_reset_assert_check.py`, 20 tests on eight small netlists of kit cells) were
written from the check's specification. One of them failed on the first version of the script: a cell left out
of the Liberty files became a black box, cut the path, and the check passed. The script now fails when an
instance has no Liberty cell.

## The crossing entry

signoff's `synchroniser` entry named the four binary counts whole, and signoff reads a register's name as every
bit. The shared limits now name the Gray pointers, and each configuration's file the one top bit that synthesis
keeps in the binary count (`[3]` full and drop, `[2]` reduced). `make crossing-plant` moves the D pin of
`u_biu.u_req_fifo.u_sync_wptr.stage1_q_reg[0]` from the Gray pointer to `write_bin_q_reg[0]` in a copy of the
reduced core's routed tool branch (layout of commit 029bcd8) and runs signoff's crossing check on it:

| limits | crossings | item |
|---|---|---|
| committed | fail | `unlisted/func: 1 crossings with no [[crossing]] entry: u_biu.u_req_fifo.write_bin_q_reg[0] (core_clk) to u_biu.u_req_fifo.u_sync_wptr.stage1_q_reg[0] (bus_clk)` |
| binary counts named whole, as before | pass | the planted crossing is taken by the old entry |

On the same layout without the plant the crossing check passes with the committed limits.

A first version of the target depended on the reduced branch's final stamp. Called outside the branch's own make,
it gave the stitch stages empty arguments, so their stamps were rewritten and would have redone the branch; the
stamps were written back from the branch's own arguments, and the target now reads the layout without a
dependency.

## Least reset length

A core-domain assertion now takes effect at a clock edge, up to three rising edges of `core_clk` after the pin
falls, so a reset shorter than that in a slow core clock can be missed or seen late. A copy of the bench outside
the tree, with a test that asserts one reset in mid-traffic for max(4 `bus_clk` cycles, N `core_clk` cycles) at
a chosen offset after a rising `core_clk` edge and checks that every request that the memory takes is the oldest
one pushed and not yet sent, was run on the RTL of commit 029bcd8 in the full and reduced configurations (756
runs, Verilator, zero delay). The copy is not committed, since the specification's limit is what it settles.

| core_clk (ns) | bus_clk (ns) | N for a bus reset | result | core reset alone |
|---|---|---|---|---|
| 1.0, 2.5 | 2.006 | 1 to 5 | pass | pass |
| 10, 14, 20 | 2.006 | 1, 2 | fail on every seed: a request of the earlier run reaches the bus after the bus reset | pass at N = 1 |
| 10, 14, 20 | 2.006 | 3, 4, 5 | pass | pass |
| 16 (8 times slower) | 2.0 | 2 / 3, 4 | fail / pass | pass |
| 1.0 | 7, 8 (7 and 8 times slower) | 1 | pass | pass |

With N = 2 the link synchronizer clears the core side's write pointer at the third rising `core_clk` edge after
the pin falls, while the bus side, released two `bus_clk` edges after the pin rises, can first sample the old
pointer against a read pointer of 0 and send old entries again. Three `core_clk` cycles put that edge inside the
reset, with at least two `bus_clk` cycles of margin. A core reset alone touches no pointer and needs one edge.
The specification's limit is now four cycles of `bus_clk` and three of `core_clk`. The bench's own runs use
pulses of 4 to 12 `bus_clk` cycles, which meet that limit at the rated clocks only; at a 20 ns `core_clk` they fail
as the limit predicts. With the synchronizers of commit b282019, the case of a 20 ns `core_clk` and an 8 ns bus
reset failed in the same way, and two `core_clk` cycles were enough. Runs with `bus_clk` at exactly 2.000 ns
and the pin edge on a falling `bus_clk` edge failed the bench's port check in the step of the assertion, a race
of the bench's check with the asynchronous clear of the ports; with the edge 0.1 ns later they pass. The drop
configuration was not run.

## Layouts

The reduced core was laid out again with the RTL and tool of commit 029bcd8 in the development build (`make
ci-reduced`, 12 of the tool's checks passed; `make cpu-reduced-base`), and signoff's timing, layout, logic and
decks groups passed 21 checks on each branch under the narrowed crossing entry (frozen and antenna not
applicable). From `flow/scripts/bars.py`:

| figure | base | ndft |
|---|---:|---:|
| area (um2) | 1,741.8 | 1,701.6 |
| func setup SS (ps) | 11.1 | 6.7 |
| func hold SS / FF (ps) | 39.7 / 12.0 | 39.3 / 15.0 |
| shift hold SS / FF, with the scan inputs (ps) | 34.5 / 10.8 | 22.1 / 9.6 |
| shift setup SS, chains' own endpoints (ps) | 1,790.4 | 1,803.1 |
| router violations | 0 | 0 |

The stock stitcher's longest chain is 99 and the tool's 95 (L = 95, 1,516 flops chained, as before the change,
since the new plain stages are left off).

### Full-size core and drop: runs in the clone of commit 029bcd8

`make cpu-release` and `make cpu-drop-release` were started from a clean clone of commit 029bcd8, each with three
branches at a time and one pool of three detailed-route slots. A scripting slip held the drop's set back until
the core's set had run 80 minutes. With both sets, the reduced core's runs and the sweep above on 15 cores (load
25 to 30), the core's CTS took 90 minutes and its global routing 55, against 7 to 12 and 15 in the release 1.0
run. After five hours the core's baselines of seeds 1 and 3 were routed, and the rest stopped with the session.

The next run resumed both sets from their stamps in the same clone. The first restart ran both sets at once and
was stopped after half an hour, since one stop command ended both makes (they shared a process group); the stages
they were in ran again. Both sets together were estimated at about 145 CPU-hours from the first run's stage times (a tool
branch of the core about 14), more than the time left, so the branches then ran by priority, each group in a make of its own
with its own scheduling priority and route slots:

| group | branches | priority | route slots |
|---|---|---|---|
| first | core: tool branch of seed 1; drop: tool branch and baseline of seed 1 | nice 0 | three, in the clone's pool |
| second | core: baseline of seed 2, tool branches of seeds 2 and 3 | nice 10 | one, held back while the first group routed |
| third | drop: baselines of seeds 2 and 3, tool branches of seeds 2 and 3 | nice 15 | the same one |

With three routes and ECOs of the first group, a signoff run and the second group's first route, free memory fell
to 1 GB of 47, and the second group was stopped with its stages up to global routing kept; the third was stopped
for the same reason once and started again for its stages before detailed routing.

Stage times of the core's committed seed (`flow/scripts/stage_report.py`; the baseline's from the first run):

| stage | base (min) | ndft (min) | ndft figures |
|---|---:|---:|---|
| cts | 36.0 | 17.0 | |
| reorder, fix-hold | | 7.1, 8.6 | scan wire estimate 8,486 um; 227 delay cells, 0 shift paths failing |
| grt | 66.5 | 41.1 | |
| route | 129.0 | 91.8 | 0 DRC; 202,547 and 200,422 um of wire |
| eco | | 133.8 | 3 routed rounds, 78 delay cells (5.45 um2), 0 shift paths failing, 0 routing violations |
| final | 12.0 | 7.5 | setup SS -25.9 / 6.9, hold FF 7.8 / 14.6 (the flow's own report) |

The ECO's functional-hold part added 18 cells; three endpoints stay within the 0.5 ps that a round leaves below
the 15 ps margin (worst 14.6 ps at FF). The tool's checks on the routed branch: 12 passed.

signoff's timing, layout, logic and decks groups under the narrowed crossing entry, on the committed seed
(`flow/scripts/bars.py`, scan inputs and the lockup latch's input left out):

| figure | base | ndft |
|---|---|---|
| area (um2) | 5,283.2 | 5,189.1 |
| router | 0 | 0 |
| func SS setup (ps) | -8.7 | 6.9 |
| func SS setup_tns (ps) | -60.5 | 0.0 |
| func SS hold (ps) | 40.4 | 40.2 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 275.0 | 279.2 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 7.8 | 14.6 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 109.8 | 142.1 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 40.4 | 40.2 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1803.5 | 1753.1 |
| shift FF setup (ps) | 543.0 | 556.2 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 7.8 | 14.6 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1889.4 | 1851.8 |

With the scan inputs, shift hold is 34.1 / 7.8 ps (SS / FF) on the baseline and 24.0 / 9.5 on the tool branch;
the baseline of seed 3 gives 36.7 / 9.4, area 5,323.7 um2 and functional setup -2.0 ps (-3.8 in all). Longest
chain 244 on the baselines, 237 (L) on the tool branch.

| branch | signoff |
|---|---|
| base, seed 1 | 18 passed; fails slack (-8.7 ps, 19 endpoints), clocks (clock slew at TT 79.9 ps, 3 pins of `u_biu.u_rsp_fifo`), electrical (31 pins) |
| base, seed 3 | 19 passed; fails slack (-2.0 ps, 2 endpoints), electrical (175 pins) |
| ndft, seed 1 | 20 passed; fails clocks (clock slew at TT 62.2 ps, 3 pins of `u_biu.u_rsp_fifo`) |

crossings, drc, rtl and equiv pass on all three. The picture `cpu-full-ndft-placement.png` is this tool branch's
final placement (`flow/scripts/placement_png.py`).

The drop's committed seed (tool branch restitched from the release 1.0 chains, `flow/cpu/release-1.0`):

| stage | base (min) | ndft (min) | ndft figures |
|---|---:|---:|---|
| cts | 90.7 | 45.1 | |
| reorder, fix-hold | | 6.2, 8.6 | scan wire estimate 39,737 um; 549 delay cells, 0 shift paths failing |
| grt | 123.1 | 48.7 | |
| route | 85.8 | 98.4 | 0 DRC; 238,793 and 264,433 um of wire |
| eco | | 121.8 | 2 routed rounds and a third with nothing to route, 129 delay cells (9.30 um2), 0 shift paths failing, 0 routing violations |
| final | 11.9 | 6.0 | setup SS -6.1 / -20.2, hold FF 9.1 / 15.4 (the flow's own report) |

The restitch kept 3,781 of 3,781 flops on their old chain in order (17 kept runs, none split or moved), with 386
new and 1 removed, longest chain 261 (L) against the stock stitcher's 271. The tool's checks: 12 passed.
signoff, as for the core:

| figure | base | ndft |
|---|---|---|
| area (um2) | 5,705.6 | 5,617.6 |
| router | 0 | 0 |
| func SS setup (ps) | -6.1 | -20.2 |
| func SS setup_tns (ps) | -31.6 | -239.8 |
| func SS hold (ps) | 38.7 | 39.3 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 275.8 | 275.0 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 9.1 | 15.4 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 141.1 | 138.1 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 38.7 | 39.3 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1720.7 | 1638.9 |
| shift FF setup (ps) | 567.9 | 594.6 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 9.1 | 15.4 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1818.1 | 1757.7 |

With the scan inputs, shift hold is 26.6 / 9.1 ps (SS / FF) on the baseline and 20.4 / 9.5 on the tool branch.

| branch | signoff |
|---|---|
| base, seed 1 | 19 passed; fails slack (-6.1 ps, 7 endpoints), electrical (16 pins) |
| ndft, seed 1 | 19 passed; fails slack (-20.2 ps, 50 endpoints, total -239.8), electrical (2 scan inputs, 0.3273 and 0.3223 ns) |

crossings, clocks, drc and equiv pass on both. The tool branch misses functional setup beyond the noise of the
old RTL's three baselines (11.1 ps), as the release 2.0 rerun of the old RTL did on seeds 1 and 2; the worst
endpoint is `u_dcache.state_q_reg[6]/D` from `m_result_q_reg[5]`. The picture `cpu-drop-ndft-placement.png` is
this tool branch's final placement.

When this was written, the core's baseline of seed 2 was in detailed routing, its tool branches of seeds 2 and 3
were routed globally and waiting for a route slot, and the drop's baselines and tool branches of seeds 2 and 3
were routed globally, waiting for detailed routing.
