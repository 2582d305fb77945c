L2 slice testbench
==================

The testbench ``l2_tb`` drives ``l2_slice`` (instance ``dut``) as a requester on the core side and as a memory on
the memory side, and runs a cycle-accurate reference model of the slice beside it. Every output port is compared
with the model before each clock edge, and every response and write-back is also judged against a plain memory
that applies the requests in the order they were taken. The bench is a SystemVerilog top for Verilator
(``--binary --timing``), written from ``doc/l2_slice.rst`` alone. Like the CPU core's bench it uses no DPI, writes
no file, overrides no parameter of the design and reads only the ports of ``dut``. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - module
     - function
   * - ``tb/l2/l2_tb.sv``
     - ``l2_tb``
     - clock and reset, the requester, the comparison with the model, the architectural checks and the verdict
   * - ``tb/l2/l2_tests.svh``
     -
     - the test sequences, included into ``l2_tb``
   * - ``tb/l2/l2_model.sv``
     - ``l2_model``
     - reference model of the slice, cycle by cycle at both edges
   * - ``tb/l2/l2_memory.sv``
     - ``l2_memory``
     - the memory, with back-pressure, latency, responses in any order and the protocol checks of its side
   * - ``tb/l2/l2_tb_pkg.sv``
     - ``l2_tb_pkg``
     - types, state codes, the cases the model counts, and the contents of memory never written
   * - ``tb/l2/l2_slice_model.sv``
     - ``l2_slice_model``
     - the reference model behind the slice's ports, with planted faults, for testing the bench itself
   * - ``tb/l2/netlist.tcl``
     -
     - Yosys script that synthesizes the slice for the netlist smoke test
   * - ``tb/l2/runs.py``
     -
     - runs every run of a build, judges each log as signoff does and sums coverage, with the CPU bench's runner
   * - ``tb/l2/bench.mk``
     -
     - make targets for the builds, the runs, coverage, the netlist and the bench's own test

The configuration follows the define ``L2_REDUCED``, as the design does. The bench then sets the model to 2 ways,
2 MSHRs, 2 targets and 1 write-back buffer entry, and otherwise to 4, 8, 2 and 2. It reads the define only to
choose these values.

Clock and pins
~~~~~~~~~~~~~~

``slice_clk`` has the period given by ``+period_ns`` (1.9 ns by default). ``test_clk``, ``test_mode``,
``scan_en`` and ``scan_in`` are held low, and ``scan_out`` is not read. The requester and the memory change their
outputs 100 ps after a rising edge, as flops would. The bench places every edge of ``slice_rst_n`` at a random
point of the cycle at least 100 ps from either clock edge.

Requester
~~~~~~~~~

Requests wait in a queue and are presented one at a time with an identifier drawn from those that are neither
presented nor open, and each is held until it is taken. Random traffic picks lines from a few sets and from
``WAYS`` + 1 to ``WAYS`` + 4 tags for each set, so that lines are evicted and fetched again, and mixes reads and
writes with full, partial and empty strobes. ``rsp_ready`` is random, with stalls of up to 24 cycles, or held low
by a test.

Memory
~~~~~~

The memory holds every word sparsely. A word never written reads as a pattern of its address. It takes requests
when ``mem_req_ready`` is high, and answers each read with four beats and each write-back with one
acknowledgement, after a random latency. Any read or acknowledgement that is due may be chosen for the next beat,
so reads are answered out of order with their beats interleaved. A write-back is applied to the memory at its
fourth beat or at its acknowledgement, at random.

.. list-table::
   :header-rows: 1

   * - setting
     - meaning
   * - ``ready_percent``
     - chance that ``mem_req_ready`` is high in a cycle
   * - ``stall_percent``, ``stall_longest``
     - chance that a stall of ``mem_req_ready`` starts in a cycle, and its longest length in cycles
   * - ``latency_least``, ``latency_most``
     - range of cycles from a request to its first response beat
   * - ``beat_gap_percent``
     - chance that a read's next beat is held back for a cycle
   * - ``hold_reads``, ``hold_acks``, ``hold_line``
     - no read data, no acknowledgement, or no read data for the named lines, until the test releases them
   * - ``ready_pulses``
     - cycles of ``mem_req_ready`` high to give ahead of the settings above

