diff -ru a/rtl/cpich_meas.sv b/rtl/cpich_meas.sv
--- a/rtl/cpich_meas.sv
+++ b/rtl/cpich_meas.sv
@@ -110,6 +110,7 @@
   ingress u_ingress (
     .clk           (clk),
     .reset         (core_reset),
+    .rst_n         (rst_n),
     .scan_en       (scan_en),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tvalid (s_axis_tvalid),
@@ -333,6 +334,7 @@
   egress u_egress (
     .clk          (clk),
     .reset        (core_reset),
+    .rst_n        (rst_n),
     .scan_en      (scan_en),
     .paths_done   (paths_done),
     .egress_read  (egress_read),
diff -ru a/rtl/cpich_pkg.sv b/rtl/cpich_pkg.sv
--- a/rtl/cpich_pkg.sv
+++ b/rtl/cpich_pkg.sv
@@ -8,7 +8,7 @@
   // --------------------------------------------------------------------------
   // Sizing
   // --------------------------------------------------------------------------
-  localparam int LANES              = 10;
+  localparam int LANES              = 6;
   localparam int FINGERS            = 256;
   localparam int CELLS              = 32;
   localparam int ROWS               = 176;
diff -ru a/rtl/egress.sv b/rtl/egress.sv
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -8,6 +8,7 @@
 (
   input  logic         clk,
   input  logic         reset,
+  input  logic         rst_n,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic         scan_en,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -142,6 +143,9 @@
   // --------------------------------------------------------------------------
   // m_axis output register
   // --------------------------------------------------------------------------
+  // tvalid also falls at the edge that first samples rst_n low, one edge
+  // before the core reset is applied, so that no record leaves at an edge at
+  // which it is (specification section 4).
   always_ff @(posedge clk) begin
     if (reset) begin
       m_axis_tvalid <= 1'b0;
@@ -149,7 +153,9 @@
       job_end       <= 1'b0;
     end else begin
       job_end <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
-      if (output_load) begin
+      if (!rst_n) begin
+        m_axis_tvalid <= 1'b0;
+      end else if (output_load) begin
         m_axis_tvalid <= head_low | head_high;
       end
       if (output_take) begin
diff -ru a/rtl/ingress.sv b/rtl/ingress.sv
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -8,6 +8,7 @@
 (
   input  logic               clk,
   input  logic               reset,
+  input  logic               rst_n,
   input  logic               scan_en,
 
   input  logic [63:0]        s_axis_tdata,
@@ -143,8 +144,11 @@
                     || (sample_beat && !last_q && beats_q == LAST_BEAT - 12'd2);
   assign hold_last  = (taken_2815 || (taken_2814 && ready_q)) && !start_allowed;
 
+  // The ready flop also falls at the edge that first samples rst_n low, one
+  // edge before the core reset is applied, so that no beat is taken at an
+  // edge at which it is (specification section 4).
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || !rst_n) begin
       ready_q <= 1'b0;
     end else begin
       ready_q <= !hold_last;
@@ -169,19 +173,25 @@
   // --------------------------------------------------------------------------
   // Word packing
   // --------------------------------------------------------------------------
-  logic [95:0] hold0_q;
-  logic [95:0] hold1_q;
-
-  always_ff @(posedge ingress_clk) begin
-    if (sample_beat) begin
-      hold0_q <= {data_q[31:0], hold0_q[95:32]};
-      hold1_q <= {data_q[63:32], hold1_q[95:32]};
+  // Each of the first three beats of a word stays in its own slot until the
+  // word is written, in place of a shift at every beat. A slot then changes
+  // once a word, which takes two thirds of the packing registers' toggles
+  // out of the capture (record Release 1.4 account, section 4).
+  logic [2:0][31:0] slot0_q;
+  logic [2:0][31:0] slot1_q;
+
+  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
+    always_ff @(posedge ingress_clk) begin
+      if (sample_beat && beats_q[1:0] == 2'(slot)) begin
+        slot0_q[slot] <= data_q[31:0];
+        slot1_q[slot] <= data_q[63:32];
+      end
     end
   end
 
   assign buffer_write = sample_beat & (beats_q[1:0] == 2'd3);
-  assign buffer_data0 = {data_q[31:0], hold0_q};
-  assign buffer_data1 = {data_q[63:32], hold1_q};
+  assign buffer_data0 = {data_q[31:0], slot0_q[2], slot0_q[1], slot0_q[0]};
+  assign buffer_data1 = {data_q[63:32], slot1_q[2], slot1_q[1], slot1_q[0]};
 
   // --------------------------------------------------------------------------
   // Buffer addresses
diff -ru a/rtl/sample_buffer.sv b/rtl/sample_buffer.sv
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -91,22 +91,25 @@
   // --------------------------------------------------------------------------
   // Read bank select
   // --------------------------------------------------------------------------
-  // One copy of the bank select for each 32-bit slice of each macro, because
-  // a single register driving all 768 multiplexers misses the clock.
-  logic [BANK_MACROS-1:0][3:0] read_bank_q;
+  // One pair of bank selects for each 32-bit slice of each macro, because a
+  // single register driving all 768 multiplexers misses the clock. Both are
+  // low while no read is in flight, so the outputs of the bank being
+  // written stay off the sweeper's row path whatever the start state
+  // (record Release 1.4 account, section 4).
+  logic [BANK_MACROS-1:0][3:0] read_bank0_q;
+  logic [BANK_MACROS-1:0][3:0] read_bank1_q;
 
   always_ff @(posedge clk) begin
-    if (read_enable) begin
-      read_bank_q <= {4 * BANK_MACROS{read_bank}};
-    end
+    read_bank0_q <= {4 * BANK_MACROS{read_enable & !read_bank}};
+    read_bank1_q <= {4 * BANK_MACROS{read_enable & read_bank}};
   end
 
   for (genvar position = 0; position < BANK_MACROS; position++) begin : g_read
     for (genvar slice = 0; slice < 4; slice++) begin : g_slice
       localparam int LOW = 128 * position + 32 * slice;
 
-      assign read_data[LOW +: 32] = read_bank_q[position][slice] ? macro_data[BANK_MACROS + position][32 * slice +: 32]
-                                                                 : macro_data[position][32 * slice +: 32];
+      assign read_data[LOW +: 32] = ({32{read_bank1_q[position][slice]}} & macro_data[BANK_MACROS + position][32 * slice +: 32])
+                                  | ({32{read_bank0_q[position][slice]}} & macro_data[position][32 * slice +: 32]);
     end
   end
 
