module cpu_regfile #(
  parameter int REG_COUNT = 32,
  localparam int RB       = $clog2(REG_COUNT)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [RB-1:0] read1_index,
  input  logic [RB-1:0] read2_index,
  output logic [31:0]   read1_data,
  output logic [31:0]   read2_data,
  input  logic          write_en,
  input  logic [RB-1:0] write_index,
  input  logic [31:0]   write_data
);

  localparam int GROUPS = REG_COUNT / 8;

  logic [REG_COUNT-1:0][31:0] read_view;
  logic                       write_live;

  // write ports, one clock gate for each group of eight registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;
    logic group_en;

    if (GROUPS == 1) begin : g_single
      assign group_en = write_en;
    end else begin : g_select
      assign group_en = write_en && write_index[RB-1:3] == (RB - 3)'(g);
    end

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (group_en),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    for (genvar r = 0; r < 8; r++) begin : g_reg
      if (g == 0 && r == 0) begin : g_zero
        assign read_view[0] = '0;
      end else begin : g_flops
        logic [31:0] value_q;

        always_ff @(posedge group_clk) begin
          if (write_en && write_index == RB'(g * 8 + r)) value_q <= write_data;
        end

        assign read_view[g * 8 + r] = value_q;
      end
    end
  end

  // read ports, x0 reads zero and a register being written reads the new value
  assign write_live = write_en && write_index != '0;

  assign read1_data = (write_live && write_index == read1_index) ? write_data : read_view[read1_index];
  assign read2_data = (write_live && write_index == read2_index) ? write_data : read_view[read2_index];

endmodule