When ``slice_rst_n`` falls the memory drops every request that it has taken and not answered, including a
write-back of which it has taken only some beats. A write-back whose four beats were taken and that was not yet
applied is applied or not at random, as the specification leaves the choice to the memory. While the slice is in
reset the memory presents response beats with random tags and holds ``mem_req_ready`` high, and it withdraws them
a cycle before the release.

Reference model
~~~~~~~~~~~~~~~

``l2_model`` keeps the state that the specification describes: valid and dirty bits and replacement ages, the
tag and data arrays, the request queue of three entries, the lookup stage, the MSHRs with their targets and fill
buffers, the write-back buffer, the memory port with its response sample, the response queue of two entries and
the reset synchronizer. The bench calls it at every rising edge with the core-side inputs as they stood before
the edge, and at every falling edge with the memory-side inputs. From these it gives every output port for the
following half cycle.

At a rising edge the model judges the operation in the lookup stage from the state at the start of its cycle,
chooses the next operation by the priority list, and then applies the state changes of the edge: MSHR and
write-back buffer states, the operation's own changes, the transfers on both core-side channels and the
acknowledgement sampled at the falling edge before. At a falling edge it writes the read beat transferred at the
rising edge before into its fill buffer, loads the memory port if its beat was taken, and samples
``mem_req_ready`` and the response channel.

Where the specification leaves a cycle open, the model takes these readings:

.. list-table::
   :header-rows: 1

   * - point
     - reading
   * - a hit read or write, or a ``DRAIN``, with the response queue full
     - no state changes; a hit write then has no ``STORE``
   * - the beat of a write-back loaded into the memory port
     - read from the write-back buffer as the ``EVICT`` operations left it

The model counts every case of the specification's outcome and collision tables when it happens, and the bench
prints the counts at the end of every run (``cases:``). A directed test fails unless the model counted its own
cases during it.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ports against the model
     - before every rising and falling edge, ``req_ready``, ``rsp_valid``, ``mem_req_valid`` and ``mem_rsp_ready``
       equal the model's, and so do ``rsp_id`` and ``rsp_rdata`` while a response is presented and the other
       memory request fields while a request is presented
   * - responses
     - a response's identifier is open, its word equals the word of a memory that applies every request in the
       order taken (for a write the word after it), and no earlier request to the same line is still unanswered;
       a response is held until taken
   * - line reads
     - the read's line is needed by a request that has not been answered; it is at word 0 with write data zero;
       its tag is below ``MSHRS`` and not outstanding; no other read of the line is outstanding and no write-back
       of the line is unacknowledged
   * - write-backs
     - four beats of one tag below ``WRITE_BUFFERS`` in consecutive transfers, words 0 to 3 of one line; the tag is
       not reused before its acknowledgement; the data equals the line as the requests taken up to some point
       left it, no earlier than the last write to the line that was answered before the first beat and no later
       than the first beat
   * - memory requests
     - held unchanged until taken
   * - ports in reset
     - ``req_ready``, ``rsp_valid``, ``mem_req_valid`` and ``mem_rsp_ready`` are low 10 ps after ``slice_rst_n``
       falls and before every edge until the second rising edge after it rises (the memory side until the
       falling edge after that); ``req_ready`` is high in the cycle after that edge and ``mem_rsp_ready`` from the
       falling edge after it
   * - first cycle
     - a request presented across the release is taken at the third rising edge after ``slice_rst_n`` rises
   * - watchdogs
     - a transfer on some port at least every 3,000 cycles while a request is open, every test's requests
       answered within 200,000 cycles, and the run within ``+timeout_us`` (2,000 us by default)

The responses, line reads, write-backs and reset checks do not use the model, so that they stand alone when the
comparison is switched off with ``+loose``. They then judge what the slice does without its timing.

Tests
-----

Random traffic
~~~~~~~~~~~~~~

