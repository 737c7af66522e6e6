// ----------------------------------------------------------------------
// miu_subbank.sv    Sub-bank queue, grant and SRAM
// ----------------------------------------------------------------------

module miu_subbank
  import miu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Sub-requests from the input registers
  input  logic                   enqueue0,
  input  logic                   enqueue1,
  input  logic                   port0_write,
  input  logic [ROW_BITS-1:0]    port0_row,
  input  logic [TAG_BITS-1:0]    port0_tag,
  input  logic [SECTOR_BITS-1:0] port0_data,
  input  logic                   port1_write,
  input  logic [ROW_BITS-1:0]    port1_row,
  input  logic [TAG_BITS-1:0]    port1_tag,
  input  logic [SECTOR_BITS-1:0] port1_data,

  // Return arbitration
  output logic                   read_request,
  output logic [TAG_BITS-1:0]    head_tag,
  input  logic                   read_grant,
  output logic                   queue_credit,

  // SRAM read data and MBIST access
  output logic [SECTOR_BITS-1:0] rdata,
  input  logic                   mbist_active,
  input  logic                   mbist_ce,
  input  logic                   mbist_we,
  input  logic [ROW_BITS-1:0]    mbist_addr,
  input  logic [SECTOR_BITS-1:0] mbist_wdata
);

  localparam int DEPTH = SUBBANK_QUEUE_DEPTH;

  logic [DEPTH-1:0]       write_pointer_q;
  logic [DEPTH-1:0]       read_pointer_q;
  logic [DEPTH-1:0]       entry_valid_q;
  logic                   entry_write [DEPTH];
  logic [ROW_BITS-1:0]    entry_row   [DEPTH];
  logic [TAG_BITS-1:0]    entry_tag   [DEPTH];
  logic [SECTOR_BITS-1:0] entry_data  [DEPTH];

  logic [DEPTH-1:0]       write_after_one;
  logic [DEPTH-1:0]       write_after_two;
  logic [DEPTH-1:0]       read_after_one;
  logic [DEPTH-1:0]       load0;
  logic [DEPTH-1:0]       load1;
  logic [DEPTH-1:0]       entry_load;

  logic                   head_valid;
  logic                   head_write;
  logic [ROW_BITS-1:0]    head_row;
  logic [SECTOR_BITS-1:0] head_data;
  logic                   write_grant;
  logic                   dequeue;

  logic                   macro_ce_q;
  logic                   macro_we_q;
  logic [ROW_BITS-1:0]    macro_addr_q;
  logic [SECTOR_BITS-1:0] macro_wdata_q;
  logic                   wdata_clk;

  // Pointer steps
  // Pointers are one-hot, so the queue wraps at any depth.
  assign write_after_one = {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
  assign write_after_two = {write_after_one[DEPTH-2:0], write_after_one[DEPTH-1]};
  assign read_after_one  = {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};

  // Entry selection
  // Port 0 holds the older sub-request, so it takes the first free entry
  // when both ports hit this queue in one cycle.
  assign load0      = {DEPTH{enqueue0}} & write_pointer_q;
  assign load1      = {DEPTH{enqueue1}} & (enqueue0 ? write_after_one : write_pointer_q);
  assign entry_load = load0 | load1;

  // Queue entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   write_q;
    logic [ROW_BITS-1:0]    row_q;
    logic [TAG_BITS-1:0]    tag_q;
    logic [SECTOR_BITS-1:0] data_q;

    miu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_q <= load0[entry] ? port0_write : port1_write;
      row_q   <= load0[entry] ? port0_row   : port1_row;
      tag_q   <= load0[entry] ? port0_tag   : port1_tag;
      data_q  <= load0[entry] ? port0_data  : port1_data;
    end

    assign entry_write[entry] = write_q;
    assign entry_row[entry]   = row_q;
    assign entry_tag[entry]   = tag_q;
    assign entry_data[entry]  = data_q;
  end

  // Head of the queue
  always_comb begin
    head_write = 1'b0;
    head_row   = '0;
    head_tag   = '0;
    head_data  = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_write = head_write | (entry_write[entry] & read_pointer_q[entry]);
      head_row   = head_row   | (entry_row[entry]   & {ROW_BITS{read_pointer_q[entry]}});
      head_tag   = head_tag   | (entry_tag[entry]   & {TAG_BITS{read_pointer_q[entry]}});
      head_data  = head_data  | (entry_data[entry]  & {SECTOR_BITS{read_pointer_q[entry]}});
    end
  end

  assign head_valid = |(entry_valid_q & read_pointer_q);

  // Grant
  assign write_grant  = head_valid && head_write;
  assign read_request = head_valid && !head_write;
  assign dequeue      = write_grant || read_grant;

  // Queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= DEPTH'(1);
      read_pointer_q  <= DEPTH'(1);
      entry_valid_q   <= '0;
    end else begin
      if (enqueue0 && enqueue1) begin
        write_pointer_q <= write_after_two;
      end else if (enqueue0 || enqueue1) begin
        write_pointer_q <= write_after_one;
      end
      if (dequeue) begin
        read_pointer_q <= read_after_one;
      end
      entry_valid_q <= (entry_valid_q & ~({DEPTH{dequeue}} & read_pointer_q)) | entry_load;
    end
  end

  // Macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce_q <= 1'b0;
      macro_we_q <= 1'b0;
    end else begin
      macro_ce_q <= dequeue;
      macro_we_q <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr_q <= head_row;
  end

  miu_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (test_mode),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    macro_wdata_q <= head_data;
  end

  // Queue credit
  // The credit pulse is the macro enable flop, since every grant frees one
  // entry. A sub-request taken by the input register at edge n sends its
  // credit at edge n + 2 at the earliest (queue entry at n + 1).
  assign queue_credit = macro_ce_q;

  // SRAM
  miu_sram_256x128 u_sram (
    .clk          (clk),
    .ce           (macro_ce_q),
    .we           (macro_we_q),
    .addr         (macro_addr_q),
    .wdata        (macro_wdata_q),
    .rdata        (rdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata)
  );

endmodule
