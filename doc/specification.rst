=====================
ndft specification
=====================

ndft stitches scan chains into a placed ASAP7 block and keeps them correct through clock-tree synthesis and
routing. Decisions are made by a Python engine. Database access, legalization and the timer are reached through
Tcl inside ``openroad``. The Tcl side writes a scan view of the design, the engine returns a change list, and the
Tcl side applies it. Every edit to a database goes through a change list, so the list that is written out is
the one that was applied.

Commands
========

Every command exists as a command-line program (``bin/ndft``). The commands that edit or read a database
(``stitch``, ``restitch``, ``reorder``, ``fix-hold``, ``replay`` and ``dbdiff``) are also Tcl procedures in the ``ndft``
namespace, which an ORFS hook can call in its running session. Their command-line form starts its own
``openroad`` process. ``trace``, ``simgen`` and ``func-paths`` read netlists and run in Python alone.

.. list-table::
   :header-rows: 1

   * - command
     - stage
     - reads
     - writes
   * - ``ndft stitch``
     - placement
     - placed database, Liberty, constraints
     - stitched database, change list, SCANDEF, STIL, report
   * - ``ndft restitch``
     - placement, after a netlist drop
     - placed database of the new netlist, Liberty, constraints, the previous SCANDEF and STIL
     - stitched database, change list, SCANDEF, STIL, report
   * - ``ndft reorder``
     - after CTS
     - database, SCANDEF, shift-mode latencies
     - database, change list, SCANDEF, STIL, report
   * - ``ndft fix-hold``
     - after CTS or routing
     - database, shift-mode slacks at both corners
     - database, change list, report
   * - ``ndft replay``
     - any
     - database, change list
     - database
   * - ``ndft trace``
     - any
     - Verilog netlist, Liberty, constraints, SCANDEF, STIL
     - trace report; exit status 1 on any mismatch
   * - ``ndft simgen``
     - any
     - STIL, Verilog netlist
     - a Verilator testbench that loads and unloads every chain
   * - ``ndft func-paths``
     - any
     - Verilog netlist, Liberty, constraints
     - SDC of the functional-mode false paths, report; exit status 1 if any pin is not proved
   * - ``ndft dbdiff``
     - any
     - two databases
     - differences in instances, placement and connectivity; exit status 1 if any

Command-line options:

.. list-table::
   :header-rows: 1

   * - option
     - commands
     - meaning
   * - ``--db FILE``
     - stitch, restitch, reorder, fix-hold, replay
     - input OpenDB database
   * - ``--lib FILE``
     - all but dbdiff
     - a Liberty file; repeated, or a quoted list. ``.gz`` files are read as they are.
   * - ``--constraints FILE``
     - stitch, restitch, reorder, fix-hold, trace, func-paths
     - the scan constraints (Tcl, see Constraints)
   * - ``--sdc FILE``
     - reorder, fix-hold
     - the block's SDC, read before the shift-mode case analysis
   * - ``--out-dir DIR``
     - stitch, restitch, reorder, fix-hold
     - folder for ``changes.tcl``, ``scan.def``, ``scan.stil``, ``report.txt``, ``report.json`` and ``view.json``
   * - ``--out-db FILE``
     - stitch, restitch, reorder, fix-hold, replay
     - output database; not written when the command fails
   * - ``--changes FILE``
     - replay
     - change list to apply
   * - ``--netlist FILE``, ``--top NAME``
     - trace, simgen, func-paths
     - Verilog netlist and its top module
   * - ``--scandef FILE``, ``--stil FILE``
     - restitch, trace, simgen
     - the files to compare or to generate from, or for restitch those of the previous run
   * - ``--report FILE``
     - trace, func-paths
     - the command's report
   * - ``--out FILE``
     - func-paths
     - SDC of the proved false paths

Inside ``openroad`` the same commands are ``ndft::stitch``, ``ndft::replay`` and so on, with the same options
written with one dash (``-constraints``, ``-out_dir``). They work on the design already loaded, with its Liberty
and SDC, and do not write a database: the hook's stage writes it.

Every command reads and checks all of its inputs, and checks the whole plan, before it touches the database. On
any error it prints one line ``ndft: error NDFT-nnn: message`` to standard error, exits with status 2 (the
Tcl form raises a Tcl error with the same text), and writes no database and no change list. The codes are:

.. list-table::
   :header-rows: 1

   * - code
     - condition
   * - NDFT-101
     - no scan flop can be chained, or the netlist holds no instance of a scan cell
   * - NDFT-102
     - more chains declared than flops to chain
   * - NDFT-103
     - a flop that must be chained has a master that is neither a scan cell nor declared as one (unknown scan cell)
   * - NDFT-104
     - a lockup latch master is needed and is missing from the library or from the constraints
   * - NDFT-105
     - conflicting or incomplete constraints (for example a chain count that differs from the number of scan-in or
       scan-out ports, a command given twice with different values, a required command missing, a scan-out port
       that also drives logic, a declared scan cell whose Liberty function is not a scan multiplexer), a SCANDEF
       or STIL that does not match the design or each other, and command-line usage errors
   * - NDFT-106
     - a chained element has no shift-mode clock arrival
   * - NDFT-107
     - a scan port, the scan-enable port or the test clock is missing from the design
   * - NDFT-108
     - a chained flop's scan-enable pin is not driven from the scan-enable port
   * - NDFT-109
     - an input file cannot be read or parsed (scan view, change list, Liberty, SCANDEF, STIL, netlist)
   * - NDFT-110
     - a change list does not apply to the database (an unknown instance, net, pin or master, or an input
       fingerprint that differs)
   * - NDFT-111
     - the plan breaks a rule of this specification (a chain length, a rising-to-falling hop, a crossing without
       its latch), or ``openroad`` stopped without an ndft message; an internal fault that is never expected

Constraints
===========

