diff --git a/tb/bench_runs.txt b/tb/bench_runs.txt
index ec8cc0e..8839213 100644
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -7,7 +7,7 @@
 +test=random +seed=1
 +test=random +seed=7 +phases=16
 +test=directed
-+test=axil
++test=axil +test=status_clear
 +test=resets
 +test=tap
 +test=mbist_fault +mbist_fault=13
diff --git a/tb/jubbah_miu_tb.sv b/tb/jubbah_miu_tb.sv
index 1b7ba3d..479ac12 100644
--- a/tb/jubbah_miu_tb.sv
+++ b/tb/jubbah_miu_tb.sv
@@ -206,6 +206,8 @@ module jubbah_miu_tb #(
   logic   fabric_sample;
   logic   fabric_clk;
   longint edge_number;
+  bit     fabric_phase;
+  bit     fabric_shift;
 
   initial begin
     clk = 1'b0;
@@ -213,6 +215,8 @@ module jubbah_miu_tb #(
     sample = 1'b0;
     fabric_sample = 1'b0;
     edge_number = 0;
+    fabric_phase = 1'b0;
+    fabric_shift = 1'b0;
     #0.001;
     period_ps = longint'(period_ns * 1000.0);
     start_ps = longint'(START_NS * 1000.0);
@@ -235,14 +239,15 @@ module jubbah_miu_tb #(
       #(low_ns - GUARD_NS);
       edge_number = edge_number + 1;
       sample = 1'b1;
