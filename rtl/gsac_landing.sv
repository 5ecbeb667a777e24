// Time stamp landing registers

module gsac_landing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       anode_disable,
  input  logic [3:0]       ts_valid,
  input  logic [3:0][21:0] ts_time,
  input  logic             push,
  output logic [3:0]       landed_valid,
  output logic [3:0][21:0] landed_time,
  output logic             landed_push,
  output logic [3:0]       applied_disable
);

  // Hold back pushes in the first cycle after reset
  // The partitions synchronize the core reset once more and leave reset one edge later than this register can
  // first land a push. That push would be counted for a commit that no partition echoes, so it is dropped here.
  logic push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
    end else begin
      push_ready <= 1'b1;
    end
  end

  // Note the first landed push after reset
  logic push_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_seen <= 1'b0;
    end else begin
      push_seen <= push_seen | (push & push_ready);
    end
  end

  // Apply the disable mask on each push, and in every cycle until the first push lands
  // CTRL comes from the AXI domain and is timed as one core cycle, like ACQ_EN. The mask changes only on the
  // edge that lands a push, so every push is taken whole or not at all by each anode.
  logic mask_clock;

  gsac_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (push | !push_seen),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      applied_disable <= '0;
    end else begin
      applied_disable <= anode_disable;
    end
  end

  // Land every stamp and the push
  // A disabled anode's valid bits are cleared here, ahead of the register, so the path to the partitions
  // gains no gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_valid <= '0;
      landed_time <= '0;
      landed_push <= 1'b0;
    end else begin
      landed_valid <= ts_valid & ~applied_disable;
      landed_time <= ts_time;
      landed_push <= push & push_ready;
    end
  end

endmodule
