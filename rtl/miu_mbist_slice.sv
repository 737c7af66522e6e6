// ----------------------------------------------------------------------
// miu_mbist_slice.sv    March test of the four sub-bank SRAMs
// ----------------------------------------------------------------------

module miu_mbist_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,
  output logic         mbist_active,
  output logic [3:0]   mbist_ce,
  output logic [3:0]   mbist_we,
  output logic [7:0]   mbist_addr,
  output logic [127:0] mbist_wdata,
  input  logic [127:0] rdata0,
  input  logic [127:0] rdata1,
  input  logic [127:0] rdata2,
  input  logic [127:0] rdata3
);

  logic         run_q;
  logic         run_seen_q;
  logic         start;
  logic         cancel;

  logic         access_read;
  logic         access_write;
  logic         access_even;
  logic         access_odd;
  logic         check_valid;
  logic         check_even;
  logic         check_odd;
  logic         finished;

  logic [3:0]   mismatch;
  logic [3:0]   mismatch_q;
  logic [3:0]   fail_q;
  logic         done_q;

  // Run level from the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q      <= 1'b0;
      run_seen_q <= 1'b0;
    end else begin
      run_q      <= mbist_run;
      run_seen_q <= run_q;
    end
  end

  assign start  = run_q && !run_seen_q;
  assign cancel = !run_q;

  miu_mbist_march #(
    .ADDR_BITS (8)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .cancel       (cancel),
    .active       (mbist_active),
    .access_read  (access_read),
    .access_write (access_write),
    .access_addr  (mbist_addr),
    .access_even  (access_even),
    .access_odd   (access_odd),
    .check_valid  (check_valid),
    .check_even   (check_even),
    .check_odd    (check_odd),
    .finished     (finished)
  );

  // Sub-banks run in parallel
  assign mbist_ce    = {4{access_read || access_write}};
  assign mbist_we    = {4{access_write}};
  assign mbist_wdata = {64{access_odd, access_even}};

  // Compare
  miu_mbist_compare #(
    .WIDTH (128)
  ) u_compare0 (
    .data          (rdata0),
    .expected_even (check_even),
    .expected_odd  (check_odd),
    .mismatch      (mismatch[0])
  );

  miu_mbist_compare #(
    .WIDTH (128)
  ) u_compare1 (
    .data          (rdata1),
    .expected_even (check_even),
    .expected_odd  (check_odd),
    .mismatch      (mismatch[1])
  );

  miu_mbist_compare #(
    .WIDTH (128)
  ) u_compare2 (
    .data          (rdata2),
    .expected_even (check_even),
    .expected_odd  (check_odd),
    .mismatch      (mismatch[2])
  );

  miu_mbist_compare #(
    .WIDTH (128)
  ) u_compare3 (
    .data          (rdata3),
    .expected_even (check_even),
    .expected_odd  (check_odd),
    .mismatch      (mismatch[3])
  );

  // Mismatch registered next to each macro, then gathered
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mismatch_q <= 4'b0000;
      fail_q     <= 4'b0000;
    end else begin
      mismatch_q <= check_valid ? mismatch : 4'b0000;
      fail_q     <= fail_q | mismatch_q;
    end
  end

  // Done after the last compare
  always_ff @(posedge clk) begin
    if (!rst_n || !run_q) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finished;
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;

endmodule
