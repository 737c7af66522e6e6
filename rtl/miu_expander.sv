// ----------------------------------------------------------------------
// miu_expander.sv    Descriptor walk, hash and sub-request issue
// ----------------------------------------------------------------------

module miu_expander
  import miu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_gate,

  // Descriptor queue head
  input  logic                 desc_valid,
  input  logic                 desc_write,
  input  logic [7:0]           desc_id,
  input  logic [ADDR_BITS-1:0] desc_base,
  input  logic [ADDR_BITS-1:0] desc_stride,
  input  logic [7:0]           desc_rows,
  input  logic [7:0]           desc_cols,
  output logic                 desc_pop,

  // Write beat queue head
  input  logic                 wbeat_valid,
  input  logic                 wbeat_last,
  output logic                 wbeat_pop,

  // Block modes and returned credits
  input  logic [15:0]          block_mode,
  input  logic [15:0]          credit_queue,
  input  logic                 reorder_free,
  input  logic                 rdesc_free,

  // Lane routing to the request crossbar
  output logic [3:0]           lane_issue,
  output logic [3:0][7:0]      lane_port,
  output logic [3:0][1:0]      lane_subbank,
  output logic [3:0][7:0]      lane_row,
  output logic                 beat_write,
  output logic [6:0]           beat_index,

  // Read beat bookkeeping
  output logic                 last_we,
  output logic [6:0]           last_beat,
  output logic                 last_value,
  output logic                 rdesc_push,
  output logic [7:0]           rdesc_id,
  output logic [1:0]           rdesc_tail,

  // Write completion and status
  output logic                 write_done,
  output logic [7:0]           write_done_id,
  output logic                 wr_last_error,
  output logic                 idle
);

  localparam int CREDIT_BITS = $clog2(SUBBANK_QUEUE_DEPTH + 2);
  localparam int RDESC_BITS  = $clog2(READ_DESCRIPTORS + 1);

  localparam logic [1:0] SHAPE_ONE   = 2'd0;
  localparam logic [1:0] SHAPE_TWO   = 2'd1;
  localparam logic [1:0] SHAPE_THREE = 2'd2;
  localparam logic [1:0] SHAPE_WIDE  = 2'd3;

  localparam int ADVANCE_COLUMNS   = 0;
  localparam int ADVANCE_ONE_ROW   = 1;
  localparam int ADVANCE_TWO_ROWS  = 2;
  localparam int ADVANCE_FOUR_ROWS = 3;

  // ----------------------------------------------------------------------
  // Beat register (edge 1)
  // ----------------------------------------------------------------------

  logic                  beat_valid_q;
  logic                  beat_fresh_q;
  logic [3:0]            pending_q;
  logic [3:0][ADDR_BITS-1:0] addr_q;
  logic [3:0]            mode_q;
  logic [3:0][7:0]       col_left_q;
  logic [3:0][8:0]       row_left_q;
  logic [3:0][3:0]       advance_q;
  logic                  write_q;
  logic [7:0]            id_q;
  logic [6:0]            rbeat_q;

  // Steps of the current descriptor
  logic [1:0]            shape_q;
  logic [11:0]           addr_step1_q;
  logic [11:0]           addr_step2_q;
  logic [11:0]           addr_step4_q;
  logic [7:0]            col_step1_q;
  logic [7:0]            col_step2_q;

  // Credits and counts
  logic [15:0][CREDIT_BITS-1:0] credit_q;
  logic [7:0]            reorder_count_q;
  logic [6:0]            alloc_q;
  logic [RDESC_BITS-1:0] rdesc_count_q;
  logic                  wr_last_error_q;
  logic                  write_done_q;
  logic [7:0]            write_done_id_q;

  // ----------------------------------------------------------------------
  // Hash
  // ----------------------------------------------------------------------

  logic [3:0][1:0]       slice;
  logic [3:0][1:0]       subbank;
  logic [3:0][7:0]       row;
  logic [3:0][3:0]       queue;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (mode_q[j]) begin
        slice[j]   = addr_q[j][9:8];
        subbank[j] = addr_q[j][1:0];
        row[j]     = {addr_q[j][11:10], addr_q[j][7:2]};
      end else begin
        slice[j]   = addr_q[j][1:0] ^ addr_q[j][3:2] ^ addr_q[j][5:4]
                   ^ addr_q[j][7:6] ^ addr_q[j][9:8] ^ addr_q[j][11:10];
        subbank[j] = addr_q[j][3:2] ^ addr_q[j][7:6] ^ addr_q[j][11:10];
        row[j]     = addr_q[j][11:4];
      end
      queue[j] = {slice[j], subbank[j]};
    end
  end

  // ----------------------------------------------------------------------
  // Issue check
  // ----------------------------------------------------------------------

  // Ranks count every earlier eligible lane, issued or not. A lane that
  // passes its rank checks therefore implies that every earlier lane to the
  // same sub-bank passes too, which keeps sub-bank order without a serial
  // chain across the lanes.
  logic [3:0]                   eligible;
  logic [3:0][1:0]              rank_slice;
  logic [3:0][1:0]              rank_queue;
  logic [15:0][3:0]             credit_above;
  logic [15:0][3:0]             credit_reach;
  logic [15:0][3:0]             credit_enough;
  logic [3:0]                   credit_ok;
  logic [3:0]                   slice_ok;

  // The returned credit bit arrives late from the slice, so it only picks
  // between compares made from the counter alone: a queue has more than r
  // credits when the counter does, or when it holds exactly r and a credit
  // comes back.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      for (int r = 0; r < 4; r++) begin
        credit_above[q][r]  = credit_q[q] > CREDIT_BITS'(r);
        credit_reach[q][r]  = credit_q[q] == CREDIT_BITS'(r);
        credit_enough[q][r] = credit_above[q][r] || (credit_reach[q][r] && credit_queue[q]);
      end
    end

    for (int j = 0; j < LANES; j++) begin
      eligible[j] = beat_valid_q && pending_q[j] && (!write_q || wbeat_valid);
    end

    for (int j = 0; j < LANES; j++) begin
      rank_slice[j] = 2'd0;
      rank_queue[j] = 2'd0;
      for (int i = 0; i < j; i++) begin
        if (eligible[i] && (slice[i] == slice[j])) begin
          rank_slice[j] = rank_slice[j] + 2'd1;
        end
        if (eligible[i] && (queue[i] == queue[j])) begin
          rank_queue[j] = rank_queue[j] + 2'd1;
        end
      end
      slice_ok[j]  = rank_slice[j] < 2'd2;
      credit_ok[j] = credit_enough[queue[j]][rank_queue[j]];
    end
  end

  // Lane to port, lower rank on req0
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_port[j] = 8'd0;
      if (eligible[j] && slice_ok[j]) begin
        lane_port[j][{slice[j], rank_slice[j][0]}] = 1'b1;
      end
      lane_issue[j]   = eligible[j] && slice_ok[j] && credit_ok[j];
      lane_subbank[j] = subbank[j];
      lane_row[j]     = row[j];
    end
  end

  assign beat_write = write_q;
  assign beat_index = rbeat_q;

  // ----------------------------------------------------------------------
  // Credit counters
  // ----------------------------------------------------------------------

  // Sub-bank credit loop, 4 cycles: issue at edge n (port register), slice
  // input register n+1, queue n+2, grant and credit_queue flop n+3, and the
  // pulse is counted combinationally here for an issue at edge n+4.
  // At most two lanes issue to one slice in a cycle, so two bits suffice
  logic [15:0][1:0] credit_used;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      credit_used[q] = 2'd0;
      for (int j = 0; j < LANES; j++) begin
        if (lane_issue[j] && (queue[j] == 4'(q))) begin
          credit_used[q] = credit_used[q] + 2'd1;
        end
      end
    end
  end

  // Next counter values for every number of credits used, with and without
  // the returned credit, formed from the counter alone. The issue and the
  // returned credit then only select one of them.
  logic [15:0][3:0][CREDIT_BITS-1:0] credit_kept;
  logic [15:0][3:0][CREDIT_BITS-1:0] credit_back;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < 4; k++) begin
        credit_kept[q][k] = credit_q[q] - CREDIT_BITS'(k);
        credit_back[q][k] = credit_q[q] + CREDIT_BITS'(1) - CREDIT_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (!rst_n) begin
        credit_q[q] <= CREDIT_BITS'(SUBBANK_QUEUE_DEPTH);
      end else if (credit_queue[q]) begin
        credit_q[q] <= credit_back[q][credit_used[q]];
      end else begin
        credit_q[q] <= credit_kept[q][credit_used[q]];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Beat completion
  // ----------------------------------------------------------------------

  logic       lanes_done;
  logic       beat_finish;
  logic       beat_last;
  logic       reorder_avail;
  logic       rdesc_avail;
  logic       take_next;
  logic       take_first;
  logic       load_beat;
  logic       first_ok;

  assign lanes_done  = beat_valid_q && ((pending_q & ~lane_issue) == 4'd0);
  assign beat_finish = lanes_done && (pending_q != 4'd0);
  assign beat_last   = row_left_q[3][8] || ((row_left_q[3] == 9'd0) && (col_left_q[3] == 8'd0));

  assign reorder_avail = reorder_count_q != 8'd0;
  assign rdesc_avail   = rdesc_count_q != '0;
  assign first_ok      = desc_valid && (desc_write || (reorder_avail && rdesc_avail));

  // A finished beat that cannot load its successor stays with no lane pending
  always_comb begin
    take_next  = 1'b0;
    take_first = 1'b0;
    if (!beat_valid_q) begin
      take_first = first_ok;
    end else if (lanes_done) begin
      if (beat_last) begin
        take_first = first_ok;
      end else begin
        take_next = write_q || reorder_avail;
      end
    end
  end

  assign load_beat = take_next || take_first;
  assign desc_pop  = take_first;
  assign wbeat_pop = beat_finish && write_q;

  // ----------------------------------------------------------------------
  // Next beat of the current descriptor
  // ----------------------------------------------------------------------

  // Each lane's step to its next sector is chosen when its beat loads, so
  // the address adder and the mode lookup start from registers.
  function automatic logic [3:0] advance_of(input logic [1:0] shape, input logic [7:0] col_left);
    logic [3:0] advance;
    advance = 4'd0;
    case (shape)
      SHAPE_ONE: begin
        advance[ADVANCE_FOUR_ROWS] = 1'b1;
      end
      SHAPE_TWO: begin
        advance[ADVANCE_TWO_ROWS] = 1'b1;
      end
      SHAPE_THREE: begin
        if (col_left == 8'd0) begin
          advance[ADVANCE_TWO_ROWS] = 1'b1;
        end else begin
          advance[ADVANCE_ONE_ROW] = 1'b1;
        end
      end
      default: begin
        if (col_left < 8'd4) begin
          advance[ADVANCE_ONE_ROW] = 1'b1;
        end else begin
          advance[ADVANCE_COLUMNS] = 1'b1;
        end
      end
    endcase
    return advance;
  endfunction

  logic [3:0][11:0] next_addr;
  logic [3:0][7:0]  next_col_left;
  logic [3:0][8:0]  next_row_left;
  logic [3:0][3:0]  next_advance;

  // Column steps: col_step2 is 0 for two-column tensors, whose lanes keep
  // their column
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [11:0] addr_step;
      logic [7:0]  col_step;
      logic [8:0]  row_step;

      addr_step = 12'd0;
      col_step  = 8'd0;
      row_step  = 9'd0;
      if (advance_q[j][ADVANCE_COLUMNS]) begin
        addr_step = addr_step | 12'd4;
        col_step  = col_step | 8'hFC;
      end
      if (advance_q[j][ADVANCE_ONE_ROW]) begin
        addr_step = addr_step | addr_step1_q;
        col_step  = col_step | col_step1_q;
        row_step  = row_step | 9'd1;
      end
      if (advance_q[j][ADVANCE_TWO_ROWS]) begin
        addr_step = addr_step | addr_step2_q;
        col_step  = col_step | col_step2_q;
        row_step  = row_step | 9'd2;
      end
      if (advance_q[j][ADVANCE_FOUR_ROWS]) begin
        addr_step = addr_step | addr_step4_q;
        row_step  = row_step | 9'd4;
      end

      next_addr[j]     = addr_q[j] + addr_step;
      next_col_left[j] = col_left_q[j] + col_step;
      next_row_left[j] = row_left_q[j] - row_step;
      next_advance[j]  = advance_of(shape_q, next_col_left[j]);
    end
  end

  // ----------------------------------------------------------------------
  // First beat of the queued descriptor
  // ----------------------------------------------------------------------

  logic [1:0]       first_shape;
  logic [3:0][1:0]  first_row;
  logic [3:0][1:0]  first_col;
  logic [3:0][11:0] first_addr;
  logic [3:0][7:0]  first_col_left;
  logic [3:0][8:0]  first_row_left;
  logic [8:0]       cols_plus_one;
  logic [11:0]      cols_double;
  logic [1:0]       first_tail;

  always_comb begin
    if (desc_cols == 8'd0) begin
      first_shape = SHAPE_ONE;
    end else if (desc_cols == 8'd1) begin
      first_shape = SHAPE_TWO;
    end else if (desc_cols == 8'd2) begin
      first_shape = SHAPE_THREE;
    end else begin
      first_shape = SHAPE_WIDE;
    end

    for (int j = 0; j < LANES; j++) begin
      case (first_shape)
        SHAPE_ONE: begin
          first_row[j] = 2'(j);
          first_col[j] = 2'd0;
        end
        SHAPE_TWO: begin
          first_row[j] = 2'(j / 2);
          first_col[j] = 2'(j % 2);
        end
        SHAPE_THREE: begin
          first_row[j] = (j == 3) ? 2'd1 : 2'd0;
          first_col[j] = (j == 3) ? 2'd0 : 2'(j);
        end
        default: begin
          first_row[j] = 2'd0;
          first_col[j] = 2'(j);
        end
      endcase
      first_addr[j] = desc_base
                    + (first_row[j][0] ? desc_stride : 12'd0)
                    + (first_row[j][1] ? {desc_stride[10:0], 1'b0} : 12'd0)
                    + 12'(first_col[j]);
      first_col_left[j] = desc_cols - 8'(first_col[j]);
      first_row_left[j] = {1'b0, desc_rows} - 9'(first_row[j]);
    end

    cols_plus_one = {1'b0, desc_cols} + 9'd1;
    cols_double   = {2'b00, cols_plus_one, 1'b0};
    first_tail    = (desc_rows[1:0] + 2'd1) * (desc_cols[1:0] + 2'd1);
  end

  // ----------------------------------------------------------------------
  // Beat register load
  // ----------------------------------------------------------------------

  logic [3:0][11:0] load_addr;
  logic [3:0][7:0]  load_col_left;
  logic [3:0][8:0]  load_row_left;
  logic [3:0][3:0]  load_advance;
  logic [3:0]       load_mode;
  logic [3:0]       load_valid;
  logic             load_write;
  logic             alloc;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (take_first) begin
        load_addr[j]     = first_addr[j];
        load_col_left[j] = first_col_left[j];
        load_row_left[j] = first_row_left[j];
        load_advance[j]  = advance_of(first_shape, first_col_left[j]);
        load_mode[j]     = block_mode[first_addr[j][11:8]];
      end else begin
        load_addr[j]     = next_addr[j];
        load_col_left[j] = next_col_left[j];
        load_row_left[j] = next_row_left[j];
        load_advance[j]  = next_advance[j];
        load_mode[j]     = block_mode[next_addr[j][11:8]];
      end
      load_valid[j] = !load_row_left[j][8];
    end
    load_write = take_first ? desc_write : write_q;
    alloc      = load_beat && !load_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_fresh_q <= 1'b0;
      pending_q    <= 4'd0;
    end else begin
      beat_fresh_q <= load_beat;
      if (load_beat) begin
        beat_valid_q <= 1'b1;
        pending_q    <= load_valid;
      end else if (lanes_done) begin
        beat_valid_q <= !beat_last;
        pending_q    <= 4'd0;
      end else begin
        pending_q    <= pending_q & ~lane_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      addr_q     <= load_addr;
      mode_q     <= load_mode;
      col_left_q <= load_col_left;
      row_left_q <= load_row_left;
      advance_q  <= load_advance;
      write_q    <= load_write;
      rbeat_q    <= alloc_q;
    end
  end

  // Descriptor steps for rows of cols+1 sectors
  always_ff @(posedge clk) begin
    if (take_first) begin
      id_q         <= desc_id;
      shape_q      <= first_shape;
      addr_step1_q <= desc_stride + 12'd3 - 12'(desc_cols);
      addr_step2_q <= {desc_stride[10:0], 1'b0} - cols_double + 12'd4;
      addr_step4_q <= {desc_stride[9:0], 2'b00};
      col_step1_q  <= desc_cols - 8'd3;
      col_step2_q  <= {desc_cols[6:0], 1'b0} - 8'd2;
    end
  end

  // ----------------------------------------------------------------------
  // Reorder beats and read descriptor slots
  // ----------------------------------------------------------------------

  // Both outcomes of the late allocation are formed ahead, from registers
  logic [7:0]            reorder_count_kept;
  logic [7:0]            reorder_count_taken;
  logic [RDESC_BITS-1:0] rdesc_count_kept;
  logic [RDESC_BITS-1:0] rdesc_count_taken;

  assign reorder_count_kept  = reorder_count_q + 8'(reorder_free);
  assign reorder_count_taken = reorder_count_q + 8'(reorder_free) - 8'd1;
  assign rdesc_count_kept    = rdesc_count_q + RDESC_BITS'(rdesc_free);
  assign rdesc_count_taken   = rdesc_count_q + RDESC_BITS'(rdesc_free) - RDESC_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_count_q <= 8'(REORDER_BEATS);
      alloc_q         <= 7'd0;
      rdesc_count_q   <= RDESC_BITS'(READ_DESCRIPTORS);
    end else begin
      reorder_count_q <= alloc ? reorder_count_taken : reorder_count_kept;
      rdesc_count_q   <= rdesc_push ? rdesc_count_taken : rdesc_count_kept;
      if (alloc) begin
        alloc_q <= alloc_q + 7'd1;
      end
    end
  end

  assign last_we    = beat_fresh_q && !write_q;
  assign last_beat  = rbeat_q;
  assign last_value = beat_last;
  assign rdesc_push = take_first && !desc_write;
  assign rdesc_id   = desc_id;
  assign rdesc_tail = first_tail;

  // ----------------------------------------------------------------------
  // Write completion and wr_last check
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done_q    <= 1'b0;
      write_done_id_q <= 8'd0;
      wr_last_error_q <= 1'b0;
    end else begin
      write_done_q <= beat_finish && write_q && beat_last;
      if (beat_finish && write_q && beat_last) begin
        write_done_id_q <= id_q;
      end
      if (wbeat_pop && (wbeat_last != beat_last)) begin
        wr_last_error_q <= 1'b1;
      end
    end
  end

  assign write_done    = write_done_q && valid_gate;
  assign write_done_id = write_done_id_q;
  assign wr_last_error = wr_last_error_q;

  // ----------------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------------

  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int q = 0; q < 16; q++) begin
      if (credit_q[q] != CREDIT_BITS'(SUBBANK_QUEUE_DEPTH)) begin
        credits_home = 1'b0;
      end
    end
  end

  assign idle = !beat_valid_q && credits_home
             && (reorder_count_q == 8'(REORDER_BEATS)) && (rdesc_count_q == RDESC_BITS'(READ_DESCRIPTORS));

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  logic [3:0] slice_issued [4];

  always_comb begin
    for (int sl = 0; sl < SLICES; sl++) begin
      slice_issued[sl] = 4'd0;
      for (int j = 0; j < LANES; j++) begin
        if (lane_issue[j] && (slice[j] == 2'(sl))) begin
          slice_issued[sl] = slice_issued[sl] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int sl = 0; sl < SLICES; sl++) begin
        assert (slice_issued[sl] <= 4'd2)
          else $error("more than two sub-requests to one slice");
      end
      for (int q = 0; q < 16; q++) begin
        assert ((credit_q[q] + CREDIT_BITS'(credit_queue[q])) >= CREDIT_BITS'(credit_used[q]))
          else $error("sub-bank credit below zero");
        assert ((credit_q[q] + CREDIT_BITS'(credit_queue[q])) <= CREDIT_BITS'(SUBBANK_QUEUE_DEPTH))
          else $error("sub-bank credit above queue depth");
      end
      assert (!(alloc && !reorder_avail))
        else $error("reorder beat allocated with none free");
      assert (reorder_count_q <= 8'(REORDER_BEATS))
        else $error("reorder free count overflow");
      assert (rdesc_count_q <= RDESC_BITS'(READ_DESCRIPTORS))
        else $error("read descriptor count overflow");
    end
  end

endmodule
