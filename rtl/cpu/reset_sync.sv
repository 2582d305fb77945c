// Reset synchronizer. With ASYNC_ASSERT set, the stages are cleared asynchronously, so the output asserts at once
// and releases two rising edges after the input rises. With it clear, the input passes through two plain stages, so
// the output asserts and releases only at a rising edge of clk, two edges after the input changes; such a reset
// must be held for long enough that the stages see it, with clk running.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1_q <= rst_n_in;
      stage2_q <= stage1_q;
    end
  end

  // the tester drives reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
