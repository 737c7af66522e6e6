// ----------------------------------------------------------------------
// miu_ret_xbar.sv    Return buffers and slice port to lane crossbar
// ----------------------------------------------------------------------

module miu_ret_xbar
  import miu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Slice return ports, index 2*slice + port
  input  logic [7:0]            ret_valid,
  input  logic [7:0][8:0]       ret_tag,
  input  logic [7:0][127:0]     ret_data,
  output logic [7:0]            credit_return,

  // Reorder lane write ports
  output logic [3:0]            lane_we,
  output logic [3:0][6:0]       lane_beat,
  output logic [3:0][127:0]     lane_data,
  output logic [3:0][7:0]       lane_beat_high,
  output logic [3:0][15:0]      lane_beat_low,

  output logic                  idle
);

  localparam int DEPTH     = RETURN_CREDITS;
  localparam int PTR_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = TAG_BITS + SECTOR_BITS;

  logic [7:0][PTR_BITS-1:0]   read_ptr_q;
  logic [7:0][DEPTH-1:0]      head_select_q;
  logic [7:0][PTR_BITS-1:0]   write_ptr_q;
  logic [7:0][COUNT_BITS-1:0] count_q;
  logic [7:0]                 buffered_q;
  logic [7:0][3:0]            data_buffered_q;
  logic [7:0]                 credit_return_q;
  logic [3:0][2:0]            last_grant_q;

  logic [7:0][ENTRY_BITS-1:0] head_entry;
  logic [7:0][1:0]            head_lane;
  logic [7:0]                 source_valid;
  logic [7:0][1:0]            source_lane;
  logic [7:0][6:0]            source_beat;
  logic [7:0][127:0]          source_data;
  logic [7:0]                 buffered;

  // ----------------------------------------------------------------------
  // Return buffers
  // ----------------------------------------------------------------------

  // Every arriving sector is written into the free slot at the write
  // pointer. Credits guarantee that slot is free, and the pointer moves only
  // when the sector is not taken by a lane at once.
  for (genvar p = 0; p < 8; p++) begin : g_buffer
    logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_data;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry_q;

      miu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (ret_valid[p] && (write_ptr_q[p] == PTR_BITS'(e))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {ret_tag[p], ret_data[p]};
      end

      assign entry_data[e] = entry_q;
    end

    always_comb begin
      head_entry[p] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_ptr_q[p] == PTR_BITS'(e)) begin
          head_entry[p] = entry_data[e];
        end
      end
    end

    // The head's lane feeds the arbitration, so it takes a one-hot copy of
    // the read pointer of its own instead of the wide head mux.
    always_comb begin
      head_lane[p] = 2'd0;
      for (int e = 0; e < DEPTH; e++) begin
        if (head_select_q[p][e]) begin
          head_lane[p] = head_lane[p] | entry_data[e][ENTRY_BITS-1 -: 2];
        end
      end
    end
  end

  // Buffer head, or the arriving sector when the buffer is empty
  // The select is a register of its own, with four more copies for the
  // data bits, so the 137-bit mux does not hang on the count compare.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      buffered[p] = buffered_q[p];
      if (buffered[p]) begin
        source_valid[p] = 1'b1;
        source_lane[p]  = head_lane[p];
        source_beat[p]  = head_entry[p][SECTOR_BITS +: BEAT_BITS];
      end else begin
        source_valid[p] = ret_valid[p];
        source_lane[p]  = ret_tag[p][TAG_BITS-1 -: 2];
        source_beat[p]  = ret_tag[p][BEAT_BITS-1:0];
      end
      for (int k = 0; k < 4; k++) begin
        source_data[p][32*k +: 32] = data_buffered_q[p][k] ? head_entry[p][32*k +: 32] : ret_data[p][32*k +: 32];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane arbitration, round robin over the eight ports
  // ----------------------------------------------------------------------

  logic [3:0][7:0] request;
  logic [3:0][7:0] grant;
  logic [7:0]      taken;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] masked;
      logic       found_masked;
      logic       found_any;
      logic [7:0] grant_masked;
      logic [7:0] grant_any;

      for (int p = 0; p < 8; p++) begin
        request[lane][p] = source_valid[p] && (source_lane[p] == 2'(lane));
        masked[p]        = request[lane][p] && (3'(p) > last_grant_q[lane]);
      end

      found_masked = 1'b0;
      found_any    = 1'b0;
      grant_masked = 8'd0;
      grant_any    = 8'd0;
      for (int p = 0; p < 8; p++) begin
        grant_masked[p] = masked[p] && !found_masked;
        found_masked    = found_masked || masked[p];
        grant_any[p]    = request[lane][p] && !found_any;
        found_any       = found_any || request[lane][p];
      end
      grant[lane] = found_masked ? grant_masked : grant_any;
    end

    for (int p = 0; p < 8; p++) begin
      taken[p] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        taken[p] = taken[p] | grant[lane][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        last_grant_q[lane] <= 3'd7;
      end else begin
        for (int p = 0; p < 8; p++) begin
          if (grant[lane][p]) begin
            last_grant_q[lane] <= 3'(p);
          end
        end
      end
    end
  end

  // Lane write ports
  // The beat also goes out as two one-hot halves, decoded before the grant
  // mux, so that the scoreboard set is short after the register.
  logic [3:0]        lane_grant;
  logic [3:0][6:0]   grant_beat;
  logic [3:0][127:0] grant_data;
  logic [3:0][7:0]   grant_beat_high;
  logic [3:0][15:0]  grant_beat_low;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane]      = 1'b0;
      grant_beat[lane]      = 7'd0;
      grant_beat_high[lane] = 8'd0;
      grant_beat_low[lane]  = 16'd0;
      grant_data[lane]      = '0;
      for (int p = 0; p < 8; p++) begin
        if (grant[lane][p]) begin
          lane_grant[lane]      = 1'b1;
          grant_beat[lane]      = grant_beat[lane] | source_beat[p];
          grant_beat_high[lane] = grant_beat_high[lane] | (8'd1 << source_beat[p][6:4]);
          grant_beat_low[lane]  = grant_beat_low[lane] | (16'd1 << source_beat[p][3:0]);
          grant_data[lane]      = grant_data[lane] | source_data[p];
        end
      end
    end
  end

  // Lane register
  // The sector is written into its lane one edge after the grant, so the
  // crossing of the band and the file's MBIST mux get a cycle of their own.
  // Its buffer slot is already free at the grant, so the return credit loop
  // keeps its length.
  logic [3:0]        lane_we_q;
  logic [3:0][7:0]   lane_beat_high_q;
  logic [3:0][15:0]  lane_beat_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_we_q        <= 4'd0;
      lane_beat_high_q <= '0;
      lane_beat_low_q  <= '0;
    end else begin
      lane_we_q        <= lane_grant;
      lane_beat_high_q <= grant_beat_high;
      lane_beat_low_q  <= grant_beat_low;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                   lane_clk;
    logic [BEAT_BITS-1:0]   beat_q;
    logic [SECTOR_BITS-1:0] data_q;

    miu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_grant[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      beat_q <= grant_beat[lane];
      data_q <= grant_data[lane];
    end

    assign lane_beat[lane] = beat_q;
    assign lane_data[lane] = data_q;
  end

  assign lane_we        = lane_we_q;
  assign lane_beat_high = lane_beat_high_q;
  assign lane_beat_low  = lane_beat_low_q;

  // ----------------------------------------------------------------------
  // Buffer pointers and credit return
  // ----------------------------------------------------------------------

  logic [7:0]                 push;
  logic [7:0]                 pop;
  logic [7:0][COUNT_BITS-1:0] count_next;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pop[p]        = buffered[p] && taken[p];
      push[p]       = ret_valid[p] && !(!buffered[p] && taken[p]);
      count_next[p] = count_q[p] + COUNT_BITS'(push[p]) - COUNT_BITS'(pop[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        read_ptr_q[p]      <= '0;
        head_select_q[p]   <= DEPTH'(1);
        write_ptr_q[p]     <= '0;
        count_q[p]         <= '0;
        buffered_q[p]      <= 1'b0;
        data_buffered_q[p] <= 4'd0;
      end else begin
        count_q[p]         <= count_next[p];
        buffered_q[p]      <= count_next[p] != '0;
        data_buffered_q[p] <= {4{count_next[p] != '0}};
        if (pop[p]) begin
          read_ptr_q[p]    <= (read_ptr_q[p] == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q[p] + PTR_BITS'(1);
          head_select_q[p] <= {head_select_q[p][DEPTH-2:0], head_select_q[p][DEPTH-1]};
        end
        if (push[p]) begin
          write_ptr_q[p] <= (write_ptr_q[p] == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q[p] + PTR_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 8'd0;
    end else begin
      credit_return_q <= taken;
    end
  end

  assign credit_return = credit_return_q;

  always_comb begin
    idle = (credit_return_q == 8'd0) && (lane_we_q == 4'd0);
    for (int p = 0; p < 8; p++) begin
      if (count_q[p] != '0) begin
        idle = 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        assert (!(ret_valid[p] && (count_q[p] == COUNT_BITS'(DEPTH))))
          else $error("return buffer overflow");
        assert ((buffered_q[p] == (count_q[p] != '0)) && (data_buffered_q[p] == {4{buffered_q[p]}}))
          else $error("return buffer select out of step");
        assert (head_select_q[p] == (DEPTH'(1) << read_ptr_q[p]))
          else $error("return buffer head select out of step");
      end
    end
  end

endmodule
