module cpu_dcache #(
  parameter int WAYS = 2,
  localparam int WB  = WAYS > 1 ? $clog2(WAYS) : 1,
  localparam int VB  = $clog2(WAYS * 64)
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:2]  ex_addr,
  input  logic        ex_advance,

  input  logic        mem_valid,
  input  logic        mem_load,
  input  logic        mem_store,
  input  logic        mem_fence,
  input  logic [2:0]  mem_funct3,
  input  logic [31:0] mem_addr,
  input  logic [31:0] mem_store_data,
  output logic        done,
  output logic [31:0] load_data,

  output logic        req_valid,
  output logic        req_write,
  output logic [31:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic        bus_idle
);

  typedef enum logic [2:0] {
    IDLE,
    EVICT_READ,
    EVICT_PUSH,
    FILL,
    FLUSH_SCAN,
    FLUSH_TAG,
    DRAIN,
    UNCACHED_WAIT
  } state_t;

  state_t state_q, state_d;

  logic [WAYS*64-1:0]    valid_q;
  logic [WAYS*64-1:0]    dirty_q;
  logic [WAYS-1:0][31:0] data_out;
  logic [WAYS-1:0][20:0] tag_out;

  logic          look_ok_q, look_ok_d;
  logic [5:0]    op_set_q;
  logic [WB-1:0] op_way_q;
  logic [20:0]   evict_tag_q;
  logic [1:0]    evict_word_q;
  logic          evict_then_fill_q;
  logic [2:0]    request_count_q;
  logic [1:0]    response_count_q;
  logic [5:0]    flush_set_q;

  logic [5:0]  mem_set;
  logic [20:0] mem_tag;
  logic        uncached;
  logic        cached_access;
  logic        uncached_access;
  logic        idle;

  assign mem_set         = mem_addr[9:4];
  assign mem_tag         = mem_addr[30:10];
  assign uncached        = mem_addr[31];
  assign idle            = state_q == IDLE;
  assign cached_access   = mem_valid && (mem_load || mem_store) && !uncached;
  assign uncached_access = mem_valid && (mem_load || mem_store) && uncached;

  // lookup
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] flush_dirty;
  logic [WB-1:0]   hit_index;
  logic [WB-1:0]   victim_way;
  logic [WB-1:0]   flush_way;
  logic            hit;
  logic            lookup_hit;
  logic            store_write;
  logic            miss_start;
  logic            reread;
  logic            victim_dirty;

  always_comb begin
    hit_index = '0;
    flush_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      set_valid[w]   = valid_q[w * 64 + int'(mem_set)];
      hit_way[w]     = set_valid[w] && tag_out[w] == mem_tag;
      flush_dirty[w] = dirty_q[w * 64 + int'(flush_set_q)];
      if (hit_way[w])     hit_index = WB'(w);
      if (flush_dirty[w]) flush_way = WB'(w);
    end
  end

  assign hit          = look_ok_q && |hit_way;
  assign lookup_hit   = idle && cached_access && hit;
  assign store_write  = lookup_hit && mem_store;
  assign miss_start   = idle && cached_access && look_ok_q && !hit;
  assign reread       = idle && cached_access && !look_ok_q;
  assign victim_dirty = set_valid[victim_way] && dirty_q[VB'({victim_way, mem_set})];

  // store lanes
  logic [3:0]  store_strb;
  logic [31:0] store_lanes;
  logic [31:0] hit_word;
  logic [31:0] merged;

  assign hit_word = data_out[hit_index];

  always_comb begin
    case (mem_funct3[1:0])
      2'b00: begin
        store_strb  = 4'b0001 << mem_addr[1:0];
        store_lanes = {4{mem_store_data[7:0]}};
      end
      2'b01: begin
        store_strb  = mem_addr[1] ? 4'b1100 : 4'b0011;
        store_lanes = {2{mem_store_data[15:0]}};
      end
      default: begin
        store_strb  = 4'b1111;
        store_lanes = mem_store_data;
      end
    endcase

    for (int i = 0; i < 4; i++) begin
      merged[i*8 +: 8] = store_strb[i] ? store_lanes[i*8 +: 8] : hit_word[i*8 +: 8];
    end
  end

  // load alignment
  logic [31:0] load_word;
  logic [7:0]  byte_shifted;
  logic [15:0] half_shifted;

  assign load_word    = (state_q == UNCACHED_WAIT) ? rsp_data : hit_word;
  assign byte_shifted = 8'(load_word >> {mem_addr[1:0], 3'b000});
  assign half_shifted = 16'(load_word >> {mem_addr[1], 4'b0000});

  always_comb begin
    case (mem_funct3[1:0])
      2'b00:   load_data = {{24{!mem_funct3[2] && byte_shifted[7]}}, byte_shifted};
      2'b01:   load_data = {{16{!mem_funct3[2] && half_shifted[15]}}, half_shifted};
      default: load_data = load_word;
    endcase
  end

  // completion
  always_comb begin
    case (state_q)
      IDLE:          done = lookup_hit || (uncached_access && mem_store && req_ready);
      UNCACHED_WAIT: done = rsp_valid;
      DRAIN:         done = bus_idle;
      default:       done = 1'b0;
    endcase
  end

  // bus requests
  logic fill_write;
  logic fill_last;

  assign fill_write = state_q == FILL && rsp_valid;
  assign fill_last  = fill_write && response_count_q == 2'd3;

  always_comb begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr  = {1'b0, mem_addr[30:4], request_count_q[1:0]};
    req_wdata = store_lanes;
    req_strb  = 4'b0000;
    case (state_q)
      IDLE: begin
        req_valid = uncached_access;
        req_write = mem_store;
        req_addr  = mem_addr[31:2];
        req_strb  = mem_store ? store_strb : 4'b0000;
      end
      EVICT_PUSH: begin
        req_valid = 1'b1;
        req_write = 1'b1;
        req_addr  = {1'b0, evict_tag_q, op_set_q, evict_word_q};
        req_wdata = data_out[op_way_q];
        req_strb  = 4'b1111;
      end
      FILL: begin
        req_valid = !request_count_q[2];
      end
      default: ;
    endcase
  end

  // controller
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (mem_valid && mem_fence)                          state_d = FLUSH_SCAN;
        else if (uncached_access && mem_load && req_ready)   state_d = UNCACHED_WAIT;
        else if (miss_start && victim_dirty)                 state_d = EVICT_READ;
        else if (miss_start)                                 state_d = FILL;
      end
      EVICT_READ: state_d = EVICT_PUSH;
      EVICT_PUSH: begin
        if (req_ready && evict_word_q == 2'd3) begin
          if (evict_then_fill_q) state_d = FILL;
          else                   state_d = FLUSH_SCAN;
        end
      end
      FILL: begin
        if (fill_last) state_d = IDLE;
      end
      FLUSH_SCAN: begin
        if (|flush_dirty)              state_d = FLUSH_TAG;
        else if (flush_set_q == 6'd63) state_d = DRAIN;
      end
      FLUSH_TAG:     state_d = EVICT_READ;
      DRAIN:         if (bus_idle) state_d = IDLE;
      UNCACHED_WAIT: if (rsp_valid) state_d = IDLE;
      default:       state_d = IDLE;
    endcase
  end

  always_comb begin
    if (!idle)                                       look_ok_d = 1'b0;
    else if (cached_access && !(lookup_hit && mem_load)) look_ok_d = reread;
    else                                             look_ok_d = ex_advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      look_ok_q <= 1'b0;
    end else begin
      state_q   <= state_d;
      look_ok_q <= look_ok_d;
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        flush_set_q       <= '0;
        op_set_q          <= mem_set;
        op_way_q          <= victim_way;
        evict_tag_q       <= tag_out[victim_way];
        evict_word_q      <= '0;
        evict_then_fill_q <= 1'b1;
        request_count_q   <= '0;
        response_count_q  <= '0;
      end
      EVICT_PUSH: begin
        if (req_ready) evict_word_q <= evict_word_q + 1'b1;
      end
      FILL: begin
        if (req_valid && req_ready) request_count_q  <= request_count_q + 1'b1;
        if (rsp_valid)              response_count_q <= response_count_q + 1'b1;
      end
      FLUSH_SCAN: begin
        op_set_q          <= flush_set_q;
        op_way_q          <= flush_way;
        evict_word_q      <= '0;
        evict_then_fill_q <= 1'b0;
        if (!(|flush_dirty)) flush_set_q <= flush_set_q + 1'b1;
      end
      FLUSH_TAG: begin
        evict_tag_q <= tag_out[op_way_q];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
    end else begin
      if (store_write) dirty_q[VB'({hit_index, mem_set})] <= 1'b1;
      if (state_q == EVICT_PUSH && req_ready && evict_word_q == 2'd3) dirty_q[VB'({op_way_q, op_set_q})] <= 1'b0;
      if (fill_last) begin
        valid_q[VB'({op_way_q, op_set_q})] <= 1'b1;
        dirty_q[VB'({op_way_q, op_set_q})] <= 1'b0;
      end
    end
  end

  if (WAYS > 1) begin : g_lru
    cpu_lru #(.WAYS(WAYS)) u_lru (
      .clk         (clk),
      .rst_n       (rst_n),
      .victim_set  (mem_set),
      .victim_valid(set_valid),
      .victim_way  (victim_way),
      .touch       (lookup_hit || fill_last),
      .touch_set   (fill_last ? op_set_q : mem_set),
      .touch_way   (fill_last ? op_way_q : hit_index)
    );
  end else begin : g_direct
    assign victim_way = '0;
  end

  // array ports
  logic [7:0] data_addr;
  logic [5:0] tag_addr;
  logic       data_read;
  logic       tag_read;

  always_comb begin
    data_read = 1'b0;
    tag_read  = 1'b0;
    data_addr = ex_addr;
    tag_addr  = ex_addr[9:4];
    case (state_q)
      IDLE: begin
        data_read = !store_write;
        tag_read  = 1'b1;
        if (cached_access && !(lookup_hit && mem_load)) begin
          data_addr = mem_addr[9:2];
          tag_addr  = mem_set;
        end
      end
      EVICT_READ: begin
        data_read = 1'b1;
        data_addr = {op_set_q, 2'd0};
      end
      EVICT_PUSH: begin
        data_read = 1'b1;
        data_addr = {op_set_q, req_ready ? evict_word_q + 2'd1 : evict_word_q};
      end
      FILL: begin
        data_addr = {op_set_q, response_count_q};
        tag_addr  = op_set_q;
      end
      FLUSH_SCAN: begin
        tag_read = 1'b1;
        tag_addr = flush_set_q;
      end
      default: ;
    endcase
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic data_write;
    logic tag_write;

    assign data_write = (store_write && hit_index == WB'(w)) || (fill_write && op_way_q == WB'(w));
    assign tag_write  = fill_last && op_way_q == WB'(w);

    fakeram7_256x32 u_data (
      .clk    (clk),
      .ce_in  (data_read || data_write),
      .we_in  (data_write),
      .addr_in(data_addr),
      .wd_in  (fill_write ? rsp_data : merged),
      .rd_out (data_out[w])
    );

    fakeram7_64x21 u_tag (
      .clk    (clk),
      .ce_in  (tag_read || tag_write),
      .we_in  (tag_write),
      .addr_in(tag_addr),
      .wd_in  (mem_tag),
      .rd_out (tag_out[w])
    );
  end

endmodule
