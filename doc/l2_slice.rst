The L2 slice is a set-associative, write-back, write-allocate cache slice between a requester (the core side) and
a memory. It takes word reads and writes with a transaction identifier, answers hits at once and misses when their
lines arrive, and keeps several misses outstanding in miss status holding registers (MSHRs). It is the second test
block for scan stitching. It has one functional clock and a test clock selected by a clock mux, flops on both
edges of the clock, clock gates with a test enable, a reset synchronizer, dont-touch flops and its tag and data
arrays in SRAM macros. The RTL is in ``rtl/l2`` and its top module is ``l2_slice``. The block also uses
``clock_mux``, ``clock_gate`` and ``reset_sync`` from ``rtl/cpu``, unchanged.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - function
   * - ``l2_slice``
     - top
     - clock mux, array clock, reset synchronizer, port gating in reset
   * - ``l2_lookup``
     - ``u_lookup``
     - request queue, operation select, lookup stage, tag and data arrays, valid, dirty and replacement state,
       response queue
   * - ``l2_mshr``
     - ``u_mshr``
     - MSHR table, its targets behind one clock gate for each entry, and the match against the lookup's line
   * - ``l2_fill_buffer``
     - ``u_fill``
     - one line buffer for each MSHR, on the falling edge, with its beat count
   * - ``l2_write_buffer``
     - ``u_write``
     - write-back buffer: entry states and line addresses on the rising edge, line data on the falling edge
   * - ``l2_memory_port``
     - ``u_memory_port``
     - memory-side port on the falling edge: request select, write-back beats, response sampling
   * - ``l2_spare``
     - ``u_spare``
     - four dont-touch spare flops
   * - ``clock_inverter``
     - ``u_array_clock``
     - the data arrays' clock, an inverter built from a kit cell
   * - ``l2_pkg``
     - package
     - operation and state codes

Configurations
--------------

The full configuration is the default. Defining ``L2_REDUCED`` selects the reduced configuration for CI, which
keeps every clock edge, flop class and collision case but has fewer ways, MSHRs, targets and write-back buffers.
The define is read in one place, the parameter list of ``l2_slice``.

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced
     - meaning
   * - ``WAYS``
     - 4
     - 2
     - ways; each has one ``fakeram7_256x32`` data array and one ``fakeram7_64x21`` tag array
   * - ``MSHRS``
     - 8
     - 2
     - miss status holding registers, each with its own fill buffer
   * - ``TARGETS``
     - 2
     - 2
     - requests that one MSHR can hold, the one that allocated it included
   * - ``WRITE_BUFFERS``
     - 2
     - 1
     - write-back buffer entries

``WAYS`` must be a power of two and at least 2, and ``MSHRS`` and ``WRITE_BUFFERS`` at most 8, since the memory tag
has three bits. The following are fixed: 64 sets, lines of four 32-bit words (16 bytes), a request queue of three
entries, a response queue of two, 4-bit request identifiers and 3-bit memory tags. The capacity is ``WAYS``
kilobytes.

Only macros whose views the platform ships complete are used. ``fakeram7_256x32`` and ``fakeram7_64x21`` have a
LEF, a Liberty file and a behavioural Verilog model in the platform; ``fakeram7_128x64``, ``64x256``, ``64x25``
and ``64x28`` have only an empty stub for Verilog. No fakeram has a GDS in the platform, whose GDS merge allows them
empty (``GDS_ALLOW_EMPTY``), as for the CPU core.

Size
~~~~

The requirements give about 25,000 cells for the block. The size is derived from the parameters below and was
neither padded nor cut. The flops follow from the design, unit by unit, with ``W`` = ``WAYS``, ``M`` = ``MSHRS``,
``T`` = ``TARGETS`` and ``B`` = ``WRITE_BUFFERS``. A field of ``n`` values takes log2 ``n`` bits, rounded up,
and at least one.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - full
     - reduced
   * - valid, dirty and replacement state
     - 64 W (2 + log2 W)
     - 1,024
     - 384
   * - request queue
     - 3 x 70 (write, address 29, data 32, strobes 4, identifier 4) and 4 of pointer and count
     - 214
     - 214
   * - lookup stage, store word, victim capture, response queue
     - (14 + log2 W) + 32 + (3 + log2 W + log2 B) + (2 x 36 + 3)
     - 129
     - 127
   * - MSHR control
     - M (31 + log2 W + log2 B + 2 log2 (T + 1)): state 3, line 27, way, buffer, held and answered counts,
       written 1
     - 304
     - 74
   * - MSHR targets (behind clock gates)
     - M T x 43 (write 1, word 2, identifier 4, strobes 4, data 32)
     - 688
     - 172
   * - fill buffers (falling edge)
     - M x 131 (four words and a beat count)
     - 1,048
     - 262
   * - write-back buffer
     - B x 157 (state 2 and line 27 rising, four words falling)
     - 314
     - 157
   * - memory port (falling edge)
     - request 67, response sample 38, write-back beat state 3 + log2 B, load pulses 2 + log2 M + log2 B
     - 115
     - 113
   * - reset synchronizer, spares
     - 2 + 4
     - 6
     - 6
   * - total
     -
     - 3,842
     - 1,509

