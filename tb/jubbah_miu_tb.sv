// ----------------------------------------------------------------------
// jubbah_miu_tb.sv    Self-checking top-level testbench of Jubbah-MIU
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module jubbah_miu_tb #(
  parameter int SPEC_READ_LATENCY = 12
);

  import miu_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Timing of the bench
  // ----------------------------------------------------------------------

  // Inputs change after each edge within their budgets, outputs are sampled just before the edge
  localparam real START_NS     = 2.0;
  localparam real GUARD_NS     = 0.05;
  localparam real DRIVE_NS     = 0.1;
  localparam real RESET_NS     = 0.2;
  localparam real AXI_DRIVE_NS = 0.3;
  localparam real TCK_START_NS = 7.3;
  localparam real TCK_HALF_NS  = 25.0;
  localparam int  MAX_ERRORS   = 20;

  // ----------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------

  logic         clk;
  logic         rst_core_n;
  logic         rst_axil_n;
  logic         aclk_en;

  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [7:0]   req_id;
  logic [11:0]  req_base;
  logic [11:0]  req_stride;
  logic [7:0]   req_rows;
  logic [7:0]   req_cols;

  logic         wr_valid;
  logic         wr_ready;
  logic [511:0] wr_data;
  logic         wr_last;

  logic         rd_valid;
  logic         rd_ready;
  logic [511:0] rd_data;
  logic [3:0]   rd_mask;
  logic         rd_last;
  logic [7:0]   rd_id;

  logic         wrc_valid;
  logic [7:0]   wrc_id;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n;

  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  jubbah_miu dut (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .aclk_en      (aclk_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_id       (req_id),
    .req_base     (req_base),
    .req_stride   (req_stride),
    .req_rows     (req_rows),
    .req_cols     (req_cols),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_mask      (rd_mask),
    .rd_last      (rd_last),
    .rd_id        (rd_id),
    .wrc_valid    (wrc_valid),
    .wrc_id       (wrc_id),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_trst_n  (jtag_trst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------

  string       test_name;
  logic [31:0] random_state;
  int          seed;
  string       mbist_fault_list;
  logic [23:0] mbist_faults;
  int          fault_walk;
  int          fault_walk_first;
  int          phases;
  real         period_ns;
  longint      period_ps;
  longint      start_ps;
  longint      tck_start_ps;

  // Macro numbers of a list such as 13, 12,21 or 8-23
  function automatic logic [23:0] macro_list(string list);
    logic [23:0] macros;
    int          low;
    int          value;
    byte         character;
    macros = 24'h0;
    low = -1;
    value = -1;
    for (int position = 0; position <= list.len(); position++) begin
      character = (position < list.len()) ? list.getc(position) : ",";
      if (character >= "0" && character <= "9") begin
        value = (value < 0) ? (int'(character) - 48) : (value * 10 + int'(character) - 48);
      end else if (character == "-") begin
        low = value;
        value = -1;
      end else begin
        for (int number = (low < 0) ? value : low; number <= value && value >= 0; number++) begin
          if (number < 24) macros[number] = 1'b1;
        end
        low = -1;
        value = -1;
      end
    end
    return macros;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mbist_fault=%s", mbist_fault_list)) mbist_fault_list = "";
    mbist_faults = macro_list(mbist_fault_list);
    if (!$value$plusargs("fault_walk=%d", fault_walk)) fault_walk = 0;
    if (!$value$plusargs("fault_walk_first=%d", fault_walk_first)) fault_walk_first = 0;
    if (!$value$plusargs("phases=%d", phases)) phases = 20;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0) random_state = 32'h1;
  end

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The sample strobe rises GUARD_NS before every core edge, and the
  // fabric strobe before every core edge that is also a fabric edge.
  logic   sample;
  logic   fabric_sample;
  logic   fabric_clk;
  longint edge_number;

  initial begin
    clk = 1'b0;
    fabric_clk = 1'b0;
    sample = 1'b0;
    fabric_sample = 1'b0;
    edge_number = 0;
    #0.001;
    period_ps = longint'(period_ns * 1000.0);
    start_ps = longint'(START_NS * 1000.0);
    #(START_NS - 0.001);
    fork
      core_clock();
      fabric_clock();
    join
  end

  task automatic core_clock();
    real high_ns;
    real low_ns;
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns - GUARD_NS);
      edge_number = edge_number + 1;
      sample = 1'b1;
      fabric_sample = (edge_number % 2 == 0);
      #(GUARD_NS);
      sample = 1'b0;
      fabric_sample = 1'b0;
    end
  endtask

  // An independent 550 MHz fabric clock, in phase with every second core edge
  task automatic fabric_clock();
    real half_ns;
    half_ns = real'(period_ps) / 1000.0;
    forever begin
      fabric_clk = 1'b1;
      #(half_ns);
      fabric_clk = 1'b0;
      #(half_ns);
    end
  endtask

  // aclk_en is high in the core cycle that starts two core edges before each fabric rising edge
  initial aclk_en = 1'b0;

  always @(posedge fabric_clk) begin
    #(DRIVE_NS);
    aclk_en = 1'b1;
  end

  always @(negedge fabric_clk) begin
    #(DRIVE_NS);
    aclk_en = 1'b0;
  end

  initial begin
    jtag_tck = 1'b0;
    tck_start_ps = longint'(TCK_START_NS * 1000.0);
    #(TCK_START_NS);
    forever begin
      jtag_tck = 1'b1;
      #(TCK_HALF_NS);
      jtag_tck = 1'b0;
      #(TCK_HALF_NS);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random_word();
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Errors and watchdog
  // ----------------------------------------------------------------------

  int     errors;
  longint cycle;
  bit     finished;

  function automatic void fail(string text);
    errors = errors + 1;
    $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  longint watchdog_cycles;
  longint progress_cycle;

  initial begin
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    progress_cycle = 0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 400000;
  end

  always @(posedge sample) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      finished = 1'b1;
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (!finished && cycle - progress_cycle > 60000) begin
      fail("watchdog: no progress for 60000 cycles");
      finished = 1'b1;
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Reset state seen by the checkers
  // ----------------------------------------------------------------------

  bit     core_checks;
  bit     axil_checks;
  bit     tap_checks;
  int     core_low_samples;
  longint core_release_cycle;
  longint core_assert_ps;
  longint axil_assert_ps;
  longint trst_assert_ps;
  logic   axil_port_history [0:3];
  logic   core_port_history [0:3];
  bit     axil_ports_off;
  bit     axil_reset_event;
  bit     tap_abort;
  logic [3:0] tap_ir;
  logic [3:0] tap_ir_shift;
  logic   tap_dr_bit;
  logic   tap_start;
  longint start_rise_cycle;
  longint clk_rise_ps;
  int     tap_state;
  int     tap_edges_since_release;
  int     tdo_outside_shift;

  initial begin
    core_checks = 1'b0;
    axil_checks = 1'b0;
    tap_checks = 1'b0;
    core_low_samples = 0;
    core_release_cycle = -100;
    core_assert_ps = -1;
    axil_assert_ps = -1;
    trst_assert_ps = -1;
    axil_ports_off = 1'b0;
    axil_reset_event = 1'b0;
    tap_abort = 1'b0;
    tap_ir = IR_IDCODE;
    tap_ir_shift = 4'h0;
    tap_dr_bit = 1'b0;
    tap_start = 1'b0;
    start_rise_cycle = -100000;
    tap_state = TAP_RESET;
    tap_edges_since_release = 0;
    tdo_outside_shift = 0;
    for (int i = 0; i < 4; i++) begin
      axil_port_history[i] = 1'b1;
      core_port_history[i] = 1'b1;
    end
  end

  always @(negedge rst_core_n) begin
    core_assert_ps = now_ps();
    axil_reset_event = 1'b1;
  end

  always @(negedge rst_axil_n) begin
    axil_assert_ps = now_ps();
    axil_reset_event = 1'b1;
  end

  always @(negedge jtag_trst_n) trst_assert_ps = now_ps();

  // A run with gate delays lets an output settle for settle_ps after the
  // edge or the reset assertion that changes it.
  longint settle_ps;
  initial if (!$value$plusargs("settle_ps=%d", settle_ps)) settle_ps = 0;

  // A run with gate delays puts the register edges of each clock on the
  // bench's edges, so at the pins jtag_tck comes tck_lead_ps later against
  // clk, the clk latency less its own. The MBIST start counts its clk edges
  // from the jtag_tck edge at the pins.
  longint tck_lead_ps;
  initial if (!$value$plusargs("tck_lead_ps=%d", tck_lead_ps)) tck_lead_ps = 0;

  function automatic bit settling_after(longint t, longint event_ps);
    return event_ps >= 0 && t >= event_ps && t - event_ps <= settle_ps;
  endfunction

  // ----------------------------------------------------------------------
  // Reference memory: candidate values for each storage location
  // ----------------------------------------------------------------------

  logic [127:0] memory_value [0:SECTORS-1][0:CANDIDATES-1];
  int           memory_count [0:SECTORS-1];
  int           memory_writer [0:SECTORS-1];

  logic [15:0]  block_mode;
  logic [15:0]  ambiguous_blocks;
  logic [15:0]  ambiguous_new_mode;
  bit           ambiguous_window;
  logic [7:0][31:0] model_regions;
  logic         model_default_mode;
  bit           model_wr_last_error;
  bit           model_mbist_done;
  logic [23:0]  model_mbist_fail;

  int           write_sequence;
  int           retired_sequence;

  initial begin
    for (int i = 0; i < SECTORS; i++) begin
      memory_count[i] = 0;
      memory_writer[i] = 0;
    end
    block_mode = 16'h0;
    ambiguous_blocks = 16'h0;
    ambiguous_new_mode = 16'h0;
    ambiguous_window = 1'b0;
    model_regions = '0;
    model_default_mode = 1'b0;
    model_wr_last_error = 1'b0;
    model_mbist_done = 1'b0;
    model_mbist_fail = 24'h0;
    write_sequence = 0;
    retired_sequence = 0;
  end

  function automatic void memory_forget_all();
    for (int i = 0; i < SECTORS; i++) memory_count[i] = 0;
  endfunction

  // Memory as it stood when an MBIST start made it unknown. A test cancelled while pending
  // never touched memory, so each sector not written since gets its kept value back. Recall it
  // before a core reset, which then forgets the writes that it may have cut short.
  int memory_kept_count [0:SECTORS-1];

  function automatic void memory_forget_for_test();
    for (int i = 0; i < SECTORS; i++) memory_kept_count[i] = memory_count[i];
    memory_forget_all();
  endfunction

  function automatic void memory_recall_after_cancel();
    for (int i = 0; i < SECTORS; i++) if (memory_count[i] == 0) memory_count[i] = memory_kept_count[i];
  endfunction

  // A macro with an injected fault corrupts its own row, which the bench then leaves unchecked
  bit         faulty_place [0:SECTORS-1];
  logic [3:0] unchecked_lanes;
  initial begin
    for (int i = 0; i < SECTORS; i++) faulty_place[i] = 1'b0;
    unchecked_lanes = 4'h0;
  end

  function automatic void memory_set(logic [11:0] place, logic [127:0] value, int writer);
    memory_value[place][0] = value;
    memory_count[place] = faulty_place[place] ? 0 : 1;
    memory_writer[place] = writer;
  endfunction

  function automatic void memory_add(logic [11:0] place, logic [127:0] value, int writer);
    bit present;
    present = 1'b0;
    memory_writer[place] = writer;
    if (memory_count[place] == 0) return;
    for (int i = 0; i < memory_count[place]; i++) begin
      if (memory_value[place][i] == value) present = 1'b1;
    end
    if (present) return;
    if (memory_count[place] >= CANDIDATES) begin
      memory_count[place] = 0;
      return;
    end
    memory_value[place][memory_count[place]] = value;
    memory_count[place] = memory_count[place] + 1;
  endfunction

  // Sector written while its block may take the old or the new mode
  function automatic void memory_write_sector(logic [11:0] sector, logic [127:0] value, int writer);
    logic [3:0] block;
    block = sector[11:8];
    if (ambiguous_window && ambiguous_blocks[block]) begin
      if (fine_index(sector) == coarse_index(sector)) begin
        memory_set(fine_index(sector), value, writer);
      end else begin
        memory_add(fine_index(sector), value, writer);
        memory_add(coarse_index(sector), value, writer);
      end
    end else begin
      memory_set(location_index(sector, block_mode[block]), value, writer);
    end
  endfunction

  // Fill one lane of an expected beat with the values that a read may return
  function automatic void expect_sector(inout read_beat_t beat, input int lane, input logic [11:0] sector);
    logic [3:0]  block;
    logic [11:0] places [0:1];
    int          place_count;
    int          count;
    bit          present;
    block = sector[11:8];
    places[0] = location_index(sector, block_mode[block]);
    places[1] = places[0];
    place_count = 1;
    if (ambiguous_window && ambiguous_blocks[block]) begin
      places[0] = fine_index(sector);
      places[1] = coarse_index(sector);
      place_count = (places[0] == places[1]) ? 1 : 2;
    end
    count = 0;
    for (int p = 0; p < place_count; p++) begin
      if (memory_count[places[p]] == 0) begin
        beat.count[lane] = 3'd0;
        return;
      end
      for (int i = 0; i < memory_count[places[p]]; i++) begin
        present = 1'b0;
        for (int j = 0; j < count; j++) begin
          if (beat.candidate[lane][j] == memory_value[places[p]][i]) present = 1'b1;
        end
        if (!present) begin
          if (count >= CANDIDATES) begin
            beat.count[lane] = 3'd0;
            return;
          end
          beat.candidate[lane][count] = memory_value[places[p]][i];
          count = count + 1;
        end
      end
    end
    beat.count[lane] = 3'(count);
  endfunction

  // Forget storage that an unfinished write may or may not have reached
  function automatic void memory_forget_unretired();
    for (int i = 0; i < SECTORS; i++) begin
      if (memory_writer[i] > retired_sequence) memory_count[i] = 0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Cluster side queues
  // ----------------------------------------------------------------------

  logic [511:0] write_store [0:WSTORE-1];
  int           write_store_next;

  descriptor_t  staged_descriptors [$];
  int           staged_sources [$];
  bit           staged_bad_last [$];
  descriptor_t  request_queue [$];
  int           request_first_beat [$];
  int           beat_queue [$];
  logic         beat_last_queue [$];
  logic [3:0]   beat_mask_queue [$];

  read_beat_t   expected_beats [$];
  logic [7:0]   expected_completion [$];
  longint       completion_beats_needed [$];

  int           request_gap_pct;
  int           write_gap_pct;
  int           read_ready_pct;
  bit           hold_requests;
  bit           hold_writes;

  longint       write_beats_in;
  longint       write_beats_owed;
  longint       descriptors_accepted;
  longint       sectors_read;
  longint       completions_seen;
  longint       last_completion_cycle;

  bit           request_fire;
  bit           write_fire;
  bit           read_fire;

  initial begin
    write_store_next = 0;
    request_gap_pct = 0;
    write_gap_pct = 0;
    read_ready_pct = 100;
    hold_requests = 1'b0;
    hold_writes = 1'b0;
    write_beats_in = 0;
    write_beats_owed = 0;
    descriptors_accepted = 0;
    sectors_read = 0;
    completions_seen = 0;
    last_completion_cycle = -1;
    request_fire = 1'b0;
    write_fire = 1'b0;
    read_fire = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Cluster drivers
  // ----------------------------------------------------------------------

  // Power-up: the resets fall before the first clock edge, so their
  // synchronizers clear from any start state
  initial begin
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(RESET_NS);
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    jtag_trst_n = 1'b0;
  end

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_id = 8'h0;
    req_base = 12'h0;
    req_stride = 12'h0;
    req_rows = 8'h0;
    req_cols = 8'h0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_last = 1'b0;
    rd_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  function automatic void drive_cluster(bit allow_gaps);
    descriptor_t d;

    // Request channel
    if (req_valid && request_fire) begin
      void'(request_queue.pop_front());
      void'(request_first_beat.pop_front());
      req_valid = 1'b0;
    end
    if (!req_valid && rst_core_n && !hold_requests && request_queue.size() > 0
        && !(allow_gaps && chance(request_gap_pct))) begin
      d = request_queue[0];
      req_valid = 1'b1;
      req_write = d.write;
      req_id = d.id;
      req_base = d.base;
      req_stride = d.stride;
      req_rows = d.rows;
      req_cols = d.cols;
    end else if (!req_valid && allow_gaps && request_gap_pct > 0) begin
      {req_write, req_id, req_base, req_stride, req_rows, req_cols} = {random_word(), random_word()};
    end

    // Write beat channel
    if (wr_valid && write_fire) begin
      void'(beat_queue.pop_front());
      void'(beat_last_queue.pop_front());
      void'(beat_mask_queue.pop_front());
      wr_valid = 1'b0;
    end
    if (!wr_valid && rst_core_n && !hold_writes && beat_queue.size() > 0 && !(allow_gaps && chance(write_gap_pct))) begin
      wr_valid = 1'b1;
      wr_data = write_store[beat_queue[0]];
      wr_last = beat_last_queue[0];
    end else if (!wr_valid && allow_gaps && write_gap_pct > 0) begin
      wr_data = random_beat();
      wr_last = random_word() & 1;
    end

    // Read data channel
    rd_ready = chance(read_ready_pct);
  endfunction

  always @(posedge clk) begin
    #(DRIVE_NS);
    expand_staged();
    drive_cluster(1'b1);
  end

  // ----------------------------------------------------------------------
  // Throughput and latency measurement
  // ----------------------------------------------------------------------

  // A throughput figure counts every sector moved on wr_ and rd_ from the
  // first to the last such cycle of the measured stream.
  bit     measuring;
  longint measure_first;
  longint measure_last;
  longint measure_sectors;
  longint solo_read_cycle;
  bit     solo_read_pending;
  bit     solo_ready_high;
  bit     latency_reported;
  int     first_latency;
  int     solo_latency;
  int     quiet_samples;
  longint last_not_busy_cycle;
  longint last_not_quiet_cycle;

  initial begin
    measuring = 1'b0;
    measure_first = -1;
    measure_last = -1;
    measure_sectors = 0;
    solo_read_cycle = 0;
    solo_read_pending = 1'b0;
    solo_ready_high = 1'b0;
    latency_reported = 1'b0;
    first_latency = -1;
    solo_latency = -1;
    quiet_samples = 0;
    last_not_busy_cycle = 0;
    last_not_quiet_cycle = 0;
  end

  function automatic void count_moved(logic [3:0] mask);
    if (!measuring) return;
    if (measure_first < 0) measure_first = cycle;
    measure_last = cycle;
    measure_sectors = measure_sectors + $countones(mask);
  endfunction

  // ----------------------------------------------------------------------
  // Directed vectors
  // ----------------------------------------------------------------------

  logic [63:0]  vector_ops [0:1023];
  logic [511:0] vector_wdata [0:4095];
  logic [531:0] vector_rdata [0:4095];
  bit           vector_checking;
  int           vector_read_index;

  initial begin
    vector_checking = 1'b0;
    vector_read_index = 0;
  end

  function automatic void check_vector_beat();
    logic [531:0] word;
    word = vector_rdata[vector_read_index];
    vector_read_index = vector_read_index + 1;
    if (rd_id !== word[531:524] || rd_mask !== word[519:516] || rd_last !== word[512]) begin
      fail($sformatf("vector beat %0d: id/mask/last seen %02h/%h/%b, model %02h/%h/%b", vector_read_index - 1,
                     rd_id, rd_mask, rd_last, word[531:524], word[519:516], word[512]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (word[520 + lane] && rd_data[128*lane +: 128] !== word[128*lane +: 128]) begin
        fail($sformatf("vector beat %0d lane %0d: seen %h, model %h", vector_read_index - 1, lane,
                       rd_data[128*lane +: 128], word[128*lane +: 128]));
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Core-side monitor and scoreboard
  // ----------------------------------------------------------------------

  logic         held_valid;
  logic [511:0] held_data;
  logic [3:0]   held_mask;
  logic         held_last;
  logic [7:0]   held_id;
  bit           mbist_window;
  bit           mbist_blocks_requests;

  initial begin
    held_valid = 1'b0;
    held_data = '0;
    held_mask = 4'h0;
    held_last = 1'b0;
    held_id = 8'h0;
    mbist_window = 1'b0;
    mbist_blocks_requests = 1'b0;
  end

  // A first beat with at most two sectors a slice, each on its own sub-bank, meets no contention
  function automatic bit first_beat_uncontended(descriptor_t d);
    logic [11:0] place [0:3];
    int          count;
    logic [11:0] sector;
    count = (sector_count(d) < 4) ? sector_count(d) : 4;
    for (int lane = 0; lane < count; lane++) begin
      sector = sector_address(d, lane);
      place[lane] = location_index(sector, block_mode[sector[11:8]]);
    end
    for (int a = 0; a < count; a++) begin
      int same_slice;
      same_slice = 0;
      for (int b = 0; b < count; b++) begin
        if (place[a][11:10] == place[b][11:10]) same_slice = same_slice + 1;
        if (a != b && place[a][11:8] == place[b][11:8]) return 1'b0;
      end
      if (same_slice > 2) return 1'b0;
    end
    return !ambiguous_window;
  endfunction

  function automatic void accept_request();
    descriptor_t d;
    read_beat_t  beat;
    int          first_beat;
    int          beats;
    logic [11:0] sector;
    logic [511:0] data;
    bit          idle_before;

    d = request_queue[0];
    first_beat = request_first_beat[0];
    beats = beat_count(d);
    descriptors_accepted = descriptors_accepted + 1;
    idle_before = (quiet_samples >= 64);
    if (d.write) begin
      write_sequence = write_sequence + 1;
      for (int k = 0; k < sector_count(d); k++) begin
        sector = sector_address(d, k);
        data = write_store[(first_beat + k / 4) % WSTORE];
        memory_write_sector(sector, data[128*(k%4) +: 128], write_sequence);
      end
      write_beats_owed = write_beats_owed + beats;
      expected_completion.push_back(d.id);
      completion_beats_needed.push_back(write_beats_owed);
    end else begin
      read_accept_edge = edge_number;
      if (capture_reads) captured_accept.push_back(edge_number);
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        beat.mask = beat_mask(d, b);
        beat.last = (b == beats - 1);
        beat.id = d.id;
        beat.sequence_number = 32'(descriptors_accepted);
        for (int lane = 0; lane < 4; lane++) begin
          if (beat.mask[lane]) expect_sector(beat, lane, sector_address(d, 4 * b + lane));
        end
        expected_beats.push_back(beat);
      end
      if (idle_before && !solo_read_pending && first_beat_uncontended(d)) begin
        solo_read_pending = 1'b1;
        solo_read_cycle = cycle;
        solo_ready_high = (read_ready_pct == 100);
      end
    end
  endfunction

  // Read beats and their edges, kept for tests that look at them after the stream
  bit           capture_reads;
  logic [511:0] captured_data [$];
  longint       captured_edge [$];
  longint       captured_accept [$];
  longint       read_accept_edge;
  initial begin
    capture_reads = 1'b0;
    read_accept_edge = -1;
  end

  function automatic void check_read_beat();
    read_beat_t beat;
    bit         match;
    logic [127:0] lane_data;

    if (expected_beats.size() == 0) begin
      fail($sformatf("rd_valid with no read outstanding (id %02h mask %h)", rd_id, rd_mask));
      return;
    end
    beat = expected_beats[0];
    if (rd_id !== beat.id) fail($sformatf("rd_id %02h, expected %02h", rd_id, beat.id));
    if (rd_mask !== beat.mask) fail($sformatf("rd_mask %h, expected %h (id %02h)", rd_mask, beat.mask, beat.id));
    if (rd_last !== beat.last) fail($sformatf("rd_last %b, expected %b (id %02h)", rd_last, beat.last, beat.id));
    for (int lane = 0; lane < 4; lane++) begin
      lane_data = rd_data[128*lane +: 128];
      if (!beat.mask[lane]) begin
        if (lane_data !== 128'h0) fail($sformatf("unused rd_data lane %0d not zero: %h", lane, lane_data));
      end else if (beat.count[lane] != 0 && !unchecked_lanes[lane]) begin
        match = 1'b0;
        for (int i = 0; i < int'(beat.count[lane]); i++) begin
          if (lane_data === beat.candidate[lane][i]) match = 1'b1;
        end
        if (!match) begin
          fail($sformatf("rd_data lane %0d of id %02h: seen %h, expected %h%s", lane, beat.id, lane_data,
                         beat.candidate[lane][0], beat.count[lane] > 1 ? " or another candidate" : ""));
        end
      end
    end
  endfunction

  always @(posedge sample) begin
    bit   core_low;
    bit   ports_off;
    bit   valids_off;
    bit   data_off;
    bit   core_first_low;
    bit   busy;
    bit   quiet;
    logic [7:0] completion_id;

    cycle = cycle + 1;
    clk_rise_ps = now_ps();
    if (cycle == start_rise_cycle + 6) memory_forget_for_test();
    request_fire = 1'b0;
    write_fire = 1'b0;
    read_fire = 1'b0;

    // Core reset window
    core_low = (rst_core_n !== 1'b1);
    if (core_low) begin
      core_low_samples = core_low_samples + 1;
      if (core_low_samples >= 2) core_checks = 1'b1;
    end else if (core_low_samples > 0) begin
      core_low_samples = 0;
      core_release_cycle = cycle;
    end
    ports_off = core_low || (cycle <= core_release_cycle + 1);
    core_first_low = core_low && core_low_samples == 1;
    valids_off = (core_low && core_low_samples >= 2) || (cycle <= core_release_cycle + 1);
    data_off = (core_low && core_low_samples >= 3) || (cycle <= core_release_cycle + 1);

    if (core_checks) begin

      // Known values on the control outputs
      if ($isunknown(req_ready)) fail("req_ready unknown");
      if ($isunknown(wr_ready)) fail("wr_ready unknown");
      if ($isunknown(rd_valid)) fail("rd_valid unknown");
      if ($isunknown(wrc_valid)) fail("wrc_valid unknown");
      if (rd_valid === 1'b1 && $isunknown({rd_mask, rd_last, rd_id})) fail("rd_mask, rd_last or rd_id unknown");
      if (wrc_valid === 1'b1 && $isunknown(wrc_id)) fail("wrc_id unknown");

      // Nothing accepted or offered while the core domain is in reset. A transfer at the first
      // clk edge after the fall may or may not complete, so the readies count from the second.
      if (ports_off && !core_first_low && req_ready !== 1'b0) fail("req_ready high while the core domain is in reset");
      if (core_low && rd_valid !== 1'b0) fail("rd_valid high while rst_core_n is low");
      if (core_low && wrc_valid !== 1'b0) fail("wrc_valid high while rst_core_n is low");
      if (data_off && {rd_data, rd_mask, rd_last, rd_id, wrc_id} !== '0)
        fail("rd_data, rd_mask, rd_last, rd_id or wrc_id not at its reset value 0 in reset");

      // Latest first transfer after the core domain leaves reset
      if (cycle == core_release_cycle + 7 && !mbist_window) begin
        if (req_valid && req_ready !== 1'b1) fail("request not accepted at the eighth clk edge after rst_core_n rose");
        if (wr_valid && wr_ready !== 1'b1) fail("write beat not accepted at the eighth clk edge after rst_core_n rose");
      end
      if (ports_off && !core_first_low && wr_ready !== 1'b0) fail("wr_ready high while the core domain is in reset");
      if (valids_off && rd_valid !== 1'b0) fail("rd_valid high while the core domain is in reset");
      if (valids_off && wrc_valid !== 1'b0) fail("wrc_valid high while the core domain is in reset");

      if (mbist_blocks_requests && req_ready !== 1'b0) fail("req_ready high while MBIST is pending or running");
      if (cycle >= start_rise_cycle + 6 && cycle <= start_rise_cycle + 2500 && req_ready !== 1'b0)
        fail("req_ready high from the sixth clk edge after the MBIST start bit rose");
    end

    if (core_checks && !core_low && !ports_off) begin

      // Read beats, held stable until taken
      if (held_valid) begin
        if (rd_valid !== 1'b1) fail("rd_valid dropped before rd_ready");
        else if (rd_data !== held_data || rd_mask !== held_mask || rd_last !== held_last || rd_id !== held_id)
          fail("rd_ beat changed while waiting for rd_ready");
      end
      held_valid = 1'b0;
      if (rd_valid === 1'b1) begin
        check_read_beat();
        if (solo_read_pending) begin
          solo_read_pending = 1'b0;
          solo_latency = int'(cycle - solo_read_cycle);
          if (solo_latency > 13) fail($sformatf("read latency %0d cycles on an idle block, limit 13", solo_latency));
          if (solo_ready_high && solo_latency != SPEC_READ_LATENCY && !latency_reported) begin
            fail($sformatf("read latency %0d cycles on an idle block with rd_ready high, specified %0d", solo_latency,
                           SPEC_READ_LATENCY));
            latency_reported = 1'b1;
          end
          if (solo_ready_high && first_latency >= 0 && solo_latency != first_latency)
            fail($sformatf("read latency %0d cycles on an idle block, earlier %0d", solo_latency, first_latency));
          if (solo_ready_high && first_latency < 0) first_latency = solo_latency;
        end
        if (rd_ready === 1'b1) begin
          read_fire = 1'b1;
          if (expected_beats.size() > 0) void'(expected_beats.pop_front());
          sectors_read = sectors_read + $countones(rd_mask);
          count_moved(rd_mask);
          if (vector_checking) check_vector_beat();
          if (capture_reads) begin
            captured_data.push_back(rd_data);
            captured_edge.push_back(edge_number);
          end
          progress_cycle = cycle;
        end else begin
          held_valid = 1'b1;
          held_data = rd_data;
          held_mask = rd_mask;
          held_last = rd_last;
          held_id = rd_id;
        end
      end

      // Write completions, in acceptance order, after their beats
      if (wrc_valid === 1'b1) begin
        completions_seen = completions_seen + 1;
        last_completion_cycle = cycle;
        progress_cycle = cycle;
        if (expected_completion.size() == 0) begin
          fail($sformatf("wrc_valid with no write outstanding (id %02h)", wrc_id));
        end else begin
          completion_id = expected_completion.pop_front();
          if (wrc_id !== completion_id) fail($sformatf("wrc_id %02h, expected %02h", wrc_id, completion_id));
          if (write_beats_in < completion_beats_needed[0])
            fail($sformatf("wrc for id %02h before all of its beats were accepted", completion_id));
          void'(completion_beats_needed.pop_front());
        end
      end

      // Write beats
      if (wr_valid && wr_ready === 1'b1 && beat_queue.size() > 0) begin
        write_fire = 1'b1;
        write_beats_in = write_beats_in + 1;
        count_moved(beat_mask_queue[0]);
        progress_cycle = cycle;
      end

      // Requests
      if (req_valid && req_ready === 1'b1 && request_queue.size() > 0) begin
        request_fire = 1'b1;
        accept_request();
        progress_cycle = cycle;
      end

      if (write_beats_in > write_beats_owed + 2)
        fail($sformatf("%0d write beats accepted ahead of their descriptor, at most 2",
                       write_beats_in - write_beats_owed));
    end else begin
      held_valid = 1'b0;
    end

    // Quiet and busy tracking for STATUS.idle
    busy = expected_beats.size() > 0 || expected_completion.size() > 0 || write_beats_in > write_beats_owed;
    quiet = !busy && request_queue.size() == 0 && beat_queue.size() == 0 && !req_valid && !wr_valid && !core_low
            && !ports_off;
    if (!busy) last_not_busy_cycle = cycle;
    if (!quiet) last_not_quiet_cycle = cycle;
    quiet_samples = quiet ? quiet_samples + 1 : 0;
    if (quiet_samples >= 64) retired_sequence = write_sequence;
    if (core_checks && quiet_samples >= 16 && !mbist_window && req_ready !== 1'b1)
      fail("req_ready low on an idle block");
  end

  // Core outputs change only at a clk rising edge, or when rst_core_n is asserted
  always @(req_ready or wr_ready or rd_valid or rd_data or rd_mask or rd_last or rd_id or wrc_valid or wrc_id) begin
    longint t;
    t = now_ps();
    if (core_checks && ((t - start_ps) % period_ps) > settle_ps && !settling_after(t, core_assert_ps))
      fail($sformatf("cluster output changed %0d ps after a clk rising edge", (t - start_ps) % period_ps));
  end

  // Payloads hold while their valid is low, also after a reset (at 0)
  logic [7:0]   previous_wrc_id;
  logic [524:0] previous_read;
  initial begin
    previous_wrc_id = 8'h0;
    previous_read = '0;
  end

  always @(posedge sample) begin
    if (core_checks && rst_core_n === 1'b1) begin
      if (wrc_valid === 1'b0 && wrc_id !== previous_wrc_id) fail("wrc_id changed without wrc_valid");
      if (rd_valid === 1'b0 && {rd_data, rd_mask, rd_last, rd_id} !== previous_read)
        fail("rd_data, rd_mask, rd_last or rd_id changed without rd_valid");
    end
    previous_wrc_id = wrc_id;
    previous_read = {rd_data, rd_mask, rd_last, rd_id};
  end

  // ----------------------------------------------------------------------
  // Reset tasks
  // ----------------------------------------------------------------------

  function automatic void flush_core_side();
    staged_descriptors.delete();
    staged_sources.delete();
    staged_bad_last.delete();
    request_queue.delete();
    request_first_beat.delete();
    beat_queue.delete();
    beat_last_queue.delete();
    beat_mask_queue.delete();
    expected_beats.delete();
    expected_completion.delete();
    completion_beats_needed.delete();
    write_beats_in = 0;
    write_beats_owed = 0;
    req_valid = 1'b0;
    wr_valid = 1'b0;
    solo_read_pending = 1'b0;
    memory_forget_unretired();
    model_wr_last_error = 1'b0;
  endfunction

  function automatic void table_to_defaults();
    model_regions = '0;
    model_default_mode = 1'b0;
    if (ambiguous_window) ambiguous_new_mode = 16'h0;
    else block_mode = 16'h0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reset_slot();
    @(posedge clk);
    #(RESET_NS);
  endtask

  // Core reset of a given length in core cycles, asserted RESET_NS after an edge
  task automatic core_reset_pulse(int length, bit first_access = 1'b0);
    wait_reset_slot();
    rst_core_n = 1'b0;
    start_rise_cycle = -100000;
    flush_core_side();
    table_to_defaults();
    if (first_access) begin
      send(1'b1, 12'h5C0, 12'h0, 8'h0, 8'h7);
      send(1'b0, 12'h5C0, 12'h0, 8'h0, 8'h7);
    end
    repeat (length) @(posedge clk);
    #(RESET_NS);
    rst_core_n = 1'b1;
    if (first_access) drive_cluster(1'b0);
  endtask

  task automatic axil_reset_pulse(int length);
    wait_reset_slot();
    rst_axil_n = 1'b0;
    table_to_defaults();
    repeat (length) @(posedge clk);
    #(RESET_NS);
    rst_axil_n = 1'b1;
  endtask

  task automatic trst_pulse(real length_ns);
    #(0.7);
    jtag_trst_n = 1'b0;
    tap_abort = 1'b1;
    tap_reset_model();
    #(length_ns);
    jtag_trst_n = 1'b1;
  endtask

  function automatic void tap_reset_model();
    model_mbist_done = 1'b0;
    model_mbist_fail = 24'h0;
  endfunction

  // Wait until the core edge count has the wanted parity relative to the fabric clock
  task automatic wait_parity(int parity);
    @(posedge clk);
    while ((edge_number % 2) != parity) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // AXI4-Lite master on the fabric clock
  // ----------------------------------------------------------------------

  longint axil_aw_count;
  longint axil_w_count;
  longint axil_b_count;
  longint axil_ar_count;
  longint axil_r_count;
  longint axil_read_start_cycle;
  logic   axil_held_bvalid;
  logic [1:0] axil_held_bresp;
  logic   axil_held_rvalid;
  logic [31:0] axil_held_rdata;
  logic [1:0]  axil_held_rresp;

  initial begin
    axil_awvalid = 1'b0;
    axil_awaddr = 12'h0;
    axil_wvalid = 1'b0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'h0;
    axil_rready = 1'b0;
    axil_aw_count = 0;
    axil_w_count = 0;
    axil_b_count = 0;
    axil_ar_count = 0;
    axil_r_count = 0;
    axil_read_start_cycle = 0;
    axil_held_bvalid = 1'b0;
    axil_held_bresp = 2'b0;
    axil_held_rvalid = 1'b0;
    axil_held_rdata = 32'h0;
    axil_held_rresp = 2'b0;
  end

  task automatic fabric_drive_slot();
    @(posedge fabric_clk);
    #(AXI_DRIVE_NS);
  endtask

  function automatic bit axil_resets_low();
    return rst_axil_n !== 1'b1 || rst_core_n !== 1'b1;
  endfunction

  // AXI monitor at each fabric edge
  // A response owed for more than AXIL_RESPONSE_LIMIT fabric cycles with its valid low counts as lost.
  localparam int AXIL_RESPONSE_LIMIT = 16;

  bit     axil_settling;
  bit     axil_payload_off;
  longint fabric_count;
  longint axil_release_sample;
  int     axil_write_waiting;
  int     axil_read_waiting;
  initial begin
    axil_settling = 1'b1;
    fabric_count = 0;
    axil_release_sample = -100;
    axil_write_waiting = 0;
    axil_read_waiting = 0;
  end

  always @(posedge fabric_sample) begin
    fabric_count = fabric_count + 1;
    for (int i = 3; i > 0; i--) begin
      axil_port_history[i] = axil_port_history[i-1];
      core_port_history[i] = core_port_history[i-1];
    end
    axil_port_history[0] = rst_axil_n;
    core_port_history[0] = rst_core_n;
    if (axil_port_history[0] === 1'b1 && core_port_history[0] === 1'b1
        && (axil_port_history[1] !== 1'b1 || core_port_history[1] !== 1'b1))
      axil_release_sample = fabric_count;

    // The AXI domain holds its handshake outputs low from the fall of rst_axil_n to the third aclk edge
    // after its rise, and from the second fabric sample after rst_core_n falls. The payloads reach 0
    // with the domain's registers, from the third aclk edge after the fall.
    axil_ports_off = 1'b0;
    for (int i = 0; i < 4; i++) if (axil_port_history[i] !== 1'b1) axil_ports_off = 1'b1;
    if (core_port_history[1] !== 1'b1) axil_ports_off = 1'b1;
    axil_payload_off = (axil_port_history[3] !== 1'b1) || (core_port_history[1] !== 1'b1);
    if (axil_ports_off && !axil_checks && core_checks) axil_checks = 1'b1;

    if (axil_checks) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail("AXI4-Lite ready or valid output unknown");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) fail("axil_bresp unknown");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rdata, axil_rresp})) fail("axil_rdata or axil_rresp unknown");
      if (axil_ports_off) begin
        if (axil_awready !== 1'b0) fail("axil_awready high while the AXI domain is in reset");
        if (axil_wready !== 1'b0) fail("axil_wready high while the AXI domain is in reset");
        if (axil_arready !== 1'b0) fail("axil_arready high while the AXI domain is in reset");
        if (axil_bvalid !== 1'b0) fail("axil_bvalid high while the AXI domain is in reset");
        if (axil_rvalid !== 1'b0) fail("axil_rvalid high while the AXI domain is in reset");
      end
      if (axil_payload_off && (axil_bresp !== 2'b00 || axil_rresp !== 2'b00 || axil_rdata !== 32'h0))
        fail("axil_bresp, axil_rresp or axil_rdata not at its reset value 0 in reset");

      // Latest first transfer after the AXI domain leaves reset
      if (fabric_count == axil_release_sample + 5 && !axil_transfer_owed()) begin
        if (axil_awvalid && axil_awready !== 1'b1) fail("write address not accepted at the sixth aclk edge after reset");
        if (axil_arvalid && axil_arready !== 1'b1) fail("read address not accepted at the sixth aclk edge after reset");
      end
    end

    // Both sides drop the transfers outstanding at a reset's fall. Transfers are counted from the
    // next fabric edge on, in reset too, so one accepted there must still get its response.
    if (axil_reset_event) axil_settling = 1'b1;
    if (axil_ports_off) axil_settling = 1'b0;
    if (axil_reset_event || axil_settling) begin
      axil_aw_count = 0;
      axil_w_count = 0;
      axil_b_count = 0;
      axil_ar_count = 0;
      axil_r_count = 0;
      axil_held_bvalid = 1'b0;
      axil_held_rvalid = 1'b0;
      axil_write_waiting = 0;
      axil_read_waiting = 0;
    end
    if (axil_checks && !axil_settling) begin
      if (axil_held_bvalid && !axil_ports_off) begin
        if (axil_bvalid !== 1'b1) fail("axil_bvalid dropped before axil_bready");
        else if (axil_bresp !== axil_held_bresp) fail("axil_bresp changed before axil_bready");
      end
      if (axil_held_rvalid && !axil_ports_off) begin
        if (axil_rvalid !== 1'b1) fail("axil_rvalid dropped before axil_rready");
        else if (axil_rdata !== axil_held_rdata || axil_rresp !== axil_held_rresp)
          fail("axil_rdata or axil_rresp changed before axil_rready");
      end

      // One write and one read at a time. A ready that rises with a response owed means that the
      // response was dropped, and the transfer is then forgotten.
      if ((axil_aw_count > axil_b_count && axil_awready !== 1'b0) || (axil_w_count > axil_b_count && axil_wready !== 1'b0)) begin
        fail("axil_awready or axil_wready high while the response of an accepted write is owed");
        axil_aw_count = axil_b_count;
        axil_w_count = axil_b_count;
      end
      if (axil_ar_count > axil_r_count && axil_arready !== 1'b0) begin
        fail("axil_arready high while the data of an accepted read is owed");
        axil_ar_count = axil_r_count;
      end

      if (axil_awvalid && axil_awready === 1'b1) axil_aw_count = axil_aw_count + 1;
      if (axil_wvalid && axil_wready === 1'b1) axil_w_count = axil_w_count + 1;
      if (axil_arvalid && axil_arready === 1'b1) axil_ar_count = axil_ar_count + 1;
      if (axil_bvalid === 1'b1) begin
        if (axil_aw_count <= axil_b_count || axil_w_count <= axil_b_count)
          fail("axil_bvalid before both the address and the data of a write were taken");
        else if (axil_bready) axil_b_count = axil_b_count + 1;
      end
      if (axil_rvalid === 1'b1) begin
        if (axil_ar_count <= axil_r_count) fail("axil_rvalid before the read address was taken");
        else if (axil_rready) axil_r_count = axil_r_count + 1;
      end
      axil_held_bvalid = axil_bvalid === 1'b1 && !axil_bready;
      axil_held_bresp = axil_bresp;
      axil_held_rvalid = axil_rvalid === 1'b1 && !axil_rready;
      axil_held_rdata = axil_rdata;
      axil_held_rresp = axil_rresp;

      // Every accepted transfer gets its response
      if (axil_aw_count > axil_b_count && axil_w_count > axil_b_count && axil_bvalid !== 1'b1)
        axil_write_waiting = axil_write_waiting + 1;
      else axil_write_waiting = 0;
      if (axil_ar_count > axil_r_count && axil_rvalid !== 1'b1) axil_read_waiting = axil_read_waiting + 1;
      else axil_read_waiting = 0;
      if (axil_write_waiting > AXIL_RESPONSE_LIMIT) begin
        fail($sformatf("AXI4-Lite write accepted with no response after %0d fabric cycles", AXIL_RESPONSE_LIMIT));
        axil_aw_count = axil_b_count;
        axil_w_count = axil_b_count;
        axil_write_waiting = 0;
      end
      if (axil_read_waiting > AXIL_RESPONSE_LIMIT) begin
        fail($sformatf("AXI4-Lite read accepted with no data after %0d fabric cycles", AXIL_RESPONSE_LIMIT));
        axil_ar_count = axil_r_count;
        axil_read_waiting = 0;
      end
    end
    axil_reset_event = 1'b0;
  end

  // The handshake outputs fall with rst_axil_n
  always @(negedge rst_axil_n) begin
    #(0.001);
    if (axil_checks && {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
      fail($sformatf("AXI4-Lite handshake outputs %b (awready, wready, arready, bvalid, rvalid) after rst_axil_n fell",
                     {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}));
  end

  function automatic bit axil_transfer_owed();
    return axil_aw_count > axil_b_count || axil_ar_count > axil_r_count;
  endfunction

  // Every change of an AXI4-Lite output comes at a fabric rising edge, or at a reset's assertion
  always @(axil_awready or axil_wready or axil_bvalid or axil_bresp or axil_arready or axil_rvalid or axil_rdata
           or axil_rresp) begin
    longint t;
    t = now_ps();
    if (axil_checks && ((t - start_ps) % (2 * period_ps)) > settle_ps && !settling_after(t, core_assert_ps)
        && !settling_after(t, axil_assert_ps))
      fail($sformatf("AXI4-Lite output changed %0d ps after a fabric rising edge", (t - start_ps) % (2 * period_ps)));
  end

  task automatic axil_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int order, output logic [1:0] response, output bit aborted);
    int  aw_delay;
    int  w_delay;
    int  b_delay;
    int  b_seen;
    int  timeout;
    bit  aw_done;
    bit  w_done;
    bit  b_done;

    aw_delay = (order == 2) ? 1 + random_below(3) : 0;
    w_delay = (order == 1) ? 1 + random_below(3) : 0;
    b_delay = random_below(4);
    b_seen = 0;
    timeout = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    fabric_drive_slot();
    while (!b_done && !aborted) begin
      axil_awvalid = !aw_done && aw_delay == 0 && !axil_resets_low();
      axil_awaddr = axil_awvalid ? address : 12'(random_word());
      axil_wvalid = !w_done && w_delay == 0 && !axil_resets_low();
      axil_wdata = axil_wvalid ? data : random_word();
      axil_wstrb = axil_wvalid ? strobe : 4'(random_word());
      axil_bready = b_seen >= b_delay;
      @(posedge fabric_sample);
      if (axil_resets_low()) begin
        aborted = 1'b1;
      end else begin
        if (axil_awvalid && axil_awready === 1'b1) aw_done = 1'b1;
        if (axil_wvalid && axil_wready === 1'b1) w_done = 1'b1;
        if (axil_bvalid === 1'b1) begin
          if (axil_bready) begin
            b_done = 1'b1;
            response = axil_bresp;
          end
          b_seen = b_seen + 1;
        end
        if (aw_delay > 0) aw_delay = aw_delay - 1;
        if (w_delay > 0) w_delay = w_delay - 1;
        timeout = timeout + 1;
        if (timeout > 400) begin
          fail($sformatf("AXI4-Lite write to %03h never completed", address));
          aborted = 1'b1;
        end
      end
      fabric_drive_slot();
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic axil_read_body(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                output bit aborted);
    int  r_delay;
    int  r_seen;
    int  timeout;
    bit  ar_done;
    bit  r_done;

    r_delay = random_below(4);
    r_seen = 0;
    timeout = 0;
    ar_done = 1'b0;
    r_done = 1'b0;
    aborted = 1'b0;
    data = 32'hx;
    response = 2'bxx;
    fabric_drive_slot();
    axil_read_start_cycle = cycle;
    while (!r_done && !aborted) begin
      axil_arvalid = !ar_done && !axil_resets_low();
      axil_araddr = axil_arvalid ? address : 12'(random_word());
      axil_rready = r_seen >= r_delay;
      @(posedge fabric_sample);
      if (axil_resets_low()) begin
        aborted = 1'b1;
      end else begin
        if (axil_arvalid && axil_arready === 1'b1) ar_done = 1'b1;
        if (axil_rvalid === 1'b1) begin
          if (axil_rready) begin
            r_done = 1'b1;
            data = axil_rdata;
            response = axil_rresp;
          end
          r_seen = r_seen + 1;
        end
        timeout = timeout + 1;
        if (timeout > 400) begin
          fail($sformatf("AXI4-Lite read of %03h never completed", address));
          aborted = 1'b1;
        end
      end
      fabric_drive_slot();
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    progress_cycle = cycle;
  endtask

  // Requests to the master, one serving process for writes and one for reads
  int          axil_write_requests;
  int          axil_write_served;
  logic [11:0] axil_write_address;
  logic [31:0] axil_write_data;
  logic [3:0]  axil_write_strobe;
  int          axil_write_order;
  logic [1:0]  axil_write_response;
  bit          axil_write_aborted;
  int          axil_read_requests;
  int          axil_read_served;
  logic [11:0] axil_read_address;
  logic [31:0] axil_read_data;
  logic [1:0]  axil_read_response;
  bit          axil_read_aborted;

  initial begin
    axil_write_requests = 0;
    axil_write_served = 0;
    axil_read_requests = 0;
    axil_read_served = 0;
    fork
      forever begin
        wait (axil_write_requests != axil_write_served);
        axil_write_body(axil_write_address, axil_write_data, axil_write_strobe, axil_write_order, axil_write_response,
                        axil_write_aborted);
        axil_write_served = axil_write_served + 1;
      end
      forever begin
        wait (axil_read_requests != axil_read_served);
        axil_read_body(axil_read_address, axil_read_data, axil_read_response, axil_read_aborted);
        axil_read_served = axil_read_served + 1;
      end
    join
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output logic [1:0] response, output bit aborted);
    axil_write_address = address;
    axil_write_data = data;
    axil_write_strobe = strobe;
    axil_write_order = order;
    axil_write_requests = axil_write_requests + 1;
    wait (axil_write_served == axil_write_requests);
    response = axil_write_response;
    aborted = axil_write_aborted;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
    axil_read_address = address;
    axil_read_requests = axil_read_requests + 1;
    wait (axil_read_served == axil_read_requests);
    data = axil_read_data;
    response = axil_read_response;
    aborted = axil_read_aborted;
  endtask

  // ----------------------------------------------------------------------
  // Register helpers
  // ----------------------------------------------------------------------

  task automatic reg_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected);
    logic [1:0] response;
    bit         aborted;
    axil_write(address, data, strobe, random_below(3), response, aborted);
    if (aborted) fail($sformatf("AXI4-Lite write to %03h aborted", address));
    else if (response !== expected) fail($sformatf("bresp %b for a write to %03h, expected %b", response, address, expected));
    model_register_write(address, data, strobe);
  endtask

  task automatic reg_check_body(input logic [11:0] address, input logic [31:0] expected,
                                input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    axil_read(address, data, response, aborted);
    if (aborted) fail($sformatf("AXI4-Lite read of %03h aborted", address));
    else begin
      if (response !== expected_response)
        fail($sformatf("rresp %b for a read of %03h, expected %b", response, address, expected_response));
      if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  function automatic void model_register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    address[1:0] = 2'b00;
    if (address == REG_CTRL) begin
      if (strobe[0]) model_default_mode = data[0];
    end else if (address >= REG_REGION && address < REG_REGION + 12'h020 && address[1:0] == 2'b00) begin
      merged = model_regions[(address - REG_REGION) >> 2];
      for (int b = 0; b < 4; b++) if (strobe[b]) merged[8*b +: 8] = data[8*b +: 8];
      model_regions[(address - REG_REGION) >> 2] = merged & REGION_BITS;
    end
    if (ambiguous_window) ambiguous_new_mode = compile_block_mode(model_regions, model_default_mode);
    else block_mode = compile_block_mode(model_regions, model_default_mode);
  endfunction

  function automatic logic [31:0] model_register(logic [11:0] address);
    address[1:0] = 2'b00;
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_CTRL) return {31'h0, model_default_mode};
    if (address == REG_BLOCK_MODE) return {16'h0, compile_block_mode(model_regions, model_default_mode)};
    if (address == REG_MBIST_FAIL) return {8'h0, model_mbist_fail};
    if (address >= REG_REGION && address < REG_REGION + 12'h020) return model_regions[(address - REG_REGION) >> 2];
    return 32'h0;
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    address[1:0] = 2'b00;
    if (address <= REG_MBIST_FAIL) return 1'b1;
    return address >= REG_REGION && address < REG_REGION + 12'h020;
  endfunction

  // STATUS with idle judged only where the bench knows it
  task automatic status_check_body(input bit mbist_busy_expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    longint      start;
    logic [31:0] expected;
    axil_read(REG_STATUS, data, response, aborted);
    start = axil_read_start_cycle;
    if (aborted) return;
    if (response !== RESP_OKAY) fail($sformatf("rresp %b for STATUS", response));
    expected = {27'h0, model_mbist_done, mbist_busy_expected, model_wr_last_error,
                alias_flag(compile_block_mode(model_regions, model_default_mode)), 1'b0};
    if ((data & 32'hFFFF_FFFE) !== expected)
      fail($sformatf("STATUS reads %08h, expected %08h apart from idle", data, expected));
    if (!mbist_window && last_not_quiet_cycle < start - 64 && data[0] !== 1'b1)
      fail("STATUS.idle is 0 on a block that has been quiet for 64 cycles");
    if (last_not_busy_cycle < start - 16 && data[0] !== 1'b0)
      fail("STATUS.idle is 1 while a request is outstanding");
  endtask

  // Register operations from the tests: 1 write, 2 check, 3 STATUS check
  int          register_requests;
  int          register_served;
  int          register_operation;
  logic [11:0] register_address;
  logic [31:0] register_data;
  logic [3:0]  register_strobe;
  logic [1:0]  register_response;
  bit          register_busy;

  initial begin
    register_requests = 0;
    register_served = 0;
    forever begin
      wait (register_requests != register_served);
      case (register_operation)
        1: reg_write_body(register_address, register_data, register_strobe, register_response);
        2: reg_check_body(register_address, register_data, register_response);
        default: status_check_body(register_busy);
      endcase
      register_served = register_served + 1;
    end
  end

  task automatic register_request(int operation);
    register_operation = operation;
    register_requests = register_requests + 1;
    wait (register_served == register_requests);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] expected = RESP_OKAY);
    register_address = address;
    register_data = data;
    register_strobe = strobe;
    register_response = expected;
    register_request(1);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [1:0] expected_response = RESP_OKAY);
    register_address = address;
    register_data = expected;
    register_response = expected_response;
    register_request(2);
  endtask

  task automatic status_check(input bit mbist_busy_expected);
    register_busy = mbist_busy_expected;
    register_request(3);
  endtask

  task automatic program_table(input logic [7:0][31:0] regions, input logic default_mode);
    reg_write(REG_CTRL, {31'h0, default_mode});
    for (int n = 0; n < 8; n++) reg_write(REG_REGION + 12'(4 * n), regions[n]);
    reg_check(REG_BLOCK_MODE, {16'h0, compile_block_mode(regions, default_mode)});
  endtask

  // ----------------------------------------------------------------------
  // JTAG master
  // ----------------------------------------------------------------------

  // TMS and TDI change 2 ns after the falling edge, TDO is read 1 ns before the rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #(2.0);
    jtag_tms = tap_abort ? 1'b1 : tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS - 3.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic tap_idle_body(int count);
    logic unused;
    repeat (count) tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_body();
    logic unused;
    tap_abort = 1'b0;
    repeat (6) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // After jtag_trst_n the TAP follows TMS from the third rising edge, so TMS stays 1 until then
  task automatic tap_enter_idle_body();
    logic unused;
    tap_abort = 1'b0;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    repeat (2) tap_cycle(1'b0, 1'b0, unused);
    if (tap_state != TAP_IDLE) fail("TAP not in Run-Test/Idle after leaving reset");
  endtask

  // From Run-Test/Idle through a shift of length bits and back to Run-Test/Idle
  task automatic tap_shift_body(input bit instruction, input int length, input logic [63:0] data_in,
                                input int pause_at, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    if (instruction) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i == pause_at, data_in[i], tdo);
      if (tap_checks && $isunknown(tdo)) fail($sformatf("jtag_tdo unknown in a shift, bit %0d", i));
      data_out[i] = tdo;

      // Through Exit1, Pause and Exit2 back to Shift
      if (i == pause_at && i != length - 1) begin
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b1, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
      end
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // Requests to the TAP master: 1 shift, 2 idle cycles, 3 reset by TMS, 4 leave reset
  int          tap_requests;
  int          tap_served;
  int          tap_operation;
  bit          tap_shift_instruction;
  int          tap_length;
  logic [63:0] tap_data_in;
  logic [63:0] tap_data_out;
  int          tap_pause_at;

  initial begin
    tap_requests = 0;
    tap_served = 0;
    forever begin
      wait (tap_requests != tap_served);
      case (tap_operation)
        1: tap_shift_body(tap_shift_instruction, tap_length, tap_data_in, tap_pause_at, tap_data_out);
        2: tap_idle_body(tap_length);
        3: tap_reset_body();
        default: tap_enter_idle_body();
      endcase
      tap_served = tap_served + 1;
      progress_cycle = cycle;
    end
  end

  task automatic tap_request(int operation);
    tap_operation = operation;
    tap_requests = tap_requests + 1;
    wait (tap_served == tap_requests);
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out, input int pause_at = -1);
    tap_shift_instruction = instruction;
    tap_length = length;
    tap_data_in = data_in;
    tap_pause_at = pause_at;
    tap_request(1);
    data_out = tap_data_out;
  endtask

  task automatic tap_idle(int count);
    tap_length = count;
    tap_request(2);
  endtask

  task automatic tap_reset_by_tms();
    tap_request(3);
  endtask

  task automatic tap_enter_idle();
    tap_request(4);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("IR captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  // Controller state as the TAP must see it

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (jtag_trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
      tap_edges_since_release = 0;
      tap_ir = IR_IDCODE;
      tap_start = 1'b0;
      start_rise_cycle = -100000;
    end else begin
      tap_edges_since_release = tap_edges_since_release + 1;
      if (tap_state == TAP_SHIFT_IR) tap_ir_shift = {jtag_tdi, tap_ir_shift[3:1]};
      if (tap_state == TAP_SHIFT_DR) tap_dr_bit = jtag_tdi;
      if (tap_edges_since_release <= 2) tap_state = TAP_RESET;
      else tap_state = tap_next(tap_state, jtag_tms);
      if (tap_state == TAP_RESET) begin
        tap_ir = IR_IDCODE;
        tap_start = 1'b0;
      end
      if ($test$plusargs("tap_trace")) $display("TAP %0.1f tms %b tdi %b state %0d tdo %b", $realtime, jtag_tms, jtag_tdi, tap_state, jtag_tdo);
    end
  end

  always @(posedge jtag_tck) begin
    if (tap_checks && jtag_trst_n === 1'b0 && jtag_tdo !== 1'b0) fail("jtag_tdo not 0 while jtag_trst_n is low");
  end

  // Update-IR and Update-DR act at the falling edge; a rise of the start bit starts a test
  always @(negedge jtag_tck) begin
    if (jtag_trst_n === 1'b1 && tap_state == TAP_UPDATE_IR) tap_ir = tap_ir_shift;
    if (jtag_trst_n === 1'b1 && tap_state == TAP_UPDATE_DR && tap_ir == IR_MBIST_CTRL) begin
      if (!tap_start && tap_dr_bit) begin
        start_rise_cycle = (clk_rise_ps + period_ps < now_ps() + tck_lead_ps) ? cycle + 1 : cycle;
        model_mbist_done = 1'b0;
        model_mbist_fail = 24'h0;
      end
      tap_start = tap_dr_bit;
    end
  end

  // TDO changes only at a falling edge of TCK in Shift-IR or Shift-DR, or at the assertion of jtag_trst_n
  always @(jtag_tdo) begin
    longint t;
    t = now_ps();
    if (tap_checks && !settling_after(t, trst_assert_ps)) begin
      if (((t - tck_start_ps) % 50000) < 25000 || ((t - tck_start_ps) % 50000) > 25000 + settle_ps)
        fail($sformatf("jtag_tdo changed %0d ps after a rising edge of TCK", (t - tck_start_ps) % 50000));
      else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR) begin
        if (tdo_outside_shift == 0) fail($sformatf("jtag_tdo changed outside Shift-IR and Shift-DR (state %0d)", tap_state));
        tdo_outside_shift = tdo_outside_shift + 1;
      end
    end
  end

  task automatic mbist_status(output logic done, output logic [23:0] fail_bits);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(25, 64'h0, captured);
    done = captured[0];
    fail_bits = captured[24:1];
  endtask

  // MBIST_CTRL captures the start bit
  task automatic mbist_start();
    logic [63:0] captured;
    logic        start_before;
    start_before = tap_start;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (!tap_abort && captured[0] !== start_before)
      fail($sformatf("MBIST_CTRL captured %b, start bit is %b", captured[0], start_before));
    tap_data(1, 64'h1, captured);
    if (!tap_abort && captured[0] !== 1'b0) fail($sformatf("MBIST_CTRL captured %b after writing 0", captured[0]));
  endtask

  task automatic mbist_stop();
    logic [63:0] captured;
    logic        start_before;
    start_before = tap_start;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (!tap_abort && captured[0] !== start_before)
      fail($sformatf("MBIST_CTRL captured %b, start bit is %b", captured[0], start_before));
  endtask

  // Poll the TAP until done, then compare the fail bits
  task automatic mbist_wait(input logic [23:0] expected_fail, input int limit_polls);
    logic        done;
    logic [23:0] fail_bits;
    int          polls;
    done = 1'b0;
    polls = 0;
    while (done !== 1'b1 && polls < limit_polls) begin
      tap_idle(4);
      mbist_status(done, fail_bits);
      polls = polls + 1;
    end
    if (done !== 1'b1) begin
      fail("MBIST never reported done");
    end else if (fail_bits !== expected_fail) begin
      fail($sformatf("MBIST fail bits %06h, expected %06h", fail_bits, expected_fail));
    end
    model_mbist_done = 1'b1;
    model_mbist_fail = expected_fail;
  endtask

  // ----------------------------------------------------------------------
  // Traffic helpers
  // ----------------------------------------------------------------------

  logic [7:0] next_id;
  initial next_id = 8'h0;

  function automatic descriptor_t make_descriptor(logic write, logic [11:0] base, logic [11:0] stride,
                                                  logic [7:0] rows, logic [7:0] cols);
    return {write, 8'h0, base, stride, rows, cols};
  endfunction

  // Queue a descriptor; a write's beats come from the given source (0 random, 1 vectors, 2 complemented pattern)
  int           vector_write_index;
  logic [511:0] power_pattern;
  initial begin
    vector_write_index = 0;
    power_pattern = {16{32'h3C5A_96E1}};
  end

  function automatic void queue_descriptor(descriptor_t d, int source = 0, bit bad_last = 1'b0);
    staged_descriptors.push_back(d);
    staged_sources.push_back(source);
    staged_bad_last.push_back(bad_last);
  endfunction

  function automatic void expand_staged();
    while (staged_descriptors.size() > 0) begin
      expand_descriptor(staged_descriptors.pop_front(), staged_sources.pop_front(), staged_bad_last.pop_front());
    end
  endfunction

  function automatic void expand_descriptor(descriptor_t d, int source, bit bad_last);
    int beats;
    if (source != 1 && source != 3) begin
      d.id = next_id;
      next_id = next_id + 8'h1;
    end
    beats = beat_count(d);
    request_queue.push_back(d);
    request_first_beat.push_back(write_store_next);
    if (!d.write) return;
    for (int b = 0; b < beats; b++) begin
      case (source)
        1: begin
          write_store[write_store_next] = vector_wdata[vector_write_index];
          vector_write_index = vector_write_index + 1;
        end
        2: begin
          write_store[write_store_next] = power_pattern;
          power_pattern = ~power_pattern;
        end
        default: write_store[write_store_next] = random_beat();
      endcase
      beat_queue.push_back(write_store_next);
      beat_last_queue.push_back(bad_last ? (b == 0) : (b == beats - 1));
      beat_mask_queue.push_back(beat_mask(d, b));
      write_store_next = (write_store_next + 1) % WSTORE;
    end
    if (bad_last) model_wr_last_error = 1'b1;
  endfunction

  task automatic send(input logic write, input logic [11:0] base, input logic [11:0] stride, input logic [7:0] rows,
                      input logic [7:0] cols);
    queue_descriptor(make_descriptor(write, base, stride, rows, cols));
  endtask

  function automatic bit core_outstanding();
    return staged_descriptors.size() > 0 || request_queue.size() > 0 || beat_queue.size() > 0 || expected_beats.size() > 0
           || expected_completion.size() > 0;
  endfunction

  // Wait for every queued transfer to finish, then for a quiet block
  task automatic drain(input bit check_status = 1'b1);
    longint start;
    int     saved_ready;
    saved_ready = read_ready_pct;
    read_ready_pct = 100;
    start = cycle;
    while (core_outstanding() && cycle - start < 50000) @(posedge clk);
    if (core_outstanding()) begin
      fail($sformatf("drain: still outstanding after 50000 cycles: %0d requests, %0d beats, %0d read beats, %0d completions",
                     request_queue.size(), beat_queue.size(), expected_beats.size(), expected_completion.size()));
      flush_core_side();
    end
    while (quiet_samples < 70 && cycle - start < 60000) @(posedge clk);
    if (check_status) status_check(1'b0);
    read_ready_pct = saved_ready;
  endtask

  // Fill every sector with random data in the current table
  task automatic preload();
    for (int block = 0; block < 16; block++) send(1'b1, 12'(block * 256), 12'h0, 8'h0, 8'hFF);
    drain();
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    measure_first = -1;
    measure_last = -1;
    measure_sectors = 0;
  endtask

  function automatic int stop_measure();
    measuring = 1'b0;
    if (measure_first < 0) return 0;
    return int'((measure_sectors * 100) / (4 * (measure_last - measure_first + 1)));
  endfunction

  // ----------------------------------------------------------------------
  // Start of every run: all three resets together at their minimum lengths
  // ----------------------------------------------------------------------

  task automatic power_on_reset();
    fork
      begin
        repeat (4) @(posedge clk);
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk);
        #(RESET_NS);
        rst_axil_n = 1'b1;
      end
      begin
        #(TCK_START_NS + 100.0 + 5.0);
        jtag_trst_n = 1'b1;
      end
    join
    tap_reset_model();
    tap_checks = 1'b1;
    if (jtag_tdo !== 1'b0) fail("jtag_tdo not 0 after jtag_trst_n");
    tap_enter_idle();
    wait_cycles(8);
  endtask

  // ----------------------------------------------------------------------
  // Test: unit stride
  // ----------------------------------------------------------------------

  // The measured stream alternates 256-sector unit-stride writes and reads,
  // all in fine-striped blocks, presented back to back with rd_ready high.
  task automatic test_unit_stride();
    int percent;
    preload();

    send(1'b0, 12'h123, 12'h0, 8'h0, 8'h3);
    drain();
    $display("FIGURE read_latency_cycles %0d", solo_latency);
    send(1'b0, 12'h7FF, 12'h0, 8'h0, 8'h0);
    drain();

    start_measure();
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0) send(1'b1, 12'((i / 2) % 16 * 256), 12'h0, 8'h0, 8'hFF);
      else send(1'b0, 12'(((i / 2) + 8) % 16 * 256), 12'h0, 8'h0, 8'hFF);
    end
    for (int i = 0; i < 8; i++) begin
      send(1'b1, 12'(i * 512), 12'h40, 8'h3, 8'h3F);
      send(1'b0, 12'(i * 512 + 256), 12'h40, 8'h3, 8'h3F);
    end
    drain();
    percent = stop_measure();
    $display("FIGURE unit_stride_pct %0d", percent);
    if (percent < 85) fail($sformatf("unit-stride stream at %0d%% of 64 B per cycle, at least 85%% required", percent));
    $display("unit_stride: %0d sectors in %0d cycles", measure_sectors, measure_last - measure_first + 1);
  endtask

  // ----------------------------------------------------------------------
  // Test: 2D tiles
  // ----------------------------------------------------------------------

  // Five streams are measured, each of one tile shape in reads and writes alternating, all in
  // fine-striped blocks with rd_ready high: 16x16 tiles at a 64-sector stride, 8x8 tiles at 128,
  // the 4-wide tile at a 16-sector stride, one-sector column tiles at 64 B, 1 KB and 16 KB pitch,
  // and 32x8 tiles at 256. The figure is the lowest of the five.
  task automatic tile_stream(input string name, input logic [11:0] stride, input logic [7:0] rows,
                             input logic [7:0] cols, inout int lowest);
    int percent;
    start_measure();
    for (int i = 0; i < 8; i++) begin
      send(1'(i % 2), 12'(i * 517 + (i % 3) * 5), stride, rows, cols);
      if (name == "column") begin
        send(1'(i % 2), 12'(i * 311 + 1), 12'h040, rows, cols);
        send(1'(i % 2), 12'(i * 97 + 2), 12'h400, rows, cols);
      end
    end
    drain();
    percent = stop_measure();
    $display("tile_2d %s: %0d sectors in %0d cycles, %0d%%", name, measure_sectors, measure_last - measure_first + 1,
             percent);
    if (percent < lowest) lowest = percent;
  endtask

  task automatic test_tile_2d();
    int lowest;
    preload();
    lowest = 100;
    tile_stream("16x16", 12'h040, 8'd15, 8'd15, lowest);
    tile_stream("8x8", 12'h080, 8'd7, 8'd7, lowest);
    tile_stream("4-wide", 12'h010, 8'd15, 8'd3, lowest);
    tile_stream("column", 12'h004, 8'd63, 8'd0, lowest);
    tile_stream("32x8", 12'h100, 8'd31, 8'd7, lowest);
    $display("FIGURE tile_2d_pct %0d", lowest);
    if (lowest < 85) fail($sformatf("2D tile stream at %0d%% of 64 B per cycle, at least 85%% required", lowest));
  endtask

  // ----------------------------------------------------------------------
  // Test: power workload
  // ----------------------------------------------------------------------

  // Back-to-back 256-sector writes and reads over all sixteen sub-banks,
  // write data complemented on every beat.
  task automatic test_power_workload();
    int percent;
    for (int block = 0; block < 16; block++) queue_descriptor(make_descriptor(1'b1, 12'(block * 256), 12'h0, 8'h0, 8'hFF), 2);
    drain(1'b0);
    $display("FIGURE power_window_start_ns %0d", longint'($realtime));
    start_measure();
    for (int i = 0; i < 64; i++) begin
      if (i % 2 == 0) queue_descriptor(make_descriptor(1'b1, 12'((i / 2) % 16 * 256), 12'h0, 8'h0, 8'hFF), 2);
      else queue_descriptor(make_descriptor(1'b0, 12'(((i / 2) + 5) % 16 * 256), 12'h0, 8'h0, 8'hFF), 2);
    end
    while (core_outstanding()) @(posedge clk);
    $display("FIGURE power_window_end_ns %0d", longint'($realtime));
    percent = stop_measure();
    $display("power_workload: %0d sectors in %0d cycles, %0d%% of peak", measure_sectors,
             measure_last - measure_first + 1, percent);
    drain();
  endtask

  // ----------------------------------------------------------------------
  // Test: random traffic
  // ----------------------------------------------------------------------

  function automatic logic [7:0][31:0] random_regions();
    logic [7:0][31:0] regions;
    logic [3:0]       base;
    logic [3:0]       limit;
    for (int n = 0; n < 8; n++) begin
      base = 4'(random_below(16));
      limit = chance(20) ? 4'(random_below(16)) : 4'((int'(base) + random_below(5) > 15) ? 15 : int'(base) + random_below(5));
      regions[n] = {12'h0, limit, 4'h0, base, 6'h0, 1'(random_below(2)), 1'(chance(60))};
    end
    return regions;
  endfunction

  // Bases fall in a window of the phase, so that reads often meet writes still in flight
  logic [11:0] window_base;
  int          window_size;

  function automatic descriptor_t random_descriptor();
    logic [11:0] stride;
    logic [7:0]  rows;
    logic [7:0]  cols;
    case (random_below(5))
      0: begin rows = 8'(random_below(2)); cols = 8'(random_below(4)); end
      1: begin rows = 8'(random_below(16)); cols = 8'(random_below(2)); end
      2: begin rows = 8'h0; cols = 8'(random_below(256)); end
      3: begin rows = 8'(random_below(64)); cols = 8'(random_below(8)); end
      default: begin rows = 8'(random_below(8)); cols = 8'(random_below(32)); end
    endcase
    case (random_below(6))
      0: stride = 12'h0;
      1: stride = 12'(1 << random_below(12));
      2: stride = 12'hFFF;
      3: stride = 12'(int'(cols) + 1);
      default: stride = 12'(random_word());
    endcase
    if (stride == 12'h0 && chance(50)) stride = 12'(int'(cols) + 1);
    return make_descriptor(1'(chance(50)), 12'(int'(window_base) + random_below(window_size)), stride, rows, cols);
  endfunction

  task automatic test_random();
    logic [7:0][31:0] regions;
    logic             default_mode;
    int               count;
    preload();
    for (int phase = 0; phase < phases; phase++) begin

      // Table changes only while the block is idle
      if (phase > 0) begin
        if (chance(25)) begin
          regions = '0;
          default_mode = 1'b0;
        end else begin
          regions = random_regions();
          default_mode = 1'(chance(25));
        end
        program_table(regions, default_mode);
        status_check(1'b0);
      end

      window_base = 12'(random_word());
      case (random_below(3))
        0: window_size = 64;
        1: window_size = 512;
        default: window_size = 4096;
      endcase
      request_gap_pct = chance(30) ? 0 : random_below(60);
      write_gap_pct = chance(30) ? 0 : random_below(60);
      read_ready_pct = chance(30) ? 100 : 20 + random_below(80);
      count = 24 + random_below(24);
      for (int i = 0; i < count; i++) queue_descriptor(random_descriptor());
      wait_cycles(40 + random_below(100));
      status_check(1'b0);
      if (chance(50)) begin
        read_ready_pct = 0;
        wait_cycles(60);
        status_check(1'b0);
        read_ready_pct = 50;
      end
      drain();
    end
    request_gap_pct = 0;
    write_gap_pct = 0;
    read_ready_pct = 100;
    program_table('0, 1'b0);
  endtask

  // ----------------------------------------------------------------------
  // Test: directed cases
  // ----------------------------------------------------------------------

  task automatic play_vectors();
    logic [63:0] op;
    descriptor_t d;
    int          index;
    $readmemh("tests/cases/directed_ops.hex", vector_ops);
    $readmemh("tests/cases/directed_wdata.hex", vector_wdata);
    $readmemh("tests/cases/directed_rdata.hex", vector_rdata);
    vector_checking = 1'b1;
    vector_read_index = 0;
    vector_write_index = 0;
    index = 0;
    op = vector_ops[0];
    while (op[63:60] != 4'hF && index < 1024) begin
      case (op[63:60])
        4'h1: reg_write(op[43:32], op[31:0], op[51:48]);
        4'h2: reg_check(op[43:32], op[31:0], op[47:46]);
        4'h3, 4'h4: begin
          d.write = (op[63:60] == 4'h3);
          d.id = op[59:52];
          d.base = op[51:40];
          d.stride = op[39:28];
          d.rows = op[27:20];
          d.cols = op[19:12];
          queue_descriptor(d, 1);
        end
        4'h5: drain();
        default: fail($sformatf("unknown vector operation %016h", op));
      endcase
      index = index + 1;
      op = vector_ops[index];
    end
    drain();
    vector_checking = 1'b0;
    $display("directed: %0d vector operations, %0d vector read beats checked", index, vector_read_index);
  endtask

  // Each sector in flight across a table change takes its block's old or new mode
  task automatic table_change_in_flight();
    logic [7:0][31:0] regions;
    logic [15:0]      old_mode;

    program_table('0, 1'b0);
    for (int block = 4; block < 8; block++) send(1'b1, 12'(block * 256), 12'h0, 8'h0, 8'hFF);
    drain();

    // Reads in flight while block 4 turns coarse
    regions = '0;
    regions[0] = {12'h0, 4'h4, 4'h0, 4'h4, 6'h0, 1'b1, 1'b1};
    ambiguous_blocks = compile_block_mode(regions, 1'b0) ^ block_mode;
    ambiguous_new_mode = block_mode;
    ambiguous_window = 1'b1;
    read_ready_pct = 50;
    for (int i = 0; i < 6; i++) send(1'b0, 12'h400, 12'h0, 8'h0, 8'hFF);
    wait_cycles(30);
    reg_write(REG_REGION, regions[0]);
    drain(1'b0);
    ambiguous_window = 1'b0;
    block_mode = ambiguous_new_mode;
    reg_check(REG_BLOCK_MODE, 32'h0010);

    // Writes and reads in flight while block 4 turns fine again
    old_mode = block_mode;
    ambiguous_blocks = old_mode;
    ambiguous_new_mode = old_mode;
    ambiguous_window = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send(1'b1, 12'h400, 12'h0, 8'h0, 8'hFF);
      send(1'b0, 12'h400, 12'h0, 8'h0, 8'hFF);
    end
    wait_cycles(40);
    reg_write(REG_REGION, 32'h0);
    drain(1'b0);
    ambiguous_window = 1'b0;
    block_mode = ambiguous_new_mode;
    reg_check(REG_BLOCK_MODE, 32'h0000);
    read_ready_pct = 100;
    for (int block = 4; block < 8; block++) send(1'b0, 12'(block * 256), 12'h0, 8'h0, 8'hFF);
    drain();
  endtask

  // Edges of the last register write: address, data and the rise of axil_bvalid
  longint axil_aw_edge;
  longint axil_w_edge;
  longint axil_b_edge;
  logic   axil_bvalid_before;
  initial begin
    axil_aw_edge = -1;
    axil_w_edge = -1;
    axil_b_edge = -1;
    axil_bvalid_before = 1'b0;
  end

  always @(posedge fabric_sample) begin
    if (axil_awvalid && axil_awready === 1'b1) axil_aw_edge = edge_number;
    if (axil_wvalid && axil_wready === 1'b1) axil_w_edge = edge_number;
    if (axil_bvalid === 1'b1 && !axil_bvalid_before) axil_b_edge = edge_number - 2;
    axil_bvalid_before = (axil_bvalid === 1'b1);
  end

  // A table change in the middle of one read of block 4, with the register write at each offset. Block 4
  // turns coarse, by a REGION0 write and then by a CTRL write, and each sector's data tells which mode
  // it took, since the fine preload of blocks 4 to 7 filled every location of their 16 KB group.
  // Beat b is formed at edge A + 1 + b at the earliest, and at 11 edges before it is taken at the latest.
  task automatic table_change_on_beat();
    logic [31:0]  change;
    logic [11:0]  address;
    logic [15:0]  new_mode;
    logic [11:0]  sector;
    logic [11:0]  fine_place;
    logic [11:0]  coarse_place;
    logic [127:0] data;
    longint       accepted;
    longint       written;
    longint       answered;
    int           beat_mode;
    int           sector_mode;
    int           first_new;
    int           sure_old;
    int           sure_new;

    program_table('0, 1'b0);
    for (int block = 4; block < 8; block++) send(1'b1, 12'(block * 256), 12'h0, 8'h0, 8'hFF);
    drain();

    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 50; offset < 58; offset++) begin
        address = (pass == 0) ? REG_REGION : REG_CTRL;
        change = (pass == 0) ? {12'h0, 4'h4, 4'h0, 4'h4, 6'h0, 1'b1, 1'b1} : 32'h1;
        new_mode = (pass == 0) ? 16'h0010 : 16'hFFFF;
        ambiguous_blocks = new_mode;
        ambiguous_new_mode = block_mode;
        ambiguous_window = 1'b1;
        captured_data.delete();
        captured_edge.delete();
        capture_reads = 1'b1;
        read_accept_edge = -1;
        axil_aw_edge = -1;
        axil_w_edge = -1;
        axil_b_edge = -1;
        wait_cycles(1 + offset % 2);
        fork
          send(1'b0, 12'h400, 12'h0, 8'h0, 8'hFF);
          begin
            wait (read_accept_edge >= 0);
            repeat (offset / 2) @(posedge clk);
            reg_write(address, change);
            reg_check(REG_BLOCK_MODE, {16'h0, new_mode});
          end
        join
        drain(1'b0);
        capture_reads = 1'b0;
        ambiguous_window = 1'b0;
        block_mode = ambiguous_new_mode;
        status_check(1'b0);

        // The mode of every beat, from the data of its sectors
        accepted = read_accept_edge;
        written = (axil_aw_edge > axil_w_edge) ? axil_aw_edge : axil_w_edge;
        answered = axil_b_edge;
        sure_old = -1;
        sure_new = 64;
        first_new = -1;
        if (captured_data.size() != 64) fail($sformatf("%0d beats captured of a 64-beat read", captured_data.size()));
        for (int b = 0; b < captured_data.size(); b++) begin
          beat_mode = -1;
          for (int lane = 0; lane < 4; lane++) begin
            sector = 12'h400 + 12'(4 * b + lane);
            fine_place = fine_index(sector);
            coarse_place = coarse_index(sector);
            if (fine_place == coarse_place || memory_count[fine_place] != 1 || memory_count[coarse_place] != 1) continue;
            data = captured_data[b][128*lane +: 128];
            if (data === memory_value[fine_place][0]) sector_mode = 0;
            else if (data === memory_value[coarse_place][0]) sector_mode = 1;
            else begin
              fail($sformatf("table change: sector %03h read %h, neither its fine nor its coarse location", sector, data));
              continue;
            end
            if (beat_mode < 0) beat_mode = sector_mode;
            else if (beat_mode != sector_mode)
              fail($sformatf("table change: beat %0d mixes modes, the change is not on a beat boundary", b));
          end
          if (captured_edge[b] - 11 <= written) sure_old = b;
          if (sure_new == 64 && accepted + 1 + b > answered) sure_new = b;
          if (beat_mode == 1 && first_new < 0) first_new = b;
          if (beat_mode == 0 && first_new >= 0)
            fail($sformatf("table change: beat %0d took the old mode after beat %0d took the new one", b, first_new));
          if (beat_mode == 1 && captured_edge[b] - 11 <= written)
            fail($sformatf("table change: beat %0d, formed by edge %0d, took the new mode before the register write at edge %0d",
                           b, captured_edge[b] - 11, written));
          if (beat_mode == 0 && accepted + 1 + b > answered)
            fail($sformatf("table change: beat %0d, formed at edge %0d or later, took the old mode after axil_bvalid rose at edge %0d",
                           b, accepted + 1 + b, answered));
        end
        $display("table change %s at offset %0d: write at edge %0d, bvalid at %0d, old to beat %0d, new from beat %0d, first new beat %0d",
                 (pass == 0) ? "REGION0" : "CTRL", offset, written - accepted, answered - accepted, sure_old, sure_new,
                 first_new);
        if (sure_new - sure_old > 8)
          fail($sformatf("table change: %0d beats between the register write and the response, too slow to test", sure_new - sure_old - 1));

        // Back to the fine table while idle
        reg_write(address, 32'h0);
        block_mode = 16'h0;
      end
    end
  endtask

  // A read held behind writes in its sub-bank meets a stream on its lane from another slice. Coarse
  // sectors base + k * 0x101 put lane j of every beat on sub-bank j of slice base[9:8] + j, so the held
  // lane then takes a sector in every cycle from slice 0 alone. The lane's round robin over the eight
  // return buffer heads lets the held sector wait at most seven grants for each of the five places of
  // its buffer, 40 cycles, on top of the 12 cycles of latency, six queue entries ahead of it in its
  // sub-bank and the slice's own round robin over four sub-banks.
  task automatic return_arbitration();
    longint      latency;
    longint      limit;
    logic [11:0] stream_base;

    program_table('0, 1'b1);
    preload();
    limit = 12 + 6 + 4 + 5 * 8;
    for (int lane = 0; lane < 4; lane++) begin
      stream_base = 12'h800 | (12'((4 - lane) % 4) << 8);
      captured_data.delete();
      captured_edge.delete();
      captured_accept.delete();
      capture_reads = 1'b1;
      send(1'b1, 12'h100, 12'h004, 8'h3, 8'h0);
      send(1'b0, 12'h110 - 12'(lane), 12'h0, 8'h0, 8'(lane));
      for (int i = 0; i < 3; i++) send(1'b0, stream_base, 12'h101, 8'hFF, 8'h0);
      drain();
      capture_reads = 1'b0;
      latency = captured_edge[0] - captured_accept[0];
      $display("directed: read held on lane %0d against a stream, latency %0d cycles, limit %0d", lane, latency, limit);
      if (latency > limit)
        fail($sformatf("read held on lane %0d against a stream took %0d cycles, round robin allows %0d", lane, latency,
                       limit));
    end
    program_table('0, 1'b0);
  endtask

  // Counterexamples of the protocol models, in coarse mode: each request at its cycle ('-' back to
  // back), rd_ready and the write beats held back until their cycle, all free from the cooperate cycle
  logic [63:0] replay_ops [0:255];

  task automatic replay_counterexamples();
    logic [63:0] op;
    int          index;
    int          cases;
    longint      start;
    longint      release_read;
    longint      release_write;
    longint      cooperate;
    descriptor_t d;

    $readmemh("tests/cases/murphi_replay.hex", replay_ops);
    program_table('0, 1'b1);
    preload();
    index = 0;
    cases = 0;
    op = replay_ops[0];
    while (op[63:60] == 4'hA && index < 255) begin
      cooperate = (op[35:24] == 12'hFFF) ? 40 : op[35:24];
      release_read = (op[59:48] == 12'hFFF) ? cooperate : op[59:48];
      release_write = (op[47:36] == 12'hFFF) ? cooperate : op[47:36];
      read_ready_pct = 0;
      hold_writes = 1'b1;
      @(posedge clk);
      start = cycle;
      index = index + 1;
      op = replay_ops[index];
      while (op[63:60] == 4'h3 || op[63:60] == 4'h4) begin
        if (op[11:0] != 12'hFFF) while (cycle < start + longint'(op[11:0])) @(posedge clk);
        d.write = (op[63:60] == 4'h3);
        d.id = op[59:52];
        d.base = op[51:40];
        d.stride = op[39:28];
        d.rows = op[27:20];
        d.cols = op[19:12];
        queue_descriptor(d, 3);
        index = index + 1;
        op = replay_ops[index];
      end
      while (cycle < start + release_read || cycle < start + release_write) begin
        if (cycle >= start + release_read) read_ready_pct = 100;
        if (cycle >= start + release_write) hold_writes = 1'b0;
        @(posedge clk);
      end
      read_ready_pct = 100;
      hold_writes = 1'b0;
      drain();
      cases = cases + 1;
    end
    program_table('0, 1'b0);
    $display("directed: %0d protocol model counterexamples replayed", cases);
  endtask

  task automatic test_directed();
    play_vectors();
    replay_counterexamples();
    table_change_in_flight();
    table_change_on_beat();
    return_arbitration();

    // Write beats with a misplaced wr_last set the sticky error, and the data still lands
    status_check(1'b0);
    queue_descriptor(make_descriptor(1'b1, 12'h240, 12'h0, 8'h0, 8'h1F), 0, 1'b1);
    send(1'b0, 12'h240, 12'h0, 8'h0, 8'h1F);
    drain();
    status_check(1'b0);

    // Back to back on one sector and its sub-bank neighbours
    for (int i = 0; i < 8; i++) begin
      send(1'b1, 12'h3A0, 12'h0, 8'h0, 8'h0);
      send(1'b0, 12'h3A0, 12'h0, 8'h0, 8'h0);
    end
    send(1'b1, 12'h3A0, 12'h0, 8'h0, 8'h0);
    send(1'b1, 12'h3A0, 12'h0, 8'h0, 8'h0);
    send(1'b0, 12'h3A0, 12'h0, 8'h0, 8'h0);
    send(1'b1, 12'h3A0, 12'h10, 8'h3, 8'h0);
    send(1'b0, 12'h3A0, 12'h10, 8'h3, 8'h0);
    drain();

    // S5 with stalls on every channel
    request_gap_pct = 40;
    write_gap_pct = 40;
    read_ready_pct = 40;
    for (int i = 0; i < 6; i++) begin
      send(1'b1, 12'(16 * i), 12'h1, 8'h1, 8'h1);
      send(1'b1, 12'(16 * i + 1), 12'h2, 8'h3, 8'h3);
      send(1'b0, 12'(16 * i), 12'h0, 8'h0, 8'hF);
    end
    drain();
    request_gap_pct = 0;
    write_gap_pct = 0;
    read_ready_pct = 100;

    // Read backpressure: many small reads, then more read beats than the reorder banks hold
    read_ready_pct = 0;
    for (int i = 0; i < 40; i++) begin
      send(1'b0, 12'(37 * i), 12'h1, 8'h0, 8'(i % 6));
      if (i % 8 == 7) send(1'b1, 12'(37 * i + 1), 12'h0, 8'h0, 8'h2);
    end
    wait_cycles(400);
    status_check(1'b0);
    read_ready_pct = 100;
    drain();
    read_ready_pct = 0;
    for (int i = 0; i < 3; i++) send(1'b0, 12'(512 * i), 12'h0, 8'h0, 8'hFF);
    send(1'b1, 12'h123, 12'h0, 8'h0, 8'h3);
    send(1'b0, 12'h123, 12'h0, 8'h0, 8'h3);
    wait_cycles(400);
    status_check(1'b0);
    read_ready_pct = 30;
    drain();

    // One read beat waiting in the read output, and write beats taken ahead of their descriptor
    read_ready_pct = 0;
    send(1'b0, 12'h3A0, 12'h0, 8'h0, 8'h0);
    wait_cycles(60);
    status_check(1'b0);
    read_ready_pct = 100;
    drain();
    hold_requests = 1'b1;
    send(1'b1, 12'h7C0, 12'h0, 8'h0, 8'h1F);
    wait_cycles(60);
    if (write_beats_in - write_beats_owed != 2)
      fail($sformatf("%0d write beats taken ahead of their descriptor, 2 expected", write_beats_in - write_beats_owed));
    status_check(1'b0);
    hold_requests = 1'b0;
    send(1'b0, 12'h7C0, 12'h0, 8'h0, 8'h1F);
    drain();

    send(1'b0, 12'h3A0, 12'h0, 8'h0, 8'h0);
    drain();
    $display("directed: read latency %0d cycles", solo_latency);
  endtask

  // ----------------------------------------------------------------------
  // Test: AXI4-Lite register file
  // ----------------------------------------------------------------------

  task automatic check_all_registers();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, model_register(REG_CTRL));
    reg_check(REG_BLOCK_MODE, model_register(REG_BLOCK_MODE));
    reg_check(REG_MBIST_FAIL, model_register(REG_MBIST_FAIL));
    for (int n = 0; n < 8; n++) reg_check(REG_REGION + 12'(4 * n), model_register(REG_REGION + 12'(4 * n)));
    status_check(1'b0);
  endtask

  logic [351:0] table_vectors [0:63];

  task automatic test_axil();
    logic [11:0] unmapped [0:9];
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    logic [7:0][31:0] regions;

    // Reset values
    check_all_registers();

    // Every writable bit, with every order of address and data
    for (int order = 0; order < 3; order++) begin
      axil_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF, order, response, aborted);
      model_register_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
      if (response !== RESP_OKAY) fail("CTRL write response");
      reg_check(REG_CTRL, 32'h1);
      for (int n = 0; n < 8; n++) begin
        axil_write(REG_REGION + 12'(4 * n), 32'hFFFF_FFFF, 4'hF, order, response, aborted);
        model_register_write(REG_REGION + 12'(4 * n), 32'hFFFF_FFFF, 4'hF);
        if (response !== RESP_OKAY) fail("REGION write response");
      end
      check_all_registers();
      for (int n = 0; n < 8; n++) begin
        axil_write(REG_REGION + 12'(4 * n), 32'h0, 4'hF, (order + n) % 3, response, aborted);
        model_register_write(REG_REGION + 12'(4 * n), 32'h0, 4'hF);
      end
      axil_write(REG_CTRL, 32'h0, 4'hF, order, response, aborted);
      model_register_write(REG_CTRL, 32'h0, 4'hF);
      check_all_registers();
    end

    // Walking ones and byte strobes
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write(REG_REGION + 12'(4 * (bit_index % 8)), 32'h1 << bit_index);
      reg_check(REG_REGION + 12'(4 * (bit_index % 8)), model_register(REG_REGION + 12'(4 * (bit_index % 8))));
    end
    for (int n = 0; n < 8; n++) reg_write(REG_REGION + 12'(4 * n), 32'h0);
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write(REG_REGION + 12'h8, 32'hFFFF_FFFF, 4'(strobe));
      reg_check(REG_REGION + 12'h8, model_register(REG_REGION + 12'h8));
      reg_write(REG_REGION + 12'h8, 32'h0, 4'(~strobe));
      reg_check(REG_REGION + 12'h8, model_register(REG_REGION + 12'h8));
      reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'(strobe));
      reg_check(REG_CTRL, model_register(REG_CTRL));
      reg_write(REG_CTRL, 32'h0, 4'hF);
    end
    reg_write(REG_REGION + 12'h8, 32'h0);

    // Read-only registers ignore writes
    regions = '0;
    regions[3] = 32'h0007_0503;
    program_table(regions, 1'b0);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BLOCK_MODE, 32'h0);
    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    check_all_registers();

    // Unmapped addresses answer SLVERR, read 0 and change nothing
    unmapped[0] = 12'h014;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h020;
    unmapped[3] = 12'h0FC;
    unmapped[4] = 12'h120;
    unmapped[5] = 12'h124;
    unmapped[6] = 12'h200;
    unmapped[7] = 12'h800;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h11C ^ 12'h400;
    for (int i = 0; i < 10; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_check(unmapped[i], 32'h0, RESP_SLVERR);
    end
    check_all_registers();

    // Address bits 1 and 0 are ignored
    reg_check(12'h001, ID_VALUE);
    reg_check(12'h00E, model_register(REG_BLOCK_MODE));
    reg_write(12'h107, 32'h0005_0403);
    reg_check(12'h104, 32'h0005_0403);
    reg_check(12'h106, 32'h0005_0403);
    reg_write(12'h005, 32'h1);
    reg_check(12'h004, 32'h1);
    reg_check(12'h00D, {16'h0, compile_block_mode(model_regions, model_default_mode)});
    reg_write(12'h106, 32'h0);
    reg_write(12'h006, 32'h0);
    reg_check(12'h013, 32'h0);
    reg_check(12'h017, 32'h0, RESP_SLVERR);
    reg_check(12'h11F, 32'h0);
    reg_check(12'h0FF, 32'h0, RESP_SLVERR);
    check_all_registers();

    // Compiled table against the model's vectors
    $readmemh("tests/cases/region_tables.hex", table_vectors);
    for (int t = 0; t < 32; t++) begin
      for (int n = 0; n < 8; n++) regions[n] = table_vectors[t][64 + 32 * n +: 32];
      program_table(regions, table_vectors[t][320]);
      reg_check(REG_BLOCK_MODE, table_vectors[t][63:32]);
      axil_read(REG_STATUS, data, response, aborted);
      if (data[1] !== table_vectors[t][0]) fail($sformatf("STATUS.alias %b for table vector %0d", data[1], t));
    end
    program_table('0, 1'b0);

    // Write and read at once, on different registers
    fork
      reg_write(REG_REGION + 12'h1C, 32'h000C_0A01);
      reg_check(REG_ID, ID_VALUE);
    join
    fork
      reg_check(REG_REGION + 12'h1C, 32'h000C_0A01);
      reg_write(REG_CTRL, 32'h1);
    join
    check_all_registers();

    // Traffic in the table just written, and a solo read
    preload();
    send(1'b0, 12'hA10, 12'h0, 8'h0, 8'h3);
    send(1'b0, 12'h010, 12'h0, 8'h0, 8'h3);
    drain();
    program_table('0, 1'b0);
    check_all_registers();
  endtask

  // ----------------------------------------------------------------------
  // Test: resets
  // ----------------------------------------------------------------------

  task automatic start_background_traffic(int count);
    read_ready_pct = 60;
    request_gap_pct = 10;
    write_gap_pct = 10;
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 2) send(1'b0, 12'(random_word()), 12'h1, 8'h0, 8'(random_below(64)));
      else send(1'b1, 12'(random_word()), 12'h40, 8'(random_below(4)), 8'(random_below(32)));
    end
  endtask

  task automatic stop_background_traffic();
    request_gap_pct = 0;
    write_gap_pct = 0;
    read_ready_pct = 100;
  endtask

  // Request and its write beat presented in the cycle in which the reset ends
  task automatic check_access_after_reset(int release_parity);
    wait_parity(release_parity);
    core_reset_pulse(4, 1'b1);
    drain();
  endtask

  task automatic core_reset_mid_traffic(int parity);
    start_background_traffic(30);
    wait_cycles(60 + random_below(40));
    stop_background_traffic();
    wait_parity(parity);
    core_reset_pulse(4, 1'b1);
    drain();

    // AXI4-Lite access in the first fabric cycle after the core reset ends
    wait_parity(parity);
    core_reset_pulse(4);
    reg_write(REG_REGION + 12'h4, 32'h0003_0201);
    reg_check(REG_REGION + 12'h4, 32'h0003_0201);
    reg_check(REG_BLOCK_MODE, 32'h0000);
    reg_write(REG_REGION + 12'h4, 32'h0);
  endtask

  // S2: rst_axil_n alone while traffic runs in a coarse region, asserted in a chosen core cycle,
  // either just after an edge or 20 ps before one
  task automatic axil_reset_case(int offset, bit late);
    logic [7:0][31:0] regions;
    regions = '0;
    regions[0] = {12'h0, 4'h7, 4'h0, 4'h4, 6'h0, 1'b1, 1'b1};
    program_table(regions, 1'b0);
    ambiguous_blocks = block_mode;
    ambiguous_new_mode = block_mode;
    ambiguous_window = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send(1'b1, 12'(12'h400 + 12'(random_below(1024))), 12'h10, 8'(random_below(8)), 8'(random_below(16)));
      send(1'b0, 12'(12'h400 + 12'(random_below(1024))), 12'h20, 8'(random_below(8)), 8'(random_below(16)));
    end
    read_ready_pct = 70;
    wait_cycles(30);
    wait_parity(0);
    repeat (offset) @(posedge clk);
    if (late) #(real'(period_ps - 20) / 1000.0);
    else #(RESET_NS);
    rst_axil_n = 1'b0;
    table_to_defaults();
    repeat (6) @(posedge clk);
    #(RESET_NS);
    rst_axil_n = 1'b1;

    // Access in the first fabric cycle after the reset ends
    reg_check(REG_REGION, 32'h0);
    reg_check(REG_BLOCK_MODE, 32'h0);
    drain(1'b0);
    ambiguous_window = 1'b0;
    block_mode = ambiguous_new_mode;
    status_check(1'b0);
  endtask

  // rst_axil_n alone while a fabric master on another reset presents a write and a read in every
  // cycle and takes each response at once. It keeps its valids up while the port is low.
  localparam logic [31:0] IDLE_REGION = 32'h000F_0A00;

  task automatic axil_reset_under_master(int lead, int offset, bit late);
    bit presenting;
    int drain_cycles;
    presenting = 1'b1;
    drain_cycles = 0;
    fork
      begin
        fabric_drive_slot();
        while (presenting || (axil_transfer_owed() && drain_cycles < 2 * AXIL_RESPONSE_LIMIT)) begin
          axil_awvalid = presenting;
          axil_awaddr = REG_REGION + 12'h1C;
          axil_wvalid = presenting;
          axil_wdata = IDLE_REGION;
          axil_wstrb = 4'hF;
          axil_bready = 1'b1;
          axil_arvalid = presenting;
          axil_araddr = REG_ID;
          axil_rready = 1'b1;
          if (!presenting) drain_cycles = drain_cycles + 1;
          @(posedge fabric_sample);
          if (axil_bvalid === 1'b1 && axil_bresp !== RESP_OKAY) fail($sformatf("bresp %b under a waiting master", axil_bresp));
          if (axil_rvalid === 1'b1 && (axil_rdata !== ID_VALUE || axil_rresp !== RESP_OKAY))
            fail($sformatf("ID reads %08h with rresp %b under a waiting master", axil_rdata, axil_rresp));
          fabric_drive_slot();
        end
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        axil_bready = 1'b0;
        axil_rready = 1'b0;
      end
      begin
        repeat (4 + lead) @(posedge fabric_clk);
        repeat (offset) @(posedge clk);
        if (late) #(real'(period_ps - 20) / 1000.0);
        else #(RESET_NS);
        rst_axil_n = 1'b0;
        table_to_defaults();
        repeat (6) @(posedge clk);
        #(RESET_NS);
        rst_axil_n = 1'b1;
        repeat (12) @(posedge fabric_clk);
        presenting = 1'b0;
      end
    join
    if (axil_transfer_owed()) fail("AXI4-Lite transfer still owed after the waiting master stopped");
    model_register_write(REG_REGION + 12'h1C, IDLE_REGION, 4'hF);
    reg_check(REG_REGION + 12'h1C, IDLE_REGION);
    reg_check(REG_BLOCK_MODE, {16'h0, block_mode});
    reg_write(REG_REGION + 12'h1C, 32'h0);
  endtask

  // A reset in each core cycle of an AXI4-Lite transfer into the table
  task automatic reset_sweep_axil(bit core);
    logic [1:0]  response;
    bit          aborted;
    for (int offset = 0; offset < 14; offset++) begin
      fork
        begin
          axil_write(REG_REGION + 12'h8, 32'h000B_0903, 4'hF, offset % 3, response, aborted);
        end
        begin
          @(posedge fabric_clk);
          repeat (offset) @(posedge clk);
          #(RESET_NS);
          if (core) begin
            rst_core_n = 1'b0;
            flush_core_side();
          end else begin
            rst_axil_n = 1'b0;
          end
          table_to_defaults();
          repeat (core ? 4 : 6) @(posedge clk);
          #(RESET_NS);
          rst_core_n = 1'b1;
          rst_axil_n = 1'b1;
        end
      join
      reg_check(REG_REGION + 12'h8, 32'h0);
      reg_check(REG_BLOCK_MODE, 32'h0);
      model_regions = '0;
      block_mode = 16'h0;
    end
  endtask

  // A reset in each cycle of a STATUS read, which crosses from the core to the AXI domain
  task automatic reset_sweep_status(bit core);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    for (int offset = 0; offset < 10; offset++) begin
      fork
        axil_read(REG_STATUS, data, response, aborted);
        begin
          @(posedge fabric_clk);
          repeat (offset) @(posedge clk);
          #(RESET_NS);
          if (core) begin
            rst_core_n = 1'b0;
            flush_core_side();
          end else begin
            rst_axil_n = 1'b0;
          end
          table_to_defaults();
          repeat (core ? 4 : 6) @(posedge clk);
          #(RESET_NS);
          rst_core_n = 1'b1;
          rst_axil_n = 1'b1;
        end
      join
      if (!aborted && data !== 32'h1 && data !== 32'h0) fail($sformatf("STATUS %08h read across a reset", data));
      status_check(1'b0);
    end
  endtask

  task automatic test_resets();
    logic [63:0] captured;

    preload();

    // Core reset alone, mid-traffic, released on even and odd edges
    core_reset_mid_traffic(0);
    core_reset_mid_traffic(1);
    check_access_after_reset(0);
    check_access_after_reset(1);

    // wr_last error survives rst_axil_n and is cleared by rst_core_n
    queue_descriptor(make_descriptor(1'b1, 12'h240, 12'h0, 8'h0, 8'h7), 0, 1'b1);
    drain();
    axil_reset_pulse(6);
    wait_cycles(10);
    status_check(1'b0);
    core_reset_pulse(4);
    wait_cycles(10);
    status_check(1'b0);

    // rst_axil_n alone in mid-traffic, asserted in eight successive core cycles
    preload();
    for (int offset = 0; offset < 8; offset++) axil_reset_case(offset, offset % 3 == 1);

    // rst_axil_n alone under a fabric master that keeps presenting, at each point of its transfers
    for (int lead = 0; lead < 4; lead++) begin
      for (int offset = 0; offset < 2; offset++) begin
        axil_reset_under_master(lead, offset, 1'b0);
        axil_reset_under_master(lead, offset, 1'b1);
      end
    end

    // Later traffic at full rate over every sub-bank
    preload();
    for (int i = 0; i < 8; i++) send(1'b0, 12'(i * 512), 12'h0, 8'h0, 8'hFF);
    drain();

    // jtag_trst_n alone in mid-traffic changes nothing on the cluster side
    preload();
    start_background_traffic(40);
    wait_cycles(80);
    trst_pulse(100.0);
    tap_enter_idle();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %08h in the first TCK cycles after jtag_trst_n", captured[31:0]));
    stop_background_traffic();
    drain();

    // All three together, mid-traffic, at their minimum lengths
    start_background_traffic(30);
    wait_cycles(70);
    fork
      core_reset_pulse(4);
      axil_reset_pulse(6);
      trst_pulse(100.0);
    join
    stop_background_traffic();
    reg_check(REG_CTRL, 32'h0);
    drain();
    tap_enter_idle();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after all resets", captured[31:0]));

    // Resets in each cycle of a transfer between clocks
    reset_sweep_axil(1'b0);
    reset_sweep_axil(1'b1);
    reset_sweep_status(1'b1);
    reset_sweep_status(1'b0);

    // Traffic after all of it
    preload();
    start_background_traffic(30);
    stop_background_traffic();
    drain();
  endtask

  // ----------------------------------------------------------------------
  // Test: TAP and MBIST
  // ----------------------------------------------------------------------

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] captured;
    logic [63:0] pattern;
    tap_instruction(code);
    pattern = {random_word(), random_word()};
    tap_data(16, pattern, captured);
    if (captured[0] !== 1'b0) fail($sformatf("bypass register of IR %b did not capture 0", code));
    if (captured[15:1] !== pattern[14:0])
      fail($sformatf("IR %b: 16-bit shift gave %04h for %04h, not a 1-bit bypass", code, captured[15:0], pattern[15:0]));
  endtask

  // Test length on an idle block
  // The specification measures req_ready low for 5,136 clk cycles from the Update-DR. The core
  // acts on the start bit within four clk edges, so the figure may come out up to three less.
  localparam int MBIST_HOLD_CYCLES = 5136;
  localparam int MBIST_HOLD_SPREAD = 3;

  longint mbist_length;
  longint mbist_shortest;
  longint mbist_longest;
  initial begin
    mbist_shortest = -1;
    mbist_longest = -1;
  end

  task automatic mbist_hold_check();
    while (req_ready !== 1'b1 && cycle - start_rise_cycle < 200000) @(posedge clk);
    mbist_length = cycle - start_rise_cycle;
    $display("MBIST test held requests for %0d cycles", mbist_length);
    if (mbist_length < 2560) fail($sformatf("MBIST test held requests for %0d cycles, at least 2560 specified", mbist_length));
    if (mbist_length > MBIST_HOLD_CYCLES || mbist_length < MBIST_HOLD_CYCLES - MBIST_HOLD_SPREAD)
      fail($sformatf("MBIST test held requests for %0d cycles, %0d to %0d expected", mbist_length,
                     MBIST_HOLD_CYCLES - MBIST_HOLD_SPREAD, MBIST_HOLD_CYCLES));
    if (mbist_shortest < 0 || mbist_length < mbist_shortest) mbist_shortest = mbist_length;
    if (mbist_longest < 0 || mbist_length > mbist_longest) mbist_longest = mbist_length;
  endtask

  // On an idle block req_ready is low for the whole test
  task automatic mbist_run_and_check(logic [23:0] expected_fail);
    mbist_window = 1'b1;
    mbist_start();

    // The start clears done and the fail bits of the last test
    reg_check(REG_MBIST_FAIL, 32'h0);
    status_check(1'b1);
    mbist_hold_check();
    mbist_wait(expected_fail, 400);
    memory_forget_all();
    reg_check(REG_MBIST_FAIL, {8'h0, expected_fail});
    mbist_window = 1'b0;
    status_check(1'b0);
  endtask

  // A write presented so that it is accepted at the fifth clk edge after the start bit's
  // update, with its beats held for LATE_BEAT_CYCLES after the start's TAP sequence ends
  localparam int LATE_BEAT_CYCLES = 60;

  task automatic late_write_at_start(bit cancel);
    longint completion_before;
    longint accept_limit;

    mbist_stop();
    preload();
    completion_before = completions_seen;
    mbist_window = 1'b1;
    hold_writes = 1'b1;
    fork
      mbist_start();
      begin
        wait (start_rise_cycle > cycle - 4);
        accept_limit = start_rise_cycle + 6;
        repeat (3) @(posedge clk);
        send(1'b1, 12'h4C0, 12'h0, 8'h0, 8'h3F);
        while (request_queue.size() > 0 && cycle <= accept_limit) @(posedge clk);
        if (request_queue.size() > 0) fail("write presented at the fifth clk edge after the MBIST start was not accepted");
      end
    join
    wait_cycles(LATE_BEAT_CYCLES);
    if (completions_seen != completion_before) fail("write completed before its beats were sent");

    // Cancelled while pending: nothing was overwritten
    if (cancel) begin
      trst_pulse(100.0);
      memory_recall_after_cancel();
      hold_writes = 1'b0;
      tap_enter_idle();
      drain();
      mbist_window = 1'b0;
      for (int i = 0; i < 16; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
      drain();
      return;
    end

    hold_writes = 1'b0;
    while (completions_seen == completion_before && cycle - start_rise_cycle < 20000) @(posedge clk);
    if (completions_seen == completion_before) fail("write accepted at the fifth clk edge never completed");
    while (req_ready !== 1'b1 && cycle - start_rise_cycle < 20000) @(posedge clk);
    if (cycle - last_completion_cycle < 2560)
      fail($sformatf("MBIST test ended %0d cycles after the write's completion, so it did not run wholly after it",
                     cycle - last_completion_cycle));
    mbist_wait(24'h0, 400);
    mbist_window = 1'b0;
    drain();
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic        done;
    logic [23:0] fail_bits;
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;

    // IDCODE selected by the reset, then by instruction
    tap_enter_idle();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE after reset %08h", captured[31:0]));
    tap_instruction(IR_IDCODE);
    tap_data(40, 64'hAA_0000_0000, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %08h", captured[31:0]));
    if (captured[39:32] !== 8'h00) fail($sformatf("bits after IDCODE %02h, expected the shifted-in zeros", captured[39:32]));

    // Shifts that pause in the middle
    tap_shift(1'b0, 32, 64'h0, captured, 13);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %08h through Pause-DR", captured[31:0]));
    tap_shift(1'b1, 4, 64'hF, captured, 1);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("IR captured %b through Pause-IR", captured[3:0]));
    tap_data(8, 64'hA5, captured);
    if (captured[0] !== 1'b0 || captured[7:1] !== 7'h25) fail($sformatf("bypass after a paused IR shift gave %02h", captured[7:0]));
    tap_instruction(IR_IDCODE);

    // IR length and capture value
    tap_shift(1'b1, 8, 64'h0000_001F, captured);
    if (captured[3:0] !== IR_CAPTURE || captured[7:4] !== 4'hF) fail($sformatf("8-bit IR shift gave %02h", captured[7:0]));
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE) fail("IR after an 8-bit shift is not IDCODE");

    // Bypass for BYPASS, EXTEST, SAMPLE/PRELOAD and every unused code
    check_bypass(IR_BYPASS);
    check_bypass(IR_EXTEST);
    check_bypass(IR_SAMPLE_PRELOAD);
    for (int code = 3; code < 15; code++) if (code != 8 && code != 9) check_bypass(4'(code));

    // Reset by TMS selects IDCODE
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE) fail("IDCODE not selected after Test-Logic-Reset");

    // Status before any test
    mbist_status(done, fail_bits);
    if (done !== 1'b0 || fail_bits !== 24'h0) fail($sformatf("MBIST status %b/%06h before a test", done, fail_bits));

    // MBIST, all pass, then a core reset while start stays 1 must not run it again
    preload();
    mbist_run_and_check(24'h0);
    for (int i = 0; i < 4; i++) send(1'b1, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    drain();
    core_reset_pulse(4);
    wait_cycles(12);
    if (req_ready !== 1'b1) fail("req_ready low after a core reset with MBIST start held");
    for (int i = 0; i < 4; i++) send(1'b1, 12'(1024 + i * 256), 12'h0, 8'h0, 8'hFF);
    for (int i = 0; i < 8; i++) begin
      wait_cycles(600);
      status_check(1'b0);
    end
    mbist_status(done, fail_bits);
    if (done !== 1'b1 || fail_bits !== 24'h0) fail($sformatf("MBIST status %b/%06h after a core reset", done, fail_bits));
    for (int i = 0; i < 8; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    drain();
    mbist_stop();

    // MBIST requested while traffic waits, as the first test after a core reset: requests stall, then proceed
    core_reset_pulse(4);
    mbist_stop();
    preload();
    read_ready_pct = 0;
    for (int i = 0; i < 6; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    wait_cycles(200);
    mbist_window = 1'b1;
    mbist_start();
    wait_cycles(40);
    mbist_blocks_requests = 1'b1;
    for (int i = 0; i < 4; i++) send(1'b1, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    for (int i = 0; i < 4; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    wait_cycles(300);
    axil_read(REG_STATUS, data, response, aborted);
    if (data[3] !== 1'b1) fail($sformatf("STATUS.mbist_busy is 0 while MBIST waits for the datapath (STATUS %08h)", data));
    read_ready_pct = 100;
    mbist_blocks_requests = 1'b0;
    fail_bits = 24'h0;
    done = 1'b0;
    while (done !== 1'b1) begin
      tap_idle(20);
      mbist_status(done, fail_bits);
      if (cycle > watchdog_cycles) break;
    end
    model_mbist_done = 1'b1;
    model_mbist_fail = 24'h0;
    if (fail_bits !== 24'h0) fail($sformatf("MBIST fail bits %06h after traffic", fail_bits));
    mbist_window = 1'b0;
    drain();
    mbist_stop();

    // A read presented in each cycle around the rise of the start bit: one accepted before the
    // sixth clk edge is served with the old data before the test overwrites the memory
    for (int offset = 3; offset < 5; offset++) begin
      mbist_stop();
      send(1'b1, 12'h4C0, 12'h0, 8'h0, 8'h3F);
      drain();
      mbist_window = 1'b1;
      fork
        mbist_start();
        begin
          wait (start_rise_cycle > cycle - 4);
          repeat (offset) @(posedge clk);
          send(1'b0, 12'h4C0 + 12'(4 * offset), 12'h0, 8'h0, 8'h7);
        end
      join
      mbist_wait(24'h0, 400);
      mbist_window = 1'b0;
      drain();
    end

    // A write accepted at the fifth clk edge, the last before requests are blocked, with its
    // beats held back. The test waits for them, then runs wholly after the write's completion.
    late_write_at_start(1'b0);

    // The same write with the pending test cancelled by jtag_trst_n. Memory is kept, and the
    // write lands when its beats come.
    late_write_at_start(1'b1);

    // Test-Logic-Reset through TMS neither stops a test nor clears the status word
    mbist_window = 1'b1;
    mbist_start();
    wait_cycles(400);
    tap_reset_by_tms();
    mbist_wait(24'h0, 400);
    mbist_window = 1'b0;
    status_check(1'b0);
    tap_reset_by_tms();
    mbist_status(done, fail_bits);
    if (done !== 1'b1) fail("MBIST status word lost its done bit in Test-Logic-Reset");

    // A core reset stops a running test: done stays 0
    mbist_window = 1'b1;
    mbist_start();
    wait_cycles(500);
    core_reset_pulse(4);
    model_mbist_done = 1'b0;
    model_mbist_fail = 24'h0;
    wait_cycles(20);
    mbist_window = 1'b0;
    status_check(1'b0);
    mbist_status(done, fail_bits);
    if (done !== 1'b0) fail("MBIST status shows done after a core reset stopped the test");
    for (int i = 0; i < 4; i++) send(1'b1, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    for (int i = 0; i < 4; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    drain();
    mbist_stop();
    mbist_run_and_check(24'h0);
    mbist_stop();

    // A core reset cancels a pending test, and memory is kept
    preload();
    read_ready_pct = 0;
    for (int i = 0; i < 4; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    wait_cycles(200);
    mbist_window = 1'b1;
    mbist_start();
    wait_cycles(40);
    axil_read(REG_STATUS, data, response, aborted);
    if (data[3] !== 1'b1) fail($sformatf("STATUS.mbist_busy is 0 while a test is pending (STATUS %08h)", data));
    memory_recall_after_cancel();
    core_reset_pulse(4);
    read_ready_pct = 100;
    wait_cycles(20);
    mbist_window = 1'b0;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(400);
      status_check(1'b0);
    end
    for (int i = 0; i < 16; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    drain();
    mbist_stop();

    // TAP reset aborts a running MBIST and clears its flags
    mbist_window = 1'b1;
    mbist_start();
    wait_cycles(300);
    axil_read(REG_STATUS, data, response, aborted);
    if (data[3] !== 1'b1) fail($sformatf("STATUS.mbist_busy is 0 while MBIST runs (STATUS %08h)", data));
    trst_pulse(100.0);
    memory_forget_all();
    tap_enter_idle();
    wait_cycles(20);
    mbist_window = 1'b0;
    status_check(1'b0);
    reg_check(REG_MBIST_FAIL, 32'h0);
    mbist_status(done, fail_bits);
    if (done !== 1'b0 || fail_bits !== 24'h0) fail($sformatf("MBIST status %b/%06h after jtag_trst_n", done, fail_bits));
    for (int i = 0; i < 16; i++) send(1'b1, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    for (int i = 0; i < 16; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    drain();

    // jtag_trst_n in each TCK cycle of the start write
    for (int offset = 0; offset < 8; offset++) begin
      mbist_window = 1'b1;
      fork
        mbist_start();
        begin
          repeat (16 + offset) @(posedge jtag_tck);
          trst_pulse(100.0);
        end
      join
      memory_forget_all();
      tap_enter_idle();
      wait_cycles(30);
      mbist_window = 1'b0;
      status_check(1'b0);
      reg_check(REG_MBIST_FAIL, 32'h0);
      send(1'b1, 12'h600, 12'h0, 8'h0, 8'h3F);
      send(1'b0, 12'h600, 12'h0, 8'h0, 8'h3F);
      drain();
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: MBIST with a faulty macro
  // ----------------------------------------------------------------------

  // Update-DR of the start bit while the core is in reset, margin clk cycles before rst_core_n rises.
  // A refused start leaves the flags of the last test and the memory as they were, and the status
  // word cleared by the rise of the start bit. A start that is taken runs a whole test.
  task automatic start_in_core_reset(input logic [23:0] expected, input int margin, input bit refused);
    logic        done;
    logic [23:0] fail_bits;
    longint      reset_cycle;
    bit          started;

    mbist_stop();
    send(1'b1, 12'h900, 12'h0, 8'h0, 8'hFF);
    drain();

    // The bench's own view of a test starting at the rise is dropped, so that memory stays known
    wait_reset_slot();
    rst_core_n = 1'b0;
    start_rise_cycle = -100000;
    reset_cycle = cycle;
    flush_core_side();
    table_to_defaults();
    mbist_window = 1'b1;
    fork
      mbist_start();
      begin
        wait (start_rise_cycle > reset_cycle);
        start_rise_cycle = -100000;
        repeat (margin) @(posedge clk);
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    wait_cycles(40);
    started = (req_ready !== 1'b1);
    $display("start bit written %0d clk cycles before rst_core_n rose: %s", margin, started ? "test" : "no test");
    if (started && refused)
      fail($sformatf("a start bit written %0d clk cycles before rst_core_n rose started a test", margin));

    if (started) begin
      mbist_wait(expected, 400);
      memory_forget_all();
      reg_check(REG_MBIST_FAIL, {8'h0, expected});
    end else begin
      model_mbist_done = 1'b1;
      model_mbist_fail = expected;
      mbist_window = 1'b0;
      status_check(1'b0);
      reg_check(REG_MBIST_FAIL, {8'h0, expected});
      mbist_status(done, fail_bits);
      if (done !== 1'b0 || fail_bits !== 24'h0)
        fail($sformatf("status word %b/%06h after a start bit written in core reset, cleared expected", done, fail_bits));
      send(1'b0, 12'h900, 12'h0, 8'h0, 8'hFF);
      drain();
      status_check(1'b0);
    end
    mbist_window = 1'b0;
  endtask

  task automatic test_mbist_fault();
    logic [23:0] expected;
    logic        done;
    logic [23:0] fail_bits;
    logic [63:0] captured;
    int          scan_cycles;

    if (mbist_faults == 24'h0) begin
      fail("test=mbist_fault needs +mbist_fault=N, or a list of N, with N in 0..23");
      return;
    end
    // The model puts the fault of an odd macro number on an even bit column, stuck at 1, and that of
    // an even number on an odd column, stuck at 0 where the last read of March C- expects 0, so that
    // only the reads of the paired elements find it. A list of all 24 checks both halves in every slice.
    expected = mbist_faults;
    for (int macro = 0; macro < 24; macro++) begin
      if (expected[macro] && macro >= 8) faulty_place[((macro - 8) << 8) | ((macro * 37 + 11) % 256)] = 1'b1;
      if (expected[macro] && macro < 8) unchecked_lanes[macro / 2] = 1'b1;
    end
    preload();
    mbist_run_and_check(expected);

    // R9: a core reset in each TCK cycle of a status capture, in the run with one sub-bank fault only
    // to keep the runs short
    scan_cycles = ($countones(expected) == 1 && expected[23:8] != 16'h0) ? 4 + 4 + 2 + 3 + 25 + 2 : 0;
    for (int offset = 0; offset < scan_cycles; offset++) begin
      fork
        mbist_status(done, fail_bits);
        begin
          @(negedge jtag_tck);
          repeat (offset) @(negedge jtag_tck);
          #(random_below(20000) / 1000.0);
          #(RESET_NS);
          rst_core_n = 1'b0;
          flush_core_side();
          table_to_defaults();
          repeat (4) @(posedge clk);
          #(RESET_NS);
          rst_core_n = 1'b1;
        end
      join
      if (done !== 1'b1 || fail_bits !== expected)
        fail($sformatf("core reset at TCK cycle %0d of a status capture: done %b, fail %06h, expected 1, %06h",
                       offset, done, fail_bits, expected));
    end
    reg_check(REG_MBIST_FAIL, {8'h0, expected});
    status_check(1'b0);

    // Traffic after MBIST
    for (int i = 0; i < 16; i++) send(1'b1, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    for (int i = 0; i < 16; i++) send(1'b0, 12'(i * 256), 12'h0, 8'h0, 8'hFF);
    drain();

    // A second test clears the flags at its start and reports the same fault
    mbist_stop();
    mbist_run_and_check(expected);

    // A start written while rst_core_n is low, more than eight clk cycles and then two cycles
    // before its rise, and a test once the host has written 0 and then 1
    start_in_core_reset(expected, 24, 1'b1);
    start_in_core_reset(expected, 2, 1'b0);
    mbist_stop();
    mbist_run_and_check(expected);

    // The TAP reset clears the flags
    trst_pulse(100.0);
    tap_enter_idle();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE) fail("IDCODE after jtag_trst_n");
    mbist_status(done, fail_bits);
    if (done !== 1'b0 || fail_bits !== 24'h0) fail($sformatf("MBIST status %b/%06h after jtag_trst_n", done, fail_bits));
    reg_check(REG_MBIST_FAIL, 32'h0);
    status_check(1'b0);

    // Fault walk over the bit columns
    // One test for each step of the memory models' fault walk, with the faults of all listed
    // macros moved together. A sub-bank compare unit sees one wrong bit in each test, and over
    // 64 steps every column of both halves, stuck at 0 and at 1, reaches its AND and OR trees
    // in one of the four slices. Each register file compare unit sees every column.
    // A run may take only the steps from fault_walk_first on, so that the walk can be split.
    if (fault_walk > fault_walk_first) begin
      tap_instruction(IR_MBIST_CTRL);
      tap_data(1, 64'h0, captured);
    end
    for (int step = fault_walk_first; step < fault_walk; step++) begin
      fault_walk_step = step;
      mbist_walk_test(expected);
    end
    if (fault_walk > fault_walk_first)
      $display("fault walk: steps %0d to %0d, tests held requests for %0d to %0d cycles", fault_walk_first,
               fault_walk - 1, mbist_shortest, mbist_longest);
    fault_walk_step = -1;
  endtask

  // One test of the fault walk, with MBIST_CTRL selected and the start bit at 0. The bit is
  // written back to 0 while the test runs, which does not stop it, to save a shift per test.
  task automatic mbist_walk_test(logic [23:0] expected_fail);
    logic [63:0] captured;
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    mbist_window = 1'b1;
    tap_data(1, 64'h1, captured);
    if (captured[0] !== 1'b0) fail($sformatf("MBIST_CTRL captured %b, start bit is 0", captured[0]));
    tap_data(1, 64'h0, captured);
    if (captured[0] !== 1'b1) fail($sformatf("MBIST_CTRL captured %b, start bit is 1", captured[0]));
    mbist_hold_check();
    model_mbist_done = 1'b1;
    model_mbist_fail = expected_fail;
    axil_read(REG_MBIST_FAIL, data, response, aborted);
    if (response !== RESP_OKAY || data !== {8'h0, expected_fail})
      fail($sformatf("fault walk step %0d: MBIST_FAIL %08h, expected %08h", fault_walk_step, data,
                     {8'h0, expected_fail}));
    status_check(1'b0);
    memory_forget_all();
    mbist_window = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Address map against the model's vectors
  // ----------------------------------------------------------------------

  logic [23:0] address_vectors [0:4095];

  task automatic check_address_map();
    $readmemh("tests/cases/address_map.hex", address_vectors);
    for (int s = 0; s < SECTORS; s++) begin
      if (address_vectors[s] !== {fine_index(12'(s)), coarse_index(12'(s))})
        fail($sformatf("bench address map differs from the model at sector %03h", s));
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    @(posedge sample);
    check_address_map();
    power_on_reset();
    case (test_name)
      "unit_stride":    test_unit_stride();
      "tile_2d":        test_tile_2d();
      "power_workload": test_power_workload();
      "random":         test_random();
      "directed":       test_directed();
      "axil":           test_axil();
      "resets":         test_resets();
      "tap":            test_tap();
      "mbist_fault":    test_mbist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (completions_seen == 0 && descriptors_accepted > 0 && test_name != "tap") begin
      $display("note: no write completions in this run");
    end
    finished = 1'b1;
    $display("run %s: %0d descriptors, %0d sectors read, %0d completions, %0d cycles", test_name,
             descriptors_accepted, sectors_read, completions_seen, cycle);
    if (tdo_outside_shift > 0) $display("jtag_tdo changed outside Shift-IR and Shift-DR %0d times", tdo_outside_shift);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
