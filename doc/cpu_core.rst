The CPU core is a five-stage in-order RV32IM integer core (fetch, decode, execute, memory, write-back) with a
4-way instruction cache, a 2-way write-back data cache and a bus interface that crosses into an asynchronous bus
clock domain through two asynchronous FIFOs. It serves as the first test block for scan stitching, so it holds
every structure that the stitcher has to handle: two functional clocks and a test clock selected by clock muxes,
rising- and falling-edge flops, clock gates with a test enable, two-flop synchronizers, reset synchronizers,
dont-touch flops and twelve SRAM macros. The RTL is in ``rtl/cpu`` and its top module is ``cpu_core``.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - function
   * - ``cpu_core``
     - top
     - clock muxes, reset synchronizers, pipeline registers, hazard and forwarding control
   * - ``cpu_fetch``
     - ``u_fetch``
     - program counter, instruction-cache lookup and redirect
   * - ``cpu_decode``
     - ``u_decode``
     - instruction decode, immediates, register use
   * - ``cpu_regfile``
     - ``u_regfile``
     - general registers, two read ports and one write port, clock-gated by groups of eight
   * - ``cpu_alu``
     - ``u_alu``
     - arithmetic, logic, shifts, compares and branch decision
   * - ``cpu_muldiv``
     - ``u_muldiv``
     - multiplier (pipelined over execute and memory, or iterative) and iterative divider
   * - ``cpu_icache``
     - ``u_fetch.u_icache``
     - instruction cache and its line-fill engine
   * - ``cpu_dcache``
     - ``u_dcache``
     - data cache, write-back engine, uncached accesses and FENCE
   * - ``cpu_lru``
     - ``g_lru.u_lru`` in each cache
     - least-recently-used state of a cache with more than one way, in flops
   * - ``cpu_biu``
     - ``u_biu``
     - bus interface: arbitration, response routing and the two asynchronous FIFOs
   * - ``async_fifo``
     - ``u_req_fifo``, ``u_rsp_fifo``
     - asynchronous FIFO with Gray-coded pointers
   * - ``sync2``
     - ``u_sync_wptr``, ``u_sync_rptr`` in each FIFO
     - two-flop synchronizer (flops ``stage1_q`` and ``stage2_q``)
   * - ``reset_sync``
     - ``u_*_reset_sync``
     - reset synchronizer with test-mode bypass (flops ``stage1_q`` and ``stage2_q``)
   * - ``clock_mux``
     - ``u_core_clock_mux``, ``u_bus_clock_mux``
     - test-clock mux built from kit cells
   * - ``clock_gate``
     - ``u_clock_gate``, ``u_step_clock_gate``, ``u_product_clock_gate``
     - clock gate built from the kit's ``ICGx1_ASAP7_75t_R``
   * - ``cpu_spare``
     - ``u_spare``
     - four dont-touch spare flops
   * - ``cpu_pkg``
     - package
     - decoded-instruction record and operation codes

Configurations
--------------

The full configuration is the default. Defining ``CPU_REDUCED`` selects the reduced configuration, which keeps
every clock, clock edge and flop class but shrinks the register file, the caches, the multiplier and the FIFOs.
The define is read in one place, the parameter list of ``cpu_core``.

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced
     - meaning
   * - ``IC_WAYS``
     - 4
     - 1
     - instruction-cache ways
   * - ``DC_WAYS``
     - 2
     - 1
     - data-cache ways (3 is also supported)
   * - ``REG_COUNT``
     - 32
     - 8
     - general registers; register numbers alias modulo ``REG_COUNT``
   * - ``FIFO_DEPTH``
     - 8
     - 4
     - entries in each asynchronous FIFO
   * - ``MUL_ITERATIVE``
     - 0
     - 1
     - 1 selects the iterative multiplier

Size of the reduced configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the size of the full configuration only. The reduced configuration is planned at 13,500
cells after synthesis, with 4 SRAMs, derived below from its parameters.