Constraints are Tcl commands in the ``ndft`` namespace, sourced by the Tcl side. Everything design-specific comes
from them; the tool knows no design by name. Patterns use ``*`` as in OpenSTA and match instance or port names.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``ndft::set_chain_count N``
     - the declared number of chains, which the tester's scan channels fix
   * - ``ndft::set_shift_period NS``
     - shift clock period in ns (10.0 for the test blocks)
   * - ``ndft::set_scan_ports -scan_in PATTERN -scan_out PATTERN -scan_enable PORT``
     - scan ports; the number of scan-in ports and of scan-out ports must equal the chain count
   * - ``ndft::set_test_clock -port PORT [-waveform {RISE FALL}]``
     - the shift clock input, with its edges in ns inside the period (default 2.5 and 7.5)
   * - ``ndft::set_test_mode -port PORT -value V``
     - the test-mode port and its value in shift and capture
   * - ``ndft::set_test_setup {PORT VALUE ...}``
     - further inputs held during test setup and shift (for example resets held inactive)
   * - ``ndft::set_clock_gate_test_pin PIN``
     - the test-enable pin of clock-gating cells (ASAP7 ``ICGx*``: SE), left free in the tool's timing session
   * - ``ndft::set_scan_cell -masters PATTERN -scan_in PIN -scan_enable PIN -output PIN``
     - declares scan cells whose Liberty has no test_cell group. The masters must be flip-flops whose next state
       is a multiplexer of D and the scan-in pin selected by the scan-enable pin; this is checked against Liberty.
   * - ``ndft::set_lockup_cells -low MASTER -high MASTER``
     - lockup latch masters: ``-low`` transparent while its clock pin is low (ASAP7 DLLx1), ``-high`` transparent
       while it is high (DHLx1)
   * - ``ndft::set_buffer_cell MASTER``
     - buffer used where a scan-out port must be driven from a chain (ASAP7 BUFx2)
   * - ``ndft::exclude -instances PATTERN -reason TEXT``
     - flops left off every chain, with the reason that the report gives
   * - ``ndft::set_synchronizer -instances PATTERN``
     - synchronizer stages; left off every chain with the reason ``synchronizer``
   * - ``ndft::set_dont_touch_policy exclude|chain``
     - whether dont-touch flops are chained (default ``exclude``)
   * - ``ndft::set_hold_cells PATTERN``, ``ndft::set_hold_margin NS``
     - delay cells allowed for shift-hold repair, and the hold margin to reach (clock-tree pass)

``set_chain_count``, ``set_shift_period``, ``set_scan_ports`` and ``set_test_clock`` are required. The test clock's
edges must lie inside the period, and ``set_test_setup`` may not name the scan-enable, test-mode or test-clock
port. In the scan view every command has a key, null when it was not given, with defaults applied;
``set_test_setup`` is an object of port to value, and ``set_scan_cell`` and ``exclude`` are arrays.

A scan flop is a flip-flop instance whose master is a scan cell. Every other sequential instance (a flip-flop
without a scan twin, a latch, a clock-gating cell) is reported with a reason and never chained. The classes and
their report reasons are:

.. list-table::
   :header-rows: 1

   * - reason
     - instance
   * - ``no_scan_equivalent``
     - a flip-flop whose master is not a scan cell (ASAP7 has no scan flop with an asynchronous reset)
   * - ``not_test_clocked``
     - its clock pin is not reached by the test clock in shift mode
   * - ``synchronizer``
     - matched by ``set_synchronizer``
   * - ``dont_touch``
     - dont-touch, with the policy ``exclude``
   * - ``excluded``
     - matched by ``exclude``, followed by the reason given there
   * - ``latch``, ``clock_gate``
     - a functional latch or a clock-gating cell; these are never scan cells

The first class that applies is reported, in the order synchronizer, excluded, dont_touch, latch, clock_gate,
no_scan_equivalent, not_test_clocked. A flop that could be chained stops the run with NDFT-103 when its master is
not a declared scan cell but is one in structure (its next state is a scan multiplexer), or when it has a scan
twin among the declared scan cells (the same edge, the same reset pins, the same next state with scan enable off,
and the same outputs). Any other flop is left off as ``no_scan_equivalent``, which is the case for ASAP7's
DFFASRHQNx1.

Scan view
=========

The scan view is a JSON file written by the Tcl side, the only input of the engine besides the constraints. Its
coordinates are database units (``dbu_per_micron`` gives the scale), and times are ns.

.. list-table::
   :header-rows: 1

   * - key
     - contents
   * - ``format``, ``version``
     - ``"ndft-scan-view"``, 1
   * - ``scenes``
     - the timer's corners in the session (``slow``, ``fast``, or ``default`` with one Liberty set)
   * - ``design``, ``stage``, ``dbu_per_micron``
     - top name; ``place``, ``cts`` or ``route``; the database's scale
   * - ``input``
     - fingerprint of the database the view was written from (``sha256:`` and the hex digits of the sha256 of its
       canonical dump; bare hex digits are accepted)
   * - ``die``, ``core``
     - boxes ``[x0, y0, x1, y1]``
   * - ``rows``
     - ``site_width``, ``row_height`` and ``boxes``
   * - ``macros``
     - each block instance: name, master, box
   * - ``ports``
     - each port: name, direction, net, use (``signal``, ``clock``, ``power`` or ``ground``; supply ports are
       never signals in the STIL), position (the centre of its pin shapes, or null)
   * - ``liberty``
     - the Liberty files read, in order
   * - ``constraints``
     - the constraints as a JSON object, keyed by command name (``set_chain_count``, ``set_scan_ports`` with
       ``scan_in``, ``scan_out`` and ``scan_enable``, and so on)
   * - ``sequentials``
     - each sequential instance: name, master, Vt flavour, location, orientation, placement status, dont-touch,
       kind, clock pin, pins (pin name to net name), and ``arrival``: for each scene, the late arrival of the rising
       and of the falling transition at the clock pin in ns after the test-clock edge that causes it (0 with an
       ideal clock), null for a transition that the test clock does not reach, and null as a whole where neither
       is reached. Presence is judged on the element's active transition, at every stage.
   * - ``drivers``
     - an object keyed by net name: for every net named in ``sequentials`` or ``cells``: its driver as ``{"inst", "pin"}`` or ``{"port"}``, and
       its loads, each record with its master
   * - ``cells``
     - an object keyed by instance name: every instance in the fan-in cones of the sequential clock pins, back to ports and register outputs, and
       every instance on the nets between scan ports and their first or last sequential pin: master, pins with
       direction, net and the timer's constant value under shift-mode case analysis (``0``, ``1`` or ``X``)
   * - ``masters``
     - for each master used above or named by the constraints: width, height, area (um2), and whether it is in
       the library

The fingerprint is ``sha256:<hex>`` of a canonical dump of the database: one line for each instance (name,
master, location, orientation, status), each net (name, signal type, its pins sorted, supply nets included) and
each port (name, direction, net), sorted by name. ``ndft dbdiff`` compares the same dumps.

Clock groups
------------

The engine finds each flop's clock group from netlist structure, never from the timer alone. It walks back from
the clock pin through buffers and inverters, through the clock pin of clock-gating cells, and through any other
combinational cell by the one input on which its Liberty function depends once the constant pin values are
substituted. The walk ends at a port. The group is the pair of the first pin, counted from the port, at which
branches of the clock tree part (the output of a test clock multiplexer, or the port itself), and the active
edge with respect to the test clock. The edge is the flop's own active edge, inverted once for every inverting
arc on the walk. A flop whose walk does not reach the test-clock port is ``not_test_clocked``. Gated branches
belong to their master branch. A walk that meets a constant, more than one live input, a non-unate arc, a
register output or a port other than the test clock makes the flop ``not_test_clocked``, and the report says
where it stopped. A group is named ``<test clock>_<branch instance>_<edge>``, or ``<test clock>_<edge>`` when the
branch point is the port itself.

Shift timing session
--------------------

