diff --git a/tb/bench_runs.txt b/tb/bench_runs.txt
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -7,7 +7,7 @@
 +test=random +seed=1
 +test=random +seed=7 +phases=16
 +test=directed
-+test=axil +test=status_clear
++test=axil +test=status_clear +test=axil_error
 +test=resets
 +test=tap
 +test=mbist_fault +mbist_fault=13
diff --git a/tb/jubbah_miu_tb.sv b/tb/jubbah_miu_tb.sv
--- a/tb/jubbah_miu_tb.sv
+++ b/tb/jubbah_miu_tb.sv
@@ -457,6 +457,7 @@
   logic [7:0][31:0] model_regions;
   logic         model_default_mode;
   bit           model_wr_last_error;
+  bit           model_axil_error;
   bit           model_mbist_done;
   logic [23:0]  model_mbist_fail;
 
@@ -475,6 +476,7 @@
     model_regions = '0;
     model_default_mode = 1'b0;
     model_wr_last_error = 1'b0;
+    model_axil_error = 1'b0;
     model_mbist_done = 1'b0;
     model_mbist_fail = 24'h0;
     write_sequence = 0;
@@ -1148,6 +1150,7 @@
   function automatic void table_to_defaults();
     model_regions = '0;
     model_default_mode = 1'b0;
+    model_axil_error = 1'b0;
     if (ambiguous_window) ambiguous_new_mode = 16'h0;
     else block_mode = 16'h0;
   endfunction
@@ -1393,9 +1396,10 @@
     axil_reset_event = 1'b0;
   end
 
-  // The handshake outputs fall with rst_axil_n
+  // The handshake outputs fall with rst_axil_n. With gate delays they are
+  // sampled once the settling time has passed.
   always @(negedge rst_axil_n) begin