Its flops follow from the RTL. With ``REG_COUNT`` = 8, ``FIFO_DEPTH`` = 4 and one way in each cache they are:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - arithmetic
   * - pipeline registers
     - 336
     - decode 65, execute 157 (valid, PC, 51 control bits, three 3-bit register numbers, two operands),
       memory 77, write-back 37
   * - fetch
     - 33
     - program counter and read flag
   * - instruction cache
     - 98
     - 64 valid bits and 34 of line-fill state
   * - data cache
     - 174
     - 64 valid and 64 dirty bits and 46 of controller state
   * - register file
     - 224
     - (``REG_COUNT`` - 1) x 32
   * - multiply and divide
     - 107
     - three 32-bit registers and 11 control bits
   * - bus interface
     - 133
     - request kinds 2 x 2 x ``FIFO_DEPTH`` = 16, counters 14, bus-side port flops 103
   * - FIFOs
     - 420
     - (67 + 32) x ``FIFO_DEPTH`` = 396 word bits, and four pointers of 2 x 3 bits
   * - synchronizers, reset synchronizers, spares
     - 34
     - 4 x 2 x 3, 6 and 4

The sum is 1,559. The flow's synthesis at commit e83828a removed a few constant and duplicate flops (the top bit
of each Gray pointer equals that of its binary count) and kept 1,550.

