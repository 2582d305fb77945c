module cpu_fetch #(
  parameter int IC_WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        redirect,
  input  logic [31:0] redirect_pc,
  input  logic        hold,
  output logic        valid,
  output logic [31:0] pc,
  output logic [31:0] instr,

  output logic        req_valid,
  output logic [31:2] req_addr,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  logic [31:0] pc_q, pc_d;
  logic        read_q;
  logic        hit;
  logic        busy;
  logic        fill_start;
  logic        read_en;

  // read_q says the arrays were read at pc_q in the previous cycle
  assign valid      = read_q && hit;
  assign pc         = pc_q;
  assign fill_start = read_q && !hit && !redirect;
  assign read_en    = !busy && !fill_start;

  always_comb begin
    if (redirect)             pc_d = redirect_pc;
    else if (valid && !hold)  pc_d = pc_q + 32'd4;
    else                      pc_d = pc_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_q   <= '0;
      read_q <= 1'b0;
    end else begin
      pc_q   <= pc_d;
      read_q <= read_en;
    end
  end

  cpu_icache #(.WAYS(IC_WAYS)) u_icache (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_en   (read_en),
    .read_addr (pc_d[9:2]),
    .check_en  (read_q),
    .check_addr(pc_q[30:4]),
    .hit       (hit),
    .instr     (instr),
    .fill_start(fill_start),
    .busy      (busy),
    .req_valid (req_valid),
    .req_addr  (req_addr),
    .req_ready (req_ready),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

endmodule