-      fabric_sample = (edge_number % 2 == 0);
+      fabric_sample = (edge_number % 2 == longint'(fabric_phase));
       #(GUARD_NS);
       sample = 1'b0;
       fabric_sample = 1'b0;
     end
   endtask
 
-  // An independent 550 MHz fabric clock, in phase with every second core edge
+  // An independent 550 MHz fabric clock, in phase with every second core edge. A shift stretches one
+  // low half by a core cycle, which moves the fabric edges to the other core edges.
   task automatic fabric_clock();
     real half_ns;
     half_ns = real'(period_ps) / 1000.0;
@@ -250,6 +255,11 @@ module jubbah_miu_tb #(
       fabric_clk = 1'b1;
       #(half_ns);
       fabric_clk = 1'b0;
+      if (fabric_shift) begin
+        fabric_shift = 1'b0;
+        fabric_phase = !fabric_phase;
+        #(half_ns);
+      end
       #(half_ns);
     end
   endtask
@@ -1194,7 +1204,7 @@ module jubbah_miu_tb #(
   // Wait until the core edge count has the wanted parity relative to the fabric clock
   task automatic wait_parity(int parity);
     @(posedge clk);
-    while ((edge_number % 2) != parity) @(posedge clk);
+    while (((edge_number + longint'(fabric_phase)) % 2) != longint'(parity)) @(posedge clk);
   endtask
 
   // ----------------------------------------------------------------------
@@ -1399,14 +1409,24 @@ module jubbah_miu_tb #(
   always @(axil_awready or axil_wready or axil_bvalid or axil_bresp or axil_arready or axil_rvalid or axil_rdata
            or axil_rresp) begin
     longint t;
+    longint since_edge;
     t = now_ps();
-    if (axil_checks && ((t - start_ps) % (2 * period_ps)) > settle_ps && !settling_after(t, core_assert_ps)
+    since_edge = (t - start_ps - (fabric_phase ? period_ps : 0)) % (2 * period_ps);
+    if (axil_checks && since_edge > settle_ps && !settling_after(t, core_assert_ps)
         && !settling_after(t, axil_assert_ps))
-      fail($sformatf("AXI4-Lite output changed %0d ps after a fabric rising edge", (t - start_ps) % (2 * period_ps)));
+      fail($sformatf("AXI4-Lite output changed %0d ps after a fabric rising edge", since_edge));
   end
 
+  // Order 0 sends address and data together, 1 the address first and 2 the data first. The later half
+  // follows by gap fabric cycles, or by 1 to 3 at random where gap is 0.
+  function automatic int half_delay(int order, int late_order, int gap);
+    if (order != late_order) return 0;
+    if (gap > 0) return gap;
+    return 1 + random_below(3);
+  endfunction
+
   task automatic axil_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                                 input int order, output logic [1:0] response, output bit aborted);
+                                 input int order, input int gap, output logic [1:0] response, output bit aborted);
     int  aw_delay;
     int  w_delay;
     int  b_delay;
@@ -1416,8 +1436,8 @@ module jubbah_miu_tb #(
     bit  w_done;
     bit  b_done;
 
-    aw_delay = (order == 2) ? 1 + random_below(3) : 0;
-    w_delay = (order == 1) ? 1 + random_below(3) : 0;
+    aw_delay = half_delay(order, 2, gap);
+    w_delay = half_delay(order, 1, gap);
     b_delay = random_below(4);
     b_seen = 0;
     timeout = 0;
@@ -1518,6 +1538,7 @@ module jubbah_miu_tb #(
   logic [31:0] axil_write_data;
   logic [3:0]  axil_write_strobe;
   int          axil_write_order;
+  int          axil_write_gap;
   logic [1:0]  axil_write_response;
   bit          axil_write_aborted;
   int          axil_read_requests;
@@ -1527,32 +1548,37 @@ module jubbah_miu_tb #(
   logic [1:0]  axil_read_response;
   bit          axil_read_aborted;
 
+  // Writes and reads are served by two processes of their own rather than two branches of a fork,
+  // because the simulator lost the fork's join handle when it split the longer process under line
+  // coverage.
   initial begin
     axil_write_requests = 0;
     axil_write_served = 0;
+    forever begin
+      wait (axil_write_requests != axil_write_served);
+      axil_write_body(axil_write_address, axil_write_data, axil_write_strobe, axil_write_order, axil_write_gap,
+                      axil_write_response, axil_write_aborted);
+      axil_write_served = axil_write_served + 1;
+    end
+  end
+
+  initial begin
     axil_read_requests = 0;
     axil_read_served = 0;
-    fork
-      forever begin
-        wait (axil_write_requests != axil_write_served);
-        axil_write_body(axil_write_address, axil_write_data, axil_write_strobe, axil_write_order, axil_write_response,
-                        axil_write_aborted);
-        axil_write_served = axil_write_served + 1;
-      end
-      forever begin
-        wait (axil_read_requests != axil_read_served);
-        axil_read_body(axil_read_address, axil_read_data, axil_read_response, axil_read_aborted);
-        axil_read_served = axil_read_served + 1;
-      end
-    join
+    forever begin
+      wait (axil_read_requests != axil_read_served);
+      axil_read_body(axil_read_address, axil_read_data, axil_read_response, axil_read_aborted);
+      axil_read_served = axil_read_served + 1;
+    end
   end
 
   task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                            input int order, output logic [1:0] response, output bit aborted);
+                            input int order, output logic [1:0] response, output bit aborted, input int gap = 0);
     axil_write_address = address;
     axil_write_data = data;
     axil_write_strobe = strobe;
     axil_write_order = order;
+    axil_write_gap = gap;
     axil_write_requests = axil_write_requests + 1;
     wait (axil_write_served == axil_write_requests);
     response = axil_write_response;
@@ -1600,7 +1626,9 @@ module jubbah_miu_tb #(
   function automatic void model_register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
     logic [31:0] merged;
     address[1:0] = 2'b00;
-    if (address == REG_CTRL) begin
+    if (address == REG_STATUS) begin
+      if (strobe[0] && data[2]) model_wr_last_error = 1'b0;
+    end else if (address == REG_CTRL) begin
       if (strobe[0]) model_default_mode = data[0];
     end else if (address >= REG_REGION && address < REG_REGION + 12'h020 && address[1:0] == 2'b00) begin
       merged = model_regions[(address - REG_REGION) >> 2];
@@ -1994,7 +2022,7 @@ module jubbah_miu_tb #(
         default: write_store[write_store_next] = random_beat();
       endcase
       beat_queue.push_back(write_store_next);
