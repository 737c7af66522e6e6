// ----------------------------------------------------------------------
// miu_slice_scan_tb.sv    Scan shift bench of the slice netlist
// ----------------------------------------------------------------------

module miu_slice_scan_tb;

  logic       clk;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  miu_scan_driver #(.CHAINS(4)) u_driver (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs idle
  miu_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (1'b0),
    .req0_write    (1'b0),
    .req0_subbank  (2'b0),
    .req0_row      (8'b0),
    .req0_tag      (9'b0),
    .req0_data     (128'b0),
    .req1_valid    (1'b0),
    .req1_write    (1'b0),
    .req1_subbank  (2'b0),
    .req1_row      (8'b0),
    .req1_tag      (9'b0),
    .req1_data     (128'b0),
    .ret0_valid    (),
    .ret0_tag      (),
    .ret0_data     (),
    .ret1_valid    (),
    .ret1_tag      (),
    .ret1_data     (),
    .credit_queue  (),
    .credit_return (2'b0),
    .mbist_run     (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );

endmodule
