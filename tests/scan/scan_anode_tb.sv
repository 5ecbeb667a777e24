// Scan shift testbench of the partition

`timescale 1ns/1ps

module scan_anode_tb;

  logic       clock;
  logic       test_mode;
  logic       scan_en;
  logic [0:0] reset_n;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_bench #(
    .CHAINS      (2),
    .RESETS      (1),
    .RESET_NAMES ("rst_core_n")
  ) u_bench (
    .clock     (clock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs stay low in shift
  gsac_anode dut (
    .clk_core    (clock),
    .rst_core_n  (reset_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ts_valid    (1'b0),
    .ts_time     (22'd0),
    .ts_push     (1'b0),
    .acq_enable  (1'b0),
    .cal_valid   (1'b0),
    .coef_a      (32'd0),
    .coef_b      (32'd0),
    .coef_c      (32'd0),
    .coef_commit (1'b0),
    .lock_lo     (19'd0),
    .lock_hi     (19'd0),
    .lock_valid  (),
    .lock_mass   (),
    .lock_push   (),
    .rd_valid    (1'b0),
    .rd_word     (10'd0),
    .rdata_valid (),
    .rdata_even  (),
    .rdata_odd   (),
    .idle        (),
    .drop_pulse  (),
    .range_pulse (),
    .event_pulse ()
  );

endmodule
