module cpu_lru #(
  parameter int WAYS = 2,
  parameter int SETS = 64,
  localparam int WB  = $clog2(WAYS),
  localparam int SB  = $clog2(SETS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [SB-1:0]   victim_set,
  input  logic [WAYS-1:0] victim_valid,
  output logic [WB-1:0]   victim_way,
  input  logic            touch,
  input  logic [SB-1:0]   touch_set,
  input  logic [WB-1:0]   touch_way
);

  // the ages in a set are a permutation of 0 to WAYS-1, and the oldest way has age WAYS-1
  logic [SETS-1:0][WAYS-1:0][WB-1:0] age_q;
  logic [WAYS-1:0][WB-1:0]           victim_age;
  logic [WAYS-1:0][WB-1:0]           touch_age;
  logic [WAYS-1:0][WB-1:0]           touch_next;

  assign victim_age = age_q[victim_set];
  assign touch_age  = age_q[touch_set];

  // an invalid way first, else the oldest
  always_comb begin
    victim_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (victim_age[w] == WB'(WAYS - 1)) victim_way = WB'(w);
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!victim_valid[w]) victim_way = WB'(w);
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (WB'(w) == touch_way)                      touch_next[w] = '0;
      else if (touch_age[w] < touch_age[touch_way]) touch_next[w] = touch_age[w] + 1'b1;
      else                                          touch_next[w] = touch_age[w];
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int w = 0; w < WAYS; w++) age_q[s][w] <= WB'(w);
      end else if (touch && touch_set == SB'(s)) begin
        age_q[s] <= touch_next;
      end
    end
  end

endmodule
