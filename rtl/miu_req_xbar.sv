// ----------------------------------------------------------------------
// miu_req_xbar.sv    Lane to slice port crossbar and port registers
// ----------------------------------------------------------------------

module miu_req_xbar
  import miu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Lane routing from the expander
  input  logic [3:0]            lane_issue,
  input  logic [3:0][7:0]       lane_port,
  input  logic [3:0][1:0]       lane_subbank,
  input  logic [3:0][7:0]       lane_row,
  input  logic                  beat_write,
  input  logic [6:0]            beat_index,
  input  logic [511:0]          beat_data,

  // Slice request ports, index 2*slice + port
  output logic [7:0]            port_valid,
  output logic [7:0]            port_write,
  output logic [7:0][1:0]       port_subbank,
  output logic [7:0][7:0]       port_row,
  output logic [7:0][8:0]       port_tag,
  output logic [7:0][127:0]     port_data
);

  logic [7:0]          next_valid;
  logic [7:0]          data_load;
  logic [7:0][1:0]     next_subbank;
  logic [7:0][7:0]     next_row;
  logic [7:0][8:0]     next_tag;
  logic [7:0][127:0]   next_data;

  // One-hot select per port
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      next_valid[p]   = 1'b0;
      data_load[p]    = 1'b0;
      next_subbank[p] = 2'd0;
      next_row[p]     = 8'd0;
      next_tag[p]     = 9'd0;
      next_data[p]    = '0;
      for (int j = 0; j < LANES; j++) begin
        if (lane_port[j][p]) begin
          next_valid[p]   = next_valid[p] | lane_issue[j];
          data_load[p]    = beat_write;
          next_subbank[p] = next_subbank[p] | lane_subbank[j];
          next_row[p]     = next_row[p] | lane_row[j];
          next_tag[p]     = next_tag[p] | {2'(j), beat_index};
          next_data[p]    = next_data[p] | beat_data[128*j +: 128];
        end
      end
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 8'd0;
      port_write <= 8'd0;
    end else begin
      port_valid <= next_valid;
      port_write <= {8{beat_write}};
    end
  end

  always_ff @(posedge clk) begin
    port_subbank <= next_subbank;
    port_row     <= next_row;
    port_tag     <= next_tag;
  end

  // Write data, clocked only when a write sector takes the port
  for (genvar p = 0; p < 8; p++) begin : g_port_data
    logic         data_clk;
    logic [127:0] data_q;

    miu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[p]),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= next_data[p];
    end

    assign port_data[p] = data_q;
  end

endmodule
