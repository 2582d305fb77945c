module cpu_icache #(
  parameter int WAYS = 4,
  localparam int WB  = WAYS > 1 ? $clog2(WAYS) : 1,
  localparam int VB  = $clog2(WAYS * 64)
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_en,
  input  logic [9:2]  read_addr,
  input  logic        check_en,
  input  logic [30:4] check_addr,
  output logic        hit,
  output logic [31:0] instr,
  input  logic        fill_start,
  output logic        busy,

  output logic        req_valid,
  output logic [31:2] req_addr,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  logic [WAYS*64-1:0]    valid_q;
  logic [WAYS-1:0][31:0] data_out;
  logic [WAYS-1:0][20:0] tag_out;
  logic [WAYS-1:0]       hit_way;
  logic [WB-1:0]         hit_index;
  logic [WAYS-1:0]       set_valid;
  logic [WB-1:0]         victim_way;
  logic [5:0]            check_set;

  logic           filling_q;
  logic [26:0]    fill_line_q;
  logic [WB-1:0]  fill_way_q;
  logic [2:0]     request_count_q;
  logic [1:0]     response_count_q;
  logic           fill_last;
  logic           read_issue;

  assign check_set = check_addr[9:4];

  // lookup
  always_comb begin
    hit_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      set_valid[w] = valid_q[w * 64 + int'(check_set)];
      hit_way[w]   = set_valid[w] && tag_out[w] == check_addr[30:10];
      if (hit_way[w]) hit_index = WB'(w);
    end
  end

  assign hit   = check_en && |hit_way;
  assign instr = data_out[hit_index];
  assign busy  = filling_q;

  // line fill
  assign read_issue = read_en && !filling_q;
  assign fill_last  = filling_q && rsp_valid && response_count_q == 2'd3;
  assign req_valid  = filling_q && !request_count_q[2];
  assign req_addr   = {1'b0, fill_line_q, request_count_q[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling_q <= 1'b0;
    end else if (fill_start && !filling_q) begin
      filling_q <= 1'b1;
    end else if (fill_last) begin
      filling_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start && !filling_q) begin
      fill_line_q      <= check_addr[30:4];
      fill_way_q       <= victim_way;
      request_count_q  <= '0;
      response_count_q <= '0;
    end else begin
      if (req_valid && req_ready) request_count_q  <= request_count_q + 1'b1;
      if (filling_q && rsp_valid) response_count_q <= response_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (fill_last) begin
      valid_q[VB'({fill_way_q, fill_line_q[5:0]})] <= 1'b1;
    end
  end

  if (WAYS > 1) begin : g_lru
    cpu_lru #(.WAYS(WAYS)) u_lru (
      .clk         (clk),
      .rst_n       (rst_n),
      .victim_set  (check_set),
      .victim_valid(set_valid),
      .victim_way  (victim_way),
      .touch       (hit || fill_last),
      .touch_set   (fill_last ? fill_line_q[5:0] : check_set),
      .touch_way   (fill_last ? fill_way_q : hit_index)
    );
  end else begin : g_direct
    assign victim_way = '0;
  end

  // arrays
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic data_write;

    assign data_write = filling_q && rsp_valid && fill_way_q == WB'(w);

    fakeram7_256x32 u_data (
      .clk    (clk),
      .ce_in  (read_issue || data_write),
      .we_in  (data_write),
      .addr_in(filling_q ? {fill_line_q[5:0], response_count_q} : read_addr[9:2]),
      .wd_in  (rsp_data),
      .rd_out (data_out[w])
    );

    fakeram7_64x21 u_tag (
      .clk    (clk),
      .ce_in  (read_issue || (data_write && fill_last)),
      .we_in  (data_write && fill_last),
      .addr_in(filling_q ? fill_line_q[5:0] : read_addr[9:4]),
      .wd_in  (fill_line_q[26:6]),
      .rd_out (tag_out[w])
    );
  end

endmodule