The cells are scaled from the full configuration unit by unit. The reference is a synthesis of the full
configuration that keeps the hierarchy (the flow's synthesis with ``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0`` added, on the sources frozen at commit e83828a), which gave 44,041 cells against
41,313 for the flow's flat synthesis (``runs/cpu-full.md``). The last column is the same hierarchical synthesis
of the reduced configuration, as a check of each unit. The counts leave out the SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - full
     - scaling for the reduced parameters
     - reduced, estimate
     - reduced, check
   * - pipeline, ALU, decode, fetch
     - 5,635
     - none (same RTL)
     - 5,635
     - 5,500
   * - register file
     - 7,798
     - 7 of 31 registers, one clock gate
     - 1,761
     - 1,783
   * - FIFOs
     - 4,055
     - 4 of 8 entries
     - 2,028
     - 2,006
   * - FIFO pointer synchronizers
     - 84
     - 3 of 4 bits
     - 63
     - 64
   * - bus interface
     - 822
     - 16 fewer request-kind bits at the FIFOs' 5.1 cells a stored bit (4,055 / 792)
     - 740
     - 696
   * - instruction cache
     - 6,561
     - a quarter of the cache without its LRU state (2,501 / 4)
     - 625
     - 610
   * - data cache
     - 4,162
     - half of the cache without its LRU state (3,086 / 2)
     - 1,543
     - 1,902
   * - multiply and divide
     - 14,889
     - the pipelined partial products are left out, and the iterative unit is taken at the ALU's 2,002 cells,
       because its 33-bit adder-subtractor and 192 bits of conditional negation are comparable to the ALU's
       adders and shifters
     - 2,003
     - 2,180
   * - clock muxes, reset synchronizers, spares
     - 35
     - none
     - 35
     - 35
   * - total
     - 44,041
     -
     - 14,433
     - 14,776

The data cache is underestimated because its controller (store merge, load alignment, the write-back engine)
does not shrink with the ways. Flat synthesis gave 6.2% fewer cells than the hierarchical one at full size
(41,313 / 44,041 = 0.938), so the estimate for the flow is 14,433 x 0.938 = 13,540 cells, planned as 13,500.
The flow's synthesis of the reduced configuration gave 13,413 cells, 0.9% under the estimate
(``runs/cpu-reduced.md``, commit e83828a). Signoff's size check takes the planned figure from
``signoff/cpu_reduced.toml``.

Ports
-----

Every port is a scalar or a packed vector. Bus signals are timed on ``bus_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``bus_clk``
     - in
     - 1
     - bus clock, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - 1
     - test (shift) clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``bus_rst_n``
     - in
     - 1
     - bus reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``test_clk`` for every clock and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, one per chain (not read by the RTL)
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, one per chain (tied low in the RTL)
   * - ``bus_req_valid``
     - out
     - 1
     - a request is presented
   * - ``bus_req_ready``
     - in
     - 1
     - the memory takes the request in a cycle where valid and ready are both high
   * - ``bus_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``bus_req_addr``
     - out
     - 32
     - byte address of the word (bits 1:0 are zero)
   * - ``bus_req_wdata``
     - out
     - 32
     - write data, with each stored byte in its own lane (don't care on a read)
   * - ``bus_req_strb``
     - out
     - 4
     - byte enables of a write (bit n enables bits 8n+7:8n); 0000 on a read
   * - ``bus_rsp_valid``
     - in
     - 1
     - a response is presented
   * - ``bus_rsp_ready``
     - out
     - 1
     - the core takes the response in a cycle where valid and ready are both high
   * - ``bus_rsp_rdata``
     - in
     - 32
     - read data (ignored for a write)

``scan_in`` and ``scan_out`` stand in the RTL so that the block's pins are fixed before stitching. ``scan_en``
reaches only the test-enable pins of the clock gates in the RTL, and the scan flops' enable pins are connected to
it by the flow.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - edges used
     - logic
   * - ``core_clk``
     - 1.25 ns full, 1.0 ns reduced (near the limit found at the first placement)
     - rising
     - pipeline, caches, core side of the bus interface
   * - ``bus_clk``
     - 2.0 ns
     - falling and rising
     - bus side of the bus interface
   * - ``test_clk``
     - 10 ns
     - both, through the muxes
     - every flop while ``test_mode`` is 1

Each functional clock may run at its period or slower, at any ratio to the other. Each passes through a
``clock_mux`` that selects ``test_clk`` while ``test_mode`` is 1. The two
clock domains are asynchronous, and every signal that crosses between them goes through an asynchronous FIFO or
a reset synchronizer.

In the bus domain the port flops, the bus-side FIFO pointers and the response FIFO storage are clocked on the
falling edge of ``bus_clk``. The memory changes its outputs at the rising edge, so the core samples them half a
cycle later and launches its own outputs half a cycle before the next rising edge. This gives the bus half a
cycle of hold margin in each direction and leaves half a cycle for the wires and the memory's own logic. The
synchronizer stages and the reset synchronizer of the bus domain are clocked on the rising edge.

Resets
------

``core_rst_n`` and ``bus_rst_n`` are asynchronous, active-low inputs. Each passes through a reset synchronizer in
every domain it resets. Every other flop in the block is reset synchronously from a synchronizer output, or not at
all.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - input
     - clock
     - asserts
     - releases
     - resets
   * - ``u_core_reset_sync``
     - ``core_rst_n``
     - ``core_clk`` rising
     - at the second or third rising edge after the input falls
     - at the second or third rising edge after the input rises
     - the pipeline, the caches and the core side of the bus interface except its FIFO state
   * - ``u_link_reset_sync``
     - ``bus_rst_n``
     - ``core_clk`` rising
     - at the second or third rising edge after the input falls
     - at the second or third rising edge after the input rises
     - everything in the core domain, the FIFO pointers and request bookkeeping included
   * - ``u_bus_reset_sync``
     - ``bus_rst_n``
     - ``bus_clk`` rising
     - at once
     - at the second rising edge after the input rises
     - the bus domain

The two core-domain synchronizers pass the input through two plain flops, so their outputs change only at a rising
edge of ``core_clk``. Their outputs reach, through logic, flops that a core reset leaves running (the request
bookkeeping, the request FIFO's write pointers and its storage). An output that changed between edges could reach
some of these flops in time and others not, and a request would be half taken. The bus-domain synchronizer is
cleared asynchronously, so that the bus ports are gated at once (see Ports in reset). Its output reaches only the
two ports and flops that it resets. ``make cpu-reset-check`` (and ``cpu-reduced-reset-check``,
``cpu-drop-reset-check``) lists, in the synthesized netlist in functional mode, every path from an asynchronous
clear through its arc to a data pin of a flop that this reset does not reset, and fails on any.

While ``test_mode`` is 1, each synchronizer output is replaced by its raw reset pin, so that the tester controls
reset directly.

A reset must be held asserted for at least four cycles of ``bus_clk`` and three cycles of ``core_clk``, with both
functional clocks running. The three cycles let the core-domain write pointer of the request FIFO be cleared
before the bus side leaves reset and samples it. At power-up both resets must be asserted, because the request bookkeeping that survives a core reset is
cleared only by ``bus_rst_n``. Registers of the register file and of the datapath are not reset. After a reset their contents are
unknown, and a program must write a register before it reads it.

Core reset alone
~~~~~~~~~~~~~~~~

Asserting ``core_rst_n`` while ``bus_rst_n`` stays high resets the pipeline and both caches. Every valid and
dirty bit is cleared, so dirty data-cache lines are lost without being written back, and execution restarts at
address 0x0000_0000 when the reset is released.

The bus domain keeps running, and so does the request bookkeeping of the core side of the bus interface. Every
request that entered the request FIFO before the reset is still sent on the bus, writes included, and its
response is taken from the bus and discarded. A request is either sent whole or not at all, so a write-back that
was cut short by the reset leaves only some words of its line written to memory. A request enters the request FIFO
in the ``core_clk`` cycle in which its cache presents it, unless the FIFO is full or 16 requests (8 reduced) are
outstanding, and a write-back presents its four words in consecutive cycles. The core may issue new requests
as soon as the reset is released, and they follow the old ones in bus order. No transfer is lost or duplicated.

Bus reset alone
~~~~~~~~~~~~~~~

Asserting ``bus_rst_n`` resets the bus domain and, through ``u_link_reset_sync``, the whole core domain, so it
has the effect of a reset of the block. The memory is expected to drop every request that it has taken and not
yet answered when ``bus_rst_n`` is asserted, so the core could not complete the reads that it has outstanding.
Both FIFOs are emptied on both sides, and execution restarts at address 0x0000_0000 after the reset is released.

Ports in reset
~~~~~~~~~~~~~~

No port accepts or presents a transfer while the logic behind it is in reset. ``bus_req_valid`` and
``bus_rsp_ready`` are gated with the output of ``u_bus_reset_sync``, so they are low from the moment
``bus_rst_n`` is asserted until the synchronizer has released (the second rising edge of ``bus_clk`` after
``bus_rst_n`` rises) and a falling edge of ``bus_clk`` has followed, at which ``bus_rsp_ready`` rises. A response that the memory presents during
that time waits, as the protocol requires.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - addresses
     - kind
     - access
   * - 0x0000_0000 to 0x7FFF_FFFF
     - cacheable memory
     - through the data cache, as four-word line fills and write-backs
   * - 0x8000_0000 to 0xFFFF_FFFF
     - uncached I/O
     - single-word accesses in program order

The reset vector is 0x0000_0000. Instruction fetch always goes through the instruction cache and ignores address
bit 31: an instruction at 0x8000_0100 is fetched from 0x0000_0100. The testbench treats a store to 0x8000_0000
as the end of a program.

Bus protocol
------------

The core is the only master on the bus. Requests and responses are two valid/ready channels on ``bus_clk``, and a
transfer happens at a rising edge of ``bus_clk`` where valid and ready are both high. Every request receives
exactly one response, writes included, and responses come back in request order. Each request carries one
32-bit word.

.. list-table::
   :header-rows: 1

   * - operation
     - requests
     - responses used
   * - instruction-cache line fill
     - four reads, addresses line + 0, 4, 8, 12
     - read data of each
   * - data-cache line fill
     - four reads, addresses line + 0, 4, 8, 12
     - read data of each
   * - data-cache write-back
     - four writes with strobe 1111, addresses line + 0, 4, 8, 12
     - none (counted)
   * - uncached load
     - one read
     - the read data, from which the addressed bytes are taken
   * - uncached store
     - one write with the strobe of the stored bytes
     - none (counted)

The core's outputs change only at falling edges of ``bus_clk`` (apart from the drop of ``bus_req_valid`` and
``bus_rsp_ready`` when ``bus_rst_n`` is asserted), and the core samples ``bus_req_ready``, ``bus_rsp_valid`` and
``bus_rsp_rdata`` at falling edges. The memory must therefore change these three inputs
only at rising edges of ``bus_clk`` (from flops), and ``bus_req_ready`` must not depend combinationally on
``bus_req_valid``. Once presented, a request or a response is held unchanged until it is taken.
``bus_rsp_ready`` is high only while the response FIFO has room for one more word. In a write, the bytes whose
strobe bit is 0 carry copies of the stored bytes and must be ignored.

The core keeps at most 16 requests outstanding (8 in the reduced configuration), counted from the request's entry
into the request FIFO to the removal of its response from the response FIFO. The memory may accept requests and
delay its responses without limit.

Instruction set
---------------

The core executes the RV32I base instructions and the M extension, at user level. There are no CSRs, interrupts
or exceptions. The following behaviours are decided for the cases that the ISA leaves to the implementation or
that the core leaves out.

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - an encoding that is not listed below, ECALL, EBREAK and every CSR instruction
     - executed as a NOP
   * - FENCE (MISC-MEM with funct3 000, whatever its other fields)
     - every dirty data-cache line is written back and stays valid, and the next instruction issues only after
       every bus request has received its response
   * - FENCE.I (MISC-MEM with funct3 001)
     - NOP. Stores are not seen by instruction fetch unless the lines are written back and the instruction
       cache misses on them
   * - load or store address not aligned to its size
     - aligned down to the size: bit 0 cleared for a halfword, bits 1:0 for a word
   * - jump or branch target
     - bits 1:0 cleared
   * - load with destination x0
     - the access is made and the result discarded
   * - division by zero
     - quotient all ones, remainder the dividend
   * - signed overflow (-2\ :sup:`31` / -1)
     - quotient -2\ :sup:`31`, remainder 0
   * - register number at or above ``REG_COUNT``
     - aliased modulo ``REG_COUNT``: in the reduced configuration x8 is x0, x9 is x1 and so on, both for reads
       and for writes

Legal encodings (everything else is a NOP):

.. list-table::
   :header-rows: 1

   * - opcode (bits 6:0)
     - instructions
     - fields checked
   * - 0110111, 0010111
     - LUI, AUIPC
     - none
   * - 1101111
     - JAL
     - none
   * - 1100111
     - JALR
     - funct3 000
   * - 1100011
     - BEQ, BNE, BLT, BGE, BLTU, BGEU
     - funct3 000, 001, 100, 101, 110, 111
   * - 0000011
     - LB, LH, LW, LBU, LHU
     - funct3 000, 001, 010, 100, 101
   * - 0100011
     - SB, SH, SW
     - funct3 000, 001, 010
   * - 0010011
     - ADDI, SLTI, SLTIU, XORI, ORI, ANDI, SLLI, SRLI, SRAI
     - funct7 0000000 for SLLI and SRLI, 0100000 for SRAI
   * - 0110011
     - ADD, SUB, SLL, SLT, SLTU, XOR, SRL, SRA, OR, AND, MUL, MULH, MULHSU, MULHU, DIV, DIVU, REM, REMU
     - funct7 0000000, 0100000 (SUB and SRA only) or 0000001
   * - 0001111
     - FENCE, FENCE.I
     - funct3 000 or 001

Pipeline
--------

An instruction is fetched in the fetch stage, decoded and reads its registers in decode, computes in execute,
accesses the data cache in memory and writes its register in write-back. Results are forwarded to execute from the
memory and write-back stages, and the register file passes a value being written straight to a read in the same
cycle.

.. list-table::
   :header-rows: 1

   * - event
     - cycles lost
   * - taken branch, JAL or JALR (static not-taken prediction, resolved in execute)
     - 2
   * - load, or MUL, MULH, MULHSU, MULHU in the full configuration, followed at once by a user of its result
     - 1
   * - DIV, DIVU, REM, REMU (one bit a cycle, execute stalls)
     - 33
   * - MUL, MULH, MULHSU, MULHU in the reduced configuration (one bit a cycle)
     - 33
   * - store hit followed at once by a load or store
     - 1
   * - cache miss
     - the line fill, and first a write-back if the victim line is dirty
   * - FENCE
     - one cycle and a scan of every set of the data cache (65 cycles), each dirty line's write-back, and the wait
       for every outstanding response

In the full configuration a multiply forms two partial products (the first operand times the low 16 and the
high 17 bits of the second, both extended to 33 bits by signedness) in execute and adds them in the memory
stage. Iterative multiply and divide work on magnitudes and correct the sign at the end.

Caches
------

Both caches have 64 sets of 16-byte lines (four words). An address splits into the tag (bits 30:10), the set (bits
9:4), the word in the line (bits 3:2) and the byte (bits 1:0). Each way has one ``fakeram7_256x32`` data array,
addressed by set and word, and one ``fakeram7_64x21`` tag array, addressed by set. Valid bits, dirty bits and the
replacement state are flops.

Replacement fills the lowest-numbered invalid way of the set, or else the least recently used way. The
replacement state keeps an age for each way of each set, from 0 (most recent) to ways - 1, and is updated on every
hit and every fill.

The instruction cache is read-only. On a miss it fetches the line, four words in address order, writes each word
into the victim way as it arrives, then reads the set again. A fill that has started always completes, even when
a taken branch has made its line unneeded. After a taken branch or jump, a fill can also start for the line of
either of the next two instructions.

The data cache is write-back and write-allocate. A load hit returns its data from the memory stage. A store hit
merges its bytes into the word that its lookup read, writes the whole word back to the hit way in the same cycle
and sets the line's dirty bit. A miss writes back the victim line first if it is dirty, then fills the line and repeats the lookup, so a store miss becomes a store hit. Uncached loads and stores
bypass the arrays.

.. list-table::
   :header-rows: 1

   * - SRAM
     - instances
     - full
     - reduced
   * - ``fakeram7_256x32``
     - ``u_fetch.u_icache.g_way[i].u_data``, ``u_dcache.g_way[i].u_data``
     - 4 + 2
     - 1 + 1
   * - ``fakeram7_64x21``
     - ``u_fetch.u_icache.g_way[i].u_tag``, ``u_dcache.g_way[i].u_tag``
     - 4 + 2
     - 1 + 1

With ``DC_WAYS`` set to 3, which the define ``CPU_THIRD_DC_WAY`` selects at full size for the netlist drop, the
data cache has three ways and the block has 14 SRAMs.

The RTL instantiates the macros by name. A macro's read data is used only in the cycle after the read that
produced it, and the caches track that themselves, so nothing depends on what ``rd_out`` shows after a write or
while ``ce_in`` is low. Simulation uses the models in ``rtl/models``, in which a write replaces the addressed word.
The same folder holds simulation models of the three kit cells that the RTL instantiates (``INVx1_ASAP7_75t_R``,
``AO22x2_ASAP7_75t_R`` and ``ICGx1_ASAP7_75t_R``). Synthesis reads none of these files.

Scan structure
--------------

Every flop is written so that synthesis maps it to a plain rising- or falling-edge flop with, where it has a reset,
a synchronous reset in its data path, except the two flops of the bus-domain reset synchronizer. Plain flops have scan
twins in the kit (``SDFH`` and ``SDFL``), and the flow swaps them after synthesis.

.. list-table::
   :header-rows: 1

   * - structure
     - instances
     - kit cells
   * - clock mux
     - ``u_core_clock_mux``, ``u_bus_clock_mux``
     - ``u_inv`` (``INVx1_ASAP7_75t_R``) and ``u_ao`` (``AO22x2_ASAP7_75t_R``), output = A1 A2 + B1 B2 with
       A1 the functional clock, B1 ``test_clk`` and B2 ``test_mode``
   * - clock gate
     - ``u_regfile.g_group[g].u_clock_gate.u_icg`` (one for each group of eight registers),
       ``u_muldiv.u_step_clock_gate.u_icg``, ``u_muldiv.g_mul_pipelined.u_product_clock_gate.u_icg`` (full
       configuration only)
     - ``ICGx1_ASAP7_75t_R``, with SE on ``scan_en``
   * - two-flop synchronizer
     - ``u_biu.u_req_fifo.u_sync_wptr`` and ``u_biu.u_rsp_fifo.u_sync_rptr`` on ``bus_clk``,
       ``u_biu.u_req_fifo.u_sync_rptr`` and ``u_biu.u_rsp_fifo.u_sync_wptr`` on ``core_clk``, each with flops
       ``stage1_q`` and ``stage2_q``, 4 bits wide (3 in the reduced configuration)
     - plain rising-edge flops
   * - reset synchronizer, core domain
     - ``u_core_reset_sync``, ``u_link_reset_sync``, each with flops ``stage1_q`` and ``stage2_q``
     - plain rising-edge flops
   * - reset synchronizer, bus domain
     - ``u_bus_reset_sync``, with flops ``stage1_q`` and ``stage2_q``
     - ``DFFASRHQNx1_ASAP7_75t_R`` (asynchronous reset)
   * - dont-touch flops
     - ``u_spare.spare_q[3:0]``, marked ``keep`` in the RTL
     - plain rising-edge flops

The spare flops are reset to zero and pass their bits round a ring, so they hold zero and drive nothing. They are
placed for later metal changes, and the flow sets them dont_touch.

The flops fall into these clock groups in shift mode. The counts are taken after synthesis, which merges equal
registers, so a netlist from another synthesis run can differ by a few flops.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - full
     - reduced
     - contents
   * - core, free-running
     - rising
     - about 2,220
     - about 950
     - pipeline, cache state, core side of the bus interface
   * - core, behind clock gates
     - rising
     - about 1,190
     - about 320
     - register file, multiply and divide datapath
   * - bus
     - falling
     - 373
     - 241
     - bus port flops, response FIFO storage, bus-side FIFO pointers
   * - bus
     - rising
     - 16
     - 12
     - synchronizer stages on ``bus_clk``
   * - core synchronizers
     - rising
     - 16
     - 12
     - synchronizer stages on ``core_clk``
   * - reset synchronizers
     - rising
     - 6
     - 6
     - four on ``core_clk``, two on ``bus_clk``
   * - dont-touch
     - rising
     - 4
     - 4
     - ``u_spare.spare_q``

Scan constraints
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
   * - shift clock
     - ``test_clk``, period 10 ns, reaching every flop through the clock muxes
   * - test mode
     - ``test_mode`` = 1 in shift and capture
   * - shift enable
     - ``scan_en`` = 1 in shift, 0 in capture; also the SE pin of every clock gate
   * - resets
     - ``core_rst_n`` and ``bus_rst_n`` held high during shift
   * - clock gates
     - ``ICGx1_ASAP7_75t_R`` instances, test-enable pin SE

The following flops are left off the chains.

.. list-table::
   :header-rows: 1

   * - flops
     - full
     - reduced
     - reason
   * - ``stage1_q`` and ``stage2_q`` of the bus-domain reset synchronizer
     - 2
     - 2
     - they have an asynchronous reset, and the kit has no scan flop with one
   * - ``stage1_q`` and ``stage2_q`` of the core-domain reset synchronizers
     - 4
     - 4
     - they are synchronizer stages, left off for the reason given in the next row
   * - ``stage1_q`` and ``stage2_q`` of the two-flop synchronizers
     - 32
     - 24
     - a scan mux in front of the second stage, and the scan load on the first, would shorten the time that a
       metastable first stage has to resolve
   * - ``u_spare.spare_q``
     - 4
     - 4
     - they are dont_touch, so their cells must not be swapped for scan flops

This leaves about 3,780 scan flops in the full configuration, a balanced chain length of about 237, and about
1,520 in the reduced one, a length of about 95.

Flow branches
-------------

Both branches start from one placed database, made by ORFS on the asap7 platform with the settings in
``flow/common.mk`` and ``flow/cpu/config.mk``, and end with a routed and extracted database. Each stage keeps its
database under ``build/`` and is redone when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - baseline (``make cpu-base``)
     - tool branch (``make cpu-ndft-run``)
   * - stitch
     - the stock stitcher on the placed database, scan enable free in the flow's SDC (mode ``flow``)
     - ``ndft stitch``, then ``ndft func-paths`` on the stitched netlist; the flow's SDC is read in mode ``func``
       with the proved false paths added (``flow/scripts/ndft_flow.sdc``)
   * - CTS and repair
     - the stock tree, then setup and hold repair of functional and shift paths
     - the stock tree, then setup and hold repair of functional paths
   * - clock-tree pass
     -
     - ``ndft reorder`` and ``ndft fix-hold`` on the flow's CTS database, timing shift mode with the SDC in mode
       ``shift``
   * - global and detailed route
     - the stock steps with their repair
     - the stock steps with their repair
   * - post-route repair
     -
     - ``ndft fix-hold --eco`` on the routed database
   * - final
     - the stock final stage
     - the stock final stage

The hold cells of the tool's repair are the HB delay cells and ``BUFx2`` in the three Vt flavours, with a hold
margin of 10 ps at both corners (``flow/cpu/scan.tcl``). The baseline's extra placement seeds
(``make cpu-base-seeds``) share synthesis and floorplan with the committed seed.
