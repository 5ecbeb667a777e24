// Lock-mass accumulator

module gsac_lock_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lock_enable,
  input  logic        clear,
  input  logic        lock_valid0,
  input  logic        lock_valid1,
  input  logic        lock_valid2,
  input  logic        lock_valid3,
  input  logic [18:0] lock_mass0,
  input  logic [18:0] lock_mass1,
  input  logic [18:0] lock_mass2,
  input  logic [18:0] lock_mass3,
  input  logic [18:0] mono_lo,
  input  logic [18:0] mono_hi,
  input  logic [18:0] m1_lo,
  input  logic [18:0] m1_hi,
  output logic [23:0] n0,
  output logic [42:0] s0,
  output logic [23:0] n1,
  output logic [42:0] s1,
  output logic        overflow,
  output logic        busy
);

  logic [3:0]  event_valid;
  logic [18:0] event_mass [4];
  logic [3:0]  mono_in;
  logic [3:0]  m1_in;

  assign event_valid = {lock_valid3, lock_valid2, lock_valid1, lock_valid0};
  assign event_mass[0] = lock_mass0;
  assign event_mass[1] = lock_mass1;
  assign event_mass[2] = lock_mass2;
  assign event_mass[3] = lock_mass3;

  // Classify into both windows
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mono_in[i] = event_valid[i] & (event_mass[i] >= mono_lo) & (event_mass[i] <= mono_hi);
      m1_in[i] = event_valid[i] & (event_mass[i] >= m1_lo) & (event_mass[i] <= m1_hi);
    end
  end

  // Register the window hits
  // A clear wins over the events of its own cycle and also discards those already in the pipeline, because they
  // belong to the window that is being dropped.
  logic [3:0]  mono_hit;
  logic [3:0]  m1_hit;
  logic [18:0] hit_mass [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mono_hit <= '0;
      m1_hit <= '0;
    end else begin
      mono_hit <= (clear | ~lock_enable) ? 4'd0 : mono_in;
      m1_hit <= (clear | ~lock_enable) ? 4'd0 : m1_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        hit_mass[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        hit_mass[i] <= event_mass[i];
      end
    end
  end

  // Add the four lanes of each window
  logic [2:0]  mono_count_sum;
  logic [2:0]  m1_count_sum;
  logic [20:0] mono_mass_sum;
  logic [20:0] m1_mass_sum;

  always_comb begin
    mono_count_sum = '0;
    m1_count_sum = '0;
    mono_mass_sum = '0;
    m1_mass_sum = '0;
    for (int i = 0; i < 4; i++) begin
      mono_count_sum = mono_count_sum + 3'(mono_hit[i]);
      m1_count_sum = m1_count_sum + 3'(m1_hit[i]);
      mono_mass_sum = mono_mass_sum + (mono_hit[i] ? 21'(hit_mass[i]) : 21'd0);
      m1_mass_sum = m1_mass_sum + (m1_hit[i] ? 21'(hit_mass[i]) : 21'd0);
    end
  end

  // Register the lane sums
  logic [2:0]  mono_count;
  logic [2:0]  m1_count;
  logic [20:0] mono_mass;
  logic [20:0] m1_mass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mono_count <= '0;
      m1_count <= '0;
      mono_mass <= '0;
      m1_mass <= '0;
    end else if (clear) begin
      mono_count <= '0;
      m1_count <= '0;
      mono_mass <= '0;
      m1_mass <= '0;
    end else begin
      mono_count <= mono_count_sum;
      m1_count <= m1_count_sum;
      mono_mass <= mono_mass_sum;
      m1_mass <= m1_mass_sum;
    end
  end

  assign busy = (mono_hit != 4'd0) | (m1_hit != 4'd0) | (mono_count != 3'd0) | (m1_count != 3'd0);

  // Accumulate
  // A count that wraps past 2^24 - 1 sets overflow until the next clear. The sums are then meaningless and the
  // update rejects the window.
  logic [24:0] n0_next;
  logic [24:0] n1_next;
  logic        accumulate;
  logic        accumulate_clk;

  assign n0_next = {1'b0, n0} + 25'(mono_count);
  assign n1_next = {1'b0, n1} + 25'(m1_count);
  assign accumulate = clear | (mono_count != 3'd0) | (m1_count != 3'd0);

  gsac_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      n0 <= '0;
      s0 <= '0;
      n1 <= '0;
      s1 <= '0;
      overflow <= 1'b0;
    end else if (clear) begin
      n0 <= '0;
      s0 <= '0;
      n1 <= '0;
      s1 <= '0;
      overflow <= 1'b0;
    end else begin
      n0 <= n0_next[23:0];
      s0 <= s0 + 43'(mono_mass);
      n1 <= n1_next[23:0];
      s1 <= s1 + 43'(m1_mass);
      overflow <= overflow | n0_next[24] | n1_next[24];
    end
  end

endmodule
