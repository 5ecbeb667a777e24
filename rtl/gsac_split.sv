// Bin split and bank routing

module gsac_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_push,
  input  logic signed [23:0] in_mass,
  input  logic        [18:0] lock_lo,
  input  logic        [18:0] lock_hi,
  output logic               even_valid,
  output logic        [9:0]  even_word,
  output logic        [7:0]  even_weight,
  output logic               odd_valid,
  output logic        [9:0]  odd_word,
  output logic        [7:0]  odd_weight,
  output logic               lock_valid,
  output logic        [18:0] lock_mass,
  output logic               lock_push,
  output logic               event_pulse,
  output logic               range_pulse
);

  logic        in_range;
  logic        accept;
  logic        lock_hit;
  logic [10:0] bin;
  logic [7:0]  fraction;
  logic        accepted;
  logic        bank_clock;
  logic        lock_clock;

  // Test the range 0 <= m < 2047 bins
  assign in_range = (in_mass[23:19] == 5'd0) & (in_mass[18:8] != 11'h7ff);
  assign accept = in_valid & in_range;

  // Test the lock window
  assign lock_hit = accept & (in_mass[18:0] >= lock_lo) & (in_mass[18:0] <= lock_hi);

  assign bin = in_mass[18:8];
  assign fraction = in_mass[7:0];

  // Register the pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      range_pulse <= 1'b0;
      lock_valid <= 1'b0;
      lock_push <= 1'b0;
    end else begin
      accepted <= accept;
      range_pulse <= in_valid & ~in_range;
      lock_valid <= lock_hit;
      lock_push <= in_push;
    end
  end

  // Drive both banks from one valid
  assign even_valid = accepted;
  assign odd_valid = accepted;
  assign event_pulse = accepted;

  // Split between bin i and bin i + 1
  gsac_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // An odd bin sends its upper neighbour to the next even word.
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      even_weight <= '0;
      odd_word <= '0;
      odd_weight <= '0;
    end else begin
      even_word <= bin[10:1] + 10'(bin[0]);
      even_weight <= bin[0] ? fraction : ~fraction;
      odd_word <= bin[10:1];
      odd_weight <= bin[0] ? ~fraction : fraction;
    end
  end

  // Hold the lock mass
  gsac_clock_gate u_lock_gate (
    .clk         (clk),
    .enable      (lock_hit),
    .test_enable (scan_en),
    .gated_clk   (lock_clock)
  );

  always_ff @(posedge lock_clock or negedge rst_n) begin
    if (!rst_n) begin
      lock_mass <= '0;
    end else begin
      lock_mass <= in_mass[18:0];
    end
  end

endmodule
