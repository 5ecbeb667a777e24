// Partition of the flat timing cases

module flat_block (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire high;
  wire held;
  wire inverted;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(din), .RESET_B(high), .Q(held));
  sg13g2_inv_1 invert (.A(held), .Y(inverted));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(inverted), .RESET_B(high), .Q(dout));
endmodule
