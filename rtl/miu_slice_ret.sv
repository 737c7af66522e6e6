// ----------------------------------------------------------------------
// miu_slice_ret.sv    Read return arbitration, credits and ports
// ----------------------------------------------------------------------

module miu_slice_ret
  import miu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // Sub-bank heads
  input  logic [SUBBANKS-1:0]                  read_request,
  input  logic [SUBBANKS-1:0][TAG_BITS-1:0]    head_tag,
  output logic [SUBBANKS-1:0]                  read_grant,

  // SRAM read data
  input  logic [SUBBANKS-1:0][SECTOR_BITS-1:0] rdata,

  // Return ports
  input  logic [1:0]                           credit_return,
  output logic                                 ret0_valid,
  output logic [TAG_BITS-1:0]                  ret0_tag,
  output logic [SECTOR_BITS-1:0]               ret0_data,
  output logic                                 ret1_valid,
  output logic [TAG_BITS-1:0]                  ret1_tag,
  output logic [SECTOR_BITS-1:0]               ret1_data
);

  localparam int PORTS       = 2;
  localparam int COUNT_BITS  = $clog2(RETURN_CREDITS + 1);
  localparam int BANK_BITS   = $clog2(SUBBANKS);

  logic [BANK_BITS-1:0]                  priority_q;
  logic [SUBBANKS-1:0]                   first_pick;
  logic [SUBBANKS-1:0]                   second_pick;
  logic [BANK_BITS-1:0]                  first_index;
  logic [BANK_BITS-1:0]                  second_index;
  logic                                  first_found;
  logic                                  second_found;

  logic [PORTS-1:0][SUBBANKS-1:0]        port_grant;
  logic [PORTS-1:0]                      port_used;
  logic [PORTS-1:0][TAG_BITS-1:0]        port_tag;

  logic [PORTS-1:0][COUNT_BITS-1:0]      credit_count_q;
  logic [PORTS-1:0]                      credit_ready_q;

  logic [PORTS-1:0]                      grant_valid_q;
  logic [PORTS-1:0][SUBBANKS-1:0]        grant_select_q;
  logic [PORTS-1:0][TAG_BITS-1:0]        grant_tag_q;
  logic [PORTS-1:0]                      access_valid_q;
  logic [PORTS-1:0][SUBBANKS-1:0]        access_select_q;
  logic [PORTS-1:0][TAG_BITS-1:0]        access_tag_q;
  logic [PORTS-1:0][SECTOR_BITS-1:0]     access_data;

  logic [PORTS-1:0]                      ret_valid_q;
  logic [TAG_BITS-1:0]                   ret_tag    [PORTS];
  logic [SECTOR_BITS-1:0]                ret_data   [PORTS];

  // Round robin over reading sub-banks
  // The first two requests from the priority pointer on are picked.
  always_comb begin
    first_pick   = '0;
    second_pick  = '0;
    first_index  = '0;
    second_index = '0;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int step = 0; step < SUBBANKS; step++) begin
      logic [BANK_BITS-1:0] bank;
      bank = priority_q + BANK_BITS'(step);
      if (read_request[bank]) begin
        if (!first_found) begin
          first_pick[bank] = 1'b1;
          first_index      = bank;
          first_found      = 1'b1;
        end else if (!second_found) begin
          second_pick[bank] = 1'b1;
          second_index      = bank;
          second_found      = 1'b1;
        end
      end
    end
  end

  // Port assignment
  // The first pick takes port 0 when it has a credit, else port 1. The
  // second pick needs credits on both ports.
  assign port_grant[0] = credit_ready_q[0] ? first_pick : '0;
  assign port_grant[1] = credit_ready_q[0] ? (credit_ready_q[1] ? second_pick : '0)
                                           : (credit_ready_q[1] ? first_pick  : '0);
  assign read_grant    = port_grant[0] | port_grant[1];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_used[port] = |port_grant[port];
      port_tag[port]  = '0;
      for (int index = 0; index < SUBBANKS; index++) begin
        port_tag[port] = port_tag[port] | (head_tag[index] & {TAG_BITS{port_grant[port][index]}});
      end
    end
  end

  // Priority moves past the last granted sub-bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (&credit_ready_q && second_found) begin
      priority_q <= second_index + 1'b1;
    end else if (|credit_ready_q && first_found) begin
      priority_q <= first_index + 1'b1;
    end
  end

  // Return credit counters
  // A ready flag beside each count keeps the compare off the grant path.
  // The return credit loop is five cycles. A credit used by the grant at
  // edge n puts the sector in the return register at n + 2, the top frees
  // its slot in the next cycle and sends credit_return from a flop at n + 3,
  // the counter takes it at n + 4, and the grant at n + 5 can use it. Five
  // credits a port therefore keep each port busy every cycle.
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        credit_count_q[port] <= COUNT_BITS'(RETURN_CREDITS);
        credit_ready_q[port] <= 1'b1;
      end else begin
        if (port_used[port] && !credit_return[port]) begin
          credit_count_q[port] <= credit_count_q[port] - 1'b1;
          credit_ready_q[port] <= (credit_count_q[port] != COUNT_BITS'(1));
        end else if (!port_used[port] && credit_return[port]) begin
          credit_count_q[port] <= credit_count_q[port] + 1'b1;
          credit_ready_q[port] <= 1'b1;
        end
      end
    end
  end

  // Grant and access stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q   <= '0;
      grant_select_q  <= '0;
      access_valid_q  <= '0;
      access_select_q <= '0;
    end else begin
      grant_valid_q   <= port_used;
      grant_select_q  <= port_grant;
      access_valid_q  <= grant_valid_q;
      access_select_q <= grant_select_q;
    end
  end

  always_ff @(posedge clk) begin
    grant_tag_q  <= port_tag;
    access_tag_q <= grant_tag_q;
  end

  // Read data select
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      access_data[port] = '0;
      for (int index = 0; index < SUBBANKS; index++) begin
        access_data[port] = access_data[port] | (rdata[index] & {SECTOR_BITS{access_select_q[port][index]}});
      end
    end
  end

  // Return registers
  // Tag and data hold between returns, so they load only with a sector.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= access_valid_q;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_return
    logic                   return_clk;
    logic [TAG_BITS-1:0]    tag_q;
    logic [SECTOR_BITS-1:0] data_q;

    miu_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (access_valid_q[port]),
      .test_enable (test_mode),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      tag_q  <= access_tag_q[port];
      data_q <= access_data[port];
    end

    assign ret_tag[port]  = tag_q;
    assign ret_data[port] = data_q;
  end

  assign ret0_valid = ret_valid_q[0];
  assign ret0_tag   = ret_tag[0];
  assign ret0_data  = ret_data[0];
  assign ret1_valid = ret_valid_q[1];
  assign ret1_tag   = ret_tag[1];
  assign ret1_data  = ret_data[1];

endmodule
