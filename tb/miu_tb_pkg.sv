// ----------------------------------------------------------------------
// miu_tb_pkg.sv    Testbench address map and record types
// ----------------------------------------------------------------------

package miu_tb_pkg;

  // ----------------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------------

  localparam int SECTORS     = 4096;
  localparam int LANES       = 4;
  localparam int CANDIDATES  = 4;
  localparam int WSTORE      = 32768;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_BLOCK_MODE = 12'h00C;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h010;
  localparam logic [11:0] REG_REGION     = 12'h100;

  localparam logic [31:0] ID_VALUE    = 32'h4D49_0100;
  localparam logic [31:0] IDCODE      = 32'h14D4_9001;
  localparam logic [31:0] REGION_BITS = 32'h000F_0F03;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] IR_EXTEST         = 4'b0000;
  localparam logic [3:0] IR_IDCODE         = 4'b0001;
  localparam logic [3:0] IR_SAMPLE_PRELOAD = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL     = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS   = 4'b1001;
  localparam logic [3:0] IR_BYPASS         = 4'b1111;
  localparam logic [3:0] IR_CAPTURE        = 4'b0101;

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic        write;
    logic [7:0]  id;
    logic [11:0] base;
    logic [11:0] stride;
    logic [7:0]  rows;
    logic [7:0]  cols;
  } descriptor_t;

  // One expected read beat: up to four candidate values a lane, count 0 is unchecked
  typedef struct packed {
    logic [LANES-1:0][CANDIDATES-1:0][127:0] candidate;
    logic [LANES-1:0][2:0]                   count;
    logic [3:0]                              mask;
    logic                                    last;
    logic [7:0]                              id;
    logic [31:0]                             sequence_number;
  } read_beat_t;

  // ----------------------------------------------------------------------
  // TAP controller states
  // ----------------------------------------------------------------------

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_UPDATE_IR  = 15;
  localparam int TAP_SHIFT_IR   = 11;

  function automatic int tap_next(int state, logic tms);
    /* verilator no_inline_task */
    case (state)
      0:  return tms ? 0 : 1;
      1:  return tms ? 2 : 1;
      2:  return tms ? 9 : 3;
      3:  return tms ? 5 : 4;
      4:  return tms ? 5 : 4;
      5:  return tms ? 8 : 6;
      6:  return tms ? 7 : 6;
      7:  return tms ? 8 : 4;
      8:  return tms ? 2 : 1;
      9:  return tms ? 0 : 10;
      10: return tms ? 12 : 11;
      11: return tms ? 12 : 11;
      12: return tms ? 15 : 13;
      13: return tms ? 14 : 13;
      14: return tms ? 15 : 11;
      default: return tms ? 2 : 1;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Memory fault position
  // ----------------------------------------------------------------------

  // From 0 up, the memory models place their fault by this step instead of
  // their own column, so that the bench can move it between MBIST tests.
  int fault_walk_step = -1;

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  function automatic logic [31:0] xorshift(logic [31:0] x);
    /* verilator no_inline_task */
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ----------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------

  function automatic logic [11:0] fine_index(logic [11:0] s);
    /* verilator no_inline_task */
    logic [1:0] slice_number;
    logic [1:0] subbank;
    slice_number = s[1:0] ^ s[3:2] ^ s[5:4] ^ s[7:6] ^ s[9:8] ^ s[11:10];
    subbank = s[3:2] ^ s[7:6] ^ s[11:10];
    return {slice_number, subbank, s[11:4]};
  endfunction

  function automatic logic [11:0] coarse_index(logic [11:0] s);
    /* verilator no_inline_task */
    return {s[9:8], s[1:0], s[11:10], s[7:2]};
  endfunction

  function automatic logic [11:0] location_index(logic [11:0] s, logic mode);
    /* verilator no_inline_task */
    return mode ? coarse_index(s) : fine_index(s);
  endfunction

  // ----------------------------------------------------------------------
  // Region table
  // ----------------------------------------------------------------------

  function automatic logic [15:0] compile_block_mode(logic [7:0][31:0] regions, logic default_mode);
    /* verilator no_inline_task */
    logic [15:0] vector;
    logic        found;
    for (int block = 0; block < 16; block++) begin
      vector[block] = default_mode;
      found = 1'b0;
      for (int n = 0; n < 8; n++) begin
        if (!found && regions[n][0] && regions[n][11:8] <= block[3:0] && block[3:0] <= regions[n][19:16]) begin
          vector[block] = regions[n][1];
          found = 1'b1;
        end
      end
    end
    return vector;
  endfunction

  function automatic logic alias_flag(logic [15:0] vector);
    /* verilator no_inline_task */
    logic flag;
    flag = 1'b0;
    for (int group = 0; group < 4; group++) begin
      if (vector[4*group +: 4] != 4'h0 && vector[4*group +: 4] != 4'hF) begin
        flag = 1'b1;
      end
    end
    return flag;
  endfunction

  // ----------------------------------------------------------------------
  // Descriptor walk
  // ----------------------------------------------------------------------

  function automatic int sector_count(descriptor_t d);
    /* verilator no_inline_task */
    return (int'(d.rows) + 1) * (int'(d.cols) + 1);
  endfunction

  function automatic int beat_count(descriptor_t d);
    /* verilator no_inline_task */
    return (sector_count(d) + 3) / 4;
  endfunction

  function automatic logic [11:0] sector_address(descriptor_t d, int k);
    /* verilator no_inline_task */
    int row;
    int column;
    row = k / (int'(d.cols) + 1);
    column = k % (int'(d.cols) + 1);
    return 12'(int'(d.base) + row * int'(d.stride) + column);
  endfunction

  function automatic logic [3:0] beat_mask(descriptor_t d, int beat);
    /* verilator no_inline_task */
    int remaining;
    remaining = sector_count(d) - 4 * beat;
    if (remaining >= 4) begin
      return 4'hF;
    end
    return 4'((1 << remaining) - 1);
  endfunction

endpackage
