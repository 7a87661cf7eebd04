--- a/rtl/cpich_meas.sv
+++ b/rtl/cpich_meas.sv
@@ -159,8 +159,8 @@
   logic                     table_grant;
   logic [63:0]              table_rdata;
 
-  logic [511:0]             row_prev;
-  logic [511:0]             row_cur;
+  logic [ROW_COPIES-1:0][511:0] row_prev;
+  logic [ROW_COPIES-1:0][511:0] row_cur;
   logic [7:0]               row_index;
 
   logic [LANES-1:0]         lane_load;
@@ -232,8 +232,8 @@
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
 
