// Top of the flat timing cases

module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire high;
  wire launched;
  wire between;
  wire returned;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(din), .RESET_B(high), .Q(launched));
  flat_block u_block0 (.clk(clk), .din(launched), .dout(between));
  flat_block u_block1 (.clk(clk), .din(between), .dout(returned));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(returned), .RESET_B(high), .Q(dout));
endmodule
