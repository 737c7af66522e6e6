// ----------------------------------------------------------------------
// miu_tap_unit_tb.sv    Unit testbench of the JTAG TAP
// ----------------------------------------------------------------------

module miu_tap_unit_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h14D4_9001;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_start;

  // Core side stand-in on its own clock
  logic        clk = 1'b0;
  logic        mbist_done = 1'b0;
  logic [23:0] mbist_fail = '0;

  int          errors = 0;

  always #25000 tck = ~tck;
  always #455 clk = ~clk;

  miu_tap dut (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // TDO may change only on a falling edge of TCK in Shift-DR or Shift-IR
  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      errors++;
      $display("ERROR at %0t: TDO changed while TCK is high", $time);
    end else if (trst_n && dut.state_q != 4'h4 && dut.state_q != 4'hB) begin
      errors++;
      $display("ERROR at %0t: TDO changed in TAP state %0h", $time, dut.state_q);
    end
  end

  // One TCK cycle: drive after the falling edge, sample at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    check(captured == 4'b0101, $sformatf("IR captured %04b, expected 0101", captured));
  endtask

  // A one-bit bypass register shifts TDI through with one cycle of delay
  task automatic check_bypass(input logic [3:0] instruction, input string name);
    logic [31:0] captured;
    load_ir(instruction);
    shift_dr(32'hA5C3_0F69, 32, captured);
    check(captured == 32'h4B86_1ED2, $sformatf("%s: bypass shifted out %08h", name, captured));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    logic [3:0]  ir_captured;
    logic [31:0] captured;

    // Asynchronous reset selects IDCODE
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(negedge tck);
    move(1'b0);
    shift_dr('0, 32, captured);
    check(captured == IDCODE_VALUE, $sformatf("IDCODE after TRST read %08h", captured));

    // IR capture value and IDCODE after a TMS reset
    shift_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0101, $sformatf("IR captured %04b, expected 0101", ir_captured));
    reset_by_tms();
    shift_dr('0, 32, captured);
    check(captured == IDCODE_VALUE, $sformatf("IDCODE after TMS reset read %08h", captured));
    load_ir(4'b0001);
    shift_dr('0, 32, captured);
    check(captured == IDCODE_VALUE, $sformatf("IDCODE instruction read %08h", captured));

    // Bypass for BYPASS, EXTEST, SAMPLE/PRELOAD and an unassigned code
    check_bypass(4'b1111, "BYPASS");
    check_bypass(4'b0000, "EXTEST");
    check_bypass(4'b0010, "SAMPLE/PRELOAD");
    check_bypass(4'b0110, "unassigned code");

    // MBIST start bit write and read back
    load_ir(4'b1000);
    shift_dr(32'h1, 1, captured);
    check(captured[0] == 1'b0, "MBIST_CTRL did not capture 0 after reset");
    check(mbist_start, "MBIST start not set by MBIST_CTRL");
    shift_dr(32'h0, 1, captured);
    check(captured[0] == 1'b1, "MBIST_CTRL did not capture the start bit");
    check(!mbist_start, "MBIST start not cleared by MBIST_CTRL");

    // Status word before any result
    load_ir(4'b1001);
    shift_dr('0, 25, captured);
    check(captured == '0, $sformatf("MBIST_STATUS before a test read %07h", captured));

    // Start, then the core reports done with a fail bit
    load_ir(4'b1000);
    shift_dr(32'h1, 1, captured);
    @(posedge clk);
    mbist_fail = 24'h02_0010;
    wait_clk(2);
    mbist_done = 1'b1;
    load_ir(4'b1001);
    shift_dr('0, 25, captured);
    check(captured == {7'b0, 24'h02_0010, 1'b1}, $sformatf("MBIST_STATUS after done read %07h", captured));

    // A start write clears the status copy, which stays clear while the
    // core still shows the old done
    load_ir(4'b1000);
    shift_dr(32'h0, 1, captured);
    shift_dr(32'h1, 1, captured);
    load_ir(4'b1001);
    shift_dr('0, 25, captured);
    check(captured == '0, $sformatf("MBIST_STATUS after a new start read %07h", captured));

    // The core starts the new test, and finishes with other results
    @(posedge clk);
    mbist_done = 1'b0;
    mbist_fail = '0;
    repeat (4) @(negedge tck);
    @(posedge clk);
    mbist_fail = 24'h80_0001;
    wait_clk(1);
    mbist_done = 1'b1;
    repeat (4) @(negedge tck);
    shift_dr('0, 25, captured);
    check(captured == {7'b0, 24'h80_0001, 1'b1}, $sformatf("MBIST_STATUS of the second test read %07h", captured));

    // Writing 1 over a start bit of 1 starts nothing and keeps the status word
    load_ir(4'b1000);
    shift_dr(32'h1, 1, captured);
    check(captured[0] == 1'b1, "MBIST_CTRL did not capture the start bit before a repeated start");
    check(mbist_start, "MBIST start not held by a repeated start");
    load_ir(4'b1001);
    shift_dr('0, 25, captured);
    check(captured == {7'b0, 24'h80_0001, 1'b1}, $sformatf("MBIST_STATUS after a repeated start read %07h", captured));

    // Test-Logic-Reset through TMS clears the start bit and keeps the status word
    reset_by_tms();
    check(!mbist_start, "TMS reset did not clear MBIST start");
    load_ir(4'b1001);
    shift_dr('0, 25, captured);
    check(captured == {7'b0, 24'h80_0001, 1'b1}, $sformatf("MBIST_STATUS after a TMS reset read %07h", captured));

    // TRST clears start and status, and a stale done is not taken again
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    check(!mbist_start, "TRST did not clear MBIST start");
    check(tdo == 1'b0, "TDO not low in reset");
    trst_n = 1'b1;
    repeat (2) @(negedge tck);
    move(1'b0);
    load_ir(4'b1001);
    shift_dr('0, 25, captured);
    check(captured == '0, $sformatf("MBIST_STATUS after TRST with a stale done read %07h", captured));

    // Pause-DR keeps the shift register
    load_ir(4'b0001);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      step(bit_index == 15, 1'b0, captured[bit_index]);
    end
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    for (int bit_index = 16; bit_index < 32; bit_index++) begin
      step(bit_index == 31, 1'b0, captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
    check(captured == IDCODE_VALUE, $sformatf("IDCODE through Pause-DR read %08h", captured));

    if (errors == 0) begin
      $display("PASS miu_tap_unit_tb");
      $finish;
    end else begin
      $display("FAIL miu_tap_unit_tb: %0d errors", errors);
      $fatal(1, "miu_tap_unit_tb failed");
    end
  end

  initial begin
    #200000000;
    $display("FAIL miu_tap_unit_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
