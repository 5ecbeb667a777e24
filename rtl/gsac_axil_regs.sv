// AXI4-Lite registers

module gsac_axil_regs (
  input  logic        clk_axi,
  // The handshake assertions take the reset as their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_axi_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Byte offsets within a word are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        acq_enable,
  output logic        lock_enable,
  output logic [3:0]  anode_disable,
  output logic [31:0] pending_a,
  output logic [31:0] pending_b,
  output logic [31:0] pending_c,
  output logic [18:0] mono_lo,
  output logic [18:0] mono_hi,
  output logic [18:0] m1_lo,
  output logic [18:0] m1_hi,
  output logic [26:0] lock_ref,
  output logic [26:0] spacing_min,
  output logic [26:0] spacing_max,
  output logic [15:0] ratio_min,
  output logic [15:0] ratio_max,
  output logic [15:0] lock_pushes,
  output logic [23:0] min_count,
  output logic [7:0]  commit_timeout,

  output logic        start_readout,
  output logic        start_clear,
  output logic        apply_toggle,

  input  logic        cal_valid,
  input  logic        apply_pending,
  input  logic        readout_busy,
  input  logic        clear_busy,
  input  logic        all_idle,
  input  logic        lock_busy,
  input  logic        push_pulse,
  input  logic        commit_pulse,
  input  logic        update_pulse,
  input  logic        reject_pulse,
  input  logic        timeout_pulse,
  input  logic        overflow_pulse,
  input  logic        abort_pulse,
  input  logic        command_ignored_pulse,
  input  logic [3:0]  applied_disable,
  input  logic [3:0]  readout_disable,
  input  logic [3:0]  event_pulse,
  input  logic [3:0]  drop_pulse,
  input  logic [3:0]  range_pulse,
  input  logic [31:0] work_a,
  input  logic [31:0] work_b,
  input  logic [31:0] work_c,
  input  logic [31:0] active_b,
  input  logic [31:0] active_c,
  input  logic [31:0] lock_ratio,
  input  logic [26:0] lock_mono,
  input  logic [26:0] lock_m1,
  input  logic [15:0] commit_latency
);

  // Register map
  localparam logic [11:0] OFFSET_ID                 = 12'h000;
  localparam logic [11:0] OFFSET_CTRL               = 12'h004;
  localparam logic [11:0] OFFSET_COMMAND            = 12'h008;
  localparam logic [11:0] OFFSET_STATUS             = 12'h00C;
  localparam logic [11:0] OFFSET_STAGE_A            = 12'h010;
  localparam logic [11:0] OFFSET_STAGE_B            = 12'h014;
  localparam logic [11:0] OFFSET_STAGE_C            = 12'h018;
  localparam logic [11:0] OFFSET_WORK_A             = 12'h020;
  localparam logic [11:0] OFFSET_WORK_B             = 12'h024;
  localparam logic [11:0] OFFSET_WORK_C             = 12'h028;
  localparam logic [11:0] OFFSET_ACTIVE_B           = 12'h02C;
  localparam logic [11:0] OFFSET_ACTIVE_C           = 12'h030;
  localparam logic [11:0] OFFSET_LOCK_RATIO         = 12'h034;
  localparam logic [11:0] OFFSET_REVISION           = 12'h038;
  localparam logic [11:0] OFFSET_MONO_LO            = 12'h040;
  localparam logic [11:0] OFFSET_MONO_HI            = 12'h044;
  localparam logic [11:0] OFFSET_M1_LO              = 12'h048;
  localparam logic [11:0] OFFSET_M1_HI              = 12'h04C;
  localparam logic [11:0] OFFSET_LOCK_REF           = 12'h050;
  localparam logic [11:0] OFFSET_SPACING_MIN        = 12'h054;
  localparam logic [11:0] OFFSET_SPACING_MAX        = 12'h058;
  localparam logic [11:0] OFFSET_RATIO_MIN          = 12'h05C;
  localparam logic [11:0] OFFSET_RATIO_MAX          = 12'h060;
  localparam logic [11:0] OFFSET_LOCK_PUSHES        = 12'h064;
  localparam logic [11:0] OFFSET_MIN_COUNT          = 12'h068;
  localparam logic [11:0] OFFSET_COMMIT_TIMEOUT     = 12'h06C;
  localparam logic [11:0] OFFSET_LOCK_MONO          = 12'h070;
  localparam logic [11:0] OFFSET_LOCK_M1            = 12'h074;
  localparam logic [11:0] OFFSET_COMMIT_LATENCY     = 12'h078;
  localparam logic [11:0] OFFSET_COMMIT_LATENCY_MAX = 12'h07C;
  localparam logic [11:0] OFFSET_PUSH_COUNT         = 12'h080;
  localparam logic [11:0] OFFSET_COMMIT_COUNT       = 12'h084;
  localparam logic [11:0] OFFSET_UPDATE_COUNT       = 12'h088;
  localparam logic [11:0] OFFSET_REJECT_COUNT       = 12'h08C;
  localparam logic [11:0] OFFSET_TIMEOUT_COUNT      = 12'h090;
  localparam logic [11:0] OFFSET_EVENTS_0           = 12'h0A0;
  localparam logic [11:0] OFFSET_DROPS_0            = 12'h0A4;
  localparam logic [11:0] OFFSET_RANGE_0            = 12'h0A8;
  localparam logic [11:0] OFFSET_EVENTS_1           = 12'h0B0;
  localparam logic [11:0] OFFSET_DROPS_1            = 12'h0B4;
  localparam logic [11:0] OFFSET_RANGE_1            = 12'h0B8;
  localparam logic [11:0] OFFSET_EVENTS_2           = 12'h0C0;
  localparam logic [11:0] OFFSET_DROPS_2            = 12'h0C4;
  localparam logic [11:0] OFFSET_RANGE_2            = 12'h0C8;
  localparam logic [11:0] OFFSET_EVENTS_3           = 12'h0D0;
  localparam logic [11:0] OFFSET_DROPS_3            = 12'h0D4;
  localparam logic [11:0] OFFSET_RANGE_3            = 12'h0D8;

  localparam logic [31:0] ID_VALUE = 32'h4753_4143;
  localparam logic [31:0] REVISION_VALUE = 32'h0001_0003;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_EXECUTE,
    READ_RESPONSE
  } state_t;

  // Transaction sequence
  // Every channel waits in IDLE with its ready low, so a write and a read that arrive together are taken one at a
  // time, the write first.
  state_t state;
  state_t state_next;
  logic   aw_handshake;
  logic   w_handshake;
  logic   ar_handshake;
  logic   write_address_taken;
  logic   write_data_taken;

  assign aw_handshake = s_axil_awvalid & s_axil_awready;
  assign w_handshake = s_axil_wvalid & s_axil_wready;
  assign ar_handshake = s_axil_arvalid & s_axil_arready;
  assign write_address_taken = aw_handshake | ~s_axil_awready;
  assign write_data_taken = w_handshake | ~s_axil_wready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (s_axil_awvalid | s_axil_wvalid) begin
          state_next = WRITE_ACCEPT;
        end else if (s_axil_arvalid) begin
          state_next = READ_ACCEPT;
        end
      end
      WRITE_ACCEPT: begin
        if (write_address_taken & write_data_taken) begin
          state_next = WRITE_EXECUTE;
        end
      end
      WRITE_EXECUTE: begin
        state_next = WRITE_RESPONSE;
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next = IDLE;
        end
      end
      READ_ACCEPT: begin
        if (s_axil_arvalid) begin
          state_next = READ_EXECUTE;
        end
      end
      READ_EXECUTE: begin
        state_next = READ_RESPONSE;
      end
      READ_RESPONSE: begin
        if (s_axil_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      s_axil_awready <= (state_next == WRITE_ACCEPT) & ((state == IDLE) | (s_axil_awready & ~s_axil_awvalid));
      s_axil_wready <= (state_next == WRITE_ACCEPT) & ((state == IDLE) | (s_axil_wready & ~s_axil_wvalid));
      s_axil_arready <= (state_next == READ_ACCEPT);
      s_axil_bvalid <= (state_next == WRITE_RESPONSE);
      s_axil_rvalid <= (state_next == READ_RESPONSE);
    end
  end

  // Capture the address
  logic [11:2] address;
  logic        address_clk;

  gsac_clock_gate u_address_gate (
    .clk         (clk_axi),
    .enable      (aw_handshake | ar_handshake),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      address <= '0;
    end else begin
      address <= s_axil_awready ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
    end
  end

  // Capture the write data
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_clk;

  gsac_clock_gate u_write_data_gate (
    .clk         (clk_axi),
    .enable      (w_handshake),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Decode the access
  logic [11:0] offset;
  logic        write_execute;
  logic        read_execute;

  assign offset = {address, 2'b00};
  assign write_execute = (state == WRITE_EXECUTE);
  assign read_execute = (state == READ_EXECUTE);

  // Control register
  logic [7:0] control;

  gsac_byte_register #(
    .WIDTH    (8),
    .RESERVED (8'b0000_1100)
  ) u_control (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_CTRL)),
    .strobe  (write_strobe[0]),
    .data    (write_data[7:0]),
    .value   (control)
  );

  assign acq_enable = control[0];
  assign lock_enable = control[1];
  assign anode_disable = control[7:4];

  // Staging coefficients
  logic [31:0] stage_a;
  logic [31:0] stage_b;
  logic [31:0] stage_c;

  gsac_byte_register #(
    .WIDTH (32)
  ) u_stage_a (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_STAGE_A)),
    .strobe  (write_strobe),
    .data    (write_data),
    .value   (stage_a)
  );

  gsac_byte_register #(
    .WIDTH (32)
  ) u_stage_b (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_STAGE_B)),
    .strobe  (write_strobe),
    .data    (write_data),
    .value   (stage_b)
  );

  gsac_byte_register #(
    .WIDTH (32)
  ) u_stage_c (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_STAGE_C)),
    .strobe  (write_strobe),
    .data    (write_data),
    .value   (stage_c)
  );

  // Lock windows
  gsac_byte_register #(
    .WIDTH (19)
  ) u_mono_lo (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_MONO_LO)),
    .strobe  (write_strobe[2:0]),
    .data    (write_data[18:0]),
    .value   (mono_lo)
  );

  gsac_byte_register #(
    .WIDTH (19)
  ) u_mono_hi (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_MONO_HI)),
    .strobe  (write_strobe[2:0]),
    .data    (write_data[18:0]),
    .value   (mono_hi)
  );

  gsac_byte_register #(
    .WIDTH (19)
  ) u_m1_lo (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_M1_LO)),
    .strobe  (write_strobe[2:0]),
    .data    (write_data[18:0]),
    .value   (m1_lo)
  );

  gsac_byte_register #(
    .WIDTH (19)
  ) u_m1_hi (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_M1_HI)),
    .strobe  (write_strobe[2:0]),
    .data    (write_data[18:0]),
    .value   (m1_hi)
  );

  // Lock settings
  gsac_byte_register #(
    .WIDTH (27)
  ) u_lock_ref (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_LOCK_REF)),
    .strobe  (write_strobe),
    .data    (write_data[26:0]),
    .value   (lock_ref)
  );

  gsac_byte_register #(
    .WIDTH (27)
  ) u_spacing_min (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_SPACING_MIN)),
    .strobe  (write_strobe),
    .data    (write_data[26:0]),
    .value   (spacing_min)
  );

  gsac_byte_register #(
    .WIDTH (27)
  ) u_spacing_max (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_SPACING_MAX)),
    .strobe  (write_strobe),
    .data    (write_data[26:0]),
    .value   (spacing_max)
  );

  gsac_byte_register #(
    .WIDTH (16)
  ) u_ratio_min (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_RATIO_MIN)),
    .strobe  (write_strobe[1:0]),
    .data    (write_data[15:0]),
    .value   (ratio_min)
  );

  gsac_byte_register #(
    .WIDTH (16)
  ) u_ratio_max (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_RATIO_MAX)),
    .strobe  (write_strobe[1:0]),
    .data    (write_data[15:0]),
    .value   (ratio_max)
  );

  gsac_byte_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'd1)
  ) u_lock_pushes (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_LOCK_PUSHES)),
    .strobe  (write_strobe[1:0]),
    .data    (write_data[15:0]),
    .value   (lock_pushes)
  );

  gsac_byte_register #(
    .WIDTH       (24),
    .RESET_VALUE (24'd1)
  ) u_min_count (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_MIN_COUNT)),
    .strobe  (write_strobe[2:0]),
    .data    (write_data[23:0]),
    .value   (min_count)
  );

  gsac_byte_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'd64)
  ) u_commit_timeout (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .scan_en (scan_en),
    .write   (write_execute & (offset == OFFSET_COMMIT_TIMEOUT)),
    .strobe  (write_strobe[0]),
    .data    (write_data[7:0]),
    .value   (commit_timeout)
  );

  // Copy the staging set on APPLY
  // The core reset is released on clk_core edges, so the slave reads it as data over a timed path.
  logic core_in_reset;
  logic apply_write;

  assign core_in_reset = ~rst_core_n;
  logic pending_clk;

  assign apply_write = write_execute & (offset == OFFSET_COMMAND) & write_data[2] & ~core_in_reset;

  gsac_clock_gate u_pending_gate (
    .clk         (clk_axi),
    .enable      (apply_write),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      pending_a <= '0;
      pending_b <= '0;
      pending_c <= '0;
    end else begin
      pending_a <= stage_a;
      pending_b <= stage_b;
      pending_c <= stage_c;
    end
  end

  // Hold commands and status clears for one clk_axi cycle
  // A write that finds the core in reset is answered SLVERR, so it is not held either.
  logic [3:0] command;
  logic [4:0] status_clear;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      command <= '0;
      status_clear <= '0;
    end else begin
      command <= (write_execute & (offset == OFFSET_COMMAND) & ~core_in_reset) ? write_data[3:0] : 4'd0;
      status_clear <= (write_execute & (offset == OFFSET_STATUS) & ~core_in_reset) ? write_data[12:8] : 5'd0;
    end
  end

  // Take each command on its first clk_core edge
  // A command is a level held for one clk_axi cycle, which spans two clk_core edges, so the core acts on the first
  // and ignores the second. A toggle would turn a reset of either domain alone into a spurious command.
  logic [3:0] command_seen;
  logic [3:0] command_first;
  logic [4:0] status_clear_seen;
  logic [4:0] status_clear_first;
  logic       counters_clear;

  assign command_first = command & ~command_seen;

  // Flip the toggle only for a new apply, so that a second APPLY before the commit replaces the pending set
  // Cancel a pending apply while the AXI domain is in reset, because its pending set is then cleared
  // The AXI reset is asserted on clock edges, so it is sampled here over a timed path.
  logic apply_cancel;

  assign apply_cancel = ~rst_axi_n & apply_pending;
  assign status_clear_first = status_clear & ~status_clear_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_seen <= '0;
      status_clear_seen <= '0;
      start_readout <= 1'b0;
      start_clear <= 1'b0;
      apply_toggle <= 1'b0;
      counters_clear <= 1'b0;
    end else begin
      command_seen <= command;
      status_clear_seen <= status_clear;
      start_readout <= command_first[0];
      start_clear <= command_first[1];
      apply_toggle <= apply_toggle ^ (command_first[2] & ~apply_pending) ^ apply_cancel;
      counters_clear <= command_first[3];
    end
  end

  // Sticky status bits
  // A new event in the cycle of its clear keeps the bit set.
  logic [4:0] sticky;
  logic [4:0] sticky_set;

  assign sticky_set = {command_ignored_pulse, overflow_pulse, reject_pulse, abort_pulse, timeout_pulse};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~status_clear_first) | sticky_set;
    end
  end

  // Commit counters
  logic [31:0] push_count;
  logic [31:0] commit_count;
  logic [31:0] update_count;
  logic [31:0] reject_count;
  logic [31:0] timeout_count;

  gsac_event_counter u_push_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (counters_clear),
    .increment (push_pulse),
    .count     (push_count)
  );

  gsac_event_counter u_commit_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (counters_clear),
    .increment (commit_pulse),
    .count     (commit_count)
  );

  gsac_event_counter u_update_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (counters_clear),
    .increment (update_pulse),
    .count     (update_count)
  );

  gsac_event_counter u_reject_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (counters_clear),
    .increment (reject_pulse),
    .count     (reject_count)
  );

  gsac_event_counter u_timeout_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (counters_clear),
    .increment (timeout_pulse),
    .count     (timeout_count)
  );

  // Anode counters
  logic [31:0] event_count [4];
  logic [31:0] drop_count [4];
  logic [31:0] range_count [4];

  for (genvar n = 0; n < 4; n++) begin : g_anode
    gsac_event_counter u_event_count (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .clear     (counters_clear),
      .increment (event_pulse[n]),
      .count     (event_count[n])
    );

    gsac_event_counter u_drop_count (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .clear     (counters_clear),
      .increment (drop_pulse[n]),
      .count     (drop_count[n])
    );

    gsac_event_counter u_range_count (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .clear     (counters_clear),
      .increment (range_pulse[n]),
      .count     (range_count[n])
    );
  end

  // Track the largest commit latency
  logic [15:0] latency_max;
  logic        latency_max_clk;

  gsac_clock_gate u_latency_max_gate (
    .clk         (clk_core),
    .enable      (counters_clear | (commit_pulse & (commit_latency > latency_max))),
    .test_enable (scan_en),
    .gated_clk   (latency_max_clk)
  );

  always_ff @(posedge latency_max_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      latency_max <= '0;
    end else if (counters_clear) begin
      latency_max <= '0;
    end else begin
      latency_max <= commit_latency;
    end
  end

  // Assemble the status word
  logic        busy;
  logic [12:0] status;

  assign busy = readout_busy | clear_busy;
  assign status = {
    sticky,
    lock_busy,
    all_idle,
    apply_pending,
    cal_valid,
    clear_busy,
    readout_busy,
    acq_enable & busy,
    acq_enable & cal_valid & ~busy
  };

  // Select the register
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        core_side;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    core_side = 1'b1;
    case (offset)
      OFFSET_ID: begin
        read_value = ID_VALUE;
        core_side = 1'b0;
      end
      OFFSET_CTRL: begin
        read_value = {24'd0, control};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_COMMAND: writable = 1'b1;
      OFFSET_STATUS: begin
        read_value = {11'd0, readout_disable, applied_disable, status};
        writable = 1'b1;
      end
      OFFSET_STAGE_A: begin
        read_value = stage_a;
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_STAGE_B: begin
        read_value = stage_b;
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_STAGE_C: begin
        read_value = stage_c;
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_WORK_A: read_value = work_a;
      OFFSET_WORK_B: read_value = work_b;
      OFFSET_WORK_C: read_value = work_c;
      OFFSET_ACTIVE_B: read_value = active_b;
      OFFSET_ACTIVE_C: read_value = active_c;
      OFFSET_LOCK_RATIO: read_value = lock_ratio;
      OFFSET_REVISION: begin
        read_value = REVISION_VALUE;
        core_side = 1'b0;
      end
      OFFSET_MONO_LO: begin
        read_value = {13'd0, mono_lo};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_MONO_HI: begin
        read_value = {13'd0, mono_hi};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_M1_LO: begin
        read_value = {13'd0, m1_lo};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_M1_HI: begin
        read_value = {13'd0, m1_hi};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_LOCK_REF: begin
        read_value = {5'd0, lock_ref};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_SPACING_MIN: begin
        read_value = {5'd0, spacing_min};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_SPACING_MAX: begin
        read_value = {5'd0, spacing_max};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_RATIO_MIN: begin
        read_value = {16'd0, ratio_min};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_RATIO_MAX: begin
        read_value = {16'd0, ratio_max};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_LOCK_PUSHES: begin
        read_value = {16'd0, lock_pushes};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_MIN_COUNT: begin
        read_value = {8'd0, min_count};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_COMMIT_TIMEOUT: begin
        read_value = {24'd0, commit_timeout};
        writable = 1'b1;
        core_side = 1'b0;
      end
      OFFSET_LOCK_MONO: read_value = {5'd0, lock_mono};
      OFFSET_LOCK_M1: read_value = {5'd0, lock_m1};
      OFFSET_COMMIT_LATENCY: read_value = {16'd0, commit_latency};
      OFFSET_COMMIT_LATENCY_MAX: read_value = {16'd0, latency_max};
      OFFSET_PUSH_COUNT: read_value = push_count;
      OFFSET_COMMIT_COUNT: read_value = commit_count;
      OFFSET_UPDATE_COUNT: read_value = update_count;
      OFFSET_REJECT_COUNT: read_value = reject_count;
      OFFSET_TIMEOUT_COUNT: read_value = timeout_count;
      OFFSET_EVENTS_0: read_value = event_count[0];
      OFFSET_DROPS_0: read_value = drop_count[0];
      OFFSET_RANGE_0: read_value = range_count[0];
      OFFSET_EVENTS_1: read_value = event_count[1];
      OFFSET_DROPS_1: read_value = drop_count[1];
      OFFSET_RANGE_1: read_value = range_count[1];
      OFFSET_EVENTS_2: read_value = event_count[2];
      OFFSET_DROPS_2: read_value = drop_count[2];
      OFFSET_RANGE_2: read_value = range_count[2];
      OFFSET_EVENTS_3: read_value = event_count[3];
      OFFSET_DROPS_3: read_value = drop_count[3];
      OFFSET_RANGE_3: read_value = range_count[3];
      default: begin
        mapped = 1'b0;
        core_side = 1'b0;
      end
    endcase
  end

  // Register the response
  // Core-side values are sampled directly, over a timed path of one clk_core period.
  logic access_error;
  logic response_error;
  logic response_clk;

  assign access_error = ~mapped | (core_side & core_in_reset) | (write_execute & ~writable);

  gsac_clock_gate u_response_gate (
    .clk         (clk_axi),
    .enable      (write_execute | read_execute),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      response_error <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      response_error <= access_error;
      s_axil_rdata <= access_error ? 32'd0 : read_value;
    end
  end

  assign s_axil_bresp = response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign s_axil_rresp = response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // Check the handshakes
  assert property (@(posedge clk_axi) disable iff (rst_axi_n !== 1'b1)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp));
  assert property (@(posedge clk_axi) disable iff (rst_axi_n !== 1'b1)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp));

  // Check that one transaction is open at a time
  assert property (@(posedge clk_axi) disable iff (rst_axi_n !== 1'b1)
    !((s_axil_awready || s_axil_wready || s_axil_bvalid) && (s_axil_arready || s_axil_rvalid)));
  assert property (@(posedge clk_axi) disable iff (rst_axi_n !== 1'b1)
    (s_axil_bvalid || s_axil_rvalid) |-> !(s_axil_awready || s_axil_wready || s_axil_arready));

endmodule