-      beat_last_queue.push_back(bad_last ? (b == 0) : (b == beats - 1));
+      beat_last_queue.push_back(bad_last ? (b == 0 && beats > 1) : (b == beats - 1));
       beat_mask_queue.push_back(beat_mask(d, b));
       write_store_next = (write_store_next + 1) % WSTORE;
     end
@@ -2268,9 +2296,9 @@ module jubbah_miu_tb #(
     logic [63:0] op;
     descriptor_t d;
     int          index;
-    $readmemh("tests/cases/directed_ops.hex", vector_ops);
-    $readmemh("tests/cases/directed_wdata.hex", vector_wdata);
-    $readmemh("tests/cases/directed_rdata.hex", vector_rdata);
+    $readmemh("build/eco/src/tests/cases/directed_ops.hex", vector_ops);
+    $readmemh("build/eco/src/tests/cases/directed_wdata.hex", vector_wdata);
+    $readmemh("build/eco/src/tests/cases/directed_rdata.hex", vector_rdata);
     vector_checking = 1'b1;
     vector_read_index = 0;
     vector_write_index = 0;
@@ -2518,7 +2546,7 @@ module jubbah_miu_tb #(
     longint      cooperate;
     descriptor_t d;
 
-    $readmemh("tests/cases/murphi_replay.hex", replay_ops);
+    $readmemh("build/eco/src/tests/cases/murphi_replay.hex", replay_ops);
     program_table('0, 1'b1);
     preload();
     index = 0;
@@ -2749,7 +2777,7 @@ module jubbah_miu_tb #(
     check_all_registers();
 
     // Compiled table against the model's vectors
-    $readmemh("tests/cases/region_tables.hex", table_vectors);
+    $readmemh("build/eco/src/tests/cases/region_tables.hex", table_vectors);
     for (int t = 0; t < 32; t++) begin
       for (int n = 0; n < 8; n++) regions[n] = table_vectors[t][64 + 32 * n +: 32];
       program_table(regions, table_vectors[t][320]);
@@ -2779,6 +2807,359 @@ module jubbah_miu_tb #(
     check_all_registers();
   endtask
 
