// ----------------------------------------------------------------------
// miu_tap.sv    IEEE 1149.1 TAP with MBIST registers
// ----------------------------------------------------------------------

module miu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [23:0] mbist_fail
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // Instructions
  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE   = 32'h14D4_9001;

  logic        tap_rst_n;
  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        start_q;
  logic        start_write;
  logic        tdo_q;

  logic        done_sync;
  logic        done_seen_q;
  logic        start_old_q;
  logic [24:0] status_q;

  // Reset release on TCK
  miu_reset_sync u_trst_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .rst_out_n (tap_rst_n)
  );

  // Controller
  always_comb begin
    state_next = state_q;
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Data registers
  // EXTEST, SAMPLE/PRELOAD and every unassigned code select the bypass bit,
  // because the block has no boundary cells.
  always_comb begin
    case (ir_q)
      IR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tdi, dr_shift_q[31:1]};
      end
      IR_MBIST_CTRL: begin
        dr_capture = {31'b0, start_q};
        dr_shifted = {31'b0, tdi};
      end
      IR_MBIST_STATUS: begin
        dr_capture = {7'b0, status_q};
        dr_shifted = {7'b0, tdi, dr_shift_q[24:1]};
      end
      IR_EXTEST, IR_SAMPLE, IR_BYPASS: begin
        dr_capture = 32'b0;
        dr_shifted = {31'b0, tdi};
      end
      default: begin
        dr_capture = 32'b0;
        dr_shifted = {31'b0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift_q <= 32'b0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // MBIST start bit
  assign start_write = (state_q == UPDATE_DR) && (ir_q == IR_MBIST_CTRL);

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if (start_write) begin
      start_q <= dr_shift_q[0];
    end
  end

  assign mbist_start = start_q;

  // Qualified status word
  // The copy loads when the synchronized done rises, while the core holds
  // the fail bits stable. The seen flag leaves reset set, so a stale done
  // in the synchronizer is never taken as a new result. Only a rise of the
  // start bit clears the copy, because writing 1 over 1 starts no test.
  miu_sync u_done_sync (
    .clk      (tck),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      done_seen_q <= 1'b1;
      start_old_q <= 1'b0;
      status_q    <= 25'b0;
    end else begin
      done_seen_q <= done_sync;
      start_old_q <= start_q;
      if (start_q && !start_old_q) begin
        status_q <= 25'b0;
      end else if (done_sync && !done_seen_q) begin
        status_q <= {mbist_fail, 1'b1};
      end
    end
  end

  // Test data out on the falling edge, held outside the shift states
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end
  end

  assign tdo = tdo_q;

endmodule
