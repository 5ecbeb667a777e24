// Sequential multiplier, two bits per cycle

module gsac_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               step,
  input  logic signed [32:0] multiplicand,
  input  logic        [31:0] multiplier,
  output logic signed [64:0] product
);

  // The product register starts as {0, multiplier}. Each step adds multiplicand x the low two bits to the upper
  // part and shifts right by two, so sixteen steps leave the full product.
  logic signed [32:0] multiplicand_held;
  logic        [34:0] partial_product;
  logic        [34:0] sum;
  logic               multiplicand_clk;
  logic               product_clk;

  // Partial product and accumulate
  // Both fit 35 bits, so the signed operands are sign-extended to 35 bits and added modulo 2^35.
  assign partial_product = {{2{multiplicand_held[32]}}, multiplicand_held} * {33'd0, product[1:0]};
  assign sum = {{2{product[64]}}, product[64:32]} + partial_product;

  // Hold the multiplicand
  gsac_clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_held <= '0;
    end else begin
      multiplicand_held <= multiplicand;
    end
  end

  // Shift and add
  gsac_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (load) begin
      product <= {33'd0, multiplier};
    end else begin
      product <= {sum, product[31:2]};
    end
  end

endmodule
