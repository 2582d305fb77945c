`timescale 1ns/1ps

module cpu_tb;

`ifdef CPU_REDUCED
  localparam int    REGISTERS = 8;
  localparam int    IC_WAYS = 1;
  localparam int    DC_WAYS = 1;
  localparam int    OUTSTANDING = 8;
  localparam string PROGRAM = "tb/cpu/workload_reduced.hex";
`else
  localparam int    REGISTERS = 32;
  localparam int    IC_WAYS = 4;
`ifdef CPU_THIRD_DC_WAY
  localparam int    DC_WAYS = 3;
`else
  localparam int    DC_WAYS = 2;
`endif
  localparam int    OUTSTANDING = 16;
  localparam string PROGRAM = "tb/cpu/workload.hex";
`endif

  localparam logic [31:0] TOHOST = 32'h8000_0000;
  localparam longint      MODEL_LIMIT = 1_000_000;
  localparam longint      QUIET_LIMIT = 20_000;

  // reads below this address are instruction fills, since the programs keep their data above it
  localparam logic [31:0] FETCH_BELOW = 32'h6000;

  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        test_clk = 0;
  logic        core_rst_n = 1;
  logic        bus_rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        bus_req_valid;
  logic        bus_req_ready;
  logic        bus_req_write;
  logic [31:0] bus_req_addr;
  logic [31:0] bus_req_wdata;
  logic [3:0]  bus_req_strb;
  logic        bus_rsp_valid;
  logic        bus_rsp_ready;
  logic [31:0] bus_rsp_rdata;

  cpu_core dut (
    .core_clk      (core_clk),
    .bus_clk       (bus_clk),
    .test_clk      (test_clk),
    .core_rst_n    (core_rst_n),
    .bus_rst_n     (bus_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_strb  (bus_req_strb),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_ready (bus_rsp_ready),
    .bus_rsp_rdata (bus_rsp_rdata)
  );

  bus_memory memory (
    .clk       (bus_clk),
    .rst_n     (bus_rst_n),
    .req_valid (bus_req_valid),
    .req_ready (bus_req_ready),
    .req_write (bus_req_write),
    .req_addr  (bus_req_addr),
    .req_wdata (bus_req_wdata),
    .req_strb  (bus_req_strb),
    .rsp_valid (bus_rsp_valid),
    .rsp_ready (bus_rsp_ready),
    .rsp_rdata (bus_rsp_rdata)
  );

  cpu_model #(.REGISTERS(REGISTERS), .IC_WAYS(IC_WAYS), .DC_WAYS(DC_WAYS)) model ();

  // clocks

  real core_period = 1.0;

  // 2.006 ns, so that the bus clock edges drift across the core clock cycle by 6 ps a period
  real bus_period = 2.006;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial forever #(bus_period / 2) bus_clk = ~bus_clk;

  longint core_cycles = 0;
  longint bus_cycles = 0;
  always @(posedge core_clk) core_cycles++;
  always @(posedge bus_clk) bus_cycles++;

  // verdict

  function automatic void fail(string text);
    $display("%t: error: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string kind(logic write);
    string name = "read";
    if (write) name = "write";
    return name;
  endfunction

  // program state seen on the bus

  int     io_index = 0;
  int     programs_done = 0;
  bit     program_passed = 0;
  longint program_requests = 0;
  longint requests_at_start = 0;
  longint done_cycle = 0;
  bit     restart_pending = 0;
  bit     after_tohost = 0;
  bit     lenient = 0;

  typedef struct {
    logic [27:0]  base;
    logic         write;
    logic [1:0]   next;
    logic [127:0] data;
  } line_transfer_t;

  line_transfer_t open_lines [$];
  int             write_back_index = 0;

  function automatic void expect_program();
    model.memory = memory.memory;
    model.restart();
    if (!model.run(MODEL_LIMIT)) fail("the reference model did not reach the store to tohost");
    memory.clear_io();
    io_index = 0;
    write_back_index = 0;
    program_passed = 0;
    requests_at_start = memory.requests;
    restart_pending = 0;
    after_tohost = 0;
    lenient = 0;
    open_lines.delete();
  endfunction

  function automatic void compare_memory();
    int mismatches = 0;
    foreach (model.bus_image[word]) begin
      logic [31:0] seen = memory.memory.exists(word) ? memory.memory[word] : 32'h0;
      if (seen !== model.bus_image[word]) begin
        if (mismatches < 8) $display("memory %h: bus %h, model %h", {word, 2'b00}, seen, model.bus_image[word]);
        mismatches++;
      end
    end
    foreach (memory.memory[word]) begin
      if (!model.bus_image.exists(word) && memory.memory[word] !== 32'h0) begin
        if (mismatches < 8) $display("memory %h: bus %h, model never wrote it", {word, 2'b00}, memory.memory[word]);
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%0d words of memory differ from the model after the program", mismatches));
  endfunction

  function automatic void end_of_program();
    if (io_index != model.io_log.size())
      fail($sformatf("tohost store after %0d of %0d I/O accesses", io_index, model.io_log.size()));
    if (write_back_index != model.write_back_log.size())
      fail($sformatf("tohost store after %0d of %0d write-backs", write_back_index, model.write_back_log.size()));
    compare_memory();
    programs_done++;
    program_passed = 1;
    if (program_requests == 0) program_requests = memory.requests - requests_at_start;
    done_cycle = core_cycles;
    after_tohost = 1;
    $display("%t: program %0d passed, %0d instructions in the model", $realtime, programs_done, model.retired);
  endfunction

  function automatic void check_io(logic write, logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
    if (after_tohost) fail($sformatf("I/O %s of %h after the store to tohost", kind(write), address));
    if (io_index >= model.io_log.size())
      fail($sformatf("I/O %s of %h beyond the %0d that the model made", kind(write), address, model.io_log.size()));
    if (write !== model.io_log[io_index].write || address !== model.io_log[io_index].address
        || (write && (strobe !== model.io_log[io_index].strobe || data !== model.io_log[io_index].data)))
      fail($sformatf("I/O access %0d: bus %s %h data %h strobe %b, model %s %h data %h strobe %b", io_index,
                     kind(write), address, data, strobe, kind(model.io_log[io_index].write),
                     model.io_log[io_index].address, model.io_log[io_index].data, model.io_log[io_index].strobe));
    io_index++;
    if (write && address == TOHOST && !restart_pending) end_of_program();
  endfunction

  // write-backs in the order of the model's data cache, those of one FENCE in any order
  function automatic void check_write_back(logic [31:0] address, logic [127:0] data);
    int fence;
    if (restart_pending) return;
    if (write_back_index >= model.write_back_log.size())
      fail($sformatf("write-back of %h that the model's data cache does not make", address));
    fence = model.write_back_log[write_back_index].fence;
    for (int i = write_back_index; i < model.write_back_log.size(); i++) begin
      if (model.write_back_log[i].address == address) begin
        if (i != write_back_index && (fence == 0 || model.write_back_log[i].fence != fence)) break;
        if (model.write_back_log[i].data !== data)
          fail($sformatf("write-back of %h: bus %h, model %h", address, data, model.write_back_log[i].data));
        model.write_back_log[i] = model.write_back_log[write_back_index];
        write_back_index++;
        return;
      end
    end
    fail($sformatf("write-back of %h where the model's data cache writes back %h", address,
                   model.write_back_log[write_back_index].address));
  endfunction

  // line fills and write-backs go as four words in address order; an instruction-cache fill and a data-cache
  // transfer may interleave, so two lines can be open at once
  function automatic void check_line(logic write, logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
    int found = -1;
    if (after_tohost && write) fail($sformatf("write of %h after the store to tohost", address));
    if (write && strobe !== 4'hF) fail($sformatf("write-back of %h with strobe %b", address, strobe));
    foreach (open_lines[i])
      if (open_lines[i].base == address[31:4] && open_lines[i].write == write && open_lines[i].next == address[3:2]) found = i;
    if (found < 0 && address[3:2] != 2'b00) begin
      if (!lenient) fail($sformatf("%s of %h is not the next word of an open line transfer", kind(write), address));
      return;
    end
    if (found < 0) begin
      if (open_lines.size() >= 2) begin
        if (!lenient) fail($sformatf("%s of %h starts a third line transfer while %h and %h are open", kind(write),
                                     address, {open_lines[0].base, 4'h0}, {open_lines[1].base, 4'h0}));
        void'(open_lines.pop_front());
      end
      open_lines.push_back('{base: address[31:4], write: write, next: 2'd0, data: '0});
      found = open_lines.size() - 1;
    end
    open_lines[found].data[32 * address[3:2] +: 32] = data;
    open_lines[found].next++;
    if (address[3:2] == 2'b11) begin
      if (write) check_write_back({address[31:4], 4'h0}, open_lines[found].data);
      open_lines.delete(found);
    end
  endfunction

  // requests are checked half a bus cycle after the memory took them
  always @(negedge bus_clk) begin
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    while (memory.seen.size() > 0) begin
      write = memory.seen[0].write;
      address = memory.seen[0].address;
      data = memory.seen[0].data;
      strobe = memory.seen[0].strobe;
      memory.seen.pop_front();
      if (trace) $display("%t: request %s %h data %h strobe %b", $realtime, kind(write), address, data, strobe);
      // a restarted program starts with the line fill at the reset vector, behind any older requests
      if (restart_pending && !write && address == 32'h0) expect_program();
      if (address[31]) check_io(write, address, data, strobe);
      else check_line(write, address, data, strobe);
    end
  end

  // ports in reset

  int bus_release_edges = 2;
  bit bus_in_reset = 0;
  bit armed = 0;

  always @(negedge bus_rst_n) begin
    bus_in_reset = 1;
    bus_release_edges = 0;
    #0.01;
    if (armed && (bus_req_valid !== 1'b0 || bus_rsp_ready !== 1'b0))
      fail("bus_req_valid or bus_rsp_ready is not low at once when bus_rst_n is asserted");
  end

  always @(posedge bus_clk) begin
    if (armed && bus_in_reset && (bus_req_valid !== 1'b0 || bus_rsp_ready !== 1'b0))
      fail($sformatf("bus_req_valid %b, bus_rsp_ready %b while the bus domain is in reset", bus_req_valid, bus_rsp_ready));
    if (bus_in_reset && bus_rst_n) begin
      bus_release_edges++;
      if (bus_release_edges == 2) bus_in_reset = 0;
    end
  end

  always @(negedge bus_clk) begin
    if (armed && bus_in_reset && (bus_req_valid !== 1'b0 || bus_rsp_ready !== 1'b0))
      fail($sformatf("bus_req_valid %b, bus_rsp_ready %b while the bus domain is in reset", bus_req_valid, bus_rsp_ready));
  end

  // progress watchdog

  longint quiet = 0;
  always @(posedge bus_clk) begin
    quiet = (bus_req_valid && bus_req_ready) || (bus_rsp_valid && bus_rsp_ready) || after_tohost ? 0 : quiet + 1;
    if (armed && quiet > QUIET_LIMIT) fail($sformatf("no bus transfer for %0d bus cycles", quiet));
  end

  // stimulus

  int seed = 1;
  string test = "workload";
  bit trace = 0;

  task automatic bus_cycles_wait(int count);
    repeat (count) @(posedge bus_clk);
  endtask

  task automatic stalls(int ready, int stall, int longest, int latency);
    memory.ready_percent = ready;
    memory.stall_percent = stall;
    memory.stall_longest = longest;
    memory.latency_least = 0;
    memory.latency_most = latency;
  endtask

  task automatic random_stalls();
    stalls($urandom_range(100, 40), $urandom_range(6, 0), $urandom_range(40, 1), $urandom_range(12, 0));
  endtask

  task automatic assert_reset(bit core, bit bus);
    string which = "bus";
    if (core) which = bus ? "core and bus" : "core";
    $display("%t: %s reset asserted after %0d requests of the program", $realtime, which, memory.requests - requests_at_start);
    restart_pending = 1;
    lenient = 1;
    after_tohost = 0;
    if (core) core_rst_n = 0;
    if (bus) bus_rst_n = 0;
  endtask

  task automatic wait_program();
    longint start = core_cycles;
    while (restart_pending || !program_passed) begin
      @(posedge core_clk);
      if (core_cycles - start > 4 * MODEL_LIMIT) fail("the program did not finish");
    end
  endtask

  task automatic wait_restart();
    while (restart_pending) @(posedge bus_clk);
  endtask

  // a reset in mid-traffic of a program that a reset has just restarted
  task automatic interrupt(bit core, bit bus, bit fetch);
    wait_restart();
    wait_traffic(5, 95);
    if (fetch) wait_fetch();
    pulse(core, bus);
  endtask

  // an instruction fill presented: the responses to the rest of it come after a core reset and must be dropped
  task automatic wait_fetch();
    while (!(bus_req_valid && !bus_req_write && bus_req_addr < FETCH_BELOW) && !after_tohost) @(posedge bus_clk);
    #($urandom_range(1900, 0) * 1ps);
  endtask

  // a random point of the program, between the given shares of its requests, where a request is presented
  task automatic wait_traffic(int least_percent, int most_percent);
    longint target = requests_at_start + program_requests * $urandom_range(most_percent, least_percent) / 100;
    while (memory.requests < target && !after_tohost) @(posedge bus_clk);
    while (!bus_req_valid && !after_tohost) @(posedge bus_clk);
    #($urandom_range(1900, 0) * 1ps);
  endtask

  // both domains from power-up
  task automatic power_up(int bus_to_core);
    #0.1;
    core_rst_n = 0;
    bus_rst_n = 0;
    #0.1;
    armed = 1;
    memory.armed = 1;
    restart_pending = 1;
    bus_cycles_wait(6);
    #0.3;
    bus_rst_n = 1;
    bus_cycles_wait(bus_to_core);
    core_rst_n = 1;
  endtask

  task automatic pulse(bit core, bit bus);
    assert_reset(core, bus);
    bus_cycles_wait($urandom_range(12, 4));
    #($urandom_range(1900, 0) * 1ps);
    if (core) core_rst_n = 1;
    if (bus) bus_rst_n = 1;
  endtask

  // the memory takes older requests and gives the responses it holds in the first bus cycle after the core
  // reset ends; the responses to the requests it takes then come late, while the restarted core fills its first
  // line, and must still be dropped
  task automatic core_reset_first_cycle();
    assert_reset(1, 0);
    memory.freeze = 1;
    bus_cycles_wait($urandom_range(10, 4));
    @(negedge bus_clk);
    memory.freeze = 0;
    memory.latency_least = 16;
    memory.latency_most = 24;
    @(posedge bus_clk);
    #0.05;
    core_rst_n = 1;
    report_first_transfer("core");
    bus_cycles_wait(40);
    memory.latency_least = 0;
    memory.latency_most = 0;
  endtask

  // the bus domain leaves reset while the core is held, then the core's first fetch goes out at once
  task automatic bus_then_core_first_cycle();
    assert_reset(1, 1);
    bus_cycles_wait($urandom_range(8, 4));
    bus_rst_n = 1;
    bus_cycles_wait(4);
    #($urandom_range(1900, 0) * 1ps);
    core_rst_n = 1;
    report_first_transfer("core after bus");
  endtask

  task automatic report_first_transfer(string which);
    int count = 0;
    do begin
      @(posedge bus_clk);
      count++;
    end while (!(bus_req_valid && bus_req_ready) && !(bus_rsp_valid && bus_rsp_ready));
    $display("%t: first transfer in bus cycle %0d after the %s reset ends", $realtime, count, which);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    memory.outstanding_limit = OUTSTANDING;
    $readmemh(PROGRAM, memory.memory);
    $readmemh(PROGRAM, model.memory);
    if (memory.memory.size() == 0) fail($sformatf("no program in %s", PROGRAM));
    $display("test %s, seed %0d, core clock %.3f ns, bus clock %.3f ns, %0d registers", test, seed, core_period, bus_period, REGISTERS);

    case (test)
      "workload": begin
        stalls(100, 0, 1, 0);
        power_up(2);
        wait_program();
        $display("FIGURE cycles %0d", done_cycle - core_cycles_at_release);
      end

      "stalls": begin
        random_stalls();
        power_up(1);
        wait_program();
        stalls(40, 8, 40, 16);
        pulse(1, 0);
        wait_program();
      end

      "core_reset": begin
        random_stalls();
        power_up(3);
        wait_program();
        pulse(1, 0);
        interrupt(1, 0, 1);
        interrupt(1, 0, 0);
        interrupt(1, 0, 1);
        wait_program();
      end

      "bus_reset": begin
        random_stalls();
        power_up(3);
        wait_program();
        pulse(0, 1);
        interrupt(0, 1, 1);
        interrupt(0, 1, 0);
        interrupt(0, 1, 1);
        wait_program();
      end

      "mixed_reset": begin
        power_up(0);
        wait_program();
        pulse(1, 1);
        repeat (5) begin
          random_stalls();
          wait_restart();
          wait_traffic(5, 95);
          case ($urandom_range(3, 0))
            0: pulse(1, 1);
            1: begin
              assert_reset(1, 0);
              bus_cycles_wait($urandom_range(6, 1));
              pulse(0, 1);
              bus_cycles_wait($urandom_range(6, 0));
              core_rst_n = 1;
            end
            2: begin
              assert_reset(0, 1);
              bus_cycles_wait($urandom_range(6, 1));
              core_rst_n = 0;
              bus_cycles_wait($urandom_range(6, 1));
              core_rst_n = 1;
              bus_cycles_wait($urandom_range(6, 0));
              bus_rst_n = 1;
            end
            default: pulse(0, 1);
          endcase
        end
        wait_program();
      end

      "first_cycle": begin
        stalls(100, 0, 1, 0);
        power_up(0);
        report_first_transfer("power-up");
        wait_program();
        pulse(1, 0);
        repeat (2) begin
          wait_restart();
          wait_traffic(5, 95);
          wait_fetch();
          core_reset_first_cycle();
        end
        wait_program();
        bus_then_core_first_cycle();
        wait_program();
        pulse(0, 1);
        report_first_transfer("bus");
        wait_restart();
        wait_traffic(5, 95);
        pulse(0, 1);
        report_first_transfer("bus");
        wait_program();
      end

      default: fail($sformatf("unknown test %s", test));
    endcase

    bus_cycles_wait(50);
    $display("%0d programs passed in %0d core cycles", programs_done, core_cycles);
    $display("BENCH PASS");
    $finish;
  end

  // the last release of core_rst_n, for the cycle figure
  longint core_cycles_at_release = 0;
  always @(posedge core_rst_n) core_cycles_at_release = core_cycles;

  initial begin
    longint limit_us = 2000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
  end

endmodule
