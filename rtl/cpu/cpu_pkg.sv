package cpu_pkg;

  typedef enum logic [3:0] {
    ALU_ADD,
    ALU_SUB,
    ALU_SLL,
    ALU_SLT,
    ALU_SLTU,
    ALU_XOR,
    ALU_SRL,
    ALU_SRA,
    ALU_OR,
    ALU_AND
  } alu_op_t;

  typedef enum logic [1:0] {
    A_RS1,
    A_PC,
    A_ZERO
  } a_sel_t;

  typedef struct packed {
    logic        rs1_used;
    logic        rs2_used;
    logic        rd_write;
    alu_op_t     alu_op;
    a_sel_t      a_sel;
    logic        b_imm;
    logic        branch;
    logic        jal;
    logic        jalr;
    logic        load;
    logic        store;
    logic        fence;
    logic        mul;
    logic        div;
    logic [2:0]  funct3;
    logic [31:0] imm;
  } decode_t;

endpackage
