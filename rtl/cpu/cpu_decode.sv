module cpu_decode (
  input  logic [31:0] instr,
  output cpu_pkg::decode_t decoded
);

  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;
  cpu_pkg::alu_op_t arith_op;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'd0};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  // funct3 to operation, shared by register and immediate forms
  always_comb begin
    case (funct3)
      3'b000:  arith_op = cpu_pkg::ALU_ADD;
      3'b001:  arith_op = cpu_pkg::ALU_SLL;
      3'b010:  arith_op = cpu_pkg::ALU_SLT;
      3'b011:  arith_op = cpu_pkg::ALU_SLTU;
      3'b100:  arith_op = cpu_pkg::ALU_XOR;
      3'b101:  begin
        if (funct7[5]) arith_op = cpu_pkg::ALU_SRA;
        else           arith_op = cpu_pkg::ALU_SRL;
      end
      3'b110:  arith_op = cpu_pkg::ALU_OR;
      default: arith_op = cpu_pkg::ALU_AND;
    endcase
  end

  always_comb begin
    decoded        = '0;
    decoded.alu_op = cpu_pkg::ALU_ADD;
    decoded.a_sel  = cpu_pkg::A_RS1;
    decoded.funct3 = funct3;

    if (instr[1:0] == 2'b11) begin
      case (opcode)
        OP_LUI: begin
          decoded.rd_write = 1'b1;
          decoded.a_sel    = cpu_pkg::A_ZERO;
          decoded.b_imm    = 1'b1;
          decoded.imm      = imm_u;
        end

        OP_AUIPC: begin
          decoded.rd_write = 1'b1;
          decoded.a_sel    = cpu_pkg::A_PC;
          decoded.b_imm    = 1'b1;
          decoded.imm      = imm_u;
        end

        OP_JAL: begin
          decoded.rd_write = 1'b1;
          decoded.jal      = 1'b1;
          decoded.imm      = imm_j;
        end

        OP_JALR: begin
          if (funct3 == 3'b000) begin
            decoded.rs1_used = 1'b1;
            decoded.rd_write = 1'b1;
            decoded.jalr     = 1'b1;
            decoded.b_imm    = 1'b1;
            decoded.imm      = imm_i;
          end
        end

        OP_BRANCH: begin
          if (funct3[2:1] != 2'b01) begin
            decoded.rs1_used = 1'b1;
            decoded.rs2_used = 1'b1;
            decoded.branch   = 1'b1;
            decoded.imm      = imm_b;
          end
        end

        OP_LOAD: begin
          if (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010 ||
              funct3 == 3'b100 || funct3 == 3'b101) begin
            decoded.rs1_used = 1'b1;
            decoded.rd_write = 1'b1;
            decoded.load     = 1'b1;
            decoded.b_imm    = 1'b1;
            decoded.imm      = imm_i;
          end
        end

        OP_STORE: begin
          if (funct3[2] == 1'b0 && funct3[1:0] != 2'b11) begin
            decoded.rs1_used = 1'b1;
            decoded.rs2_used = 1'b1;
            decoded.store    = 1'b1;
            decoded.b_imm    = 1'b1;
            decoded.imm      = imm_s;
          end
        end

        OP_IMM: begin
          if ((funct3 != 3'b001 && funct3 != 3'b101) ||
              (funct3 == 3'b001 && funct7 == 7'b0000000) ||
              (funct3 == 3'b101 && (funct7 == 7'b0000000 || funct7 == 7'b0100000))) begin
            decoded.rs1_used = 1'b1;
            decoded.rd_write = 1'b1;
            decoded.alu_op   = arith_op;
            decoded.b_imm    = 1'b1;
            decoded.imm      = imm_i;
          end
        end

        OP_REG: begin
          if (funct7 == 7'b0000001) begin
            decoded.rs1_used = 1'b1;
            decoded.rs2_used = 1'b1;
            decoded.rd_write = 1'b1;
            decoded.mul      = !funct3[2];
            decoded.div      = funct3[2];
          end else if (funct7 == 7'b0000000 ||
                       (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101))) begin
            decoded.rs1_used = 1'b1;
            decoded.rs2_used = 1'b1;
            decoded.rd_write = 1'b1;
            decoded.alu_op   = arith_op;
            if (funct3 == 3'b000 && funct7[5]) decoded.alu_op = cpu_pkg::ALU_SUB;
          end
        end

        OP_FENCE: begin
          decoded.fence = funct3 == 3'b000;
        end

        default: ;
      endcase
    end
  end

endmodule
