// Time stamp landing registers

module gsac_landing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       ts_valid,
  input  logic [3:0][21:0] ts_time,
  input  logic             push,
  output logic [3:0]       landed_valid,
  output logic [3:0][21:0] landed_time,
  output logic             landed_push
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

  // Land every stamp and the push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_valid <= '0;
      landed_time <= '0;
      landed_push <= 1'b0;
    end else begin
      landed_valid <= ts_valid;
      landed_time <= ts_time;
      landed_push <= push & push_ready;
    end
  end

endmodule