The tool times shift mode with case analysis on every load pin of the test-mode and scan-enable nets (through
buffers), except the test-enable pins of clock-gating cells, which stay free. OpenSTA passes no edge through an
ASAP7 clock gate whose enable is held at 1, so holding those pins would leave every gated flop without a clock.
A chained element without a shift-mode clock arrival stops the run (NDFT-106). A clock that the loaded SDC
already puts on the test-clock port is used as the test clock. Case values that the SDC holds on the touched
pins and ports are lifted for the session and restored after it, and test setup ports are held at the port.

Shift clocking and lockup latches
=================================

In shift mode every scan element is clocked by the test clock through its own branch of the clock tree. An
element's edge is R when it samples on the rising edge of the test clock and F when it samples on the falling
edge. With the waveform of the test blocks, a shift cycle starts at 0 ns, the test clock rises at 2.5 ns and
falls at 7.5 ns, scan inputs change at 0 ns and scan outputs are strobed at 1 ns.

Consider a hop from a launch element A to a capture element B. In cycle k, A launches bit b(k) at its edge and B
must capture b(k-1) (the bit that A held before) at its own edge of cycle k, or b(k) if B's edge comes half a
cycle after A's.

* R to R, same group. A launches at 2.5 ns, B captures at 2.5 ns plus skew. B must take A's old value, so hold at B
  is the only risk. No latch, one stage.
* F to F, same group. The same, half a cycle later.
* F to R. A launches b(k) at 7.5 ns of cycle k, and B captures it at 2.5 ns of cycle k+1. Setup and hold both
  have half a period (5 ns) of room. One stage.
* R to F. A launches b(k) at 2.5 ns and B captures b(k) at 7.5 ns of the same cycle. B then holds a copy of A and
  A's own captured bit is overwritten before B samples it, so one bit is lost in every unload and the chain is one
  stage shorter than its flop count. This hop is never formed.

Every chain therefore holds its F segments first and its R segments after them. Between two elements of
different clock groups (a domain or an edge crossing) a lockup latch is inserted. It is clocked from the launch
element's own clock net, so that clock-tree synthesis makes it a sink of that branch, and it is placed beside the
launch element. The latch must be transparent during the test-clock phase that ends at the capture element's
edge:

* R to R across groups: transparent while the test clock is low. It closes at A's rising edge, holding b(k-1),
  and opens again half a cycle later, so B takes b(k-1) for any skew under half a period.
* F to F across groups: transparent while the test clock is high, by the same argument half a cycle later.
* F to R, within one branch or across branches: transparent while the test clock is low. It opens at A's falling
  edge, passes b(k), and closes at the next rising edge, so B takes b(k) for any skew under half a period. A
  latch transparent while high would instead hold b(k-1) and race with b(k) at B.

None of these latches adds a shift stage: each passes the bit within the cycle in which it is launched and is
not a scan cell in the STIL.

The latch master follows from the phase required and the polarity of the net that clocks it. Let the launch
clock net be inverted with respect to the test clock (an odd number of inverting arcs from the port), or not.

.. list-table::
   :header-rows: 1

   * - hop
     - latch transparent while the test clock is
     - master on a non-inverted net
     - master on an inverted net
     - stages added
   * - R to R, groups A and B
     - low
     - ``-low`` (DLLx1)
     - ``-high`` (DHLx1)
     - 0
   * - F to F, groups A and B
     - high
     - ``-high`` (DHLx1)
     - ``-low`` (DLLx1)
     - 0
   * - F to R, any branches
     - low
     - ``-low`` (DLLx1)
     - ``-high`` (DHLx1)
     - 0
   * - R to F
     - never formed
     -
     -
     -

A falling-edge element made by an SDFH flop behind a clock inverter is an F element on an inverted net. Its F to R
latch must be transparent while its own clock net is high, so it is a DHLx1. The rule is written in terms of the
test clock and the net's polarity, not of the flop's master.

Chain planning at placement
===========================

Classification first. The remaining N flops are split over the declared C chains. The balanced length is
L = ceil(N / C). Exactly N - C (L - 1) chains get L flops and the others L - 1, so every chain length lies within
the bar of L + 1 by construction. Lockup latches are not counted.

Assignment orders the clock groups with F groups first and, within each edge, by the position of their centre
along a Hilbert curve over the core, sorts each group's flops along that curve, concatenates them and cuts the
result into C consecutive slices of the exact lengths.
Which slices get L flops is chosen to put the fewest group boundaries inside slices. A slice never goes from an R group to an F group, and
crosses few group boundaries. Within each chain, each segment (a run of flops of one clock group) is ordered by
a nearest-neighbour tour from the chain's scan-in port or the last flop of the segment before it, improved by
2-opt over the eight nearest flops, with the last segment pulled towards the scan-out port. Distances are Manhattan
lengths with a detour around every macro box that blocks all monotone routes between two points, because the
cache SRAMs block straight routes. Scan-in and scan-out ports are each matched to chains at minimum
total distance (the Hungarian method), from the port to the nearest flop of the chain's first or last segment,
since the tester channels are interchangeable. Chain c is the chain of the c-th scan-in port in natural order.

Connections
-----------

* A chain starts at the output of the buffer or inverter that the flow put on its scan-in port, when that cell
  is the port net's only instance load; an inverter counts in the inversions. A scan-in port without such a cell
  gets a buffer of the ``set_buffer_cell`` master beside the port, because every port that switches needs one.
* Each flop's scan-in pin is taken off the tie net and connected to the net of the previous element's output
  (the flop's ``-output`` pin, or a latch's Q).
* A chain ends at its scan-out port. Where the port is driven by a tie cell, or by a buffer whose input is tied,
  the buffer's input is connected to the last flop's output net; a port driven straight by a tie cell gets a new
  buffer of the ``set_buffer_cell`` master beside the port.
* Tie cells left without loads are removed.
* A lockup latch is placed to the right of its launch flop in the same row and orientation, or to the left where
  the core ends. A scan-out buffer that the tool adds is placed beside the chain's last element (flop or latch)
  by the same rule, so that the element drives a short wire and the buffer drives the wire to the port, which can
  be long, since the ports lie on the die's edge and the chain's last flops where placement put them. A scan-in
  buffer that the tool adds is placed inside the core next to its port. Legalization then moves these cells to
  free sites. Beside means within 10 um (Manhattan) after legalization. A buffer or inverter that the flow put on
  a scan-out port is left where the flow placed it.
* A pin that is still connected is disconnected before it is connected again.
* Every chained flop's scan-enable pin must already be driven from the scan-enable port (NDFT-108); the tool does
  not rewire scan enable.

Edits are written chain by chain (scan inputs and latches), then the scan-out ports, then tie removal.

Change list
===========