``workload`` sends 3,000 requests over 8 sets with no back-pressure and a memory latency of up to 2 cycles, and
prints ``FIGURE cycles N``, the cycles from the first request to the last response. ``random`` runs six phases of
1,500 requests, each over 1 to 6 sets with its own share of writes, back-pressure on both ports, memory latency up
to 16 cycles and gaps between requests. ``stress`` runs four phases of 1,200 requests over 1 to 3 sets, with
``rsp_ready`` and ``mem_req_ready`` high 20 to 50% of cycles and latency up to 40 cycles, so that the MSHRs, the
targets, the write-back buffer and both queues fill.

Directed tests
~~~~~~~~~~~~~~

``collisions`` runs one directed test for each case of the specification where two requests, or a request and a
miss in progress, meet on one line, set or entry. Each starts from a settled slice in sets that no earlier test
used, and fails unless the model counted the cases named.

.. list-table::
   :header-rows: 1

   * - test
     - case of the specification
     - cases counted
   * - hits
     - hit read and write; a request to a word written by the write hit just before it; a write with strobe 0000
     - ``hit_read``, ``hit_write``, ``read_after_store``
   * - hit under miss
     - a request hits while an MSHR is busy, in the same set and another; its response overtakes the miss's
     - ``hit_under_miss``, ``hit_under_miss_same_set``
   * - targets
     - a second miss to a line in an MSHR, appended; with ``TARGETS`` held, the next request waits at the head,
       holds back a hit behind it, and hits once the fill is written
     - ``append``, ``wait_targets``, ``hit_after_targets_full``
   * - request at each point of a fill
     - a request to the line sent 0 to 13 cycles after its read data is released: appended when it is looked up
       in the first cycle of the MSHR's ``DRAIN`` state, waiting behind the ``DRAIN`` and ``FILL`` operations, or
       a hit after the fill
     - ``append_while_draining``
   * - miss to a line in the write-back buffer
     - the victim line requested right behind the miss that evicts it; its MSHR starts in ``WAIT_WB`` and its read
       goes out only after the acknowledgement
     - ``allocate_dirty``, ``allocate_wait_wb``, ``read_behind_write_back``, ``victim_line_after_evict``
   * - acknowledgement at each point of an allocation
     - the acknowledgement released 0 to 7 cycles after the request that allocates the waiting MSHR is sent, so
       that it comes in the allocation's cycle once
     - ``ack_in_allocation``
   * - miss beside a fill in flight
     - a miss in a set where another MSHR's fill is in flight, with a clean and with a dirty victim
     - ``victim_beside_reserved``, ``dirty_victim_beside_fill``
   * - every way reserved
     - ``WAYS`` misses in a set held in flight, then a further miss there, with a request to another set behind it
     - ``wait_all_reserved``
   * - no free MSHR or write-back entry
     - ``MSHRS`` + 1 misses held in flight; ``WRITE_BUFFERS`` + 1 dirty evictions with acknowledgements held
     - ``wait_no_mshr``, ``wait_no_buffer``
   * - response queue full
     - hits with ``rsp_ready`` low until the request queue fills; a fill whose ``DRAIN`` waits with hits queued
       behind its targets
     - ``hit_waits``, ``request_queue_full``, ``drain_waits``, ``drain_blocks_request``
   * - memory back-pressure
     - ``mem_req_ready`` low, then high for single cycles, so that a read waits in the port, and the write-back
       queued behind it waits for its first beat and between its beats
     - ``send_held``, ``ready_held``, ``write_back_beat_held``
   * - memory responses out of order
     - ``MSHRS`` reads held, then released in reverse order with beat gaps
     - ``beats_interleaved``

The specification gives two cases as impossible: a request to a line whose fill is being written, and a request
looked up while an MSHR that has answered every target waits for its ``FILL``. The model counts the first
(``wait_writing``) and stops with an error on the second. The test "request at each point of a fill" sends
requests around both.

