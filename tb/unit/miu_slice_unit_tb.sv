// ----------------------------------------------------------------------
// miu_slice_unit_tb.sv    Self-checking unit testbench of the slice
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module miu_slice_unit_tb;

  import miu_pkg::*;

  localparam int DEPTH       = SUBBANK_QUEUE_DEPTH;
  localparam int ROWS        = 1 << ROW_BITS;
  localparam int TAGS        = 1 << TAG_BITS;
  localparam int PORTS       = 2;
  localparam int MBIST_LIMIT = 20000;

  typedef struct packed {
    logic                   valid;
    logic                   write;
    logic [1:0]             bank;
    logic [ROW_BITS-1:0]    row;
    logic [SECTOR_BITS-1:0] data;
  } sub_request_t;

  typedef struct packed {
    sub_request_t port0;
    sub_request_t port1;
  } request_pair_t;

  // ----------------------------------------------------------------------
  // Clock, reset and design
  // ----------------------------------------------------------------------

  real period_ns = 0.909;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [3:0]             scan_in = '0;
  logic [3:0]             scan_out;

  logic                   req0_valid = 1'b0;
  logic                   req0_write = 1'b0;
  logic [1:0]             req0_subbank = '0;
  logic [ROW_BITS-1:0]    req0_row = '0;
  logic [TAG_BITS-1:0]    req0_tag = '0;
  logic [SECTOR_BITS-1:0] req0_data = '0;
  logic                   req1_valid = 1'b0;
  logic                   req1_write = 1'b0;
  logic [1:0]             req1_subbank = '0;
  logic [ROW_BITS-1:0]    req1_row = '0;
  logic [TAG_BITS-1:0]    req1_tag = '0;
  logic [SECTOR_BITS-1:0] req1_data = '0;

  logic                   ret0_valid;
  logic [TAG_BITS-1:0]    ret0_tag;
  logic [SECTOR_BITS-1:0] ret0_data;
  logic                   ret1_valid;
  logic [TAG_BITS-1:0]    ret1_tag;
  logic [SECTOR_BITS-1:0] ret1_data;
  logic [SUBBANKS-1:0]    credit_queue;
  logic [1:0]             credit_return = '0;
  logic                   mbist_run = 1'b0;
  logic                   mbist_done;
  logic [SUBBANKS-1:0]    mbist_fail;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  miu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (req0_valid),
    .req0_write    (req0_write),
    .req0_subbank  (req0_subbank),
    .req0_row      (req0_row),
    .req0_tag      (req0_tag),
    .req0_data     (req0_data),
    .req1_valid    (req1_valid),
    .req1_write    (req1_write),
    .req1_subbank  (req1_subbank),
    .req1_row      (req1_row),
    .req1_tag      (req1_tag),
    .req1_data     (req1_data),
    .ret0_valid    (ret0_valid),
    .ret0_tag      (ret0_tag),
    .ret0_data     (ret0_data),
    .ret1_valid    (ret1_valid),
    .ret1_tag      (ret1_tag),
    .ret1_data     (ret1_data),
    .credit_queue  (credit_queue),
    .credit_return (credit_return),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ----------------------------------------------------------------------
  // Reference model state
  // ----------------------------------------------------------------------

  int unsigned            cycle = 0;
  int                     errors = 0;
  bit                     checking = 1'b0;

  logic [SECTOR_BITS-1:0] memory_model [SUBBANKS][ROWS];
  bit                     memory_known [SUBBANKS][ROWS];

  bit                     tag_busy  [TAGS];
  bit                     tag_known [TAGS];
  logic [SECTOR_BITS-1:0] tag_data  [TAGS];
  int                     tag_bank  [TAGS];
  int unsigned            tag_issue [TAGS];
  int                     next_tag = 0;

  int                     queue_credits [SUBBANKS];
  int                     slots_held [PORTS];
  int                     outstanding = 0;
  int                     served [SUBBANKS];

  int unsigned            issued_subs = 0;
  int unsigned            issued_reads = 0;
  int unsigned            returned_reads = 0;
  int unsigned            dropped_reads = 0;
  int unsigned            checked_reads = 0;
  int unsigned            min_latency = 32'hffff_ffff;
  int unsigned            max_latency = 0;
  int unsigned            double_returns = 0;

  logic [TAG_BITS-1:0]    last_tag  [PORTS];
  logic [SECTOR_BITS-1:0] last_data [PORTS];

  request_pair_t          directed_queue [$];

  // Level requests from the test sequence, driven from flops
  bit                     reset_request = 1'b1;
  bit                     run_request = 1'b0;

  // Traffic knobs, set by the test sequence
  bit                     random_enable = 1'b0;
  int                     issue_pct = 80;
  int                     write_pct = 50;
  int                     release_pct = 100;
  logic [SUBBANKS-1:0]    bank_enable = '1;
  logic [ROW_BITS-1:0]    row_mask = '1;
  logic [1:0]             port_hold = '0;
  bit                     fill_reads = 1'b0;
  int                     fill_bank = 0;
  int                     stream_mode = 0;
  bit                     stream_phase = 1'b0;
  bit                     fairness_check = 1'b0;
  int unsigned            latency_limit = 2000;

  function automatic logic [SECTOR_BITS-1:0] random_sector();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "too many errors");
    end
  endtask

  task automatic forget_memory();
    for (int bank = 0; bank < SUBBANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        memory_known[bank][row] = 1'b0;
      end
    end
  endtask

  task automatic reset_model();
    for (int bank = 0; bank < SUBBANKS; bank++) begin
      queue_credits[bank] = DEPTH;
      served[bank]        = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      slots_held[port] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    dropped_reads += outstanding;
    outstanding    = 0;
    checking       = 1'b0;
    directed_queue.delete();
  endtask

  function automatic sub_request_t random_sub(logic write);
    sub_request_t sub;
    int           bank;
    bank = $urandom_range(SUBBANKS - 1);
    while (!bank_enable[bank]) begin
      bank = $urandom_range(SUBBANKS - 1);
    end
    sub.valid = ($urandom_range(99) < issue_pct);
    sub.write = write;
    sub.bank  = 2'(bank);
    sub.row   = ROW_BITS'($urandom()) & row_mask;
    sub.data  = random_sector();
    return sub;
  endfunction

  // Next traffic of this cycle, before the credit check
  function automatic request_pair_t next_pair();
    request_pair_t pair;
    pair = '0;
    if (directed_queue.size() > 0) begin
      pair = directed_queue[0];
    end else if (stream_mode == 1) begin
      pair.port0.valid = 1'b1;
      pair.port0.bank  = stream_phase ? 2'd2 : 2'd0;
      pair.port0.row   = ROW_BITS'($urandom());
      pair.port1.valid = 1'b1;
      pair.port1.bank  = stream_phase ? 2'd3 : 2'd1;
      pair.port1.row   = ROW_BITS'($urandom());
    end else if (stream_mode == 2) begin
      pair.port0.valid = 1'b1;
      pair.port0.write = 1'b1;
      pair.port0.bank  = 2'd2;
      pair.port0.row   = ROW_BITS'($urandom());
      pair.port0.data  = random_sector();
    end else if (fill_reads) begin
      pair.port0.valid = 1'b1;
      pair.port0.bank  = 2'(fill_bank);
      pair.port0.row   = ROW_BITS'($urandom());
      pair.port1.valid = 1'b1;
      pair.port1.bank  = 2'(fill_bank + 1);
      pair.port1.row   = ROW_BITS'($urandom());
    end else if (random_enable) begin
      pair.port0 = random_sub($urandom_range(99) < write_pct);
      pair.port1 = random_sub($urandom_range(99) < write_pct);
    end
    return pair;
  endfunction

  function automatic int allocate_tag();
    for (int step = 0; step < TAGS; step++) begin
      int tag;
      tag = (next_tag + step) % TAGS;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  // Apply one sub-request to the model, in issue order
  task automatic model_issue(sub_request_t sub, output logic [TAG_BITS-1:0] tag);
    int new_tag;
    tag = TAG_BITS'($urandom());
    queue_credits[sub.bank]--;
    issued_subs++;
    if (sub.write) begin
      memory_model[sub.bank][sub.row] = sub.data;
      memory_known[sub.bank][sub.row] = 1'b1;
    end else begin
      new_tag = allocate_tag();
      if (new_tag < 0) begin
        fail("no free tag");
        new_tag = 0;
      end
      tag                = TAG_BITS'(new_tag);
      tag_busy[tag]      = 1'b1;
      tag_known[tag]     = memory_known[sub.bank][sub.row];
      tag_data[tag]      = memory_model[sub.bank][sub.row];
      tag_bank[tag]      = int'(sub.bank);
      tag_issue[tag]     = cycle;
      outstanding++;
      issued_reads++;
    end
  endtask

  // Check one returned sector
  task automatic model_return(int port, logic [TAG_BITS-1:0] tag, logic [SECTOR_BITS-1:0] data);
    int unsigned latency;
    slots_held[port]++;
    if (slots_held[port] > RETURN_CREDITS) begin
      fail($sformatf("port %0d returned a sector without a credit", port));
    end
    if (!tag_busy[tag]) begin
      fail($sformatf("port %0d returned tag %0d, which has no read outstanding", port, tag));
      return;
    end
    if (tag_known[tag] && data !== tag_data[tag]) begin
      fail($sformatf("tag %0d (sub-bank %0d) read %h, expected %h", tag, tag_bank[tag], data, tag_data[tag]));
    end
    if (tag_known[tag]) begin
      checked_reads++;
    end
    latency = cycle - tag_issue[tag];
    if (latency < min_latency) begin
      min_latency = latency;
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
    tag_busy[tag] = 1'b0;
    outstanding--;
    returned_reads++;
    served[tag_bank[tag]]++;
  endtask

  // ----------------------------------------------------------------------
  // Top model: issue under credits, return slots, checks
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    logic [1:0]          release_now;
    request_pair_t       pair;
    int                  need [SUBBANKS];
    logic [TAG_BITS-1:0] tag0;
    logic [TAG_BITS-1:0] tag1;
    logic                fits;

    cycle++;
    rst_n       <= !reset_request;
    mbist_run   <= run_request;
    release_now = '0;
    tag0        = '0;
    tag1        = '0;

    if (!rst_n) begin
      reset_model();
      req0_valid    <= 1'b0;
      req1_valid    <= 1'b0;
      credit_return <= '0;
    end else begin

      if (scan_out !== '0) begin
        fail("scan_out is not tied low");
      end

      // Queue credits come back
      for (int bank = 0; bank < SUBBANKS; bank++) begin
        if (credit_queue[bank] === 1'b1) begin
          queue_credits[bank]++;
          if (queue_credits[bank] > DEPTH) begin
            fail($sformatf("sub-bank %0d returned more queue credits than it holds", bank));
          end
        end else if (credit_queue[bank] !== 1'b0) begin
          fail($sformatf("credit_queue[%0d] is unknown", bank));
        end
      end

      // Returns and their hold
      if (ret0_valid === 1'b1 && ret1_valid === 1'b1) begin
        double_returns++;
      end
      if (ret0_valid === 1'b1) begin
        model_return(0, ret0_tag, ret0_data);
      end else if (ret0_valid !== 1'b0) begin
        fail("ret0_valid is unknown");
      end else if (checking && (ret0_tag !== last_tag[0] || ret0_data !== last_data[0])) begin
        fail("ret0 tag or data changed without a sector");
      end
      if (ret1_valid === 1'b1) begin
        model_return(1, ret1_tag, ret1_data);
      end else if (ret1_valid !== 1'b0) begin
        fail("ret1_valid is unknown");
      end else if (checking && (ret1_tag !== last_tag[1] || ret1_data !== last_data[1])) begin
        fail("ret1 tag or data changed without a sector");
      end
      last_tag[0]  = ret0_tag;
      last_data[0] = ret0_data;
      last_tag[1]  = ret1_tag;
      last_data[1] = ret1_data;
      checking     = 1'b1;

      // Round robin among backlogged sub-banks
      if (fairness_check) begin
        int most;
        int least;
        most  = served[0];
        least = served[0];
        for (int bank = 1; bank < SUBBANKS; bank++) begin
          most  = (served[bank] > most) ? served[bank] : most;
          least = (served[bank] < least) ? served[bank] : least;
        end
        if (most - least > 2) begin
          fail($sformatf("reads served unevenly: %0d %0d %0d %0d", served[0], served[1], served[2], served[3]));
        end
      end

      // Outstanding reads age
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_busy[tag] && cycle - tag_issue[tag] > latency_limit) begin
          fail($sformatf("tag %0d of sub-bank %0d waited more than %0d cycles", tag, tag_bank[tag], latency_limit));
          tag_busy[tag] = 1'b0;
          outstanding--;
        end
      end

      // Return slots freed, at most one a port each cycle
      for (int port = 0; port < PORTS; port++) begin
        if (slots_held[port] > 0 && !port_hold[port] && $urandom_range(99) < release_pct) begin
          release_now[port] = 1'b1;
          slots_held[port]--;
        end
      end
      credit_return <= release_now;

      // Issue
      pair = next_pair();
      for (int bank = 0; bank < SUBBANKS; bank++) begin
        need[bank] = 0;
      end
      if (pair.port0.valid) begin
        need[pair.port0.bank]++;
      end
      if (pair.port1.valid) begin
        need[pair.port1.bank]++;
      end
      fits = 1'b1;
      for (int bank = 0; bank < SUBBANKS; bank++) begin
        if (need[bank] > queue_credits[bank]) begin
          fits = 1'b0;
        end
      end
      if (!fits && directed_queue.size() == 0) begin
        // Random and stream traffic drop what has no credit, port 0 first
        fits = 1'b1;
        if (pair.port0.valid && queue_credits[pair.port0.bank] == 0) begin
          pair.port0.valid = 1'b0;
        end
        if (pair.port1.valid && queue_credits[pair.port1.bank] < (pair.port0.valid && pair.port0.bank == pair.port1.bank ? 2 : 1)) begin
          pair.port1.valid = 1'b0;
        end
      end
      if (!fits) begin
        pair = '0;
      end else if (directed_queue.size() > 0) begin
        void'(directed_queue.pop_front());
      end
      if (fill_reads && (pair.port0.valid || pair.port1.valid)) begin
        fill_bank = (fill_bank + 2) % SUBBANKS;
      end
      if (stream_mode == 1 && pair.port0.valid && pair.port1.valid) begin
        stream_phase = !stream_phase;
      end
      if (pair.port0.valid) begin
        model_issue(pair.port0, tag0);
      end
      if (pair.port1.valid) begin
        model_issue(pair.port1, tag1);
      end
      req0_valid   <= pair.port0.valid;
      req0_write   <= pair.port0.write;
      req0_subbank <= pair.port0.bank;
      req0_row     <= pair.port0.row;
      req0_tag     <= tag0;
      req0_data    <= pair.port0.data;
      req1_valid   <= pair.port1.valid;
      req1_write   <= pair.port1.write;
      req1_subbank <= pair.port1.bank;
      req1_row     <= pair.port1.row;
      req1_tag     <= tag1;
      req1_data    <= pair.port1.data;
    end
  end

  // ----------------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    wait_cycles(length);
    reset_request = 1'b0;
    wait_cycles(2);
  endtask

  task automatic quiet();
    random_enable  = 1'b0;
    fill_reads     = 1'b0;
    stream_mode    = 0;
    fairness_check = 1'b0;
  endtask

  // Stop traffic, free every slot and wait for every credit to come home
  task automatic drain(string phase);
    int waited;
    quiet();
    port_hold   = '0;
    release_pct = 100;
    waited      = 0;
    while (directed_queue.size() > 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    while (waited < 5000 && (outstanding > 0 || slots_held[0] > 0 || slots_held[1] > 0 || queue_credits[0] != DEPTH || queue_credits[1] != DEPTH || queue_credits[2] != DEPTH || queue_credits[3] != DEPTH)) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    if (outstanding != 0) begin
      fail($sformatf("%s: %0d reads never returned", phase, outstanding));
    end
    for (int bank = 0; bank < SUBBANKS; bank++) begin
      if (queue_credits[bank] != DEPTH) begin
        fail($sformatf("%s: sub-bank %0d holds %0d of %0d queue credits", phase, bank, queue_credits[bank], DEPTH));
      end
    end
    $display("%s: done at cycle %0d, %0d reads returned so far", phase, cycle, returned_reads);
  endtask

  function automatic sub_request_t make_sub(logic write, int bank, int row, logic [SECTOR_BITS-1:0] data);
    sub_request_t sub;
    sub.valid = 1'b1;
    sub.write = write;
    sub.bank  = 2'(bank);
    sub.row   = ROW_BITS'(row);
    sub.data  = data;
    return sub;
  endfunction

  task automatic push_pair(sub_request_t port0, sub_request_t port1);
    request_pair_t pair;
    pair.port0 = port0;
    pair.port1 = port1;
    directed_queue.push_back(pair);
  endtask

  // Random traffic in several mixes, with a reset in mid-traffic
  task automatic test_random();
    random_enable = 1'b1;

    issue_pct = 80;
    write_pct = 50;
    wait_cycles(3000);
    drain("random uniform");

    random_enable = 1'b1;
    bank_enable   = 4'b0100;
    row_mask      = 8'h03;
    issue_pct     = 100;
    wait_cycles(2000);
    drain("random one sub-bank, four rows");

    random_enable = 1'b1;
    bank_enable   = '1;
    row_mask      = 8'h0f;
    issue_pct     = 90;
    write_pct     = 30;
    for (int step = 0; step < 40; step++) begin
      release_pct = $urandom_range(100);
      port_hold   = 2'($urandom());
      wait_cycles(100);
    end
    drain("random credits withheld");

    random_enable = 1'b1;
    row_mask      = '1;
    write_pct     = 50;
    wait_cycles(500 + $urandom_range(50));
    apply_reset(4);
    forget_memory();
    random_enable = 1'b1;
    wait_cycles(2000);
    drain("random after reset");
  endtask

  // Both ports on one sub-bank and one row, every order
  task automatic test_order();
    logic [SECTOR_BITS-1:0] data [8];
    sub_request_t           none;
    none = '0;
    for (int index = 0; index < 8; index++) begin
      data[index] = random_sector();
    end
    for (int bank = 0; bank < SUBBANKS; bank++) begin
      push_pair(make_sub(1, bank, 5, data[0]), none);
      push_pair(make_sub(1, bank, 5, data[1]), make_sub(0, bank, 5, '0));
      push_pair(make_sub(0, bank, 5, '0),      make_sub(1, bank, 5, data[2]));
      push_pair(make_sub(1, bank, 5, data[3]), make_sub(1, bank, 5, data[4]));
      push_pair(make_sub(0, bank, 5, '0),      make_sub(0, bank, 5, '0));
      push_pair(none,                          make_sub(1, bank, 5, data[5]));
      push_pair(none,                          make_sub(0, bank, 5, '0));
      push_pair(make_sub(1, bank, 6, data[6]), make_sub(1, bank, 5, data[7]));
      push_pair(make_sub(0, bank, 5, '0),      make_sub(0, bank, 6, '0));
    end
    drain("order");

    // Read after write on the next cycle and in the same cycle, at random
    random_enable = 1'b1;
    issue_pct     = 100;
    write_pct     = 50;
    row_mask      = 8'h01;
    for (int step = 0; step < 20; step++) begin
      bank_enable = 4'b0001 << (step % SUBBANKS);
      wait_cycles(100);
    end
    drain("order random");

    // Uncontended read latency
    push_pair(make_sub(1, 3, 9, data[0]), none);
    drain("latency write");
    min_latency = 32'hffff_ffff;
    push_pair(make_sub(0, 3, 9, '0), none);
    drain("latency read");
    if (min_latency != 6) begin
      fail($sformatf("read took %0d edges from the issue flop to the model, expected 6", min_latency));
    end
  endtask

  // Known data in every row, two rows a cycle
  task automatic write_all();
    for (int row = 0; row < ROWS; row++) begin
      push_pair(make_sub(1, 0, row, random_sector()), make_sub(1, 1, row, random_sector()));
      push_pair(make_sub(1, 2, row, random_sector()), make_sub(1, 3, row, random_sector()));
    end
    drain("write all rows");
  endtask

  // Return credits, the two-reads limit, round robin and throughput
  task automatic test_reads();
    int unsigned start_count;
    int unsigned start_issued;
    int          expected;

    write_all();

    // Exhaust the return credits, then fill every queue with reads
    start_count = returned_reads;
    port_hold   = 2'b11;
    for (int index = 0; index < 2 * RETURN_CREDITS; index++) begin
      push_pair(make_sub(0, index % SUBBANKS, index, '0), '0);
    end
    wait_cycles(2 * RETURN_CREDITS + 10);
    if (returned_reads - start_count != 2 * RETURN_CREDITS) begin
      fail($sformatf("%0d reads returned with %0d credits", returned_reads - start_count, 2 * RETURN_CREDITS));
    end
    for (int index = 0; index < DEPTH; index++) begin
      push_pair(make_sub(0, 0, index, '0), make_sub(0, 1, index, '0));
      push_pair(make_sub(0, 2, index, '0), make_sub(0, 3, index, '0));
    end
    wait_cycles(2 * DEPTH + 20);
    if (returned_reads - start_count != 2 * RETURN_CREDITS) begin
      fail("a read returned while every credit was withheld");
    end

    // Every sub-bank head is a read; free both ports at full rate
    double_returns = 0;
    port_hold      = 2'b00;
    release_pct    = 100;
    drain("four reading sub-banks");
    if (double_returns == 0) begin
      fail("no cycle returned two sectors");
    end

    // Round robin with one port, then two, with every queue backlogged
    for (int ports = 1; ports <= 2; ports++) begin
      port_hold  = (ports == 1) ? 2'b01 : 2'b00;
      fill_reads = 1'b1;
      wait_cycles(40);
      for (int bank = 0; bank < SUBBANKS; bank++) begin
        served[bank] = 0;
      end
      fairness_check = 1'b1;
      latency_limit  = 8 * DEPTH + 40;
      wait_cycles(600);
      $display("round robin with %0d port(s): served %0d %0d %0d %0d", ports, served[0], served[1], served[2], served[3]);
      drain("round robin");
      latency_limit = 2000;
    end

    // Return loop: two reads a cycle on alternating sub-bank pairs
    stream_mode = 1;
    wait_cycles(100);
    start_count = returned_reads;
    wait_cycles(500);
    $display("read stream: %0d sectors in 500 cycles", returned_reads - start_count);
    if (returned_reads - start_count < 998) begin
      fail("the return credit loop does not sustain two sectors a cycle");
    end
    drain("read stream");

    // Queue credit loop: one write a cycle into one sub-bank
    stream_mode = 2;
    wait_cycles(100);
    start_issued = issued_subs;
    wait_cycles(400);
    expected = (DEPTH >= 4) ? 400 : 100 * DEPTH;
    $display("write stream into one sub-bank: %0d in 400 cycles at depth %0d", issued_subs - start_issued, DEPTH);
    if (int'(issued_subs - start_issued) < expected - 2) begin
      fail("the queue credit loop is longer than four cycles");
    end
    drain("write stream");
  endtask

  // March test, an abort, then traffic
  task automatic test_mbist();
    int                  fault;
    logic [SUBBANKS-1:0] expected_fail;
    int                  waited;

    expected_fail = '0;
    if ($value$plusargs("mbist_fault=%d", fault) && fault >= 8 && fault < 8 + SUBBANKS) begin
      expected_fail[fault - 8] = 1'b1;
    end

    // Abort half way
    run_request = 1'b1;
    wait_cycles(1000);
    run_request = 1'b0;
    wait_cycles(4);
    if (mbist_done !== 1'b0) begin
      fail("mbist_done after an abort");
    end

    // Full run
    run_request = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < MBIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("MBIST finished after %0d cycles, fail bits %b", waited, mbist_fail);
    if (mbist_done !== 1'b1) begin
      fail("MBIST did not finish");
    end
    if (mbist_fail !== expected_fail) begin
      fail($sformatf("MBIST fail bits %b, expected %b", mbist_fail, expected_fail));
    end
    wait_cycles(3);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done fell while mbist_run is high");
    end
    run_request = 1'b0;
    wait_cycles(3);
    if (mbist_done !== 1'b0) begin
      fail("mbist_done stayed high after mbist_run fell");
    end

    // The fail bits stand after the test until a reset or the next start
    reset_request = 1'b1;
    wait_cycles(4);
    if (mbist_fail !== '0 || mbist_done !== 1'b0) begin
      fail($sformatf("mbist_fail %b and mbist_done %b while rst_n is low", mbist_fail, mbist_done));
    end
    reset_request = 1'b0;
    wait_cycles(4);
    if (mbist_fail !== '0) begin
      fail($sformatf("mbist_fail %b after a reset", mbist_fail));
    end

    // The test overwrote every row
    forget_memory();
    if (expected_fail == '0) begin
      random_enable = 1'b1;
      wait_cycles(1000);
      drain("traffic after MBIST");
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    string       test_name;
    int unsigned seed;
    int unsigned run_limit;

    test_name = "all";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forget_memory();
    reset_model();
    $display("slice unit test %s, seed %0d, queue depth %0d, %0d return credits", test_name, seed, DEPTH, RETURN_CREDITS);

    apply_reset(4);

    case (test_name)
      "random": begin
        test_random();
      end
      "order": begin
        test_order();
      end
      "reads": begin
        test_reads();
      end
      "mbist": begin
        test_mbist();
      end
      default: begin
        test_order();
        test_reads();
        test_random();
        test_mbist();
      end
    endcase

    $display("%0d sub-requests, %0d reads returned, %0d checked against the model, latency %0d to %0d",
             issued_subs, returned_reads, checked_reads, min_latency, max_latency);
    if (issued_reads != returned_reads + dropped_reads) begin
      fail($sformatf("%0d reads issued, %0d returned and %0d lost to a reset", issued_reads, returned_reads, dropped_reads));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "slice unit test failed");
    end
  end

  // Watchdog
  initial begin
    int unsigned limit;
    limit = 400000;
    void'($value$plusargs("cycle_limit=%d", limit));
    wait (cycle >= limit);
    $display("BENCH FAIL (watchdog at cycle %0d)", cycle);
    $fatal(1, "watchdog");
  end

endmodule