The change list is Tcl made of the primitives below, one a line, in the order applied. Coordinates are database
units. It begins with comment lines giving the tool version, the command and the input fingerprint
(``# input sha256:...``), which ``ndft replay`` checks before it applies anything.

.. list-table::
   :header-rows: 1

   * - primitive
     - effect
   * - ``ndft::cl::add_net NET``
     - create a signal net
   * - ``ndft::cl::remove_net NET``
     - delete a net that has no pins left
   * - ``ndft::cl::add_inst INST MASTER X Y ORIENT``
     - create an instance, placed (status PLACED) with its origin at X Y
   * - ``ndft::cl::remove_inst INST``
     - delete an instance that has no connected signal pins left
   * - ``ndft::cl::connect INST PIN NET``
     - connect an instance pin to a net
   * - ``ndft::cl::disconnect INST PIN``
     - disconnect an instance pin
   * - ``ndft::cl::swap_master INST MASTER``
     - replace a master by one with the same pins
   * - ``ndft::cl::place INST X Y ORIENT STATUS``
     - set location, orientation and placement status
   * - ``ndft::cl::set_status INST STATUS``
     - set placement status

X Y is the lower-left corner of the placed instance's
box, as in DEF. ``connect`` needs an unconnected pin, ``add_inst`` and ``place`` must lie inside the die,
``add_inst`` connects the new cell's supplies by the block's global connection rules, and FIXED is stored as
FIRM. Dont-touch instances and nets are edited as the list says and keep their flag. The whole list is checked in
a dry run before the first edit, and edits are undone if one fails, so the database is left as it was.

Applying a list in a run proceeds in three steps. The edits are applied; every instance that existed before is
set LOCKED and the tool's own instances are legalized with ``detailed_placement``; then every instance's status
is restored, and each instance whose location or orientation changed is written as a ``place`` line. The list
that is written contains the edits and those lines, so ``ndft replay`` needs no legalization and gives a
database equal to the run's, which ``ndft dbdiff`` compares. New instances are named ``ndft_lockup_<chain>_<n>``,
``ndft_sibuf_<chain>``, ``ndft_sobuf_<chain>`` and ``ndft_hold_<n>``, new nets ``ndft_net_<instance>``.

The clock-tree pass
===================

After clock-tree synthesis ``ndft reorder`` reads each element's shift-mode clock arrival at the fast and slow
corners. Each FLOATING segment is reordered with a cost of wire length plus a penalty on every hop whose capture
clock arrives later than its launch clock by more than the hop's clock-to-output and wire delay leave room for.
Chain membership, lengths, segment boundaries and latches do not change, so balance and the crossings are kept.

``ndft fix-hold`` then reads the shift-mode hold and setup slack of every scan input and lockup-latch input at
both corners in every pass, since a path can pass at one corner and fail at the other when clock and data cells
use different Vt flavours. It picks delay cells and their Vt flavour from a table built from the Liberty files of
both corners, so that hold slack reaches the margin at both corners while setup slack at the shift period stays
positive at the slow corner. Each delay cell drives the scan input alone, as a branch of the launch element's
output net, so the functional net gains one small load and no delay. A pass legalizes with earlier cells locked,
re-times and repeats. After routing, ``ndft fix-hold --eco`` reads extracted parasitics for each corner in a
session of its own, places its cells with every existing cell locked, and routes the touched nets. The round is
repeated until no violation remains or each remaining one is shown to be unfixable (its setup slack at the shift
period has no room for the smallest delay cell, or no legal site lies within reach), with a budget of three
rounds. Each path left is listed in the report with the figures that stop it. When a round's detailed route stops because a pin has no access point (DRT-1231), which can
happen on a net that the round did not touch, the nets of the pins named lose their wires, global routing is
updated, and detailed routing is repeated, at most three times.
Any other routing failure, a fourth such stop, or a named pin that is not a connected pin of the design stops the
command with NDFT-111. After routing, a scan input short
of the margin by 0.5 ps or less is not repaired: each round costs a detailed route of the whole block, and the
rerouting of one round moves neighbouring paths by about that much. The report still counts such inputs below the
margin.

For ``reorder`` and ``fix-hold``, ``--lib`` gives the slow corner and ``--lib-fast`` the fast one. ``--rc-script``
(default the platform's ``setRC.tcl``) sets wire RC for estimates before routing. ``--eco`` takes
``--rcx-rules`` (default the platform's ``rcx_patterns.rules``) and ``--route-script``, which sets the routing
layers as the flow did. fix-hold needs ``set_hold_cells``; without ``set_hold_margin`` the margin is 0.

The reorder keeps the last flop of a segment that ends at a lockup latch in its place, since it launches into the
latch, and leaves a segment that holds ORDERED runs whole. A chain whose scan-out buffer the tool added
(``ndft_sobuf_<chain>``, found by its name on the net to the scan-out port) is costed from its last element to
the scan-out port, since the buffer follows the last element: when the reorder changes the last element, the
buffer is placed again beside the new one by the stitch's rule and legalized with every other instance locked,
and the change list holds its ``place`` line. A buffer of the flow on the port is a fixed terminal, as before. Buffers that fed a scan input from its old predecessor
are removed with that hop. A hop short of the margin costs 5 um of wire plus 1 um for each ps of shortfall. The
hold of a new hop is estimated from the launch time, the capture clock's late arrival and the clock pessimism
removed at the last shared clock pin.

A scan hop's wire is a load on the functional output net of its launch element, so the reorder also guards
functional setup. Before it reorders, it times functional mode at the slow corner with the scan-enable loads held
at 0, the test-mode loads at the inverse of the test value and the test clock asynchronous to the other clocks.
The worst setup slack at each chained element's scan output goes into the timing file as
``functional_setup_slack`` (ns, or null where no constrained path starts there). A hop out of an element may be
longer than that element's hop before the reorder by 1 um for each ps of slack above 50 ps, taking about 1 ps
per um of estimated wire behind an x1 scan flop. Where the old hop went through buffers, it counts as 0 um,
because its wire loaded the buffer and not the element. Every um beyond that costs 20 um of wire, and an
unchanged hop costs nothing extra. An element without the figure is not guarded. The reorder section of the report counts the hops held back by this rule, which are
those that an order found without it makes longer than allowed and the chosen order does not.

``ndft_hold_<n>`` numbering starts at 0 in a database that holds none. After the cells are added (late delay,
5% derate), setup slack at the shift period must stay at or above the hold margin at both corners. A path that
still fails is listed once for each corner in ``shift_paths``, with its hold slack, setup slack and reason.

fix-hold reads no SCANDEF. A chained input is the scan input of a declared scan cell that is not constant in
shift mode, or the D pin of a latch whose output reaches one through buffers. Up to three cells go in front of a
scan input in one pass, chosen to reach the margin plus 2 ps at both corners with a 5% derate on their own delay.
Setup slack, or for a lockup latch the setup slack of the scan input it feeds, must keep the margin. The cell that
takes the scan input's place on the functional net has an input capacitance within 0.1 fF of that pin where any
choice allows, and then the smallest area wins. The slow corner uses the slowest Liberty definition of a cell
and the fast corner the fastest. In an ECO round, fillers are removed and placed again around the new cells, and
the list holds ``remove_inst`` and ``add_inst`` for each filler that changed. Extraction and each corner's timing
run in processes of their own. The fix-hold report adds ``shift_timing`` (before and after, per corner) and the
passes or rounds with the cells added, their times and the router's violations. After an ECO, the summary gives
``routing_violations``, the count that the detailed route of the last round with edits left (a later round with
nothing to route leaves the wires as they were). When that count is not zero, the ECO stops with NDFT-111 once its
report is written, and the output database is not written: a layout the router left dirty is not handed on.

Functional hold after routing
-----------------------------

The flow repairs functional hold before routing, against its own margin and on estimated wires. Routing then moves
clock arrivals by more than the estimate allowed for. On the full-size core the routed delay of an SRAM's clock
leaf came out 13.5 ps later than its estimate, and about ten SRAM data inputs fell below the flow's margin on every
branch, the baseline's included. No stock step repairs hold after detailed routing, and the tool's branch changes
the clock tree and the routing that the flow estimated. ``ndft fix-hold --eco --func-hold-margin NS`` therefore
also restores functional hold to the given margin, which should be the margin of the flow's own hold repair.

In each ECO round, each corner's session also times functional mode (the session of the reorder's setup guard) and
writes ``functional_hold_margin`` and ``functional_endpoints`` to the timing file. An endpoint is an input pin of
an instance with a hold check in functional mode. Chained inputs, pins of the tool's own cells and pins of
dont-touch instances are left out, and so are ports, whose budgets belong to the level above. Each record has the
fields of a scan input's record that the choice reads (``name``, ``master``, ``kind`` set to ``functional``,
``location``, ``orientation``, ``width``, ``height``, ``input``, ``input_net``, ``load_ff``, ``slew``, ``hold`` and
``setup`` per scene) and ``pin_location``, the centre of the pin in database units. A session writes every
endpoint whose hold slack in that session is below the margin plus 50 ps. Each session also writes
``functional_setup``, the setup slack of every endpoint at its corner (null where no constrained path ends there),
so that an endpoint listed by one corner only still has both corners' setup slack. An endpoint that a session did
not list has at least the margin plus 50 ps of hold there.

An endpoint whose hold slack is below the margin at either corner gets delay cells in front of its pin, chosen
as for a scan input (the margin plus 2 ps at both corners, a 5% derate on the cells' own delay, at most three
cells, the lead cell matched to the pin's load). After the cells are added (late delay, 5% derate) functional
setup slack at the endpoint must stay at or above 0 at both corners. An endpoint on a macro gets its cells at
the pin, and any other endpoint beside its instance as for a scan input. The 0.5 ps tolerance applies. An
endpoint that cannot reach the margin is listed in the report under ``functional_hold`` with its hold and setup
slack and the reason, and so are the figures before and after each round. The cells are ``ndft_hold_<n>`` like
the shift repair's, so the equivalence check and the replay treat them alike. Without ``--func-hold-margin``
functional mode is not timed after routing. The option is refused without ``--eco``, and for a margin outside 0 to
1 ns (NDFT-105).

Functional-mode false paths
===========================

In functional mode the block's SDC holds the scan-enable port at 0, but the ASAP7 scan flops (SDFH, SDFL) check
setup and hold on SI whatever the value of SE. The flow's hold repair would therefore pad every scan input in
functional mode, although a scan input cannot change its flop while SE is 0 and the clock-tree pass repairs the
same pins for shift. ``ndft func-paths`` proves from the netlist and Liberty that these pins play no part in
functional mode, and writes them as false paths for the flow's functional-mode constraints. It runs in Python
alone and has no Tcl form.

The candidates are the scan-in pin of every instance of a scan cell, chained or not, and the D pin (the
``data_in`` pin of the latch group) of every instance of a master named by ``set_lockup_cells``. A scan-in pin is
proved when both conditions hold:

1. The scan-enable pin of the flop is driven from the scan-enable port through buffers and inverters only, with
   an even number of inversions, so the pin is 0 whenever the port is 0. A buffer or inverter is a
   combinational cell with one input and one output whose Liberty function is that input or its inverse, which
   takes in the delay cells.
2. The next state of the cell's ff group, with the scan-enable pin at 0, is the same for the scan-in pin at 0 and
   at 1.

The D pin of a lockup latch is proved when its output reaches at least one load, and every load reached from it
through buffers and inverters is a proved scan-in pin or the D pin of another proved lockup latch. Buffers and
delay cells in front of a scan-in pin (the ``ndft_hold_<n>`` cells among them) are not candidates, because the
false path ends at the scan-in pin itself.

A pin that is not proved is reported with one reason. The scan-enable path is walked from the pin towards the
port and stops at its first problem, and the cell's next state is checked after it. A scan cell whose master is
missing from the Liberty files is reported as ``no_flop_model`` before its path is walked. ``sdc_name`` is checked only
for pins that are otherwise proved.

.. list-table::
   :header-rows: 1

   * - reason
     - condition
   * - ``enable_driver``
     - the scan-enable pin is unconnected, or a net on its path has no driver or several
   * - ``enable_constant``
     - the path reaches a tie cell or a constant
   * - ``enable_port``
     - the path reaches a port other than the scan-enable port
   * - ``enable_logic``
     - the path passes a cell that is not a buffer or inverter (a gate, a register, a macro, or a master missing
       from Liberty)
   * - ``enable_inverted``
     - the path holds an odd number of inversions
   * - ``no_flop_model``
     - the master is missing from Liberty, has no ff group, or lacks the declared scan-in or scan-enable pin (for
       a lockup latch, it has no latch group with exactly one data pin)
   * - ``scan_in_live``
     - with the scan-enable pin at 0 the next state still depends on the scan-in pin
   * - ``latch_fanout``
     - the output of a lockup latch reaches a port, a pin that is not a candidate, a candidate that is not
       proved, or no load at all
   * - ``sdc_name``
     - the pin's name holds white space, a brace or a backslash, which the SDC cannot carry

The SDC file (``--out``) begins with a comment line saying that it is generated by ``ndft func-paths`` and holds
only while the scan-enable port is 0. Every other line belongs to a ``set_false_path -to [get_pins {...}]``
command, which names up to 200 proved pins explicitly as ``instance/pin``, one a line and without wildcards.
Scan-in pins come first and lockup latch inputs after them, each sorted by instance name. The flow's tool branch
reads this file in functional mode only, after the block's own SDC. It must never be read in shift mode, where
these pins carry the chains.

The report (``--report``, and the same text on standard output) gives the inputs, the counts and one line for
every pin not proved.

.. list-table::
   :header-rows: 1

   * - section
     - contents
   * - summary
     - scan-in pins and lockup latch inputs, each with its candidates and how many were proved
   * - not proved
     - each such pin, its reason and the cell or net where the proof stopped
   * - last line
     - ``func-paths PASS`` or ``func-paths FAIL``, followed by the counts

The exit status is 0 when every candidate is proved. It is 1 when any is not, and the SDC then holds the proved
pins only. Unreadable input gives status 2 and writes neither file: NDFT-109 for the netlist, Liberty or
constraints, NDFT-107 when the scan-enable port is not an input of the top module, NDFT-101 when the netlist holds
no instance of a scan cell, and NDFT-105 for usage errors and incomplete constraints.

Netlist drops
=============

A netlist drop is a new netlist of the block, synthesized and placed again by the flow, in which most flops keep
their names. Pattern generation was set up on the previous chains, so ``ndft restitch`` stitches the new placed
database from those chains instead of planning afresh. Flops that keep their names keep their chain and their
order, flops that are gone are closed over, and new flops fill each chain up to a length quota that gives the
balance of the stitch. Where a quota needs it, the tail of a kept run moves in order to another chain.

.. list-table::
   :header-rows: 1

   * - option
     - input
   * - ``--db FILE``
     - the placed database of the new netlist before any stitch, with scan flops, scan enable and scan ports as the
       stitch needs them
   * - ``--lib FILE``
     - Liberty, as for the stitch
   * - ``--constraints FILE``
     - the scan constraints of the new netlist, whose chain count must be the previous one
   * - ``--scandef FILE``
     - the previous SCANDEF, which gives each chain's segments
   * - ``--stil FILE``
     - the previous STIL, whose ScanStructures give the order of each chain's flops from scan-in to scan-out (the
       other blocks are parsed and not used)
   * - ``--out-dir DIR``, ``--out-db FILE``
     - as for the stitch

The previous SCANDEF and STIL are those of the last pass that wrote them, which in the tool's flow is the reorder,
and otherwise the stitch or an earlier restitch. The outputs are the stitch's in the same formats (``view.json``,
``edits.tcl``, ``changes.tcl``, ``scan.def``, ``scan.stil``, ``report.txt``, ``report.json`` and ``plan.json``), and
the outputs of an earlier run in the out-dir are deleted first. The change list's header names ``restitch`` and the
fingerprint of the new database, so ``ndft replay`` and ``ndft dbdiff`` take it as they take the stitch's. From
then on the restitch's SCANDEF and STIL describe the chains, and they are the files that ``ndft reorder``, ``ndft
trace`` and ``ndft simgen`` read. The Tcl form is ``ndft::restitch -constraints FILE -scandef FILE -stil FILE
-out_dir DIR``. The engine runs on the scan view as for the stitch, with the previous files added (``ndft plan
--view VIEW --out-dir DIR --scandef FILE --stil FILE``), and prints one line of the form::

    ndft: <N> flops on <C> chains of at most <L>, <kept> kept (<share>% on their old chain in order), <removed> removed,
    <new> new, <moved> moved, <split> runs split, <latches> lockup latches, <left off> left off

