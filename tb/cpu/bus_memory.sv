module bus_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [31:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_rdata
);

  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } access_t;

  typedef struct {
    logic [31:0] data;
    longint      due;
  } response_t;

  logic [31:0] memory [bit [29:0]];
  logic [31:0] io_memory [bit [29:0]];
  access_t     seen [$];
  response_t   responses [$];

  // stall settings, changed by the bench between phases
  int  ready_percent = 100;
  int  stall_percent = 0;
  int  stall_longest = 1;
  int  latency_least = 0;
  int  latency_most = 0;
  int  outstanding_limit = 16;
  bit  armed = 0;
  bit  freeze = 0;

  longint cycle = 0;
  longint requests = 0;
  int     stall_left = 0;

  access_t held;
  bit      holding = 0;

  function automatic logic [31:0] io_default(logic [31:0] address);
    return {address[15:2], 2'b10, ~address[15:2], 2'b01};
  endfunction

  function automatic logic [31:0] mask_of(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void fail(string text);
    $display("%t: bus protocol error: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void clear_io();
    io_memory.delete();
  endfunction

  function automatic logic [31:0] accept(logic write, logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask = mask_of(strobe);
    logic [31:0] old;
    requests++;
    if (address[1:0] != 2'b00) fail($sformatf("request address %h is not word aligned", address));
    if (!write && strobe != 4'h0) fail($sformatf("read of %h with strobe %b", address, strobe));
    seen.push_back('{write: write, address: address, data: write ? data & mask : 32'h0, strobe: write ? strobe : 4'h0});
    if (address[31]) begin
      old = io_memory.exists(address[31:2]) ? io_memory[address[31:2]] : io_default(address);
      if (write) io_memory[address[31:2]] = (old & ~mask) | (data & mask);
      return old;
    end
    old = memory.exists(address[31:2]) ? memory[address[31:2]] : 32'h0;
    if (write) memory[address[31:2]] = (old & ~mask) | (data & mask);
    return old;
  endfunction

  initial begin
    req_ready = 1;
    rsp_valid = 0;
    rsp_rdata = '0;
  end

  always @(posedge clk) begin
    logic [31:0] data;
    cycle++;
    if (!rst_n || !armed) begin
      // the memory belongs to the bus domain: a bus reset drops every response not yet given
      responses.delete();
      holding <= 0;
      rsp_valid <= 0;
      rsp_rdata <= $urandom;
      req_ready <= 1;
      stall_left <= 0;
    end else begin
      if (holding && !(req_valid && held == {req_write, req_addr, req_wdata, req_strb}))
        fail($sformatf("request for %h changed or was withdrawn before it was taken", held.address));
      if (req_valid && req_ready) begin
        data = accept(req_write, req_addr, req_wdata, req_strb);
        responses.push_back('{data: req_write ? $urandom : data, due: cycle + 1 + $urandom_range(latency_most, latency_least)});
      end
      holding <= req_valid && !req_ready;
      held <= {req_write, req_addr, req_wdata, req_strb};

      if (rsp_valid && rsp_ready) begin
        responses.pop_front();
      end
      if (responses.size() > outstanding_limit)
        fail($sformatf("%0d requests outstanding, more than the core may issue", responses.size()));

      if (freeze) begin
        req_ready <= 0;
      end else if (stall_left > 0) begin
        req_ready <= 0;
        stall_left <= stall_left - 1;
      end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        req_ready <= 0;
        stall_left <= $urandom_range(stall_longest, 1) - 1;
      end else begin
        req_ready <= $urandom_range(99) < ready_percent;
      end

      // a response once presented stays until it is taken, even while frozen
      if (rsp_valid && !rsp_ready) begin
        rsp_valid <= 1;
      end else if (!freeze && responses.size() > 0 && responses[0].due <= cycle + 1) begin
        rsp_valid <= 1;
        rsp_rdata <= responses[0].data;
      end else begin
        rsp_valid <= 0;
        rsp_rdata <= $urandom;
      end
    end
  end

endmodule
