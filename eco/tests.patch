diff --git a/tb/cpich_meas_tb.sv b/tb/cpich_meas_tb.sv
index fbbf808..ee10074 100644
--- a/tb/cpich_meas_tb.sv
+++ b/tb/cpich_meas_tb.sv
@@ -251,6 +251,26 @@ module cpich_meas_tb;
     end
   end
 
+  // --------------------------------------------------------------------------
+  // irq and write response edges
+  // --------------------------------------------------------------------------
+  // Both are sampled on the falling edge of clk, and each change is dated
+  // at the rising edge before it.
+  bit   irq_watch = 0;
+  logic irq_before;
+  real  irq_changes [$];
+  real  write_answered;
+
+  always @(negedge clk) begin
+    if (irq_watch) begin
+      if (irq !== irq_before) begin
+        irq_changes.push_back($realtime - period_ns / 2.0);
+        irq_before = irq;
+      end
+      if (write_answered < 0.0 && s_axil_bvalid === 1'b1) write_answered = $realtime - period_ns / 2.0;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Case data
   // --------------------------------------------------------------------------
@@ -347,6 +367,11 @@ module cpich_meas_tb;
   localparam logic [31:0] STICKY        = TABLE_FREE | JOB_DONE | CAPTURE_ERROR;
   localparam logic [31:0] STATUS_BITS   = BUSY | ARMED | CAPTURE_READY | STICKY;
 
+  // IRQ_ENABLE bit 2 enables the capture-waiting source.
+  localparam logic [31:0] CAPTURE_WAITING = CAPTURE_READY;
+  localparam logic [31:0] IRQ_BITS        = CAPTURE_WAITING | STICKY;
+  localparam logic [31:0] RELEASE_ID      = 32'h4350_4D02;
+
   task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                            input logic [1:0] want = RESP_OKAY, input logic [3:0] strobe = 4'hF);
     logic [1:0] response;
@@ -673,7 +698,7 @@ module cpich_meas_tb;
     watch_unknown = 1;
     wait_cycles(8);
 
-    reg_expect(ADDR_ID, BLOCK_ID, "ID");
+    reg_expect(ADDR_ID, RELEASE_ID, "ID");
     reg_read(ADDR_PARAMS, params);
     lanes  = int'(params[7:0]);
     sweeps = int'(params[15:8]);
@@ -1262,7 +1287,7 @@ module cpich_meas_tb;
     ADDR_ENABLE, ADDR_ENABLE + 16'h4, ADDR_ENABLE + 16'h8, ADDR_ENABLE + 16'hC,
     ADDR_ENABLE + 16'h10, ADDR_ENABLE + 16'h14, ADDR_ENABLE + 16'h18, ADDR_ENABLE + 16'h1C};
   localparam logic [31:0] RESET_MASK [RESET_CHECKS] = '{
-    32'h1, 32'h3, STATUS_BITS, STICKY, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
+    32'h1, 32'h3, STATUS_BITS, IRQ_BITS, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
     '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1};
 
   task automatic check_reset_values(input string when);
@@ -1553,7 +1578,7 @@ module cpich_meas_tb;
           lite_reset(4, 1);
         end
       join
-      if (!u_lite.read_aborted && (response !== RESP_OKAY || data !== BLOCK_ID)) begin
+      if (!u_lite.read_aborted && (response !== RESP_OKAY || data !== RELEASE_ID)) begin
         fail($sformatf("ID read across a lite reset: %08h, response %b", data, response));
       end
 