where the share is ``kept_in_order_share`` (see Report below) in percent with one decimal.

The exit status is 0 once the database is written and 2 on an error, with the error line of the section Commands.

Matching
--------

Names are compared without database escapes, so ``bus_wdata_reg\[5\]`` matches ``bus_wdata_reg[5]``. The previous
chain c is the STIL's ``chain<c>``, whose ScanCells give its flops in shift order, cut into the SCANDEF segments
``chain<c>_seg<s>`` in order of s. The new database is classified as at placement, and its chainable flops are the
N flops to chain.

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - kept flop
     - a flop of a previous chain that is a chainable flop of the new database, in its previous segment's group
   * - regrouped flop
     - a flop of a previous chain that is a chainable flop of the new database in another group than its previous
       segment's. It is placed as a new flop.
   * - removed flop
     - a flop of a previous chain that is not a chainable flop of the new database, because it is gone from the
       netlist or is now left off for one of the reasons of the section Constraints
   * - new flop
     - a chainable flop that no previous chain lists, whether or not the previous netlist held it
   * - kept run
     - the kept flops of one previous segment, in their previous order

A previous segment's group is the clock group that most of its chainable flops now have. On a tie it is the
group that the segment's PARTITION names, where that is one of the tied groups, and otherwise the group of the
first of them. Apart from that tie, groups are matched through their flops and never by the PARTITION name, so a
renamed clock multiplexer does not break the chains.

