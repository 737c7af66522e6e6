// ----------------------------------------------------------------------
// jubbah_miu.sv    Jubbah-MIU top level
// ----------------------------------------------------------------------

module jubbah_miu
  import miu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic         aclk_en,

  // Request channel
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [7:0]   req_id,
  input  logic [11:0]  req_base,
  input  logic [11:0]  req_stride,
  input  logic [7:0]   req_rows,
  input  logic [7:0]   req_cols,

  // Write channel
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic         wr_last,

  // Read channel
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [511:0] rd_data,
  output logic [3:0]   rd_mask,
  output logic         rd_last,
  output logic [7:0]   rd_id,

  // Write completion
  output logic         wrc_valid,
  output logic [7:0]   wrc_id,

  // AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // JTAG
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  // The TAP clears on jtag_trst_n asynchronously, and the core samples it
  /* verilator lint_off SYNCASYNCNET */
  input  logic         jtag_trst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Scan, the top's own chains are stitched in layout
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own scan inputs reach flops only once scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic aclk;
  logic core_rst_n;
  logic slice_rst_n;
  logic axil_rst_n;
  logic tap_rst_n;
  logic accept_enable;
  logic beat_enable;
  logic core_ready_gate;
  logic axil_ready_gate;
  logic block_requests;

  miu_clock_divider u_clock_divider (
    .clk       (clk),
    .aclk_en   (aclk_en),
    .test_mode (test_mode),
    .aclk      (aclk)
  );

  miu_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .aclk            (aclk),
    .rst_core_n      (rst_core_n),
    .rst_axil_n      (rst_axil_n),
    .jtag_trst_n     (jtag_trst_n),
    .block_requests  (block_requests),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .axil_rst_n      (axil_rst_n),
    .tap_rst_n       (tap_rst_n),
    .accept_enable   (accept_enable),
    .beat_enable     (beat_enable),
    .core_ready_gate (core_ready_gate),
    .axil_ready_gate (axil_ready_gate)
  );

  // ----------------------------------------------------------------------
  // Request side
  // ----------------------------------------------------------------------

  logic         desc_valid;
  logic         desc_write;
  logic [7:0]   desc_id;
  logic [11:0]  desc_base;
  logic [11:0]  desc_stride;
  logic [7:0]   desc_rows;
  logic [7:0]   desc_cols;
  logic         desc_pop;
  logic         wbeat_valid;
  logic         wbeat_last;
  logic [511:0] wbeat_data;
  logic         wbeat_pop;
  logic         desc_empty;
  logic         wbeat_empty;

  miu_wr_in u_wr_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .beat_enable   (beat_enable),
    .ready_gate    (core_ready_gate),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_id        (req_id),
    .req_base      (req_base),
    .req_stride    (req_stride),
    .req_rows      (req_rows),
    .req_cols      (req_cols),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .desc_valid    (desc_valid),
    .desc_write    (desc_write),
    .desc_id       (desc_id),
    .desc_base     (desc_base),
    .desc_stride   (desc_stride),
    .desc_rows     (desc_rows),
    .desc_cols     (desc_cols),
    .desc_pop      (desc_pop),
    .wbeat_valid   (wbeat_valid),
    .wbeat_last    (wbeat_last),
    .wbeat_data    (wbeat_data),
    .wbeat_pop     (wbeat_pop),
    .desc_empty    (desc_empty),
    .wbeat_empty   (wbeat_empty)
  );

  logic [15:0]     block_mode;
  logic [15:0]     credit_queue;
  logic            reorder_free;
  logic            rdesc_free;
  logic [3:0]      lane_issue;
  logic [3:0][7:0] lane_port;
  logic [3:0][1:0] lane_subbank;
  logic [3:0][7:0] lane_row;
  logic            beat_write;
  logic [6:0]      beat_index;
  logic            last_we;
  logic [6:0]      last_beat;
  logic            last_value;
  logic            rdesc_push;
  logic [7:0]      rdesc_id;
  logic [1:0]      rdesc_tail;
  logic            wr_last_error;
  logic            expander_idle;

  miu_expander u_expander (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .valid_gate    (core_ready_gate),
    .desc_valid    (desc_valid),
    .desc_write    (desc_write),
    .desc_id       (desc_id),
    .desc_base     (desc_base),
    .desc_stride   (desc_stride),
    .desc_rows     (desc_rows),
    .desc_cols     (desc_cols),
    .desc_pop      (desc_pop),
    .wbeat_valid   (wbeat_valid),
    .wbeat_last    (wbeat_last),
    .wbeat_pop     (wbeat_pop),
    .block_mode    (block_mode),
    .credit_queue  (credit_queue),
    .reorder_free  (reorder_free),
    .rdesc_free    (rdesc_free),
    .lane_issue    (lane_issue),
    .lane_port     (lane_port),
    .lane_subbank  (lane_subbank),
    .lane_row      (lane_row),
    .beat_write    (beat_write),
    .beat_index    (beat_index),
    .last_we       (last_we),
    .last_beat     (last_beat),
    .last_value    (last_value),
    .rdesc_push    (rdesc_push),
    .rdesc_id      (rdesc_id),
    .rdesc_tail    (rdesc_tail),
    .write_done    (wrc_valid),
    .write_done_id (wrc_id),
    .wr_last_error (wr_last_error),
    .idle          (expander_idle)
  );

  logic [7:0]        port_valid;
  logic [7:0]        port_write;
  logic [7:0][1:0]   port_subbank;
  logic [7:0][7:0]   port_row;
  logic [7:0][8:0]   port_tag;
  logic [7:0][127:0] port_data;

  miu_req_xbar u_req_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .lane_issue   (lane_issue),
    .lane_port    (lane_port),
    .lane_subbank (lane_subbank),
    .lane_row     (lane_row),
    .beat_write   (beat_write),
    .beat_index   (beat_index),
    .beat_data    (wbeat_data),
    .port_valid   (port_valid),
    .port_write   (port_write),
    .port_subbank (port_subbank),
    .port_row     (port_row),
    .port_tag     (port_tag),
    .port_data    (port_data)
  );

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------

  logic [7:0]        ret_valid;
  logic [7:0][8:0]   ret_tag;
  logic [7:0][127:0] ret_data;
  logic [7:0]        credit_return;
  logic [3:0]        slice_mbist_run;
  logic [3:0]        slice_mbist_done;
  logic [SLICES*SUBBANKS-1:0] slice_mbist_fail;
  miu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[7:4]),
    .req0_valid    (port_valid[0]),
    .req0_write    (port_write[0]),
    .req0_subbank  (port_subbank[0]),
    .req0_row      (port_row[0]),
    .req0_tag      (port_tag[0]),
    .req0_data     (port_data[0]),
    .req1_valid    (port_valid[1]),
    .req1_write    (port_write[1]),
    .req1_subbank  (port_subbank[1]),
    .req1_row      (port_row[1]),
    .req1_tag      (port_tag[1]),
    .req1_data     (port_data[1]),
    .ret0_valid    (ret_valid[0]),
    .ret0_tag      (ret_tag[0]),
    .ret0_data     (ret_data[0]),
    .ret1_valid    (ret_valid[1]),
    .ret1_tag      (ret_tag[1]),
    .ret1_data     (ret_data[1]),
    .credit_queue  (credit_queue[3:0]),
    .credit_return (credit_return[1:0]),
    .mbist_run     (slice_mbist_run[0]),
    .mbist_done    (slice_mbist_done[0]),
    .mbist_fail    (slice_mbist_fail[3:0])
  );
  miu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[11:8]),
    .req0_valid    (port_valid[2]),
    .req0_write    (port_write[2]),
    .req0_subbank  (port_subbank[2]),
    .req0_row      (port_row[2]),
    .req0_tag      (port_tag[2]),
    .req0_data     (port_data[2]),
    .req1_valid    (port_valid[3]),
    .req1_write    (port_write[3]),
    .req1_subbank  (port_subbank[3]),
    .req1_row      (port_row[3]),
    .req1_tag      (port_tag[3]),
    .req1_data     (port_data[3]),
    .ret0_valid    (ret_valid[2]),
    .ret0_tag      (ret_tag[2]),
    .ret0_data     (ret_data[2]),
    .ret1_valid    (ret_valid[3]),
    .ret1_tag      (ret_tag[3]),
    .ret1_data     (ret_data[3]),
    .credit_queue  (credit_queue[7:4]),
    .credit_return (credit_return[3:2]),
    .mbist_run     (slice_mbist_run[1]),
    .mbist_done    (slice_mbist_done[1]),
    .mbist_fail    (slice_mbist_fail[7:4])
  );
  miu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[15:12]),
    .req0_valid    (port_valid[4]),
    .req0_write    (port_write[4]),
    .req0_subbank  (port_subbank[4]),
    .req0_row      (port_row[4]),
    .req0_tag      (port_tag[4]),
    .req0_data     (port_data[4]),
    .req1_valid    (port_valid[5]),
    .req1_write    (port_write[5]),
    .req1_subbank  (port_subbank[5]),
    .req1_row      (port_row[5]),
    .req1_tag      (port_tag[5]),
    .req1_data     (port_data[5]),
    .ret0_valid    (ret_valid[4]),
    .ret0_tag      (ret_tag[4]),
    .ret0_data     (ret_data[4]),
    .ret1_valid    (ret_valid[5]),
    .ret1_tag      (ret_tag[5]),
    .ret1_data     (ret_data[5]),
    .credit_queue  (credit_queue[11:8]),
    .credit_return (credit_return[5:4]),
    .mbist_run     (slice_mbist_run[2]),
    .mbist_done    (slice_mbist_done[2]),
    .mbist_fail    (slice_mbist_fail[11:8])
  );
  miu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .test_mode     (test_mode),
    .scan_out      (scan_out[19:16]),
    .req0_valid    (port_valid[6]),
    .req0_write    (port_write[6]),
    .req0_subbank  (port_subbank[6]),
    .req0_row      (port_row[6]),
    .req0_tag      (port_tag[6]),
    .req0_data     (port_data[6]),
    .req1_valid    (port_valid[7]),
    .req1_write    (port_write[7]),
    .req1_subbank  (port_subbank[7]),
    .req1_row      (port_row[7]),
    .req1_tag      (port_tag[7]),
    .req1_data     (port_data[7]),
    .ret0_valid    (ret_valid[6]),
    .ret0_tag      (ret_tag[6]),
    .ret0_data     (ret_data[6]),
    .ret1_valid    (ret_valid[7]),
    .ret1_tag      (ret_tag[7]),
    .ret1_data     (ret_data[7]),
    .credit_queue  (credit_queue[15:12]),
    .credit_return (credit_return[7:6]),
    .mbist_run     (slice_mbist_run[3]),
    .mbist_done    (slice_mbist_done[3]),
    .mbist_fail    (slice_mbist_fail[15:12])
  );
  // Scan chains are stitched in layout
  assign scan_out[3:0] = 4'd0;

  // ----------------------------------------------------------------------
  // Return side
  // ----------------------------------------------------------------------

  logic [3:0]        lane_we;
  logic [3:0][6:0]   lane_beat;
  logic [3:0][127:0] lane_data;
  logic [3:0][7:0]   lane_beat_high;
  logic [3:0][15:0]  lane_beat_low;
  logic              return_idle;

  miu_ret_xbar u_ret_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .credit_return  (credit_return),
    .lane_we        (lane_we),
    .lane_beat      (lane_beat),
    .lane_data      (lane_data),
    .lane_beat_high (lane_beat_high),
    .lane_beat_low  (lane_beat_low),
    .idle           (return_idle)
  );

  logic [6:0]        head;
  logic [3:0]        head_valid;
  logic [3:0]        lane_rd_en;
  logic [6:0]        rd_beat;
  logic [3:0][127:0] lane_rd_data;
  logic              clear_en;
  logic [6:0]        clear_beat;
  logic              rf_mbist_active;
  logic              rf_mbist_we;
  logic              rf_mbist_re;
  logic [6:0]        rf_mbist_addr;
  logic [63:0]       rf_mbist_wdata;
  miu_reorder u_reorder0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_en        (lane_we[0]),
    .wr_beat      (lane_beat[0]),
    .wr_beat_high (lane_beat_high[0]),
    .wr_beat_low  (lane_beat_low[0]),
    .wr_data      (lane_data[0]),
    .head         (head),
    .head_valid   (head_valid[0]),
    .rd_en        (lane_rd_en[0]),
    .rd_beat      (rd_beat),
    .rd_data      (lane_rd_data[0]),
    .clear_en     (clear_en),
    .clear_beat   (clear_beat),
    .mbist_active (rf_mbist_active),
    .mbist_we     (rf_mbist_we),
    .mbist_re     (rf_mbist_re),
    .mbist_addr   (rf_mbist_addr),
    .mbist_wdata  (rf_mbist_wdata)
  );
  miu_reorder u_reorder1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_en        (lane_we[1]),
    .wr_beat      (lane_beat[1]),
    .wr_beat_high (lane_beat_high[1]),
    .wr_beat_low  (lane_beat_low[1]),
    .wr_data      (lane_data[1]),
    .head         (head),
    .head_valid   (head_valid[1]),
    .rd_en        (lane_rd_en[1]),
    .rd_beat      (rd_beat),
    .rd_data      (lane_rd_data[1]),
    .clear_en     (clear_en),
    .clear_beat   (clear_beat),
    .mbist_active (rf_mbist_active),
    .mbist_we     (rf_mbist_we),
    .mbist_re     (rf_mbist_re),
    .mbist_addr   (rf_mbist_addr),
    .mbist_wdata  (rf_mbist_wdata)
  );
  miu_reorder u_reorder2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_en        (lane_we[2]),
    .wr_beat      (lane_beat[2]),
    .wr_beat_high (lane_beat_high[2]),
    .wr_beat_low  (lane_beat_low[2]),
    .wr_data      (lane_data[2]),
    .head         (head),
    .head_valid   (head_valid[2]),
    .rd_en        (lane_rd_en[2]),
    .rd_beat      (rd_beat),
    .rd_data      (lane_rd_data[2]),
    .clear_en     (clear_en),
    .clear_beat   (clear_beat),
    .mbist_active (rf_mbist_active),
    .mbist_we     (rf_mbist_we),
    .mbist_re     (rf_mbist_re),
    .mbist_addr   (rf_mbist_addr),
    .mbist_wdata  (rf_mbist_wdata)
  );
  miu_reorder u_reorder3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_en        (lane_we[3]),
    .wr_beat      (lane_beat[3]),
    .wr_beat_high (lane_beat_high[3]),
    .wr_beat_low  (lane_beat_low[3]),
    .wr_data      (lane_data[3]),
    .head         (head),
    .head_valid   (head_valid[3]),
    .rd_en        (lane_rd_en[3]),
    .rd_beat      (rd_beat),
    .rd_data      (lane_rd_data[3]),
    .clear_en     (clear_en),
    .clear_beat   (clear_beat),
    .mbist_active (rf_mbist_active),
    .mbist_we     (rf_mbist_we),
    .mbist_re     (rf_mbist_re),
    .mbist_addr   (rf_mbist_addr),
    .mbist_wdata  (rf_mbist_wdata)
  );
  logic read_idle;

  miu_rd_out u_rd_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .valid_gate   (core_ready_gate),
    .last_we      (last_we),
    .last_beat    (last_beat),
    .last_value   (last_value),
    .rdesc_push   (rdesc_push),
    .rdesc_id     (rdesc_id),
    .rdesc_tail   (rdesc_tail),
    .reorder_free (reorder_free),
    .rdesc_free   (rdesc_free),
    .head         (head),
    .head_valid   (head_valid),
    .lane_rd_en   (lane_rd_en),
    .rd_beat      (rd_beat),
    .lane_rd_data (lane_rd_data),
    .clear_en     (clear_en),
    .clear_beat   (clear_beat),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_mask      (rd_mask),
    .rd_last      (rd_last),
    .rd_id        (rd_id),
    .idle         (read_idle)
  );

  // ----------------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------------

  // MBIST waits for the datapath alone. Write beats sent ahead of their
  // descriptor stay in the beat queue through a test, since waiting for
  // them could hold MBIST off for good.
  logic datapath_idle_q;
  logic status_idle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      datapath_idle_q <= 1'b0;
      status_idle_q   <= 1'b0;
    end else begin
      datapath_idle_q <= expander_idle && desc_empty && return_idle && read_idle;
      status_idle_q   <= expander_idle && desc_empty && return_idle && read_idle && wbeat_empty;
    end
  end

  // ----------------------------------------------------------------------
  // AXI4-Lite registers
  // ----------------------------------------------------------------------

  logic        mbist_busy;
  logic        mbist_done;
  logic [MACRO_COUNT-1:0] mbist_fail;

  miu_axil_regs u_axil_regs (
    .aclk          (aclk),
    .rst_n         (axil_rst_n),
    .ready_gate    (axil_ready_gate),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .idle          (status_idle_q),
    .wr_last_error (wr_last_error),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .block_mode    (block_mode)
  );

  // ----------------------------------------------------------------------
  // Test access and MBIST
  // ----------------------------------------------------------------------

  logic tap_start;

  miu_tap u_tap (
    .tck         (jtag_tck),
    .trst_n      (jtag_trst_n),
    .tms         (jtag_tms),
    .tdi         (jtag_tdi),
    .tdo         (jtag_tdo),
    .mbist_start (tap_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  miu_mbist_top u_mbist_top (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tap_rst_n        (tap_rst_n),
    .tap_start        (tap_start),
    .idle             (datapath_idle_q),
    .block_requests   (block_requests),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .rf_mbist_active  (rf_mbist_active),
    .rf_mbist_we      (rf_mbist_we),
    .rf_mbist_re      (rf_mbist_re),
    .rf_mbist_addr    (rf_mbist_addr),
    .rf_mbist_wdata   (rf_mbist_wdata),
    .rf_rdata0        (lane_rd_data[0][63:0]),
    .rf_rdata1        (lane_rd_data[0][127:64]),
    .rf_rdata2        (lane_rd_data[1][63:0]),
    .rf_rdata3        (lane_rd_data[1][127:64]),
    .rf_rdata4        (lane_rd_data[2][63:0]),
    .rf_rdata5        (lane_rd_data[2][127:64]),
    .rf_rdata6        (lane_rd_data[3][63:0]),
    .rf_rdata7        (lane_rd_data[3][127:64]),
    .slice_mbist_run  (slice_mbist_run),
    .slice_mbist_done (slice_mbist_done),
    .slice_mbist_fail (slice_mbist_fail)
  );

endmodule
