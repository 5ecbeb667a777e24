// Spectrum readout and clear

module gsac_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_readout,
  input  logic        start_clear,
  input  logic        all_idle,
  input  logic [3:0]  applied_disable,
  output logic [3:0]  readout_disable,
  output logic        readout_busy,
  output logic        clear_busy,
  output logic        command_ignored_pulse,
  output logic        abort_pulse,

  output logic        rd_valid,
  output logic [9:0]  rd_word,

  input  logic        rdata_valid,
  input  logic [31:0] rdata_even0,
  input  logic [31:0] rdata_even1,
  input  logic [31:0] rdata_even2,
  input  logic [31:0] rdata_even3,
  input  logic [31:0] rdata_odd0,
  input  logic [31:0] rdata_odd1,
  input  logic [31:0] rdata_odd2,
  input  logic [31:0] rdata_odd3,

  output logic        fifo_write,
  output logic [63:0] fifo_data,
  input  logic [10:0] fifo_level,
  input  logic        fifo_in_reset
);

  logic        busy;
  logic        accept_readout;
  logic        accept_clear;
  logic        accept;
  logic        ignored;

  logic        running;
  logic        start_issue;
  logic        issue;
  logic        credit;
  logic        all_issued;
  logic        returned;
  logic        finishing;
  logic        abort;
  logic        stream_open;
  logic        fifo_in_reset_last;

  logic [4:0]  settle_count;
  logic        settle_clock;
  logic [10:0] word_count;
  logic        word_clock;
  logic [9:0]  in_flight;
  logic        in_flight_clock;

  logic        readout_mask_clock;

  logic        s0_valid;
  logic        s0_clock;
  logic [31:0] s0_even [4];
  logic [31:0] s0_odd [4];

  logic        s1_valid;
  logic        s1_clock;
  logic [32:0] s1_even_low;
  logic [32:0] s1_even_high;
  logic [32:0] s1_odd_low;
  logic [32:0] s1_odd_high;

  logic        s2_valid;
  logic        s2_clock;
  logic [33:0] even_total;
  logic [33:0] odd_total;

  // Accept a command only while idle
  assign busy = readout_busy | clear_busy;
  assign accept_readout = start_readout & !busy;
  assign accept_clear = start_clear & !start_readout & !busy;
  assign accept = accept_readout | accept_clear;

  // A clear that meets a readout in one cycle is ignored, and the readout runs.
  assign ignored = (start_readout & busy) | (start_clear & (busy | start_readout));

  // Count 16 cycles for the enable and idle registers to settle
  gsac_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (accept | (busy & !settle_count[4])),
    .test_enable (scan_en),
    .gated_clk   (settle_clock)
  );

  always_ff @(posedge settle_clock or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (accept) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Enter the banks once the partitions are idle and no word of an earlier command is left
  assign start_issue = busy & !running & settle_count[4] & all_idle & (in_flight == '0);

  // Issue while words are left and, for a readout, the stream FIFO has room
  assign all_issued = word_count[10] | (rd_valid & (&word_count[9:0]));
  assign credit = ({1'b0, fifo_level} + {2'b0, in_flight}) < 12'd512;
  assign issue = running & !all_issued & (clear_busy | (credit & !fifo_in_reset));

  // Abort a readout when the stream FIFO enters reset
  // Only the rise counts, so a readout that starts while the FIFO is still in reset waits for it instead. A
  // readout stays open after its last word is written until the host has taken every word, and the open flag
  // lags the level by a cycle, so the level that a host reset clears never closes it before the abort.
  assign abort = (readout_busy | stream_open) & fifo_in_reset & !fifo_in_reset_last;

  // End when the last word leaves the sum pipeline
  assign returned = s2_valid;
  assign finishing = running & word_count[10] & returned & (in_flight == 10'd1);

  // Track the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      clear_busy <= 1'b0;
      running <= 1'b0;
      rd_valid <= 1'b0;
      stream_open <= 1'b0;
      fifo_in_reset_last <= 1'b0;
      command_ignored_pulse <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      readout_busy <= accept_readout | (readout_busy & !finishing & !abort);
      clear_busy <= accept_clear | (clear_busy & !finishing);
      running <= (start_issue | running) & !finishing & !abort;
      rd_valid <= issue;
      stream_open <= !fifo_in_reset & (readout_busy | (stream_open & (fifo_level != 11'd0)));
      fifo_in_reset_last <= fifo_in_reset;
      command_ignored_pulse <= ignored;
      abort_pulse <= abort;
    end
  end

  // Step the word on the bus after each issue
  // Between issues rd_word already holds the next word, and bit 10 marks that word 1,023 has gone out.
  gsac_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept | rd_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (accept) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 11'd1;
    end
  end

  assign rd_word = word_count[9:0];

  // Count words between issue and the FIFO write
  gsac_clock_gate u_in_flight_gate (
    .clk         (clk),
    .enable      (issue ^ returned),
    .test_enable (scan_en),
    .gated_clk   (in_flight_clock)
  );

  always_ff @(posedge in_flight_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (issue) begin
      in_flight <= in_flight + 10'd1;
    end else begin
      in_flight <= in_flight - 10'd1;
    end
  end

  // Follow each word down the pipeline
  // Words of a clear, and words still in flight after an abort, are counted out but never written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      s0_valid <= rdata_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      fifo_write <= s1_valid & readout_busy & running;
    end
  end

  // Take the disable mask at the start of a readout
  gsac_clock_gate u_readout_mask_gate (
    .clk         (clk),
    .enable      (accept_readout),
    .test_enable (scan_en),
    .gated_clk   (readout_mask_clock)
  );

  always_ff @(posedge readout_mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_disable <= '0;
    end else begin
      readout_disable <= applied_disable;
    end
  end

  // Capture the partitions' words
  // The four partitions sit up to about a millimetre away, so their words get a cycle of wire before the adders.
  // A disabled anode's words are zeroed here, while its bins are still cleared.
  gsac_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (rdata_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_clock)
  );

  always_ff @(posedge s0_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int anode = 0; anode < 4; anode++) begin
        s0_even[anode] <= '0;
        s0_odd[anode] <= '0;
      end
    end else begin
      s0_even[0] <= rdata_even0 & ~{32{readout_disable[0]}};
      s0_even[1] <= rdata_even1 & ~{32{readout_disable[1]}};
      s0_even[2] <= rdata_even2 & ~{32{readout_disable[2]}};
      s0_even[3] <= rdata_even3 & ~{32{readout_disable[3]}};
      s0_odd[0] <= rdata_odd0 & ~{32{readout_disable[0]}};
      s0_odd[1] <= rdata_odd1 & ~{32{readout_disable[1]}};
      s0_odd[2] <= rdata_odd2 & ~{32{readout_disable[2]}};
      s0_odd[3] <= rdata_odd3 & ~{32{readout_disable[3]}};
    end
  end

  // Add anode pairs
  gsac_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock or negedge rst_n) begin
    if (!rst_n) begin
      s1_even_low <= '0;
      s1_even_high <= '0;
      s1_odd_low <= '0;
      s1_odd_high <= '0;
    end else begin
      s1_even_low <= {1'b0, s0_even[0]} + {1'b0, s0_even[1]};
      s1_even_high <= {1'b0, s0_even[2]} + {1'b0, s0_even[3]};
      s1_odd_low <= {1'b0, s0_odd[0]} + {1'b0, s0_odd[1]};
      s1_odd_high <= {1'b0, s0_odd[2]} + {1'b0, s0_odd[3]};
    end
  end

  // Add the pairs and saturate
  assign even_total = {1'b0, s1_even_low} + {1'b0, s1_even_high};
  assign odd_total = {1'b0, s1_odd_low} + {1'b0, s1_odd_high};

  gsac_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data <= '0;
    end else begin
      fifo_data[31:0] <= even_total[31:0] | {32{|even_total[33:32]}};
      fifo_data[63:32] <= odd_total[31:0] | {32{|odd_total[33:32]}};
    end
  end

endmodule
