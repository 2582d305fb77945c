=================
ndft user guide
=================

ndft puts the scan chains into a placed ASAP7 block and keeps them correct through clock-tree synthesis and
routing. At placement it takes every scan flop that the constraints do not leave off and splits the flops over
the declared number of chains, so that no chain is more than one flop longer than the balanced length. It orders
each chain by placement across clock domains and edges, inserts a lockup latch wherever a chain crosses from one
clock group to another, and commits the connections with legal placement. After clock-tree synthesis it reorders
each chain against the built clock latencies and repairs shift-mode hold at the slow and fast corners with delay
cells of its own choice. After routing it repairs the shift hold that routing has lost.

Each pass writes the edited database, a change list that reproduces the edit, and a report. The stitch and the
reorder also write a SCANDEF and a STIL description of the chains. Separate commands check the result with a
trace of the chains in the final netlist against the SCANDEF and the STIL, a proof that the scan inputs are false
paths in functional mode, and a shift simulation of all chains.

The rules that the tool follows are given in the specification (``doc/specification.rst``). This guide says how
to run it on a block.

Installation
============

ndft runs from its checkout and has no install step. ``bin/ndft`` is the command, and the Tcl side puts the
checkout on ``PYTHONPATH``, so the engine is always the one beside the Tcl files. The tools below must be on
``PATH``.

.. list-table::
   :header-rows: 1

   * - tool
     - used by
     - notes
   * - OpenROAD (``openroad``)
     - stitch, restitch, reorder, fix-hold, replay, dbdiff
     - used as a Tcl 8.6 shell with its database, timer, legalizer, router and extractor. Its Tcl must find
       tcllib's ``json::write``. OpenROAD's built-in Python is not used.
   * - Python 3 (run with 3.11)
     - every command
     - the standard library only. The Python that runs ``bin/ndft`` also runs the engine.
   * - Verilator
     - ``simgen --run``
     - builds and runs the testbench through ``make``
   * - OpenROAD-flow-scripts in ``$FLOW_HOME`` with the asap7 platform
     - every command, through the files it reads
     - Liberty files, ``setRC.tcl``, ``rcx_patterns.rules``, ``fastroute.tcl`` and the cell models that simgen reads
   * - pytest
     - the unit tests (``make test``)
     - the only package that the project installs (``.ci/run``)
   * - Yosys
     - the flow's synthesis and some unit tests
     - no ndft command calls it
   * - Icarus Verilog
     -
     - not used by any ndft command

The tool reads these environment variables.

