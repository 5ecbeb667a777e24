// Time to mass conversion

module gsac_convert (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               load,
  input  logic signed [31:0] load_a,
  input  logic signed [31:0] load_b,
  input  logic signed [31:0] load_c,
  input  logic               commit_due,

  input  logic               in_stamp,
  input  logic               in_push,
  input  logic        [21:0] in_time,

  output logic               out_stamp,
  output logic               out_push,
  output logic signed [23:0] out_mass,

  output logic               busy
);

  // Load the active set on a commit
  logic signed [31:0] active_a;
  logic signed [31:0] active_b;
  logic signed [31:0] active_c;
  logic               active_clk;

  gsac_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_a <= '0;
      active_b <= '0;
      active_c <= '0;
    end else begin
      active_a <= load_a;
      active_b <= load_b;
      active_c <= load_c;
    end
  end

  // Multiply C by both halves of t
  logic signed [11:0] in_time_low;
  logic signed [11:0] in_time_high;
  logic signed [42:0] ct_low;
  logic signed [42:0] ct_high;
  logic               ct_stamp;
  logic               ct_push;
  logic        [21:0] ct_time;

  assign in_time_low = $signed({1'b0, in_time[10:0]});
  assign in_time_high = $signed({1'b0, in_time[21:11]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_low <= '0;
      ct_high <= '0;
      ct_stamp <= 1'b0;
      ct_push <= 1'b0;
      ct_time <= '0;
    end else begin
      ct_low <= 43'(active_c) * 43'(in_time_low);
      ct_high <= 43'(active_c) * 43'(in_time_high);
      ct_stamp <= in_stamp;
      ct_push <= in_push;
      ct_time <= in_time;
    end
  end

  // Add B, keeping the floor of C t / 2^22
  // The bits below 2^22 only carry into the kept ones.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [54:0] slope_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [32:0] slope;
  logic               slope_stamp;
  logic               slope_push;
  logic        [21:0] slope_time;

  assign slope_sum = (55'(active_b) <<< 22) + (55'(ct_high) <<< 11) + 55'(ct_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
      slope_stamp <= 1'b0;
      slope_push <= 1'b0;
      slope_time <= '0;
    end else begin
      slope <= slope_sum[54:22];
      slope_stamp <= ct_stamp;
      slope_push <= ct_push;
      slope_time <= ct_time;
    end
  end

  // Multiply the slope by both halves of t
  logic signed [11:0] slope_time_low;
  logic signed [11:0] slope_time_high;
  logic signed [43:0] pt_low;
  logic signed [43:0] pt_high;
  logic               pt_stamp;
  logic               pt_push;

  assign slope_time_low = $signed({1'b0, slope_time[10:0]});
  assign slope_time_high = $signed({1'b0, slope_time[21:11]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_low <= '0;
      pt_high <= '0;
      pt_stamp <= 1'b0;
      pt_push <= 1'b0;
    end else begin
      pt_low <= 44'(slope) * 44'(slope_time_low);
      pt_high <= 44'(slope) * 44'(slope_time_high);
      pt_stamp <= slope_stamp;
      pt_push <= slope_push;
    end
  end

  // Add A and round half up to 2^-8 bin
  // The bits below 2^34 only carry into the kept ones.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [55:0] mass_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] mass;

  assign mass_sum = (56'(active_a) <<< 22) + (56'(pt_high) <<< 11) + 56'(pt_low) + (56'sd1 <<< 33);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mass <= '0;
      out_stamp <= 1'b0;
      out_push <= 1'b0;
    end else begin
      mass <= mass_sum[55:34];
      out_stamp <= pt_stamp;
      out_push <= pt_push;
    end
  end

  assign out_mass = 24'(mass);

  assign busy = ct_stamp | slope_stamp | pt_stamp | out_stamp;

  // Check that a new set never meets a stamp between its uses of C and A
  // The top commits after the push has left the split, so the stamps ahead of it are past
  // the last use of A and those behind it wait in the FIFO.
  new_set_between_stamps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load && (load_a != active_a || load_b != active_b || load_c != active_c)
    |-> commit_due && !in_stamp && !ct_stamp && !slope_stamp);

endmodule