Most of these flops are stored bits with one write path and a read multiplexer. The first estimate in this document
took the 5.1 cells for each stored bit of the CPU core's FIFOs, which proved low for the slice, whose bits also
have match, merge and select logic: the first synthesis of the RTL, before its first commit, with ``TARGETS`` = 4
and ``WRITE_BUFFERS`` = 4 at full size (4,880 flops), gave 30,611 cells without buffers and ties, 6.3 for each
flop, and the reduced configuration 6.5. ``TARGETS`` and ``WRITE_BUFFERS`` were therefore set to 2 at full size. At
6.5 cells for each flop, the estimate is 3,842 x 6.5 = 25,000 cells for the full configuration, with 8 SRAMs, and
1,509 x 6.5 = 9,800 for the reduced one, with 4.

The flow's synthesis settings (``flow/common.mk`` with the CPU core's ABC area script and 1,000 ps target) were
run on the RTL at commit 1aca2f1, through a configuration kept outside the repository because the slice's flow is
not yet set up. They gave:

.. list-table::
   :header-rows: 1

   * - configuration
     - cells, SRAMs included
     - without buffers and ties
     - flops (rising, falling, asynchronous)
     - clock gates
   * - full
     - 28,201
     - 25,546
     - 3,848 (2,417, 1,429, 2)
     - 8
   * - reduced
     - 10,670
     - 9,704
     - 1,501 (997, 502, 2)
     - 2

Ports
-----

Every port is a scalar or a packed vector, timed on ``slice_clk``. The core-side ports are sampled and driven at
rising edges. The memory-side ports are sampled and driven at falling edges (see `Memory protocol`_).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``slice_clk``
     - in
     - 1
     - slice clock
   * - ``test_clk``
     - in
     - 1
     - test (shift) clock
   * - ``slice_rst_n``
     - in
     - 1
     - reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``test_clk`` and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, one per chain (not read by the RTL)
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, one per chain (tied low in the RTL)
   * - ``req_valid``
     - in
     - 1
     - a request is presented
   * - ``req_ready``
     - out
     - 1
     - the slice takes the request at a rising edge where valid and ready are both high
   * - ``req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``req_addr``
     - in
     - 29 (30:2)
     - word address
   * - ``req_wdata``
     - in
     - 32
     - write data, each byte in its own lane (ignored on a read)
   * - ``req_strb``
     - in
     - 4
     - byte enables of a write (bit n enables bits 8n+7:8n; ignored on a read)
   * - ``req_id``
     - in
     - 4
     - transaction identifier, returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - a response is presented
   * - ``rsp_ready``
     - in
     - 1
     - the requester takes the response at a rising edge where valid and ready are both high
   * - ``rsp_id``
     - out
     - 4
     - identifier of the request answered
   * - ``rsp_rdata``
     - out
     - 32
     - the addressed word: for a read as read, for a write as it stands after the write
   * - ``mem_req_valid``
     - out
     - 1
     - a memory request beat is presented
   * - ``mem_req_ready``
     - in
     - 1
     - the memory takes the beat at a rising edge where valid and ready are both high
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write-back beat, 0 for a line read
   * - ``mem_req_addr``
     - out
     - 29 (30:2)
     - word address: the line's first word for a read, the beat's word for a write-back
   * - ``mem_req_tag``
     - out
     - 3
     - MSHR number of a read, write-back buffer number of a write-back
   * - ``mem_req_wdata``
     - out
     - 32
     - write-back data (zero on a read)
   * - ``mem_rsp_valid``
     - in
     - 1
     - a memory response beat is presented
   * - ``mem_rsp_ready``
     - out
     - 1
     - high whenever the slice is out of reset
   * - ``mem_rsp_write``
     - in
     - 1
     - 1 for a write-back acknowledgement, 0 for a read data beat
   * - ``mem_rsp_tag``
     - in
     - 3
     - the tag of the request answered
   * - ``mem_rsp_rdata``
     - in
     - 32
     - read data (ignored for an acknowledgement)

