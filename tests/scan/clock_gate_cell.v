// Clock gate cell model

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // Follow the enable while the clock is low, and hold it while high
  // An unknown clock makes the latch unknown where the enable would change it.
  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable_latched = GATE | SCE;
    end else if (CLK !== 1'b1 && enable_latched !== (GATE | SCE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
