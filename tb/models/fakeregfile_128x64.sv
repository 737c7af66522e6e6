// ----------------------------------------------------------------------
// fakeregfile_128x64.sv    Behavioural model of the 128x64 register file
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int DEPTH = 128;
  localparam int WIDTH = 64;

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

  function automatic bit contains(string path, string key);
    for (int position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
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
  // The MBIST macro number of reorder lane j is 2j for the low half and
  // 2j + 1 for the high half, found from the instance path.
  initial begin
    string path;
    int    lane;
    int    half;
    int    requested;
    string list;
    int    value;
    path = $sformatf("%m");
    lane = number_after(path, "reorder");
    if (lane < 0) begin
      lane = number_after(path, "lane");
    end
    if (lane < 0) begin
      lane = 0;
    end
    if (contains(path, "high") || contains(path, "_hi")) begin
      half = 1;
    end else if (contains(path, "low") || contains(path, "_lo")) begin
      half = 0;
    end else begin
      half = number_after(path, "regfile");
      if (half < 0) begin
        half = 0;
      end
    end
    fault_enable = 1'b0;
    fault_addr   = 0;
    fault_bit    = 0;
    fault_value  = 1'b0;
    if ($value$plusargs("mbist_fault=%s", list) && listed(list, 2 * lane + half)) begin
      requested    = 2 * lane + half;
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
  // value from step 32, as in the sub-bank model, so 64 steps fault every
  // column of each register file.
  function automatic logic [WIDTH-1:0] stored(logic [WIDTH-1:0] data, logic [6:0] row);
    logic [WIDTH-1:0] result;
    int               step;
    int               column;
    bit               value;
    result = data;
    step   = miu_tb_pkg::fault_walk_step;
    column = (step < 0) ? fault_bit : (step + 32 * (fault_macro / 4)) % WIDTH;
    value  = (step < 0) ? fault_value : fault_value ^ ((step / 32) % 2 == 1);
    if (fault_enable && row == fault_addr[6:0]) begin
      result[column] = value;
    end
    return result;
  endfunction

  // Write port, masked bits replace the stored ones
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= stored((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in), waddr_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < DEPTH; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Read port
  // A read of the row being written in the same cycle returns unknown data.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end else if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
