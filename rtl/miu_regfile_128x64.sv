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

  logic        write_select_q;
  logic        read_select_q;
  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_re;
  logic [6:0]  macro_raddr;

  // MBIST select, one copy for each port
  // The selects are registered beside the macro, so the functional write
  // path sees a local, settled select. They follow mbist_active one edge
  // late. The controller's first access comes one edge after active rises
  // and its last one ends before active falls, and the datapath is idle
  // at both ends of a test, so no access is lost.
  always_ff @(posedge clk) begin
    write_select_q <= mbist_active;
    read_select_q  <= mbist_active;
  end

  // MBIST mux
  assign macro_we    = write_select_q ? mbist_we    : we;
  assign macro_waddr = write_select_q ? mbist_waddr : waddr;
  assign macro_wdata = write_select_q ? mbist_wdata : wdata;
  assign macro_re    = read_select_q ? mbist_re    : re;
  assign macro_raddr = read_select_q ? mbist_raddr : raddr;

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
