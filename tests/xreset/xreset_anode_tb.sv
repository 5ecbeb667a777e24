// Four-state reset testbench of the partition

`timescale 1ns/1ps

module xreset_anode_tb;

  localparam realtime PERIOD = 8.695;
  localparam int RESET_CYCLES = 4;
  localparam int SYNC_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;

  logic clk_core;
  logic rst_core_n;

  logic        lock_valid;
  logic [18:0] lock_mass;
  logic        lock_push;
  logic        rdata_valid;
  logic [31:0] rdata_even;
  logic [31:0] rdata_odd;
  logic        idle;
  logic        drop_pulse;
  logic        range_pulse;
  logic        event_pulse;
  logic [1:0]  scan_out;

  // Inputs stay idle
  gsac_anode dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'd0),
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
    .lock_valid  (lock_valid),
    .lock_mass   (lock_mass),
    .lock_push   (lock_push),
    .rd_valid    (1'b0),
    .rd_word     (10'd0),
    .rdata_valid (rdata_valid),
    .rdata_even  (rdata_even),
    .rdata_odd   (rdata_odd),
    .idle        (idle),
    .drop_pulse  (drop_pulse),
    .range_pulse (range_pulse),
    .event_pulse (event_pulse)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk_core = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  // Hold the reset low for its minimum length, then wait out the synchronizer
  bit armed;

  initial begin
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(PERIOD / 4.0);
    rst_core_n = 1'b1;
    $display("xreset: rst_core_n released at %0.3f ns", $realtime);
    repeat (SYNC_CYCLES) @(posedge clk_core);
    armed = 1'b1;
    $display("xreset: out of reset at %0.3f ns, checking %0d cycles", $realtime, CHECK_CYCLES);
  end

  // Check the control outputs in the middle of every cycle
  int checks;
  int unknowns;

  function automatic void check(input string name, input logic value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("xreset: %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (armed) begin
      check("lock_valid", lock_valid);
      check("lock_push", lock_push);
      check("rdata_valid", rdata_valid);
      check("idle", idle);
      check("drop_pulse", drop_pulse);
      check("range_pulse", range_pulse);
      check("event_pulse", event_pulse);
    end
  end

  initial begin
    wait (armed);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (checks == 0) begin
      $error("XRESET FAIL: nothing was checked");
    end else if (unknowns != 0) begin
      $error("XRESET FAIL: %0d of %0d checks found an unknown control output", unknowns, checks);
    end else begin
      $display("XRESET PASS: %0d checks, no unknown control output", checks);
    end
    $finish;
  end

endmodule