``scan_in`` and ``scan_out`` stand in the RTL so that the block's pins are fixed before stitching. ``scan_en``
reaches only the test-enable pins of the clock gates in the RTL, and the flow connects the scan flops' enable pins
to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - edges used
     - logic
   * - ``slice_clk``
     - 1.9 ns in both configurations, near the limit found at the first placement
     - rising and falling
     - the whole slice
   * - ``test_clk``
     - 10 ns
     - both, through the mux
     - every flop while ``test_mode`` is 1

``slice_clk`` passes through ``u_clock_mux``, which selects ``test_clk`` while ``test_mode`` is 1. The muxed clock
drives the flops of both edges and the tag arrays, and through the inverter ``u_array_clock`` the data arrays.

.. list-table::
   :header-rows: 1

   * - registers or arrays
     - edge
     - reason
   * - request queue, lookup stage, valid, dirty and replacement state, MSHRs and their targets, write-back buffer
       states and addresses, response queue, tag arrays
     - rising
     -
   * - data arrays
     - falling (clock pin on ``u_array_clock``)
     - the tag compare chooses the one way whose data array is enabled half a cycle later, so only that array is
       read and a hit is still answered from one lookup cycle
   * - fill buffers, write-back buffer data
     - falling
     - they are written from and read into the falling-edge data arrays and memory port, so each of those
       transfers has a whole cycle
   * - memory port
     - falling
     - the memory drives its outputs from rising edges, so sampling and launching at the falling edge gives half
       a cycle of hold margin in each direction at the boundary

The half cycle from the tag arrays' clock to the data arrays' clock holds the tag access (218 ps in the Liberty
file), the 21-bit compare, the way enable and the data arrays' setup (50 ps). The way enable and the data
arrays' write data also follow the whole lookup decision (queue head, hit, MSHR match), and these half-cycle
paths set the period. At the first full-size placement with a 1.25 ns clock they missed by up to 351 ps (the
victim capture, the data arrays' enable and write data and the fill buffers' data, 1,252 endpoints), while the
full-cycle paths missed by 31 ps at most, so the clock was set to 1.9 ns, where the half cycle is 950 ps.

Resets
------

``slice_rst_n`` is an asynchronous, active-low input. It passes through ``u_reset_sync``, whose two flops are
asserted asynchronously and released by two rising edges of the muxed clock. Every other flop is reset
synchronously from the synchronizer's output (the falling-edge flops sample it at their own edge), or not at all.
While ``test_mode`` is 1 the synchronizer's output is replaced by the raw pin. The slice has one clock domain, so
this is its only reset.

A reset must be held asserted for at least four cycles of ``slice_clk`` with the clock running. It clears every
valid and dirty bit, sets each set's replacement ages to the way numbers, and empties the request queue, the
MSHRs, the fill buffers, the write-back buffer, the response queue and the memory port. Dirty lines and lines in
the write-back buffer are lost without being written back. The tag and data arrays and the data registers are not
reset, and their contents are unknown after the first reset.

Requests taken before the reset get no response. The requester may use any identifier again after the reset. The
memory is expected to drop every request that it has taken and not answered when ``slice_rst_n`` is asserted, a
write-back of which it has taken only some beats included, and to present no response for them afterwards,
because the slice would find no MSHR or write-back buffer waiting for it. Whether a write-back whose four beats
were all taken before the reset is applied is the memory's choice, so after a reset a reference model must take the
memory's contents as they are.

Ports in reset
~~~~~~~~~~~~~~

No port accepts or presents a transfer while the logic behind it is in reset. ``req_ready``, ``rsp_valid``,
``mem_req_valid`` and ``mem_rsp_ready`` are gated with the output of ``u_reset_sync``, so they go low as soon as
``slice_rst_n`` is asserted. After ``slice_rst_n`` rises, the synchronizer releases at the second rising edge of
``slice_clk``. ``req_ready`` is high from that edge on, so the first request can be taken at the third rising edge.
``mem_rsp_ready`` is high from the following falling edge. A response that the memory presents while
``mem_rsp_ready`` is low waits, as the protocol requires.

Addresses
---------

Addresses are 31-bit byte addresses, given as word addresses (bits 30:2). A request address splits into the tag
(bits 30:10), the set (bits 9:4) and the word in the line (bits 3:2). A line address is bits 30:4. Every address
is cacheable, and the slice keeps no memory map.

Each way has one ``fakeram7_64x21`` tag array (``u_lookup.g_way[w].u_tag``), addressed by set, which holds the
tag alone, and one ``fakeram7_256x32`` data array (``u_lookup.g_way[w].u_data``), addressed by set and word. The
valid bits, dirty bits and replacement ages are flops. The RTL instantiates the macros by name. A macro's read
data is used only in the half cycle or cycle after the read that produced it, so nothing depends on what
``rd_out`` shows after a write or while ``ce_in`` is low.

Core-side protocol
------------------

