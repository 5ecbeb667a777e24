// Top of the flat timing cases, with a long path

module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire high;
  wire launched;
  wire between;
  wire returned;
  wire chain1;
  wire chain2;
  wire chain3;
  wire chain4;
  wire chain5;
  wire chain6;
  wire chain7;
  wire chain8;
  wire chain9;
  wire chain10;
  wire chain11;
  wire chain12;
  wire chain13;
  wire chain14;
  wire chain15;
  wire chain16;
  wire chain17;
  wire chain18;
  wire chain19;
  wire chain20;
  wire chain21;
  wire chain22;
  wire chain23;
  wire chain24;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(din), .RESET_B(high), .Q(launched));
  flat_block u_block0 (.clk(clk), .din(launched), .dout(between));
  flat_block u_block1 (.clk(clk), .din(between), .dout(returned));

  // Delay the capture by 24 buffers, which take more than the 2 ns clock
  sg13g2_buf_1 delay1 (.A(returned), .X(chain1));
  sg13g2_buf_1 delay2 (.A(chain1), .X(chain2));
  sg13g2_buf_1 delay3 (.A(chain2), .X(chain3));
  sg13g2_buf_1 delay4 (.A(chain3), .X(chain4));
  sg13g2_buf_1 delay5 (.A(chain4), .X(chain5));
  sg13g2_buf_1 delay6 (.A(chain5), .X(chain6));
  sg13g2_buf_1 delay7 (.A(chain6), .X(chain7));
  sg13g2_buf_1 delay8 (.A(chain7), .X(chain8));
  sg13g2_buf_1 delay9 (.A(chain8), .X(chain9));
  sg13g2_buf_1 delay10 (.A(chain9), .X(chain10));
  sg13g2_buf_1 delay11 (.A(chain10), .X(chain11));
  sg13g2_buf_1 delay12 (.A(chain11), .X(chain12));
  sg13g2_buf_1 delay13 (.A(chain12), .X(chain13));
  sg13g2_buf_1 delay14 (.A(chain13), .X(chain14));
  sg13g2_buf_1 delay15 (.A(chain14), .X(chain15));
  sg13g2_buf_1 delay16 (.A(chain15), .X(chain16));
  sg13g2_buf_1 delay17 (.A(chain16), .X(chain17));
  sg13g2_buf_1 delay18 (.A(chain17), .X(chain18));
  sg13g2_buf_1 delay19 (.A(chain18), .X(chain19));
  sg13g2_buf_1 delay20 (.A(chain19), .X(chain20));
  sg13g2_buf_1 delay21 (.A(chain20), .X(chain21));
  sg13g2_buf_1 delay22 (.A(chain21), .X(chain22));
  sg13g2_buf_1 delay23 (.A(chain22), .X(chain23));
  sg13g2_buf_1 delay24 (.A(chain23), .X(chain24));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(chain24), .RESET_B(high), .Q(dout));
endmodule
