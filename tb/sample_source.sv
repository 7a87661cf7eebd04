// ============================================================================
// sample_source.sv
// Capture stream driver with gaps and hold checks
// ============================================================================

module sample_source
  import cpich_pkg::*;
  import cpich_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,

  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready,

  // the job may start: earlier records out and ARM offered, or ARM answered
  input  logic        start_allowed,
  input  logic        start_due,

  output int unsigned started_jobs,
  output int          started_job,
  output int unsigned started_cycle
);

  timeunit 1ns;
  timeprecision 1ps;

  // beat c of job j is beats[j * CHIPS + c]
  logic [63:0] beats [MAX_JOBS * CHIPS];

  // --------------------------------------------------------------------------
  // Settings and results
  // --------------------------------------------------------------------------
  bit          at_edge          = 0;
  int          gap_percent      = 0;
  int          first_beat_stall = 8;
  int          start_delay      = 8;
  bit          aborted          = 0;
  bit          holding          = 0;
  int          held_cycles      = 0;
  int unsigned accepted_beats   = 0;
  real         first_beat_time  = 0.0;
  real         filled_time      = 0.0;
  real         job_time [MAX_JOBS];

  initial begin
    tdata         = '0;
    tvalid        = 1'b0;
    tlast         = 1'b0;
    started_jobs  = 0;
    started_job   = 0;
    started_cycle = 0;
    foreach (job_time[j]) job_time[j] = 0.0;
  end

  task automatic load(input string path, input int job);
    $readmemh(path, beats, job * CHIPS, job * CHIPS + CHIPS - 1);
  endtask

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  // Sends count beats of job's capture, with tlast on beat last_beat (none if
  // negative). Only a well-formed capture is held on its last beat and starts
  // a job. A core reset ends the capture, as it ends the front end's.
  task automatic stream(input int job, input int count, input int last_beat);
    bit good;
    bit hold;
    bit stall_reported;
    int stalls;
    int allowed;
    int due;
    good           = (count == CHIPS) && (last_beat == CHIPS - 1);
    aborted        = 0;
    stall_reported = 0;
    accepted_beats = 0;

    for (int c = 0; c < count; c++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        tvalid = 1'b0;
        tlast  = 1'b0;
        @(posedge clk);
        if (!rst_n) begin
          aborted = 1;
          @(negedge clk);
          return;
        end
        @(negedge clk);
      end

      tdata  = beats[job * CHIPS + (c % CHIPS)];
      tlast  = (c == last_beat);
      tvalid = 1'b1;
      if (c == 0) first_beat_time = $realtime;
      hold    = good && (c == CHIPS - 1);
      allowed = (c == 0) ? first_beat_stall : (c == CHIPS - 1) ? start_delay : 0;
      stalls  = 0;
      due     = 0;

      forever begin
        @(posedge clk);
        if (!rst_n) begin
          aborted = 1;
          holding = 0;
          @(negedge clk);
          tvalid = 1'b0;
          tlast  = 1'b0;
          return;
        end
        if (tready === 1'b1) break;
        stalls++;
        if (hold) begin
          holding     = 1;
          held_cycles = stalls;
          if (start_due) due++;
          if (due == start_delay + 1) begin
            fail($sformatf("job %0d: beat %0d still held %0d cycles after its job could start",
                           job, c, due));
          end
        end else if (!stall_reported && stalls > allowed) begin
          fail($sformatf("job %0d: beat %0d of the capture stalled %0d cycles", job, c, stalls));
          stall_reported = 1;
        end
      end

      accepted_beats++;
      if (c == CHIPS - 2) filled_time = $realtime;
      if (hold) begin
        if (!start_allowed) begin
          fail($sformatf("job %0d: beat %0d accepted before its job could start", job, c));
        end
        holding        = 0;
        job_time[job]  = $realtime;
        if (stalls > 0) $display("job %0d: last beat held %0d cycles", job, stalls);
        started_job   <= job;
        started_cycle <= cycle;
        started_jobs  <= started_jobs + 1;
      end
      @(negedge clk);
    end

    first_beat_stall = 8;
    tvalid = 1'b0;
    tlast  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Beats change on the falling edge of clk, as the AXI4-Lite inputs do, and
  // at_edge starts a capture on the current falling edge. Captures queued
  // together follow each other with no idle cycle. All of them run in the
  // one process below, so that each call stays small where the simulator
  // inlines it.
  int          queued_job   [$];
  int          queued_count [$];
  int          queued_last  [$];
  int unsigned posted = 0;
  int unsigned sent   = 0;

  initial begin
    forever begin
      wait (queued_job.size() > 0);
      if (at_edge) begin
        at_edge = 0;
      end else begin
        @(negedge clk);
      end
      while (queued_job.size() > 0) begin
        stream(queued_job[0], queued_count[0], queued_last[0]);
        void'(queued_job.pop_front());
        void'(queued_count.pop_front());
        void'(queued_last.pop_front());
        sent++;
        if (aborted) begin
          sent += queued_job.size();
          queued_job.delete();
          queued_count.delete();
          queued_last.delete();
        end
      end
    end
  end

  task automatic post(input int job, input int count, input int last_beat);
    queued_job.push_back(job);
    queued_count.push_back(count);
    queued_last.push_back(last_beat);
    posted++;
  endtask

  task automatic send(input int job, input int count, input int last_beat);
    post(job, count, last_beat);
    wait (sent == posted);
  endtask

endmodule
