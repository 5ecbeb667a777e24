// Scan shift testbench of the top

`timescale 1ns/1ps

module scan_top_tb;

  logic        clock;
  logic        test_mode;
  logic        scan_en;
  logic [2:0]  reset_n;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  scan_shift_bench #(
    .CHAINS      (12),
    .RESETS      (3),
    .RESET_NAMES ("rst_core_n rst_axi_n rst_host_n")
  ) u_bench (
    .clock     (clock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Every clock runs from the shift clock, and functional inputs stay low
  gadulka_sac dut (
    .clk_core       (clock),
    .rst_core_n     (reset_n[0]),
    .clk_axi        (clock),
    .rst_axi_n      (reset_n[1]),
    .clk_host       (clock),
    .rst_host_n     (reset_n[2]),
    .ts0_valid      (1'b0),
    .ts0_time       (22'd0),
    .ts1_valid      (1'b0),
    .ts1_time       (22'd0),
    .ts2_valid      (1'b0),
    .ts2_time       (22'd0),
    .ts3_valid      (1'b0),
    .ts3_time       (22'd0),
    .push           (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
