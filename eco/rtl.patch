diff --git a/rtl/jubbah_miu.sv b/rtl/jubbah_miu.sv
index 31ed7a8..2afba5e 100644
--- a/rtl/jubbah_miu.sv
+++ b/rtl/jubbah_miu.sv
@@ -82,6 +82,7 @@ module jubbah_miu
   // ----------------------------------------------------------------------
 
   logic aclk;
+  logic aclk_edge;
   logic core_rst_n;
   logic slice_rst_n;
   logic axil_rst_n;
@@ -96,7 +97,8 @@ module jubbah_miu
     .clk       (clk),
     .aclk_en   (aclk_en),
     .test_mode (test_mode),
-    .aclk      (aclk)
+    .aclk      (aclk),
+    .aclk_edge (aclk_edge)
   );
 
   miu_reset_ctrl u_reset_ctrl (
@@ -187,8 +189,13 @@ module jubbah_miu
   logic [7:0]      rdesc_id;
   logic [1:0]      rdesc_tail;
   logic            wr_last_error;
+  logic            wr_last_clear;
+  logic            wr_last_clear_core;
   logic            expander_idle;
 
+  // A STATUS write clears the flag at the core edge that ends its aclk cycle
+  assign wr_last_clear_core = wr_last_clear && aclk_edge;
+
   miu_expander u_expander (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -223,6 +230,7 @@ module jubbah_miu
     .write_done    (wrc_valid),
     .write_done_id (wrc_id),
     .wr_last_error (wr_last_error),
+    .wr_last_clear (wr_last_clear_core),
     .idle          (expander_idle)
   );
 
@@ -598,7 +606,8 @@ module jubbah_miu
     .mbist_busy    (mbist_busy),
     .mbist_done    (mbist_done),
     .mbist_fail    (mbist_fail),
-    .block_mode    (block_mode)
+    .block_mode    (block_mode),
+    .wr_last_clear (wr_last_clear)
   );
 
   // ----------------------------------------------------------------------
diff --git a/rtl/miu_axil_regs.sv b/rtl/miu_axil_regs.sv
index 16dcc6c..771b229 100644
--- a/rtl/miu_axil_regs.sv
+++ b/rtl/miu_axil_regs.sv
@@ -43,10 +43,11 @@ module miu_axil_regs (
   input  logic        mbist_done,
   input  logic [23:0] mbist_fail,
 
-  output logic [15:0] block_mode
+  output logic [15:0] block_mode,
+  output logic        wr_last_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D49_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_0101;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -85,6 +86,7 @@ module miu_axil_regs (
   logic [9:0]  write_word_q;
   logic [9:0]  write_data_q;
   logic [2:0]  write_strb_q;
+  logic        write_clear_q;
 
   logic        aw_handshake;
   logic        w_handshake;
@@ -93,6 +95,7 @@ module miu_axil_regs (
   logic        have_data_next;
   logic        bvalid_next;
   logic        write_ctrl;
+  logic        write_status;
   logic        write_region;
   logic [2:0]  write_index;
 
@@ -106,6 +109,7 @@ module miu_axil_regs (
   assign write_commit = have_addr_q && have_data_q && !bvalid_q && !commit_q;
 
   assign write_ctrl   = write_word_q == WORD_CTRL;
+  assign write_status = write_word_q == WORD_STATUS;
   assign write_region = write_word_q[9:3] == WORD_REGION[9:3];
   assign write_index  = write_word_q[2:0];
 
@@ -147,6 +151,7 @@ module miu_axil_regs (
     if (w_handshake) begin
       write_data_q <= {axil_wdata[19:16], axil_wdata[11:8], axil_wdata[1:0]};
       write_strb_q <= axil_wstrb[2:0];
+      write_clear_q <= axil_wdata[2];
     end
   end
 
@@ -176,6 +181,10 @@ module miu_axil_regs (
     end
   end
 
+  // STATUS.wr_last_error is cleared in the core domain, for the whole
+  // aclk cycle of the register write.
+  assign wr_last_clear = write_commit && write_status && write_strb_q[0] && write_clear_q;
+
   // ----------------------------------------------------------------------
   // Read channel, one read outstanding
   // ----------------------------------------------------------------------
diff --git a/rtl/miu_clock_divider.sv b/rtl/miu_clock_divider.sv
index a7fe77d..e7163b3 100644
--- a/rtl/miu_clock_divider.sv
+++ b/rtl/miu_clock_divider.sv
@@ -6,7 +6,8 @@ module miu_clock_divider (
   input  logic clk,
   input  logic aclk_en,
   input  logic test_mode,
-  output logic aclk
+  output logic aclk,
+  output logic aclk_edge
 );
 
   logic enable_q;
@@ -18,6 +19,9 @@ module miu_clock_divider (
     enable_q <= aclk_en;
   end
 
+  // High in the core cycle that ends on a fabric edge
+  assign aclk_edge = enable_q;
+
   miu_clock_gate u_gate (
     .clk         (clk),
     .enable      (enable_q),
diff --git a/rtl/miu_expander.sv b/rtl/miu_expander.sv
index b84b581..12a8f78 100644
--- a/rtl/miu_expander.sv
+++ b/rtl/miu_expander.sv
@@ -50,6 +50,7 @@ module miu_expander
   output logic                 write_done,
   output logic [7:0]           write_done_id,
   output logic                 wr_last_error,
+  input  logic                 wr_last_clear,
   output logic                 idle
 );
 
@@ -540,6 +541,9 @@ module miu_expander
       if (beat_finish && write_q && beat_last) begin
         write_done_id_q <= id_q;
       end
+      if (wr_last_clear) begin
+        wr_last_error_q <= 1'b0;
+      end
       if (wbeat_pop && (wbeat_last != beat_last)) begin
         wr_last_error_q <= 1'b1;
       end