Counterexamples of the model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``counterexamples`` runs the directed tests that the specification draws from its model checking, in both
configurations, each with the sequence the specification gives.

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - check beyond the bench's own
   * - write-back entry taken again while an MSHR waits for it
     - every other write-back buffer entry is first taken by a write-back whose acknowledgement is held. Line A is
       made dirty and written back by a miss, A is requested while its acknowledgement is held, and a miss with a
       dirty victim waits at the head for an entry. A's acknowledgement is then released and the next one held.
     - the MSHR leaves ``WAIT_WB`` at the edge where the miss takes the entry (``entry_taken_again``), and every
       request, A's included, is answered within 400 cycles while the second acknowledgement is still held
   * - read of a line whose write-back is outstanding
     - A written, evicted by a miss to another line of its set, and read at once while its acknowledgement is
       held for 60 cycles
     - ``allocate_wait_wb``, ``read_behind_write_back``
   * - requests to one line before its fill
     - a read, a write and a read of one word of a missing line while its data is held
     - ``append``, ``hit_after_targets_full``
   * - drains under response back-pressure
     - a miss with ``TARGETS`` requests; ``rsp_ready`` low and two hits queued before the fill is released, and
       for 30 cycles after
     - ``drain_waits``
   * - write-back at the earliest cycle
     - a dirty eviction with ``mem_req_ready`` high and no other traffic
     - ``allocate_dirty``
   * - request after the only queued request completes
     - one request, and a second sent 1 to 4 cycles later, four times
     - the model stops with an error if a lookup starts on an empty queue
   * - write hit followed by a read of the same word
     - a write hit and a read of the same word in the next cycle
     - ``read_after_store``

Replacement
~~~~~~~~~~~

``replacement`` checks the victim choice and the age update in every set, since random traffic reaches only a
few sets and a fault in the ages of one set goes unseen elsewhere. It runs ``WAYS`` rounds. In each round every
set is filled with ``WAYS`` new lines, one at a time, and its ways are then touched by hits sent back to back in
random order, with the way (set + round) mod ``WAYS`` touched last and twice, so that each way of each set is
the most recent in one round. A third of the hits are writes. Only after every set has been touched does each
set, from the highest down, take a miss to another line and read its lines of the round again. The victim of the
miss and the lines still held then follow from the set's own ages, and they show at the memory port as the
write-backs and line reads that the model expects. The test fails unless the model counted ``hit_read``,
``hit_write``, ``allocate_clean`` and ``allocate_dirty``. The run ends with 1,536 random requests over all 64
sets, with ``WAYS`` + 1 tags in each.

Resets
~~~~~~

The slice has one clock domain, so ``slice_rst_n`` is its only reset. Every run starts with a reset of 4 to 8
cycles from power-up. ``reset`` then applies, each time with a request presented from inside the reset that must
be taken in the first cycle after it:

- a reset of the shortest length allowed (four cycles) while idle, with dirty lines that must not be written back
  afterwards;
- ten resets in mid-traffic, at random points of random traffic with random back-pressure;
- a reset after two beats of a write-back have been taken, and one after all four beats and before the
  acknowledgement;
- a reset while the response queue is full and the request queue has no free entry.

Runs
----

Every run passes ``+verilator+seed+1`` and ends with ``+period_ns=1.9``, as signoff runs them.

.. list-table::
   :header-rows: 1

   * - run
     - exercises
   * - ``+test=workload``
     - random traffic without back-pressure; prints ``FIGURE cycles``
   * - ``+test=random +seed=1``
     - random traffic with back-pressure on both ports
   * - ``+test=stress +seed=2``
     - random traffic with heavy back-pressure and long memory latency
   * - ``+test=collisions +seed=3``
     - the directed tests of the collision cases
   * - ``+test=counterexamples +seed=6``
     - the directed tests of the model checking
   * - ``+test=replacement +seed=7``
     - the victim choice and the age update in every set
   * - ``+test=reset +seed=4``, ``+test=reset +seed=5``
     - the resets, at different points of the traffic

Testing the bench
-----------------

``l2_slice_model`` wraps a second copy of ``l2_model`` in the ports of ``l2_slice``, so the bench can be built
and run without the RTL (define ``L2_STAND_IN``). Every run passes on it in both configurations, which shows that
the model's responses and write-backs satisfy the architectural checks, which do not share its code. The
stand-in also takes ``+fault=N``, which plants one fault in its own copy of the model, and every such run must
fail:

.. list-table::
   :header-rows: 1

   * - fault
     - planted
   * - 1
     - bit 0 of ``rsp_rdata`` stuck at zero
   * - 2
     - a write hit answers with the written data instead of the merged word
   * - 3
     - a write hit does not set the dirty bit, so the write is lost at the eviction
   * - 4
     - ``mem_rsp_ready`` high during reset
   * - 5
     - the victim is the youngest way instead of the oldest
   * - 6
     - ``req_ready`` low in the cycle after the reset synchronizer releases
   * - 7
     - bit 5 of word 1 of every write-back inverted
   * - 8
     - a miss to a line in the write-back buffer sends its read without waiting for the acknowledgement

Every fault but 5 is also run with ``+loose``, where the checks that do not use the model must catch it. Fault 5
changes only which lines are fetched and written back, so only the comparison with the model catches it.

Netlist smoke test
------------------

``tb/l2/netlist.tcl`` reads the RTL with ``read_slang`` (the configuration's define included), keeps the kit cells
and the two fakeram macros as black boxes from their Liberty files, synthesizes the slice flat with Yosys, maps
flops with ``dfflibmap`` to the RVT typical-corner sequential cells (without the x4 flops with a Q output, as the
flow does) and the logic with ``abc`` to the RVT typical-corner combinational cells. The bench is then built on
the netlist, with the comparison with the model on, and runs ``workload``, ``collisions``, ``counterexamples`` and
``reset +seed=4``.

The cells are simulated with copies of the platform's Verilog models that ``ndft simgen`` writes, whose flop and
latch primitives update at the nonblocking step. With the platform's own files, Verilator updates a flop's
primitive at once, so the second flop of the reset synchronizer took the first one's new value at the same edge
and ``req_ready`` rose one cycle early. The macros use the models in ``rtl/models``.

Running
-------

``tb/l2/bench.mk`` is included by the top-level Makefile. Builds go to ``build/tb/l2/full``,
``build/tb/l2/reduced`` and, with coverage points, on the netlist or on the stand-in, to the folders of those
names with ``-coverage``, ``-netlist`` or ``stand-in-`` added. Each run writes ``run.NAME.log`` in its build
folder.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``make tb-l2``
     - the bench's own test, then every run of both configurations on the RTL; fails if a run fails or the runs of
       a configuration take over 40 s
   * - ``make tb-l2-full``, ``make tb-l2-reduced``
     - the runs of one configuration on the RTL
   * - ``make tb-l2-self-test``
     - every run of both configurations on the stand-in, and every planted fault, which must fail
   * - ``make tb-l2-coverage``
     - both configurations with Verilator's line coverage (``--coverage-line``), printing line and branch coverage
       for each RTL module; unreached points are listed in ``uncovered.txt`` in the build folder
   * - ``make tb-l2-netlist``
     - synthesis and the netlist smoke test of both configurations

Options for a single run: ``+trace`` prints every request taken and every memory transfer, ``+loose`` switches
off the comparison with the model, and ``+timeout_us=N`` changes the watchdog.

Results
-------

The figures below come from ``make tb-l2``, ``make tb-l2-coverage`` and ``make tb-l2-netlist`` with the bench at
commit df65667 on the RTL of commit 1aca2f1, with the specification at 75f42d7. Every run passes in both
configurations, with the ports compared with the model before every edge, and every planted fault of the
stand-in fails its run.

.. list-table::
   :header-rows: 1

   * - run
     - full: verdict, CPU s
     - reduced: verdict, CPU s
   * - ``workload`` (``FIGURE cycles``)
     - pass, 0.06 (10,881 cycles)
     - pass, 0.08 (20,718 cycles)
   * - ``random +seed=1``
     - pass, 0.20
     - pass, 0.34
   * - ``stress +seed=2``
     - pass, 0.27
     - pass, 0.37
   * - ``collisions +seed=3``
     - pass, 0.01
     - pass, 0.01
   * - ``counterexamples +seed=6``
     - pass, 0.00
     - pass, 0.00
   * - ``reset +seed=4``, ``reset +seed=5``
     - pass, 0.02 and 0.02
     - pass, 0.02 and 0.03

Every case that the model counts occurred in both configurations except ``wait_writing``, which the
specification gives as impossible. Summed over the seven runs of the full configuration, for example, a
request was appended in the first cycle of its MSHR's ``DRAIN`` state 44 times, an acknowledgement came in the
cycle of the allocation that waits for it 16 times, and a freed write-back entry was taken again at the edge where
its waiting MSHR left ``WAIT_WB`` 156 times. Counts of waits are counted once for each cycle of waiting.

Line coverage, with the CPU bench's method, is the same in both configurations:

.. list-table::
   :header-rows: 1

   * - module
     - lines
     - branches
   * - ``l2_lookup``
     - 175 of 175
     - 96 of 96
   * - ``l2_memory_port``
     - 59 of 59
     - 22 of 22
   * - ``l2_mshr``
     - 34 of 35
     - 35 of 36
   * - ``l2_write_buffer``
     - 15 of 16
     - 18 of 19
   * - ``l2_fill_buffer``, ``l2_spare``
     - 13 of 13
     - 8 of 8
   * - ``reset_sync``
     - 8 of 8
     - 3 of 4
   * - all
     - 304 of 306 (99.3%)
     - 182 of 185 (98.4%)

The points not reached are one case item each at ``rtl/l2/l2_mshr.sv`` line 90 and ``rtl/l2/l2_write_buffer.sv``
line 52, and the ``test_mode`` arm of ``reset_sync``, which the bench never selects. ``l2_slice``,
``clock_inverter``, ``clock_mux`` and ``clock_gate`` have no procedural lines.

The Yosys netlist of the full configuration has 20,865 cells, among them 2,417 rising and 1,429 falling flops, the
2 flops of the reset synchronizer, 8 clock gates and 8 SRAMs, and that of the reduced one 7,575 cells with 997, 502
and 2 flops, 2 clock gates and 4 SRAMs. These are the smoke test's own mapping, not the flow's synthesis. The
four netlist runs pass in both configurations (0.74 and 0.29 CPU s).

The ``replacement`` run was added after these figures. It passes in ``make tb-l2`` in 0.26 CPU s and 28,737
cycles in the full configuration and 0.09 CPU s and 14,776 cycles in the reduced one, and the other runs and the
line and branch coverage above are unchanged. It is not among the netlist runs.

Signoff's mutants
~~~~~~~~~~~~~~~~~

Without the ``replacement`` run the bench caught 25 of signoff's 30 mutants in the reduced configuration. Three
of the survivors changed the age update of a single set (sets 3, 32 and 55) that the other runs never fill and
touch in the order that shows the fault, and the ``replacement`` run catches them, as it does two such survivors
of the full configuration (sets 31 and 59). The survivors that remain cannot be told from the RTL by any input
sequence after a reset:

.. list-table::
   :header-rows: 1

   * - mutant
     - configurations
     - reason
   * - ``rtl/l2/l2_lookup.sv`` line 343, bit 0 of ``stage_word_q + 1`` stuck at 1 where neither ``FILL`` nor an
       operation above it is chosen
     - both
     - the word then belongs to a ``REQUEST``, ``DRAIN`` or empty stage, in which it reaches only the address of
       the disabled data arrays, and the next ``EVICT`` or ``FILL`` sets its own word
   * - line 481, way 0 of set 44 set to age 1 when way 1 is touched
     - reduced
     - with two ways the ages of a set are always 0 and 1, so the way not touched ends at age 1 in any case
   * - line 475, age of way 1 of set 62 stuck at 1
     - reduced
     - with two ways the age of way 1 is the inverse of that of way 0, and the victim and the update of way 0
       come out the same when it is held at 1
   * - line 212, way 2 at age 3 left out of ``victim_found``
     - full
     - the term alone decides only when way 2 is the oldest way of its set and the other three are reserved, but
       each of those was touched after way 2 and then taken as a victim while way 2 was valid and older, which
       the victim rule never does

What is not checked
-------------------

The bench checks behaviour at the ports cycle by cycle, not timing. ``test_mode``, ``scan_en`` and ``test_clk``
stay low, so the clock mux is checked only in its functional position, the reset synchronizer's bypass is never
used and the clock gates' test enable is never raised. ``scan_out`` is not read. A memory response that breaks
the protocol (a beat for an MSHR not waiting for data, a fifth beat, an early acknowledgement) is never sent,
since the slice's behaviour after it is undefined.