Requests and responses are two valid/ready channels, and a transfer happens at a rising edge of ``slice_clk``
where valid and ready are both high. Once presented, a request or a response is held unchanged until it is
taken. A request not yet taken may be withdrawn while ``slice_rst_n`` is asserted. Every request receives exactly one response, writes included. A request's identifier must differ from the
identifier of every request that has been taken and not yet answered.

``req_ready`` is high while the request queue has a free entry. It does not depend on ``req_valid`` or on any
other input in the same cycle. The requester must take responses without waiting for ``req_ready``, since a full
response queue stops the lookups that would free the request queue.

Requests are looked up in the order they are taken, and a request that cannot complete waits at the head of the
request queue and holds back the requests behind it. Responses to requests for the same line are given in the
order the requests were taken. Responses to requests for different lines can be given in any order: a hit is
answered before an earlier miss to another line.

A read returns the word as the last write to that word taken before it left it. A write changes the bytes whose
strobe bit is 1, and its response carries the whole word after the write. A write with strobe 0000 changes no
byte but is otherwise a write (a hit makes the line dirty, a miss allocates).

.. list-table::
   :header-rows: 1

   * - request
     - earliest response
   * - hit, with nothing ahead of it
     - presented after the second rising edge following the edge that took the request
   * - miss
     - after the line's read has been answered by the memory, the line's earlier requests answered, and a response
       queue entry free

Memory protocol
---------------

The slice is the only master of the memory. Requests and responses are two valid/ready channels, and a transfer
happens at a rising edge of ``slice_clk`` where valid and ready are both high. Each transfer is one beat of one
word.

.. list-table::
   :header-rows: 1

   * - operation
     - request beats
     - response beats
   * - line read
     - one, ``mem_req_write`` 0, address of the line's word 0, tag the MSHR number
     - four, ``mem_rsp_write`` 0, tag the MSHR number, words 0 to 3 in order
   * - write-back
     - four in consecutive transfers, ``mem_req_write`` 1, words 0 to 3 in order, tag the write-back buffer number
     - one, ``mem_rsp_write`` 1, tag the write-back buffer number, after the fourth request beat has been taken

The memory may answer requests in any order and may interleave the beats of different reads. The slice never has
more than ``MSHRS`` reads and ``WRITE_BUFFERS`` write-backs outstanding, never has two reads of one line
outstanding, and never sends a read of a line while a write-back of that line has not been acknowledged. The
memory must therefore give a read the line's contents as of the last acknowledged write-back, and it may apply a
write-back at any time between its fourth beat and its acknowledgement. Write-back beats carry all four bytes of
each word.

The slice changes ``mem_req_*`` and ``mem_rsp_ready`` only at falling edges of ``slice_clk`` (apart from their drop
when ``slice_rst_n`` is asserted), and samples ``mem_req_ready`` and ``mem_rsp_*`` at falling edges. The memory
must therefore change these inputs only at rising edges (from flops), and ``mem_req_ready`` must not depend
combinationally on ``mem_req_valid``. ``mem_rsp_ready`` is high whenever the slice is out of reset, because every
outstanding read has its own fill buffer.

A response beat whose tag names an MSHR that is not waiting for data, a fifth data beat, or an acknowledgement for
a write-back buffer entry that has not sent its four beats breaks the protocol, and the slice's behaviour after it
is undefined.

Operation
---------

Lookup pipeline
~~~~~~~~~~~~~~~

One operation occupies the lookup stage in each cycle. It is chosen in the cycle before, from the first that
applies in this list:

.. list-table::
   :header-rows: 1

   * - priority
     - operation
     - chosen when
   * - 1
     - continuation: ``STORE`` after a write hit, ``EVICT`` words 1 to 3 after an allocation with a dirty victim,
       ``FILL`` words 1 to 3 after ``FILL`` word 0
     - the operation in the lookup stage needs it
   * - 2
     - ``DRAIN`` of the lowest-numbered MSHR in ``DRAIN`` with an unanswered target
     - such an MSHR exists, counting out the target that a ``DRAIN`` in the lookup stage answers in this cycle
   * - 3
     - ``FILL`` word 0 of the lowest-numbered MSHR in ``DRAIN`` whose targets are all answered
     - such an MSHR exists, by the same count
   * - 4
     - ``REQUEST``: the head of the request queue, or the entry after it if the request in the lookup stage
       completes in this cycle
     - the queue holds it
   * - 5
     - none
     -

A ``REQUEST`` reads the tag arrays at the rising edge that starts its cycle. In that cycle the slice compares the
tags, reads the valid, dirty and replacement state, matches the line against the MSHRs and the write-back buffer,
and at the falling edge reads one data array: the hit way's word, or word 0 of a dirty victim. All state changes
are made at the rising edge that ends the cycle, so the next operation sees them. A ``FILL`` word 0 writes the tag
array of its way at the rising edge that starts its cycle. Every data array access is at the falling edge within the
operation's cycle.

