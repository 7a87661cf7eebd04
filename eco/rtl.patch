diff -ru a/rtl/cpich_pkg.sv b/rtl/cpich_pkg.sv
--- a/rtl/cpich_pkg.sv
+++ b/rtl/cpich_pkg.sv
@@ -82,7 +82,7 @@
   localparam logic [15:0] ADDR_RESULTS    = 16'h2000;
   localparam logic [15:0] ADDR_IIR        = 16'h3000;
 
-  localparam logic [31:0] BLOCK_ID        = 32'h4350_4D01;
+  localparam logic [31:0] BLOCK_ID        = 32'h4350_4D02;
 
   localparam int STATUS_BUSY          = 0;
   localparam int STATUS_ARMED         = 1;
diff -ru a/rtl/lite_regs.sv b/rtl/lite_regs.sv
--- a/rtl/lite_regs.sv
+++ b/rtl/lite_regs.sv
@@ -429,6 +429,7 @@
   // Control and configuration
   // --------------------------------------------------------------------------
   logic [2:0] irq_enable;
+  logic       capture_irq_enable;
   logic [2:0] status_clear;
 
   // A write of ARM in the cycle of a job start arms the next job.
@@ -458,6 +459,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      capture_irq_enable <= 1'b0;
+    end else if (register_write && select_irq_enable) begin
+      capture_irq_enable <= request_data[STATUS_CAPTURE_READY];
+    end
+  end
+
   for (genvar group = 0; group < 4; group++) begin : g_shift
     always_ff @(posedge clk) begin
       if (core_reset) begin
@@ -544,11 +553,20 @@
     end
   end
 
+  // A capture waits for a job. An ARM write in the same cycle counts as
+  // armed, so that the write never lets the level rise for a single cycle.
+  logic arm_write;
+  logic capture_waiting;
+
+  assign arm_write       = register_write && select_control && request_data[0];
+  assign capture_waiting = capture_ready && !armed && !arm_write;
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       interrupt_level <= 1'b0;
     end else begin
-      interrupt_level <= |({capture_error_seen, job_done_seen, table_free_seen} & irq_enable);
+      interrupt_level <= |({capture_error_seen, job_done_seen, table_free_seen} & irq_enable)
+                      || (capture_waiting && capture_irq_enable);
     end
   end
 
@@ -593,7 +611,7 @@
     register_read |= {32{select_control}} & {31'b0, armed};
     register_read |= {32{select_carrier}} & {30'b0, carrier};
     register_read |= {32{select_status}} & status_value;
-    register_read |= {32{select_irq_enable}} & {21'b0, irq_enable, 8'b0};
+    register_read |= {32{select_irq_enable}} & {21'b0, irq_enable, 5'b0, capture_irq_enable, 2'b0};
     register_read |= {32{select_io0}} & {{(32-POWER_W){1'b0}}, io_value0};
     register_read |= {32{select_io1}} & {{(32-POWER_W){1'b0}}, io_value1};
     register_read |= {32{select_shift}} & shift_value;
