// ----------------------------------------------------------------------
// miu_slice.sv    Slice partition with four sub-banks
// ----------------------------------------------------------------------

module miu_slice
  import miu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // scan_en and scan_in reach flops only once scan is inserted in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   req0_valid,
  input  logic                   req0_write,
  input  logic [1:0]             req0_subbank,
  input  logic [ROW_BITS-1:0]    req0_row,
  input  logic [TAG_BITS-1:0]    req0_tag,
  input  logic [SECTOR_BITS-1:0] req0_data,

  input  logic                   req1_valid,
  input  logic                   req1_write,
  input  logic [1:0]             req1_subbank,
  input  logic [ROW_BITS-1:0]    req1_row,
  input  logic [TAG_BITS-1:0]    req1_tag,
  input  logic [SECTOR_BITS-1:0] req1_data,

  output logic                   ret0_valid,
  output logic [TAG_BITS-1:0]    ret0_tag,
  output logic [SECTOR_BITS-1:0] ret0_data,
  output logic                   ret1_valid,
  output logic [TAG_BITS-1:0]    ret1_tag,
  output logic [SECTOR_BITS-1:0] ret1_data,

  output logic [SUBBANKS-1:0]    credit_queue,
  input  logic [1:0]             credit_return,

  input  logic                   mbist_run,
  output logic                   mbist_done,
  output logic [SUBBANKS-1:0]    mbist_fail
);

  logic [SUBBANKS-1:0]                  enqueue0;
  logic [SUBBANKS-1:0]                  enqueue1;
  logic                                 port0_write;
  logic [ROW_BITS-1:0]                  port0_row;
  logic [TAG_BITS-1:0]                  port0_tag;
  logic [SECTOR_BITS-1:0]               port0_data;
  logic                                 port1_write;
  logic [ROW_BITS-1:0]                  port1_row;
  logic [TAG_BITS-1:0]                  port1_tag;
  logic [SECTOR_BITS-1:0]               port1_data;

  logic [SUBBANKS-1:0]                  read_request;
  logic [SUBBANKS-1:0][TAG_BITS-1:0]    head_tag;
  logic [SUBBANKS-1:0]                  read_grant;
  logic [SUBBANKS-1:0][SECTOR_BITS-1:0] rdata;

  logic                                 mbist_active;
  logic [SUBBANKS-1:0]                  mbist_ce;
  logic [SUBBANKS-1:0]                  mbist_we;
  logic [ROW_BITS-1:0]                  mbist_addr;
  logic [SECTOR_BITS-1:0]               mbist_wdata;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Input registers
  miu_slice_in u_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req0_valid   (req0_valid),
    .req0_write   (req0_write),
    .req0_subbank (req0_subbank),
    .req0_row     (req0_row),
    .req0_tag     (req0_tag),
    .req0_data    (req0_data),
    .req1_valid   (req1_valid),
    .req1_write   (req1_write),
    .req1_subbank (req1_subbank),
    .req1_row     (req1_row),
    .req1_tag     (req1_tag),
    .req1_data    (req1_data),
    .enqueue0     (enqueue0),
    .enqueue1     (enqueue1),
    .port0_write  (port0_write),
    .port0_row    (port0_row),
    .port0_tag    (port0_tag),
    .port0_data   (port0_data),
    .port1_write  (port1_write),
    .port1_row    (port1_row),
    .port1_tag    (port1_tag),
    .port1_data   (port1_data)
  );

  // Sub-banks
  for (genvar bank = 0; bank < SUBBANKS; bank++) begin : g_subbank
    miu_subbank u_subbank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .enqueue0     (enqueue0[bank]),
      .enqueue1     (enqueue1[bank]),
      .port0_write  (port0_write),
      .port0_row    (port0_row),
      .port0_tag    (port0_tag),
      .port0_data   (port0_data),
      .port1_write  (port1_write),
      .port1_row    (port1_row),
      .port1_tag    (port1_tag),
      .port1_data   (port1_data),
      .read_request (read_request[bank]),
      .head_tag     (head_tag[bank]),
      .read_grant   (read_grant[bank]),
      .queue_credit (credit_queue[bank]),
      .rdata        (rdata[bank]),
      .mbist_active (mbist_active),
      .mbist_ce     (mbist_ce[bank]),
      .mbist_we     (mbist_we[bank]),
      .mbist_addr   (mbist_addr),
      .mbist_wdata  (mbist_wdata)
    );
  end

  // Return ports
  miu_slice_ret u_ret (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_request  (read_request),
    .head_tag      (head_tag),
    .read_grant    (read_grant),
    .rdata         (rdata),
    .credit_return (credit_return),
    .ret0_valid    (ret0_valid),
    .ret0_tag      (ret0_tag),
    .ret0_data     (ret0_data),
    .ret1_valid    (ret1_valid),
    .ret1_tag      (ret1_tag),
    .ret1_data     (ret1_data)
  );

  // Memory self-test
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
    .rdata0       (rdata[0]),
    .rdata1       (rdata[1]),
    .rdata2       (rdata[2]),
    .rdata3       (rdata[3])
  );

endmodule
