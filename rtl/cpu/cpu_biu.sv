module cpu_biu #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        bus_clk,
  input  logic        bus_rst_n,

  input  logic        ic_req_valid,
  input  logic [31:2] ic_req_addr,
  output logic        ic_req_ready,
  output logic        ic_rsp_valid,
  output logic [31:0] ic_rsp_data,

  input  logic        dc_req_valid,
  input  logic        dc_req_write,
  input  logic [31:2] dc_req_addr,
  input  logic [31:0] dc_req_wdata,
  input  logic [3:0]  dc_req_strb,
  output logic        dc_req_ready,
  output logic        dc_rsp_valid,
  output logic [31:0] dc_rsp_data,
  output logic        idle,

  output logic        bus_req_valid,
  input  logic        bus_req_ready,
  output logic        bus_req_write,
  output logic [31:0] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  output logic [3:0]  bus_req_strb,
  input  logic        bus_rsp_valid,
  output logic        bus_rsp_ready,
  input  logic [31:0] bus_rsp_rdata
);

  localparam int MAX_OUTSTANDING = 2 * FIFO_DEPTH;
  localparam int OW = $clog2(MAX_OUTSTANDING);
  localparam int REQ_WIDTH = 1 + 30 + 32 + 4;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_IC    = 2'd1;
  localparam logic [1:0] KIND_DC    = 2'd2;

  logic                 req_full;
  logic                 push;
  logic [REQ_WIDTH-1:0] push_entry;
  logic [1:0]           push_kind;
  logic                 rsp_empty;
  logic [31:0]          rsp_data;
  logic                 pop;
  logic [1:0]           pop_kind;
  logic                 deliver;

  logic [OW:0]   outstanding_q, outstanding_d;
  logic [OW:0]   stale_q;
  logic [OW-1:0] kind_write_q, kind_read_q;
  logic [MAX_OUTSTANDING-1:0][1:0] kind_q;

  // arbitration, data cache first
  logic can_push;

  assign can_push     = core_rst_n && !req_full && outstanding_q < (OW + 1)'(MAX_OUTSTANDING);
  assign dc_req_ready = can_push;
  assign ic_req_ready = can_push && !dc_req_valid;
  assign push         = can_push && (dc_req_valid || ic_req_valid);

  always_comb begin
    if (dc_req_valid) begin
      push_entry = {dc_req_write, dc_req_addr[31:2], dc_req_wdata, dc_req_strb};
      push_kind  = dc_req_write ? KIND_WRITE : KIND_DC;
    end else begin
      push_entry = {1'b0, ic_req_addr[31:2], 32'd0, 4'd0};
      push_kind  = KIND_IC;
    end
  end

  // response routing
  assign pop      = !rsp_empty;
  assign pop_kind = kind_q[kind_read_q];
  assign deliver  = pop && stale_q == '0 && core_rst_n;

  assign ic_rsp_valid = deliver && pop_kind == KIND_IC;
  assign dc_rsp_valid = deliver && pop_kind == KIND_DC;
  assign ic_rsp_data  = rsp_data;
  assign dc_rsp_data  = rsp_data;

  assign outstanding_d = outstanding_q + (OW + 1)'(push) - (OW + 1)'(pop);
  assign idle          = outstanding_q == '0;

  // request bookkeeping survives a core reset, so responses to requests issued before it are dropped
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      outstanding_q <= '0;
      stale_q       <= '0;
      kind_write_q  <= '0;
      kind_read_q   <= '0;
    end else begin
      outstanding_q <= outstanding_d;
      if (!core_rst_n)              stale_q <= outstanding_d;
      else if (pop && stale_q != 0) stale_q <= stale_q - 1'b1;
      if (push) kind_write_q <= kind_write_q + 1'b1;
      if (pop)  kind_read_q  <= kind_read_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) kind_q[kind_write_q] <= push_kind;
  end

  // crossings
  logic                 req_valid_q;
  logic                 req_ready_q;
  logic [REQ_WIDTH-1:0] req_out_q;
  logic                 req_taken;
  logic                 rsp_ready_q;
  logic                 rsp_valid_q;
  logic [31:0]          rsp_sample_q;
  logic                 req_empty;
  logic                 req_pop;
  logic [REQ_WIDTH-1:0] req_entry;
  logic                 rsp_push;
  logic                 rsp_full_next;

  // each FIFO uses one of its two full flags
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 req_full_next;
  logic                 rsp_full;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
    .WIDTH        (REQ_WIDTH),
    .DEPTH        (FIFO_DEPTH),
    .WRITE_FALLING(1'b0),
    .READ_FALLING (1'b1)
  ) u_req_fifo (
    .write_clk  (core_clk),
    .write_rst_n(link_rst_n),
    .push       (push),
    .push_data  (push_entry),
    .full       (req_full),
    .full_next  (req_full_next),
    .read_clk   (bus_clk),
    .read_rst_n (bus_rst_n),
    .pop        (req_pop),
    .pop_data   (req_entry),
    .empty      (req_empty)
  );

  async_fifo #(
    .WIDTH        (32),
    .DEPTH        (FIFO_DEPTH),
    .WRITE_FALLING(1'b1),
    .READ_FALLING (1'b0)
  ) u_rsp_fifo (
    .write_clk  (bus_clk),
    .write_rst_n(bus_rst_n),
    .push       (rsp_push),
    .push_data  (rsp_sample_q),
    .full       (rsp_full),
    .full_next  (rsp_full_next),
    .read_clk   (core_clk),
    .read_rst_n (link_rst_n),
    .pop        (pop),
    .pop_data   (rsp_data),
    .empty      (rsp_empty)
  );

  // bus side on the falling edge, half a cycle after the memory drives its outputs
  assign req_taken = req_valid_q && req_ready_q;
  assign req_pop   = !req_empty && (!req_valid_q || req_taken);
  assign rsp_push  = rsp_ready_q && rsp_valid_q;

  always_ff @(negedge bus_clk) begin
    if (!bus_rst_n) begin
      req_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
      rsp_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      req_ready_q <= bus_req_ready;
      rsp_valid_q <= bus_rsp_valid;
      if (req_pop)        req_valid_q <= 1'b1;
      else if (req_taken) req_valid_q <= 1'b0;
      rsp_ready_q <= !rsp_full_next;
    end
  end

  always_ff @(negedge bus_clk) begin
    if (req_pop) req_out_q <= req_entry;
    rsp_sample_q <= bus_rsp_rdata;
  end

  assign bus_req_valid = req_valid_q && bus_rst_n;
  assign bus_rsp_ready = rsp_ready_q && bus_rst_n;
  assign bus_req_write = req_out_q[REQ_WIDTH-1];
  assign bus_req_addr  = {req_out_q[REQ_WIDTH-2 -: 30], 2'b00};
  assign bus_req_wdata = req_out_q[35:4];
  assign bus_req_strb  = req_out_q[3:0];

endmodule
