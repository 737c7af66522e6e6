// ----------------------------------------------------------------------
// miu_reorder.sv    Reorder lane, register files and scoreboard
// ----------------------------------------------------------------------

module miu_reorder
  import miu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Sector write from the return crossbar
  input  logic                   wr_en,
  input  logic [BEAT_BITS-1:0]   wr_beat,
  input  logic [7:0]             wr_beat_high,
  input  logic [15:0]            wr_beat_low,
  input  logic [SECTOR_BITS-1:0] wr_data,

  // Head check and read
  input  logic [BEAT_BITS-1:0]   head,
  output logic                   head_valid,
  input  logic                   rd_en,
  input  logic [BEAT_BITS-1:0]   rd_beat,
  output logic [SECTOR_BITS-1:0] rd_data,
  input  logic                   clear_en,
  input  logic [BEAT_BITS-1:0]   clear_beat,

  // MBIST
  input  logic                   mbist_active,
  input  logic                   mbist_we,
  input  logic                   mbist_re,
  input  logic [BEAT_BITS-1:0]   mbist_addr,
  input  logic [63:0]            mbist_wdata
);

  logic [REORDER_BEATS-1:0] valid_q;

  // Scoreboard
  always_ff @(posedge clk) begin
    for (int b = 0; b < REORDER_BEATS; b++) begin
      if (!rst_n) begin
        valid_q[b] <= 1'b0;
      end else if (wr_beat_high[b / 16] && wr_beat_low[b % 16]) begin
        valid_q[b] <= 1'b1;
      end else if (clear_en && (clear_beat == BEAT_BITS'(b))) begin
        valid_q[b] <= 1'b0;
      end
    end
  end

  assign head_valid = valid_q[head];

  // Register files, low and high halves
  miu_regfile_128x64 u_regfile_low (
    .clk          (clk),
    .we           (wr_en),
    .waddr        (wr_beat),
    .wdata        (wr_data[63:0]),
    .re           (rd_en),
    .raddr        (rd_beat),
    .rdata        (rd_data[63:0]),
    .mbist_active (mbist_active),
    .mbist_we     (mbist_we),
    .mbist_waddr  (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_re     (mbist_re),
    .mbist_raddr  (mbist_addr)
  );

  miu_regfile_128x64 u_regfile_high (
    .clk          (clk),
    .we           (wr_en),
    .waddr        (wr_beat),
    .wdata        (wr_data[127:64]),
    .re           (rd_en),
    .raddr        (rd_beat),
    .rdata        (rd_data[127:64]),
    .mbist_active (mbist_active),
    .mbist_we     (mbist_we),
    .mbist_waddr  (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_re     (mbist_re),
    .mbist_raddr  (mbist_addr)
  );

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && valid_q[wr_beat]))
        else $error("reorder slot written twice before its read");
      assert (!(rd_en && wr_en && (rd_beat == wr_beat)))
        else $error("reorder slot read and written in one cycle");
      assert (!wr_en || (wr_beat_high == (8'd1 << wr_beat[6:4])))
        else $error("reorder beat decode mismatch");
    end
  end

endmodule
