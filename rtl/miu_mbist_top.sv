// ----------------------------------------------------------------------
// miu_mbist_top.sv    MBIST control, reorder file test, status flags
// ----------------------------------------------------------------------

module miu_mbist_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_rst_n,
  input  logic        tap_start,
  input  logic        idle,
  output logic        block_requests,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [23:0] mbist_fail,
  output logic        rf_mbist_active,
  output logic        rf_mbist_we,
  output logic        rf_mbist_re,
  output logic [6:0]  rf_mbist_addr,
  output logic [63:0] rf_mbist_wdata,
  input  logic [63:0] rf_rdata0,
  input  logic [63:0] rf_rdata1,
  input  logic [63:0] rf_rdata2,
  input  logic [63:0] rf_rdata3,
  input  logic [63:0] rf_rdata4,
  input  logic [63:0] rf_rdata5,
  input  logic [63:0] rf_rdata6,
  input  logic [63:0] rf_rdata7,
  output logic [3:0]  slice_mbist_run,
  input  logic [3:0]  slice_mbist_done,
  input  logic [15:0] slice_mbist_fail
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_RUN     = 2'd2;
  localparam logic [1:0] STATE_COLLECT = 2'd3;

  logic        start_sync;
  logic        start_seen_q;
  logic        go;

  logic [1:0]  state_q;
  logic [1:0]  state_next;
  logic        busy_q;
  logic        idle_seen_q;
  logic        idle_held_q;
  logic        drained;
  logic        rf_start;
  logic        all_finished;

  logic        rf_check_valid;
  logic        rf_check_even;
  logic        rf_check_odd;
  logic        rf_finished;
  logic        rf_even;
  logic        rf_odd;
  logic [7:0]  rf_mismatch;
  logic [7:0]  rf_mismatch_q;

  logic [3:0]  slice_run_q;
  logic        done_q;
  logic [23:0] fail_q;

  // Start from the TAP
  miu_sync u_start_sync (
    .clk      (clk),
    .data_in  (tap_start),
    .data_out (start_sync)
  );

  // The seen flag comes out of core reset set, so a start bit still high
  // after the reset must go low before it can start a test again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen_q <= 1'b1;
    end else begin
      start_seen_q <= start_sync;
    end
  end

  // The seen flag is set only at the first edge of a core reset, so go also
  // needs rst_n to keep that edge from clearing the flags.
  assign go = rst_n && (state_q == STATE_IDLE) && tap_rst_n && start_sync && !start_seen_q;

  // Test sequence
  // Idle must hold for three cycles of the pending state. req_ready is
  // registered, so the port still takes a request at the edge after
  // block_requests rises, and the registered idle shows it one edge later.
  assign drained      = idle && idle_held_q;
  assign all_finished = rf_finished && (&slice_mbist_done);

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (go) begin
          state_next = STATE_PENDING;
        end
      end
      STATE_PENDING: begin
        if (drained) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (all_finished) begin
          state_next = STATE_COLLECT;
        end
      end
      STATE_COLLECT: begin
        state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tap_rst_n) begin
      state_q     <= STATE_IDLE;
      busy_q      <= 1'b0;
      idle_seen_q <= 1'b0;
      idle_held_q <= 1'b0;
      slice_run_q <= 4'b0000;
    end else begin
      state_q     <= state_next;
      busy_q      <= state_next != STATE_IDLE;
      idle_seen_q <= (state_q == STATE_PENDING) && idle;
      idle_held_q <= idle_seen_q && idle;
      slice_run_q <= {4{state_next == STATE_RUN}};
    end
  end

  assign rf_start = (state_q == STATE_PENDING) && drained;

  // Reorder register files, all eight in parallel
  miu_mbist_march #(
    .ADDR_BITS (7)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (rf_start),
    .cancel       (!tap_rst_n),
    .active       (rf_mbist_active),
    .access_read  (rf_mbist_re),
    .access_write (rf_mbist_we),
    .access_addr  (rf_mbist_addr),
    .access_even  (rf_even),
    .access_odd   (rf_odd),
    .check_valid  (rf_check_valid),
    .check_even   (rf_check_even),
    .check_odd    (rf_check_odd),
    .finished     (rf_finished)
  );

  assign rf_mbist_wdata = {32{rf_odd, rf_even}};

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare0 (
    .data          (rf_rdata0),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[0])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare1 (
    .data          (rf_rdata1),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[1])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare2 (
    .data          (rf_rdata2),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[2])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare3 (
    .data          (rf_rdata3),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[3])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare4 (
    .data          (rf_rdata4),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[4])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare5 (
    .data          (rf_rdata5),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[5])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare6 (
    .data          (rf_rdata6),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[6])
  );

  miu_mbist_compare #(
    .WIDTH (64)
  ) u_compare7 (
    .data          (rf_rdata7),
    .expected_even (rf_check_even),
    .expected_odd  (rf_check_odd),
    .mismatch      (rf_mismatch[7])
  );

  // Each file's mismatch is registered before it joins the flags, so that
  // the compare can be placed at its file and one bit crosses the band.
  always_ff @(posedge clk) begin
    if (!rst_n || !tap_rst_n || go) begin
      rf_mismatch_q <= 8'b0;
    end else begin
      rf_mismatch_q <= rf_check_valid ? rf_mismatch : 8'b0;
    end
  end

  // Result flags
  // Core reset leaves done and fail as they are, so that the TAP never sees
  // done beside fail bits cleared under it. Only a new test and the TAP
  // reset clear them. Done is set one cycle after the last fail bit.
  always_ff @(posedge clk) begin
    if (!tap_rst_n || go) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (rst_n) begin
      fail_q[7:0] <= fail_q[7:0] | rf_mismatch_q;
      if ((state_q == STATE_RUN) && all_finished) begin
        fail_q[23:8] <= slice_mbist_fail;
      end
      if (state_q == STATE_COLLECT) begin
        done_q <= 1'b1;
      end
    end
  end

  assign block_requests  = busy_q;
  assign mbist_busy      = busy_q;
  assign mbist_done      = done_q;
  assign mbist_fail      = fail_q;
  assign slice_mbist_run = slice_run_q;

endmodule
