diff -ru a/tb/cpich_meas_tb.sv b/tb/cpich_meas_tb.sv
--- a/tb/cpich_meas_tb.sv
+++ b/tb/cpich_meas_tb.sv	2026-12-27 04:26:52.104908825 +0000
@@ -779,6 +779,13 @@
     foreach (directed_jobs[i]) job_directed(directed_jobs[i]);
     directed_jobs.delete();
 
+    // pilot whose Q component steps by over 850 between symbols
+    load_case("steps", 2);
+    if (jobs == 0) return;
+    run_jobs(0, jobs - 1, 0);
+    foreach (directed_jobs[i]) job_directed(directed_jobs[i]);
+    directed_jobs.delete();
+
     // full-scale pilot: RSCP, filtered sums and Ec/Io at their largest and
     // at both clamps
     load_case("large", 3);
@@ -898,6 +905,9 @@
     if (jobs == 0) return;
     for (int j = 0; j < jobs; j++) empty_job |= (enabled_count(j) == 0);
     if (!empty_job) fail("cells case has no job without enabled fingers");
+    // One cycle of tready low late in the path records makes the newest
+    // Ec/Io quotient wait an odd number of cycles for the first cell record.
+    u_records.stall_record = RECORDS - CELLS - 12;
     plan_jobs(0, jobs - 1, 1);
   endtask
 
@@ -1240,6 +1250,26 @@
   localparam int HOLD_SCAN_FIRST = -10;
   localparam int HOLD_SCAN_LAST  = 8;
 
+  // The estimator holds the memory for 2 x LANES cycles of each sweep, and
+  // an access taken after the shortest lite reset reaches the clk side 13
+  // cycles after the cut read's request at the earliest. A wait of one clk
+  // cycle ends between lite_clk edges and does not lengthen the access, so
+  // with a stretch of 12 cycles the wait shows only in a job that starts at
+  // an even lite_clk phase, and with a shorter one it never shows.
+  localparam int RESULTS_HOLD  = 2 * LANES;
+  localparam int BEHIND_CYCLES = 13;
+  localparam int HOLD_SPARE    = RESULTS_HOLD - (BEHIND_CYCLES - 1);
+  localparam int HOLD_PHASE    = 0;
+  localparam int OTHER_PHASE   = (HOLD_SPARE > 0) ? 1 : 2;
+
+  // capture of a job armed beforehand, started phase cycles after a lite_clk edge
+  task automatic capture_at_phase(input int job, input int phase);
+    @(posedge lite_clk);
+    repeat (phase + 1) @(negedge clk);
+    u_source.at_edge = 1;
+    start_capture(job);
+  endtask
+
   // Reads back to back until one waits longer than the read before it.
   // Returns the cycle in which that read was offered, soon after it.
   task automatic find_results_hold(output int unsigned hold);
@@ -1532,12 +1562,18 @@
     if (u_records.jobs_done != 0) fail("a job finished across a core reset");
 
     // lite resets in each cycle of a write, with a job running
+    // The waiting capture is dropped with a core reset and sent again after
+    // ARM, so that the job starts at HOLD_PHASE and its results stretch
+    // lets a write behind a cut read wait by a whole lite_clk cycle.
+    core_reset(8);
+    wait_cycles(4);
     // the job cut in egress may have updated the IIR memory
     /*verilator unroll_disable*/
     for (int i = 0; i < CELLS; i++) write_iir_word(32 * carrier_of(1) + i, iir_start(1, 32 * carrier_of(1) + i));
     restore_setup(1);
     reg_write(ADDR_IRQ_ENABLE, TABLE_FREE | JOB_DONE);
     arm();
+    capture_at_phase(1, HOLD_PHASE);
     wait_started(3);
     reg_read(ADDR_SHIFT, previous);
     u_lite.write(ADDR_SHIFT, previous, 4'hF, response);
@@ -2248,7 +2284,8 @@
   // edge that the engine sets, which need not be a lite_clk edge. irq must
   // still be low by the write's response. The job that holds the memory
   // starts phase cycles after a lite_clk edge, so that the two calls give
-  // that edge both parities.
+  // that edge both parities where the results stretch lets both show the
+  // wait. With 12 cycles both calls take the one parity at which it shows.
   int late_arms = 0;
 
   task automatic arm_behind_cut_read(input int phase);
@@ -2431,8 +2468,8 @@
     sweep(STATUS_CLEAR);
     sweep(ARM_WRITE);
     resets_with_irq();
-    arm_behind_cut_read(0);
-    arm_behind_cut_read(1);
+    arm_behind_cut_read(HOLD_PHASE);
+    arm_behind_cut_read(OTHER_PHASE);
     if (late_arms != 2) fail($sformatf("%0d of 2 ARM writes waited behind a cut results read", late_arms));
     wait_cycles(8);
     reg_expect(ADDR_ID, RELEASE_ID, "ID at the end of the run");
@@ -2500,7 +2537,7 @@
       "workload":     watchdog = 100_000;
       "quarter":      watchdog = 100_000;
       "idle":         watchdog = 40_000;
-      "offsets":      watchdog = 160_000;
+      "offsets":      watchdog = 260_000;
       "cells":        watchdog = 120_000;
       "malformed":    watchdog = 100_000;
       "collide":      watchdog = 80_000;
diff -ru a/tb/record_monitor.sv b/tb/record_monitor.sv
--- a/tb/record_monitor.sv
+++ b/tb/record_monitor.sv	2026-12-27 04:26:52.104599947 +0000
@@ -34,6 +34,7 @@
   // Settings and results
   // --------------------------------------------------------------------------
   int          ready_percent = 100;
+  int          stall_record  = -1;
   bit          ready_spells  = 0;
   bit          hold_last     = 0;
   bit          figures       = 1;
@@ -84,8 +85,15 @@
   int     spell_left = 0;
   int     pulse_gap  = 0;
 
+  // With stall_record set, tready is low for one cycle after that record
+  // of every job.
+  bit stall_due = 0;
+
   always @(posedge clk) begin
-    if (!ready_spells) begin
+    if (stall_due) begin
+      stall_due = 0;
+      ready_q <= 1'b0;
+    end else if (!ready_spells) begin
       ready_q <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
     end else begin
       if (spell_left == 0) begin
@@ -136,6 +144,7 @@
     end
 
     index++;
+    if (index == stall_record) stall_due = 1;
     if (index == RECORDS) begin
       latency[job]   = cycle - queue_cycle[0];
       done_time[job] = $realtime;
