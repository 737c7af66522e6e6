// ----------------------------------------------------------------------
// miu_mbist_unit_tb.sv    Unit testbench of the MBIST controllers
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Slice stand-in: four sub-bank wrappers and the slice controller
// ----------------------------------------------------------------------

module miu_mbist_unit_slice (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_run,
  output logic       mbist_done,
  output logic [3:0] mbist_fail,
  output logic       mbist_active
);

  logic [3:0]   mbist_ce;
  logic [3:0]   mbist_we;
  logic [7:0]   mbist_addr;
  logic [127:0] mbist_wdata;
  logic [127:0] rdata0;
  logic [127:0] rdata1;
  logic [127:0] rdata2;
  logic [127:0] rdata3;

  miu_sram_256x128 u_subbank0 (
    .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'h00), .wdata ('0), .rdata (rdata0),
    .mbist_active (mbist_active), .mbist_ce (mbist_ce[0]), .mbist_we (mbist_we[0]),
    .mbist_addr (mbist_addr), .mbist_wdata (mbist_wdata)
  );

  miu_sram_256x128 u_subbank1 (
    .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'h00), .wdata ('0), .rdata (rdata1),
    .mbist_active (mbist_active), .mbist_ce (mbist_ce[1]), .mbist_we (mbist_we[1]),
    .mbist_addr (mbist_addr), .mbist_wdata (mbist_wdata)
  );

  miu_sram_256x128 u_subbank2 (
    .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'h00), .wdata ('0), .rdata (rdata2),
    .mbist_active (mbist_active), .mbist_ce (mbist_ce[2]), .mbist_we (mbist_we[2]),
    .mbist_addr (mbist_addr), .mbist_wdata (mbist_wdata)
  );

  miu_sram_256x128 u_subbank3 (
    .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'h00), .wdata ('0), .rdata (rdata3),
    .mbist_active (mbist_active), .mbist_ce (mbist_ce[3]), .mbist_we (mbist_we[3]),
    .mbist_addr (mbist_addr), .mbist_wdata (mbist_wdata)
  );

  miu_mbist_slice u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_run    (mbist_run),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .rdata0       (rdata0),
    .rdata1       (rdata1),
    .rdata2       (rdata2),
    .rdata3       (rdata3)
  );

endmodule

// ----------------------------------------------------------------------
// Reorder lane stand-in: low and high register files
// ----------------------------------------------------------------------

