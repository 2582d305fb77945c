=============
Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan, and who
reported only faults they could show with a failing case. The table keeps each finding, the change it made to the
design, and the test or run that covers it. Findings 1 to 8 come from the first review and 9 to 13 from the
second. Findings 14 to 19 come from probing ``ndft restitch`` once it was built, each with a failing case. A high
finding always has a test or run that can fail.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ORFS has no DFT step, and ``execute_dft_plan`` skips every SDFH and SDFL (DFT-0007) because the ASAP7
       Liberty has no test_cell group. In no_mix mode ``-max_chains 16`` applies to each clock and edge, giving 21
       chains for three domains. DFFHQx4 (Q) swapped for SDFH (QN) inverts registers.
     - high
     - Stock stitcher in a named stitch stage on the placed database, reading a generated run-time copy of the SEQ
       Liberty with test_cell groups; DFFHQx4 in DONT_USE_CELLS; ``-max_length`` chosen so that the per-domain
       counts add to 16; the stage fails on DFT-0007 or another total.
     - baseline stitch stage on the reduced and full CPU core (chain and stitched-flop counts in runs/)
   * - 2
     - Shift-mode case analysis holds scan_en at 1, which holds every clock gate's test enable at 1, and OpenSTA
       then passes no edge through an ASAP7 ICG. A hop into a gated flop clocked 25 to 84 ps later has a hold
       miss that the tool never sees.
     - high
     - Clock groups from netlist structure. The tool's session holds the mux selects and the flops' SE pins only,
       and a chained element without a shift-mode arrival is an error (NDFT-106).
     - Tcl test of the shift session on a gated flop; engine test of NDFT-106, which judges the flop's own
       active transition because an ICG held open passes only one
   * - 3
     - One FLOATING list per chain loses segment boundaries, so a reorderer may put a rising flop ahead of a
       falling one and move flops across a latch, and a trace against a floating set accepts any order.
     - medium
     - One SCANDEF chain per segment, START and STOP on the fixed pins, a PARTITION per clock group with MAXBITS
       equal to the segment's count.
     - engine SCANDEF tests; trace of the routed netlist against the SCANDEF
   * - 4
     - After a netlist drop, 2-opt over a FLOATING segment that mixes kept and new flops reverses kept runs, and
       balance can force unchanged flops onto other chains.
     - high
     - Kept runs are ORDERED and left alone by the reorder; balance wins over chain membership; order within a
       kept run is always kept (see 12).
     - engine tests of ``ndft restitch`` on an unchanged netlist, on 90 flops removed from one of 16 chains (75 tail
       flops moved, 15 runs split) and on 24 random drops, each checking run order and moves against both runs'
       files; the mini block's drop through the whole tool branch (``runs/restitch-mini.md``); the CPU core's
       cache-way drop on three seeds, 3,781 of 3,781 kept flops on their old chain in order
       (``runs/release-2.0.md``)
   * - 5
     - Legalization at 65% utilization moves neighbouring cells outside the change list, so a replay leaves
       overlaps and functional timing can change.
     - medium
     - Earlier cells LOCKED around every legalization; a place primitive; every moved instance written to the list.
     - Tcl replay test (dbdiff clean); CI replay of the reduced core's change list
   * - 6
     - Each post-route hold round needs an ECO route of 10 to 15 minutes at full size, and one SPEF read with both
       corners loaded left fast-corner hold 6 ps off.
     - medium
     - Batched ECO rounds with cells locked and per-corner parasitics in separate sessions (see 13 for the round
       count).
     - ECO rounds of 1,196 s, 570 s and 96 s in the full-size run record (Tool branch with the clock-tree pass)
   * - 7
     - A CI configuration with one-way caches keeps about 40,000 cells and takes close to an hour to route.
     - high
     - The reduced configuration also shrinks the datapath, to about 5,000 cells, and keeps every clock, edge and
       flop class.
     - CI stage times recorded in runs/
   * - 8
     - Three baseline seeds, tool runs, reruns and a release set did not fit the planned machine hours.
     - medium
     - Baseline seeds run once for each RTL version, two lanes of 7 cores, tool reruns from kept databases.
     - runs/ record of each full-size run with its wall time
   * - 9
     - Signoff's shift mode holds test_mode and scan_en, so the constant reaches every clock gate's test enable. If
       the timer then dropped the gated flops' checks, a -10 ps hold miss at a gated flop's scan input would pass
       signoff and the zero-delay simulation.
     - high
     - Signoff is documented to time registers behind a held clock gate. Each shift-mode run record counts the
       gated flops' scan inputs among signoff's hold endpoints, and the tool's own session keeps the gates free.
     - reduced core run record: signoff's shift-mode hold at the fast corner has all 1,516 chained scan inputs
       as endpoints, 236 of them on gated register-file flops
   * - 10
     - An SDFH on an inverted test clock is a falling element. A DLLx1 on that inverted net is transparent while
       the test clock is high, so an F to R crossing adds a stage that the STIL does not show.
     - high
     - The latch is chosen from the test-clock phase it must follow and the polarity of its own clock net (the
       latch table in the specification).
     - engine test of an SDFH behind a clock inverter; trace test with the wrong-phase latch
   * - 11
     - If the planner wrongly merges two domains into one group, the trace compares only with files the planner
       wrote and finds a perfect match without the latch.
     - high
     - The trace derives each element's domain and edge from the netlist with its own code and requires a latch of
       the right phase at every change.
     - trace test with a missing latch between two branches of the test clock
   * - 12
     - Adding a cache way puts new flops at the cheapest positions with no length limit, and moving whole runs
       cannot restore balance (150 and 500 from 300 and 350).
     - high
     - Length quotas when new flops are placed, runs split where balance needs it, moved flops inserted in their
       own group's segment, F before R.
     - engine test of 160 new flops beside chains 3 and 4 of 16 chains of 300 (10 to each chain, none moved) and
       of a falling tail that starts a segment ahead of rising flops; the mini block's drop
       (``runs/restitch-mini.md``); the CPU core's cache-way drop on three seeds, 386 new flops, no run split and
       no flop moved (``runs/release-2.0.md``)
   * - 13
     - A single post-route ECO round stops with fixable violations left, and a repair that reads only the fast
       corner never selects a path at +2 ps fast and -2 ps slow.
     - high
     - Hold read at both corners in every pass; post-route rounds repeat until none remain or each is shown
       unfixable, with a budget of three.
     - three ECO rounds (91 cells, 1 cell, none left) in the full-size run record; the fast-only and
       slow-only shortfall tests of fix-hold
   * - 14
     - Previous files in which chain0 starts at ``scan_in[1]`` and chain1 at ``scan_in[0]`` are accepted. The
       restitch writes chain0 from ``scan_in[1]``, and the trace of its own SCANDEF and STIL fails.
     - high
     - Chain c of the previous files must start at the c-th scan-in port in natural order (NDFT-105).
     - engine test of the swapped chains in ``tests/unit/test_restitch_rules.py``
   * - 15
     - An out-dir that is a symbolic link to the previous files' folder passes the out-dir check, because the
       last part of the path is not resolved. The previous SCANDEF, STIL and change list are deleted, and the run
       then stops with NDFT-109.
     - high
     - Folders are compared by device and inode, and the previous files are read and checked before any output
       is deleted.
     - engine tests of a linked out-dir and of the same folder by another path, and the OpenROAD test of a
       restitch into a link, each checking that the previous files are unchanged
   * - 16
     - A STIL whose ScanLength differs from its ScanCells, or a SCANDEF whose MAXBITS differs from its segment, is
       accepted as the previous order.
     - medium
     - Both are checked against the lists (NDFT-105).
     - engine tests of each file
   * - 17
     - New flops placed one at a time fill the only chain that holds the bus group with core flops, so the new bus
       flops start a segment elsewhere and add a lockup latch that another assignment avoids.
     - medium
     - Within an edge, new flops of the groups that the fewest chains below their quota hold go first.
     - engine test of two new core and two new bus flops, one latch expected
   * - 18
     - A chain 2 flops above its quota gives up the tail of its core run, although its falling run of exactly 2
       flops could move whole into another chain's falling segment. One run is split and a latch is kept that the
       whole move removes.
     - medium
     - A chain first gives up a whole kept run of exactly its excess where a chain below its quota holds the
       run's group with room for it, and otherwise its tail.
     - engine tests of the whole move (no run split, one latch) and of the two cases in which the tail is still
       cut
   * - 19
     - In a previous segment of two core flops of which only the first moved to the bus clock, the tie gives the
       segment the bus group, so the unchanged flop is regrouped, placed as new and reported as regrouped from
       the core group to the core group.
     - medium
     - A tie goes to the group that the segment's PARTITION names where it is one of the tied groups, and
       otherwise to the first flop's group.
     - engine tests of both ties
   * - 20
     - The post-route ECO counts the violations that each round's detailed route leaves, reports them and goes on.
       On the drop's tool branch of seed 2 all three rounds left 102 (10 of them shorts, most on the ECO's own
       nets), the database was written, and neither the tool's checks nor signoff's router figure saw them.
     - high
     - The ECO stops with NDFT-111 once its report is written when the last routed round leaves violations, and
       the output database is not written; the summary gives ``routing_violations``.
     - engine tests of a dirty last round, a dirty round followed by an empty one, a dirty second round, and two
       clean cases; the cause of the violations on that branch is not found
