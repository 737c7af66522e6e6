// ----------------------------------------------------------------------
// jubbah_miu.sv    Routed top, clock latency taken out, reset edges printed
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module jubbah_miu (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic         aclk_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [7:0]   req_id,
  input  logic [11:0]  req_base,
  input  logic [11:0]  req_stride,
  input  logic [7:0]   req_rows,
  input  logic [7:0]   req_cols,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic         wr_last,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [511:0] rd_data,
  output logic [3:0]   rd_mask,
  output logic         rd_last,
  output logic [7:0]   rd_id,
  output logic         wrc_valid,
  output logic [7:0]   wrc_id,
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
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // The port budgets are timed against the mean clock arrival at the
  // registers. Each clock is therefore delayed by its period less that
  // latency, which puts the register edges on the bench's own edges.
  real  clk_period_ns;
  real  tck_period_ns;
  real  clk_latency_ps;
  real  tck_latency_ps;
  real  clk_delay_ns;
  real  tck_delay_ns;
  logic clk_at_pin;
  logic tck_at_pin;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.909;
    if (!$value$plusargs("tck_period_ns=%f", tck_period_ns)) tck_period_ns = 50.0;
    if (!$value$plusargs("clk_latency_ps=%f", clk_latency_ps)) clk_latency_ps = 0.0;
    if (!$value$plusargs("tck_latency_ps=%f", tck_latency_ps)) tck_latency_ps = 0.0;
    clk_delay_ns = (clk_latency_ps > 0.0) ? clk_period_ns - clk_latency_ps / 1000.0 : 0.0;
    tck_delay_ns = (tck_latency_ps > 0.0) ? tck_period_ns - tck_latency_ps / 1000.0 : 0.0;
    $display("clock latency taken out: clk %0.1f ps, jtag_tck %0.1f ps", clk_latency_ps, tck_latency_ps);
  end

  // Transport delays, since each delay is longer than a clock phase
  initial clk_at_pin = 1'b0;
  initial tck_at_pin = 1'b0;
  always @(clk) clk_at_pin <= #(clk_delay_ns) clk;
  always @(jtag_tck) tck_at_pin <= #(tck_delay_ns) jtag_tck;

  // Reset edges at the ports, on +print_resets
  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  always @(posedge rst_core_n) if ($test$plusargs("print_resets")) $display("RESET EDGE rst_core_n rise %0d ps", now_ps());
  always @(negedge rst_core_n) if ($test$plusargs("print_resets")) $display("RESET EDGE rst_core_n fall %0d ps", now_ps());
  always @(posedge rst_axil_n) if ($test$plusargs("print_resets")) $display("RESET EDGE rst_axil_n rise %0d ps", now_ps());
  always @(negedge rst_axil_n) if ($test$plusargs("print_resets")) $display("RESET EDGE rst_axil_n fall %0d ps", now_ps());
  always @(posedge jtag_trst_n) if ($test$plusargs("print_resets")) $display("RESET EDGE jtag_trst_n rise %0d ps", now_ps());
  always @(negedge jtag_trst_n) if ($test$plusargs("print_resets")) $display("RESET EDGE jtag_trst_n fall %0d ps", now_ps());

  jubbah_miu_routed u_routed (
    .clk      (clk_at_pin),
    .jtag_tck (tck_at_pin),
    .*
  );

endmodule