A ``REQUEST`` has exactly one of these outcomes, the first that applies:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - state changed at the end of the cycle
   * - hit, read
     - completes if the response queue had a free entry at the start of the cycle, else waits
     - response queued with the word, replacement ages (the hit way becomes the most recent)
   * - hit, write
     - as a read; the word read at the falling edge is merged with the written bytes and written back by the
       ``STORE`` that follows
     - response queued with the merged word, dirty bit, replacement ages
   * - the line is in an MSHR that is writing its fill (``WRITE``)
     - waits
     -
   * - the line is in another MSHR holding fewer than ``TARGETS`` requests
     - completes as a new target of that MSHR
     - target appended
   * - the line is in an MSHR holding ``TARGETS`` requests
     - waits (until the MSHR's fill is written, after which the request hits)
     -
   * - miss, with a free MSHR, a victim way and, if the victim is dirty, a free write-back buffer entry
     - completes and allocates the lowest-numbered free MSHR
     - MSHR allocated with the request as its first target; victim's valid and dirty bits cleared; for a dirty
       victim, the lowest-numbered free write-back buffer entry allocated with the victim's line and ``EVICT``
       words 1 to 3 following
   * - any other miss
     - waits
     -

The victim is the lowest-numbered invalid way that no MSHR has reserved, or else the way with the greatest age
among those no MSHR has reserved. Every way of the set may be reserved, and the miss then waits. An allocated MSHR
reserves its victim way until its fill has been written, and that way is invalid from the allocation on. A line
is therefore never valid in two ways, and never valid while an MSHR holds it.

Replacement ages run from 0 (most recent) to ``WAYS`` - 1 for each set. A hit and a fill make their way 0 and add
one to every way of the set that was younger than it. An allocation leaves the ages alone.

MSHRs
~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - state
     - ``FREE``, ``WAIT_WB``, ``SEND``, ``WAIT_FILL``, ``DRAIN`` or ``WRITE``
   * - line
     - line address (bits 30:4)
   * - way
     - the reserved victim way
   * - buffer
     - the write-back buffer entry that holds the line, in ``WAIT_WB``
   * - held, answered
     - targets held (1 to ``TARGETS``) and targets answered
   * - written
     - a write target has been merged into the fill buffer
   * - targets
     - for each held request: write, word, identifier, strobes and data

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - to
   * - ``WAIT_WB``
     - its write-back buffer entry is ``FREE`` (the write-back has been acknowledged)
     - ``SEND``
   * - ``SEND``
     - the memory port loads its read
     - ``WAIT_FILL``
   * - ``WAIT_FILL``
     - the fourth data beat is in its fill buffer
     - ``DRAIN``
   * - ``DRAIN``
     - ``FILL`` word 0 is chosen
     - ``WRITE``
   * - ``WRITE``
     - ``FILL`` word 3 ends: the line becomes valid in the reserved way, dirty if written, and the most recent of
       its set
     - ``FREE``

A new MSHR starts in ``WAIT_WB`` when the write-back buffer holds its line, and in ``SEND`` otherwise. A
``DRAIN`` answers the oldest unanswered target from the fill buffer: a read gets the word as it stands, and a write
merges its bytes into the word at the falling edge and gets the merged word. Targets are answered in the order
they were taken, so each sees the writes before it. A ``DRAIN`` completes only if the response queue had a free
entry at the start of its cycle, and otherwise is chosen again. A target's slot is not reused until the MSHR is
free, so an MSHR answers at most ``TARGETS`` requests for each fill.

Write-back buffer
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - to
   * - ``EVICT``
     - the ``EVICT`` word 3 operation ends (each word is read at a falling edge and written into the buffer at
       the next)
     - ``READY``
   * - ``READY``
     - the memory port loads its first beat
     - ``SENT``
   * - ``SENT``
     - its acknowledgement is taken
     - ``FREE``

A line is in the write-back buffer from its eviction until its acknowledgement, and a ``REQUEST`` matches it in
any state but ``FREE``. A lookup never finds an entry in ``EVICT``, because the eviction holds the lookup stage.

Memory port
~~~~~~~~~~~

At each falling edge where the port's request register is empty or its beat has been taken, the port loads, in
this order: the next beat of the write-back that it is sending, the first beat of the lowest-numbered ``READY``
write-back buffer entry, or the read of the lowest-numbered MSHR in ``SEND``. Write-backs go first because misses
wait for them. The load is reported to the MSHRs and the write-back buffer, which change state at the next rising
edge, before the port chooses again. A response beat is written into its fill buffer at the falling edge after
its transfer, and an acknowledgement frees its write-back buffer entry at the rising edge of its transfer.

Response queue
~~~~~~~~~~~~~~

Hits and ``DRAIN`` operations queue one response each at the end of their cycle, at most one for each cycle.
``rsp_valid`` is high while the queue holds a response, and responses leave it in the order they entered.

Collisions
----------

The outcome wherever two requests, or a request and a miss in progress, meet on one line, set or entry:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hit under miss: a request hits while MSHRs are busy, in the same set or another
     - answered at once; its response can overtake the responses of earlier misses to other lines
   * - a second miss to a line already in an MSHR
     - appended as a target and answered after the earlier targets, seeing their writes; if the MSHR holds
       ``TARGETS`` requests, the request waits at the head of the queue until the fill is written and then hits
   * - a request to a line looked up in the first cycle of its MSHR's ``DRAIN`` state
     - appended if a target slot is free, and answered by the ``DRAIN`` operations that follow
   * - a request to a line whose MSHR has answered every target and waits for its ``FILL``
     - cannot happen: ``FILL`` goes before ``REQUEST``, and an MSHR reaches that state only through a ``DRAIN`` in
       the lookup stage, so no request is looked up while an MSHR waits so
   * - a request to a line whose fill is being written
     - cannot happen: ``FILL`` holds the lookup stage for four cycles and the line is valid from the next
   * - a miss to a line in the write-back buffer
     - allocates an MSHR in ``WAIT_WB``; the read is sent only after the write-back's acknowledgement
   * - a write-back acknowledged in the cycle an MSHR waiting for it is allocated
     - the MSHR sees the entry ``FREE`` in the next cycle and goes to ``SEND``
   * - a write-back acknowledged while an MSHR waits for it, and the entry allocated again at once by a miss with a
       dirty victim
     - the MSHR goes to ``SEND`` at the edge where the new write-back takes the entry, because it saw the entry
       ``FREE`` in the cycle before; it never waits for the new write-back
   * - a miss in a set where another MSHR's fill is in flight
     - the reserved way is never the victim; the victim is another way, and if it is dirty its write-back takes a
       write-back buffer entry while the fill is in flight
   * - a miss whose every way is reserved
     - waits until a fill of that set is written
   * - a miss with a dirty victim and no free write-back buffer entry, or with no free MSHR
     - waits
   * - a miss to the victim line of the eviction in progress
     - cannot meet it in the lookup stage: ``EVICT`` holds the stage, and the request then finds the line in the
       write-back buffer
   * - a request to a word written by the write hit just before it
     - sees the new word: ``STORE`` writes it at the falling edge before the request's lookup
   * - response queue full (``rsp_ready`` low)
     - hits and ``DRAIN`` operations wait; since ``DRAIN`` goes first, no request is looked up while an MSHR has an
       unanswered target in ``DRAIN``
   * - request queue full
     - ``req_ready`` low
   * - ``mem_req_ready`` low
     - reads wait in ``SEND`` and write-backs in ``READY``; a write-back's later beats follow its first in
       consecutive transfers
   * - memory responses for different requests in any order, beats interleaved
     - each beat goes to the fill buffer its tag names

Model checking
--------------

The ordering of requests, fills and write-backs on one line was checked by two Murphi models in ``model/l2``
before the RTL was written. ``make model`` runs both with rumur, outside CI, and fails on any error, a missing
tool or a time-out. Both models have one set, so that every line competes for the same ways, at the smallest size
at which requests collide.

.. list-table::
   :header-rows: 1

   * - model
     - level
     - size
   * - ``protocol.m``
     - one message or one lookup a step: a request taken, its lookup (hit, target appended, MSHR allocated, or no
       step while it waits), a read or write-back sent, the memory taking a request and answering it at a time of
       its own choosing, a fill or acknowledgement arriving, a ``DRAIN``, a fill written
     - 3 lines, 2 ways, 2 MSHRs of 2 targets, 1 write-back buffer entry, 3 identifiers, a 1-bit word for each
       line
   * - ``pipeline.m``
     - one cycle a step, with the falling edge in its middle: the operation select with its priorities and the
       two stated bypasses, the lookup stage, the MSHR, write-back buffer and fill buffer tables, the request and
       response queues at their real depths, and the falling-edge memory port with its load pulses and response
       samples
     - 3 lines, 2 ways, 2 MSHRs of 2 targets, 1 write-back buffer entry, 3 identifiers, lines of two 1-bit words

Both models check:

- ownership: a line is valid in one way at most, never valid while an MSHR holds it, held by one MSHR at most, and
  a reserved way is invalid and reserved by one MSHR;
- order: no read of a line is outstanding while its write-back is, a waiting MSHR names the entry that holds its
  line, and responses for one line leave in request order;
- data: every response carries the word that the last earlier write left (each write flips its word, so a stale
  copy always differs);
- deadlock: rumur's check for a state with no step, and a liveness property that from every state every request
  taken can still be answered.

The message model also requires every copy that owns a line (a valid way, a write-back buffer entry, a filled
MSHR, or else memory) to hold the value that the answered writes left, and a clean line to equal memory. A
message that a state does not expect is an error: a fill for an MSHR that is not waiting for one, an
acknowledgement for a write-back that was not sent, a tag reused while outstanding. The cycle model leaves every
idle field undefined (a victim word not yet captured, a fill word not yet arrived, a target slot not written, the
data of an invalid way), so that reading one is an error, and requires an MSHR to be freed with every target
answered.

Cut-downs
~~~~~~~~~

Both models fall back to the size above because the first runs went past five minutes. What they leave out:

- Writes carry whole words; byte strobes and their merge are left to the testbench.
- The message model's request queue holds one request instead of three. The queue is in order and only its head
  is looked up, so a deeper queue adds no order that the slice can see. A line moves in one message.
- The cycle model's lines have two words, so an eviction and a fill take two cycles instead of four. A run takes
  at most three requests, starting from ways that are empty or hold one or two lines, clean or dirty, so that
  three requests reach evictions, write-backs and full sets. The memory takes every request beat
  (``mem_req_ready`` high), since delays on that channel are the message model's free order, and sends the beats
  of one read in consecutive cycles. The first runs of the cycle model, with unbounded requests, explored more
  than 19 million states without finishing.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``protocol.m``
     - 3,758,086
     - 14,494,011
     - 164 s
     - no error
   * - ``pipeline.m``
     - 551,169
     - 4,311,897
     - 110 s
     - no error

The figures come from ``make model`` at commit 02192ba, with two threads each, on the 15-core machine while other
runs kept its load at 5 to 15; the whole target took 4 minutes 44 seconds. More than half of each time is the
liveness pass after the search.

The message model's first run failed: an MSHR waited in ``WAIT_WB`` on write-back buffer entry 0; the entry's
acknowledgement freed it, and a lookup with a dirty victim took it again for another line before the MSHR left
``WAIT_WB``, so the MSHR went on waiting for an unrelated write-back. It loses no data, but it delays the read
without limit under a stream of evictions. The decision was to keep the wait on the entry's number and to make
sure that the MSHR sees the entry ``FREE``: it leaves ``WAIT_WB`` at the edge after the entry is freed, and a
lookup that sees the entry ``FREE`` allocates it at that same edge at the earliest. The message model now moves a
waiting MSHR to ``SEND`` in the step of the acknowledgement, and the cycle model checks that the edges keep that
promise.

The cycle model found no fault in the design as specified. It showed that two conditions of the first draft are
never used: a ``FILL`` held back because the lookup stage holds a request for its line (the selection's
priorities already prevent it, and the model checks that no request is looked up while a fill with every target
answered waits), and a lookup finding a write-back buffer entry in ``EVICT``. Both were taken out of the RTL.

Each check was seen to fail on a fault planted in a copy of a model:

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - result
   * - an allocation ignores the write-back buffer and sends its read at once
     - message
     - "no read of a line while its write-back is outstanding" fails after 6,289 states
   * - an acknowledgement does not move the waiting MSHR, which looks for the free entry in a later step
     - message
     - "a waiting MSHR names the entry that holds its line" fails after 23,219 states
   * - ``DRAIN`` answers the newest target first
     - message
     - "response overtakes an earlier request to the same line" after 148 states
   * - the ``DRAIN`` count does not take out the target being answered in the lookup stage
     - cycle
     - a second ``DRAIN`` reads a target slot that was never written, after 219,561 states
   * - the write-back buffer entry is ``READY`` from the allocation on
     - cycle
     - the memory port loads a victim word that has not been captured, after 18,614 states
   * - a request is chosen from a queue whose only request completes in this cycle
     - cycle
     - the lookup reads an empty queue, after 6,335 states
   * - ``STORE`` does not write the merged word
     - cycle
     - "hit returns a stale word" after 24,231 states
   * - a ``FILL`` is not held back by a request for its line in the lookup stage
     - cycle
     - no error, 551,169 states, the same as the design: the condition is never used
   * - a lookup ignores write-back buffer entries in ``EVICT``
     - cycle
     - no error, 551,169 states: a lookup never meets one

Directed tests
~~~~~~~~~~~~~~

Each counterexample is a directed test for the testbench, on the configuration given:

.. list-table::
   :header-rows: 1

   * - test
     - configuration
     - sequence and check
   * - write-back entry taken again while an MSHR waits for it
     - reduced (one write-back buffer entry)
     - Make line A of a set dirty, then miss on two other lines of the set so that A is written back, and request
       A while the memory holds A's acknowledgement back. Release the acknowledgement when a miss with a dirty
       victim is at the head of the request queue, so that it takes the freed entry at once, and hold the second
       acknowledgement back. A's read must appear on the memory port before the second acknowledgement, and A's
       response must carry A's written word.
   * - read of a line whose write-back is outstanding
     - both
     - Write A, evict it by misses to the other lines of its set, and read A at once while the memory holds A's
       acknowledgement back. No read of A's line may appear on the memory port before the acknowledgement is taken,
       and the read returns the written word.
   * - requests to one line before its fill
     - both
     - Read, write and read one word of a missing line before its fill returns (``TARGETS`` = 2 takes the first
       two; the third waits and hits). Responses leave in request order, the first read has the old word and the
       last the written one.
   * - drains under response back-pressure
     - both
     - A miss with ``TARGETS`` requests, with ``rsp_ready`` low while its fill arrives and for a few cycles after,
       then high. Exactly one response for each request, none repeated, in order.
   * - write-back at the earliest cycle
     - both
     - A dirty eviction with ``mem_req_ready`` held high and no other traffic, so that the first beat leaves at
       the earliest falling edge. The four beats carry the victim's four words.
   * - request after the only queued request completes
     - both
     - One request, then a second taken in the cycle the first completes its lookup, then none. Both are answered
       once, and no lookup starts on an empty queue (no response without a request).
   * - write hit followed by a read of the same word
     - both
     - A write hit and, in the next cycle, a read of the same word. The read returns the merged word.

Scan structure
--------------

Every flop is written so that synthesis maps it to a plain rising- or falling-edge flop with, where it has a reset,
a synchronous reset in its data path, except the two flops of the reset synchronizer. The flow swaps plain flops
for their scan twins (``SDFH`` and ``SDFL``) after synthesis.

.. list-table::
   :header-rows: 1

   * - structure
     - instances
     - kit cells
   * - clock mux
     - ``u_clock_mux``
     - ``u_inv`` (``INVx1_ASAP7_75t_R``) and ``u_ao`` (``AO22x2_ASAP7_75t_R``), output = A1 A2 + B1 B2 with A1
       ``slice_clk``, B1 ``test_clk`` and B2 ``test_mode``
   * - array clock
     - ``u_array_clock``
     - ``u_inv`` (``INVx2_ASAP7_75t_R``), driving the ``clk`` pin of every data array
   * - clock gates
     - ``u_mshr.g_entry[m].u_clock_gate.u_icg``, one for each MSHR's targets
     - ``ICGx1_ASAP7_75t_R``, with SE on ``scan_en``
   * - reset synchronizer
     - ``u_reset_sync``, flops ``stage1_q`` and ``stage2_q``
     - ``DFFASRHQNx1_ASAP7_75t_R`` (asynchronous reset)
   * - dont-touch flops
     - ``u_spare.spare_q[3:0]``, marked ``keep`` in the RTL
     - plain rising-edge flops

The spare flops are reset to zero and pass their bits round a ring, so they hold zero and drive nothing. They are
placed for later metal changes, and the flow sets them dont_touch.

The flops fall into these clock groups in shift mode, as counted in the synthesis of `Size`_. Another synthesis
can merge a few equal or constant flops differently.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - full
     - reduced
     - contents
   * - free-running
     - rising
     - 1,725
     - 821
     - line state, queues, lookup stage, MSHR control, write-back buffer control
   * - behind clock gates
     - rising
     - 688
     - 172
     - MSHR targets
   * - falling
     - falling
     - 1,429
     - 502
     - fill buffers, write-back buffer data, memory port, victim capture
   * - reset synchronizer
     - rising
     - 2
     - 2
     - ``u_reset_sync``
   * - dont-touch
     - rising
     - 4
     - 4
     - ``u_spare.spare_q``

Scan constraints
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``
   * - shift clock
     - ``test_clk``, period 10 ns, reaching every flop through the clock mux
   * - test mode
     - ``test_mode`` = 1 in shift and capture
   * - shift enable
     - ``scan_en`` = 1 in shift, 0 in capture; also the SE pin of every clock gate
   * - reset
     - ``slice_rst_n`` held high during shift
   * - clock gates
     - ``ICGx1_ASAP7_75t_R`` instances, test-enable pin SE

The two flops of ``u_reset_sync`` are left off the chains because they have an asynchronous reset and the kit has
no scan flop with one, and ``u_spare.spare_q`` because it is dont_touch. This leaves 3,842 scan flops in the
full configuration, a balanced chain length of 481, and 1,495 in the reduced one, a length of 187.
