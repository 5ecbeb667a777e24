// Bin bank read-modify-write

module gsac_bank (
  input  logic        clk,
  // The assertions take the reset as their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic [9:0]  op_word,
  input  logic [7:0]  op_weight,
  input  logic        op_clear,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        busy
);

  logic        b0_valid;
  logic [9:0]  b0_word;
  logic [7:0]  b0_weight;
  logic        b0_clear;
  logic        b0_clock;
  logic [1:0]  b0_macro;

  logic        b1_valid;
  logic [9:0]  b1_word;
  logic [7:0]  b1_weight;
  logic        b1_clear;
  logic        b1_clock;
  logic [1:0]  b1_macro;

  logic        b2_valid;
  logic [9:0]  b2_word;
  logic [7:0]  b2_weight;
  logic        b2_clear;
  logic        b2_clock;

  logic        b3_valid;
  logic [9:0]  b3_word;
  logic [31:0] b3_data;
  logic        b3_clock;

  logic        retired_valid;
  logic [9:0]  retired_word;
  logic [31:0] retired_data;
  logic        retired_clock;

  logic        match_distance1;
  logic        match_distance2;
  logic        match_distance3;
  logic        select_latest;
  logic        select_earlier;
  logic [1:0]  select_macro;
  logic [31:0] earlier_result;

  logic [1:0]  read_enable;
  logic [1:0]  write_enable;
  logic [31:0] macro_data [2];
  logic [31:0] read_data [2];

  logic [31:0] count;
  logic [32:0] sum;
  logic [31:0] result;
  logic        rd_load;
  logic        rd_clock;

  // Track pipeline occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      retired_valid <= 1'b0;
      rd_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      b0_valid <= op_valid;
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      retired_valid <= b3_valid;
      rd_valid <= rd_load;
      busy <= op_valid | b0_valid | b1_valid | b2_valid;
    end
  end

  // Register the operation
  gsac_clock_gate u_b0_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (b0_clock)
  );

  always_ff @(posedge b0_clock or negedge rst_n) begin
    if (!rst_n) begin
      b0_word <= '0;
      b0_weight <= '0;
      b0_clear <= 1'b0;
    end else begin
      b0_word <= op_word;
      b0_weight <= op_weight;
      b0_clear <= op_clear;
    end
  end

  // Read the selected macro
  assign b0_macro = {b0_word[9], ~b0_word[9]};
  assign read_enable = {2{b0_valid}} & b0_macro;

  // Carry the operation into B1
  gsac_clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (b0_valid),
    .test_enable (scan_en),
    .gated_clk   (b1_clock)
  );

  always_ff @(posedge b1_clock or negedge rst_n) begin
    if (!rst_n) begin
      b1_word <= '0;
      b1_weight <= '0;
      b1_clear <= 1'b0;
    end else begin
      b1_word <= b0_word;
      b1_weight <= b0_weight;
      b1_clear <= b0_clear;
    end
  end

  assign b1_macro = {b1_word[9], ~b1_word[9]};

  // Instantiate both macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        read_clock;
    logic [31:0] captured;

    gsac_sram_2p u_sram (
      .write_clk     (clk),
      .read_clk      (clk),
      .read_enable   (read_enable[m]),
      .read_address  (b0_word[8:0]),
      .read_data     (macro_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (b3_word[8:0]),
      .write_data    (b3_data)
    );

    gsac_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (b1_valid & b1_macro[m]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    // Capture read data at the pins
    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= macro_data[m];
      end
    end

    assign read_data[m] = captured;
  end

  // The read in B0 misses the writes of the three ops ahead, and the write three ahead
  // lands on the read's own edge, where the macro returns undefined data. Compare the
  // word with those ops in B1 and register a one-hot select, so B2 sees only a 4:1 mux.
  assign match_distance1 = b2_valid & (b2_word == b1_word);
  assign match_distance2 = b3_valid & (b3_word == b1_word);
  assign match_distance3 = retired_valid & (retired_word == b1_word);

  // Register the B2 operation and select
  gsac_clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .gated_clk   (b2_clock)
  );

  // The results of the ops two and three ahead already exist in B1, so the younger
  // match is taken here and B2 forwards only the op one ahead.
  always_ff @(posedge b2_clock or negedge rst_n) begin
    if (!rst_n) begin
      b2_word <= '0;
      b2_weight <= '0;
      b2_clear <= 1'b0;
      select_latest <= 1'b0;
      select_earlier <= 1'b0;
      select_macro <= '0;
      earlier_result <= '0;
    end else begin
      b2_word <= b1_word;
      b2_weight <= b1_weight;
      b2_clear <= b1_clear;
      select_latest <= match_distance1;
      select_earlier <= ~match_distance1 & (match_distance2 | match_distance3);
      select_macro <= {2{~(match_distance1 | match_distance2 | match_distance3)}} & b1_macro;
      earlier_result <= match_distance2 ? b3_data : retired_data;
    end
  end

  // Select the current count
  assign count = ({32{select_latest}} & b3_data)
               | ({32{select_earlier}} & earlier_result)
               | ({32{select_macro[0]}} & read_data[0])
               | ({32{select_macro[1]}} & read_data[1]);

  // Add the weight with saturation
  assign sum = {1'b0, count} + {25'd0, b2_weight};

  always_comb begin
    if (b2_clear) begin
      result = '0;
    end else if (sum[32]) begin
      result = '1;
    end else begin
      result = sum[31:0];
    end
  end

  // Register the write
  gsac_clock_gate u_b3_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (b3_clock)
  );

  always_ff @(posedge b3_clock or negedge rst_n) begin
    if (!rst_n) begin
      b3_word <= '0;
      b3_data <= '0;
    end else begin
      b3_word <= b2_word;
      b3_data <= result;
    end
  end

  // Write the selected macro
  assign write_enable = {2{b3_valid}} & {b3_word[9], ~b3_word[9]};

  // Keep the op that wrote last
  gsac_clock_gate u_retired_gate (
    .clk         (clk),
    .enable      (b3_valid),
    .test_enable (scan_en),
    .gated_clk   (retired_clock)
  );

  always_ff @(posedge retired_clock or negedge rst_n) begin
    if (!rst_n) begin
      retired_word <= '0;
      retired_data <= '0;
    end else begin
      retired_word <= b3_word;
      retired_data <= b3_data;
    end
  end

  // Return the old count of a clear
  assign rd_load = b2_valid & b2_clear;

  gsac_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (rd_clock)
  );

  always_ff @(posedge rd_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= count;
    end
  end

  // Check the forward select
  forward_select_onehot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    b2_valid |-> $onehot({select_latest, select_earlier, select_macro})
  );

  // Check the same-edge collision
  read_write_collision_forwarded: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (b2_valid && select_macro != 2'b00) |-> !$past(b0_valid && b3_valid && b0_word == b3_word, 2)
  );

endmodule
