// ----------------------------------------------------------------------
// miu_slice_in.sv    Slice request registers and sub-bank decode
// ----------------------------------------------------------------------

module miu_slice_in
  import miu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       req0_valid,
  input  logic                       req0_write,
  input  logic [1:0]                 req0_subbank,
  input  logic [ROW_BITS-1:0]        req0_row,
  input  logic [TAG_BITS-1:0]        req0_tag,
  input  logic [SECTOR_BITS-1:0]     req0_data,

  input  logic                       req1_valid,
  input  logic                       req1_write,
  input  logic [1:0]                 req1_subbank,
  input  logic [ROW_BITS-1:0]        req1_row,
  input  logic [TAG_BITS-1:0]        req1_tag,
  input  logic [SECTOR_BITS-1:0]     req1_data,

  output logic [SUBBANKS-1:0]        enqueue0,
  output logic [SUBBANKS-1:0]        enqueue1,
  output logic                       port0_write,
  output logic [ROW_BITS-1:0]        port0_row,
  output logic [TAG_BITS-1:0]        port0_tag,
  output logic [SECTOR_BITS-1:0]     port0_data,
  output logic                       port1_write,
  output logic [ROW_BITS-1:0]        port1_row,
  output logic [TAG_BITS-1:0]        port1_tag,
  output logic [SECTOR_BITS-1:0]     port1_data
);

  logic                   valid0_q;
  logic                   valid1_q;
  logic [1:0]             subbank0_q;
  logic [1:0]             subbank1_q;
  logic                   port0_clk;
  logic                   port1_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= req0_valid;
      valid1_q <= req1_valid;
    end
  end

  // Port 0 fields
  miu_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (req0_valid),
    .test_enable (test_mode),
    .gated_clk   (port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    port0_write <= req0_write;
    subbank0_q  <= req0_subbank;
    port0_row   <= req0_row;
    port0_tag   <= req0_tag;
    port0_data  <= req0_data;
  end

  // Port 1 fields
  miu_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (req1_valid),
    .test_enable (test_mode),
    .gated_clk   (port1_clk)
  );

  always_ff @(posedge port1_clk) begin
    port1_write <= req1_write;
    subbank1_q  <= req1_subbank;
    port1_row   <= req1_row;
    port1_tag   <= req1_tag;
    port1_data  <= req1_data;
  end

  // Sub-bank decode
  always_comb begin
    for (int bank = 0; bank < SUBBANKS; bank++) begin
      enqueue0[bank] = valid0_q && (subbank0_q == 2'(bank));
      enqueue1[bank] = valid1_q && (subbank1_q == 2'(bank));
    end
  end

endmodule