.. list-table::
   :header-rows: 1

   * - variable
     - effect
   * - ``FLOW_HOME``
     - location of ORFS; simgen takes the platform's cell models from
       ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` unless ``--cell-models`` is given
   * - ``PLATFORM_DIR``
     - default folder of ``setRC.tcl`` (``--rc-script``) and ``rcx_patterns.rules`` (``--rcx-rules``)
   * - ``NDFT_OPENROAD``
     - the ``openroad`` binary to use instead of the one on ``PATH``
   * - ``NDFT_PYTHON``
     - the Python that the Tcl commands start for the engine (default ``python3``), which the command line sets to
       its own interpreter
   * - ``NDFT_CACHE``
     - folder for parsed Liberty files, keyed by their sha256 (default ``~/.cache/ndft``)

To check an installation, run the following from the checkout. Each line must succeed.

.. code-block:: sh

    bin/ndft --version                       # prints: ndft 1.0
    command -v openroad verilator
    test -d "$FLOW_HOME/platforms/asap7"
    echo 'package require json::write; puts ok' > /tmp/tcllib.tcl
    openroad -no_init -no_splash -exit /tmp/tcllib.tcl   # prints: ok
    make test

``make test`` runs the unit tests, which start ``openroad`` and ``yosys`` themselves. It leaves out the fix-hold
test on the mini block's CTS database, which ``make test-clocktree-openroad`` runs after taking the mini block to
CTS in ``build/clocktree-mini``. An end-to-end check on the small ``mini`` block (``tests/cases/mini``) is given
under `The mini block`_.

The block before stitching
==========================

ndft chains flops that are already scan cells. It does not swap flops for their scan twins and does not wire scan
enable. The flow does both before placement (the CPU flow's ``flow/scripts/scan_swap.tcl`` swaps DFFHQN to SDFH
and DFFLQN to SDFL, ties SI low and connects SE to the scan-enable port). The placed database must therefore
have:

* one scan-in and one scan-out port for each chain, and the scan-enable, test-clock and test-mode ports. A
  scan-out port is undriven, driven by a tie cell of its own, or driven by a buffer or inverter whose input is
  tied (the RTL ties it low).
* each scan flop's scan-enable pin driven from the scan-enable port through buffers or an even number of
  inverters. The tool stops with NDFT-108 otherwise.
* a test clock that reaches the flops to be chained in shift mode, through the clock multiplexers and with the
  clock gates' test-enable pins on scan enable.

A scan-in pin may be tied or connected to anything, since the tool disconnects it before connecting the chain.

Scan constraints
================

Everything about the block that the tool needs comes from a constraints file of Tcl commands in the ``ndft``
namespace. The stitch and the clock-tree pass source the file in OpenROAD's Tcl, so any Tcl is accepted there.
``ndft trace`` and ``ndft func-paths`` read the same file with a separate reader, which accepts only the
``ndft::`` commands, comments, line continuations and ``set NAME VALUE`` with ``$NAME`` substitution, and no
command substitution. A file that is to serve all commands must keep to that subset.

.. list-table::
   :header-rows: 1

   * - command
     - arguments
     - meaning
   * - ``ndft::set_chain_count``
     - ``N``
     - number of chains, fixed by the tester's scan channels (required)
   * - ``ndft::set_shift_period``
     - ``NS``
     - shift clock period in ns (required)
   * - ``ndft::set_scan_ports``
     - ``-scan_in PATTERN -scan_out PATTERN -scan_enable PORT``
     - scan ports, each pattern matching exactly N ports (required)
   * - ``ndft::set_test_clock``
     - ``-port PORT [-waveform {RISE FALL}]``
     - shift clock port and its edges in ns within the period, default ``{2.5 7.5}`` (required)
   * - ``ndft::set_test_mode``
     - ``-port PORT -value 0|1``
     - test-mode port and its value in shift and capture
   * - ``ndft::set_test_setup``
     - ``{PORT VALUE ...}``
     - further inputs held in test setup and shift, such as resets held inactive
   * - ``ndft::set_clock_gate_test_pin``
     - ``PIN``
     - test-enable pin of the clock-gating cells (SE on ASAP7 ``ICGx*``), left free in shift timing
   * - ``ndft::set_scan_cell``
     - ``-masters PATTERN -scan_in PIN -scan_enable PIN -output PIN``
     - declares scan cells whose Liberty has no test_cell group, once for each family
   * - ``ndft::set_lockup_cells``
     - ``-low MASTER -high MASTER``
     - lockup latch masters, transparent while the clock is low (DLLx1) and high (DHLx1)
   * - ``ndft::set_buffer_cell``
     - ``MASTER``
     - buffer added at a scan-in port that has none (placed beside the port), and at a scan-out port driven by a
       tie cell (placed beside the chain's last element, and moved by the reorder when that element changes)
   * - ``ndft::exclude``
     - ``-instances PATTERN -reason TEXT``
     - flops left off every chain, with the reason that the report gives, as often as needed
   * - ``ndft::set_synchronizer``
     - ``-instances PATTERN``
     - synchronizer stages, left off with the reason ``synchronizer``
   * - ``ndft::set_dont_touch_policy``
     - ``exclude`` or ``chain``
     - whether dont-touch flops are chained (default ``exclude``)
   * - ``ndft::set_hold_cells``
     - ``PATTERN``
     - delay cells that fix-hold may use (required by fix-hold)
   * - ``ndft::set_hold_margin``
     - ``NS``
     - hold margin that fix-hold and the reorder aim at (default 0)

Patterns use ``*`` and ``?`` as in OpenSTA and match instance, port or master names. Where the table says
PATTERN, a Tcl list of patterns is also accepted (``{*.u_sync_rptr.* *.u_sync_wptr.*}``). A bracket in a
register name is matched whether or not the database escapes it. A command may be given twice only with the same
values, and otherwise the run stops with NDFT-105. The checks made on the constraints are listed under the
specification's section Constraints.

The constraints of the mini block's flow (``flow/mini/scan.tcl``). The last two lines set up the hold repair, as
the CPU core's file (``flow/cpu/scan.tcl``) does:

.. code-block:: tcl

    ndft::set_chain_count 4
    ndft::set_shift_period 10.0
    ndft::set_scan_ports -scan_in scan_in* -scan_out scan_out* -scan_enable scan_en
    ndft::set_test_clock -port test_clk -waveform {2.5 7.5}
    ndft::set_test_mode -port test_mode -value 1
    ndft::set_test_setup {core_rst_n 1 bus_rst_n 1}
    ndft::set_clock_gate_test_pin SE
    ndft::set_scan_cell -masters SDFH* -scan_in SI -scan_enable SE -output QN
    ndft::set_scan_cell -masters SDFL* -scan_in SI -scan_enable SE -output QN
    ndft::set_lockup_cells -low DLLx1_ASAP7_75t_R -high DHLx1_ASAP7_75t_R
    ndft::set_buffer_cell BUFx2_ASAP7_75t_R
    ndft::set_synchronizer -instances u_toggle_sync.*
    ndft::set_dont_touch_policy exclude

    # shift-hold repair after CTS and routing
    ndft::set_hold_cells {HB*_ASAP7_75t_* BUFx2_ASAP7_75t_*}
    ndft::set_hold_margin 0.01

Commands
========

Each command is a subcommand of ``bin/ndft``. ``--lib`` and ``--lib-fast`` may be repeated or given a quoted
list, and ``.gz`` Liberty files are read as they are. Options that name files take paths relative to the current
folder.

.. list-table::
   :header-rows: 1

   * - command
     - stage
     - runs in
     - writes
   * - ``stitch``
     - after placement
     - OpenROAD and Python
     - stitched database, change list, SCANDEF, STIL, report
   * - ``restitch``
     - after placement of a new netlist, in place of the stitch
     - OpenROAD and Python
     - stitched database, change list, SCANDEF, STIL, report
   * - ``func-paths``
     - after the stitch, or on any later netlist
     - Python
     - SDC of the functional-mode false paths, report
   * - ``reorder``
     - after CTS
     - OpenROAD and Python
     - reordered database, change list, SCANDEF, STIL, report
   * - ``fix-hold``
     - after the reorder
     - OpenROAD and Python
     - repaired database, change list, report
   * - ``fix-hold --eco``
     - after detailed routing
     - OpenROAD and Python
     - repaired and routed database, change list, report
   * - ``trace``
     - on the final netlist
     - Python
     - trace report
   * - ``simgen``
     - on the final netlist
     - Python, Verilator
     - testbench, and its result with ``--run``
   * - ``replay``
     - any
     - OpenROAD
     - database with a change list applied
   * - ``dbdiff``
     - any
     - OpenROAD
     - differences between two databases
   * - ``plan``
     - none
     - Python
     - the engine behind stitch and restitch, started by their Tcl side on a scan view and not meant to be run by
       hand

Errors and exit status
----------------------

Each command checks all of its inputs, and the whole plan, before it edits anything. On an error it prints one
line ``ndft: error NDFT-nnn: message`` to standard error and exits with status 2. A command that writes a
database writes it only when all steps have passed, so a failed run leaves no output database. Files that the
run wrote into ``--out-dir`` before the failure (the stitch's SCANDEF, STIL and report among them) are then not
valid and must not be used. stitch, reorder and fix-hold delete the outputs of an earlier run in their
``--out-dir`` before they start. restitch deletes them once the previous SCANDEF and STIL have passed its checks,
and refuses an out-dir that holds either file by any path, symbolic links included.

.. list-table::
   :header-rows: 1

   * - command
     - status 0
     - status 1
     - status 2
   * - stitch, restitch, reorder, replay
     - done, database written
     -
     - error
   * - fix-hold, fix-hold --eco
     - done, database written, even where shift paths still fail (see the report's ``paths failing``)
     -
     - error
   * - func-paths
     - every candidate pin proved
     - a pin not proved, and the SDC holds the proved pins only
     - error, no file written
   * - trace
     - the chains match the SCANDEF and the STIL
     - a mismatch
     - error
   * - simgen
     - testbench written, and with ``--run`` ``simgen PASS``
     - with ``--run``, ``simgen FAIL``, or the testbench did not build or run to its end
     - error
   * - dbdiff
     - no differences
     - differences
     - error

ndft stitch
-----------

.. code-block:: sh

    bin/ndft stitch --db 3_place.odb --lib SS.lib ... --constraints scan.tcl \
        --out-dir stitch --out-db 3_place_stitched.odb

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--db FILE``
     - placed database (required)
   * - ``--lib FILE``
     - Liberty files that cover every cell of the block and its macros, the slow corner's in the CPU flow
       (required)
   * - ``--constraints FILE``
     - scan constraints (required)
   * - ``--out-dir DIR``
     - folder for the outputs (required)
   * - ``--out-db FILE``
     - stitched database (required)

The stitch writes a scan view of the design (``view.json``), runs the engine on it, applies the engine's edits
(``edits.tcl``), legalizes the new cells and writes ``changes.tcl`` (the edits and the placement lines that
legalization made), ``scan.def``, ``scan.stil``, ``report.txt``, ``report.json`` and ``plan.json``. It prints one
line, for example::

    ndft: 156 flops on 4 chains of at most 39, 2 lockup latches, 8 left off

The planning rules (balance, F segments before R segments, latch choice, port matching) are in the
specification's sections Shift clocking and lockup latches, and Chain planning at placement.

ndft restitch
-------------

.. code-block:: sh

    bin/ndft restitch --db 3_place.odb --lib SS.lib ... --constraints scan.tcl \
        --scandef before/reorder/scan.def --stil before/reorder/scan.stil \
        --out-dir stitch --out-db 3_place_stitched.odb

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--db FILE``
     - placed database of the new netlist, before any stitch (required)
   * - ``--lib FILE``, ``--constraints FILE``
     - as for the stitch (required); the constraints must declare the previous chain count
   * - ``--scandef FILE``, ``--stil FILE``
     - the SCANDEF and STIL of the last pass before the drop that wrote them, the reorder's in the tool's flow
       (required). They must not lie in the out-dir, whose outputs are replaced.
   * - ``--out-dir DIR``, ``--out-db FILE``
     - as for the stitch (required)

A netlist drop is stitched with restitch in place of the stitch, so that pattern generation keeps what it can.
Flops are matched by name with the previous chains. A flop that keeps its name stays on its chain in its order,
the neighbours of a flop that is gone are joined, and new flops go to the cheapest positions in a segment of their
own clock group on a chain below its length quota of L or L - 1. A chain that keeps more flops than its quota
gives up the excess to other chains: a whole run of kept flops of exactly that size where a chain with room holds
its clock group, and otherwise its last flops, in their order. Balance is never traded for stability, and wire length
comes last. The rules and the report's figures are in the specification's section Netlist drops.

The outputs are those of the stitch, and from then on the restitch's SCANDEF and STIL describe the chains. Each
run of kept flops is an ORDERED list in the new SCANDEF, and the reorder leaves a segment that holds one as it
is. The command prints one line. The excerpts below come from the mini block's drop in ``tests/cases/drop/mini``
(15 flops removed and 11 added), restitched from the reorder's files of the mini block's branch with the tool at
commit 03d1bff (``make -f Makefile -f tests/cases/drop/mini/drop.mk mini-drop``)::

    ndft: 152 flops on 4 chains of at most 38, 141 kept (99.3% on their old chain in order), 15 removed, 11 new, 1 moved, 1 runs split, 3 lockup latches, 8 left off

The report adds a section Restitch with the stability figures, each chain before and after, and every flop moved,
regrouped or removed:

.. code-block:: text

    Restitch
      item                              value
      previous SCANDEF                  .../ndft/reorder/scan.def
      previous STIL                     .../ndft/reorder/scan.stil
      flops listed before               156
      kept                              141
      removed                           15
      new                               11
      regrouped                         0
      kept on their old chain in order  140 (99.3%)
      kept runs                         6
      runs split                        1
      runs moved whole                  0
      runs with insertions              3
      flops moved                       1

      chain  previous  kept  removed  moved out  moved in  new  quota  length
      0      39        39    0        1          0         0    38     38
      1      39        35    4        0          1         2    38     38
      2      39        36    3        0          0         2    38     38
      3      39        31    8        0          0         7    38     38

      Moved flops
        flop               group                                 from chain  to chain
        select_q_reg\[1\]  test_clk_u_core_clock_mux.u_and_or_R  0           1

Chain 0 lost no flop and had to give up its last one when L fell from 39 to 38. The three new falling-edge bus
flops found no chain with room that held a falling bus segment, so they start a segment at the head of chain 3
with a third lockup latch after them. The drop was placed afresh, so the kept order no longer follows the
placement: the scan wire estimate is 653 um, against 350 um for a stitch of the same database that keeps no
order (``runs/restitch-mini.md``).

ndft func-paths
---------------

.. code-block:: sh

    bin/ndft func-paths --netlist 3_place.v --lib SS.lib ... --constraints scan.tcl \
        --out func_paths.sdc --report func_paths.txt

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--netlist FILE``
     - Verilog netlist of the stitched block, without physical-only cells (required)
   * - ``--lib FILE``
     - Liberty files (required)
   * - ``--constraints FILE``
     - scan constraints; ``set_scan_cell``, ``set_lockup_cells`` and the scan-enable port are used (required)
   * - ``--out FILE``
     - SDC of the proved false paths (required)
   * - ``--report FILE``
     - report, whose text also goes to standard output
   * - ``--top NAME``
     - top module, needed when more than one module of the netlist is instantiated by no other

func-paths proves that the scan-in pins, and the D pins of the lockup latches, play no part while scan enable is
0, and writes those pins as false paths. The SDC is for the flow's functional-mode constraints only and must
never be read in shift mode, where these pins carry the chains. The proof and the reasons for a pin not proved
are in the specification's section Functional-mode false paths.

ndft reorder
------------

.. code-block:: sh

    FLOW_SDC_MODE=shift bin/ndft reorder --db 4_cts_flow.odb --lib SS.lib ... --lib-fast FF.lib ... \
        --constraints scan.tcl --sdc block.sdc --rc-script set_rc.tcl \
        --scandef stitch/scan.def --out-dir reorder --out-db reorder/reordered.odb

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--db FILE``
     - database after CTS (required)
   * - ``--lib FILE``
     - Liberty of the slow corner (required)
   * - ``--lib-fast FILE``
     - Liberty of the fast corner (required)
   * - ``--constraints FILE``
     - scan constraints (required)
   * - ``--scandef FILE``
     - the SCANDEF of the stitch (required)
   * - ``--out-dir DIR``, ``--out-db FILE``
     - outputs (required)
   * - ``--sdc FILE``
     - the block's SDC, read before the tool's own shift-mode case analysis
   * - ``--rc-script FILE``
     - sets layer and wire RC for the placement estimates (default ``$PLATFORM_DIR/setRC.tcl``)

The reorder times shift mode at both corners with a 5% derate, reorders each FLOATING segment, and times again.
It changes no chain membership, length, segment boundary or latch, and holds back hops that would lengthen the
wire behind a setup-critical functional output. The SDC is read with ``::clock_tree_built`` set to 1, and with
the case values that it holds on the test pins lifted for the session (the specification's section Shift timing
session). The CPU flow runs the command with ``FLOW_SDC_MODE=shift``, which its SDC reads to choose its mode.
The outputs are those of the stitch, with the SCANDEF and STIL now in the new order, plus ``timing_before.json``
and ``timing_after.json``. From this point the reorder's SCANDEF and STIL describe the chains, and the stitch's
no longer match them.

ndft fix-hold
-------------

.. code-block:: sh

    FLOW_SDC_MODE=shift bin/ndft fix-hold --db reorder/reordered.odb --lib SS.lib ... --lib-fast FF.lib ... \
        --constraints scan.tcl --sdc block.sdc --rc-script set_rc.tcl --out-dir fixhold --out-db 4_cts.odb

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--db``, ``--lib``, ``--lib-fast``, ``--constraints``, ``--out-dir``, ``--out-db``
     - as for reorder (required)
   * - ``--sdc FILE``, ``--rc-script FILE``
     - as for reorder
   * - ``--passes N``
     - passes, 1 to 3 (default 3)

Each pass times the shift-mode hold and setup of all scan inputs and lockup-latch inputs at both corners,
chooses up to three delay cells from ``set_hold_cells`` for each input short of the margin, places them beside
the input's flop and legalizes with earlier cells locked. The passes stop when one adds no cell. fix-hold reads
no SCANDEF. The out-dir holds ``timing_<pass>.json``, ``choice_<pass>.json``, ``edits_<pass>.tcl``,
``timing_final.json``, ``changes.tcl`` and the report. Each pass prints a line such as::

    ndft: fix-hold pass 1: 158 scan inputs, 4 fixed, 154 met, 4 delay cells

ndft fix-hold --eco
-------------------

.. code-block:: sh

    FLOW_SDC_MODE=shift PLATFORM_DIR=$FLOW_HOME/platforms/asap7 bin/ndft fix-hold --eco \
        --db 5_route_flow.odb --lib SS.lib ... --lib-fast FF.lib ... --constraints scan.tcl --sdc block.sdc \
        --route-script route_layers.tcl --threads 4 --out-dir eco --out-db 5_route.odb

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--eco``
     - work on a routed database with extracted parasitics
   * - ``--route-script FILE``
     - Tcl that sets up routing as the flow did, such as the routing layers (required with ``--eco``)
   * - ``--rcx-rules FILE``
     - extraction rules (default ``$PLATFORM_DIR/rcx_patterns.rules``)
   * - ``--threads N``
     - threads for placement and routing with ``--eco`` (default 1)
   * - ``--passes N``
     - rounds, 1 to 3 (default 3)
   * - ``--func-hold-margin NS``
     - also restore functional hold to this margin in ns (0 to 1), which should be the flow's own hold margin

``--rc-script`` has no effect with ``--eco``. The database must hold the flow's global routes, from which the
round's incremental routing starts. Each round extracts the design and times each corner in an OpenROAD process
of its own, chooses cells as fix-hold does, places them with every existing cell locked, replaces the fillers
around them and routes the touched nets. An input short of the margin by 0.5 ps or less is left alone after
routing, and the report still counts it below the margin. Each round is a detailed route of the whole block,
which took 134 of the 157 seconds of the first round in the mini block's run under `Reports`_.
``flow/scripts/route_layers.tcl`` is the CPU flow's route script. The out-dir also holds ``choice_<n>.json``,
``edits_<n>.tcl``, ``round_<n>.spef``, ``timing_<n>_slow.json`` and ``timing_<n>_fast.json`` for each round, and
``route_drc_<n>.rpt`` for each round that routed. When the last round that routed leaves violations in its
``route_drc_<n>.rpt``, the command writes its report and stops with NDFT-111 without writing ``--out-db``; the
routed database it started from is unchanged.

With ``--func-hold-margin`` each round also times functional mode at both corners. Every input pin with a
functional hold check that is below the margin at either corner gets delay cells chosen as for a scan input,
provided its functional setup slack stays at 0 or above. Chained inputs, the tool's own cells, dont-touch
instances and ports are left alone. The report adds a section Functional hold with the figures before and after
each round and every endpoint that could not reach the margin, while the Rounds table counts the shift cells
only. The CPU flow passes the margin of its own hold repair (``HOLD_SLACK_MARGIN`` in ``flow/common.mk``, 15 ps).
In the mini block's branch at commit c9d4615 that margin added two HB1xp67 cells in front of two endpoints at the
fast corner, whose worst functional hold went from 14.2 ps to 15.6 ps, and no cell for shift hold.

ndft trace
----------

.. code-block:: sh

    bin/ndft trace --netlist final.v --lib SS.lib ... --constraints scan.tcl \
        --scandef reorder/scan.def --stil reorder/scan.stil --report trace.txt

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--netlist FILE``
     - Verilog netlist, without physical-only cells (required)
   * - ``--lib FILE``, ``--constraints FILE``
     - Liberty and scan constraints (required)
   * - ``--scandef FILE``, ``--stil FILE``
     - the files to compare against, from the last pass that wrote them (required)
   * - ``--report FILE``
     - report, whose text also goes to standard output
   * - ``--top NAME``
     - top module

The trace follows each chain from its scan-in port through the netlist, derives each element's clock group
independently, requires a latch of the right phase at every change of group, and compares the result with the STIL
and the SCANDEF (the specification's section Trace). It shares no code with the planner beyond the file readers.

ndft simgen
-----------

.. code-block:: sh

    bin/ndft simgen --stil reorder/scan.stil --netlist final.v --out-dir sim --run --jobs 4

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--stil FILE``, ``--netlist FILE``
     - the chains and the netlist to simulate (required)
   * - ``--out-dir DIR``
     - folder for ``tb.sv``, the ``Makefile`` and the run-time cell models (required)
   * - ``--run``
     - build and run the testbench with Verilator
   * - ``--seed N``
     - seed of the random patterns (default 1)
   * - ``--models DIR``
     - Verilog models of the macros (default ``rtl/models`` of the checkout, which holds the two fakeram models)
   * - ``--cell-models DIR``
     - the platform's cell models (default ``$FLOW_HOME/platforms/asap7/verilog/stdcell``)
   * - ``--jobs N``
     - parallel jobs of the Verilator build (default 2)
   * - ``--top NAME``
     - top module

A macro without a model becomes a black box, which the command reports. The testbench shifts a random pattern
into all chains and then out while a second goes in, and checks each scan-out strobe and each scan cell's
value (the specification's section Shift simulation). Without ``--run`` the testbench can be run later with
``make -C DIR run``.

ndft replay and ndft dbdiff
---------------------------

.. code-block:: sh

    bin/ndft replay --db 3_place.odb --changes stitch/changes.tcl --out-db replayed.odb --lib SS.lib ...
    bin/ndft dbdiff replayed.odb 3_place_stitched.odb

``replay`` takes ``--db``, ``--changes`` and ``--out-db`` (required) and ``--lib`` (optional). It checks the
fingerprint in the change list against the database, checks the whole list in a dry run, and applies it without
legalization, since the list carries the placement that legalization made. ``dbdiff`` takes two databases and
prints a line for each difference in their instances, nets and ports, then ``N differences`` or
``no differences``. It
compares instances, placement and connectivity, not routing, so the replay of an ECO list matches the ECO's
database although the replay routes nothing.

Tcl commands
------------

The database commands are also Tcl procedures, which the command line runs inside ``openroad`` after
``source ndft/tcl/ndft.tcl``. They work on the design loaded in the session and write no database. The
specification provides them for ORFS hooks, which can call them in their session. The CPU flow uses the
command line.

.. list-table::
   :header-rows: 1

   * - procedure
     - options
   * - ``ndft::read_design``
     - ``-db FILE`` and either ``-lib LIST`` or ``-slow LIST -fast LIST``, ``[-sdc FILE]``
   * - ``ndft::stitch``
     - ``-constraints FILE -out_dir DIR``
   * - ``ndft::restitch``
     - ``-constraints FILE -scandef FILE -stil FILE -out_dir DIR``
   * - ``ndft::reorder``
     - ``-constraints FILE -scandef FILE -out_dir DIR``
   * - ``ndft::fix_hold``
     - ``-constraints FILE -out_dir DIR [-passes N]``
   * - ``ndft::fix_hold_eco``
     - ``-constraints FILE -out_dir DIR -slow LIST -fast LIST -rcx_rules FILE [-sdc FILE] [-rounds N]
       [-func_hold_margin NS]``
   * - ``ndft::replay``
     - ``-changes FILE``
   * - ``ndft::dbdiff``
     - ``[-quiet] FIRST SECOND``, two database files, and returns the list of differences

``ndft::reorder`` and ``ndft::fix_hold`` need a session whose timing corners are named ``slow`` and ``fast``, as
``ndft::read_design -slow -fast`` makes them. Before it calls them, the command line sets the 5% derate
(``set_timing_derate -early 0.95`` and ``-late 1.05``) and sources the RC script, and a hook must do the same.

Use in an ORFS flow
===================

The tool runs between the stock stages of OpenROAD-flow-scripts. Each pass reads the database that the stage
before it wrote and writes the database under the name that the next stage reads, so the ORFS steps
(``do-cts``, ``do-5_1_grt`` and so on) run unchanged. The CPU flow's tool branch (``flow/flow.mk``, macro
``flow_ndft_branch``, with the arguments in ``flow/checks.mk``) runs these steps in one results folder.

.. list-table::
   :header-rows: 1

   * - stage
     - step
     - reads
     - writes
   * - stitch
     - ``ndft stitch``
     - ``place/3_place.odb``
     - ``3_place.odb``, ``stitch/``
   * - stitch
     - netlist of the stitched block (``flow/scripts/branch_netlist.tcl``), then ``ndft func-paths``
     - ``3_place.odb``
     - ``stitch/3_place.v``, ``stitch/func_paths.sdc``
   * - stitch
     - the branch's SDC (``flow/scripts/branch_sdc.tcl``)
     - ``flow/scripts/ndft_flow.sdc``
     - ``3_place.sdc``
   * - CTS
     - ORFS CTS and the flow's timing repair (``do-cts``)
     - ``3_place.odb``
     - ``4_cts.odb``, copied to ``4_cts_flow.odb``
   * - clock-tree pass
     - ``ndft reorder``
     - ``4_cts_flow.odb``, ``stitch/scan.def``
     - ``reorder/reordered.odb``, ``reorder/``
   * - clock-tree pass
     - ``ndft fix-hold``
     - ``reorder/reordered.odb``
     - ``4_cts.odb``, ``fixhold/``
   * - routing
     - ORFS global and detailed routing and fill (``do-5_1_grt``, ``do-5_2_route``, ``do-5_3_fillcell``,
       ``do-5_route``, ``do-5_route.sdc``)
     - ``4_cts.odb``
     - ``5_route.odb``, copied to ``5_route_flow.odb``
   * - post-route repair
     - ``ndft fix-hold --eco``
     - ``5_route_flow.odb``
     - ``5_route.odb``, ``eco/``
   * - final
     - ORFS final stage (``do-finish``)
     - ``5_route.odb``
     - ``6_final.odb``

All ORFS stages of the branch run with ``FLOW_SDC_MODE=func``, so the flow's clock-tree, repair and routing
steps time functional paths alone and leave the shift paths to the tool. The branch's SDC,
``flow/scripts/ndft_flow.sdc``, sources the block's own SDC (``NDFT_BLOCK_SDC``) and then the proved false paths
(``NDFT_FUNC_PATHS``), and refuses any mode other than ``func``. Without the false paths the flow's functional hold
repair pads every scan input, because the ASAP7 scan flops check SI whatever the value of SE. The tool's
commands read the block's SDC with ``FLOW_SDC_MODE=shift``.

A block owner adds these lines to the flow of the block. ``$R`` is the ORFS results folder of the branch, beside
the placement's (``$R/../place``). ``orfs`` runs ORFS on the branch with the settings of its SDC, to which the
block's own ORFS settings (``WORK_HOME``, ``DONT_USE_CELLS`` and so on) are added as in its flow. ``$SS`` and
``$FF`` are the ``--lib`` and ``--lib-fast`` options for all Liberty files of the slow and fast corners, chosen
here as the CPU flow chooses them (``NDFT_LIBERTY`` and ``NDFT_LIBERTY_FAST`` in ``flow/checks.mk``). ``block.sdc``
is the block's SDC, and ``set_rc.tcl`` and ``route_layers.tcl`` set the wire RC and the routing layers as the flow
does (the CPU flow's are in ``flow/scripts/``). ``--func-hold-margin`` takes the margin of the flow's own hold
repair. The lines run from the checkout.

.. code-block:: sh

    NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
    RAMS="$NLDM/fakeram7_256x32.lib $NLDM/fakeram7_64x21.lib"
    SS=$(for f in $NLDM/asap7sc7p5t_*VT_SS_nldm_2[0-2]* $RAMS; do printf ' --lib %s' $f; done)
    FF=$(for f in $NLDM/asap7sc7p5t_*VT_FF_nldm_2[0-2]* $RAMS; do printf ' --lib-fast %s' $f; done)
    orfs() {
      make -f $FLOW_HOME/Makefile DESIGN_CONFIG=config.mk FLOW_VARIANT=ndft FLOW_SDC_MODE=func \
        FLOW_SDC=$PWD/flow/scripts/ndft_flow.sdc NDFT_BLOCK_SDC=$PWD/block.sdc \
        NDFT_FUNC_PATHS=$R/stitch/func_paths.sdc "$@"
    }

    # after placement: stitch, prove the false paths on the netlist, write the branch's SDC
    mkdir -p $R
    bin/ndft stitch --db $R/../place/3_place.odb $SS --constraints scan.tcl --out-dir $R/stitch --out-db $R/3_place.odb
    orfs run RUN_SCRIPT=$PWD/flow/scripts/branch_netlist.tcl
    bin/ndft func-paths --netlist $R/stitch/3_place.v $SS --constraints scan.tcl \
        --out $R/stitch/func_paths.sdc --report $R/stitch/func_paths.txt
    orfs run RUN_SCRIPT=$PWD/flow/scripts/branch_sdc.tcl

    # CTS: keep the flow's database, then write 4_cts.odb for routing
    orfs do-cts
    cp $R/4_cts.odb $R/4_cts_flow.odb
    SHIFT="env FLOW_SDC_MODE=shift PLATFORM_DIR=$FLOW_HOME/platforms/asap7"
    $SHIFT bin/ndft reorder --db $R/4_cts_flow.odb $SS $FF --constraints scan.tcl --sdc block.sdc --rc-script set_rc.tcl \
        --scandef $R/stitch/scan.def --out-dir $R/reorder --out-db $R/reorder/reordered.odb
    $SHIFT bin/ndft fix-hold --db $R/reorder/reordered.odb $SS $FF --constraints scan.tcl --sdc block.sdc \
        --rc-script set_rc.tcl --out-dir $R/fixhold --out-db $R/4_cts.odb

    # routing and fill: keep the flow's database, then write 5_route.odb for the final stage
    orfs do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    cp $R/5_route.odb $R/5_route_flow.odb
    $SHIFT bin/ndft fix-hold --eco --db $R/5_route_flow.odb $SS $FF --constraints scan.tcl --sdc block.sdc \
        --route-script route_layers.tcl --threads 4 --func-hold-margin 0.015 --out-dir $R/eco --out-db $R/5_route.odb
    orfs do-finish

After a netlist drop, the first line becomes a restitch from the files of the reorder before the drop (``$OLD``
is that branch's results folder), and the lines after it stay as they are:

.. code-block:: sh

    bin/ndft restitch --db $R/../place/3_place.odb $SS --constraints scan.tcl \
        --scandef $OLD/reorder/scan.def --stil $OLD/reorder/scan.stil --out-dir $R/stitch --out-db $R/3_place.odb

The CPU and mini flows take the restitch from the make variable ``NDFT_STITCH_COMMAND``, which replaces the word
``stitch`` of the stitch stage (``NDFT_STITCH_COMMAND='restitch --scandef ... --stil ...'``).
``tests/cases/drop/mini/drop.mk`` runs the mini block's drop in this way, from the chains of the mini block's branch
kept in ``tests/cases/drop/mini/previous``, and the CPU core's drop (``flow/cpu/drop.mk``) restitches from the
release 1.0 chains in ``flow/cpu/release-1.0``.

The stitch fails with NDFT-109 if ``$R`` does not exist yet, because ``$R/../place`` cannot be resolved. Without
``do-5_route.sdc`` the final stage stops, since it reads ``5_route.sdc``.

After the final stage, the checks run on the netlist of ``6_final.odb`` without physical-only cells, against the
reorder's SCANDEF and STIL: ``ndft trace``, ``ndft func-paths``, ``ndft simgen --run``, and the replay of each
pass's change list on that pass's input database followed by ``ndft dbdiff`` against its output.
``flow/scripts/ndft_checks.py`` runs them all (``make cpu-ndft-checks``, or ``make mini-ndft-checks`` for the
mini block), and writes the netlist with OpenROAD's ``write_verilog -remove_cells`` on the TAPCELL, FILLER and
DECAP masters. In the mini block's run that netlist was identical to ORFS's own ``6_final.v``.

The mini block
--------------

The mini block (``tests/cases/mini``, about a thousand cells with one SRAM, two clock domains and both clock
edges) is the quickest way through the whole branch. In the run of the excerpts below, with ``FLOW_CORES=4``,
synthesis to placement took 3 minutes and the tool's branch from the stitch to the final stage 5 more. At commit
c9d4615, with the default of 6 cores and the functional hold repair, they took about 2.5 and 7 minutes. Its placement
is made by ``make mini-place``, and ``FLOW_BUILD`` and ``FLOW_WORK_mini`` give it a separate work folder. Every
later make target of the block must be given the same two variables, or it starts again from synthesis in
``build/mini``.

.. code-block:: sh

    make mini-place FLOW_BUILD=$PWD/build/mine FLOW_WORK_mini=$PWD/build/mine/mini

``make mini-ndft-run`` runs the tool's branch on it with ``flow/mini/scan.tcl``, which is the test case's
constraints with the two hold lines of the example above, and ``make mini-ndft-checks`` checks the result:

.. code-block:: sh

    make mini-ndft-run FLOW_BUILD=$PWD/build/mine FLOW_WORK_mini=$PWD/build/mine/mini
    make mini-ndft-checks FLOW_BUILD=$PWD/build/mine FLOW_WORK_mini=$PWD/build/mine/mini

The branch ends with a table of each stage's time, peak memory and timing, and the checks end with
``12 passed, 0 failed``.

Output files
============

The excerpts below come from the mini block taken through the tool's branch with the tool at commit 72d53d0 and
the constraints shown under `Scan constraints`_. At that margin the routed database needed no post-route repair,
so the fix-hold --eco excerpt comes from a run of the same command on the same routed database with
``set_hold_margin 0.02``. Neither run used ``--func-hold-margin``. A clean checkout at commit b8e77e0, run as
under `The mini block`_ without that option, gave the same figures apart from the times.

SCANDEF
-------

The SCANDEF is the SCANCHAINS section of DEF 5.8. Each segment of a chain (a run of flops of one clock group) is a
SCANDEF chain ``chain<c>_seg<s>``, which starts at the scan-in port or a lockup latch's Q and stops at a latch's
D or the scan-out port. Its flops form a FLOATING list, and its PARTITION is the clock group, with MAXBITS equal to
its flop count, so that a reorderer cannot move a flop between groups or lengthen a segment. A group is named after
the test clock, the point where its clock branch parts and the edge (R or F). From the stitch:

.. code-block:: text

    SCANCHAINS 6 ;
      - chain0_seg0
        + PARTITION test_clk_u_bus_clock_mux.u_and_or_F MAXBITS 17
        + START PIN scan_in[0]
        + FLOATING
          bus_wdata_reg\[5\] ( IN SI ) ( OUT QN )
          bus_wdata_reg\[6\] ( IN SI ) ( OUT QN )
          ...
          bus_wdata_reg\[1\] ( IN SI ) ( OUT QN )
        + STOP ndft_lockup_0_0 D ;
      - chain0_seg1
        + PARTITION test_clk_u_core_clock_mux.u_and_or_R MAXBITS 22
        + START ndft_lockup_0_0 Q
        + FLOATING
        ...
        + STOP PIN scan_out[3] ;

Scan-out ports are matched to chains by distance, so chain 0 here ends at ``scan_out[3]``. The format, including
the ORDERED lists, is in the specification's section SCANDEF.

STIL
----

The STIL file holds the signals, the shift waveform, one ScanChain for each chain with its cells from scan-in to
scan-out, and the ``load_unload``, ``capture`` and ``test_setup`` procedures. A ``!`` before a cell marks an
inversion. The SDFH and SDFL flops present ``!SI`` at QN, so every cell of the mini block carries one. Lockup
latches are not scan cells and are not listed. From the reorder:

.. code-block:: text

    Timing {
        WaveformTable _shift_ {
            Period '10ns';
            Waveforms {
                _pi { 01X { '0ns' D/U/N; } }
                _po { LHX { '0ns' X; '1ns' L/H/X; } }
                test_clk { P { '0ns' D; '2.5ns' U; '7.5ns' D; } }
            }
        }
    }

    ScanStructures {
        ScanChain chain0 {
            ScanLength 39;
            ScanIn "scan_in[0]";
            ScanOut "scan_out[3]";
            ScanMasterClock test_clk;
            ScanInversion 1;
            ScanCells
                !"bus_rdata_q_reg[4]"
                ...

    Procedures {
        load_unload {
            W _shift_;
            V { test_mode = 1; core_rst_n = 1; bus_rst_n = 1; scan_en = 1; test_clk = 0; }
            Shift { V { _si = #; _so = #; test_clk = P; } }
        }

The subset of IEEE 1450 that is written is listed in the specification's section STIL.

Change list
-----------

A change list is Tcl, one primitive a line, in the order applied. Its header gives the tool version, the command
and the fingerprint of the input database, which ``ndft replay`` checks before it applies anything. The ``place``
lines at the end are the positions that legalization gave the new cells. From the stitch:

.. code-block:: text

    # ndft 0.1.0
    # command: stitch -constraints .../scan.tcl
    # input sha256:e61f5d85b23360ecf2cf3c3109550c29abcae9623983035d8ef959fe2d4764d8
    ndft::cl::add_inst ndft_sibuf_0 BUFx2_ASAP7_75t_R 2052 2160 R0
    ndft::cl::add_net ndft_net_ndft_sibuf_0
    ndft::cl::connect ndft_sibuf_0 A {scan_in[0]}
    ndft::cl::connect ndft_sibuf_0 Y ndft_net_ndft_sibuf_0
    ndft::cl::disconnect {bus_wdata_reg\[5\]} SI
    ndft::cl::connect {bus_wdata_reg\[5\]} SI ndft_net_ndft_sibuf_0
    ...
    ndft::cl::add_inst ndft_lockup_0_0 DLLx1_ASAP7_75t_R 5454 21870 MX
    ndft::cl::add_net ndft_net_ndft_lockup_0_0
    ndft::cl::connect ndft_lockup_0_0 CLK clk_bus
    ...
    ndft::cl::remove_inst write_q_reg_171
    ndft::cl::remove_net net169
    ndft::cl::place ndft_lockup_0_0 5454 22140 R0 PLACED

Coordinates are database units. The primitives and the names of new cells and nets (``ndft_lockup_<chain>_<n>``,
``ndft_sibuf_<chain>``, ``ndft_sobuf_<chain>``, ``ndft_hold_<n>``, ``ndft_net_<instance>``) are in the
specification's section Change list.

Reports
-------

Each database pass writes ``report.txt`` for people and ``report.json`` with the same content for tools. The
stitch report gives a summary, each chain with its segments, each lockup latch, and every sequential instance
left off with its reason:

.. code-block:: text

    ndft stitch report for mini (place)

    Summary
      item                     value
      input                    sha256:e61f5d85b23360ecf2cf3c3109550c29abcae9623983035d8ef959fe2d4764d8
      scan flops N             156
      chains C                 4
      balanced length L        39
      flops chained            156
      flops left off           8
      latches added            2
      ...

    Chains
      chain  scan-in     scan-out     length  inversion  wire (um)  segments
      0      scan_in[0]  scan_out[3]  39      1          90.5       test_clk_u_bus_clock_mux.u_and_or_F:17 test_clk_u_core_clock_mux.u_and_or_R:22
      1      scan_in[1]  scan_out[1]  39      1          91.3       test_clk_u_core_clock_mux.u_and_or_R:39
      ...

    Crossings
      chain  latch            launch                launch group                          capture               capture group                         hop     master             stages
      0      ndft_lockup_0_0  bus_wdata_reg\[1\]    test_clk_u_bus_clock_mux.u_and_or_F   bank_q_reg\[0\]\[2\]  test_clk_u_core_clock_mux.u_and_or_R  F to R  DLLx1_ASAP7_75t_R  0
      2      ndft_lockup_2_0  bank_q_reg\[1\]\[6\]  test_clk_u_core_clock_mux.u_and_or_R  toggle_seen_q_reg     test_clk_u_bus_clock_mux.u_and_or_R   R to R  DLLx1_ASAP7_75t_R  0

    Exclusions
      instance                      master                   reason
      u_bank_gate.u_icg             ICGx1_ASAP7_75t_R        clock_gate
      spare_q_reg                   DFFHQNx1_ASAP7_75t_L     dont_touch
      u_bus_reset_sync.meta_q_reg   DFFASRHQNx1_ASAP7_75t_L  no_scan_equivalent
      ...
      u_toggle_sync.meta_q_reg      DFFHQNx1_ASAP7_75t_L     synchronizer

The reasons are listed in the specification's section Constraints. The reorder report adds a line for each
segment and the measured shift hold before and after:

.. code-block:: text

    Reorder
      hold margin 10.0 ps, 57 scan inputs reconnected
      7 hops held back for functional setup (50.0 ps of slack kept, 1.0 ps per um)
      segment      flops  wire before (um)  wire after (um)  short hops before  short hops after  setup held  reconnected  note
      chain0_seg0  17     38.4              36.8             3                  2                 0           10           last flop kept: it launches into ndft_lockup_0_0
      ...

    Shift hold at the scan inputs
              corner  scan inputs  worst hold (ps)  below margin  failing
      before  slow    158          7.8              1             0
      before  fast    158          -1.7             9             1
      after   slow    158          14.0             0             0
      after   fast    158          2.4              4             0

A failing input that the reorder leaves is listed under Shift paths with the reason ``left for fix-hold``. The
fix-hold report gives the shift timing of the scan inputs before and after, each pass, and each shift path
still failing with its slack and the reason it was left:

.. code-block:: text

    Shift timing
              corner  scan inputs  worst hold (ps)  below margin  hold failing  worst setup (ps)  setup failing
      before  slow    158          14.0             0             0             1836.0            0
      before  fast    158          2.4              4             0             1895.0            0
      after   slow    158          28.9             0             0             1836.0            0
      after   fast    158          10.1             0             0             1895.0            0

    Passes
      pass  cells  fixed  partial  unfixable  time (s)
      1     4      4      0        0          4.2
      2     0      0      0        0          4.0

    Shift paths
      none failing

    Area
      change  master              count  area (um2)
      added   BUFx2_ASAP7_75t_SL  4      0.2916

The fix-hold --eco report adds the router's figures for each round. With a hold margin of 20 ps on the mini
block's routed database, two rounds added cells and the third found nothing left to do. The four inputs still
below the margin at the fast corner are within the 0.5 ps that is left alone after routing:

.. code-block:: text

    Shift timing
              corner  scan inputs  worst hold (ps)  below margin  hold failing  worst setup (ps)  setup failing
      before  slow    158          28.7             0             0             1845.6            0
      before  fast    158          10.3             125           0             1899.6            0
      after   slow    158          41.9             0             0             1845.8            0
      after   fast    158          19.7             4             0             1899.9            0

    Rounds
      round  cells  fixed  partial  unfixable  timing (s)  placement (s)  routing (s)  total (s)  routing violations
      1      119    119    0        0          21.2        1.1            134.4        156.7      0
      2      1      1      0        0          15.4        0.7            94.1         110.1      0
      3      0      0      0        0          15.4        0.0            0.0          15.4       0

Its change list begins with the fillers that were taken out to make room (``ndft::cl::remove_inst
FILLER_4_254``), and the fillers placed again appear as ``add_inst`` lines.

A path still failing appears under Shift paths once for each corner, with one of these reasons: the setup slack
at the shift period has no room for the smallest delay cell, the setup room held the added delay short of the
margin by the given amount, shift setup already fails at the shift period, or the input still fails after the
last pass.

The func-paths report ends with ``func-paths PASS`` or ``func-paths FAIL`` and lists each pin not proved with its
reason and the cell or net where the proof stopped. Its SDC begins with a comment line and names the pins
explicitly.

.. code-block:: text

    summary
      pins                 candidates  proved  not proved
      scan-in pins         156         156     0
      lockup latch inputs  2           2       0

    not proved
      none

    func-paths PASS: 156 of 156 scan-in pins proved, 2 of 2 lockup latch inputs proved

.. code-block:: text

    # generated by ndft func-paths; these false paths hold only while scan_en is held at 0 (functional mode)
    set_false_path -to [get_pins {
      accumulator_q_reg[0]/SI
      ...

The trace report lists the chains it found, each crossing with its latch, the clock groups, and the mismatches,
and ends with its verdict. On the mini block's final netlist, against the reorder's files:

.. code-block:: text

    crossings
      launch                                                   latch            master             transparent  capture
      bus_wdata_reg[1] (test_clk_u_bus_clock_mux.u_and_or_F)   ndft_lockup_0_0  DLLx1_ASAP7_75t_R  low          bank_q_reg[0][2] (test_clk_u_core_clock_mux.u_and_or_R)
      bank_q_reg[1][6] (test_clk_u_core_clock_mux.u_and_or_R)  ndft_lockup_2_0  DLLx1_ASAP7_75t_R  low          toggle_seen_q_reg (test_clk_u_bus_clock_mux.u_and_or_R)
    ...
    mismatches
      none

    trace PASS: 4 chains, 156 flops, 2 lockup latches, 0 mismatches

Against the stitch's files, which the reorder has superseded, the same netlist gives exit status 1:

.. code-block:: text

    mismatches
      STIL chain chain0: ScanCells differ from the netlist order (position 0: STIL bus_wdata_reg[5], netlist bus_rdata_q_reg[4])
      ...
    trace FAIL: 4 chains, 156 flops, 2 lockup latches, 4 mismatches

simgen prints one line for each chain and its verdict:

.. code-block:: text

    chain0: length 39, 39 strobes, 0 mismatches, 78 cell values checked, 0 wrong
    ...
    simgen PASS: 4 chains loaded and unloaded

Error codes
===========

.. list-table::
   :header-rows: 1

   * - code
     - condition
     - what to do
   * - NDFT-101
     - no scan flop can be chained, or the netlist holds no instance of a scan cell
     - check that the flow swapped the flops to scan cells, that ``set_scan_cell -masters`` matches their masters,
       and that the test clock and test mode reach them
   * - NDFT-102
     - more chains declared than flops to chain
     - check the chain count and the exclusions
   * - NDFT-103
     - a flop that must be chained has a master that is not a declared scan cell, although it is one in structure
       or has a scan twin among the declared cells
     - declare its master with ``set_scan_cell``, have the flow swap it for its twin, or exclude it with a reason
   * - NDFT-104
     - a lockup latch master is needed and is missing from the constraints or the Liberty
     - give ``set_lockup_cells`` both masters, and pass their Liberty with ``--lib``
   * - NDFT-105
     - conflicting or incomplete constraints, a constraint that does not fit the design (such as a chain count
       that differs from the number of scan ports, or a scan-out port driven by logic), a SCANDEF whose chains
       do not match the database, or a command-line usage error
     - correct what the message names
   * - NDFT-106
     - a chained element has no shift-mode clock arrival
     - check the test-mode value, the clock gates' test pin (``set_clock_gate_test_pin``) and the case values of
       the SDC
   * - NDFT-107
     - a scan port, the scan-enable port, the test-clock port or a test-setup port is missing from the design
     - check the port names and patterns against the design
   * - NDFT-108
     - a chained flop's scan-enable pin is not driven from the scan-enable port
     - wire scan enable in the flow, because the tool does not rewire it
   * - NDFT-109
     - an input file cannot be read or parsed (database, Liberty, SDC, constraints, scan view, change list,
       SCANDEF, STIL, netlist, timing file)
     - check the path and the file, and for trace and func-paths keep the constraints to the accepted subset
   * - NDFT-110
     - a change list does not apply: an unknown instance, net, pin or master, or an input fingerprint that differs
     - replay a list only on the database that its run started from
   * - NDFT-111
     - a rule of the plan is broken, ``openroad`` is missing or stopped without an ndft message, or a step inside
       it (extraction, routing, a timing session) failed
     - check that ``openroad`` is on ``PATH``; otherwise keep the out-dir and the log, since this is a fault of the
       tool

For example, the mini block with ``set_chain_count 5`` stops at once::

    ndft: error NDFT-105: 5 chains declared but 4 scan_in ports match 'scan_in*'

and the stitch's change list replayed on ``4_cts.odb``, the database after the clock-tree pass, gives (fingerprints
shortened)::

    ndft: error NDFT-110: changes.tcl was made for input sha256:e61f5d85..., but the design is sha256:a7e915fc...

Limits
======

* restitch matches flops by name and keeps the chain count and each chain's scan ports. A netlist whose flops
  were renamed appears as every flop removed and as many new, and restitch stops when no name matches. It reads
  only the tool's own SCANDEF, whose chains are named ``chain<c>_seg<s>``.
* After a restitch the reorder leaves every segment that holds an ORDERED list as it is, so the shift hold of kept
  runs is repaired by fix-hold alone. New flops that find no chain with room and a segment of their clock group
  start a segment of their own, with its lockup latches.
* Flops with an asynchronous set or reset are not chained, because the ASAP7 kit has no scan flop with one. The
  report lists them as ``no_scan_equivalent`` (DFFASRHQNx1 in the mini block and the CPU core).
* The tool does not swap flops for scan cells or wire scan enable (see `The block before stitching`_).
* Functional hold is repaired only after routing, with ``fix-hold --eco --func-hold-margin``. Ports are left to
  the level above, and an endpoint whose functional setup slack would go below 0 is listed in the report instead.
* The reorder keeps chain membership, lengths, segment boundaries and latches. It cannot rebalance chains or move
  a flop between segments, and it leaves a segment that holds ORDERED runs whole.
* fix-hold adds at most three delay cells in front of an input in one pass, runs at most three passes or rounds,
  and exits with status 0 even when shift paths still fail. The report's ``paths failing`` must be read.
* After routing, an input short of the margin by 0.5 ps or less is not repaired.
* Each ECO round is a detailed route of the whole block, and the routed database must hold its global routes.
* The shift simulation has no delays, so it cannot show a missing latch or a hold miss. The trace and the
  shift-mode timing cover those.
* After CTS the trace accepts a lockup latch on any leaf of the launch element's clock branch, not only on the
  launch element's own net, because CTS splits the net.
* trace and func-paths read only a subset of Tcl in the constraints (see `Scan constraints`_).
* The func-paths SDC is valid only while scan enable is 0 and must never be read in shift mode.
* The constraints name one test clock and one scan-enable port. The tool has been run on the asap7 platform only,
  with the SDFH, SDFL, DLLx1, DHLx1, BUFx2 and HB cells of that kit.
* A lockup latch borrows time, and OpenSTA gives a borrowing latch zero setup slack. A setup report of the
  stitched block therefore shows 0.0 at the lockup latches, and its worst slack must be read without them.
* The block's SDC does not carry the proved false paths. A functional-mode signoff that reads it alone times
  the scan inputs, whose hold figures then include paths that cannot change a flop.
