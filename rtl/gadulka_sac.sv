// Gadulka-SAC top level

module gadulka_sac (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_host,
  input  logic        rst_host_n,

  input  logic        ts0_valid,
  input  logic [21:0] ts0_time,
  input  logic        ts1_valid,
  input  logic [21:0] ts1_time,
  input  logic        ts2_valid,
  input  logic [21:0] ts2_time,
  input  logic        ts3_valid,
  input  logic [21:0] ts3_time,
  input  logic        push,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 8 to 11 run through the top's own registers and are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // Synchronize the resets
  // The lockstep assertion below takes the core reset as its disable condition.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic axi_reset_n;

  gsac_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  gsac_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_axi_reset_sync (
    .clk         (clk_axi),
    .reset_in_n  (rst_axi_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Land the time stamps
  logic [3:0]       anode_disable;
  logic [3:0]       applied_disable;
  logic [3:0]       readout_disable;
  logic [3:0]       landed_valid;
  logic [3:0][21:0] landed_time;
  logic             landed_push;

  gsac_landing u_landing (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .anode_disable   (anode_disable),
    .ts_valid        ({ts3_valid, ts2_valid, ts1_valid, ts0_valid}),
    .ts_time         ({ts3_time, ts2_time, ts1_time, ts0_time}),
    .push            (push),
    .landed_valid    (landed_valid),
    .landed_time     (landed_time),
    .landed_push     (landed_push),
    .applied_disable (applied_disable)
  );

  // AXI4-Lite registers
  logic        acq_enable;
  logic        lock_enable;
  logic [31:0] pending_a;
  logic [31:0] pending_b;
  logic [31:0] pending_c;
  logic [18:0] mono_lo;
  logic [18:0] mono_hi;
  logic [18:0] m1_lo;
  logic [18:0] m1_hi;
  logic [26:0] lock_ref;
  logic [26:0] spacing_min;
  logic [26:0] spacing_max;
  logic [15:0] ratio_min;
  logic [15:0] ratio_max;
  logic [15:0] lock_pushes;
  logic [23:0] min_count;
  logic [7:0]  commit_timeout;
  logic        start_readout;
  logic        start_clear;
  logic        apply_toggle;

  logic        cal_valid;
  logic        apply_pending;
  logic        readout_busy;
  logic        clear_busy;
  logic        all_idle;
  logic        lock_busy;
  logic        push_pulse;
  logic        commit_pulse;
  logic        update_pulse;
  logic        reject_pulse;
  logic        timeout_pulse;
  logic        overflow_pulse;
  logic        abort_pulse;
  logic        command_ignored_pulse;
  logic [31:0] coef_a;
  logic [31:0] coef_b;
  logic [31:0] coef_c;
  logic        coef_commit;
  logic [31:0] work_a;
  logic [31:0] work_b;
  logic [31:0] work_c;
  logic [31:0] lock_ratio;
  logic [26:0] lock_mono;
  logic [26:0] lock_m1;
  logic [15:0] commit_latency;

  logic [3:0]  anode_event_pulse;
  logic [3:0]  anode_drop_pulse;
  logic [3:0]  anode_range_pulse;
  logic        anode_cal_valid;

  gsac_axil_regs u_axil_regs (
    .clk_axi               (clk_axi),
    .rst_axi_n             (axi_reset_n),
    .clk_core              (clk_core),
    .rst_core_n            (core_reset_n),
    .scan_en               (scan_en),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .acq_enable            (acq_enable),
    .lock_enable           (lock_enable),
    .anode_disable         (anode_disable),
    .pending_a             (pending_a),
    .pending_b             (pending_b),
    .pending_c             (pending_c),
    .mono_lo               (mono_lo),
    .mono_hi               (mono_hi),
    .m1_lo                 (m1_lo),
    .m1_hi                 (m1_hi),
    .lock_ref              (lock_ref),
    .spacing_min           (spacing_min),
    .spacing_max           (spacing_max),
    .ratio_min             (ratio_min),
    .ratio_max             (ratio_max),
    .lock_pushes           (lock_pushes),
    .min_count             (min_count),
    .commit_timeout        (commit_timeout),
    .start_readout         (start_readout),
    .start_clear           (start_clear),
    .apply_toggle          (apply_toggle),
    .cal_valid             (anode_cal_valid),
    .apply_pending         (apply_pending),
    .readout_busy          (readout_busy),
    .clear_busy            (clear_busy),
    .all_idle              (all_idle),
    .lock_busy             (lock_busy),
    .push_pulse            (push_pulse),
    .commit_pulse          (commit_pulse),
    .update_pulse          (update_pulse),
    .reject_pulse          (reject_pulse),
    .timeout_pulse         (timeout_pulse),
    .overflow_pulse        (overflow_pulse),
    .abort_pulse           (abort_pulse),
    .command_ignored_pulse (command_ignored_pulse),
    .applied_disable       (applied_disable),
    .readout_disable       (readout_disable),
    .event_pulse           (anode_event_pulse),
    .drop_pulse            (anode_drop_pulse),
    .range_pulse           (anode_range_pulse),
    .work_a                (work_a),
    .work_b                (work_b),
    .work_c                (work_c),
    .active_b              (coef_b),
    .active_c              (coef_c),
    .lock_ratio            (lock_ratio),
    .lock_mono             (lock_mono),
    .lock_m1               (lock_m1),
    .commit_latency        (commit_latency)
  );

  // Broadcast to the partitions
  // The enable carries the calibration-valid flag too, so it equals STATUS.ACQ_ACTIVE and a partition arms only on a
  // push after the first commit of an applied set.
  logic [3:0]  anode_idle;
  logic        anode_acq_enable;
  logic [18:0] anode_lock_lo;
  logic [18:0] anode_lock_hi;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      anode_acq_enable <= 1'b0;
      anode_cal_valid <= 1'b0;
      anode_lock_lo <= '0;
      anode_lock_hi <= '0;
      all_idle <= 1'b0;
    end else begin
      anode_acq_enable <= acq_enable & cal_valid & ~(readout_busy | clear_busy);
      anode_cal_valid <= cal_valid;
      anode_lock_lo <= mono_lo;
      anode_lock_hi <= m1_hi;
      all_idle <= &anode_idle;
    end
  end

  // Partitions
  logic        rd_valid;
  logic [9:0]  rd_word;
  logic [3:0]  anode_lock_valid;
  logic [18:0] anode_lock_mass [4];
  logic [3:0]  anode_lock_push;
  logic [3:0]  anode_rdata_valid;
  logic [31:0] anode_rdata_even [4];
  logic [31:0] anode_rdata_odd [4];

  gsac_anode u_anode0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .ts_valid    (landed_valid[0]),
    .ts_time     (landed_time[0]),
    .ts_push     (landed_push),
    .acq_enable  (anode_acq_enable),
    .cal_valid   (anode_cal_valid),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .coef_c      (coef_c),
    .coef_commit (coef_commit),
    .lock_lo     (anode_lock_lo),
    .lock_hi     (anode_lock_hi),
    .lock_valid  (anode_lock_valid[0]),
    .lock_mass   (anode_lock_mass[0]),
    .lock_push   (anode_lock_push[0]),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .rdata_valid (anode_rdata_valid[0]),
    .rdata_even  (anode_rdata_even[0]),
    .rdata_odd   (anode_rdata_odd[0]),
    .idle        (anode_idle[0]),
    .drop_pulse  (anode_drop_pulse[0]),
    .range_pulse (anode_range_pulse[0]),
    .event_pulse (anode_event_pulse[0])
  );

  gsac_anode u_anode1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .ts_valid    (landed_valid[1]),
    .ts_time     (landed_time[1]),
    .ts_push     (landed_push),
    .acq_enable  (anode_acq_enable),
    .cal_valid   (anode_cal_valid),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .coef_c      (coef_c),
    .coef_commit (coef_commit),
    .lock_lo     (anode_lock_lo),
    .lock_hi     (anode_lock_hi),
    .lock_valid  (anode_lock_valid[1]),
    .lock_mass   (anode_lock_mass[1]),
    .lock_push   (anode_lock_push[1]),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .rdata_valid (anode_rdata_valid[1]),
    .rdata_even  (anode_rdata_even[1]),
    .rdata_odd   (anode_rdata_odd[1]),
    .idle        (anode_idle[1]),
    .drop_pulse  (anode_drop_pulse[1]),
    .range_pulse (anode_range_pulse[1]),
    .event_pulse (anode_event_pulse[1])
  );

  gsac_anode u_anode2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .ts_valid    (landed_valid[2]),
    .ts_time     (landed_time[2]),
    .ts_push     (landed_push),
    .acq_enable  (anode_acq_enable),
    .cal_valid   (anode_cal_valid),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .coef_c      (coef_c),
    .coef_commit (coef_commit),
    .lock_lo     (anode_lock_lo),
    .lock_hi     (anode_lock_hi),
    .lock_valid  (anode_lock_valid[2]),
    .lock_mass   (anode_lock_mass[2]),
    .lock_push   (anode_lock_push[2]),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .rdata_valid (anode_rdata_valid[2]),
    .rdata_even  (anode_rdata_even[2]),
    .rdata_odd   (anode_rdata_odd[2]),
    .idle        (anode_idle[2]),
    .drop_pulse  (anode_drop_pulse[2]),
    .range_pulse (anode_range_pulse[2]),
    .event_pulse (anode_event_pulse[2])
  );

  gsac_anode u_anode3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .ts_valid    (landed_valid[3]),
    .ts_time     (landed_time[3]),
    .ts_push     (landed_push),
    .acq_enable  (anode_acq_enable),
    .cal_valid   (anode_cal_valid),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .coef_c      (coef_c),
    .coef_commit (coef_commit),
    .lock_lo     (anode_lock_lo),
    .lock_hi     (anode_lock_hi),
    .lock_valid  (anode_lock_valid[3]),
    .lock_mass   (anode_lock_mass[3]),
    .lock_push   (anode_lock_push[3]),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .rdata_valid (anode_rdata_valid[3]),
    .rdata_even  (anode_rdata_even[3]),
    .rdata_odd   (anode_rdata_odd[3]),
    .idle        (anode_idle[3]),
    .drop_pulse  (anode_drop_pulse[3]),
    .range_pulse (anode_range_pulse[3]),
    .event_pulse (anode_event_pulse[3])
  );

  // Tie the top's chain outputs
  assign scan_out[11:8] = '0;

  // Track the lock mass
  logic [23:0] n0;
  logic [42:0] s0;
  logic [23:0] n1;
  logic [42:0] s1;
  logic        tracker_overflow;
  logic        tracker_busy;
  logic        tracker_clear;

  gsac_lock_tracker u_lock_tracker (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .lock_enable (lock_enable),
    .clear       (tracker_clear),
    .lock_valid0 (anode_lock_valid[0]),
    .lock_valid1 (anode_lock_valid[1]),
    .lock_valid2 (anode_lock_valid[2]),
    .lock_valid3 (anode_lock_valid[3]),
    .lock_mass0  (anode_lock_mass[0]),
    .lock_mass1  (anode_lock_mass[1]),
    .lock_mass2  (anode_lock_mass[2]),
    .lock_mass3  (anode_lock_mass[3]),
    .mono_lo     (mono_lo),
    .mono_hi     (mono_hi),
    .m1_lo       (m1_lo),
    .m1_hi       (m1_hi),
    .n0          (n0),
    .s0          (s0),
    .n1          (n1),
    .s1          (s1),
    .overflow    (tracker_overflow),
    .busy        (tracker_busy)
  );

  // Commit and update the calibration
  logic axi_in_reset;

  assign axi_in_reset = ~axi_reset_n;

  gsac_lock_update u_lock_update (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .push_strobe    (landed_push),
    .lock_push0     (anode_lock_push[0]),
    .lock_push1     (anode_lock_push[1]),
    .lock_push2     (anode_lock_push[2]),
    .lock_push3     (anode_lock_push[3]),
    .lock_enable    (lock_enable),
    .lock_pushes    (lock_pushes),
    .min_count      (min_count),
    .lock_ref       (lock_ref),
    .spacing_min    (spacing_min),
    .spacing_max    (spacing_max),
    .ratio_min      (ratio_min),
    .ratio_max      (ratio_max),
    .commit_timeout (commit_timeout),
    .apply_toggle   (apply_toggle),
    .axi_in_reset   (axi_in_reset),
    .pending_a      (pending_a),
    .pending_b      (pending_b),
    .pending_c      (pending_c),
    .n0             (n0),
    .s0             (s0),
    .n1             (n1),
    .s1             (s1),
    .overflow       (tracker_overflow),
    .busy           (tracker_busy),
    .coef_a         (coef_a),
    .coef_b         (coef_b),
    .coef_c         (coef_c),
    .coef_commit    (coef_commit),
    .cal_valid      (cal_valid),
    .tracker_clear  (tracker_clear),
    .work_a         (work_a),
    .work_b         (work_b),
    .work_c         (work_c),
    .lock_ratio     (lock_ratio),
    .lock_mono      (lock_mono),
    .lock_m1        (lock_m1),
    .commit_latency (commit_latency),
    .apply_pending  (apply_pending),
    .lock_busy      (lock_busy),
    .push_pulse     (push_pulse),
    .commit_pulse   (commit_pulse),
    .update_pulse   (update_pulse),
    .reject_pulse   (reject_pulse),
    .timeout_pulse  (timeout_pulse),
    .overflow_pulse (overflow_pulse)
  );

  // Read out and sum the spectra
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic [10:0] fifo_level;
  logic        fifo_in_reset;

  // The partitions run in lockstep, so the first one's read-data valid stands for all four.
  gsac_readout u_readout (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .start_readout         (start_readout),
    .start_clear           (start_clear),
    .all_idle              (all_idle),
    .applied_disable       (applied_disable),
    .readout_disable       (readout_disable),
    .readout_busy          (readout_busy),
    .clear_busy            (clear_busy),
    .command_ignored_pulse (command_ignored_pulse),
    .abort_pulse           (abort_pulse),
    .rd_valid              (rd_valid),
    .rd_word               (rd_word),
    .rdata_valid           (anode_rdata_valid[0]),
    .rdata_even0           (anode_rdata_even[0]),
    .rdata_even1           (anode_rdata_even[1]),
    .rdata_even2           (anode_rdata_even[2]),
    .rdata_even3           (anode_rdata_even[3]),
    .rdata_odd0            (anode_rdata_odd[0]),
    .rdata_odd1            (anode_rdata_odd[1]),
    .rdata_odd2            (anode_rdata_odd[2]),
    .rdata_odd3            (anode_rdata_odd[3]),
    .fifo_write            (fifo_write),
    .fifo_data             (fifo_data),
    .fifo_level            (fifo_level),
    .fifo_in_reset         (fifo_in_reset)
  );

  // Stream to the host
  gsac_stream_fifo u_stream_fifo (
    .clk_core      (clk_core),
    .core_rst_n    (core_reset_n),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_valid   (fifo_write),
    .write_data    (fifo_data),
    .level         (fifo_level),
    .in_reset_core (fifo_in_reset),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Check that the partitions return read data in lockstep
  assert property (@(posedge clk_core) disable iff (core_reset_n !== 1'b1)
    anode_rdata_valid === {4{anode_rdata_valid[0]}});

endmodule
