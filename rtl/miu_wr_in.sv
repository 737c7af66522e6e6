// ----------------------------------------------------------------------
// miu_wr_in.sv    Request port, descriptor queue and write beats
// ----------------------------------------------------------------------

module miu_wr_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         accept_enable,
  input  logic         beat_enable,
  input  logic         ready_gate,

  // Request channel
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [7:0]   req_id,
  input  logic [11:0]  req_base,
  input  logic [11:0]  req_stride,
  input  logic [7:0]   req_rows,
  input  logic [7:0]   req_cols,

  // Write channel
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic         wr_last,

  // Descriptor queue head
  output logic         desc_valid,
  output logic         desc_write,
  output logic [7:0]   desc_id,
  output logic [11:0]  desc_base,
  output logic [11:0]  desc_stride,
  output logic [7:0]   desc_rows,
  output logic [7:0]   desc_cols,
  input  logic         desc_pop,

  // Write beat queue head
  output logic         wbeat_valid,
  output logic         wbeat_last,
  output logic [511:0] wbeat_data,
  input  logic         wbeat_pop,

  output logic         desc_empty,
  output logic         wbeat_empty
);

  localparam int DESC_BITS = 49;

  // ----------------------------------------------------------------------
  // Descriptor queue, two entries, head always in the first register
  // ----------------------------------------------------------------------

  logic [DESC_BITS-1:0] desc_in;
  logic [DESC_BITS-1:0] head_q;
  logic [DESC_BITS-1:0] second_q;
  logic [1:0]           desc_count_q;
  logic [1:0]           desc_count_next;
  logic                 req_ready_q;
  logic                 desc_push;

  assign desc_in   = {req_write, req_id, req_base, req_stride, req_rows, req_cols};
  assign req_ready = req_ready_q && ready_gate;
  assign desc_push = req_valid && req_ready;

  always_comb begin
    desc_count_next = desc_count_q + 2'(desc_push) - 2'(desc_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count_q <= 2'd0;
      req_ready_q  <= 1'b0;
    end else begin
      desc_count_q <= desc_count_next;
      req_ready_q  <= accept_enable && (desc_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push && ((desc_count_q == 2'd0) || ((desc_count_q == 2'd1) && desc_pop))) begin
      head_q <= desc_in;
    end else if (desc_pop) begin
      head_q <= second_q;
    end
    if (desc_push && ((desc_count_q == 2'd2) || ((desc_count_q == 2'd1) && !desc_pop))) begin
      second_q <= desc_in;
    end
  end

  assign desc_valid = desc_count_q != 2'd0;
  assign {desc_write, desc_id, desc_base, desc_stride, desc_rows, desc_cols} = head_q;
  assign desc_empty = desc_count_q == 2'd0;

  // ----------------------------------------------------------------------
  // Write beat queue, two entries
  // ----------------------------------------------------------------------

  logic [1:0]   beat_count_q;
  logic [1:0]   beat_count_next;
  logic         beat_write_q;
  logic         beat_read_q;
  logic         wr_ready_q;
  logic         beat_push;
  logic [1:0]   beat_last_q;
  logic [1:0][511:0] beat_data;

  assign wr_ready  = wr_ready_q && ready_gate;
  assign beat_push = wr_valid && wr_ready;

  always_comb begin
    beat_count_next = beat_count_q + 2'(beat_push) - 2'(wbeat_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= 2'd0;
      beat_write_q <= 1'b0;
      beat_read_q  <= 1'b0;
      wr_ready_q   <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      wr_ready_q   <= beat_enable && (beat_count_next != 2'd2);
      if (beat_push) begin
        beat_write_q <= !beat_write_q;
      end
      if (wbeat_pop) begin
        beat_read_q <= !beat_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_last_q[beat_write_q] <= wr_last;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_beat
    logic         beat_clk;
    logic [511:0] data_q;

    miu_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_push && (beat_write_q == 1'(e))),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= wr_data;
    end

    assign beat_data[e] = data_q;
  end

  assign wbeat_valid = beat_count_q != 2'd0;
  assign wbeat_last  = beat_last_q[beat_read_q];
  assign wbeat_data  = beat_data[beat_read_q];
  assign wbeat_empty = beat_count_q == 2'd0;

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_pop && (desc_count_q == 2'd0)))
        else $error("descriptor queue read while empty");
      assert (!(wbeat_pop && (beat_count_q == 2'd0)))
        else $error("write beat queue read while empty");
    end
  end

endmodule
