// Two-port SRAM wrapper

module gsac_sram_2p (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic constant_high;
  logic constant_low;

  // Tie the constant pins
  assign constant_high = 1'b1;
  assign constant_low = 1'b0;

  // Port A writes and port B reads, so port A's read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (constant_low),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (constant_high),
    .A_DOUT      (),
    .A_BM        ({32{constant_high}}),
    .A_BIST_CLK  (constant_low),
    .A_BIST_EN   (constant_low),
    .A_BIST_MEN  (constant_low),
    .A_BIST_WEN  (constant_low),
    .A_BIST_REN  (constant_low),
    .A_BIST_ADDR ({9{constant_low}}),
    .A_BIST_DIN  ({32{constant_low}}),
    .A_BIST_BM   ({32{constant_low}}),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (constant_low),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ({32{constant_low}}),
    .B_DLY       (constant_high),
    .B_DOUT      (read_data),
    .B_BM        ({32{constant_high}}),
    .B_BIST_CLK  (constant_low),
    .B_BIST_EN   (constant_low),
    .B_BIST_MEN  (constant_low),
    .B_BIST_WEN  (constant_low),
    .B_BIST_REN  (constant_low),
    .B_BIST_ADDR ({9{constant_low}}),
    .B_BIST_DIN  ({32{constant_low}}),
    .B_BIST_BM   ({32{constant_low}})
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
