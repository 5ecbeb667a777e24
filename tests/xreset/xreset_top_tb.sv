// Four-state reset testbench of the top

`timescale 1ns/1ps

module xreset_top_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime HOST_PERIOD = 10.0;
  localparam realtime HOST_OFFSET = 3.217;
  localparam int RESET_CYCLES = 4;
  localparam int SYNC_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;

  logic clk_core;
  logic clk_axi;
  logic clk_host;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_host_n;

  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [11:0] scan_out;

  // Inputs stay idle
  gadulka_sac dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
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
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Run clk_axi at half of clk_core, rising with every other clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_host = 1'b0;
    #(HOST_OFFSET);
    forever begin
      clk_host = 1'b1;
      #(HOST_PERIOD / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // Hold each reset low for its minimum length, then wait out its synchronizer
  bit core_armed;
  bit axi_armed;
  bit host_armed;

  initial begin
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
    $display("xreset: rst_core_n released at %0.3f ns", $realtime);
    repeat (SYNC_CYCLES) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    rst_axi_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_axi);
    #(CORE_PERIOD / 2.0);
    rst_axi_n = 1'b1;
    $display("xreset: rst_axi_n released at %0.3f ns", $realtime);
    repeat (SYNC_CYCLES) @(posedge clk_axi);
    axi_armed = 1'b1;
  end

  initial begin
    rst_host_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_host);
    #(HOST_PERIOD / 4.0);
    rst_host_n = 1'b1;
    $display("xreset: rst_host_n released at %0.3f ns", $realtime);
    repeat (SYNC_CYCLES) @(posedge clk_host);
    host_armed = 1'b1;
  end

  // Check the control outputs in the middle of every cycle of their own clock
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

  always @(negedge clk_axi) begin
    if (axi_armed) begin
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1) begin
        check("s_axil_bresp[0]", s_axil_bresp[0]);
        check("s_axil_bresp[1]", s_axil_bresp[1]);
      end
      if (s_axil_rvalid === 1'b1) begin
        check("s_axil_rresp[0]", s_axil_rresp[0]);
        check("s_axil_rresp[1]", s_axil_rresp[1]);
      end
    end
  end

  always @(negedge clk_host) begin
    if (host_armed) begin
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
    end
  end

  initial begin
    wait (core_armed && axi_armed && host_armed);
    $display("xreset: every domain out of reset at %0.3f ns, checking %0d clk_core cycles", $realtime,
             CHECK_CYCLES);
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
