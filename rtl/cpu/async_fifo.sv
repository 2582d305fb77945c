module async_fifo #(
  parameter int WIDTH         = 32,
  parameter int DEPTH         = 8,
  parameter bit WRITE_FALLING = 1'b0,
  parameter bit READ_FALLING  = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             full_next,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage_q [DEPTH];

  logic [AW:0] write_bin_q, write_gray_q, write_bin_d, write_gray_d;
  logic [AW:0] read_bin_q, read_gray_q, read_bin_d, read_gray_d;
  logic [AW:0] read_gray_sync, write_gray_sync;
  logic        write_en;
  logic        read_en;

  // write side
  assign write_en     = push && !full;
  assign write_bin_d  = write_bin_q + {{AW{1'b0}}, write_en};
  assign write_gray_d = write_bin_d ^ (write_bin_d >> 1);
  assign full         = write_gray_q == {~read_gray_sync[AW:AW-1], read_gray_sync[AW-2:0]};
  assign full_next    = write_gray_d == {~read_gray_sync[AW:AW-1], read_gray_sync[AW-2:0]};

  sync2 #(.WIDTH(AW + 1)) u_sync_rptr (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .async_in(read_gray_q),
    .sync_out(read_gray_sync)
  );

  if (WRITE_FALLING) begin : g_write_fall
    always_ff @(negedge write_clk) begin
      if (!write_rst_n) begin
        write_bin_q  <= '0;
        write_gray_q <= '0;
      end else begin
        write_bin_q  <= write_bin_d;
        write_gray_q <= write_gray_d;
      end
    end

    always_ff @(negedge write_clk) begin
      if (write_en) storage_q[write_bin_q[AW-1:0]] <= push_data;
    end
  end else begin : g_write_rise
    always_ff @(posedge write_clk) begin
      if (!write_rst_n) begin
        write_bin_q  <= '0;
        write_gray_q <= '0;
      end else begin
        write_bin_q  <= write_bin_d;
        write_gray_q <= write_gray_d;
      end
    end

    always_ff @(posedge write_clk) begin
      if (write_en) storage_q[write_bin_q[AW-1:0]] <= push_data;
    end
  end

  // read side
  assign read_en     = pop && !empty;
  assign read_bin_d  = read_bin_q + {{AW{1'b0}}, read_en};
  assign read_gray_d = read_bin_d ^ (read_bin_d >> 1);
  assign empty       = read_gray_q == write_gray_sync;
  assign pop_data    = storage_q[read_bin_q[AW-1:0]];

  sync2 #(.WIDTH(AW + 1)) u_sync_wptr (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .async_in(write_gray_q),
    .sync_out(write_gray_sync)
  );

  if (READ_FALLING) begin : g_read_fall
    always_ff @(negedge read_clk) begin
      if (!read_rst_n) begin
        read_bin_q  <= '0;
        read_gray_q <= '0;
      end else begin
        read_bin_q  <= read_bin_d;
        read_gray_q <= read_gray_d;
      end
    end
  end else begin : g_read_rise
    always_ff @(posedge read_clk) begin
      if (!read_rst_n) begin
        read_bin_q  <= '0;
        read_gray_q <= '0;
      end else begin
        read_bin_q  <= read_bin_d;
        read_gray_q <= read_gray_d;
      end
    end
  end

endmodule
