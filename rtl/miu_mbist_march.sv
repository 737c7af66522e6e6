// ----------------------------------------------------------------------
// miu_mbist_march.sv    March C- sequencer with two data backgrounds
// ----------------------------------------------------------------------

module miu_mbist_march #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 cancel,
  output logic                 active,
  output logic                 access_read,
  output logic                 access_write,
  output logic [ADDR_BITS-1:0] access_addr,
  output logic                 access_even,
  output logic                 access_odd,
  output logic                 check_valid,
  output logic                 check_even,
  output logic                 check_odd,
  output logic                 finished
);

  // March elements
  localparam logic [2:0] ELEMENT_FILL      = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1W0 = 3'd4;
  localparam logic [2:0] ELEMENT_VERIFY    = 3'd5;

  logic                 running_q;
  logic                 background_q;
  logic [2:0]           element_q;
  logic [ADDR_BITS-1:0] count_q;
  logic                 second_q;

  logic                 access_read_q;
  logic                 access_write_q;
  logic [ADDR_BITS-1:0] access_addr_q;
  logic                 access_even_q;
  logic                 access_odd_q;
  logic                 last_access_q;

  logic                 check_valid_q;
  logic                 check_even_q;
  logic                 check_odd_q;
  logic                 last_check_q;

  logic                 active_q;
  logic                 finished_q;

  logic                 paired;
  logic                 descending;
  logic                 inverted_first;
  logic                 op_write;
  logic                 op_invert;
  logic [ADDR_BITS-1:0] op_addr;
  logic                 op_even;
  logic                 op_odd;
  logic                 op_last;
  logic                 row_last;
  logic                 test_last;

  // Operation decode
  // The background bit selects solid data (0) or a checkerboard, in which
  // even and odd bit columns alternate and the pattern flips with address bit 0.
  always_comb begin
    paired         = element_q inside {ELEMENT_UP_R0W1, ELEMENT_UP_R1W0, ELEMENT_DOWN_R0W1, ELEMENT_DOWN_R1W0};
    descending     = (element_q == ELEMENT_DOWN_R0W1) || (element_q == ELEMENT_DOWN_R1W0);
    inverted_first = (element_q == ELEMENT_UP_R1W0) || (element_q == ELEMENT_DOWN_R1W0);
    op_write       = (element_q == ELEMENT_FILL) || (paired && second_q);
    op_invert      = paired && (second_q ^ inverted_first);
    op_addr        = descending ? ~count_q : count_q;
    op_even        = op_invert ^ (background_q & op_addr[0]);
    op_odd         = op_invert ^ (background_q & ~op_addr[0]);
    op_last        = !paired || second_q;
    row_last       = &count_q;
    test_last      = op_last && row_last && (element_q == ELEMENT_VERIFY) && background_q;
  end

  // Element and address walk
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      running_q    <= 1'b0;
      background_q <= 1'b0;
      element_q    <= ELEMENT_FILL;
      count_q      <= '0;
      second_q     <= 1'b0;
    end else if (start) begin
      running_q    <= 1'b1;
      background_q <= 1'b0;
      element_q    <= ELEMENT_FILL;
      count_q      <= '0;
      second_q     <= 1'b0;
    end else if (running_q) begin
      if (!op_last) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        count_q  <= count_q + 1'b1;
        if (row_last) begin
          if (element_q == ELEMENT_VERIFY) begin
            element_q    <= ELEMENT_FILL;
            background_q <= 1'b1;
            if (background_q) begin
              running_q <= 1'b0;
            end
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // Access registers
  always_ff @(posedge clk) begin
    if (!rst_n || cancel || start) begin
      access_read_q  <= 1'b0;
      access_write_q <= 1'b0;
      access_addr_q  <= '0;
      access_even_q  <= 1'b0;
      access_odd_q   <= 1'b0;
      last_access_q  <= 1'b0;
    end else begin
      access_read_q  <= running_q && !op_write;
      access_write_q <= running_q && op_write;
      access_addr_q  <= op_addr;
      access_even_q  <= op_even;
      access_odd_q   <= op_odd;
      last_access_q  <= running_q && test_last;
    end
  end

  // Compare stage, aligned with macro read data
  always_ff @(posedge clk) begin
    if (!rst_n || cancel || start) begin
      check_valid_q <= 1'b0;
      check_even_q  <= 1'b0;
      check_odd_q   <= 1'b0;
      last_check_q  <= 1'b0;
    end else begin
      check_valid_q <= access_read_q;
      check_even_q  <= access_even_q;
      check_odd_q   <= access_odd_q;
      last_check_q  <= last_access_q;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      active_q   <= 1'b0;
      finished_q <= 1'b0;
    end else if (start) begin
      active_q   <= 1'b1;
      finished_q <= 1'b0;
    end else if (last_check_q) begin
      active_q   <= 1'b0;
      finished_q <= 1'b1;
    end
  end

  assign active       = active_q;
  assign access_read  = access_read_q;
  assign access_write = access_write_q;
  assign access_addr  = access_addr_q;
  assign access_even  = access_even_q;
  assign access_odd   = access_odd_q;
  assign check_valid  = check_valid_q;
  assign check_even   = check_even_q;
  assign check_odd    = check_odd_q;
  assign finished     = finished_q;

endmodule