+  // ----------------------------------------------------------------------
+  // Test: clearing STATUS.wr_last_error
+  // ----------------------------------------------------------------------
+
+  // Edges of the last read address and of the last write beat
+  longint axil_ar_edge;
+  longint beat_edge;
+  longint clear_delay [3];
+  int     clear_points;
+  initial begin
+    axil_ar_edge = -1;
+    beat_edge = -1;
+    clear_delay = '{0, 0, 0};
+    clear_points = 0;
+  end
+
+  always @(posedge fabric_sample) begin
+    if (axil_arvalid && axil_arready === 1'b1) axil_ar_edge = edge_number;
+  end
+
+  always @(posedge sample) begin
+    if (wr_valid && wr_ready === 1'b1) beat_edge = edge_number;
+  end
+
+  task automatic wait_edge(longint target);
+    while (edge_number < target) @(posedge clk);
+  endtask
+
+  // First fabric edge at least margin core edges ahead
+  function automatic longint fabric_edge_after(int margin);
+    longint target;
+    target = edge_number + longint'(margin);
+    if ((target + longint'(fabric_phase)) % 2 != 0) target = target + 1;
+    return target;
+  endfunction
+
+  function automatic void forget_edges();
+    axil_aw_edge = -1;
+    axil_w_edge = -1;
+    axil_b_edge = -1;
+    axil_ar_edge = -1;
+    beat_edge = -1;
+  endfunction
+
+  // Flag after clk edge e, from its value before the clear and the edges of the clear and of one wrong
+  // wr_last. A check at the clear edge wins over the clear.
+  function automatic bit flag_after_edge(longint e, longint clear_edge, longint check_edge, bit flag_before);
+    if (e < clear_edge) return flag_before || check_edge <= e;
+    return check_edge >= clear_edge && check_edge <= e;
+  endfunction
+
+  // Edges at which the address and the data of a clearing write are taken, in the given order, with the
+  // later half at later_edge
+  function automatic longint planned_aw_edge(int order, int gap, longint later_edge);
+    return (order == 1) ? later_edge - 2 * longint'(gap) : later_edge;
+  endfunction
+
+  function automatic longint planned_w_edge(int order, int gap, longint later_edge);
+    return (order == 2) ? later_edge - 2 * longint'(gap) : later_edge;
+  endfunction
+
+  // Two beats, each with a wrong wr_last
+  task automatic set_wr_last_error();
+    queue_descriptor(make_descriptor(1'b1, 12'h240, 12'h0, 8'h0, 8'h7), 0, 1'b1);
+    drain();
+  endtask
+
+  // Both domains in reset, aclk_en moved by one core cycle if asked, and the resets released after a
+  // clk edge of the given parity against the fabric edges
+  task automatic restart_at_phase(bit shift, int release_parity);
+    wait_reset_slot();
+    rst_core_n = 1'b0;
+    rst_axil_n = 1'b0;
+    start_rise_cycle = -100000;
+    flush_core_side();
+    table_to_defaults();
+    if (shift) begin
+      fabric_shift = 1'b1;
+      while (fabric_shift) @(posedge clk);
+    end
+    repeat (4) @(posedge fabric_clk);
+    wait_parity(release_parity);
+    #(RESET_NS);
+    rst_core_n = 1'b1;
+    rst_axil_n = 1'b1;
+    wait_cycles(8);
+  endtask
+
+  // Clear edge against the edge at which the later half of a clearing write is taken, with the halves
+  // in the given order and gap fabric cycles apart
+  task automatic measure_clear_delay(input int order, input int gap, output longint delay);
+    logic [1:0] response;
+    bit         aborted;
+    longint     later_edge;
+
+    set_wr_last_error();
+    forget_edges();
+    later_edge = fabric_edge_after(8 + 2 * gap);
+    wait_edge(later_edge - 2 * longint'(gap) - 4);
+    #(AXI_DRIVE_NS);
+    axil_write(REG_STATUS, 32'h4, 4'h1, order, response, aborted, gap);
+    model_register_write(REG_STATUS, 32'h4, 4'h1);
+    if (aborted || response !== RESP_OKAY) fail($sformatf("clearing write: bresp %b, aborted %0d", response, aborted));
+    if (axil_aw_edge != planned_aw_edge(order, gap, later_edge) || axil_w_edge != planned_w_edge(order, gap, later_edge))
+      fail($sformatf("clearing write of order %0d taken at edges %0d and %0d, planned %0d and %0d", order,
+                     axil_aw_edge, axil_w_edge, planned_aw_edge(order, gap, later_edge),
+                     planned_w_edge(order, gap, later_edge)));
+    delay = axil_b_edge - 2 - later_edge;
+    $display("status_clear: order %0d, gap %0d: clear edge %0d clk edges after the later half, phase %0d", order, gap,
+             delay, fabric_phase);
+
+    // The write is done only once both halves are taken, so the clear comes at a later aclk edge
+    if (delay < 2 || delay % 2 != 0)
+      fail($sformatf("clear edge %0d clk edges after the later half of the write, expected a later aclk edge", delay));
+    status_check(1'b0);
+  endtask
+
+  // A clearing write of the given order and gap, a one-beat write whose wrong wr_last is checked offset
+  // edges from the clear edge, and a STATUS read taken read_slot fabric edges after the clear edge (1 is
+  // the rise of axil_bvalid). The edges are planned from the measured delay of the order, and every
+  // outcome is judged from the edges seen.
+  task automatic clear_against_check(input int order, input int gap, input int offset, input bit flag_before,
+                                     input int read_slot);
+    logic [31:0] data;
+    logic [31:0] others;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    bit          write_aborted;
+    bit          read_aborted;
+    longint      write_edge;
+    longint      clear_edge;
+    longint      read_edge;
+    longint      check_edge;
+    longint      seen_clear;
+    longint      seen_check;
+    bit          expected;
+
+    // Flag before the clear
+    if (flag_before && !model_wr_last_error) set_wr_last_error();
+    if (!flag_before) begin
+      reg_write(REG_STATUS, 32'h4, 4'h1);
+      status_check(1'b0);
+    end
+
+    // Descriptor taken, its beat held back
+    hold_writes = 1'b1;
+    queue_descriptor(make_descriptor(1'b1, 12'h600 + 12'(4 * (clear_points % 64)), 12'h0, 8'h0, 8'h3), 0, 1'b1);
+    clear_points = clear_points + 1;
+    while (staged_descriptors.size() > 0 || request_queue.size() > 0) @(posedge clk);
+    wait_cycles(2);
+
+    // Write, beat and read at their planned edges
+    write_edge = fabric_edge_after(8 + 2 * gap);
+    clear_edge = write_edge + clear_delay[order];
+    read_edge = clear_edge + 2 * longint'(read_slot);
+    check_edge = clear_edge + longint'(offset);
+    forget_edges();
+    fork
+      begin
+        wait_edge(write_edge - 2 * longint'(gap) - 4);
+        #(AXI_DRIVE_NS);
+        axil_write(REG_STATUS, 32'h4, 4'h1, order, write_response, write_aborted, gap);
+      end
+      begin
+        wait_edge(read_edge - 4);
+        #(AXI_DRIVE_NS);
+        axil_read(REG_STATUS, data, read_response, read_aborted);
+      end
+      begin
+        wait_edge(check_edge - 2);
+        hold_writes = 1'b0;
+      end
+    join
+
+    // Edges seen
+    seen_clear = axil_b_edge - 2;
+    seen_check = beat_edge + 1;
+    if (axil_aw_edge != planned_aw_edge(order, gap, write_edge) || axil_w_edge != planned_w_edge(order, gap, write_edge)
+        || seen_clear != clear_edge || axil_ar_edge != read_edge || seen_check != check_edge)
+      fail($sformatf("status_clear: address, data, clear, read and check planned at %0d %0d %0d %0d %0d, seen at %0d %0d %0d %0d %0d",
+                     planned_aw_edge(order, gap, write_edge), planned_w_edge(order, gap, write_edge), clear_edge, read_edge,
+                     check_edge, axil_aw_edge, axil_w_edge, seen_clear, axil_ar_edge, seen_check));
+    if (write_aborted || write_response !== RESP_OKAY)
+      fail($sformatf("clearing write: bresp %b, aborted %0d", write_response, write_aborted));
+    if (read_aborted || read_response !== RESP_OKAY)
+      fail($sformatf("STATUS read: rresp %b, aborted %0d", read_response, read_aborted));
+
+    // The read returns the flag as it stood after the clk edge before its address was taken
+    expected = flag_after_edge(axil_ar_edge - 1, seen_clear, seen_check, flag_before);
+    if (data[2] !== expected)
+      fail($sformatf("STATUS.wr_last_error %b, expected %b: order %0d, flag %0d before, check %0d and read %0d from clear",
+                     data[2], expected, order, flag_before, seen_check - seen_clear, axil_ar_edge - seen_clear));
+    others = {27'h0, model_mbist_done, 3'b000, alias_flag(compile_block_mode(model_regions, model_default_mode)), 1'b0};
+    if ((data & 32'hFFFF_FFFA) !== others)
+      fail($sformatf("STATUS reads %08h, expected %08h apart from bits 2 and 0", data, others));
+    $display("status_clear: phase %0d, order %0d, gap %0d, flag %0d before, check %0d and read %0d edges from the clear: %b",
+             fabric_phase, order, gap, flag_before, seen_check - seen_clear, axil_ar_edge - seen_clear, data[2]);
+
+    // Flag after the clear edge
+    model_wr_last_error = (seen_check >= seen_clear);
+    drain();
+  endtask
+
+  // rst_axil_n while a clearing write is in flight. The fall comes RESET_NS after a clk edge, so no half
+  // is taken at the edge of the fall. A write whose halves were both taken before it has cleared the
+  // flag, even with its response cut off, and one not taken has not.
+  task automatic clear_against_axil_reset(int offset);
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          aborted;
+    longint      fall_edge;
+    bit          taken;
+    bit          answered;
+
+    if (!model_wr_last_error) set_wr_last_error();
+    forget_edges();
+    fork
+      axil_write(REG_STATUS, 32'h4, 4'h1, 0, response, aborted);
+      begin
+        @(posedge fabric_clk);
+        repeat (offset) @(posedge clk);
+        fall_edge = edge_number;
+        #(RESET_NS);
+        rst_axil_n = 1'b0;
+        table_to_defaults();
+        repeat (6) @(posedge clk);
+        #(RESET_NS);
+        rst_axil_n = 1'b1;
+      end
+    join
+    axil_read(REG_STATUS, data, response, aborted);
+    taken = axil_aw_edge >= 0 && axil_w_edge >= 0 && axil_aw_edge <= fall_edge && axil_w_edge <= fall_edge;
+    answered = axil_b_edge >= 0 && axil_b_edge <= fall_edge;
+    if (aborted || response !== RESP_OKAY)
+      fail($sformatf("STATUS read after rst_axil_n: rresp %b, aborted %0d", response, aborted));
+    else if (taken && data[2] !== 1'b0)
+      fail($sformatf("STATUS.wr_last_error still set by a clearing write taken before rst_axil_n fell, answered %0d",
+                     answered));
+    else if (!taken && data[2] !== 1'b1)
+      fail("STATUS.wr_last_error cleared by a write not taken before rst_axil_n fell");
+    $display("status_clear: rst_axil_n after edge %0d of a clearing write, taken %0d, answered %0d: flag %b",
+             offset, taken, answered, data[2]);
+    model_wr_last_error = data[2];
+    status_check(1'b0);
+  endtask
+
+  task automatic test_status_clear();
+    logic [7:0][31:0] regions;
+    logic [1:0]       response;
+    bit               aborted;
+    longint           delay;
+
+    // Identification with the new revision
+    reg_check(REG_ID, ID_VALUE);
+
+    // Set by a wrong wr_last, read as 1, cleared by a write of 1, read as 0
+    status_check(1'b0);
+    set_wr_last_error();
+    reg_write(REG_STATUS, 32'h4, 4'h1);
+    status_check(1'b0);
+
+    // Writes that leave it set
+    set_wr_last_error();
+    reg_write(REG_STATUS, 32'hFFFF_FFFB);
+    reg_write(REG_STATUS, 32'h0404_0400);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hE);
+    reg_write(REG_STATUS, 32'h0000_0004, 4'h0);
+    status_check(1'b0);
+
+    // Writes of all ones to other addresses leave it set
+    reg_write(REG_ID, 32'hFFFF_FFFF);
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    reg_write(REG_BLOCK_MODE, 32'hFFFF_FFFF);
+    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
+    reg_write(12'h018, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+    reg_write(REG_REGION + 12'h1C, 32'hFFFF_FFFF);
+    status_check(1'b0);
+    program_table('0, 1'b0);
+
+    // Other bits stay read-only, and address bits 1 and 0 are ignored
+    regions = '0;
+    regions[0] = 32'h0004_0403;
+    program_table(regions, 1'b0);
+    reg_write(12'h00B, 32'hFFFF_FFFF);
+    status_check(1'b0);
+    program_table('0, 1'b0);
+
+    // rst_axil_n alone keeps it, rst_core_n clears it
+    set_wr_last_error();
+    axil_reset_pulse(6);
+    wait_cycles(10);
+    status_check(1'b0);
+    reg_write(REG_STATUS, 32'h4, 4'h1);
+    status_check(1'b0);
+    set_wr_last_error();
+    core_reset_pulse(4);
+    wait_cycles(10);
+    status_check(1'b0);
+
+    // Clear against a wrong wr_last at each edge around the clear edge, in both aclk_en phases
+    for (int phase = 0; phase < 2; phase++) begin
+      restart_at_phase(phase == 1, phase);
+
+      // Clear edge of each order, after the later half by the same delay
+      measure_clear_delay(0, 0, clear_delay[0]);
+      for (int order = 1; order < 3; order++) begin
+        measure_clear_delay(order, 1, clear_delay[order]);
+        measure_clear_delay(order, 2, delay);
+        if (clear_delay[order] != clear_delay[0] || delay != clear_delay[0])
+          fail($sformatf("clear edge of order %0d %0d and %0d clk edges after the later half, %0d with both together",
+                         order, clear_delay[order], delay, clear_delay[0]));
+      end
+
+      // Address and data together
+      for (int flag_before = 0; flag_before < 2; flag_before++) begin
+        for (int offset = -3; offset <= 3; offset++) begin
+          for (int read_slot = 0; read_slot < 3; read_slot++) clear_against_check(0, 0, offset, flag_before, read_slot);
+        end
+      end
+
+      // Address first and data first, one or two fabric cycles apart
+      for (int order = 1; order < 3; order++) begin
+        for (int flag_before = 0; flag_before < 2; flag_before++) begin
+          for (int offset = -1; offset <= 1; offset++) begin
+            for (int read_slot = 0; read_slot < 3; read_slot++)
+              clear_against_check(order, 1 + read_slot % 2, offset, flag_before, read_slot);
+          end
+        end
+      end
+
+      // Data of the beats with a wrong wr_last
+      send(1'b0, 12'h600, 12'h0, 8'h0, 8'hFF);
+      drain();
+    end
+
+    // rst_axil_n in each cycle of a clearing write
+    for (int offset = 0; offset < 2 * int'(clear_delay[0]) + 8; offset++) clear_against_axil_reset(offset);
+
+    // rst_core_n while a clearing write is in flight
+    set_wr_last_error();
+    fork
+      axil_write(REG_STATUS, 32'h4, 4'h1, 0, response, aborted);
+      begin
+        @(posedge fabric_clk);
+        repeat (3) @(posedge clk);
+        core_reset_pulse(4);
+      end
+    join
+    wait_cycles(10);
+    status_check(1'b0);
+    reg_check(REG_ID, ID_VALUE);
+  endtask
+
   // ----------------------------------------------------------------------
   // Test: resets
   // ----------------------------------------------------------------------
@@ -3571,7 +3952,7 @@ module jubbah_miu_tb #(
   logic [23:0] address_vectors [0:4095];
 
   task automatic check_address_map();
-    $readmemh("tests/cases/address_map.hex", address_vectors);
+    $readmemh("build/eco/src/tests/cases/address_map.hex", address_vectors);
     for (int s = 0; s < SECTORS; s++) begin
       if (address_vectors[s] !== {fine_index(12'(s)), coarse_index(12'(s))})
         fail($sformatf("bench address map differs from the model at sector %03h", s));
@@ -3596,8 +3977,12 @@ module jubbah_miu_tb #(
       "resets":         test_resets();
       "tap":            test_tap();
       "mbist_fault":    test_mbist_fault();
+      "status_clear":   test_status_clear();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // A second +test=status_clear runs that test after the first one, which keeps the bench at twelve runs
+    if (test_name != "status_clear" && $test$plusargs("test=status_clear")) test_status_clear();
     drain();
     if (completions_seen == 0 && descriptors_accepted > 0 && test_name != "tap") begin
       $display("note: no write completions in this run");
diff --git a/tb/miu_tb_pkg.sv b/tb/miu_tb_pkg.sv
index c9f6136..e1139bd 100644
--- a/tb/miu_tb_pkg.sv
+++ b/tb/miu_tb_pkg.sv
@@ -20,7 +20,7 @@ package miu_tb_pkg;
   localparam logic [11:0] REG_MBIST_FAIL = 12'h010;
   localparam logic [11:0] REG_REGION     = 12'h100;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4D49_0100;
+  localparam logic [31:0] ID_VALUE    = 32'h4D49_0101;
   localparam logic [31:0] IDCODE      = 32'h14D4_9001;
   localparam logic [31:0] REGION_BITS = 32'h000F_0F03;
 
