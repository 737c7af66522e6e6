// ----------------------------------------------------------------------
// miu_xprop_tb.sv    Known outputs after reset, four states
// ----------------------------------------------------------------------

`timescale 1ns/100fs

module miu_xprop_tb;

  localparam real PERIOD_NS     = 0.909;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int  CHECK_CYCLES  = 256;

  // Minimum reset lengths (Jubbah-MIU Interface, section 7.2)
  localparam real CORE_RESET_NS = 4 * PERIOD_NS;
  localparam real AXIL_RESET_NS = 6 * PERIOD_NS;
  localparam real TAP_RESET_NS  = 2 * TCK_PERIOD_NS;

  logic         clk = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         aclk_en = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axil_n = 1'b0;
  logic         jtag_trst_n = 1'b0;

  logic         req_ready;
  logic         wr_ready;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [3:0]   rd_mask;
  logic         rd_last;
  logic [7:0]   rd_id;
  logic         wrc_valid;
  logic [7:0]   wrc_id;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         jtag_tdo;
  logic [19:0]  scan_out;

  // Idle inputs: no transfer offered, every response taken, TAP held
  // in Test-Logic-Reset, mission mode
  jubbah_miu dut (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .aclk_en      (aclk_en),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_write    (1'b0),
    .req_id       (8'd0),
    .req_base     (12'd0),
    .req_stride   (12'd0),
    .req_rows     (8'd0),
    .req_cols     (8'd0),
    .wr_valid     (1'b0),
    .wr_ready     (wr_ready),
    .wr_data      (512'd0),
    .wr_last      (1'b0),
    .rd_valid     (rd_valid),
    .rd_ready     (1'b1),
    .rd_data      (rd_data),
    .rd_mask      (rd_mask),
    .rd_last      (rd_last),
    .rd_id        (rd_id),
    .wrc_valid    (wrc_valid),
    .wrc_id       (wrc_id),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .jtag_tck     (jtag_tck),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .jtag_trst_n  (jtag_trst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  always #(PERIOD_NS / 2) clk = ~clk;

  // TCK edges fall between the reset releases
  initial begin
    #(TCK_PERIOD_NS / 4);
    forever begin
      jtag_tck = 1'b1;
      #(TCK_PERIOD_NS / 2);
      jtag_tck = 1'b0;
      #(TCK_PERIOD_NS / 2);
    end
  end

  // aclk_en high in every second core cycle
  always @(posedge clk) begin
    aclk_en <= #(PERIOD_NS / 8) ~aclk_en;
  end

  // ----------------------------------------------------------------------
  // Resets, all asserted at start, each held its minimum length
  // ----------------------------------------------------------------------

  initial begin
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(AXIL_RESET_NS) rst_axil_n = 1'b1;
      #(TAP_RESET_NS) jtag_trst_n = 1'b1;
    join
  end

  // ----------------------------------------------------------------------
  // Check, mid-cycle, from the last release on
  // ----------------------------------------------------------------------

  int  unknown_count = 0;
  int  checked_cycles = 0;

  task automatic check_known(string name, logic [63:0] value, int width, int offset = 0);
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("XPROP UNKNOWN %s[%0d] = %b at %t, cycle %0d after reset", name, offset + index, value[index],
                   $realtime, checked_cycles);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (rst_core_n && rst_axil_n && jtag_trst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_known("req_ready",    64'(req_ready),    1);
      check_known("wr_ready",     64'(wr_ready),     1);
      check_known("rd_valid",     64'(rd_valid),     1);
      for (int part = 0; part < 8; part++)
        check_known("rd_data", rd_data[64*part +: 64], 64, 64 * part);
      check_known("rd_mask",      64'(rd_mask),      4);
      check_known("rd_last",      64'(rd_last),      1);
      check_known("rd_id",        64'(rd_id),        8);
      check_known("wrc_valid",    64'(wrc_valid),    1);
      check_known("wrc_id",       64'(wrc_id),       8);
      check_known("axil_awready", 64'(axil_awready), 1);
      check_known("axil_wready",  64'(axil_wready),  1);
      check_known("axil_bvalid",  64'(axil_bvalid),  1);
      check_known("axil_bresp",   64'(axil_bresp),   2);
      check_known("axil_arready", 64'(axil_arready), 1);
      check_known("axil_rvalid",  64'(axil_rvalid),  1);
      check_known("axil_rdata",   64'(axil_rdata),   32);
      check_known("axil_rresp",   64'(axil_rresp),   2);
      check_known("jtag_tdo",     64'(jtag_tdo),     1);
      check_known("scan_out",     64'(scan_out),     20);
      checked_cycles++;
    end
    if (unknown_count == 0) begin
      $display("XPROP PASS: 19 outputs, 599 bits known in %0d cycles after reset", checked_cycles);
    end else begin
      $error("XPROP FAIL: %0d unknown output bits in %0d cycles after reset", unknown_count, checked_cycles);
    end
    $finish;
  end

endmodule
