`timescale 1ns/1ps

module l2_tb;

  import l2_tb_pkg::*;

`ifdef L2_REDUCED
  localparam int WAYS = 2;
  localparam int MSHRS = 2;
  localparam int TARGETS = 2;
  localparam int WRITE_BUFFERS = 1;
`else
  localparam int WAYS = 4;
  localparam int MSHRS = 8;
  localparam int TARGETS = 2;
  localparam int WRITE_BUFFERS = 2;
`endif

  localparam longint QUIET_LIMIT = 3000;

  logic        slice_clk = 0;
  logic        test_clk = 0;
  logic        slice_rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        req_valid = 0;
  logic        req_ready;
  logic        req_write = 0;
  logic [28:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [3:0]  req_strb = '0;
  logic [3:0]  req_id = '0;
  logic        rsp_valid;
  logic        rsp_ready = 0;
  logic [3:0]  rsp_id;
  logic [31:0] rsp_rdata;
  logic        mem_req_valid;
  logic        mem_req_ready;
  logic        mem_req_write;
  logic [28:0] mem_req_addr;
  logic [2:0]  mem_req_tag;
  logic [31:0] mem_req_wdata;
  logic        mem_rsp_valid;
  logic        mem_rsp_ready;
  logic        mem_rsp_write;
  logic [2:0]  mem_rsp_tag;
  logic [31:0] mem_rsp_rdata;

`ifdef L2_STAND_IN
  l2_slice_model dut (
`else
  l2_slice dut (
`endif
    .slice_clk     (slice_clk),
    .test_clk      (test_clk),
    .slice_rst_n   (slice_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .req_id        (req_id),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_id        (rsp_id),
    .rsp_rdata     (rsp_rdata),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_wdata (mem_req_wdata),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_write (mem_rsp_write),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_rdata (mem_rsp_rdata)
  );

  l2_memory #(.MSHRS(MSHRS), .WRITE_BUFFERS(WRITE_BUFFERS)) memory (
    .clk           (slice_clk),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_wdata (mem_req_wdata),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_write (mem_rsp_write),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_rdata (mem_rsp_rdata)
  );

  l2_model #(.WAYS(WAYS), .MSHRS(MSHRS), .TARGETS(TARGETS), .WRITE_BUFFERS(WRITE_BUFFERS)) model ();

  // clock

  real period = 1.9;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.9;
    forever #(period / 2) slice_clk = ~slice_clk;
  end

  longint cycle = 0;

  // verdict

  string test = "workload";
  int    seed = 1;
  bit    exact = 1;
  bit    trace = 0;
  bit    armed = 0;

  bit failed = 0;

  function automatic void fail(string text);
    if (failed) return;
    failed = 1;
    $display("%t: error: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // a random time within a cycle at least 100 ps from either clock edge, to place a reset edge
  function automatic real edge_offset();
    real half = period / 2;
    real offset = 0.1 + $urandom_range(int'(half * 1000) - 200, 0) / 1000.0;
    return $urandom_range(1, 0) ? offset : offset + half;
  endfunction

  function automatic string kind(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic void check_model();
    if (exact && model.error != "") fail({"reference model: ", model.error});
  endfunction

  // the ports against the model, before each edge

  function automatic void compare_core(string edge_name);
    if (!armed || !exact) return;
    if (req_ready !== model.req_ready)
      fail($sformatf("req_ready %b before the %s edge, model %b", req_ready, edge_name, model.req_ready));
    if (rsp_valid !== model.rsp_valid)
      fail($sformatf("rsp_valid %b before the %s edge, model %b", rsp_valid, edge_name, model.rsp_valid));
    if (model.rsp_valid && (rsp_id !== model.rsp_id || rsp_rdata !== model.rsp_rdata))
      fail($sformatf("response id %h data %h before the %s edge, model id %h data %h", rsp_id, rsp_rdata, edge_name,
                     model.rsp_id, model.rsp_rdata));
  endfunction

  function automatic void compare_memory(string edge_name);
    if (!armed || !exact) return;
    if (mem_rsp_ready !== model.mem_rsp_ready)
      fail($sformatf("mem_rsp_ready %b before the %s edge, model %b", mem_rsp_ready, edge_name, model.mem_rsp_ready));
    if (mem_req_valid !== model.mem_req_valid)
      fail($sformatf("mem_req_valid %b before the %s edge, model %b (model %s %h tag %0d)", mem_req_valid, edge_name,
                     model.mem_req_valid, model.mem_req_write ? "write-back" : "read", model.mem_req_addr,
                     model.mem_req_tag));
    if (model.mem_req_valid && {mem_req_write, mem_req_addr, mem_req_tag, mem_req_wdata}
                               !== {model.mem_req_write, model.mem_req_addr, model.mem_req_tag, model.mem_req_wdata})
      fail($sformatf("memory request %b %h tag %0d data %h before the %s edge, model %b %h tag %0d data %h",
                     mem_req_write, mem_req_addr, mem_req_tag, mem_req_wdata, edge_name, model.mem_req_write,
                     model.mem_req_addr, model.mem_req_tag, model.mem_req_wdata));
  endfunction

  // ports in reset

  bit     core_blocked = 0;
  bit     memory_blocked = 0;
  int     release_edges = 0;
  longint release_cycle = 0;
  longint first_take_cycle = 0;

  function automatic void check_blocked(string edge_name);
    if (!armed) return;
    if (core_blocked && (req_ready !== 1'b0 || rsp_valid !== 1'b0))
      fail($sformatf("req_ready %b, rsp_valid %b before the %s edge while the slice is in reset", req_ready, rsp_valid,
                     edge_name));
    if (memory_blocked && (mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0))
      fail($sformatf("mem_req_valid %b, mem_rsp_ready %b before the %s edge while the slice is in reset",
                     mem_req_valid, mem_rsp_ready, edge_name));
  endfunction

  // requester

  request_t pending [$];
  longint   pending_at [$];
  bit       presenting = 0;
  request_t presented;
  bit       id_busy [16];
  int       gap_percent = 0;
  int       rsp_ready_percent = 100;
  int       rsp_stall_percent = 0;
  int       rsp_stall_longest = 1;
  int       rsp_stall_left = 0;
  bit       hold_responses = 0;
  bit       next_rsp_ready = 1;
  longint   takes = 0;
  longint   answers = 0;

  // architectural state: the memory as the requests, in the order they were taken, leave it

  typedef struct packed {
    longint    serial;
    bit [26:0] line;
    bit        write;
    bit [31:0] expected;
    bit        shown;
  } open_t;

  typedef struct packed {
    longint         serial;
    bit [3:0][31:0] words;
  } version_t;

  typedef struct packed {
    longint lowest;
    longint highest;
  } bounds_t;

  open_t     open_requests [16];
  bit        open_valid [16];
  bit [31:0] architecture [bit [28:0]];
  version_t  history [bit [26:0]][$];
  longint    answered_write [bit [26:0]];
  bounds_t   write_back_bounds [bit [26:0]];
  longint    serial = 0;
  bit        last_shown = 0;
  bit [35:0] last_response;
  longint    first_answer_cycle = 0;
  longint    last_answer_cycle = 0;

  function automatic bit [31:0] read_word(bit [28:0] address);
    return architecture.exists(address) ? architecture[address] : initial_word(address);
  endfunction

  function automatic bit [3:0][31:0] read_line(bit [26:0] line);
    bit [3:0][31:0] words;
    for (int i = 0; i < 4; i++) words[i] = read_word({line, 2'(i)});
    return words;
  endfunction

  function automatic void take(request_t request);
    bit [26:0] line = line_of(request.address);
    bit [31:0] word = read_word(request.address);
    serial++;
    takes++;
    if (open_valid[request.id]) fail($sformatf("identifier %0d taken again before its response", request.id));
    if (request.write) begin
      if (!history.exists(line)) history[line].push_back('{serial: 0, words: read_line(line)});
      word = merge(word, request.data, request.strobe);
      architecture[request.address] = word;
      history[line].push_back('{serial: serial, words: read_line(line)});
    end
    open_requests[request.id] = '{serial: serial, line: line, write: request.write, expected: word, shown: 0};
    open_valid[request.id] = 1;
    if (trace) $display("%t: take %s %h data %h strobe %b id %0d", $realtime, kind(request.write), request.address,
                        request.data, request.strobe, request.id);
  endfunction

  // a response presented: its identifier is open, its word is the architectural one, and no earlier request
  // to the same line is still unanswered
  function automatic void show(bit [3:0] id, bit [31:0] data);
    open_t entry;
    if (!open_valid[id] || open_requests[id].shown) fail($sformatf("response with identifier %0d, which is not open", id));
    entry = open_requests[id];
    if (data !== entry.expected)
      fail($sformatf("response %0d to the %s of line %h: data %h, expected %h", id, kind(entry.write), entry.line,
                     data, entry.expected));
    foreach (open_valid[other])
      if (open_valid[other] && !open_requests[other].shown && open_requests[other].line == entry.line
          && open_requests[other].serial < entry.serial)
        fail($sformatf("response %0d to line %h overtakes the earlier request %0d to the same line", id, entry.line, other));
    open_requests[id].shown = 1;
    if (entry.write && (!answered_write.exists(entry.line) || answered_write[entry.line] < entry.serial))
      answered_write[entry.line] = entry.serial;
    if (first_answer_cycle == 0) first_answer_cycle = cycle;
    last_answer_cycle = cycle;
  endfunction

  function automatic bit any_open();
    foreach (open_valid[id]) if (open_valid[id]) return 1;
    return 0;
  endfunction

  // a read goes to memory only for a line that an unanswered request needs
  function automatic void check_read(bit [26:0] line);
    foreach (open_valid[id])
      if (open_valid[id] && !open_requests[id].shown && open_requests[id].line == line) return;
    fail($sformatf("line read of %h, which no unanswered request needs", line));
  endfunction

  // a write-back carries the line as some request between the last answered write and the first beat left it
  function automatic void check_write_back(bit [26:0] line, bit [3:0][31:0] words);
    bounds_t bounds = write_back_bounds[line];
    if (!history.exists(line)) fail($sformatf("write-back of line %h, which no request has written", line));
    for (int i = history[line].size() - 1; i >= 0; i--) begin
      if (history[line][i].serial > bounds.highest) continue;
      if (history[line][i].words == words) return;
      if (history[line][i].serial <= bounds.lowest) break;
    end
    fail($sformatf("write-back of line %h carries %h, which no request order allows", line, words));
  endfunction

  function automatic void memory_events();
    while (memory.events.size() > 0) begin
      case (memory.events[0].kind)
        EVENT_READ: check_read(memory.events[0].line);
        EVENT_WRITE_BACK_START:
          write_back_bounds[memory.events[0].line] = '{
            lowest: answered_write.exists(memory.events[0].line) ? answered_write[memory.events[0].line] : 0,
            highest: serial};
        default: check_write_back(memory.events[0].line, memory.events[0].words);
      endcase
      void'(memory.events.pop_front());
    end
  endfunction

  function automatic int free_id();
    int choices [$];
    foreach (id_busy[id]) if (!id_busy[id]) choices.push_back(id);
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  // rising edge: checks, transfers, the model, and the values presented after it

  longint quiet = 0;

  always @(posedge slice_clk) begin
    bit request_taken;
    bit response_taken;
    request_taken = req_valid === 1'b1 && req_ready === 1'b1;
    response_taken = rsp_valid === 1'b1 && rsp_ready === 1'b1;
    cycle++;

    check_blocked("rising");
    compare_core("rising");
    compare_memory("rising");

    // release of the reset synchronizer
    if (core_blocked && slice_rst_n) begin
      release_edges++;
      if (release_edges == 2) begin
        core_blocked = 0;
        release_cycle = cycle;
      end
    end

    // responses
    if (armed && rsp_valid === 1'b1) begin
      if (!last_shown) show(rsp_id, rsp_rdata);
      else if ({rsp_id, rsp_rdata} !== last_response) fail("a response changed before it was taken");
      last_shown = !response_taken;
      last_response = {rsp_id, rsp_rdata};
      if (response_taken) begin
        open_valid[rsp_id] = 0;
        id_busy[rsp_id] = 0;
        answers++;
      end
    end else begin
      if (armed && last_shown) fail("rsp_valid fell before the response was taken");
      last_shown = 0;
    end

    // memory
    memory.rise();
    memory_events();

    // requests
    if (armed && request_taken) begin
      if (!presenting) fail("a request was taken while none was presented");
      take(presented);
      presenting = 0;
      if (first_take_cycle == 0) first_take_cycle = cycle;
    end

    model.rise(slice_rst_n, req_valid, '{write: req_write, address: req_addr, data: req_wdata, strobe: req_strb, id: req_id},
               rsp_ready);
    check_model();
    if (trace)
      $display("%t: model %s word %0d entry %0d, %0d requests, %0d responses, req_ready %b", $realtime,
               model.stage_kind.name(), model.stage_word, model.stage_entry, model.requests.size(),
               model.responses.size(), model.req_ready);

    // watchdog
    quiet = request_taken || response_taken || (mem_req_valid && mem_req_ready) || (mem_rsp_valid && mem_rsp_ready)
            || !(presenting || any_open()) ? 0 : quiet + 1;
    if (armed && quiet > QUIET_LIMIT) fail($sformatf("no transfer on any port for %0d cycles", quiet));

    // next request and response ready
    if (background && pending.size() < 2) random_request();
    if (!presenting && pending.size() > 0 && pending_at[0] <= cycle && (core_blocked || $urandom_range(99, 0) >= gap_percent)) begin
      int id;
      id = free_id();
      if (id >= 0) begin
        presented = pending.pop_front();
        void'(pending_at.pop_front());
        presented.id = 4'(id);
        id_busy[id] = 1;
        presenting = 1;
      end
    end
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      next_rsp_ready = 0;
    end else if ($urandom_range(99, 0) < rsp_stall_percent) begin
      rsp_stall_left = $urandom_range(rsp_stall_longest, 1) - 1;
      next_rsp_ready = 0;
    end else next_rsp_ready = $urandom_range(99, 0) < rsp_ready_percent;
    if (hold_responses) next_rsp_ready = 0;
  end

  always @(posedge slice_clk) begin
    #0.1;
    req_valid = presenting;
    if (presenting) begin
      req_write = presented.write;
      req_addr = presented.address;
      req_wdata = presented.data;
      req_strb = presented.strobe;
      req_id = presented.id;
    end else begin
      {req_write, req_addr, req_wdata, req_strb, req_id} = {$urandom(), $urandom(), $urandom()};
    end
    rsp_ready = next_rsp_ready;
  end

  // falling edge

  always @(negedge slice_clk) begin
    check_blocked("falling");
    compare_core("falling");
    compare_memory("falling");
    if (memory_blocked && !core_blocked) memory_blocked = 0;
    model.fall(mem_req_ready, mem_rsp_valid, mem_rsp_write, mem_rsp_tag, mem_rsp_rdata);
    check_model();
  end

  // reset

  task automatic assert_reset();
    int dropped = 0;
    foreach (open_valid[id]) dropped += open_valid[id];
    $display("%t: reset asserted in cycle %0d with %0d requests open, %0d pending", $realtime, cycle, dropped, pending.size());
    slice_rst_n = 0;
    armed = 1;
    model.assert_reset();
    memory.reset_asserted();
    core_blocked = 1;
    memory_blocked = 1;
    release_edges = 0;
    foreach (open_valid[id]) begin
      if (open_valid[id]) id_busy[id] = 0;
      open_valid[id] = 0;
    end
    if (presenting) id_busy[presented.id] = 1;
    last_shown = 0;
    architecture = memory.contents;
    history.delete();
    answered_write.delete();
    write_back_bounds.delete();
    #0.01;
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0)
      fail($sformatf("ports not low 10 ps after slice_rst_n falls: req_ready %b rsp_valid %b mem_req_valid %b mem_rsp_ready %b",
                     req_ready, rsp_valid, mem_req_valid, mem_rsp_ready));
  endtask

  // holds the reset for exactly the given cycles, with a request presented from inside it if one is given; the
  // memory presents responses that the slice must not take, and withdraws them a cycle before the release
  task automatic reset_pulse(int hold, bit [28:0] first = '1);
    realtime start;
    @(posedge slice_clk);
    #(edge_offset());
    assert_reset();
    start = $realtime;
    if (first != '1) read(first);
    memory.junk = 1;
    repeat (hold - 1) @(posedge slice_clk);
    memory.junk = 0;
    memory.next_valid = 0;
    if (first != '1 && !presenting) fail("no request presented during the reset");
    #(start + hold * period - $realtime);
    slice_rst_n = 1;
  endtask

  task automatic release_check();
    first_take_cycle = 0;
    wait (!core_blocked);
    @(negedge slice_clk);
    if (req_ready !== 1'b1) fail("req_ready is not high in the cycle after the reset synchronizer releases");
    @(negedge slice_clk);
    if (mem_rsp_ready !== 1'b1) fail("mem_rsp_ready is not high from the falling edge after the release");
  endtask

  // traffic

  bit background = 0;
  int sets_in_use [$];
  int tags_in_use = 6;
  int write_percent = 40;

  function automatic bit [28:0] at(int set, int tag, int word);
    return {21'(tag), 6'(set), 2'(word)};
  endfunction

  function automatic void send(bit write, bit [28:0] address, bit [31:0] data, bit [3:0] strobe, longint after = 0);
    pending.push_back('{write: write, address: address, data: data, strobe: write ? strobe : 4'h0, id: 4'h0});
    pending_at.push_back(cycle + after);
  endfunction

  function automatic void read(bit [28:0] address, longint after = 0);
    send(0, address, $urandom(), 4'h0, after);
  endfunction

  function automatic void write(bit [28:0] address, bit [3:0] strobe = 4'hF, longint after = 0);
    send(1, address, $urandom(), strobe, after);
  endfunction

  function automatic bit [3:0] random_strobe();
    int choice = $urandom_range(19, 0);
    if (choice == 0) return 4'h0;
    if (choice < 10) return 4'hF;
    return 4'($urandom());
  endfunction

  function automatic void random_request();
    int set = sets_in_use[$urandom_range(sets_in_use.size() - 1, 0)];
    bit [28:0] address = at(set, $urandom_range(tags_in_use - 1, 0) * 37 + 5, $urandom_range(3, 0));
    if ($urandom_range(99, 0) < write_percent) write(address, random_strobe());
    else read(address);
  endfunction

  function automatic void choose_sets(int count);
    sets_in_use.delete();
    repeat (count) sets_in_use.push_back($urandom_range(SETS - 1, 0));
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge slice_clk);
  endtask

  task automatic wait_answered();
    longint start = cycle;
    while (pending.size() > 0 || presenting || any_open()) begin
      @(posedge slice_clk);
      if (cycle - start > 200_000) fail("requests were not answered");
    end
  endtask

  function automatic bit model_busy();
    foreach (model.mshr_state[m]) if (model.mshr_state[m] != MSHR_FREE) return 1;
    foreach (model.buffer_state[b]) if (model.buffer_state[b] != BUFFER_FREE) return 1;
    return 0;
  endfunction

  task automatic wait_settled();
    longint start = cycle;
    wait_answered();
    while ((exact && model_busy()) || !memory.idle()) begin
      @(posedge slice_clk);
      if (cycle - start > 200_000) fail("the slice and the memory did not settle");
    end
  endtask

  task automatic traffic(int count);
    int sent = 0;
    while (sent < count) begin
      if (pending.size() < 4) begin
        random_request();
        sent++;
      end else @(posedge slice_clk);
    end
    wait_answered();
  endtask

  task automatic settings(int response_ready, int response_stall, int memory_ready, int memory_stall, int latency,
                          int gap);
    rsp_ready_percent = response_ready;
    rsp_stall_percent = response_stall;
    rsp_stall_longest = 24;
    memory.ready_percent = memory_ready;
    memory.stall_percent = memory_stall;
    memory.stall_longest = 24;
    memory.latency_least = 0;
    memory.latency_most = latency;
    memory.beat_gap_percent = latency > 0 ? 20 : 0;
    gap_percent = gap;
  endtask

  task automatic power_up();
    #0.1;
    memory.armed = 1;
    reset_pulse($urandom_range(8, 4));
    release_check();
  endtask

  `include "l2_tests.svh"

  // run

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    exact = !$test$plusargs("loose");
    trace = $test$plusargs("trace");
    memory.trace = trace;
    void'($urandom(seed));
    foreach (id_busy[id]) id_busy[id] = 0;
    foreach (open_valid[id]) open_valid[id] = 0;
    $display("test %s, seed %0d, slice clock %.3f ns, %0d ways, %0d MSHRs, %0d targets, %0d write-back buffers", test,
             seed, period, WAYS, MSHRS, TARGETS, WRITE_BUFFERS);
    if (!exact) $display("ports not compared with the model cycle by cycle");
    power_up();
    run_test(test);
    wait_settled();
    cycles(20);
    check_model();
    report_cases();
    $display("%0d requests taken and answered, %0d line reads, %0d write-backs, %0d cycles", takes, memory.reads,
             memory.write_backs, cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    longint limit_us = 2000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
  end

endmodule
