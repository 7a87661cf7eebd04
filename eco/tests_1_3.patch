diff -ru a/tb/cpich_meas_tb.sv b/tb/cpich_meas_tb.sv
--- a/tb/cpich_meas_tb.sv
+++ b/tb/cpich_meas_tb.sv
@@ -220,6 +220,62 @@
     if (irq_reset_armed && lite_reset_age >= 3 && irq !== 1'b0) fail($sformatf("irq %b during lite_rst_n", irq));
   end
 
+  // No beat on s_axis and no record on m_axis at a clk edge at which the
+  // core reset is applied: every edge after the one that first samples rst_n
+  // low, up to and including the one that first samples it high again. Only
+  // ports are read, so the check holds on a netlist as well. Both streams go
+  // into one message because the simulator stops at the first error.
+  logic rst_n_sampled  = 1'b1;
+  logic lite_clk_level = 1'b0;
+  bit   beat_taken     = 0;
+  bit   record_taken   = 0;
+  bit   beat_before    = 0;
+  bit   record_before  = 0;
+  int   both_streak    = 0;
+  int   applied_edges  = 0;
+
+  // the streams at the last two edges before the core reset and under it,
+  // for the reset traffic of the xcheck run
+  int   entry_phase    = -1;
+  bit   entry_beats    [2];
+  bit   entry_records  [2];
+  bit   first_offers   [2];
+  int   valid_offered  = 0;
+  int   ready_offered  = 0;
+
+  // lite_clk level before each rising clk edge: 0 if that edge is also a
+  // rising lite_clk edge (phase 0), 1 if it falls between them (phase 1)
+  always @(negedge clk) lite_clk_level = lite_clk;
+
+  always @(posedge clk) begin
+    beat_before   = beat_taken;
+    record_before = record_taken;
+    beat_taken    = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
+    record_taken  = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
+
+    if (rst_n_sampled === 1'b0) begin
+      applied_edges++;
+      if (beat_taken || record_taken) begin
+        fail($sformatf("%s taken under the core reset, edge %0d after rst_n was first sampled low",
+                       beat_taken ? (record_taken ? "s_axis beat and m_axis record" : "s_axis beat")
+                                  : "m_axis record", applied_edges));
+      end
+      if (s_axis_tvalid === 1'b1) valid_offered++;
+      if (m_axis_tready === 1'b1) ready_offered++;
+      if (applied_edges == 1) first_offers = '{s_axis_tvalid === 1'b1, m_axis_tready === 1'b1};
+    end else if (rst_n === 1'b0) begin
+      applied_edges = 0;
+      valid_offered = 0;
+      ready_offered = 0;
+      entry_phase   = int'(lite_clk_level);
+      entry_beats   = '{beat_before, beat_taken};
+      entry_records = '{record_before, record_taken};
+    end
+    rst_n_sampled = rst_n;
+
+    both_streak = (beat_taken && record_taken) ? both_streak + 1 : 0;
+  end
+
   // design assertions after the first resets
   // From a random start the reset entry registers hold random values, so a
   // disable iff on them does not cover the cycles before the first reset.
@@ -2439,6 +2495,80 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Stream transfers at the edges where rst_n takes effect
+  // --------------------------------------------------------------------------
+  // A job's records leave with tready high while the next capture streams
+  // into the free bank, and rst_n falls once both streams have moved at
+  // every edge for a while. r0 is the edge that first samples it low. The
+  // source keeps its beat valid through the reset, so both streams offer a
+  // transfer at every edge at which the core reset is applied, and the
+  // check at every cycle above must see none.
+  localparam int TRAFFIC_STREAK = 4;
+  localparam int TRAFFIC_WAIT   = 400;
+
+  int traffic_entries [2] = '{0, 0};
+
+  task automatic reset_in_traffic(input int job, input int other, input int phase);
+    int unsigned records;
+    int          waited;
+    write_iir_start(job);
+    write_table(job);
+    write_config(job);
+    reg_write(ADDR_STATUS, STICKY);
+    arm();
+    start_capture(job);
+    wait_started(started_jobs + 1);
+
+    // next capture with the first records
+    records = u_records.records_seen;
+    while (u_records.records_seen == records) @(posedge clk);
+    start_capture(other);
+
+    // rst_n falls so that the edge that first samples it has the phase asked for
+    waited = 0;
+    @(negedge clk);
+    while (!(both_streak >= TRAFFIC_STREAK && int'(lite_clk) == phase) && waited < TRAFFIC_WAIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    core_reset(8, 1);
+    wait_cycles(2);
+
+    $display("reset at lite_clk phase %0d: beats %0d %0d and records %0d %0d at r0 - 1 and r0, tvalid at %0d and tready at %0d of %0d edges under the core reset",
+             entry_phase, entry_beats[0], entry_beats[1], entry_records[0], entry_records[1],
+             valid_offered, ready_offered, applied_edges);
+    if (entry_phase != phase) begin
+      fail($sformatf("rst_n first sampled low at lite_clk phase %0d, not %0d", entry_phase, phase));
+    end else if (!(entry_beats[0] && entry_beats[1] && entry_records[0] && entry_records[1])) begin
+      fail($sformatf("streams not both at full rate when rst_n fell at lite_clk phase %0d", phase));
+    end else if (!(first_offers[0] && first_offers[1])) begin
+      fail($sformatf("no beat or no record offered at r0 + 1, lite_clk phase %0d", phase));
+    end else begin
+      traffic_entries[phase]++;
+    end
+
+    check_reset_values($sformatf("after the reset at lite_clk phase %0d", phase));
+  endtask
+
+  task automatic test_reset_traffic();
+    load_case("full", 3);
+    if (jobs == 0) return;
+    u_source.through_reset = 1;
+
+    // each reset is followed by a job that runs to its last record
+    reset_in_traffic(0, 1, 0);
+    run_jobs(1, 1, 0);
+    reset_in_traffic(2, 0, 1);
+    run_jobs(0, 0, 0);
+
+    $display("resets with both streams at full rate: %0d at phase 0, %0d at phase 1",
+             traffic_entries[0], traffic_entries[1]);
+    if (traffic_entries[0] == 0 || traffic_entries[1] == 0) begin
+      fail("a lite_clk phase had no reset with both streams at full rate");
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Four-state check of the outputs after reset
   // --------------------------------------------------------------------------
   task automatic test_xcheck();
@@ -2508,6 +2638,7 @@
       "resets":       watchdog = 200_000;
       "registers":    watchdog = 60_000;
       "capture_irq":  watchdog = 500_000;
+      "xcheck":       watchdog = 180_000;
       default:        watchdog = 20_000;
     endcase
     void'($value$plusargs("watchdog=%d", watchdog));
@@ -2530,7 +2661,7 @@
       "resets":       test_resets();
       "registers":    test_registers();
       "capture_irq":  test_capture_irq();
-      "xcheck":       test_xcheck();
+      "xcheck":       begin test_xcheck(); test_reset_traffic(); end
       default:        fail($sformatf("no run named %s", test_name));
     endcase
     if (jobs > 0 && planned_first >= 0) run_jobs(planned_first, planned_last, planned_overlap, planned_streaming);
diff -ru a/tb/sample_source.sv b/tb/sample_source.sv
--- a/tb/sample_source.sv
+++ b/tb/sample_source.sv
@@ -38,6 +38,7 @@
   int          gap_percent      = 0;
   int          first_beat_stall = 8;
   int          start_delay      = 8;
+  bit          through_reset    = 0;
   bit          aborted          = 0;
   bit          holding          = 0;
   int          held_cycles      = 0;
@@ -65,7 +66,9 @@
   // --------------------------------------------------------------------------
   // Sends count beats of job's capture, with tlast on beat last_beat (none if
   // negative). Only a well-formed capture is held on its last beat and starts
-  // a job. A core reset ends the capture, as it ends the front end's.
+  // a job. A core reset ends the capture, as it ends the front end's. With
+  // through_reset set, the beat on offer stays valid until the edge that
+  // first samples rst_n high, as from a front end that is not itself reset.
   task automatic stream(input int job, input int count, input int last_beat);
     bit good;
     bit hold;
@@ -105,6 +108,9 @@
         if (!rst_n) begin
           aborted = 1;
           holding = 0;
+          if (through_reset) begin
+            while (!rst_n) @(posedge clk);
+          end
           @(negedge clk);
           tvalid = 1'b0;
           tlast  = 1'b0;
