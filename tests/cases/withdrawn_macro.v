// Bank wrapper netlist that still instantiates the withdrawn 1,024 x 32 macro
module bank_withdrawn (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [31:0] dout
);
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(dout)
  );
endmodule
