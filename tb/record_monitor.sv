// ============================================================================
// record_monitor.sv
// Result stream sink, record checks and job latency
// ============================================================================

module record_monitor
  import cpich_pkg::*;
  import cpich_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,

  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,

  input  int unsigned started_jobs,
  input  int          started_job,
  input  int unsigned started_cycle,

  output logic        idle
);

  timeunit 1ns;
  timeprecision 1ps;

  // record k of job j is expected[j * RECORDS + k]
  logic [63:0] expected [MAX_JOBS * RECORDS];
  logic [63:0] received [MAX_JOBS * RECORDS];

  // --------------------------------------------------------------------------
  // Settings and results
  // --------------------------------------------------------------------------
  int          ready_percent = 100;
  bit          ready_spells  = 0;
  bit          hold_last     = 0;
  bit          figures       = 1;
  int          latency_bound = 0;
  int          latency_max   = -1;
  int unsigned jobs_done     = 0;
  int unsigned records_seen  = 0;
  int          latency   [MAX_JOBS];
  real         done_time [MAX_JOBS];

  // other accepted values of one record, where the order is free
  int          other_slot  [$];
  logic [63:0] other_value [$];

  int          queue_job   [$];
  int unsigned queue_cycle [$];
  int unsigned seen_jobs = 0;
  int          index     = 0;

  logic ready_q;

  initial begin
    ready_q = 1'b1;
    idle    = 1'b1;
    foreach (latency[j]) latency[j] = 0;
    foreach (done_time[j]) done_time[j] = 0.0;
  end

  task automatic load(input string path, input int job);
    $readmemh(path, expected, job * RECORDS, job * RECORDS + RECORDS - 1);
  endtask

  function automatic void allow(input int job, input int record, input logic [63:0] value);
    other_slot.push_back(job * RECORDS + record);
    other_value.push_back(value);
  endfunction

  // --------------------------------------------------------------------------
  // Backpressure
  // --------------------------------------------------------------------------
  // With ready_spells, tready runs in spells of random ready, single-cycle
  // pulses, long stalls and full rate. Spells begin at random points of the
  // record stream, which lets a stall meet the design's output at any fill.
  // With hold_last a job's last record is refused while it is offered.
  typedef enum int {SPELL_RANDOM, SPELL_PULSES, SPELL_STALL, SPELL_FULL} spell_t;

  spell_t spell      = SPELL_RANDOM;
  int     spell_left = 0;
  int     pulse_gap  = 0;

  always @(posedge clk) begin
    if (!ready_spells) begin
      ready_q <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
    end else begin
      if (spell_left == 0) begin
        spell      = spell_t'($urandom_range(3));
        spell_left = (spell == SPELL_STALL) ? $urandom_range(20, 400) : $urandom_range(4, 120);
      end
      spell_left--;

      case (spell)
        SPELL_RANDOM: ready_q <= ($urandom_range(99) < ready_percent);
        SPELL_PULSES: begin
          ready_q <= (pulse_gap == 0);
          pulse_gap = (pulse_gap == 0) ? $urandom_range(1, 5) : pulse_gap - 1;
        end
        SPELL_STALL:  ready_q <= 1'b0;
        default:      ready_q <= 1'b1;
      endcase
    end
  end

  assign tready = ready_q && !(hold_last && tvalid === 1'b1 && tlast === 1'b1);

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  task automatic accept(input logic [63:0] data, input logic last);
    int  job;
    int  slot;
    bit  match;
    records_seen++;
    if (queue_job.size() == 0) begin
      fail($sformatf("record %016h arrived with no job running", data));
      return;
    end
    job  = queue_job[0];
    slot = job * RECORDS + index;
    received[slot] = data;
    match = (data === expected[slot]);
    foreach (other_slot[i]) begin
      if (other_slot[i] == slot && data === other_value[i]) match = 1;
    end
    if (!match) begin
      fail($sformatf("job %0d record %0d: expected %016h, got %016h",
                     job, index, expected[slot], data));
    end
    if (last !== (index == RECORDS - 1)) begin
      fail($sformatf("job %0d record %0d: tlast %b", job, index, last));
    end

    index++;
    if (index == RECORDS) begin
      latency[job]   = cycle - queue_cycle[0];
      done_time[job] = $realtime;
      if (figures) begin
        $display("FIGURE latency_cycles %0d", latency[job]);
        if (latency[job] > latency_max) latency_max = latency[job];
        if (latency_bound > 0 && latency[job] > latency_bound) begin
          fail($sformatf("job %0d: latency %0d cycles over the bound of %0d",
                         job, latency[job], latency_bound));
        end
      end else begin
        $display("job %0d: %0d cycles from the last sample to the last record, with backpressure",
                 job, latency[job]);
      end
      void'(queue_job.pop_front());
      void'(queue_cycle.pop_front());
      index = 0;
      jobs_done++;
    end
  endtask

  logic        stream_held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      // a core reset ends every job without records
      queue_job.delete();
      queue_cycle.delete();
      index       = 0;
      seen_jobs   = started_jobs;
      stream_held = 1'b0;
    end else begin
      if (started_jobs != seen_jobs) begin
        queue_job.push_back(started_job);
        queue_cycle.push_back(started_cycle);
        seen_jobs = started_jobs;
      end

      if (stream_held && (tvalid !== 1'b1 || tdata !== held_data || tlast !== held_last)) begin
        fail("m_axis changed while tready was low");
      end
      stream_held = (tvalid === 1'b1) && !tready;
      held_data   = tdata;
      held_last   = tlast;

      if (tvalid === 1'b1 && tready) accept(tdata, tlast);
    end
    idle <= (queue_job.size() == 0);
  end

endmodule
