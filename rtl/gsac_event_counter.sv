// Saturating event counter

module gsac_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  // Stop at all ones
  gsac_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear | (increment & ~&count)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Clear wins over an increment
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