The files are checked against each other and against the design before the database is touched. Each failure
below stops the run with NDFT-105 and a message that names the file and the chain, flop or port. A file that
cannot be read or parsed gives NDFT-109.

* The SCANDEF's DESIGN is not the name of the design.
* A SCANDEF chain is not named ``chain<c>_seg<s>``, the segments of a chain are not numbered from 0 without a gap,
  or the files hold another number of chains than ``set_chain_count``. A new chain count needs the stitch.
* The STIL lacks a ``chain<c>`` of the SCANDEF or holds another chain, its ScanIn is not the START PIN of the
  chain's first segment, or its ScanOut is not the STOP PIN of the chain's last segment.
* The first segment of ``chain<c>`` does not start at the c-th scan-in port of the design in natural order, which
  is the port that the stitch gives chain c.
* A ``ScanLength`` of the STIL is not the number of its chain's ScanCells, or a segment's ``MAXBITS`` in the
  SCANDEF is not the number of its flops.
* The ScanCells of ``chain<c>`` are not exactly the flops of its segments, segment after segment, a flop is
  listed twice, or an ORDERED list of the SCANDEF is not consecutive and in its order in the STIL.
* A scan port of the previous files is not a scan-in or scan-out port of the design as the constraints match
  them.
* No flop of the previous files is a chainable flop of the design. The files then belong to another block or
  another naming, and the stitch must be used.
* The design already holds instances of the tool (named ``ndft_...``), so it is not the placed database of the
  new netlist.
* The out-dir is the folder that holds the previous SCANDEF or STIL, reached by any path, symbolic links
  included. Folders are compared by device and inode.

The previous files are read and checked before any output of an earlier run is deleted from the out-dir.

Planning
--------

The steps below run in this order. A distance d is that of placement (a Manhattan length with macro detours)
between flop centres, and the chain's scan-in port counts as the element before its first flop and its scan-out
port as the element after its last. A port without a position adds nothing, and lockup latches are not counted.
Inserting a block of flops, from its first flop p to its last flop q, between two neighbouring elements a and b
costs d(a, p) + d(q, b) - d(a, b), and a single flop is a block of one. Ties go to the lower chain number and then
to the position nearer the scan-in port.

1. Closing over. Removed and regrouped flops are taken out and their neighbours joined. A segment left without
   flops is dropped, and two segments of one group that then meet become one segment. Should a chain no longer
   hold every F segment ahead of every R segment (a netlist in which a group changed its edge), its segments are
   sorted with F first, each keeping its order.
2. Quotas. L = ceil(N / C) for the new N, and N - C (L - 1) chains get a quota of L flops and the others L - 1,
   as at placement. The quota L goes to the chains with the most kept flops, and on a tie to the lower chain
   number.
3. Tails. A chain that holds more kept flops than its quota gives up exactly the excess. Where one of its kept
   runs holds exactly the excess and another chain below its quota has room for all of it in a segment of the
   run's group, that run moves whole, and of several such runs the one nearest the scan-out port. Otherwise the
   excess is the chain's last kept flops in shift order, its tail. The tail is cut at segment boundaries into pieces of one group each, and the pieces are
   placed in shift order, each as one block in its order, and a whole run is placed as one piece. A piece goes into a segment of its own group on
   another chain below its quota. Among such chains, those with room for the whole piece are taken first, and
   the piece goes to the position of least cost among them. Where none has room for it, the chain with the most
   room takes the front of the piece and the rest is placed in the same way. Chains give up their tails in order
   of chain number.
