// ----------------------------------------------------------------------
// miu_reset_ctrl.sv    Reset synchronizers and domain resets
// ----------------------------------------------------------------------

module miu_reset_ctrl (
  input  logic clk,
  input  logic aclk,
  input  logic rst_core_n,
  input  logic rst_axil_n,
  input  logic jtag_trst_n,
  input  logic block_requests,

  output logic core_rst_n,
  output logic slice_rst_n,
  output logic axil_rst_n,
  output logic tap_rst_n,
  output logic accept_enable,
  output logic beat_enable,
  output logic core_ready_gate,
  output logic axil_ready_gate
);

  logic core_sync_n;
  logic gate_sync_n;
  logic axil_core_sync_n;
  logic axil_sync_n;
  logic axil_gate_sync_n;
  logic slice_rst_q;
  logic accept_q;
  logic beat_open_q;

  // Core reset, asynchronous assert
  miu_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_sync_n)
  );

  // Second copy for the port handshake gates alone. It keeps the port paths
  // off the reset tree, and a release one cycle apart from the first copy is
  // harmless because the handshake registers are still cleared then.
  miu_reset_sync u_gate_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (gate_sync_n)
  );

  // TAP reset on the core clock, aborts MBIST and clears its flags. It
  // enters and leaves on clk edges only, because the MBIST state it clears
  // gates req_ready and the macro multiplexers while traffic runs.
  miu_sync u_trst_sync (
    .clk      (clk),
    .data_in  (jtag_trst_n),
    .data_out (tap_rst_n)
  );

  // Core reset of the AXI domain on aclk. The AXI reset and the AXI4-Lite
  // handshake gates then come from aclk flops alone, so the ports keep
  // aclk's timing and a core edge between two aclk edges never reaches them.
  miu_reset_sync u_axil_core_sync (
    .clk       (aclk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (axil_core_sync_n)
  );

  // AXI reset of the register file, entering and leaving on aclk edges only
  miu_sync u_axil_sync (
    .clk      (aclk),
    .data_in  (rst_axil_n),
    .data_out (axil_sync_n)
  );

  // Second aclk copy of the AXI reset for the AXI4-Lite handshake gates
  // alone. It drops the readies and valids as rst_axil_n falls, so that no
  // transfer is taken in the two aclk cycles before the plain copy above
  // resets the registers behind them. Its release is at most one cycle
  // apart from that copy, while the handshake registers are still cleared.
  miu_reset_sync u_axil_gate_sync (
    .clk       (aclk),
    .rst_in_n  (rst_axil_n),
    .rst_out_n (axil_gate_sync_n)
  );

  // Slice reset, one cycle behind the core
  always_ff @(posedge clk) begin
    slice_rst_q <= core_sync_n;
  end

  // Requests open once the slices have left reset
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= slice_rst_q && !block_requests;
    end
  end

  // Write beats open with the requests but stay open through MBIST, since a
  // write descriptor taken before req_ready fell still needs its beats
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      beat_open_q <= 1'b0;
    end else begin
      beat_open_q <= slice_rst_q;
    end
  end

  assign core_rst_n      = core_sync_n;
  assign slice_rst_n     = slice_rst_q;
  assign axil_rst_n      = axil_sync_n && axil_core_sync_n;
  assign accept_enable   = accept_q && !block_requests;
  assign beat_enable     = beat_open_q;
  assign core_ready_gate = gate_sync_n;
  assign axil_ready_gate = axil_gate_sync_n && axil_core_sync_n;

endmodule
