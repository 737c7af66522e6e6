// ----------------------------------------------------------------------
// miu_clock_divider.sv    AXI clock from the core clock
// ----------------------------------------------------------------------

module miu_clock_divider (
  input  logic clk,
  input  logic aclk_en,
  input  logic test_mode,
  output logic aclk
);

  logic enable_q;

  // The controller raises aclk_en two core edges ahead of each fabric edge.
  // This flop takes it one edge ahead and the gate latch opens for the
  // fabric edge itself. It has no reset, so no reset can shift the phase.
  always_ff @(posedge clk) begin
    enable_q <= aclk_en;
  end

  miu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_mode),
    .gated_clk   (aclk)
  );

endmodule
