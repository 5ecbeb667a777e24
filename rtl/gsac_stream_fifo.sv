// Dual-clock stream FIFO

module gsac_stream_fifo (
  input  logic        clk_core,
  // The assertions below take the resets as their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [10:0] level,
  output logic        in_reset_core,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  // Core side
  logic        host_held_core;
  logic        host_acknowledged;
  logic        write_enable;
  logic [9:0]  write_binary;
  logic [9:0]  write_binary_next;
  logic [9:0]  write_gray;
  logic        write_pointer_clock;
  logic [9:0]  read_gray_core;
  logic [9:0]  read_binary_core;
  logic [9:0]  words_written;
  logic [9:0]  level_count;

  // Host side
  /* verilator lint_off SYNCASYNCNET */
  logic        host_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        core_ready_host;
  logic        core_in_reset_host;
  logic        core_cleared;
  logic        hold_request;
  logic        host_held;
  logic        read_hold;
  logic [9:0]  write_gray_host;
  logic        empty;
  logic        read_enable;
  logic [9:0]  fetch_binary;
  logic [9:0]  fetch_binary_next;
  logic [9:0]  fetch_gray;
  logic        fetch_pointer_clock;
  logic        hand_over;
  logic [9:0]  read_binary;
  logic [9:0]  read_binary_next;
  logic [9:0]  read_gray;
  logic        read_pointer_clock;
  logic [63:0] read_data;
  logic        pending_valid;
  logic        capture;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_clock;

  // Output stage
  logic        take;
  logic        output_free;
  logic [10:0] packet_count;
  logic [10:0] count_after;
  logic        packet_open;
  logic        last_position;
  logic        close_pending;
  logic        closing;
  logic        move;
  logic        load_output;
  logic        output_stored;
  logic        output_clock;
  logic        packet_clock;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Clear both pointer sets on a reset of either side
  // The core side leaves reset only after the host side has held and let go again, and the host side reads
  // only after the core side has shown that it cleared. Neither side then moves its pointer while the other
  // may still hold an old one.

  // Follow the host side's hold on the core clock
  gsac_sync #(
    .WIDTH (1)
  ) u_host_held_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (host_held),
    .q     (host_held_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_acknowledged <= 1'b0;
      in_reset_core <= 1'b1;
    end else begin
      host_acknowledged <= host_acknowledged | host_held_core;
      in_reset_core <= !host_acknowledged | host_held_core;
    end
  end

  // Synchronize the host reset and the core side's state
  gsac_reset_sync u_host_reset_sync (
    .clk         (clk_host),
    .reset_in_n  (rst_host_n),
    .test_mode   (test_mode),
    .reset_out_n (host_rst_n)
  );

  gsac_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     ({host_acknowledged, in_reset_core}),
    .q     ({core_ready_host, core_in_reset_host})
  );

  // Hold reads while the core is in reset, and after a host reset until the core side has cleared
  assign hold_request = !core_ready_host | !core_cleared;

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      core_cleared <= 1'b0;
      host_held <= 1'b1;
    end else begin
      core_cleared <= core_cleared | core_in_reset_host;
      host_held <= hold_request;
    end
  end

  // Release one cycle late, so that the write pointer seen here is the cleared one.
  assign read_hold = hold_request | host_held;

  // Step the write pointer
  assign write_enable = write_valid & !in_reset_core;
  assign write_binary_next = write_binary + 10'd1;

  gsac_clock_gate u_write_pointer_gate (
    .clk         (clk_core),
    .enable      (write_enable | in_reset_core),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (in_reset_core) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Bring the read pointer to the core clock
  gsac_sync #(
    .WIDTH (10)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // Decode the read pointer a cycle ahead of the level
  // A host reset clears the read pointer in many bits at once, and the hold flag can arrive a cycle after them.
  // The extra stage keeps that mixed value out of the level until the core side is in reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary_core <= '0;
    end else begin
      read_binary_core <= gray_to_binary(read_gray_core);
    end
  end

  assign words_written = write_binary + {9'd0, write_enable};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      level_count <= '0;
    end else if (in_reset_core) begin
      level_count <= '0;
    end else begin
      level_count <= words_written - read_binary_core;
    end
  end

  // The pointers are 10 bits for 512 words, so the level never reaches bit 10.
  assign level = {1'b0, level_count};

  // Store even bins in lane 0 and odd bins in lane 1
  gsac_sram_2p u_lane0 (
    .write_clk     (clk_core),
    .read_clk      (clk_host),
    .read_enable   (read_enable),
    .read_address  (fetch_binary[8:0]),
    .read_data     (read_data[31:0]),
    .write_enable  (write_enable),
    .write_address (write_binary[8:0]),
    .write_data    (write_data[31:0])
  );

  gsac_sram_2p u_lane1 (
    .write_clk     (clk_core),
    .read_clk      (clk_host),
    .read_enable   (read_enable),
    .read_address  (fetch_binary[8:0]),
    .read_data     (read_data[63:32]),
    .write_enable  (write_enable),
    .write_address (write_binary[8:0]),
    .write_data    (write_data[63:32])
  );

  // Bring the write pointer to the host clock
  gsac_sync #(
    .WIDTH (10)
  ) u_write_pointer_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     (write_gray),
    .q     (write_gray_host)
  );

  // Read ahead
  // A read leaves its word pending on the macro outputs, which hold it until the next read. A new read is
  // issued only when the pending word is captured in the same cycle, so three words (output, capture and
  // pending) keep a word a cycle flowing with m_axis_tready high. A pending close stops the capture register
  // from moving on, which keeps the packet count out of the path from m_axis_tready to the macros.
  assign empty = fetch_gray == write_gray_host;
  assign take = m_axis_tvalid & m_axis_tready;
  assign output_free = !m_axis_tvalid | m_axis_tready;
  assign move = output_free & capture_valid & !close_pending & !read_hold;
  assign capture = pending_valid & (!capture_valid | move) & !read_hold;
  assign read_enable = !read_hold & !empty & (!pending_valid | capture);
  assign fetch_binary_next = fetch_binary + 10'd1;

  gsac_clock_gate u_fetch_pointer_gate (
    .clk         (clk_host),
    .enable      (read_enable | read_hold),
    .test_enable (scan_en),
    .gated_clk   (fetch_pointer_clock)
  );

  always_ff @(posedge fetch_pointer_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fetch_binary <= '0;
      fetch_gray <= '0;
    end else if (read_hold) begin
      fetch_binary <= '0;
      fetch_gray <= '0;
    end else begin
      fetch_binary <= fetch_binary_next;
      fetch_gray <= fetch_binary_next ^ (fetch_binary_next >> 1);
    end
  end

  // Step the read pointer when the host takes a stored word
  // The core counts a word as held until the host has it, so a host reset that loses words read ahead
  // still finds the FIFO occupied and aborts the readout.
  assign hand_over = take & output_stored;
  assign read_binary_next = read_binary + 10'd1;

  gsac_clock_gate u_read_pointer_gate (
    .clk         (clk_host),
    .enable      (hand_over | read_hold),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Drop prefetched words while the read side holds
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pending_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      pending_valid <= read_enable | (pending_valid & !capture & !read_hold);
      capture_valid <= capture | (capture_valid & !move & !read_hold);
    end
  end

  // Register the read data with no logic in front
  gsac_clock_gate u_capture_gate (
    .clk         (clk_host),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= read_data;
    end
  end

  // Find the packet position after this cycle's handshake
  assign count_after = (take & m_axis_tlast) ? 11'd0 : packet_count + {10'd0, take};
  assign packet_open = count_after != 11'd0;
  assign last_position = count_after == 11'd1023;

  // Close a packet cut by a core reset
  // Zero words end it, with tlast on the closing one. Where the closing word would be word 1,024, a zero word
  // without tlast goes first, so that a cut packet never has the length of a whole spectrum.
  assign closing = close_pending & packet_open;

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= read_hold | (close_pending & !(output_free & (!packet_open | !last_position)));
    end
  end

  // Load the output register
  assign load_output = (output_free & closing) | move;

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= load_output | (m_axis_tvalid & !m_axis_tready);
    end
  end

  gsac_clock_gate u_output_gate (
    .clk         (clk_host),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (closing) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= !last_position;
    end else begin
      m_axis_tdata <= capture_data;
      m_axis_tlast <= last_position;
    end
  end

  // Mark an output word that was read from the FIFO
  // A word left on the output through a hold was read before the pointers were cleared, so it no longer counts.
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      output_stored <= 1'b0;
    end else begin
      output_stored <= !read_hold & (load_output ? !closing : output_stored);
    end
  end

  // Count words taken in the packet
  // The count reaches 1,024 only after a zero word without tlast, and the closing word then resets it.
  gsac_clock_gate u_packet_gate (
    .clk         (clk_host),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      packet_count <= '0;
    end else if (m_axis_tlast) begin
      packet_count <= '0;
    end else begin
      packet_count <= packet_count + 11'd1;
    end
  end

  // Check that each Gray pointer steps one bit a cycle
  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !in_reset_core |=> $onehot0(write_gray ^ $past(write_gray)));

  assert property (@(posedge clk_host) disable iff (!host_rst_n)
    !read_hold |=> $onehot0(read_gray ^ $past(read_gray)));

  // Check that the host never takes more stored words than were read
  assert property (@(posedge clk_host) disable iff (!host_rst_n)
    !read_hold |-> (fetch_binary - read_binary) <= 10'd3);

  // Check that no write meets a full FIFO
  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    write_enable |-> level_count < 10'd512);

  // Check that an offered word stays until it is taken
  assert property (@(posedge clk_host) disable iff (!host_rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));

endmodule
