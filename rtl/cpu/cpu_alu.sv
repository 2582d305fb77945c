module cpu_alu (
  input  cpu_pkg::alu_op_t op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [2:0]  branch_funct3,
  output logic [31:0] result,
  output logic        branch_taken
);

  logic [32:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic        equal;

  assign difference    = {1'b0, a} - {1'b0, b};
  assign less_unsigned = difference[32];
  assign less_signed   = (a[31] != b[31]) ? a[31] : difference[31];
  assign equal         = a == b;

  always_comb begin
    case (op)
      cpu_pkg::ALU_ADD:  result = a + b;
      cpu_pkg::ALU_SUB:  result = difference[31:0];
      cpu_pkg::ALU_SLL:  result = a << b[4:0];
      cpu_pkg::ALU_SLT:  result = {31'd0, less_signed};
      cpu_pkg::ALU_SLTU: result = {31'd0, less_unsigned};
      cpu_pkg::ALU_XOR:  result = a ^ b;
      cpu_pkg::ALU_SRL:  result = a >> b[4:0];
      cpu_pkg::ALU_SRA:  result = $unsigned($signed(a) >>> b[4:0]);
      cpu_pkg::ALU_OR:   result = a | b;
      cpu_pkg::ALU_AND:  result = a & b;
      default:  result = a + b;
    endcase
  end

  always_comb begin
    case (branch_funct3)
      3'b000:  branch_taken = equal;
      3'b001:  branch_taken = !equal;
      3'b100:  branch_taken = less_signed;
      3'b101:  branch_taken = !less_signed;
      3'b110:  branch_taken = less_unsigned;
      default: branch_taken = !less_unsigned;
    endcase
  end

endmodule
