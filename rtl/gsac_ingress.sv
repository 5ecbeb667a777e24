// Time stamp ingress

module gsac_ingress #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ts_valid,
  input  logic [21:0] ts_time,
  input  logic        ts_push,

  input  logic        acq_enable,
  input  logic        cal_valid,
  input  logic        commit,

  output logic        out_stamp,
  output logic        out_push,
  output logic [21:0] out_time,

  output logic        commit_due,
  output logic        drop,
  output logic        busy
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(FIFO_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] STAMP_LIMIT = COUNT_WIDTH'(FIFO_DEPTH - 2);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(FIFO_DEPTH);

  // Register the pins
  logic        pin_valid;
  logic [21:0] pin_time;
  logic        pin_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_time <= '0;
      pin_push <= 1'b0;
    end else begin
      pin_valid <= ts_valid;
      pin_time <= ts_time;
      pin_push <= ts_push;
    end
  end

  // Arm on the first push while enabled
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= acq_enable & (armed | pin_push);
    end
  end

  // Admit every push, stamps with room to spare
  // A push that finds the FIFO full waits in a count and takes the next free entry. Stamps are refused
  // meanwhile, because they belong behind that push.
  logic [COUNT_WIDTH-1:0] count;
  logic [3:0]             waiting_pushes;
  logic                   full;
  logic                   push_waits;
  logic                   push_write;
  logic                   room;
  logic                   accept;
  logic                   write;

  assign full = count == FULL;
  assign push_waits = waiting_pushes != 4'd0;
  assign push_write = (pin_push | push_waits) & ~full;
  assign room = count <= STAMP_LIMIT;
  assign accept = pin_valid & acq_enable & cal_valid & armed & room & ~push_waits;
  assign write = push_write | accept;
  assign drop = pin_valid & ~accept;

  // Count the pushes that wait for an entry
  logic waiting_clk;
  logic push_joins;
  logic push_leaves;

  assign push_joins = pin_push & (full | push_waits) & (waiting_pushes != 4'hF);
  assign push_leaves = push_waits & ~full;

  gsac_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (push_joins ^ push_leaves),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_pushes <= '0;
    end else if (push_joins) begin
      waiting_pushes <= waiting_pushes + 4'd1;
    end else begin
      waiting_pushes <= waiting_pushes - 4'd1;
    end
  end

  // Store entries
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FIFO_DEPTH-1:0]    entry_push;
  logic [FIFO_DEPTH-1:0]    entry_stamp;
  logic [21:0]              entry_time [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    gsac_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_push[i] <= 1'b0;
        entry_stamp[i] <= 1'b0;
        entry_time[i] <= '0;
      end else begin
        entry_push[i] <= push_write;
        entry_stamp[i] <= accept;
        entry_time[i] <= pin_time;
      end
    end
  end

  // Hold entries behind a push until its commit
  // A commit that arrives early makes the lag negative, so the counts are compared as a wrapped difference.
  logic [7:0] push_count;
  logic [7:0] commit_count;
  logic [7:0] commit_lag;
  logic       head_push;
  logic       head_stamp;
  logic       read;

  assign commit_lag = push_count - commit_count;
  assign commit_due = (commit_lag != 8'd0) & ~commit_lag[7];
  assign head_push = entry_push[read_pointer];
  assign head_stamp = entry_stamp[read_pointer];
  assign read = (count != '0) & ~commit_due;

  // Register the head entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_stamp <= 1'b0;
      out_push <= 1'b0;
      out_time <= '0;
    end else begin
      out_stamp <= read & head_stamp;
      out_push <= read & head_push;
      out_time <= entry_time[read_pointer];
    end
  end

  // Advance the write pointer
  logic write_pointer_clk;

  gsac_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_pointer == LAST_ENTRY) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Advance the read pointer
  logic read_pointer_clk;

  gsac_clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_pointer == LAST_ENTRY) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Count entries
  logic count_clk;

  gsac_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write ^ read),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write) begin
      count <= count + 1'b1;
    end else begin
      count <= count - 1'b1;
    end
  end

  // Count stamps held
  logic [COUNT_WIDTH-1:0] stamps;
  logic                   stamp_leaves;
  logic                   stamps_clk;

  assign stamp_leaves = read & head_stamp;

  gsac_clock_gate u_stamps_gate (
    .clk         (clk),
    .enable      (accept ^ stamp_leaves),
    .test_enable (scan_en),
    .gated_clk   (stamps_clk)
  );

  always_ff @(posedge stamps_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamps <= '0;
    end else if (accept) begin
      stamps <= stamps + 1'b1;
    end else begin
      stamps <= stamps - 1'b1;
    end
  end

  assign busy = accept | (stamps != '0) | out_stamp;

  // Count pushes read
  logic push_count_clk;

  gsac_clock_gate u_push_count_gate (
    .clk         (clk),
    .enable      (read & head_push),
    .test_enable (scan_en),
    .gated_clk   (push_count_clk)
  );

  always_ff @(posedge push_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= '0;
    end else begin
      push_count <= push_count + 1'b1;
    end
  end

  // Count commits
  logic commit_count_clk;

  gsac_clock_gate u_commit_count_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_count_clk)
  );

  always_ff @(posedge commit_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= commit_count + 1'b1;
    end
  end

endmodule