4. New flops. New flops are placed one at a time: F groups first, then within each edge the groups that the
   fewest chains below their quota hold a segment of (counted once, before the first new flop), then the groups
   by the position of their centre on the Hilbert curve, and each group's flops along the curve. A group held by
   few chains goes first because those chains' room is the only room that takes it without a new segment. Each goes into a
   segment of its own group on a chain below its quota, at the position of least cost anywhere in the segment,
   between two flops of a kept run included. Every stretch of two or more new flops between two other elements
   is then ordered again as a path between them, by nearest neighbour and 2-opt as at placement, and the new
   order is kept where its path is shorter.
5. New segments. Where no chain below its quota holds a segment of the group of a piece or a new flop, the piece
   or flop starts a segment of its group on such a chain. The segment goes between two segments or at an end of
   the chain, wherever every F segment stays ahead of every R segment, at the position of least cost.
6. Ports and latches. Each chain keeps its previous scan-in and scan-out port. A lockup latch is put at every
   change of group by the rules of the section Shift clocking and lockup latches. Connections, legalization, the
   change list and the names of new cells follow the sections Connections and Change list, with
   ``ndft_lockup_<chain>_<n>`` numbered by the crossings of the new chain.

The room below the quotas adds up to the new flops plus the excess, so every chain ends exactly at its quota.
Three properties follow, and the run stops with NDFT-111 if the plan breaks one of them:

* The kept flops that change chains are exactly the excess, and their number is the sum over chains of the kept
  flops above the quota. Balance within one flop wins over keeping a flop on its chain, and no kept flop moves
  for any other reason, wire length included.
* The flops of one kept run that lie on one chain are in their previous order, whichever chain that is. A kept
  flop that stays on its chain also keeps its order with respect to every other kept flop that stays there,
  unless step 1 had to sort the chain's segments.
* A run is split only at a tail, which is cut only where no whole run of the chain holds exactly the excess
  and fits a chain of its group, and a piece lands only in a segment of its own group or in a new segment placed
  by edge, so a falling-only piece never follows rising flops and no chain holds a rising-to-falling hop.

In the new SCANDEF, each stretch of at least two flops of one segment that follow each other in one kept run, in
that order, is an ORDERED list, and the segment's other flops form its FLOATING list. ``ndft reorder`` leaves a
segment that holds an ORDERED list as it is.

Three cases show the rules on a block of 16 chains.

.. list-table::
   :header-rows: 1

   * - drop
     - N, L
     - result
   * - 16 chains of 300 core-clock rising flops, and 160 new core-clock flops, all placed beside chains 3 and 4
     - 4,960, 310
     - Every quota is 310 and no chain holds more kept flops, so no flop moves and no run is split. Chains 3 and
       4 take 10 new flops each, and the other 140 go to the other 14 chains, 10 each, at their cheapest
       positions. All 4,800 kept flops are on their old chain in order (share 1.0). Without the quotas chains 3
       and 4 would hold 380 flops each, and moving whole runs between chain ends could not restore the balance.
   * - 16 chains of 300, 90 flops removed from chain 7 and 10 new flops
     - 4,720, 295
     - The other 15 chains each give their last 5 kept flops to chain 7, the only chain below its quota, so 75
       flops move and 15 runs are split. Chain 7 ends with its 210 kept flops, 75 moved in and the 10 new ones.
       4,635 of the 4,710 kept flops are on their old chain in order (share 0.9841).
   * - chain 2 ends in a bus-clock falling segment and is 2 flops above its quota, and chain 5, the only chain
       below its quota, holds core-clock rising flops alone
     -
     - The 2 falling flops start a new F segment at the head of chain 5, ahead of its rising flops, with an F to
       R lockup latch after them. They never follow a rising flop.

Report
------

The report adds a section ``restitch`` to ``report.json`` and Restitch to ``report.txt``. The stitch's sections
are unchanged, and its summary gives the new N, C and L.

.. list-table::
   :header-rows: 1

   * - key
     - contents
   * - ``previous``
     - ``scandef`` and ``stil``, the files read, and ``flops``, the number of flops that they list
   * - ``kept``, ``removed``, ``new``, ``regrouped``
     - the counts of flops as defined under Matching
   * - ``kept_in_order``, ``kept_in_order_share``
     - the kept flops that are on their old chain in their old relative order, and their share of the kept flops
       (0 to 1, rounded to four places). For each chain this is the length of the longest common subsequence of
       its kept flops in their previous order and the flops of the new chain in their new order, and the figure
       is the sum over the chains.
   * - ``runs``, ``runs_split``, ``runs_moved``, ``runs_with_insertions``
     - the kept runs, those whose flops now lie on more than one chain, those that lie whole on another chain, and
       those in which another flop now lies between two flops that follow each other in the run on one chain
   * - ``flops_moved``
     - the kept flops that lie on another chain than before
   * - ``chains``
     - each chain with ``chain``, ``previous_length``, ``kept``, ``removed``, ``moved_out``, ``moved_in``,
       ``new`` (regrouped flops included), ``quota`` and ``length``
   * - ``moved_flops``
     - each kept flop on another chain, with ``name``, ``group``, ``from_chain`` and ``to_chain``
   * - ``regrouped_flops``
     - each regrouped flop, with ``name``, ``previous_group`` (its previous segment's PARTITION), ``group``,
       ``from_chain`` and ``to_chain``
   * - ``removed_flops``
     - each removed flop, with ``name``, ``from_chain`` and ``reason`` (``not_in_design``, or the reason for which
       it is left off)
   * - ``new_flops``
     - each new flop that is not regrouped, with ``name``, ``group`` and ``chain``

The text gives the figures, the table of chains and every moved, regrouped and removed flop on a line of its own.

SCANDEF
=======

The SCANDEF is the SCANCHAINS section of DEF 5.8 for the committed connections, with the usual DEF header
(VERSION, DIVIDERCHAR, BUSBITCHARS, DESIGN). Each segment is its own SCANDEF chain named
``chain<c>_seg<s>`` (c from 0 in port order, s from 0 from scan-in). A segment's START is its chain's scan-in port
(``START PIN scan_in[c]``) or the lockup latch before it (``START latch Q``). Its STOP is the lockup latch after it
(``STOP latch D``) or the chain's scan-out port (``STOP PIN scan_out[k]``, where k follows from the port matching
and need not equal c). Its flops form one FLOATING list with
``( IN SI ) ( OUT QN )`` on each. After a netlist drop, runs kept in order go in ORDERED lists after the FLOATING
list (section Netlist drops). Each segment has
``+ PARTITION <group> MAXBITS <its flop count>``, where the partition name is the clock group's (for example
``test_clk_core_mux_R``), so that a reorderer can move flops only between segments of the same group and no
segment can grow, and never across a latch.

