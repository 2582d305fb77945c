module cpu_core #(
`ifdef CPU_REDUCED
  parameter int IC_WAYS       = 1,
  parameter int DC_WAYS       = 1,
  parameter int REG_COUNT     = 8,
  parameter int FIFO_DEPTH    = 4,
  parameter bit MUL_ITERATIVE = 1'b1
`else
  parameter int IC_WAYS       = 4,
`ifdef CPU_THIRD_DC_WAY
  parameter int DC_WAYS       = 3,
`else
  parameter int DC_WAYS       = 2,
`endif
  parameter int REG_COUNT     = 32,
  parameter int FIFO_DEPTH    = 8,
  parameter bit MUL_ITERATIVE = 1'b0
`endif
) (
  input  logic        core_clk,
  input  logic        bus_clk,
  input  logic        test_clk,
  input  logic        core_rst_n,
  input  logic        bus_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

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

  localparam int RB = $clog2(REG_COUNT);

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks
  logic core_clock;
  logic bus_clock;

  clock_mux u_core_clock_mux (
    .clk_func   (core_clk),
    .clk_test   (test_clk),
    .select_test(test_mode),
    .clk_out    (core_clock)
  );

  clock_mux u_bus_clock_mux (
    .clk_func   (bus_clk),
    .clk_test   (test_clk),
    .select_test(test_mode),
    .clk_out    (bus_clock)
  );

  // resets
  logic core_sync_rst_n;
  logic link_rst_n;
  logic bus_sync_rst_n;
  logic rst_n;

  // Both core-domain synchronizers assert at a rising edge of core_clk, since their outputs reach logic that feeds
  // the request bookkeeping and the FIFO state, which a core reset leaves running. The bus-domain synchronizer
  // asserts at once, so that the bus ports are gated from the moment bus_rst_n falls; its output reaches only flops
  // that it resets and the ports.
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_rst_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_link_reset_sync (
    .clk      (core_clock),
    .rst_n_in (bus_rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  reset_sync u_bus_reset_sync (
    .clk      (bus_clock),
    .rst_n_in (bus_rst_n),
    .test_mode(test_mode),
    .rst_n_out(bus_sync_rst_n)
  );

  // a bus reset restarts the core too, because the memory drops the requests in flight
  assign rst_n = core_sync_rst_n && link_rst_n;

  cpu_spare u_spare (
    .clk  (core_clock),
    .rst_n(rst_n)
  );

  // pipeline control
  logic        redirect;
  logic [31:0] redirect_pc;
  logic        load_use;
  logic        id_hold;
  logic        ex_stall;
  logic        ex_hold;
  logic        mem_stall;

  // fetch
  logic        f_valid;
  logic [31:0] f_pc;
  logic [31:0] f_instr;
  logic        ic_req_valid;
  logic [31:2] ic_req_addr;
  logic        ic_req_ready;
  logic        ic_rsp_valid;
  logic [31:0] ic_rsp_data;

  cpu_fetch #(.IC_WAYS(IC_WAYS)) u_fetch (
    .clk        (core_clock),
    .rst_n      (rst_n),
    .redirect   (redirect),
    .redirect_pc(redirect_pc),
    .hold       (id_hold),
    .valid      (f_valid),
    .pc         (f_pc),
    .instr      (f_instr),
    .req_valid  (ic_req_valid),
    .req_addr   (ic_req_addr),
    .req_ready  (ic_req_ready),
    .rsp_valid  (ic_rsp_valid),
    .rsp_data   (ic_rsp_data)
  );

  // decode
  logic        d_valid_q;
  logic [31:0] d_pc_q;
  logic [31:0] d_instr_q;
  cpu_pkg::decode_t d_decoded;
  logic [RB-1:0] d_rs1, d_rs2, d_rd;
  logic [31:0] d_rs1_value, d_rs2_value;

  always_ff @(posedge core_clock) begin
    if (!rst_n)        d_valid_q <= 1'b0;
    else if (redirect) d_valid_q <= 1'b0;
    else if (!id_hold) d_valid_q <= f_valid;
  end

  always_ff @(posedge core_clock) begin
    if (!id_hold) begin
      d_pc_q    <= f_pc;
      d_instr_q <= f_instr;
    end
  end

  cpu_decode u_decode (
    .instr  (d_instr_q),
    .decoded(d_decoded)
  );

  assign d_rs1 = d_instr_q[15 +: RB];
  assign d_rs2 = d_instr_q[20 +: RB];
  assign d_rd  = d_instr_q[7 +: RB];

  // write-back
  logic          w_valid_q;
  logic          w_write_q;
  logic [RB-1:0] w_rd_q;
  logic [31:0]   w_value_q;

  cpu_regfile #(.REG_COUNT(REG_COUNT)) u_regfile (
    .clk        (core_clock),
    .scan_en    (scan_en),
    .read1_index(d_rs1),
    .read2_index(d_rs2),
    .read1_data (d_rs1_value),
    .read2_data (d_rs2_value),
    .write_en   (w_valid_q && w_write_q),
    .write_index(w_rd_q),
    .write_data (w_value_q)
  );

  // execute
  logic          e_valid_q;
  logic [31:0]   e_pc_q;
  /* verilator lint_off UNUSEDSIGNAL */
  cpu_pkg::decode_t e_ctrl_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RB-1:0] e_rs1_q, e_rs2_q, e_rd_q;
  logic [31:0]   e_rs1_value_q, e_rs2_value_q;
  logic [31:0]   e_rs1, e_rs2;
  logic [31:0]   alu_a, alu_b, alu_result;
  logic          branch_taken;
  logic [31:0]   e_result;
  logic [31:0]   md_ex_result;
  logic [31:0]   md_mem_result;
  logic          md_busy;
  logic          e_late;

  // memory stage fields used by forwarding
  logic          m_valid_q;
  logic [RB-1:0] m_rd_q;
  logic          m_write_q;
  logic          m_late_q;
  logic [31:0]   m_result_q;

  assign e_late   = e_ctrl_q.load || (e_ctrl_q.mul && !MUL_ITERATIVE);
  assign load_use = d_valid_q && e_valid_q && e_late && e_ctrl_q.rd_write && e_rd_q != '0 &&
                    ((d_decoded.rs1_used && d_rs1 == e_rd_q) || (d_decoded.rs2_used && d_rs2 == e_rd_q));

  assign ex_stall = md_busy;
  assign ex_hold  = mem_stall || ex_stall;
  assign id_hold  = ex_hold || load_use;

  always_ff @(posedge core_clock) begin
    if (!rst_n)        e_valid_q <= 1'b0;
    else if (!ex_hold) e_valid_q <= d_valid_q && !redirect && !load_use;
  end

  // a held instruction keeps its forwarded operands, since their producers move on
  always_ff @(posedge core_clock) begin
    if (!ex_hold) begin
      e_pc_q        <= d_pc_q;
      e_ctrl_q      <= d_decoded;
      e_rs1_q       <= d_rs1;
      e_rs2_q       <= d_rs2;
      e_rd_q        <= d_rd;
      e_rs1_value_q <= d_rs1_value;
      e_rs2_value_q <= d_rs2_value;
    end else begin
      e_rs1_value_q <= e_rs1;
      e_rs2_value_q <= e_rs2;
    end
  end

  // forwarding
  logic forward_mem;
  logic forward_wb;

  assign forward_mem = m_valid_q && m_write_q && !m_late_q && m_rd_q != '0;
  assign forward_wb  = w_valid_q && w_write_q && w_rd_q != '0;

  always_comb begin
    if (forward_mem && m_rd_q == e_rs1_q)     e_rs1 = m_result_q;
    else if (forward_wb && w_rd_q == e_rs1_q) e_rs1 = w_value_q;
    else                                      e_rs1 = e_rs1_value_q;

    if (forward_mem && m_rd_q == e_rs2_q)     e_rs2 = m_result_q;
    else if (forward_wb && w_rd_q == e_rs2_q) e_rs2 = w_value_q;
    else                                      e_rs2 = e_rs2_value_q;
  end

  always_comb begin
    case (e_ctrl_q.a_sel)
      cpu_pkg::A_PC:    alu_a = e_pc_q;
      cpu_pkg::A_ZERO:  alu_a = '0;
      default: alu_a = e_rs1;
    endcase
  end

  assign alu_b = e_ctrl_q.b_imm ? e_ctrl_q.imm : e_rs2;

  cpu_alu u_alu (
    .op           (e_ctrl_q.alu_op),
    .a            (alu_a),
    .b            (alu_b),
    .branch_funct3(e_ctrl_q.funct3),
    .result       (alu_result),
    .branch_taken (branch_taken)
  );

  cpu_muldiv #(.MUL_ITERATIVE(MUL_ITERATIVE)) u_muldiv (
    .clk       (core_clock),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ex_valid  (e_valid_q),
    .ex_mul    (e_ctrl_q.mul),
    .ex_div    (e_ctrl_q.div),
    .funct3    (e_ctrl_q.funct3),
    .a         (e_rs1),
    .b         (e_rs2),
    .ex_advance(!ex_hold),
    .ex_busy   (md_busy),
    .ex_result (md_ex_result),
    .mem_result(md_mem_result)
  );

  // branches and jumps
  logic [31:0] target;

  assign target      = e_ctrl_q.jalr ? alu_result : e_pc_q + e_ctrl_q.imm;
  assign redirect_pc = target & ~32'd3;
  assign redirect    = e_valid_q && !ex_hold &&
                       (e_ctrl_q.jal || e_ctrl_q.jalr || (e_ctrl_q.branch && branch_taken));

  always_comb begin
    if (e_ctrl_q.jal || e_ctrl_q.jalr)                  e_result = e_pc_q + 32'd4;
    else if (e_ctrl_q.div || (e_ctrl_q.mul && MUL_ITERATIVE)) e_result = md_ex_result;
    else                                                e_result = alu_result;
  end

  // memory
  logic        m_load_q;
  logic        m_store_q;
  logic        m_fence_q;
  logic        m_mul_q;
  logic [2:0]  m_funct3_q;
  logic [31:0] m_store_data_q;
  logic        m_access;
  logic        dc_done;
  logic [31:0] dc_load_data;
  logic [31:0] m_value;

  always_ff @(posedge core_clock) begin
    if (!rst_n)          m_valid_q <= 1'b0;
    else if (!mem_stall) m_valid_q <= e_valid_q && !ex_stall;
  end

  always_ff @(posedge core_clock) begin
    if (!ex_hold) begin
      m_rd_q         <= e_rd_q;
      m_write_q      <= e_ctrl_q.rd_write;
      m_late_q       <= e_late;
      m_load_q       <= e_ctrl_q.load;
      m_store_q      <= e_ctrl_q.store;
      m_fence_q      <= e_ctrl_q.fence;
      m_mul_q        <= e_ctrl_q.mul && !MUL_ITERATIVE;
      m_funct3_q     <= e_ctrl_q.funct3;
      m_result_q     <= e_result;
      m_store_data_q <= e_rs2;
    end
  end

  assign m_access  = m_valid_q && (m_load_q || m_store_q || m_fence_q);
  assign mem_stall = m_access && !dc_done;

  logic        dc_req_valid;
  logic        dc_req_write;
  logic [31:2] dc_req_addr;
  logic [31:0] dc_req_wdata;
  logic [3:0]  dc_req_strb;
  logic        dc_req_ready;
  logic        dc_rsp_valid;
  logic [31:0] dc_rsp_data;
  logic        bus_idle;

  cpu_dcache #(.WAYS(DC_WAYS)) u_dcache (
    .clk           (core_clock),
    .rst_n         (rst_n),
    .ex_addr       (alu_result[9:2]),
    .ex_advance    (!ex_hold),
    .mem_valid     (m_access),
    .mem_load      (m_load_q),
    .mem_store     (m_store_q),
    .mem_fence     (m_fence_q),
    .mem_funct3    (m_funct3_q),
    .mem_addr      (m_result_q),
    .mem_store_data(m_store_data_q),
    .done          (dc_done),
    .load_data     (dc_load_data),
    .req_valid     (dc_req_valid),
    .req_write     (dc_req_write),
    .req_addr      (dc_req_addr),
    .req_wdata     (dc_req_wdata),
    .req_strb      (dc_req_strb),
    .req_ready     (dc_req_ready),
    .rsp_valid     (dc_rsp_valid),
    .rsp_data      (dc_rsp_data),
    .bus_idle      (bus_idle)
  );

  always_comb begin
    if (m_load_q)     m_value = dc_load_data;
    else if (m_mul_q) m_value = md_mem_result;
    else              m_value = m_result_q;
  end

  // write-back
  always_ff @(posedge core_clock) begin
    if (!rst_n) w_valid_q <= 1'b0;
    else        w_valid_q <= m_valid_q && !mem_stall;
  end

  always_ff @(posedge core_clock) begin
    if (!mem_stall) begin
      w_write_q <= m_write_q;
      w_rd_q    <= m_rd_q;
      w_value_q <= m_value;
    end
  end

  // bus interface
  cpu_biu #(.FIFO_DEPTH(FIFO_DEPTH)) u_biu (
    .core_clk     (core_clock),
    .core_rst_n   (rst_n),
    .link_rst_n   (link_rst_n),
    .bus_clk      (bus_clock),
    .bus_rst_n    (bus_sync_rst_n),
    .ic_req_valid (ic_req_valid),
    .ic_req_addr  (ic_req_addr),
    .ic_req_ready (ic_req_ready),
    .ic_rsp_valid (ic_rsp_valid),
    .ic_rsp_data  (ic_rsp_data),
    .dc_req_valid (dc_req_valid),
    .dc_req_write (dc_req_write),
    .dc_req_addr  (dc_req_addr),
    .dc_req_wdata (dc_req_wdata),
    .dc_req_strb  (dc_req_strb),
    .dc_req_ready (dc_req_ready),
    .dc_rsp_valid (dc_rsp_valid),
    .dc_rsp_data  (dc_rsp_data),
    .idle         (bus_idle),
    .bus_req_valid(bus_req_valid),
    .bus_req_ready(bus_req_ready),
    .bus_req_write(bus_req_write),
    .bus_req_addr (bus_req_addr),
    .bus_req_wdata(bus_req_wdata),
    .bus_req_strb (bus_req_strb),
    .bus_rsp_valid(bus_rsp_valid),
    .bus_rsp_ready(bus_rsp_ready),
    .bus_rsp_rdata(bus_rsp_rdata)
  );

endmodule
