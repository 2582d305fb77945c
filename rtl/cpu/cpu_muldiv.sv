module cpu_muldiv #(
  parameter bit MUL_ITERATIVE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ex_valid,
  input  logic        ex_mul,
  input  logic        ex_div,
  input  logic [2:0]  funct3,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        ex_advance,
  output logic        ex_busy,
  output logic [31:0] ex_result,
  output logic [31:0] mem_result
);

  logic iterative_op;
  logic a_signed;
  logic b_signed;
  logic a_negative;
  logic b_negative;

  assign iterative_op = ex_div || (MUL_ITERATIVE && ex_mul);

  // MULH and DIV/REM treat both operands as signed, MULHSU only the first
  assign a_signed   = ex_div ? !funct3[0] : (funct3[1:0] == 2'b01 || funct3[1:0] == 2'b10);
  assign b_signed   = ex_div ? !funct3[0] : (funct3[1:0] == 2'b01);
  assign a_negative = a_signed && a[31];
  assign b_negative = b_signed && b[31];

  // iterative divide and multiply, one bit a cycle
  logic        busy_q;
  logic        done_q;
  logic [4:0]  count_q;
  logic        start;
  logic        step_clk;
  logic        mode_div_q;
  logic        want_upper_q;
  logic        negate_q;
  logic        negate_rem_q;
  logic [31:0] acc_q;
  logic [31:0] low_q;
  logic [31:0] operand_q;
  logic [32:0] partial;
  logic [32:0] step_sum;

  assign ex_busy = ex_valid && iterative_op && !done_q;
  assign start   = ex_busy && !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      busy_q  <= 1'b1;
      count_q <= '0;
    end else if (busy_q) begin
      count_q <= count_q + 1'b1;
      if (count_q == 5'd31) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end else if (ex_advance) begin
      done_q <= 1'b0;
    end
  end

  clock_gate u_step_clock_gate (
    .clk        (clk),
    .enable     (start || busy_q),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  assign partial  = mode_div_q ? {acc_q, low_q[31]} : {1'b0, acc_q};
  assign step_sum = mode_div_q ? partial - {1'b0, operand_q}
                               : partial + (low_q[0] ? {1'b0, operand_q} : 33'd0);

  always_ff @(posedge step_clk) begin
    if (start) begin
      mode_div_q   <= ex_div;
      want_upper_q <= ex_div ? funct3[1] : funct3 != 3'b000;
      negate_q     <= ex_div ? (a_negative != b_negative) && b != 32'd0 : a_negative != b_negative;
      negate_rem_q <= a_negative;
      acc_q        <= '0;
      low_q        <= a_negative ? -a : a;
      operand_q    <= b_negative ? -b : b;
    end else if (mode_div_q) begin
      if (!step_sum[32]) acc_q <= step_sum[31:0];
      else               acc_q <= partial[31:0];
      low_q <= {low_q[30:0], !step_sum[32]};
    end else begin
      acc_q <= step_sum[32:1];
      low_q <= {step_sum[0], low_q[31:1]};
    end
  end

  // sign correction of the finished result
  logic [63:0] product;
  logic [31:0] quotient;
  logic [31:0] remainder;

  assign product   = negate_q ? -{acc_q, low_q} : {acc_q, low_q};
  assign quotient  = negate_q ? -low_q : low_q;
  assign remainder = negate_rem_q ? -acc_q : acc_q;

  always_comb begin
    if (mode_div_q)        ex_result = want_upper_q ? remainder : quotient;
    else if (want_upper_q) ex_result = product[63:32];
    else                   ex_result = product[31:0];
  end

  // pipelined multiply, partial products in execute and their sum in memory
  if (MUL_ITERATIVE) begin : g_mul_iterative
    assign mem_result = '0;
  end else begin : g_mul_pipelined
    logic               product_clk;
    logic signed [32:0] a_wide;
    logic signed [32:0] b_wide;
    logic signed [49:0] low_product_q;
    logic signed [49:0] high_product_q;
    logic               upper_q;
    logic        [63:0] full_product;

    assign a_wide = {a_negative, a};
    assign b_wide = {b_negative, b};

    clock_gate u_product_clock_gate (
      .clk        (clk),
      .enable     (ex_valid && ex_mul && ex_advance),
      .test_enable(scan_en),
      .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
      low_product_q  <= a_wide * $signed({1'b0, b_wide[15:0]});
      high_product_q <= a_wide * $signed(b_wide[32:16]);
      upper_q        <= funct3 != 3'b000;
    end

    assign full_product = 64'(low_product_q) + (64'(high_product_q) << 16);
    assign mem_result   = upper_q ? full_product[63:32] : full_product[31:0];
  end

endmodule