STIL
====

The STIL file is the IEEE 1450 subset below. Names lose their escapes and are quoted unless they are plain
identifiers; a ``!`` stands right before a name.

* ``STIL 1.0;`` and a Header with a title.
* Signals: every primary input and output of the block (scan ports marked ``ScanIn`` and ``ScanOut``), and
  SignalGroups ``_si``, ``_so``, ``_pi`` and ``_po``.
* Timing: WaveformTable ``_shift_`` with ``Period '<period>ns'``, inputs applied at 0 ns, outputs strobed at 1 ns,
  and the test clock as a return-to-zero pulse at its waveform's edges (``'0ns' D; '2.5ns' U; '7.5ns' D;``).
* ScanStructures: one ScanChain per chain, named ``chain<c>``, with ``ScanLength`` (its flop count),
  ``ScanIn``, ``ScanOut``, ``ScanMasterClock``, ``ScanInversion`` (0 or 1) and ``ScanCells``. ScanCells lists the
  flops from scan-in to scan-out; a ``!`` before a cell means that the value is inverted between the previous
  cell (or the scan-in port) and the output of this cell. A cell's value is the value at its scan output pin.
  The inversions come from the cells' Liberty functions (an SDFH or SDFL flop presents ``!SI`` at QN), and from
  any inverting cell on the path. Lockup latches are not listed. ScanInversion is the parity of all inversions
  from scan-in to scan-out.
* Procedures: ``load_unload`` (the shift waveform, the test-mode and scan-enable ports at their shift values, the
  test setup values held, and a ``Shift`` block that applies ``_si``, strobes ``_so`` and pulses the test clock),
  and ``capture`` (scan enable low, one test-clock pulse).
* MacroDefs: ``test_setup`` (test mode at its value, scan enable low, the test setup values, and low on the test
  clock and on the functional clock ports found on the other live inputs of the test-clock multiplexers).

Report
======

The report is written twice with the same content: ``report.json`` for tools and ``report.txt`` for people.

.. list-table::
   :header-rows: 1

   * - section
     - contents
   * - summary
     - command, input fingerprint, N, C, L, flops chained, flops left off, latches added, cells removed, area
       added and removed (um2), wall time of each step
   * - chains
     - each chain: scan-in and scan-out port, length, inversion, and its segments in order with their group and
       length
   * - crossings
     - each lockup latch: chain, launch element and group, capture element and group, master, stages added (0)
   * - exclusions
     - every sequential instance not chained: name, master and reason
   * - restitch
     - after a netlist drop: the stability figures and the flops moved, regrouped and removed (section Netlist
       drops)
   * - shift_paths
     - after the clock-tree pass: each shift path still failing, with corner, slack and the reason it was left
   * - area
     - cells added and removed by master, with areas

Trace
=====

``ndft trace`` reads the netlist, Liberty, constraints, SCANDEF and STIL, and shares no code with the planner
beyond the file readers. From each scan-in port it follows the net through buffers and inverters to the scan-in
pin of a flop (or the D pin of a latch), then from that element's output, counting inversions, until it reaches a
scan-out port. It derives each element's clock group and edge from the netlist on its own, with the constraints'
case values, and requires a latch of the right phase, clocked from the launch element's net, at every change of
group. It then compares the chains with the STIL (order, length, inversions, scan ports) and with the SCANDEF
(segment membership, START and STOP, ORDERED order, partition per group). Any difference is reported and the
exit status is 1; unreadable input gives exit status 2 with NDFT-109, NDFT-107 or NDFT-105.

The scan path is followed through any combinational cell whose output, under the shift-mode case values, depends
on that input alone (buffers, inverters, delay cells, test-mode multiplexers). A latch is a chain element only
where its output reaches a further scan input or a scan-out port. After clock-tree synthesis a lockup latch
usually hangs on another leaf net than its launch flop, so the trace requires the launch element's branch (the
same test-clock multiplexer output, or the port) and the right transparency with respect to the test clock,
rather than the same net. A latch inside one group, at either end of a chain, or two latches at one crossing are
mismatches. Partitions must match the derived clock groups one to one, with the edge as the name's last part.

Shift simulation
================

``ndft simgen`` writes a Verilator testbench (``tb.sv``, a Makefile and run-time cell models) from the STIL and
the netlist. It applies ``test_setup``, then shifts every chain at once for the longest chain's length, twice:
first loading a seeded random pattern, then unloading it while loading a second. Inputs that the STIL leaves free
take random values every cycle. Every scan-out strobe is compared, and after each pass every scan cell's output
is read back and compared with its expected bit, which shows a wrong order or inversion even where the overall
parity is right. The last line is ``simgen PASS`` or ``simgen FAIL``, and a build or run that does not finish is a
fail. The simulation has no delays, so it cannot show a missing lockup latch or a hold miss; the trace and the
shift-mode timing cover those. The platform's flop and latch models are replaced in the run-time copies by
behavioural equivalents that sample once every clock net has settled, because a zero-delay flop behind one more
clock buffer would otherwise take its neighbour's new bit.

Bars
====

The bars are measured on the whole block after routing and extraction, by signoff in a fresh process, at the slow
and fast corners with a 5% derate, against the baseline (the stock stitcher with the flow's repair steps on).

.. list-table::
   :header-rows: 1

   * - bar
     - measure
     - pass
   * - 1 balance
     - N scan flops not listed as exclusions, C = 16, L = ceil(N / C)
     - every such flop on a chain; longest chain at most L + 1 flops
   * - 2 shift timing
     - signoff, shift mode (test clock at 10 ns), both corners
     - no hold violation but listed cases shown to be unfixable; setup met
   * - 3 functional timing
     - signoff, func mode, worst and total negative slack, setup and hold, both corners
     - no worse than the baseline on its committed seed by more than the rerun noise
   * - 3 area
     - standard-cell area of the final database without fill, taps or macros
     - under 2% above the baseline's
   * - 3 DRC
     - signoff drc and routing markers, per rule
     - no rule with more markers than the baseline
   * - 4 structure
     - ndft trace of the routed netlist
     - matches the SCANDEF and the STIL, with a latch at every domain or edge crossing
   * - 4 equivalence
     - signoff equiv with test mode and scan enable held at 0 (lockup latches feed only scan inputs)
     - proved
   * - 4 shift simulation
     - the testbench from ``ndft simgen`` on the routed netlist with the platform's cell models
     - every chain loads and unloads a random pattern

Rerun noise is the spread (largest less smallest) of each figure over the baseline's three placement seeds.

OpenROAD's global placer takes no seed, so a placement seed other than the committed one (seed 1) perturbs the
start of global placement. The flow's initial placement is made as usual, every movable standard cell is then
moved by up to 10 um in x and in y, at random with Tcl's generator seeded by the seed number, and the Nesterov
placement starts from there. Synthesis and floorplan are shared, and the seed is also the detailed router's.

CPU core test block
===================

.. include:: cpu_core.rst
