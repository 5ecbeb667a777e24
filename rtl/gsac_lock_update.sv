// Commit control and lock-mass update

module gsac_lock_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_strobe,
  input  logic        lock_push0,
  input  logic        lock_push1,
  input  logic        lock_push2,
  input  logic        lock_push3,
  input  logic        lock_enable,
  input  logic [15:0] lock_pushes,
  input  logic [23:0] min_count,
  input  logic [26:0] lock_ref,
  input  logic [26:0] spacing_min,
  input  logic [26:0] spacing_max,
  input  logic [15:0] ratio_min,
  input  logic [15:0] ratio_max,
  input  logic [7:0]  commit_timeout,
  input  logic        apply_toggle,
  input  logic        axi_in_reset,
  input  logic [31:0] pending_a,
  input  logic [31:0] pending_b,
  input  logic [31:0] pending_c,
  input  logic [23:0] n0,
  input  logic [42:0] s0,
  input  logic [23:0] n1,
  input  logic [42:0] s1,
  input  logic        overflow,
  input  logic        busy,
  output logic [31:0] coef_a,
  output logic [31:0] coef_b,
  output logic [31:0] coef_c,
  output logic        coef_commit,
  output logic        cal_valid,
  output logic        tracker_clear,
  output logic [31:0] work_a,
  output logic [31:0] work_b,
  output logic [31:0] work_c,
  output logic [31:0] lock_ratio,
  output logic [26:0] lock_mono,
  output logic [26:0] lock_m1,
  output logic [15:0] commit_latency,
  output logic        apply_pending,
  output logic        lock_busy,
  output logic        push_pulse,
  output logic        commit_pulse,
  output logic        update_pulse,
  output logic        reject_pulse,
  output logic        timeout_pulse,
  output logic        overflow_pulse
);

  localparam int FIFO_BITS = 3;
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;
  localparam logic [5:0] CENTROID_STEPS = 6'd27;
  localparam logic [5:0] QUOTIENT_STEPS = 6'd32;
  localparam logic [5:0] ROOT_STEPS = 6'd31;
  localparam logic [5:0] PRODUCT_STEPS = 6'd16;
  localparam logic [31:0] RATIO_ONE = 32'h4000_0000;

  typedef enum logic [3:0] {
    IDLE,
    CENTROID,
    CHECK,
    QUOTIENT,
    TOTAL,
    ROOT,
    SLOPE,
    LOAD,
    FIRE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [5:0]  step_count;
  logic        commit_load;
  logic        commit_fire;

  assign commit_load = (state == LOAD);
  assign commit_fire = (state == FIRE);
  assign lock_busy = (state != IDLE) & ~commit_load & ~commit_fire;

  // Free-running cycle count
  logic [15:0] time_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
      push_pulse <= 1'b0;
    end else begin
      time_now <= time_now + 16'd1;
      push_pulse <= push_strobe;
    end
  end

  // Count push strobes
  logic [7:0]  push_count;
  logic        push_clk;

  gsac_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_strobe),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= '0;
    end else begin
      push_count <= push_count + 8'd1;
    end
  end

  // Record strobe times, oldest pending push at the commit count
  // A strobe that finds the FIFO full is counted and recorded when an entry frees, so its push still commits in
  // order and only its latency and timeout start late.
  logic [7:0]  write_count;
  logic [7:0]  commit_count;
  logic [7:0]  fifo_used;
  logic        record;
  logic        record_clk;
  logic [15:0] strobe_time [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_clk;

  assign fifo_used = write_count - commit_count;
  assign record = (push_strobe | (push_count != write_count)) & (fifo_used != 8'(FIFO_DEPTH));

  gsac_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 8'd1;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic [15:0] entry_time;

    gsac_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record & (write_count[FIFO_BITS-1:0] == FIFO_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_time <= '0;
      end else begin
        entry_time <= time_now;
      end
    end

    assign strobe_time[e] = entry_time;
  end

  // Age of the oldest pending push
  logic        head_valid;
  logic [15:0] head_time;
  logic [15:0] head_age;
  logic [7:0]  timeout_cycles;

  assign head_valid = (write_count != commit_count);
  assign head_time = strobe_time[commit_count[FIFO_BITS-1:0]];
  assign head_age = time_now - head_time;
  assign timeout_cycles = (commit_timeout == 8'd0) ? 8'd1 : commit_timeout;

  // Count echoes per anode
  // A partition that echoes after its push timed out stays behind the commit count, so its late echo never counts
  // for the next push.
  logic [3:0]  echo;
  logic [7:0]  echo_lead [4];
  logic [3:0]  echoed;
  logic [3:0]  echo_clk;

  assign echo = {lock_push3, lock_push2, lock_push1, lock_push0};

  for (genvar n = 0; n < 4; n++) begin : g_echo
    logic [7:0]  count;

    gsac_clock_gate u_echo_gate (
      .clk         (clk),
      .enable      (echo[n]),
      .test_enable (scan_en),
      .gated_clk   (echo_clk[n])
    );

    always_ff @(posedge echo_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 8'd1;
      end
    end

    assign echo_lead[n] = count - commit_count;
    assign echoed[n] = ~echo_lead[n][7] & (echo_lead[n] != 8'd0);
  end

  // Register the state of the oldest push
  logic head_ready;
  logic head_echoed;
  logic head_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_echoed <= 1'b0;
      head_late <= 1'b0;
    end else begin
      head_ready <= head_valid;
      head_echoed <= &echoed;
      head_late <= (head_age >= 16'(timeout_cycles));
    end
  end

  // Lock window
  logic [15:0] window_count;
  logic        window_closes;
  logic        window_update;
  logic        apply_taken;

  assign window_closes = ({1'b0, window_count} + 17'd1) >= {1'b0, lock_pushes};
  assign apply_pending = apply_toggle ^ apply_taken;
  assign window_update = window_closes & lock_enable & ~apply_pending;

  // Choose the next commit
  // The bus holds still for a cycle after each commit pulse, so no decision is taken while coef_commit is high.
  logic decide;
  logic go_update;
  logic go_commit;
  logic count_fail;

  assign decide = (state == IDLE) & ~coef_commit & head_ready;

  // Abandon an update when the next push strobe comes, so that commits never fall behind the pushes
  logic later_push;

  assign later_push = (push_count - commit_count) > 8'd1;
  assign go_update = decide & head_echoed & window_update & ~busy;
  assign go_commit = decide & (head_echoed ? ~window_update : head_late);
  assign count_fail = (n0 < min_count) | (n0 == 24'd0) | (n1 == 24'd0) | overflow;

  // Datapath units
  logic        divider_a_load;
  logic        divider_a_step;
  logic [26:0] divider_a_high;
  logic [31:0] divider_a_low;
  logic [26:0] divider_a_divisor;
  logic [31:0] quotient_a;
  logic        divider_b_load;
  logic        divider_b_step;
  logic [26:0] quotient_b;
  logic        multiplier_load;
  logic        multiplier_step;
  logic signed [32:0] multiplicand;
  logic [31:0] multiplier_operand;
  logic signed [64:0] product;
  logic        sqrt_load;
  logic        sqrt_step;
  logic [30:0] root;

  gsac_divider #(
    .DIVISOR_WIDTH  (27),
    .QUOTIENT_WIDTH (32)
  ) u_divider_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (divider_a_load),
    .step          (divider_a_step),
    .dividend_high (divider_a_high),
    .dividend_low  (divider_a_low),
    .divisor       (divider_a_divisor),
    .quotient      (quotient_a)
  );

  gsac_divider #(
    .DIVISOR_WIDTH  (24),
    .QUOTIENT_WIDTH (27)
  ) u_divider_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (divider_b_load),
    .step          (divider_b_step),
    .dividend_high (s1[42:19]),
    .dividend_low  ({s1[18:0], 8'd0}),
    .divisor       (n1),
    .quotient      (quotient_b)
  );

  gsac_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (multiplier_load),
    .step         (multiplier_step),
    .multiplicand (multiplicand),
    .multiplier   (multiplier_operand),
    .product      (product)
  );

  gsac_sqrt #(
    .VALUE_WIDTH (32),
    .ROOT_WIDTH  (31)
  ) u_sqrt (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sqrt_load),
    .step    (sqrt_step),
    .value   (product[61:30]),
    .root    (root)
  );

  // Centroids take 27 steps, c0 = s0 x 2^8 / n0 and c1 = s1 x 2^8 / n1
  // Then q = LOCK_REF x 2^30 / c0 takes 32 steps on divider A. The tracker takes no event between the last echo
  // and the commit, so n0 and n1 serve as divisors as they stand.
  logic start_centroid;
  logic [26:0] c0;
  logic [26:0] c1;

  assign start_centroid = go_update & ~count_fail;
  assign c0 = quotient_a[26:0];
  assign c1 = quotient_b;

  assign divider_a_load = start_centroid | (state == CHECK);
  assign divider_a_step = (state == CENTROID) | (state == QUOTIENT);
  assign divider_a_high = (state == CHECK) ? {2'd0, lock_ref[26:2]} : {3'd0, s0[42:19]};
  assign divider_a_low = (state == CHECK) ? {lock_ref[1:0], 30'd0} : {s0[18:0], 13'd0};
  assign divider_a_divisor = (state == QUOTIENT) ? lock_mono : {3'd0, n0};
  assign divider_b_load = start_centroid;
  assign divider_b_step = (state == CENTROID);

  // Schedule the multiplier
  // RATIO_MIN x n0 runs beside the centroids and RATIO_MAX x n0 beside q. Q' = Q x q has TOTAL to itself,
  // c' = C0 x Q' runs beside the square root, and b' = B0 x k has SLOPE.
  logic total_done;

  assign total_done = (step_count == PRODUCT_STEPS + 6'd1);

  always_comb begin
    multiplier_load = 1'b0;
    multiplier_step = 1'b0;
    multiplicand = '0;
    multiplier_operand = '0;
    case (state)
      IDLE: begin
        multiplier_load = start_centroid;
        multiplicand = {17'd0, ratio_min};
        multiplier_operand = {8'd0, n0};
      end
      CENTROID: begin
        multiplier_step = (step_count < PRODUCT_STEPS);
      end
      CHECK: begin
        multiplier_load = 1'b1;
        multiplicand = {17'd0, ratio_max};
        multiplier_operand = {8'd0, n0};
      end
      QUOTIENT: begin
        multiplier_step = (step_count < PRODUCT_STEPS);
      end
      TOTAL: begin
        multiplier_load = (step_count == 6'd0) | total_done;
        multiplier_step = (step_count != 6'd0) & ~total_done;
        multiplicand = (step_count == 6'd0) ? {1'b0, lock_ratio} : {work_c[31], work_c};
        multiplier_operand = (step_count == 6'd0) ? quotient_a : product[61:30];
      end
      ROOT: begin
        multiplier_step = (step_count < PRODUCT_STEPS);
      end
      SLOPE: begin
        multiplier_load = (step_count == 6'd0);
        multiplier_step = (step_count != 6'd0);
        multiplicand = {work_b[31], work_b};
        multiplier_operand = {1'b0, root};
      end
      default: begin
      end
    endcase
  end

  assign sqrt_load = (state == TOTAL) & total_done;
  assign sqrt_step = (state == ROOT);

  // Reject tests
  // The product of a finished step sits in the multiplier until the next load.
  logic [38:0] n1_scaled;
  logic [27:0] spacing;
  logic        ratio_low_fail;
  logic        ratio_high_fail;
  logic        spacing_fail;
  logic        reference_fail;
  logic        total_fail;
  logic        fits_32;
  logic        fail_now;

  assign n1_scaled = {n1, 15'd0};
  assign spacing = {1'b0, c1} - {1'b0, c0};
  assign fits_32 = (product[64:61] == 4'b0000) | (product[64:61] == 4'b1111);

  assign ratio_low_fail = product[39:0] > {1'b0, n1_scaled};
  assign ratio_high_fail = {1'b0, n1_scaled} > product[39:0];
  assign spacing_fail = spacing[27] | (spacing[26:0] < spacing_min) | (spacing[26:0] > spacing_max);
  assign reference_fail = {2'd0, lock_ref} >= {c0, 2'd0};
  assign total_fail = (product[64:62] != 3'd0);

  always_comb begin
    case (state)
      CENTROID: fail_now = (step_count == PRODUCT_STEPS) & ratio_low_fail;
      CHECK:    fail_now = spacing_fail | reference_fail;
      QUOTIENT: fail_now = (step_count == PRODUCT_STEPS) & ratio_high_fail;
      TOTAL:    fail_now = total_done & total_fail;
      ROOT:     fail_now = (step_count == PRODUCT_STEPS) & ~fits_32;
      default:  fail_now = 1'b0;
    endcase
  end

  // Outcome of the commit in progress
  // An apply that abandons the update also marks it rejected, so a second APPLY that cancels the first before
  // LOAD commits the set unchanged.
  logic update_run;
  logic forced;
  logic reject;
  logic outcome_clk;

  gsac_clock_gate u_outcome_gate (
    .clk         (clk),
    .enable      (go_update | go_commit | fail_now | (lock_busy & (apply_pending | later_push))),
    .test_enable (scan_en),
    .gated_clk   (outcome_clk)
  );

  always_ff @(posedge outcome_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_run <= 1'b0;
      forced <= 1'b0;
      reject <= 1'b0;
    end else if (state == IDLE) begin
      update_run <= go_update;
      forced <= ~head_echoed;
      reject <= go_update & count_fail;
    end else begin
      reject <= 1'b1;
    end
  end

  // Sequence the update
  // Only an apply abandons the centroids, so a window that reached them always reports c0 and c1.
  logic abandon;

  assign abandon = apply_pending | later_push | reject;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_centroid) begin
          state_next = CENTROID;
        end else if (go_update | go_commit) begin
          state_next = LOAD;
        end
      end
      CENTROID: begin
        if (apply_pending) begin
          state_next = LOAD;
        end else if (step_count == CENTROID_STEPS - 6'd1) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = apply_pending ? LOAD : QUOTIENT;
      end
      QUOTIENT: begin
        if (abandon) begin
          state_next = LOAD;
        end else if (step_count == QUOTIENT_STEPS - 6'd1) begin
          state_next = TOTAL;
        end
      end
      TOTAL: begin
        if (abandon) begin
          state_next = LOAD;
        end else if (total_done) begin
          state_next = ROOT;
        end
      end
      ROOT: begin
        if (abandon) begin
          state_next = LOAD;
        end else if (step_count == ROOT_STEPS - 6'd1) begin
          state_next = SLOPE;
        end
      end
      SLOPE: begin
        if (abandon) begin
          state_next = LOAD;
        end else if (step_count == PRODUCT_STEPS) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = FIRE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_count <= '0;
    end else begin
      state <= state_next;
      step_count <= (lock_busy & (state_next == state)) ? step_count + 6'd1 : 6'd0;
    end
  end

  // Keep the centroids
  logic centroid_clk;

  gsac_clock_gate u_centroid_gate (
    .clk         (clk),
    .enable      (state == CHECK),
    .test_enable (scan_en),
    .gated_clk   (centroid_clk)
  );

  always_ff @(posedge centroid_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_mono <= '0;
      lock_m1 <= '0;
    end else begin
      lock_mono <= c0;
      lock_m1 <= c1;
    end
  end

  // Keep Q' until the commit
  logic [31:0] total_next;
  logic        total_clk;

  gsac_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sqrt_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_next <= '0;
    end else begin
      total_next <= product[61:30];
    end
  end

  // Keep c' until the commit
  logic [31:0] slope_c;
  logic        slope_c_clk;

  gsac_clock_gate u_slope_c_gate (
    .clk         (clk),
    .enable      ((state == ROOT) & (step_count == PRODUCT_STEPS)),
    .test_enable (scan_en),
    .gated_clk   (slope_c_clk)
  );

  always_ff @(posedge slope_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_c <= '0;
    end else begin
      slope_c <= product[61:30];
    end
  end

  // Resolve the commit
  // A timed-out commit keeps the set and leaves an apply pending for the next commit. Without lock tracking a
  // commit keeps the last committed set, so that Q and the broadcast set stay consistent. b' is still in the
  // multiplier when the update reaches LOAD, so a b' that does not fit 32 bits is rejected there.
  // The AXI reset clears the pending set one edge before it cancels the apply, so no commit takes the set while
  // that reset is asserted. The reset is asserted on clk_axi edges and sampled here over a timed path.
  logic take_apply;
  logic lock_path;
  logic accept;
  logic rejected;
  logic restart;

  assign take_apply = commit_load & ~forced & apply_pending & ~axi_in_reset;
  assign lock_path = commit_load & ~forced & ~apply_pending & update_run;
  assign accept = lock_path & ~reject & fits_32;
  assign rejected = lock_path & (reject | ~fits_32);
  assign restart = forced | apply_pending | update_run | ~lock_enable | window_closes;

  // Take the applied set
  logic work_clk;

  gsac_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (take_apply),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_a <= '0;
      work_b <= '0;
      work_c <= '0;
      apply_taken <= 1'b0;
      cal_valid <= 1'b0;
    end else begin
      work_a <= pending_a;
      work_b <= pending_b;
      work_c <= pending_c;
      apply_taken <= apply_toggle;
      cal_valid <= 1'b1;
    end
  end

  // Load the broadcast set
  // Every set that is committed has a = A0, so the working register drives coef_a.
  logic coef_clk;

  gsac_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (take_apply | accept),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_b <= '0;
      coef_c <= '0;
      lock_ratio <= RATIO_ONE;
    end else if (take_apply) begin
      coef_b <= pending_b;
      coef_c <= pending_c;
      lock_ratio <= RATIO_ONE;
    end else begin
      coef_b <= product[61:30];
      coef_c <= slope_c;
      lock_ratio <= total_next;
    end
  end

  assign coef_a = work_a;

  // Advance the window
  logic window_clk;

  gsac_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (commit_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else begin
      window_count <= restart ? 16'd0 : window_count + 16'd1;
    end
  end

  // Retire the push
  logic retire_clk;

  gsac_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (commit_fire),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count <= '0;
      commit_latency <= '0;
    end else begin
      commit_count <= commit_count + 8'd1;
      commit_latency <= head_age + 16'd1;
    end
  end

  // Event pulses
  logic overflow_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_last <= 1'b0;
      coef_commit <= 1'b0;
      tracker_clear <= 1'b0;
      update_pulse <= 1'b0;
      reject_pulse <= 1'b0;
      timeout_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      overflow_last <= overflow;
      coef_commit <= commit_fire;
      tracker_clear <= commit_load & restart;
      update_pulse <= accept;
      reject_pulse <= rejected;
      timeout_pulse <= commit_load & forced;
      overflow_pulse <= overflow & ~overflow_last;
    end
  end

  assign commit_pulse = coef_commit;

endmodule
