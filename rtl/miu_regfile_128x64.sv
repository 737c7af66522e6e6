// ----------------------------------------------------------------------
// miu_regfile_128x64.sv    Reorder register file wrapper with MBIST mux
// ----------------------------------------------------------------------

module miu_regfile_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        mbist_active,
  input  logic        mbist_we,
  input  logic [6:0]  mbist_waddr,
  input  logic [63:0] mbist_wdata,
  input  logic        mbist_re,
  input  logic [6:0]  mbist_raddr
);

  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_re;
  logic [6:0]  macro_raddr;

  // MBIST mux
  assign macro_we    = mbist_active ? mbist_we    : we;
  assign macro_waddr = mbist_active ? mbist_waddr : waddr;
  assign macro_wdata = mbist_active ? mbist_wdata : wdata;
  assign macro_re    = mbist_active ? mbist_re    : re;
  assign macro_raddr = mbist_active ? mbist_raddr : raddr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_we),
    .ren_in    (macro_re),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
