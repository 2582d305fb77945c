module cpu_model #(
  parameter int REGISTERS = 32,
  parameter int IC_WAYS = 4,
  parameter int DC_WAYS = 2
);

  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } io_access_t;

  typedef struct packed {
    logic [31:0]  address;
    logic [127:0] data;
    int           fence;
  } write_back_t;

  localparam logic [31:0] TOHOST = 32'h8000_0000;
  localparam int          SETS = 64;

  // memory as the program sees it, and as the bus memory holds it behind the data cache
  logic [31:0] memory [bit [29:0]];
  logic [31:0] bus_image [bit [29:0]];
  logic [31:0] io_memory [bit [29:0]];
  io_access_t  io_log [$];
  write_back_t write_back_log [$];
  int          fences;

  // cache state: the line address (bits 31:4) of each way, valid and dirty bits and ages
  logic [27:0]  dc_line [DC_WAYS][SETS];
  bit           dc_valid [DC_WAYS][SETS];
  bit           dc_dirty [DC_WAYS][SETS];
  int           dc_age [DC_WAYS][SETS];
  logic [27:0]  ic_line [IC_WAYS][SETS];
  bit           ic_valid [IC_WAYS][SETS];
  int           ic_age [IC_WAYS][SETS];
  logic [127:0] ic_data [IC_WAYS][SETS];
  logic [31:0] registers [REGISTERS];
  logic [31:0] pc;
  longint      retired;
  bit          finished;

  // unwritten I/O words read as a pattern of their own address
  function automatic logic [31:0] io_default(logic [31:0] address);
    return {address[15:2], 2'b10, ~address[15:2], 2'b01};
  endfunction

  // a program restarted from reset with the bus memory as it stands, caches empty and I/O space fresh
  function automatic void restart();
    bus_image = memory;
    io_memory.delete();
    io_log.delete();
    write_back_log.delete();
    fences = 0;
    for (int i = 0; i < REGISTERS; i++) registers[i] = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < DC_WAYS; w++) begin
        dc_valid[w][s] = 0;
        dc_dirty[w][s] = 0;
        dc_age[w][s] = w;
      end
      for (int w = 0; w < IC_WAYS; w++) begin
        ic_valid[w][s] = 0;
        ic_age[w][s] = w;
      end
    end
    pc = '0;
    retired = 0;
    finished = 0;
  endfunction

  function automatic logic [31:0] read_word(logic [31:0] address);
    return memory.exists(address[31:2]) ? memory[address[31:2]] : 32'h0;
  endfunction

  function automatic logic [31:0] read_register(logic [4:0] number);
    int index = int'(number) % REGISTERS;
    return index == 0 ? 32'h0 : registers[index];
  endfunction

  function automatic void write_register(logic [4:0] number, logic [31:0] value);
    int index = int'(number) % REGISTERS;
    if (index != 0) registers[index] = value;
  endfunction

  // least-recently-used replacement: the lowest invalid way, else the oldest

  function automatic int victim(bit valid [], int age []);
    for (int w = 0; w < valid.size(); w++) if (!valid[w]) return w;
    for (int w = 0; w < age.size(); w++) if (age[w] == age.size() - 1) return w;
    return 0;
  endfunction

  function automatic void dc_touch(int set, int way);
    for (int w = 0; w < DC_WAYS; w++) if (dc_age[w][set] < dc_age[way][set]) dc_age[w][set]++;
    dc_age[way][set] = 0;
  endfunction

  function automatic void ic_touch(int set, int way);
    for (int w = 0; w < IC_WAYS; w++) if (ic_age[w][set] < ic_age[way][set]) ic_age[w][set]++;
    ic_age[way][set] = 0;
  endfunction

  function automatic void write_back(int set, int way, int fence);
    logic [127:0] data;
    logic [29:0]  word;
    for (int i = 0; i < 4; i++) begin
      word = {dc_line[way][set], 2'(i)};
      data[32 * i +: 32] = memory.exists(word) ? memory[word] : 32'h0;
      bus_image[word] = data[32 * i +: 32];
    end
    write_back_log.push_back('{address: {dc_line[way][set], 4'h0}, data: data, fence: fence});
    dc_dirty[way][set] = 0;
  endfunction

  // the data-cache line of a cacheable access, filled if it misses
  function automatic void dc_access(logic [31:0] address, bit store);
    int set = int'(address[9:4]);
    int way = -1;
    bit valid [] = new[DC_WAYS];
    int age [] = new[DC_WAYS];
    for (int w = 0; w < DC_WAYS; w++) begin
      if (dc_valid[w][set] && dc_line[w][set] == address[31:4]) way = w;
      valid[w] = dc_valid[w][set];
      age[w] = dc_age[w][set];
    end
    if (way < 0) begin
      way = victim(valid, age);
      if (dc_valid[way][set] && dc_dirty[way][set]) write_back(set, way, 0);
      dc_line[way][set] = address[31:4];
      dc_valid[way][set] = 1;
      dc_dirty[way][set] = 0;
    end
    dc_touch(set, way);
    if (store) dc_dirty[way][set] = 1;
  endfunction

  function automatic void fence();
    fences++;
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < DC_WAYS; w++)
        if (dc_valid[w][s] && dc_dirty[w][s]) write_back(s, w, fences);
  endfunction

  // an instruction through the instruction cache, which holds the bus memory of its last fill
  function automatic logic [31:0] fetch(logic [31:0] address);
    int set = int'(address[9:4]);
    int way = -1;
    bit valid [] = new[IC_WAYS];
    int age [] = new[IC_WAYS];
    logic [29:0] word;
    for (int w = 0; w < IC_WAYS; w++) begin
      if (ic_valid[w][set] && ic_line[w][set] == {1'b0, address[30:4]}) way = w;
      valid[w] = ic_valid[w][set];
      age[w] = ic_age[w][set];
    end
    if (way < 0) begin
      way = victim(valid, age);
      ic_line[way][set] = {1'b0, address[30:4]};
      ic_valid[way][set] = 1;
      for (int i = 0; i < 4; i++) begin
        word = {1'b0, address[30:4], 2'(i)};
        ic_data[way][set][32 * i +: 32] = bus_image.exists(word) ? bus_image[word] : 32'h0;
      end
    end
    ic_touch(set, way);
    return ic_data[way][set][32 * address[3:2] +: 32];
  endfunction

  // data access

  function automatic logic [31:0] load(logic [31:0] address);
    logic [31:0] word = {address[31:2], 2'b00};
    if (address[31]) begin
      io_log.push_back('{write: 1'b0, address: word, data: 32'h0, strobe: 4'h0});
      return io_memory.exists(word[31:2]) ? io_memory[word[31:2]] : io_default(word);
    end
    dc_access(word, 0);
    return read_word(word);
  endfunction

  function automatic void store(logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] word = {address[31:2], 2'b00};
    logic [31:0] old;
    logic [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address[31]) begin
      io_log.push_back('{write: 1'b1, address: word, data: data & mask, strobe: strobe});
      old = io_memory.exists(word[31:2]) ? io_memory[word[31:2]] : io_default(word);
      io_memory[word[31:2]] = (old & ~mask) | (data & mask);
      if (word == TOHOST) finished = 1;
    end else begin
      dc_access(word, 1);
      old = read_word(word);
      memory[word[31:2]] = (old & ~mask) | (data & mask);
    end
  endfunction

  // multiply and divide

  function automatic logic [31:0] muldiv(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
    logic signed [63:0] signed_a = {{32{a[31]}}, a};
    logic signed [63:0] signed_b = {{32{b[31]}}, b};
    logic signed [63:0] unsigned_b = {32'h0, b};
    logic [63:0] wide_a = {32'h0, a};
    logic [63:0] wide_b = {32'h0, b};
    logic [63:0] product;
    case (funct3)
      3'd0, 3'd1: product = signed_a * signed_b;
      3'd2: product = signed_a * unsigned_b;
      3'd3: product = wide_a * wide_b;
      3'd4: begin
        if (b == 0) return 32'hFFFF_FFFF;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return a;
        product = signed_a / signed_b;
      end
      3'd5: return b == 0 ? 32'hFFFF_FFFF : a / b;
      3'd6: begin
        if (b == 0) return a;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return 32'h0;
        product = signed_a % signed_b;
      end
      default: return b == 0 ? a : a % b;
    endcase
    return funct3 == 3'd1 || funct3 == 3'd2 || funct3 == 3'd3 ? product[63:32] : product[31:0];
  endfunction

  // one instruction

  function automatic void step();
    logic [31:0] instruction = fetch(pc);
    logic [6:0]  opcode = instruction[6:0];
    logic [4:0]  rd = instruction[11:7];
    logic [2:0]  funct3 = instruction[14:12];
    logic [4:0]  rs1 = instruction[19:15];
    logic [4:0]  rs2 = instruction[24:20];
    logic [6:0]  funct7 = instruction[31:25];
    logic [31:0] a = read_register(rs1);
    logic [31:0] b = read_register(rs2);
    logic [31:0] imm_i = {{20{instruction[31]}}, instruction[31:20]};
    logic [31:0] imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    logic [31:0] imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    logic [31:0] imm_u = {instruction[31:12], 12'h0};
    logic [31:0] imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
    logic [31:0] next = pc + 4;
    logic [31:0] address, value;
    logic        taken;

    retired++;
    case (opcode)
      7'b0110111: write_register(rd, imm_u);
      7'b0010111: write_register(rd, pc + imm_u);
      7'b1101111: begin
        write_register(rd, pc + 4);
        next = (pc + imm_j) & ~32'h3;
      end
      7'b1100111: if (funct3 == 3'd0) begin
        write_register(rd, pc + 4);
        next = (a + imm_i) & ~32'h3;
      end
      7'b1100011: begin
        case (funct3)
          3'd0: taken = a == b;
          3'd1: taken = a != b;
          3'd4: taken = $signed(a) < $signed(b);
          3'd5: taken = $signed(a) >= $signed(b);
          3'd6: taken = a < b;
          3'd7: taken = a >= b;
          default: taken = 0;
        endcase
        if (taken) next = (pc + imm_b) & ~32'h3;
      end
      7'b0000011: begin
        address = a + imm_i;
        case (funct3)
          3'd0: begin value = load(address) >> (8 * address[1:0]); write_register(rd, {{24{value[7]}}, value[7:0]}); end
          3'd1: begin value = load(address) >> (16 * address[1]); write_register(rd, {{16{value[15]}}, value[15:0]}); end
          3'd2: write_register(rd, load(address));
          3'd4: begin value = load(address) >> (8 * address[1:0]); write_register(rd, {24'h0, value[7:0]}); end
          3'd5: begin value = load(address) >> (16 * address[1]); write_register(rd, {16'h0, value[15:0]}); end
          default: ;
        endcase
      end
      7'b0100011: begin
        address = a + imm_s;
        case (funct3)
          3'd0: store(address, {4{b[7:0]}}, 4'b0001 << address[1:0]);
          3'd1: store(address, {2{b[15:0]}}, address[1] ? 4'b1100 : 4'b0011);
          3'd2: store(address, b, 4'b1111);
          default: ;
        endcase
      end
      7'b0010011: begin
        case (funct3)
          3'd0: write_register(rd, a + imm_i);
          3'd2: write_register(rd, {31'h0, $signed(a) < $signed(imm_i)});
          3'd3: write_register(rd, {31'h0, a < imm_i});
          3'd4: write_register(rd, a ^ imm_i);
          3'd6: write_register(rd, a | imm_i);
          3'd7: write_register(rd, a & imm_i);
          3'd1: if (funct7 == 7'h00) write_register(rd, a << rs2);
          default: begin
            if (funct7 == 7'h00) write_register(rd, a >> rs2);
            else if (funct7 == 7'h20) write_register(rd, 32'($signed(a) >>> rs2));
          end
        endcase
      end
      7'b0001111: if (funct3 == 3'd0) fence();
      7'b0110011: begin
        if (funct7 == 7'h01) write_register(rd, muldiv(funct3, a, b));
        else if (funct7 == 7'h00) begin
          case (funct3)
            3'd0: write_register(rd, a + b);
            3'd1: write_register(rd, a << b[4:0]);
            3'd2: write_register(rd, {31'h0, $signed(a) < $signed(b)});
            3'd3: write_register(rd, {31'h0, a < b});
            3'd4: write_register(rd, a ^ b);
            3'd5: write_register(rd, a >> b[4:0]);
            3'd6: write_register(rd, a | b);
            default: write_register(rd, a & b);
          endcase
        end else if (funct7 == 7'h20) begin
          if (funct3 == 3'd0) write_register(rd, a - b);
          else if (funct3 == 3'd5) write_register(rd, 32'($signed(a) >>> b[4:0]));
        end
      end
      default: ;
    endcase
    pc = next;
  endfunction

  // run to the store at tohost, or give up after limit instructions
  function automatic bit run(longint limit);
    while (!finished && retired < limit) step();
    return finished;
  endfunction

endmodule