-    #(0.001);
+    #(0.001 + settle_ps / 1000.0);
     if (axil_checks && {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
       fail($sformatf("AXI4-Lite handshake outputs %b (awready, wready, arready, bvalid, rvalid) after rst_axil_n fell",
                      {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}));
@@ -1617,6 +1621,7 @@
     axil_read(address, data, response, aborted);
     if (aborted) fail($sformatf("AXI4-Lite read of %03h aborted", address));
     else begin
+      if (!register_mapped(address)) model_axil_error = 1'b1;
       if (response !== expected_response)
         fail($sformatf("rresp %b for a read of %03h, expected %b", response, address, expected_response));
       if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
@@ -1626,8 +1631,10 @@
   function automatic void model_register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
     logic [31:0] merged;
     address[1:0] = 2'b00;
+    if (!register_mapped(address)) model_axil_error = 1'b1;
     if (address == REG_STATUS) begin
       if (strobe[0] && data[2]) model_wr_last_error = 1'b0;
+      if (strobe[0] && data[5]) model_axil_error = 1'b0;
     end else if (address == REG_CTRL) begin
       if (strobe[0]) model_default_mode = data[0];
     end else if (address >= REG_REGION && address < REG_REGION + 12'h020 && address[1:0] == 2'b00) begin
@@ -1666,7 +1673,7 @@
     start = axil_read_start_cycle;
     if (aborted) return;
     if (response !== RESP_OKAY) fail($sformatf("rresp %b for STATUS", response));
-    expected = {27'h0, model_mbist_done, mbist_busy_expected, model_wr_last_error,
+    expected = {26'h0, model_axil_error, model_mbist_done, mbist_busy_expected, model_wr_last_error,
                 alias_flag(compile_block_mode(model_regions, model_default_mode)), 1'b0};
     if ((data & 32'hFFFF_FFFE) !== expected)
       fail($sformatf("STATUS reads %08h, expected %08h apart from idle", data, expected));
@@ -2296,9 +2303,9 @@
     logic [63:0] op;
     descriptor_t d;
     int          index;
-    $readmemh("build/eco/src/tests/cases/directed_ops.hex", vector_ops);
-    $readmemh("build/eco/src/tests/cases/directed_wdata.hex", vector_wdata);
-    $readmemh("build/eco/src/tests/cases/directed_rdata.hex", vector_rdata);
+    $readmemh("build/eco_metal/src/tests/cases/directed_ops.hex", vector_ops);
+    $readmemh("build/eco_metal/src/tests/cases/directed_wdata.hex", vector_wdata);
+    $readmemh("build/eco_metal/src/tests/cases/directed_rdata.hex", vector_rdata);
     vector_checking = 1'b1;
     vector_read_index = 0;
     vector_write_index = 0;
@@ -2546,7 +2553,7 @@
     longint      cooperate;
     descriptor_t d;
 
-    $readmemh("build/eco/src/tests/cases/murphi_replay.hex", replay_ops);
+    $readmemh("build/eco_metal/src/tests/cases/murphi_replay.hex", replay_ops);
     program_table('0, 1'b1);
     preload();
     index = 0;
@@ -2777,7 +2784,7 @@
     check_all_registers();
 
     // Compiled table against the model's vectors
-    $readmemh("build/eco/src/tests/cases/region_tables.hex", table_vectors);
+    $readmemh("build/eco_metal/src/tests/cases/region_tables.hex", table_vectors);
     for (int t = 0; t < 32; t++) begin
       for (int n = 0; n < 8; n++) regions[n] = table_vectors[t][64 + 32 * n +: 32];
       program_table(regions, table_vectors[t][320]);
@@ -2999,7 +3006,8 @@
     if (data[2] !== expected)
       fail($sformatf("STATUS.wr_last_error %b, expected %b: order %0d, flag %0d before, check %0d and read %0d from clear",
                      data[2], expected, order, flag_before, seen_check - seen_clear, axil_ar_edge - seen_clear));
-    others = {27'h0, model_mbist_done, 3'b000, alias_flag(compile_block_mode(model_regions, model_default_mode)), 1'b0};
+    others = {26'h0, model_axil_error, model_mbist_done, 2'b00, alias_flag(compile_block_mode(model_regions, model_default_mode)),
+              1'b0};
     if ((data & 32'hFFFF_FFFA) !== others)
       fail($sformatf("STATUS reads %08h, expected %08h apart from bits 2 and 0", data, others));
     $display("status_clear: phase %0d, order %0d, gap %0d, flag %0d before, check %0d and read %0d edges from the clear: %b",
@@ -3161,6 +3169,301 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Test: STATUS.axil_error
+  // ----------------------------------------------------------------------
+
+  localparam logic [31:0] ERROR_CLEAR = 32'h0000_0020;
+  localparam longint      NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  // Register edge of a write against the edge at which its later half is taken, for each order
+  longint commit_delay [3];
+  initial commit_delay = '{-1, -1, -1};
+
+  task automatic measure_commit_delay(input int order, input int gap, output longint delay);
+    logic [1:0] response;
+    bit         aborted;
+    longint     later_edge;
+
+    forget_edges();
+    later_edge = fabric_edge_after(8 + 2 * gap);
+    wait_edge(later_edge - 2 * longint'(gap) - 4);
+    #(AXI_DRIVE_NS);
+    axil_write(REG_STATUS, 32'h0, 4'hF, order, response, aborted, gap);
+    if (aborted || response !== RESP_OKAY) fail($sformatf("STATUS write: bresp %b, aborted %0d", response, aborted));
+    if (axil_aw_edge != planned_aw_edge(order, gap, later_edge) || axil_w_edge != planned_w_edge(order, gap, later_edge))
+      fail($sformatf("STATUS write of order %0d taken at edges %0d and %0d, planned %0d and %0d", order, axil_aw_edge,
+                     axil_w_edge, planned_aw_edge(order, gap, later_edge), planned_w_edge(order, gap, later_edge)));
+    delay = axil_b_edge - 2 - later_edge;
+    $display("axil_error: order %0d, gap %0d: register edge %0d clk edges after the later half, phase %0d", order, gap,
+             delay, fabric_phase);
+    if (delay < 2 || delay % 2 != 0)
+      fail($sformatf("register edge %0d clk edges after the later half of the write, expected a later aclk edge", delay));
+  endtask
+
+  // A write and a read planned around the write's register edge: the read is taken offset aclk edges
+  // from it. Either can set the flag, the write can clear it, and a read of STATUS returns it as it
+  // stood before the read's edge. Every outcome is judged from the edges seen.
+  task automatic error_against_write(input logic [11:0] write_address, input logic [31:0] write_data,
+                                     input logic [11:0] read_address, input int order, input int gap, input int offset,
+                                     input bit flag_before);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    bit          write_aborted;
+    bit          read_aborted;
+    bit          wr_last_before;
+    bit          clears_wr_last;
+    longint      write_edge;
+    longint      register_edge;
+    longint      read_edge;
+    longint      seen_register;
+    longint      set_edge;
+    longint      clear_edge;
+    bit          flag_read;
+    bit          flag_after;
+
+    // Flags before the write
+    clears_wr_last = (write_address == REG_STATUS) && write_data[2];
+    if (clears_wr_last && !model_wr_last_error) set_wr_last_error();
+    if (flag_before && !model_axil_error) reg_check(12'h014, 32'h0, RESP_SLVERR);
+    if (!flag_before && model_axil_error) reg_write(REG_STATUS, ERROR_CLEAR, 4'h1);
+    wr_last_before = model_wr_last_error;
+
+    // Write and read at their planned edges
+    write_edge = fabric_edge_after(10 + 2 * gap);
+    register_edge = write_edge + commit_delay[order];
+    read_edge = register_edge + 2 * longint'(offset);
+    forget_edges();
+    fork
+      begin
+        wait_edge(write_edge - 2 * longint'(gap) - 4);
+        #(AXI_DRIVE_NS);
+        axil_write(write_address, write_data, 4'h1, order, write_response, write_aborted, gap);
+      end
+      begin
+        wait_edge(read_edge - 4);
+        #(AXI_DRIVE_NS);
+        axil_read(read_address, data, read_response, read_aborted);
+      end
+    join
+
+    // Edges seen
+    seen_register = axil_b_edge - 2;
+    if (axil_aw_edge != planned_aw_edge(order, gap, write_edge) || axil_w_edge != planned_w_edge(order, gap, write_edge)
+        || seen_register != register_edge || axil_ar_edge != read_edge)
+      fail($sformatf("axil_error: address, data, register edge and read planned at %0d %0d %0d %0d, seen at %0d %0d %0d %0d",
+                     planned_aw_edge(order, gap, write_edge), planned_w_edge(order, gap, write_edge), register_edge,
+                     read_edge, axil_aw_edge, axil_w_edge, seen_register, axil_ar_edge));
+    if (write_aborted || write_response !== (register_mapped(write_address) ? RESP_OKAY : RESP_SLVERR))
+      fail($sformatf("write to %03h: bresp %b, aborted %0d", write_address, write_response, write_aborted));
+    if (read_aborted || read_response !== (register_mapped(read_address) ? RESP_OKAY : RESP_SLVERR))
+      fail($sformatf("read of %03h: rresp %b, aborted %0d", read_address, read_response, read_aborted));
+
+    // Set and clear edges, where the set wins at a shared edge
+    set_edge = NEVER;
+    clear_edge = NEVER;
+    if (!register_mapped(write_address)) set_edge = seen_register;
+    if (write_address == REG_STATUS && write_data[5]) clear_edge = seen_register;
+    if (!register_mapped(read_address)) set_edge = axil_ar_edge;
+    flag_read = flag_after_edge(axil_ar_edge - 1, clear_edge, set_edge, flag_before);
+    flag_after = flag_after_edge((seen_register > axil_ar_edge) ? seen_register : axil_ar_edge, clear_edge, set_edge,
+                                 flag_before);
+
+    if (read_address == REG_STATUS) begin
+      expected = {26'h0, flag_read, model_mbist_done, 1'b0, wr_last_before && !(clears_wr_last && axil_ar_edge > seen_register),
+                  alias_flag(compile_block_mode(model_regions, model_default_mode)), 1'b0};
+      if (data[5] !== flag_read)
+        fail($sformatf("STATUS.axil_error %b, expected %b: flag %0d before, read %0d edges from the register edge of a write to %03h",
+                       data[5], flag_read, flag_before, axil_ar_edge - seen_register, write_address));
+      if ((data & 32'hFFFF_FFFE) !== expected)
+        fail($sformatf("STATUS reads %08h, expected %08h apart from idle", data, expected));
+    end else if (!register_mapped(read_address) && data !== 32'h0) begin
+      fail($sformatf("read of %03h returns %08h with SLVERR, expected 0", read_address, data));
+    end
+    $display("axil_error: phase %0d, write %08h to %03h of order %0d, read of %03h %0d edges from its register edge, flag %0d before: read %b, after %b",
+             fabric_phase, write_data, write_address, order, read_address, axil_ar_edge - seen_register, flag_before,
+             data[5], flag_after);
+
+    // Flags after both
+    model_axil_error = flag_after;
+    if (clears_wr_last) model_wr_last_error = 1'b0;
+    status_check(1'b0);
+  endtask
+
+  // A reset in each cycle of an access to an unmapped address, with the flag set before it
+  task automatic error_against_reset(input bit core, input int offset);
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          aborted;
+
+    reg_check(12'h014, 32'h0, RESP_SLVERR);
+    fork
+      begin
+        if (offset % 2 == 0) axil_write(12'h018, 32'hFFFF_FFFF, 4'hF, (offset / 2) % 3, response, aborted);
+        else axil_read(12'h018, data, response, aborted);
+      end
+      begin
+        @(posedge fabric_clk);
+        repeat (offset) @(posedge clk);
+        #(RESET_NS);
+        if (core) begin
+          rst_core_n = 1'b0;
+          flush_core_side();
+        end else begin
+          rst_axil_n = 1'b0;
+        end
+        table_to_defaults();
+        repeat (core ? 4 : 6) @(posedge clk);
+        #(RESET_NS);
+        rst_core_n = 1'b1;
+        rst_axil_n = 1'b1;
+      end
+    join
+    status_check(1'b0);
+  endtask
+
+  task automatic test_axil_error();
+    logic [11:0] unmapped [0:11];
+    logic [31:0] clears [0:3];
+
+    reg_check(REG_ID, ID_VALUE);
+    reg_write(REG_STATUS, ERROR_CLEAR, 4'h1);
+    status_check(1'b0);
+
+    // Reads and writes of every register leave it at 0
+    check_all_registers();
+    reg_check(12'h013, model_register(REG_MBIST_FAIL));
+    reg_check(12'h11F, model_register(REG_REGION + 12'h1C));
+    reg_write(REG_ID, 32'hFFFF_FFFF);
+    reg_write(REG_STATUS, 32'hFFFF_FFDF);
+    reg_write(REG_BLOCK_MODE, 32'hFFFF_FFFF);
+    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
+    reg_write(12'h013, 32'hFFFF_FFFF);
+    program_table('0, 1'b0);
+    reg_write(12'h11F, 32'h0);
+    status_check(1'b0);
+
+    // Set by a read and by a write of each unmapped address, and cleared by a write of 1
+    unmapped[0] = 12'h014;
+    unmapped[1] = 12'h017;
+    unmapped[2] = 12'h018;
+    unmapped[3] = 12'h020;
+    unmapped[4] = 12'h0FC;
+    unmapped[5] = 12'h0FF;
+    unmapped[6] = 12'h120;
+    unmapped[7] = 12'h124;
+    unmapped[8] = 12'h200;
+    unmapped[9] = 12'h800;
+    unmapped[10] = 12'hFFC;
+    unmapped[11] = 12'h11C ^ 12'h400;
+    clears[0] = ERROR_CLEAR;
+    clears[1] = 32'hFFFF_FFFF;
+    clears[2] = 32'h0000_0027;
+    clears[3] = 32'hA5A5_A5BF;
+    for (int i = 0; i < 12; i++) begin
+      reg_check(unmapped[i], 32'h0, RESP_SLVERR);
+      status_check(1'b0);
+      status_check(1'b0);
+      reg_write(REG_STATUS, clears[i % 4], (i % 4 == 1) ? 4'hF : 4'h1);
+      status_check(1'b0);
+      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+      status_check(1'b0);
+      reg_write(12'h008 + 12'(i % 4), ERROR_CLEAR, 4'h1);
+      status_check(1'b0);
+    end
+
+    // Writes that leave it set: bit 5 at 0, byte 0 not strobed, no strobe, and other registers
+    reg_write(12'h014, 32'h0, 4'hF, RESP_SLVERR);
+    reg_write(REG_STATUS, 32'hFFFF_FFDF);
+    reg_write(REG_STATUS, 32'h2020_2000);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hE);
+    reg_write(REG_STATUS, ERROR_CLEAR, 4'h0);
+    status_check(1'b0);
+    reg_write(REG_ID, 32'hFFFF_FFFF);
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    reg_write(REG_BLOCK_MODE, 32'hFFFF_FFFF);
+    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
+    reg_write(REG_REGION + 12'h1C, 32'hFFFF_FFFF);
+    status_check(1'b0);
+    program_table('0, 1'b0);
+    status_check(1'b0);
+
+    // Bits 2 and 5 each alone, and together
+    set_wr_last_error();
+    reg_write(REG_STATUS, ERROR_CLEAR, 4'h1);
+    status_check(1'b0);
+    reg_check(12'h020, 32'h0, RESP_SLVERR);
+    reg_write(REG_STATUS, 32'h4, 4'h1);
+    status_check(1'b0);
+    set_wr_last_error();
+    reg_write(REG_STATUS, 32'h24, 4'h1);
+    status_check(1'b0);
+
+    // rst_axil_n alone clears it and keeps wr_last_error, rst_core_n alone clears both, and an access
+    // in the first fabric cycle after either sets it again
+    set_wr_last_error();
+    reg_check(12'h018, 32'h0, RESP_SLVERR);
+    axil_reset_pulse(6);
+    status_check(1'b0);
+    axil_reset_pulse(6);
+    reg_check(12'h018, 32'h0, RESP_SLVERR);
+    status_check(1'b0);
+    core_reset_pulse(4);
+    status_check(1'b0);
+    core_reset_pulse(4);
+    reg_write(12'h120, 32'h0, 4'hF, RESP_SLVERR);
+    status_check(1'b0);
+    fork
+      core_reset_pulse(4);
+      axil_reset_pulse(6);
+    join
+    status_check(1'b0);
+
+    // Each reset in each cycle of an unmapped access
+    for (int core = 0; core < 2; core++) begin
+      for (int offset = 0; offset < 12; offset++) error_against_reset(core == 1, offset);
+    end
+
+    // Set and clear around one edge, in both aclk_en phases
+    for (int phase = 0; phase < 2; phase++) begin
+      restart_at_phase(phase == 1, phase);
+      measure_commit_delay(0, 0, commit_delay[0]);
+      measure_commit_delay(1, 1, commit_delay[1]);
+      measure_commit_delay(2, 2, commit_delay[2]);
+
+      // A read of an unmapped address against a clearing write
+      for (int flag_before = 0; flag_before < 2; flag_before++) begin
+        for (int offset = -2; offset <= 2; offset++)
+          error_against_write(REG_STATUS, ERROR_CLEAR, unmapped[(offset + 2) * 2], 0, 0, offset, flag_before == 1);
+      end
+      for (int order = 1; order < 3; order++) begin
+        for (int offset = -1; offset <= 1; offset++)
+          error_against_write(REG_STATUS, ERROR_CLEAR, 12'h014, order, order, offset, 1'b1);
+      end
+
+      // A read of STATUS against a clearing write, with and without wr_last_error, and against a
+      // write to an unmapped address
+      for (int offset = -2; offset <= 2; offset++) begin
+        error_against_write(REG_STATUS, ERROR_CLEAR, REG_STATUS, 0, 0, offset, 1'b1);
+        error_against_write(REG_STATUS, 32'h24, REG_STATUS, 0, 0, offset, 1'b1);
+        error_against_write(12'h018, 32'hFFFF_FFFF, REG_STATUS, 0, 0, offset, 1'b0);
+      end
+
+      // The same with the halves of the write apart, and the read taken between them
+      for (int order = 1; order < 3; order++) begin
+        for (int offset = -2; offset <= 1; offset++) begin
+          error_against_write(REG_STATUS, ERROR_CLEAR, REG_STATUS, order, order, offset, 1'b1);
+          error_against_write(12'h120, 32'hFFFF_FFFF, REG_STATUS, order, order, offset, 1'b0);
+        end
+      end
+    end
+
+    reg_check(REG_ID, ID_VALUE);
+    status_check(1'b0);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Test: resets
   // ----------------------------------------------------------------------
 
@@ -3952,7 +4255,7 @@
   logic [23:0] address_vectors [0:4095];
 
   task automatic check_address_map();
-    $readmemh("build/eco/src/tests/cases/address_map.hex", address_vectors);
+    $readmemh("build/eco_metal/src/tests/cases/address_map.hex", address_vectors);
     for (int s = 0; s < SECTORS; s++) begin
       if (address_vectors[s] !== {fine_index(12'(s)), coarse_index(12'(s))})
         fail($sformatf("bench address map differs from the model at sector %03h", s));
@@ -3978,11 +4281,14 @@
       "tap":            test_tap();
       "mbist_fault":    test_mbist_fault();
       "status_clear":   test_status_clear();
+      "axil_error":     test_axil_error();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
-    // A second +test=status_clear runs that test after the first one, which keeps the bench at twelve runs
+    // A further +test=status_clear or +test=axil_error runs that test after the first one, which keeps the
+    // bench at twelve runs
     if (test_name != "status_clear" && $test$plusargs("test=status_clear")) test_status_clear();
+    if (test_name != "axil_error" && $test$plusargs("test=axil_error")) test_axil_error();
     drain();
     if (completions_seen == 0 && descriptors_accepted > 0 && test_name != "tap") begin
       $display("note: no write completions in this run");
diff --git a/tb/miu_tb_pkg.sv b/tb/miu_tb_pkg.sv
--- a/tb/miu_tb_pkg.sv
+++ b/tb/miu_tb_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_MBIST_FAIL = 12'h010;
   localparam logic [11:0] REG_REGION     = 12'h100;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4D49_0101;
+  localparam logic [31:0] ID_VALUE    = 32'h4D49_0102;
   localparam logic [31:0] IDCODE      = 32'h14D4_9001;
   localparam logic [31:0] REGION_BITS = 32'h000F_0F03;
 
