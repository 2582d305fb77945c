CPU core testbench
==================

The testbench ``cpu_tb`` runs assembly programs on ``cpu_core`` (instance ``dut``) and compares everything the
core does on its bus with a reference model that runs the same program. It is a single SystemVerilog top for
Verilator (``--binary --timing``). It uses no DPI, writes no file, overrides no parameter of the design and
reads only the ports of ``dut``. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - module
     - function
   * - ``tb/cpu/cpu_tb.sv``
     - ``cpu_tb``
     - clocks and resets, the test sequences, the checks on the bus and the verdict
   * - ``tb/cpu/bus_memory.sv``
     - ``bus_memory``
     - the memory on the bus, with random stalls and response latency
   * - ``tb/cpu/cpu_model.sv``
     - ``cpu_model``
     - instruction-set model of RV32IM with the decided behaviours and both caches' replacement
   * - ``tb/cpu/asm.py``
     -
     - the assembler that turns ``tb/cpu/programs/*.s`` into the ``$readmemh`` images ``tb/cpu/*.hex``
   * - ``tb/cpu/runs.py``
     -
     - runs every run of a build, judges each log as signoff does, and sums coverage by module
   * - ``tb/cpu/bench.mk``
     -
     - make targets for the images, the builds, the runs and coverage of both configurations

The configuration follows the define ``CPU_REDUCED``, as the design does. The bench then sets the model to 8
registers, one instruction-cache way and one data-cache way, and loads ``workload_reduced.hex``. The full
configuration has 32 registers, four and two ways, and ``workload.hex``. The bench reads the define only to
choose these values, and the limit of outstanding requests (16, or 8 reduced).

Clocks and pins
~~~~~~~~~~~~~~~

``core_clk`` has the period given by ``+period_ns`` (1.0 ns by default). ``bus_clk`` has a period of 2.006 ns,
0.3% above the specified 2.0 ns, so that its edges move across the core clock cycle by 6 ps each bus period and
every phase between the two clocks occurs within about 170 bus cycles. ``test_clk``, ``test_mode``,
``scan_en`` and ``scan_in`` are held low.

Bus memory
~~~~~~~~~~

The memory holds the whole 4 GiB address space sparsely, so that programs can use high tags. It is loaded with
the program image and drives ``bus_req_ready``, ``bus_rsp_valid`` and ``bus_rsp_rdata`` from rising edges of
``bus_clk``, as the bus protocol requires. A write takes effect when the request is taken. Responses come back
in order after a random latency, and read data is random while no response is presented and on write
responses. The I/O half (bit 31 set) is a memory of its own in which a word that was never written reads as a
pattern of its address.

.. list-table::
   :header-rows: 1

   * - setting
     - meaning
   * - ``ready_percent``
     - chance that ``bus_req_ready`` is high in a cycle
   * - ``stall_percent``, ``stall_longest``
     - chance that a stall starts in a cycle, and its longest length in bus cycles
   * - ``latency_least``, ``latency_most``
     - range of extra bus cycles before a response is presented
   * - ``freeze``
     - takes no request and presents no new response, while a response already presented is held

The memory belongs to the bus domain. While ``bus_rst_n`` is low it drops every response not yet given, as
the specification expects of it.

Reference model
~~~~~~~~~~~~~~~

``cpu_model`` executes the program from its own copy of memory in zero simulated time, up to the store to
tohost (0x8000_0000). Illegal and unsupported encodings are NOPs, misaligned accesses are aligned down, jump
and branch targets lose bits 1:0, division follows the RISC-V results for zero and overflow, and register
numbers alias modulo the register count.

The model also keeps the state of both caches: valid and dirty bits, line addresses and the age of every way,
with the lowest invalid way filled first and the oldest way evicted otherwise. From this it gives the ordered
list of data-cache write-backs with their data, those of a FENCE as one group in any order, and it keeps the
memory as the bus holds it behind the data cache. Its instruction cache holds each line as the bus memory held
it at the fill, so a program that rewrites its own code sees stale or fresh instructions exactly as the
replacement order of the real cache decides. The model does not see fetches on a wrong path after a taken
branch, so a program must rewrite only code whose sets no such fetch reaches.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - I/O accesses
     - every request with bit 31 set, in bus order, equals the model's next uncached access: direction, address,
       and for a write the strobe and the enabled bytes
   * - write-backs
     - every four-word write group equals the model's next write-back in address and data; within a FENCE the
       order is free
   * - memory image
     - at the store to tohost, every word of the bus memory equals the model's bus memory, and every write-back
       and I/O access of the model has been seen
   * - line transfers
     - cacheable requests come as four words at line + 0, 4, 8 and 12 in that order, writes with strobe 1111;
       at most two transfers are open at once (an instruction fill and a data-cache transfer)
   * - requests
     - a request is held unchanged until it is taken, its address is word aligned, a read has strobe 0000, and
       no more than 16 requests (8 reduced) are outstanding at the memory
   * - after tohost
     - no write and no I/O access until the next reset
   * - ports in reset
     - ``bus_req_valid`` and ``bus_rsp_ready`` are low 10 ps after ``bus_rst_n`` falls and at every edge of
       ``bus_clk`` until the second rising edge after it rises
   * - watchdogs
     - a program must finish within 4,000,000 core cycles, a bus transfer must happen at least every 20,000 bus
       cycles while a program runs, and the run must end within ``+timeout_us`` (2,000 us by default)

A reset restarts the program. The bench recognizes the restarted program by its first request, the read at
address 0 that starts the instruction fill at the reset vector. Older requests are still checked against the
interrupted program, and their write-backs may be cut short. At that first request the model takes a copy of
the bus memory as it then stands, its caches and the I/O space are cleared, and the restarted program is
checked as before. Because the copy is taken after every older request has reached the memory, the model
starts from the same memory that the core reads, whatever the interrupted program left behind.

Programs
--------

``tb/cpu/programs/workload.s`` is assembled twice by ``make tb-cpu-programs``: as ``workload.hex`` and, with
``-D REDUCED --registers 8``, as ``workload_reduced.hex``, which uses only x0 to x7. The images are generated
files, committed with their source and generator, and their first line says so. The program contains, in
order:

- a first line of which every word changes the I/O sequence, so that a stale response taken into the first
  fill after a reset cannot pass unseen;
- register and immediate arithmetic, logic, compares and shifts at their corner values, LUI and AUIPC;
- results forwarded at distances of one to three instructions, writes to x0 (also from loads, multiplies and
  divides), and instructions that write no register whatever their rd field holds, including squashed ones;
- every branch taken and not taken, loops, jumps through registers just loaded, and targets with bit 1 or
  bit 0 set;
- loads and stores of every width, sign and byte position, misaligned addresses, load-use pairs;
- every multiply and divide with division by zero and overflow, back to back and into branches;
- illegal and unsupported encodings (CSR, ECALL, EBREAK, custom opcodes, RV64 loads and stores, wrong funct
  fields), which must leave registers and memory unchanged;
- uncached stores and loads of every width, mixed with cacheable accesses;
- data-cache conflicts in one set and in every set, in an order that tells least recently used from first in
  first out, high tags up to 0x7FFF_FFF0, and two FENCEs in a row, the second of which finds nothing dirty;
- instruction-cache conflicts between five functions in one set, and two probes that together cover every set.
  In each, five functions of 47 or 48 lines fill one line per set, a sixth function touches only every other
  set so that neighbouring sets have different histories, and the last word of every line is then rewritten.
  Which of the following calls run stale or fresh code shows which ways still held which lines;
- a sort and a CRC over a table, a pass over registers x8 to x31 in the full configuration, a dump of every
  register, a FENCE and the store to tohost.

Runs
----

Every run passes ``+verilator+seed+1`` and ends with ``+period_ns=1.0`` unless it gives its own period, as
signoff runs them. Each run applies both resets from power-up and releases the bus reset first.

.. list-table::
   :header-rows: 1

   * - run
     - exercises
   * - ``+test=workload``
     - one pass with the memory always ready and no latency; prints ``FIGURE cycles N``, the core cycles from
       the release of ``core_rst_n`` to the store to tohost
   * - ``+test=stalls +seed=1``
     - a pass with random stalls and latency, a core reset while idle, and a pass with heavy stalls (ready 40%
       of cycles, stalls up to 40 bus cycles, latency up to 16)
   * - ``+test=stalls +seed=2 +period_ns=3.1``
     - the same with the core clock slower than the bus clock, so that responses queue in the response FIFO
   * - ``+test=core_reset +seed=3``
     - a pass, a core reset while idle, three core resets in mid-traffic, each while a request is presented (an
       instruction fill for the first and third) and each interrupting the program restarted by the one
       before, and a final pass
   * - ``+test=bus_reset +seed=4``
     - the same with bus resets, which also reset the core domain
   * - ``+test=mixed_reset +seed=5``
     - a pass and five resets in mid-traffic at random points with random stalls: both domains together, the
       core first with the bus reset inside it, or the bus first with a core reset inside it
   * - ``+test=first_cycle +seed=6``
     - transfers in the first bus cycle after a reset ends: twice a core reset during an instruction fill while
       the memory is frozen, then released so that older requests and held responses move in the first bus
       cycle after the release, while the responses to the older requests it then takes come 16 to 24 bus
       cycles late, during the restarted core's first fill; the bus reset released before the core reset, so
       that the first fetch meets a ready bus; a bus reset while idle and one in mid-traffic. The cycle of each
       first transfer is printed

What is not checked
-------------------

The bench checks function, not timing. A fault that only adds stall cycles, such as a load-use interlock that
also stalls where no hazard exists, leaves every check passing. The figure ``cycles`` of the workload run
shows such a change, but no limit is set on it.

``test_mode``, ``scan_en`` and ``test_clk`` stay low, so the clock muxes are only checked in their functional
position and the reset synchronizer bypass is never used. Scan is tested on the netlist after stitching.
``scan_out`` is not checked, because the same bench runs on the stitched netlist, where those ports carry each
chain's last bit.

The data-cache way count of the model follows the configuration define. A design built with ``DC_WAYS`` set
to 3 needs the bench's ``DC_WAYS`` changed to match, or its write-back checks fail.

Running
-------

``tb/cpu/bench.mk`` is included by the top-level Makefile. Builds go to ``build/tb/full``,
``build/tb/reduced`` and, with coverage points, ``build/tb/full-coverage`` and ``build/tb/reduced-coverage``.
Each run writes ``run.NAME.log`` in its build folder.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``make tb-cpu``
     - builds and runs every run of both configurations, and fails if a run fails or the runs take over 40 s
   * - ``make tb-cpu-full``, ``make tb-cpu-reduced``
     - the same for one configuration
   * - ``make tb-cpu-coverage``
     - runs both configurations with Verilator's line coverage (``--coverage-line``, which also counts both arms
       of every branch) and prints line and branch coverage for each RTL module; unreached points are listed
       in ``uncovered.txt`` in the build folder
   * - ``make tb-cpu-programs``
     - assembles the programs again

The bench uses the models in ``rtl/models`` for the SRAMs and the platform's Verilog models for the kit cells
that the RTL instantiates (``$FLOW_HOME/platforms/asap7/verilog/stdcell``).

Options for a single run: ``+trace`` prints every request that the memory takes, and ``+timeout_us=N`` changes
the watchdog.
