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
@@ -159,8 +160,8 @@
   logic                     table_grant;
   logic [63:0]              table_rdata;
 
-  logic [511:0]             row_prev;
-  logic [511:0]             row_cur;
+  logic [ROW_COPIES-1:0][511:0] row_prev;
+  logic [ROW_COPIES-1:0][511:0] row_cur;
   logic [7:0]               row_index;
 
   logic [LANES-1:0]         lane_load;
@@ -232,8 +233,8 @@
       .reset       (core_reset),
       .scan_en     (scan_en),
       .clock_enable(lane_clock_enable[lane_number]),
-      .row_prev    (row_prev),
-      .row_cur     (row_cur),
+      .row_prev    (row_prev[lane_number * ROW_COPIES / LANES]),
+      .row_cur     (row_cur[lane_number * ROW_COPIES / LANES]),
       .row_index   (row_index),
       .load        (lane_load[lane_number]),
       .entry       (lane_entry[lane_number]),
@@ -333,6 +334,7 @@
   egress u_egress (
     .clk          (clk),
     .reset        (core_reset),
+    .rst_n        (rst_n),
     .scan_en      (scan_en),
     .paths_done   (paths_done),
     .egress_read  (egress_read),
--- a/rtl/cpich_pkg.sv
+++ b/rtl/cpich_pkg.sv
@@ -9,6 +9,7 @@
   // Sizing
   // --------------------------------------------------------------------------
   localparam int LANES              = 10;
+  localparam int ROW_COPIES         = 2;
   localparam int FINGERS            = 256;
   localparam int CELLS              = 32;
   localparam int ROWS               = 176;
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
--- a/rtl/sweeper.sv
+++ b/rtl/sweeper.sv
@@ -33,8 +33,8 @@
   output logic [7:0]                 read_addr,
   input  logic [BANK_MACROS*128-1:0] read_data,
 
-  output logic [511:0]               row_prev,
-  output logic [511:0]               row_cur,
+  output logic [ROW_COPIES-1:0][511:0] row_prev,
+  output logic [ROW_COPIES-1:0][511:0] row_cur,
   output logic [7:0]                 row_index,
 
   output logic [LANES-1:0]           lane_load,
@@ -511,9 +511,14 @@
     end
   end
 
+  // Each group of lanes takes its own copy of the broadcast rows, since
+  // one register bit reaching all ten lanes misses the 1.5 GHz clock on
+  // its wire. The copies hold the same value in every cycle.
   always_ff @(posedge datapath_clk) begin
-    row_cur   <= rotated;
-    row_prev  <= row_cur;
+    for (int copy = 0; copy < ROW_COPIES; copy++) begin
+      row_cur[copy]  <= rotated;
+      row_prev[copy] <= row_cur[copy];
+    end
     row_index <= row_number_q;
   end
 
