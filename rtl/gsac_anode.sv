// Anode partition

module gsac_anode #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched after synthesis, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  input  logic        ts_valid,
  input  logic [21:0] ts_time,
  input  logic        ts_push,

  input  logic        acq_enable,
  input  logic        cal_valid,
  input  logic [31:0] coef_a,
  input  logic [31:0] coef_b,
  input  logic [31:0] coef_c,
  input  logic        coef_commit,

  input  logic [18:0] lock_lo,
  input  logic [18:0] lock_hi,
  output logic        lock_valid,
  output logic [18:0] lock_mass,
  output logic        lock_push,

  input  logic        rd_valid,
  input  logic [9:0]  rd_word,
  output logic        rdata_valid,
  output logic [31:0] rdata_even,
  output logic [31:0] rdata_odd,

  output logic        idle,
  output logic        drop_pulse,
  output logic        range_pulse,
  output logic        event_pulse
);

  logic rst_n;

  gsac_reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_n)
  );

  assign scan_out = '0;

  // Register the control inputs
  logic        acq_enable_q;
  logic        cal_valid_q;
  logic [31:0] coef_a_q;
  logic [31:0] coef_b_q;
  logic [31:0] coef_c_q;
  logic        coef_commit_q;
  logic [18:0] lock_lo_q;
  logic [18:0] lock_hi_q;
  logic        rd_valid_q;
  logic [9:0]  rd_word_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      acq_enable_q <= 1'b0;
      cal_valid_q <= 1'b0;
      coef_a_q <= '0;
      coef_b_q <= '0;
      coef_c_q <= '0;
      coef_commit_q <= 1'b0;
      lock_lo_q <= '0;
      lock_hi_q <= '0;
      rd_valid_q <= 1'b0;
      rd_word_q <= '0;
    end else begin
      acq_enable_q <= acq_enable;
      cal_valid_q <= cal_valid;
      coef_a_q <= coef_a;
      coef_b_q <= coef_b;
      coef_c_q <= coef_c;
      coef_commit_q <= coef_commit;
      lock_lo_q <= lock_lo;
      lock_hi_q <= lock_hi;
      rd_valid_q <= rd_valid;
      rd_word_q <= rd_word;
    end
  end

  // Queue the time stamps
  logic        fifo_stamp;
  logic        fifo_push;
  logic [21:0] fifo_time;
  logic        commit_due;
  logic        drop;
  logic        ingress_busy;

  gsac_ingress #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_ingress (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ts_valid   (ts_valid),
    .ts_time    (ts_time),
    .ts_push    (ts_push),
    .acq_enable (acq_enable_q),
    .cal_valid  (cal_valid_q),
    .commit     (coef_commit_q),
    .out_stamp  (fifo_stamp),
    .out_push   (fifo_push),
    .out_time   (fifo_time),
    .commit_due (commit_due),
    .drop       (drop),
    .busy       (ingress_busy)
  );

  // Convert time to mass
  logic               mass_valid;
  logic               mass_push;
  logic signed [23:0] mass;
  logic               convert_busy;

  gsac_convert u_convert (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (coef_commit_q),
    .load_a     (coef_a_q),
    .load_b     (coef_b_q),
    .load_c     (coef_c_q),
    .commit_due (commit_due),
    .in_stamp   (fifo_stamp),
    .in_push    (fifo_push),
    .in_time    (fifo_time),
    .out_stamp  (mass_valid),
    .out_push   (mass_push),
    .out_mass   (mass),
    .busy       (convert_busy)
  );

  // Split between neighboring bins
  logic        even_valid;
  logic [9:0]  even_word;
  logic [7:0]  even_weight;
  logic        odd_valid;
  logic [9:0]  odd_word;
  logic [7:0]  odd_weight;
  logic        split_lock_valid;
  logic [18:0] split_lock_mass;
  logic        split_lock_push;
  logic        split_event_pulse;
  logic        split_range_pulse;

  gsac_split u_split (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (mass_valid),
    .in_push     (mass_push),
    .in_mass     (mass),
    .lock_lo     (lock_lo_q),
    .lock_hi     (lock_hi_q),
    .even_valid  (even_valid),
    .even_word   (even_word),
    .even_weight (even_weight),
    .odd_valid   (odd_valid),
    .odd_word    (odd_word),
    .odd_weight  (odd_weight),
    .lock_valid  (split_lock_valid),
    .lock_mass   (split_lock_mass),
    .lock_push   (split_lock_push),
    .event_pulse (split_event_pulse),
    .range_pulse (split_range_pulse)
  );

  // Merge events and read-and-clear
  // A clear writes zero whatever its weight, so the weight needs no select.
  logic        even_op_valid;
  logic [9:0]  even_op_word;
  logic        odd_op_valid;
  logic [9:0]  odd_op_word;

  assign even_op_valid = even_valid | rd_valid_q;
  assign even_op_word = rd_valid_q ? rd_word_q : even_word;
  assign odd_op_valid = odd_valid | rd_valid_q;
  assign odd_op_word = rd_valid_q ? rd_word_q : odd_word;

  // Accumulate the even and odd bins
  logic        even_rd_valid;
  logic [31:0] even_rd_data;
  logic        even_busy;
  logic        odd_rd_valid;
  logic [31:0] odd_rd_data;
  logic        odd_busy;

  gsac_bank u_bank_even (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op_valid  (even_op_valid),
    .op_word   (even_op_word),
    .op_weight (even_weight),
    .op_clear  (rd_valid_q),
    .rd_valid  (even_rd_valid),
    .rd_data   (even_rd_data),
    .busy      (even_busy)
  );

  gsac_bank u_bank_odd (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op_valid  (odd_op_valid),
    .op_word   (odd_op_word),
    .op_weight (odd_weight),
    .op_clear  (rd_valid_q),
    .rd_valid  (odd_rd_valid),
    .rd_data   (odd_rd_data),
    .busy      (odd_busy)
  );

  // Register the outputs
  logic busy;

  assign busy = ingress_busy | convert_busy | even_valid | even_busy | odd_busy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_mass <= '0;
      lock_push <= 1'b0;
      rdata_valid <= 1'b0;
      rdata_even <= '0;
      rdata_odd <= '0;
      idle <= 1'b0;
      drop_pulse <= 1'b0;
      range_pulse <= 1'b0;
      event_pulse <= 1'b0;
    end else begin
      lock_valid <= split_lock_valid;
      lock_mass <= split_lock_mass;
      lock_push <= split_lock_push;
      rdata_valid <= even_rd_valid;
      rdata_even <= even_rd_data;
      rdata_odd <= odd_rd_data;
      idle <= ~busy;
      drop_pulse <= drop;
      range_pulse <= split_range_pulse;
      event_pulse <= split_event_pulse;
    end
  end

  // Check that events and read-and-clear never meet
  events_clear_apart: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) rd_valid_q |-> !even_valid && !odd_valid);

  // Check that both banks return a read together
  banks_read_together: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    even_rd_valid || odd_rd_valid |-> even_rd_valid && odd_rd_valid);

endmodule
