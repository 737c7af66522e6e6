// ----------------------------------------------------------------------
// fakeram_256x128.sv    Behavioural model of the 256x128 SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 128;

  logic [WIDTH-1:0] memory [DEPTH];

  bit               fault_enable;
  int               fault_macro;
  int               fault_addr;
  int               fault_bit;
  bit               fault_value;

  // First decimal number in the path component holding key, else -1
  function automatic int number_after(string path, string key);
    int value;
    byte character;
    for (int position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        value = -1;
        for (int scan = position + key.len(); scan < path.len(); scan++) begin
          character = path.getc(scan);
          if (character == ".") begin
            break;
          end
          if (character >= "0" && character <= "9") begin
            value = (value < 0) ? (int'(character) - 48) : (value * 10 + int'(character) - 48);
          end else if (value >= 0) begin
            break;
          end
        end
        if (value >= 0) begin
          return value;
        end
      end
    end
    return -1;
  endfunction

  // Whether number is in a list such as "13", "12,21" or "8-23"
  function automatic bit listed(string list, int number);
    int  low;
    int  value;
    bit  range;
    byte character;
    low = -1;
    value = -1;
    range = 1'b0;
    for (int position = 0; position <= list.len(); position++) begin
      character = (position < list.len()) ? list.getc(position) : ",";
      if (character >= "0" && character <= "9") begin
        value = (value < 0) ? (int'(character) - 48) : (value * 10 + int'(character) - 48);
      end else if (character == "-") begin
        low = value;
        value = -1;
        range = 1'b1;
      end else begin
        if (range && number >= low && number <= value) return 1'b1;
        if (!range && value >= 0 && number == value) return 1'b1;
        low = -1;
        value = -1;
        range = 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // Fault injection
  // The MBIST macro number of a sub-bank is 8 + 4 * slice + sub-bank, found
  // from the instance path, so the bench never has to reach into the design.
  initial begin
    string path;
    int    slice;
    int    subbank;
    int    requested;
    string list;
    int    value;
    path        = $sformatf("%m");
    slice       = number_after(path, "slice");
    subbank     = number_after(path, "subbank");
    if (subbank < 0) begin
      subbank = number_after(path, "bank");
    end
    if (slice < 0) begin
      slice = 0;
    end
    if (subbank < 0) begin
      subbank = 0;
    end
    fault_enable = 1'b0;
    fault_addr   = 0;
    fault_bit    = 0;
    fault_value  = 1'b0;
    if ($value$plusargs("mbist_fault=%s", list) && listed(list, 8 + 4 * slice + subbank)) begin
      requested    = 8 + 4 * slice + subbank;
      fault_enable = 1'b1;
      fault_macro  = requested;
      fault_addr   = (requested * 37 + 11) % DEPTH;
      fault_bit    = (requested * 53 + 3) % WIDTH;
      fault_value  = requested[0];
      if ($value$plusargs("mbist_fault_addr=%d", value)) begin
        fault_addr = value % DEPTH;
      end
      if ($value$plusargs("mbist_fault_bit=%d", value)) begin
        fault_bit = value % WIDTH;
      end
      if ($value$plusargs("mbist_fault_value=%d", value)) begin
        fault_value = value[0];
      end
      $display("%m: macro %0d has bit %0d of row %0d stuck at %0d", requested, fault_bit, fault_addr, fault_value);
    end
  end

  // Fault walk
  // Step k puts the fault on column k + 32 * (macro / 4) and inverts the stuck
  // value from step 32. The same sub-bank of the four slices then starts a
  // quarter word apart, so 64 steps fault every column of that sub-bank's word
  // at 0 and at 1, each in one slice.
  function automatic logic [WIDTH-1:0] stored(logic [WIDTH-1:0] data, logic [7:0] row);
    logic [WIDTH-1:0] result;
    int               step;
    int               column;
    bit               value;
    result = data;
    step   = miu_tb_pkg::fault_walk_step;
    column = (step < 0) ? fault_bit : (step + 32 * (fault_macro / 4)) % WIDTH;
    value  = (step < 0) ? fault_value : fault_value ^ ((step / 32) % 2 == 1);
    if (fault_enable && row == fault_addr[7:0]) begin
      result[column] = value;
    end
    return result;
  endfunction

  // Write replaces the row, and read data is unknown after any cycle that
  // did not read, as on a macro without output hold.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= stored(wd_in, addr_in);
      rd_out          <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        for (int row = 0; row < DEPTH; row++) begin
          memory[row] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