module miu_mbist_unit_reorder (
  input  logic        clk,
  input  logic        mbist_active,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [6:0]  mbist_addr,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] rdata_low,
  output logic [63:0] rdata_high
);

  miu_regfile_128x64 u_low (
    .clk (clk), .we (1'b0), .waddr (7'h00), .wdata ('0), .re (1'b0), .raddr (7'h00), .rdata (rdata_low),
    .mbist_active (mbist_active), .mbist_we (mbist_we), .mbist_waddr (mbist_addr),
    .mbist_wdata (mbist_wdata), .mbist_re (mbist_re), .mbist_raddr (mbist_addr)
  );

  miu_regfile_128x64 u_high (
    .clk (clk), .we (1'b0), .waddr (7'h00), .wdata ('0), .re (1'b0), .raddr (7'h00), .rdata (rdata_high),
    .mbist_active (mbist_active), .mbist_we (mbist_we), .mbist_waddr (mbist_addr),
    .mbist_wdata (mbist_wdata), .mbist_re (mbist_re), .mbist_raddr (mbist_addr)
  );

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module miu_mbist_unit_tb;

  localparam int TIMEOUT_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        tap_start = 1'b0;
  logic        idle = 1'b0;

  logic        rst_n;
  logic        tap_rst_n;
  logic        slice_rst_n = 1'b0;
  logic        block_requests;
  logic        mbist_busy;
  logic        mbist_done;
  logic [23:0] mbist_fail;

  logic        rf_mbist_active;
  logic        rf_mbist_we;
  logic        rf_mbist_re;
  logic [6:0]  rf_mbist_addr;
  logic [63:0] rf_mbist_wdata;
  logic [63:0] rf_rdata [8];

  logic [3:0]  slice_mbist_run;
  logic [3:0]  slice_mbist_done;
  logic [15:0] slice_mbist_fail;
  logic [3:0]  slice_mbist_active;

  int          errors = 0;
  int          fault = -1;
  logic [23:0] expected_fail;
  int          cycle = 0;

  always #500 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reset synchronizers and the registered slice reset, as in the top
  miu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  miu_sync u_tap_reset_sync (
    .clk      (clk),
    .data_in  (jtag_trst_n),
    .data_out (tap_rst_n)
  );

  always @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  miu_mbist_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tap_rst_n        (tap_rst_n),
    .tap_start        (tap_start),
    .idle             (idle),
    .block_requests   (block_requests),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .rf_mbist_active  (rf_mbist_active),
    .rf_mbist_we      (rf_mbist_we),
    .rf_mbist_re      (rf_mbist_re),
    .rf_mbist_addr    (rf_mbist_addr),
    .rf_mbist_wdata   (rf_mbist_wdata),
    .rf_rdata0        (rf_rdata[0]),
    .rf_rdata1        (rf_rdata[1]),
    .rf_rdata2        (rf_rdata[2]),
    .rf_rdata3        (rf_rdata[3]),
    .rf_rdata4        (rf_rdata[4]),
    .rf_rdata5        (rf_rdata[5]),
    .rf_rdata6        (rf_rdata[6]),
    .rf_rdata7        (rf_rdata[7]),
    .slice_mbist_run  (slice_mbist_run),
    .slice_mbist_done (slice_mbist_done),
    .slice_mbist_fail (slice_mbist_fail)
  );

  // Slices in a generate loop, reorder lanes by name, so that the models'
  // path lookup is exercised in both styles
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    miu_mbist_unit_slice u_slice (
      .clk          (clk),
      .rst_n        (slice_rst_n),
      .mbist_run    (slice_mbist_run[slice]),
      .mbist_done   (slice_mbist_done[slice]),
      .mbist_fail   (slice_mbist_fail[4*slice +: 4]),
      .mbist_active (slice_mbist_active[slice])
    );
  end

  miu_mbist_unit_reorder u_reorder0 (
    .clk (clk), .mbist_active (rf_mbist_active), .mbist_we (rf_mbist_we), .mbist_re (rf_mbist_re),
    .mbist_addr (rf_mbist_addr), .mbist_wdata (rf_mbist_wdata), .rdata_low (rf_rdata[0]), .rdata_high (rf_rdata[1])
  );

  miu_mbist_unit_reorder u_reorder1 (
    .clk (clk), .mbist_active (rf_mbist_active), .mbist_we (rf_mbist_we), .mbist_re (rf_mbist_re),
    .mbist_addr (rf_mbist_addr), .mbist_wdata (rf_mbist_wdata), .rdata_low (rf_rdata[2]), .rdata_high (rf_rdata[3])
  );

  miu_mbist_unit_reorder u_reorder2 (
    .clk (clk), .mbist_active (rf_mbist_active), .mbist_we (rf_mbist_we), .mbist_re (rf_mbist_re),
    .mbist_addr (rf_mbist_addr), .mbist_wdata (rf_mbist_wdata), .rdata_low (rf_rdata[4]), .rdata_high (rf_rdata[5])
  );

  miu_mbist_unit_reorder u_reorder3 (
    .clk (clk), .mbist_active (rf_mbist_active), .mbist_we (rf_mbist_we), .mbist_re (rf_mbist_re),
    .mbist_addr (rf_mbist_addr), .mbist_wdata (rf_mbist_wdata), .rdata_low (rf_rdata[6]), .rdata_high (rf_rdata[7])
  );

  // Checks
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Done must rise only after every fail bit has settled
  logic        done_last = 1'b0;
  logic [23:0] fail_last = '0;

  always @(posedge clk) begin
    if (mbist_done && !done_last && mbist_fail != fail_last) begin
      errors++;
      $display("ERROR at cycle %0d: fail bits changed in the cycle done rose", cycle);
    end
    done_last <= mbist_done;
    fail_last <= mbist_fail;
  end

  // The last read must reach the flags before done: read data, registered
  // mismatch, slice fail, slice done and the collect step take five cycles
  int last_read = 0;

  always @(posedge clk) begin
    if (rf_mbist_re || (g_slice[0].u_slice.mbist_ce[0] && !g_slice[0].u_slice.mbist_we[0])) begin
      last_read <= cycle;
    end
    if (mbist_done && !done_last && cycle - last_read < 5) begin
      errors++;
      $display("ERROR at cycle %0d: done only %0d cycles after the last read", cycle, cycle - last_read);
    end
  end

  // No macro access while requests are allowed
  // After an abort the slices see their run level fall through their input
  // register, so their test stops up to three cycles after the release.
  int unblocked = 0;

  always @(posedge clk) begin
    unblocked <= block_requests ? 0 : unblocked + 1;
    if (unblocked > 3 && (rf_mbist_active || (|slice_mbist_active))) begin
      errors++;
      $display("ERROR at cycle %0d: MBIST active while requests are not blocked", cycle);
    end
  end

  // ----------------------------------------------------------------------
  // Reference March C- access stream
  // ----------------------------------------------------------------------

  typedef struct {
    bit write;
    int row;
    bit invert;
    bit checkerboard;
  } access_t;

  // Elements as {first operation, second operation}, each {valid, write, data}
  function automatic void march_stream(input int depth, ref access_t stream[$]);
    bit [2:0] first  [6] = '{3'b110, 3'b100, 3'b101, 3'b100, 3'b101, 3'b100};
    bit [2:0] second [6] = '{3'b000, 3'b111, 3'b110, 3'b111, 3'b110, 3'b000};
    bit       down   [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    stream.delete();
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < depth; step++) begin
          int row;
          row = down[element] ? depth - 1 - step : step;
          stream.push_back('{first[element][1], row, first[element][0], background[0]});
          if (second[element][2]) begin
            stream.push_back('{second[element][1], row, second[element][0], background[0]});
          end
        end
      end
    end
  endfunction

  // Solid words, or alternating columns with the phase flipped on odd rows
  function automatic logic [127:0] pattern(input access_t access);
    logic [127:0] word;
    word = access.checkerboard ? {64{2'b10}} : '0;
    if (access.checkerboard && access.row[0]) begin
      word = ~word;
    end
    if (access.invert) begin
      word = ~word;
    end
    return word;
  endfunction

  access_t rf_stream[$];
  access_t slice_stream[$];
  int      rf_index = 0;
  int      slice_index = 0;
  logic    rf_active_last = 1'b0;
  logic    slice_active_last = 1'b0;

  initial begin
    march_stream(128, rf_stream);
    march_stream(256, slice_stream);
  end

  // Register files, one access a cycle on either port
  always @(posedge clk) begin
    logic [127:0] word;
    if (rf_mbist_active && !rf_active_last) begin
      rf_index = 0;
    end
    if (rf_mbist_we || rf_mbist_re) begin
      word = (rf_index < rf_stream.size()) ? pattern(rf_stream[rf_index]) : '0;
      if (rf_index >= rf_stream.size()) begin
        errors++;
        $display("ERROR at cycle %0d: register file access beyond the March stream", cycle);
      end else if (rf_mbist_we !== rf_stream[rf_index].write || rf_mbist_re === rf_stream[rf_index].write ||
                   rf_mbist_addr !== rf_stream[rf_index].row[6:0] ||
                   (rf_mbist_we && rf_mbist_wdata !== word[63:0])) begin
        errors++;
        $display("ERROR at cycle %0d: register file access %0d is %0d/%0d row %0d data %016h", cycle, rf_index,
                 rf_mbist_we, rf_mbist_re, rf_mbist_addr, rf_mbist_wdata);
      end
      rf_index++;
    end
    if (mbist_done && !done_last && rf_index != rf_stream.size()) begin
      errors++;
      $display("ERROR at cycle %0d: register files saw %0d of %0d accesses", cycle, rf_index, rf_stream.size());
    end
    rf_active_last <= rf_mbist_active;
  end

  // Slice 0 stands for the four, which share one sequencer each
  always @(posedge clk) begin
    if (g_slice[0].u_slice.mbist_active && !slice_active_last) begin
      slice_index = 0;
    end
    if (g_slice[0].u_slice.mbist_ce[0]) begin
      if (slice_index >= slice_stream.size()) begin
        errors++;
        $display("ERROR at cycle %0d: sub-bank access beyond the March stream", cycle);
      end else if (g_slice[0].u_slice.mbist_we[0] !== slice_stream[slice_index].write ||
                   g_slice[0].u_slice.mbist_addr !== slice_stream[slice_index].row[7:0] ||
                   (g_slice[0].u_slice.mbist_we[0] &&
                    g_slice[0].u_slice.mbist_wdata !== pattern(slice_stream[slice_index]))) begin
        errors++;
        $display("ERROR at cycle %0d: sub-bank access %0d is write %0d row %0d", cycle, slice_index,
                 g_slice[0].u_slice.mbist_we[0], g_slice[0].u_slice.mbist_addr);
      end
      slice_index++;
    end
    if (mbist_done && !done_last && slice_index != slice_stream.size()) begin
      errors++;
      $display("ERROR at cycle %0d: sub-banks saw %0d of %0d accesses", cycle, slice_index, slice_stream.size());
    end
    slice_active_last <= g_slice[0].u_slice.mbist_active;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_core_n = 1'b0;
    cycles(length);
    @(negedge clk);
    rst_core_n = 1'b1;
    cycles(4);
  endtask

  task automatic wait_done(output int length);
    length = 0;
    while (!mbist_done && length < TIMEOUT_CYCLES) begin
      @(posedge clk);
      #1;
      length++;
    end
  endtask

  // Start, wait for idle, run to done and check the result
  task automatic full_test(input string name);
    int length;
    @(negedge clk);
    idle      = 1'b0;
    tap_start = 1'b1;
    cycles(20);
    check(block_requests && mbist_busy, {name, ": requests not blocked while waiting for idle"});
    check(!rf_mbist_active && slice_mbist_run == 4'b0000, {name, ": test started before idle"});
    check(!mbist_done && mbist_fail == '0, {name, ": flags not cleared at start"});

    // A single idle cycle, as from a registered idle one cycle late, is not enough
    @(negedge clk);
    idle = 1'b1;
    @(negedge clk);
    idle = 1'b0;
    cycles(4);
    check(!rf_mbist_active && slice_mbist_run == 4'b0000, {name, ": test started on one idle cycle"});
    @(negedge clk);
    idle = 1'b1;
    wait_done(length);
    check(mbist_done, {name, ": no done within the time limit"});
    check(mbist_fail == expected_fail, $sformatf("%s: fail bits %06h, expected %06h", name, mbist_fail, expected_fail));
    cycles(2);
    check(!block_requests && !mbist_busy, {name, ": requests still blocked after done"});
    $display("%s: done after %0d core cycles from idle, fail %06h", name, length, mbist_fail);
  endtask

  initial begin
    int length;
    if ($value$plusargs("mbist_fault=%d", fault)) begin
      expected_fail = 24'd1 << fault;
    end else begin
      expected_fail = '0;
    end

    // Power-on reset of both domains
    cycles(5);
    @(negedge clk);
    rst_core_n  = 1'b1;
    jtag_trst_n = 1'b1;
    cycles(5);
    check(!mbist_done && mbist_fail == '0 && !mbist_busy, "flags not clear after reset");

    // Complete test
    full_test("first test");

    // Core reset with start held keeps the flags and does not restart
    core_reset(4);
    check(mbist_done && mbist_fail == expected_fail, "flags lost in core reset");
    cycles(12000);
    check(!mbist_busy && !rf_mbist_active && slice_mbist_run == 4'b0000, "start held through core reset restarted the test");
    check(mbist_done && mbist_fail == expected_fail, "flags changed after core reset");

    // Start after a low phase runs again
    @(negedge clk);
    tap_start = 1'b0;
    cycles(10);
    full_test("second test");

    // Abort by the TAP reset while running
    @(negedge clk);
    tap_start = 1'b0;
    cycles(10);
    @(negedge clk);
    tap_start = 1'b1;
    cycles(10);
    check(mbist_busy && rf_mbist_active, "third test did not start");
    cycles(3000);
    check(slice_mbist_run == 4'b1111 && (&slice_mbist_active), "slices not running");
    @(negedge clk);
    jtag_trst_n = 1'b0;
    tap_start   = 1'b0;
    cycles(4);
    check(!mbist_busy && !block_requests, "TAP reset did not abort");
    check(!mbist_done && mbist_fail == '0, "TAP reset did not clear the flags");
    check(!rf_mbist_active && slice_mbist_run == 4'b0000, "register file test or slice run still on");
    cycles(4);
    check(slice_mbist_active == 4'b0000, "slice test still active after abort");
    @(negedge clk);
    jtag_trst_n = 1'b1;
    cycles(20000);
    check(!mbist_busy && !mbist_done, "aborted test resumed");

    // Core reset in the middle of a test stops it, and a new start is needed
    @(negedge clk);
    tap_start = 1'b1;
    cycles(1000);
    check(mbist_busy, "fourth test did not start");
    core_reset(4);
    check(!mbist_busy && !mbist_done, "core reset did not stop the test");
    cycles(12000);
    check(!mbist_busy && !mbist_done, "test restarted after core reset");
    @(negedge clk);
    tap_start = 1'b0;
    cycles(10);
    full_test("fifth test");

    // req_ready is registered, so a request can still be taken at the edge
    // after block_requests rises, and the registered idle falls one edge later
    @(negedge clk);
    tap_start = 1'b0;
    idle      = 1'b1;
    cycles(10);
    @(negedge clk);
    tap_start = 1'b1;
    @(posedge block_requests);
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    idle = 1'b0;
    cycles(6);
    check(!rf_mbist_active && slice_mbist_run == 4'b0000, "test started before a request taken after block_requests drained");
    @(negedge clk);
    idle = 1'b1;
    wait_done(length);
    check(mbist_done && mbist_fail == expected_fail, "late request test did not finish");

    // A core reset asserted just before the edge at which the start rise
    // reaches the controller starts no test and keeps the flags
    @(negedge clk);
    tap_start = 1'b0;
    cycles(10);
    @(negedge clk);
    tap_start = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #100;
    rst_core_n = 1'b0;
    cycles(4);
    @(negedge clk);
    rst_core_n = 1'b1;
    cycles(20);
    check(mbist_done && mbist_fail == expected_fail, "start at the first edge of a core reset changed the flags");
    check(!mbist_busy, "start at the first edge of a core reset started a test");

    if (errors == 0) begin
      $display("PASS miu_mbist_unit_tb fault %0d", fault);
      $finish;
    end else begin
      $display("FAIL miu_mbist_unit_tb fault %0d: %0d errors", fault, errors);
      $fatal(1, "miu_mbist_unit_tb failed");
    end
  end

  initial begin
    #500000000;
    $display("FAIL miu_mbist_unit_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