@@ -1599,7 +1624,7 @@ module cpich_meas_tb;
     if (delayed == 0) fail("no write after a cut results read waited for that read");
 
     reg_expect(ADDR_CARRIER, config_words[CONFIG_WORDS], "CARRIER after the lite resets", 32'h3);
-    reg_expect(ADDR_IRQ_ENABLE, TABLE_FREE | JOB_DONE, "IRQ_ENABLE after the lite resets", STICKY);
+    reg_expect(ADDR_IRQ_ENABLE, TABLE_FREE | JOB_DONE, "IRQ_ENABLE after the lite resets", IRQ_BITS);
     wait_done(1);
 
     // both resets together, in the middle of a capture and a write
@@ -1674,7 +1699,7 @@ module cpich_meas_tb;
     localparam int CARRIER = 2;
 
     // reset values
-    reg_expect(ADDR_ID, BLOCK_ID, "ID");
+    reg_expect(ADDR_ID, RELEASE_ID, "ID");
     reg_expect(ADDR_PARAMS, 32'(LANES) | (32'(SWEEPS) << 8), "PARAMS", 32'h0000_FFFF);
     check_reset_values("after reset");
 
@@ -1693,17 +1718,21 @@ module cpich_meas_tb;
         reg_expect(ADDR_SHIFT + 16'(4 * m), data, $sformatf("SHIFT%0d", m));
       end
     end
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_BITS, "IRQ_ENABLE with every bit written");
     reg_write(ADDR_IRQ_ENABLE, STICKY);
-    reg_expect(ADDR_IRQ_ENABLE, STICKY, "IRQ_ENABLE", STICKY);
+    reg_expect(ADDR_IRQ_ENABLE, STICKY, "IRQ_ENABLE", IRQ_BITS);
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    reg_expect(ADDR_IRQ_ENABLE, CAPTURE_WAITING, "IRQ_ENABLE", IRQ_BITS);
     reg_write(ADDR_IRQ_ENABLE, JOB_DONE);
-    reg_expect(ADDR_IRQ_ENABLE, JOB_DONE, "IRQ_ENABLE", STICKY);
+    reg_expect(ADDR_IRQ_ENABLE, JOB_DONE, "IRQ_ENABLE", IRQ_BITS);
     reg_write(ADDR_IRQ_ENABLE, 32'd0);
     if (irq !== 1'b0) fail("irq with nothing pending");
 
     // address bits 1:0 are ignored
     reg_write(ADDR_CARRIER | 16'h3, 32'h2);
     reg_expect(ADDR_CARRIER | 16'h1, 32'h2, "CARRIER at an unaligned address", 32'h3);
-    reg_expect(ADDR_ID | 16'h2, BLOCK_ID, "ID at an unaligned address");
+    reg_expect(ADDR_ID | 16'h2, RELEASE_ID, "ID at an unaligned address");
 
     // address and data offered apart, and the next write offered while a
     // response is held, the idle channel carrying noise
@@ -1766,7 +1795,7 @@ module cpich_meas_tb;
     reg_expect(ADDR_CARRIER, 32'h2, "CARRIER after unmapped writes", 32'h3);
     reg_expect(ADDR_SHIFT, original, "SHIFT0 after unmapped writes");
     reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after unmapped writes", 32'h1);
-    reg_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after unmapped writes", STICKY);
+    reg_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after unmapped writes", IRQ_BITS);
 
     // read-only registers ignore writes
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
@@ -1776,7 +1805,7 @@ module cpich_meas_tb;
     reg_write(ADDR_STATUS, BUSY | ARMED | CAPTURE_READY);
     /*verilator unroll_disable*/
     for (int m = 0; m < 8; m++) reg_write(ADDR_ENABLE + 16'(4 * m), 32'hFFFF_FFFF);
-    reg_expect(ADDR_ID, BLOCK_ID, "ID after a write");
+    reg_expect(ADDR_ID, RELEASE_ID, "ID after a write");
     reg_expect(ADDR_PARAMS, 32'(LANES) | (32'(SWEEPS) << 8), "PARAMS after a write", 32'h0000_FFFF);
     reg_expect(ADDR_IO0, 32'd0, "IO0 after a write", 32'h0FFF_FFFF);
     reg_expect(ADDR_IO1, 32'd0, "IO1 after a write", 32'h0FFF_FFFF);
@@ -1939,6 +1968,476 @@ module cpich_meas_tb;
     reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset", 32'h1);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Capture-waiting interrupt
+  // --------------------------------------------------------------------------
+  function automatic int edges(input real from, input real to);
+    return int'((to - from) / period_ns);
+  endfunction
+
+  task automatic watch_irq();
+    irq_changes.delete();
+    irq_before     = irq;
+    write_answered = -1.0;
+    irq_watch      = 1;
+  endtask
+
+  // irq changed count times since watch_irq, and now reads level
+  function automatic bit irq_history(input int count, input logic level, input string when);
+    if (irq_changes.size() == count && irq === level) return 1;
+    fail($sformatf("irq changed %0d times and reads %b %s, expected %0d changes and %b",
+                   irq_changes.size(), irq, when, count, level));
+    return 0;
+  endfunction
+
+  // irq rises at most 4 clk edges after beat 2,814 is accepted, and at least
+  // 2, because the level and irq registers follow the source.
+  function automatic void check_rise(input real rise, input string when);
+    int after;
+    after = edges(u_source.filled_time, rise);
+    if (after < 2 || after > 4) fail($sformatf("irq rose %0d clk edges after beat 2,814 %s", after, when));
+  endfunction
+
+  // A change made by the last write comes at most latest clk edges after
+  // the first edge of its response.
+  function automatic void check_write_effect(input real change, input int latest, input string when);
+    if (edges(write_answered, change) > latest) begin
+      fail($sformatf("irq changed %0d clk edges after the write response %s, at most %0d allowed",
+                     edges(write_answered, change), when, latest));
+    end
+  endfunction
+
+  // ARM lowers irq by its response, and irq stays low until the job starts.
+  task automatic arm_to_start(input int unsigned count, input string when);
+    watch_irq();
+    arm();
+    wait_started(count);
+    wait_cycles(4);
+    if (irq_history(1, 1'b0, when)) check_write_effect(irq_changes[0], 0, when);
+  endtask
+
+  task automatic begin_capture(input int job, input int last_beat = CHIPS - 1);
+    u_source.post(job, CHIPS, last_beat);
+    repeat (2) @(negedge clk);
+  endtask
+
+  // beats 0 to 2,814 accepted, the last one held or taken
+  task automatic wait_landed();
+    while (u_source.accepted_beats < CHIPS - 1) @(posedge clk);
+    wait_cycles(16);
+  endtask
+
+  task automatic wait_table_free();
+    logic [31:0] data;
+    data = '0;
+    /*verilator unroll_disable*/
+    while (data[STATUS_TABLE_FREE] !== 1'b1) begin
+      wait_cycles(64);
+      reg_read(ADDR_STATUS, data);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Writes swept over the rise of the source
+  // --------------------------------------------------------------------------
+  typedef enum int {ENABLE_SET, ENABLE_CLEAR, STATUS_CLEAR, ARM_WRITE} sweep_kind_t;
+
+  localparam int SWEEP_OFFSETS = 10;
+
+  // points whose write acted before the rise, at it and after it
+  int sweep_before;
+  int sweep_at;
+  int sweep_after;
+
+  // One write offered offset cycles after beat 2,806 is accepted, in a
+  // capture that starts phase cycles after a lite_clk edge. A core reset
+  // before each point clears the capture, ARM and the enables.
+  task automatic sweep_point(input sweep_kind_t kind, input int phase, input int offset);
+    string       what;
+    int unsigned started;
+    what = $sformatf("for %s at phase %0d, offset %0d", kind.name(), phase, offset);
+
+    core_reset(8);
+    wait_cycles(4);
+    if (kind == STATUS_CLEAR) begin
+      u_source.send(0, 1, 0);
+      wait_cycles(16);
+      reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING | CAPTURE_ERROR);
+      wait_cycles(8);
+    end else if (kind != ENABLE_SET) begin
+      reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    end
+
+    @(posedge lite_clk);
+    repeat (phase + 1) @(negedge clk);
+    watch_irq();
+    u_source.at_edge = 1;
+    begin_capture(0);
+    while (u_source.accepted_beats < CHIPS - 9) @(negedge clk);
+    repeat (offset) @(negedge clk);
+    started        = started_jobs;
+    u_lite.at_edge = 1;
+    case (kind)
+      ENABLE_SET:   reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+      ENABLE_CLEAR: reg_write(ADDR_IRQ_ENABLE, 32'd0);
+      STATUS_CLEAR: reg_write(ADDR_STATUS, CAPTURE_READY | STICKY);
+      default:      arm();
+    endcase
+    wait_landed();
+
+    // what the write leaves behind
+    case (kind)
+      ENABLE_SET:   reg_expect(ADDR_IRQ_ENABLE, CAPTURE_WAITING, {"IRQ_ENABLE ", what});
+      ENABLE_CLEAR: reg_expect(ADDR_IRQ_ENABLE, 32'd0, {"IRQ_ENABLE ", what});
+      STATUS_CLEAR: status_expect(CAPTURE_READY, STATUS_BITS, what);
+      default: begin
+        if (started_jobs == started) fail({"no job started ", what});
+        status_expect(BUSY, BUSY | ARMED | CAPTURE_READY, what);
+      end
+    endcase
+    if (kind == ENABLE_CLEAR || kind == ENABLE_SET) status_expect(CAPTURE_READY, STATUS_BITS, what);
+
+    // the outcomes that the table allows
+    case (kind)
+      ENABLE_SET: begin
+        if (irq_history(1, 1'b1, what)) begin
+          if (edges(u_source.filled_time, irq_changes[0]) <= 4) begin
+            check_rise(irq_changes[0], what);
+            sweep_before++;
+          end else begin
+            check_write_effect(irq_changes[0], 2, what);
+            sweep_after++;
+          end
+        end
+      end
+      ENABLE_CLEAR: begin
+        if (irq_changes.size() == 0 && irq === 1'b0) begin
+          sweep_before++;
+        end else if (irq_history(2, 1'b0, what)) begin
+          check_rise(irq_changes[0], what);
+          check_write_effect(irq_changes[1], 2, what);
+          if (edges(irq_changes[0], irq_changes[1]) == 2) sweep_at++;
+          else                                            sweep_after++;
+        end
+      end
+      STATUS_CLEAR: begin
+        if (irq_changes.size() == 0 && irq === 1'b1) begin
+          sweep_after++;
+        end else if (irq_history(2, 1'b1, what)) begin
+          check_write_effect(irq_changes[0], 2, what);
+          check_rise(irq_changes[1], what);
+          sweep_before++;
+        end
+      end
+      default: begin
+        if (irq_changes.size() == 0 && irq === 1'b0) begin
+          sweep_before++;
+        end else if (irq_history(2, 1'b0, what)) begin
+          check_rise(irq_changes[0], what);
+          check_write_effect(irq_changes[1], 0, what);
+          sweep_after++;
+        end
+      end
+    endcase
+  endtask
+
+  // Both sides of the rise must be met, and a clear in the cycle in which
+  // the level rises must give a single lite_clk cycle of irq.
+  task automatic sweep(input sweep_kind_t kind);
+    sweep_before = 0;
+    sweep_at     = 0;
+    sweep_after  = 0;
+    /*verilator unroll_disable*/
+    for (int phase = 0; phase < 2; phase++) begin
+      /*verilator unroll_disable*/
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) sweep_point(kind, phase, offset);
+    end
+    $display("%s at %0d points: %0d acted before the rise, %0d at it, %0d after it",
+             kind.name(), 2 * SWEEP_OFFSETS, sweep_before, sweep_at, sweep_after);
+    if (sweep_before == 0 || sweep_after == 0) fail($sformatf("%s: the sweep missed a side of the rise", kind.name()));
+    if (kind == ENABLE_CLEAR && sweep_at == 0) fail("ENABLE_CLEAR: no point gave a single lite_clk cycle of irq");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets while the source holds irq high
+  // --------------------------------------------------------------------------
+  task automatic resets_with_irq();
+    logic [31:0] data;
+    real         sampled;
+    real         released;
+
+    core_reset(8);
+    wait_cycles(4);
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    watch_irq();
+    begin_capture(0);
+    wait_landed();
+    if (irq_history(1, 1'b1, "before rst_n")) check_rise(irq_changes[0], "before rst_n");
+
+    // rst_n alone
+    watch_irq();
+    @(negedge clk);
+    sampled = $realtime + period_ns / 2.0;
+    core_reset(8, 1);
+    u_lite.at_edge = 1;
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (u_lite.read_accept_wait > 4) begin
+      fail($sformatf("read after rst_n taken after %0d lite_clk cycles", u_lite.read_accept_wait));
+    end
+    if ((data & IRQ_BITS) !== 32'd0) fail($sformatf("IRQ_ENABLE %08h after rst_n", data));
+    if (irq_history(1, 1'b0, "after rst_n") && edges(sampled, irq_changes[0]) > 3) begin
+      fail($sformatf("irq fell %0d clk edges after rst_n was sampled low", edges(sampled, irq_changes[0])));
+    end
+    check_reset_values("after rst_n with irq high from the source");
+
+    // a new capture waits with bit 2 clear, then bit 2 is set again
+    watch_irq();
+    begin_capture(0);
+    wait_landed();
+    wait_cycles(200);
+    void'(irq_history(0, 1'b0, "with a capture waiting after rst_n"));
+    status_expect(CAPTURE_READY, STATUS_BITS, "with a capture waiting after rst_n");
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    wait_cycles(8);
+    if (irq_history(1, 1'b1, "with bit 2 set again after rst_n")) begin
+      check_write_effect(irq_changes[0], 2, "setting bit 2 after rst_n");
+    end
+
+    // lite_rst_n alone
+    // The fall and the rise are each allowed on either of two lite_clk
+    // edges: one counts the edge that samples the reset as the first after
+    // it, the other does not.
+    watch_irq();
+    @(negedge clk);
+    fork
+      lite_reset(4, 1);
+      begin
+        @(posedge lite_clk);
+        sampled = $realtime;
+      end
+    join
+    fork
+      begin
+        u_lite.at_edge = 1;
+        reg_read(ADDR_IRQ_ENABLE, data);
+      end
+      begin
+        @(posedge lite_clk);
+        released = $realtime;
+      end
+    join
+    if (u_lite.read_accept_wait > 4) begin
+      fail($sformatf("read after lite_rst_n taken after %0d lite_clk cycles", u_lite.read_accept_wait));
+    end
+    if ((data & IRQ_BITS) !== CAPTURE_WAITING) fail($sformatf("IRQ_ENABLE %08h after lite_rst_n", data));
+    wait_cycles(8);
+    if (irq_history(2, 1'b1, "across lite_rst_n")) begin
+      if (!(edges(sampled, irq_changes[0]) inside {2, 4}) || !(edges(released, irq_changes[1]) inside {2, 4})) begin
+        fail($sformatf("irq fell %0d clk edges after lite_rst_n was sampled low and rose %0d after it was sampled high",
+                       edges(sampled, irq_changes[0]), edges(released, irq_changes[1])));
+      end
+    end
+    status_expect(CAPTURE_READY, STATUS_BITS, "after lite_rst_n with the capture waiting");
+    core_reset(8);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ARM performed late while the source holds irq high
+  // --------------------------------------------------------------------------
+  // An ARM write that waits behind a cut results read is performed at a clk
+  // edge that the engine sets, which need not be a lite_clk edge. irq must
+  // still be low by the write's response. The job that holds the memory
+  // starts phase cycles after a lite_clk edge, so that the two calls give
+  // that edge both parities.
+  int late_arms = 0;
+
+  task automatic arm_behind_cut_read(input int phase);
+    int unsigned hold;
+    int unsigned sweep_number;
+    int unsigned started;
+    int          quickest;
+    int          found;
+    string       what;
+    what = $sformatf("with ARM performed behind a cut results read, phase %0d", phase);
+
+    core_reset(8);
+    wait_cycles(4);
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    arm();
+    started = started_jobs;
+    @(posedge lite_clk);
+    repeat (phase + 1) @(negedge clk);
+    u_source.at_edge = 1;
+    begin_capture(0);
+    wait_started(started + 1);
+    begin_capture(1);
+    wait_landed();
+    if (irq !== 1'b1) fail({"irq low before the ARM ", what});
+
+    // the point of each sweep at which a write waits behind the cut read
+    find_results_hold(hold);
+    cut_results_read(hold + SWEEP_CYCLES + SWEEP_CYCLES / 2);
+    u_lite.at_edge = 1;
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    quickest     = u_lite.write_cycles;
+    found        = HOLD_SCAN_LAST + 1;
+    sweep_number = 2;
+    /*verilator unroll_disable*/
+    for (int offset = HOLD_SCAN_FIRST; offset <= HOLD_SCAN_LAST && found > HOLD_SCAN_LAST; offset++) begin
+      cut_results_read(hold + SWEEP_CYCLES * sweep_number + offset);
+      sweep_number++;
+      u_lite.at_edge = 1;
+      reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+      if (u_lite.write_cycles > quickest) found = offset;
+    end
+    if (found > HOLD_SCAN_LAST) fail({"no write waited behind a cut results read ", what});
+
+    // ARM at that point of the next sweep
+    cut_results_read(hold + SWEEP_CYCLES * sweep_number + found);
+    watch_irq();
+    arm_jobs       = started_jobs;
+    arm_offered    = 1;
+    arm_answered   = 0;
+    u_lite.at_edge = 1;
+    reg_write(ADDR_CONTROL, 32'h1);
+    arm_answered   = 1;
+    if (u_lite.write_cycles > quickest) late_arms++;
+    wait_cycles(8);
+    if (irq_history(2, 1'b0, what)) check_write_effect(irq_changes[1], 0, what);
+    status_expect(BUSY | ARMED | CAPTURE_READY, BUSY | ARMED | CAPTURE_READY, what);
+    core_reset(8);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Capture-waiting interrupt run
+  // --------------------------------------------------------------------------
+  // Jobs 0 to 3 of the cells case, each capture landing in another state of
+  // the engine, then the sweeps, the resets and the late ARM writes.
+  task automatic test_capture_irq();
+    load_case("cells", 4);
+    if (jobs == 0) return;
+    if (enabled_count(2) != 0) fail("cells case: job 2 has enabled fingers");
+    write_iir_start(0);
+    write_table(0);
+    write_config(0);
+    check_enables(0);
+    reg_write(ADDR_STATUS, STICKY);
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    reg_expect(ADDR_IRQ_ENABLE, CAPTURE_WAITING, "IRQ_ENABLE with bit 2 set");
+
+    // job 0: the capture lands with no job armed
+    watch_irq();
+    begin_capture(0);
+    wait_landed();
+    wait_cycles(1000);
+    if (irq_history(1, 1'b1, "with capture 0 waiting")) check_rise(irq_changes[0], "with no job armed");
+    status_expect(CAPTURE_READY, STATUS_BITS, "with capture 0 waiting");
+
+    // bit 2 cleared and set again while the capture waits
+    watch_irq();
+    reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    wait_cycles(200);
+    if (irq_history(1, 1'b0, "with bit 2 cleared")) check_write_effect(irq_changes[0], 2, "clearing bit 2");
+    status_expect(CAPTURE_READY, STATUS_BITS, "with capture 0 waiting and bit 2 clear");
+    reg_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE with bit 2 cleared");
+    watch_irq();
+    reg_write(ADDR_IRQ_ENABLE, CAPTURE_WAITING);
+    wait_cycles(200);
+    if (irq_history(1, 1'b1, "with bit 2 set again")) check_write_effect(irq_changes[0], 2, "setting bit 2");
+    arm_to_start(1, "from the ARM of job 0 to its start");
+
+    // job 1: the capture lands while job 0 runs, with nothing armed
+    watch_irq();
+    begin_capture(1);
+    job_started(0);
+    wait_landed();
+    if (irq_history(1, 1'b1, "with capture 1 waiting")) check_rise(irq_changes[0], "during job 0");
+    status_expect(BUSY | CAPTURE_READY, BUSY | ARMED | CAPTURE_READY, "with job 0 running and capture 1 waiting");
+    wait_table_free();
+    write_table(1);
+    write_config(1);
+    check_enables(1);
+    reg_write(ADDR_STATUS, TABLE_FREE);
+    void'(irq_history(1, 1'b1, "until the ARM of job 1"));
+    arm_to_start(2, "from the ARM of job 1 to its start");
+
+    // a last beat without tlast lands while job 1 runs, with nothing armed
+    // The source allows such a beat only a short stall, so the limit is
+    // raised until ARM takes it.
+    watch_irq();
+    u_source.start_delay = 100_000;
+    begin_capture(2, -1);
+    job_started(1);
+    check_iir(0, 1);
+    wait_landed();
+    if (irq_history(1, 1'b1, "with the malformed capture waiting")) check_rise(irq_changes[0], "without tlast");
+    status_expect(BUSY | CAPTURE_READY, BUSY | ARMED | CAPTURE_READY | CAPTURE_ERROR,
+                  "with job 1 running and the malformed capture waiting");
+    wait_table_free();
+    write_table(2);
+    write_config(2);
+    check_enables(2);
+    wait_done(2);
+    wait_cycles(8);
+    status_expect(CAPTURE_READY | JOB_DONE | TABLE_FREE, STATUS_BITS, "after job 1 with the malformed capture waiting");
+    check_iir(1);
+    reg_write(ADDR_STATUS, STICKY);
+    void'(irq_history(1, 1'b1, "until the ARM for the malformed capture"));
+
+    // ARM takes the beat, which is discarded and leaves ARM set
+    watch_irq();
+    arm();
+    wait (u_source.sent == u_source.posted);
+    wait_cycles(16);
+    u_source.start_delay = 8;
+    if (irq_history(1, 1'b0, "after the ARM for the malformed capture")) begin
+      check_write_effect(irq_changes[0], 0, "lowering irq with ARM");
+    end
+    status_expect(ARMED | CAPTURE_ERROR, STATUS_BITS, "after ARM took the malformed last beat");
+    check_power(1);
+    reg_write(ADDR_STATUS, CAPTURE_ERROR);
+
+    // job 2: the dropped tail, then a capture that lands armed and idle
+    watch_irq();
+    u_source.post(2, 1, 0);
+    begin_capture(2);
+    wait_started(3);
+    job_started(2);
+    status_expect(BUSY | TABLE_FREE, STATUS_BITS, "after the start of job 2");
+    void'(irq_history(0, 1'b0, "with capture 2 landing armed and idle"));
+
+    // job 3: armed while job 2 runs, its capture lands before job 2 ends
+    write_table(3, 1);
+    write_config(3);
+    check_enables(3);
+    reg_write(ADDR_STATUS, TABLE_FREE);
+    arm();
+    begin_capture(3);
+    check_iir(1, 2);
+    while (!(u_source.holding && u_source.held_cycles > 16)) @(posedge clk);
+    status_expect(BUSY | ARMED | CAPTURE_READY, BUSY | ARMED | CAPTURE_READY, "with job 2 running and job 3 armed");
+    wait_started(4);
+    job_started(3);
+    check_iir(2, 3);
+    wait_done(4);
+    wait_cycles(8);
+    status_expect(JOB_DONE | TABLE_FREE, STATUS_BITS, "after job 3");
+    check_iir(3);
+    void'(irq_history(0, 1'b0, "from capture 2 to the end of job 3"));
+    for (int j = 0; j < 4; j++) directed_jobs.push_back(j);
+
+    sweep(ENABLE_SET);
+    sweep(ENABLE_CLEAR);
+    sweep(STATUS_CLEAR);
+    sweep(ARM_WRITE);
+    resets_with_irq();
+    arm_behind_cut_read(0);
+    arm_behind_cut_read(1);
+    if (late_arms != 2) fail($sformatf("%0d of 2 ARM writes waited behind a cut results read", late_arms));
+    wait_cycles(8);
+    reg_expect(ADDR_ID, RELEASE_ID, "ID at the end of the run");
+  endtask
+
   // --------------------------------------------------------------------------
   // Four-state check of the outputs after reset
   // --------------------------------------------------------------------------
@@ -1970,7 +2469,7 @@ module cpich_meas_tb;
     wait_cycles(16);
     lite_reset(4);
     wait_cycles(16);
-    reg_expect(ADDR_ID, BLOCK_ID, "ID after both resets");
+    reg_expect(ADDR_ID, RELEASE_ID, "ID after both resets");
   endtask
 
   // ==========================================================================
@@ -2008,6 +2507,7 @@ module cpich_meas_tb;
       "backpressure": watchdog = 120_000;
       "resets":       watchdog = 200_000;
       "registers":    watchdog = 60_000;
+      "capture_irq":  watchdog = 500_000;
       default:        watchdog = 20_000;
     endcase
     void'($value$plusargs("watchdog=%d", watchdog));
@@ -2029,6 +2529,7 @@ module cpich_meas_tb;
       "backpressure": test_backpressure();
       "resets":       test_resets();
       "registers":    test_registers();
+      "capture_irq":  test_capture_irq();
       "xcheck":       test_xcheck();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
diff --git a/tb/runs.txt b/tb/runs.txt
index 519c2f0..f01af8b 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,4 +8,5 @@
 +test=backpressure
 +test=resets
 +test=registers
++test=capture_irq
 +test=xcheck
