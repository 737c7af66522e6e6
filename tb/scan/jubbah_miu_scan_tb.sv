// ----------------------------------------------------------------------
// jubbah_miu_scan_tb.sv    Scan shift bench of the top netlist
// ----------------------------------------------------------------------

module jubbah_miu_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  miu_scan_driver #(.CHAINS(20)) u_driver (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs idle, resets released
  jubbah_miu dut (
    .clk          (clk),
    .rst_core_n   (1'b1),
    .rst_axil_n   (1'b1),
    .aclk_en      (1'b0),
    .req_valid    (1'b0),
    .req_ready    (),
    .req_write    (1'b0),
    .req_id       (8'd0),
    .req_base     (12'd0),
    .req_stride   (12'd0),
    .req_rows     (8'd0),
    .req_cols     (8'd0),
    .wr_valid     (1'b0),
    .wr_ready     (),
    .wr_data      (512'd0),
    .wr_last      (1'b0),
    .rd_valid     (),
    .rd_ready     (1'b1),
    .rd_data      (),
    .rd_mask      (),
    .rd_last      (),
    .rd_id        (),
    .wrc_valid    (),
    .wrc_id       (),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (),
    .axil_bready  (1'b1),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  (12'd0),
    .axil_rvalid  (),
    .axil_rready  (1'b1),
    .axil_rdata   (),
    .axil_rresp   (),
    .jtag_tck     (1'b0),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (),
    .jtag_trst_n  (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
