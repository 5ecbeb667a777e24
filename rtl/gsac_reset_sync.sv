// Reset synchronizer

module gsac_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  if (SYNC_ASSERT) begin : g_edge_aligned

    // Assert and release on clock edges, so that registers read by the other synchronous domain change only on edges.
    // These two flops have no reset of their own, and the clock must run while the reset is low.
    always_ff @(posedge clk) begin
      first_stage <= reset_in_n;
      second_stage <= first_stage;
    end

  end else begin : g_async_assert

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end

  // Scan data shifting through these two flops must not reset the chains, so test mode
  // takes the reset straight from the input.
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
