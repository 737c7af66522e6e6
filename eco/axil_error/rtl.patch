diff --git a/rtl/miu_axil_regs.sv b/rtl/miu_axil_regs.sv
--- a/rtl/miu_axil_regs.sv
+++ b/rtl/miu_axil_regs.sv
@@ -47,7 +47,7 @@
   output logic        wr_last_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D49_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_0102;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -71,6 +71,7 @@
   logic [7:0][3:0] region_limit_q;
   logic [15:0]     block_mode_q;
   logic            alias_q;
+  logic            axil_error_q;
 
   // ----------------------------------------------------------------------
   // Write channel, one write outstanding
@@ -87,6 +88,7 @@
   logic [9:0]  write_data_q;
   logic [2:0]  write_strb_q;
   logic        write_clear_q;
+  logic        write_error_clear_q;
 
   logic        aw_handshake;
   logic        w_handshake;
@@ -96,6 +98,7 @@
   logic        bvalid_next;
   logic        write_ctrl;
   logic        write_status;
+  logic        write_mapped;
   logic        write_region;
   logic [2:0]  write_index;
 
@@ -111,6 +114,7 @@
   assign write_ctrl   = write_word_q == WORD_CTRL;
   assign write_status = write_word_q == WORD_STATUS;
   assign write_region = write_word_q[9:3] == WORD_REGION[9:3];
+  assign write_mapped = (write_word_q <= WORD_FAIL) || write_region;
   assign write_index  = write_word_q[2:0];
 
   always_comb begin
@@ -139,7 +143,7 @@
       have_data_q <= have_data_next;
       commit_q    <= write_commit;
       if (write_commit) begin
-        bresp_q <= (write_word_q <= WORD_FAIL) || write_region ? RESP_OKAY : RESP_SLVERR;
+        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
       end
     end
   end
@@ -152,6 +156,7 @@
       write_data_q <= {axil_wdata[19:16], axil_wdata[11:8], axil_wdata[1:0]};
       write_strb_q <= axil_wstrb[2:0];
       write_clear_q <= axil_wdata[2];
+      write_error_clear_q <= axil_wdata[5];
     end
   end
 
@@ -214,7 +219,7 @@
     case (read_word)
       WORD_ID:         read_value = ID_VALUE;
       WORD_CTRL:       read_value = {31'd0, default_mode_q};
-      WORD_STATUS:     read_value = {27'd0, mbist_done, mbist_busy, wr_last_error, alias_q, idle};
+      WORD_STATUS:     read_value = {26'd0, axil_error_q, mbist_done, mbist_busy, wr_last_error, alias_q, idle};
       WORD_BLOCK_MODE: read_value = {16'd0, block_mode_q};
       WORD_FAIL:       read_value = {8'd0, mbist_fail};
       default: begin
@@ -245,6 +250,28 @@
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Sticky SLVERR flag, STATUS bit 5
+  // ----------------------------------------------------------------------
+
+  logic error_set;
+  logic error_clear;
+
+  // Set by a SLVERR response to a read or a write. A set wins over a
+  // clear at the same edge.
+  assign error_set   = (ar_handshake && !read_mapped) || (write_commit && !write_mapped);
+  assign error_clear = write_commit && write_status && write_strb_q[0] && write_error_clear_q;
+
+  always_ff @(posedge aclk) begin
+    if (!rst_n) begin
+      axil_error_q <= 1'b0;
+    end else if (error_set) begin
+      axil_error_q <= 1'b1;
+    end else if (error_clear) begin
+      axil_error_q <= 1'b0;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Region table compile
   // ----------------------------------------------------------------------
