// ----------------------------------------------------------------------
// miu_rd_out.sv    Reorder head, beat info and read port registers
// ----------------------------------------------------------------------

module miu_rd_out
  import miu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        valid_gate,

  // Beat info from the expander
  input  logic                        last_we,
  input  logic [BEAT_BITS-1:0]        last_beat,
  input  logic                        last_value,
  input  logic                        rdesc_push,
  input  logic [7:0]                  rdesc_id,
  input  logic [1:0]                  rdesc_tail,
  output logic                        reorder_free,
  output logic                        rdesc_free,

  // Reorder lanes
  output logic [BEAT_BITS-1:0]        head,
  input  logic [3:0]                  head_valid,
  output logic [3:0]                  lane_rd_en,
  output logic [BEAT_BITS-1:0]        rd_beat,
  input  logic [3:0][SECTOR_BITS-1:0] lane_rd_data,
  output logic                        clear_en,
  output logic [BEAT_BITS-1:0]        clear_beat,

  // Read channel
  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic [511:0]                rd_data,
  output logic [3:0]                  rd_mask,
  output logic                        rd_last,
  output logic [7:0]                  rd_id,

  output logic                        idle
);

  localparam int RDESC_DEPTH = READ_DESCRIPTORS;
  localparam int RDESC_BITS  = $clog2(RDESC_DEPTH);

  // ----------------------------------------------------------------------
  // Last flag of every reorder beat
  // ----------------------------------------------------------------------

  logic [REORDER_BEATS-1:0] last_q;

  always_ff @(posedge clk) begin
    if (last_we) begin
      last_q[last_beat] <= last_value;
    end
  end

  // ----------------------------------------------------------------------
  // Read descriptors in flight (id, lanes of the last beat)
  // ----------------------------------------------------------------------

  logic [RDESC_DEPTH-1:0][7:0] rdesc_id_q;
  logic [RDESC_DEPTH-1:0][1:0] rdesc_tail_q;
  logic [RDESC_BITS-1:0]       rdesc_write_q;
  logic [RDESC_BITS-1:0]       rdesc_read_q;

  always_ff @(posedge clk) begin
    if (rdesc_push) begin
      rdesc_id_q[rdesc_write_q]   <= rdesc_id;
      rdesc_tail_q[rdesc_write_q] <= rdesc_tail;
    end
  end

  // ----------------------------------------------------------------------
  // Head check
  // ----------------------------------------------------------------------

  logic [BEAT_BITS-1:0] head_q;
  logic                 head_last;
  logic [3:0]           head_mask;
  logic                 head_ready;

  logic                 stage_valid_q;
  logic [BEAT_BITS-1:0] stage_beat_q;
  logic [3:0]           stage_mask_q;
  logic                 stage_last_q;
  logic [7:0]           stage_id_q;

  logic                 out_valid_q;
  logic [3:0]           out_mask_q;
  logic                 out_last_q;
  logic [7:0]           out_id_q;

  logic                 out_load;
  logic                 head_read;

  always_comb begin
    head_last = last_q[head_q];
    case (rdesc_tail_q[rdesc_read_q])
      2'd1:    head_mask = head_last ? 4'b0001 : 4'b1111;
      2'd2:    head_mask = head_last ? 4'b0011 : 4'b1111;
      2'd3:    head_mask = head_last ? 4'b0111 : 4'b1111;
      default: head_mask = 4'b1111;
    endcase
    head_ready = (head_valid | ~head_mask) == 4'b1111;
  end

  // The register file output holds no data without a read, so a stalled
  // stage reads its beat again every cycle until the output takes it.
  // rd_ready arrives late from the port, so both outcomes are formed from
  // registers and rd_ready only selects between them at the macro pins.
  logic       stalled_read;
  logic [3:0] stalled_rd_en;

  assign out_load      = stage_valid_q && (!out_valid_q || rd_ready);
  assign stalled_read  = head_ready && !(stage_valid_q && out_valid_q);
  assign stalled_rd_en = stalled_read ? head_mask : ((stage_valid_q && out_valid_q) ? stage_mask_q : 4'b0000);

  assign head_read  = rd_ready ? head_ready : stalled_read;
  assign lane_rd_en = rd_ready ? (head_ready ? head_mask : 4'b0000) : stalled_rd_en;
  assign rd_beat    = (rd_ready || stalled_read) ? head_q : stage_beat_q;
  assign head       = head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q        <= '0;
      rdesc_write_q <= '0;
      rdesc_read_q  <= '0;
      stage_valid_q <= 1'b0;
    end else begin
      if (rdesc_push) begin
        rdesc_write_q <= (rdesc_write_q == RDESC_BITS'(RDESC_DEPTH - 1)) ? '0 : rdesc_write_q + RDESC_BITS'(1);
      end
      if (head_read) begin
        head_q        <= head_q + BEAT_BITS'(1);
        stage_valid_q <= 1'b1;
        if (head_last) begin
          rdesc_read_q <= (rdesc_read_q == RDESC_BITS'(RDESC_DEPTH - 1)) ? '0 : rdesc_read_q + RDESC_BITS'(1);
        end
      end else if (out_load) begin
        stage_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      stage_beat_q <= head_q;
      stage_mask_q <= head_mask;
      stage_last_q <= head_last;
      stage_id_q   <= rdesc_id_q[rdesc_read_q];
    end
  end

  // Scoreboard clear and frees, one cycle after the read
  logic                 clear_q;
  logic [BEAT_BITS-1:0] clear_beat_q;
  logic                 reorder_free_q;
  logic                 rdesc_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q        <= 1'b0;
      reorder_free_q <= 1'b0;
      rdesc_free_q   <= 1'b0;
    end else begin
      clear_q        <= head_read;
      reorder_free_q <= out_load;
      rdesc_free_q   <= head_read && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      clear_beat_q <= head_q;
    end
  end

  assign clear_en     = clear_q;
  assign clear_beat   = clear_beat_q;
  assign reorder_free = reorder_free_q;
  assign rdesc_free   = rdesc_free_q;

  // ----------------------------------------------------------------------
  // Read port registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (rd_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_mask_q <= 4'd0;
      out_last_q <= 1'b0;
      out_id_q   <= 8'd0;
    end else if (out_load) begin
      out_mask_q <= stage_mask_q;
      out_last_q <= stage_last_q;
      out_id_q   <= stage_id_q;
    end
  end

  // Unused lanes read as zero
  // The reset joins the lane mask, and the gate opens during reset so
  // that rd_data clears.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic                   data_clk;
    logic [SECTOR_BITS-1:0] data_q;

    miu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (out_load || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= lane_rd_data[j] & {SECTOR_BITS{stage_mask_q[j] && rst_n}};
    end

    assign rd_data[SECTOR_BITS*j +: SECTOR_BITS] = data_q;
  end

  assign rd_valid = out_valid_q && valid_gate;
  assign rd_mask  = out_mask_q;
  assign rd_last  = out_last_q;
  assign rd_id    = out_id_q;

  assign idle = !stage_valid_q && !out_valid_q;

endmodule
