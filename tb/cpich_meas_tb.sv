// ============================================================================
// cpich_meas_tb.sv
// Self-checking top-level testbench of cpich_meas
// ============================================================================

module cpich_meas_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpich_pkg::*;
  import cpich_tb_pkg::*;

  // Loops that access the design carry unroll_disable. The simulator would
  // otherwise unroll them into the one coroutine that runs the test, and its
  // C++ would take many minutes to compile.

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic        clk        = 1'b0;
  logic        lite_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        lite_rst_n = 1'b0;
  real         period_ns  = 0.7407;
  int unsigned cycle      = 0;

  // lite_clk rises on every other rising edge of clk, in the same time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [15:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cpich_meas dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lite_clk      (lite_clk),
    .lite_rst_n    (lite_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Drivers and monitors
  // --------------------------------------------------------------------------
  int unsigned started_jobs;
  int          started_job;
  int unsigned started_cycle;
  logic        records_idle;
  logic        start_allowed;
  logic        start_due;

  lite_master u_lite (
    .clk       (clk),
    .lite_clk  (lite_clk),
    .lite_rst_n(lite_rst_n),
    .awaddr    (s_axil_awaddr),
    .awprot    (s_axil_awprot),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arprot    (s_axil_arprot),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  sample_source u_source (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .tdata        (s_axis_tdata),
    .tvalid       (s_axis_tvalid),
    .tlast        (s_axis_tlast),
    .tready       (s_axis_tready),
    .start_allowed(start_allowed),
    .start_due    (start_due),
    .started_jobs (started_jobs),
    .started_job  (started_job),
    .started_cycle(started_cycle)
  );

  record_monitor u_records (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .tdata        (m_axis_tdata),
    .tvalid       (m_axis_tvalid),
    .tlast        (m_axis_tlast),
    .tready       (m_axis_tready),
    .started_jobs (started_jobs),
    .started_job  (started_job),
    .started_cycle(started_cycle),
    .idle         (records_idle)
  );

  // --------------------------------------------------------------------------
  // Job start condition as the firmware sees it
  // --------------------------------------------------------------------------
  // ARM counts for the start of the next job only: arm_jobs holds the number
  // of jobs started when it was written.
  bit          arm_offered  = 0;
  bit          arm_answered = 0;
  int unsigned arm_jobs     = 0;

  assign start_allowed = arm_offered  && (started_jobs == arm_jobs) && records_idle;
  assign start_due     = arm_answered && (started_jobs == arm_jobs) && records_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      arm_offered  = 0;
      arm_answered = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks at every cycle
  // --------------------------------------------------------------------------
  int core_reset_age  = 0;
  bit watch_unknown   = 0;
  int lite_reset_age  = 0;
  bit irq_reset_armed = 0;

  // Outputs must be low in reset once the entry register and the output flop
  // have seen it, and the AXI4-Lite readys one lite_clk cycle later.
  always @(posedge clk) begin
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    if (core_reset_age >= 3) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low during rst_n");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during rst_n");
    end
    if (core_reset_age >= 5 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
      fail("AXI4-Lite ready not low during rst_n");
    end

    // irq once either reset has reached the interrupt level and the irq flop
    if (irq_reset_armed && core_reset_age >= 6 && irq !== 1'b0) fail($sformatf("irq %b during rst_n", irq));
    if (irq_reset_armed && lite_reset_age >= 3 && irq !== 1'b0) fail($sformatf("irq %b during lite_rst_n", irq));
  end

  // design assertions after the first resets
  // From a random start the reset entry registers hold random values, so a
  // disable iff on them does not cover the cycles before the first reset.
  // The assertions are held off until each reset has been applied for its
  // minimum length.
  always @(posedge lite_clk) lite_reset_age = lite_rst_n ? 0 : lite_reset_age + 1;

  initial begin
    $assertoff;
    wait (core_reset_age >= 8 && lite_reset_age >= 4);
    $asserton;
    irq_reset_armed = 1;
  end

  // no unknown control output after the first reset
  // scan_out is left out: once the chains are stitched it shows the last
  // flop of each chain, a datapath register that no reset clears.
  always @(posedge clk) begin
    if (watch_unknown) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
                      irq})) begin
        fail($sformatf("unknown control output: s_tready %b m_tvalid %b m_tlast %b aw %b w %b b %b/%b ar %b r %b/%b irq %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                       s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
                       irq));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail("unknown m_axis_tdata while valid");
    end
  end

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  string       cases_dir = "tests/cases";
  string       case_root;
  int          jobs = 0;
  logic [31:0] case_words     [1];
  logic [63:0] iir_init       [IIR_WORDS];
  logic [63:0] table_entries  [MAX_JOBS * FINGERS];
  logic [31:0] config_words   [MAX_JOBS * CONFIG_WORDS];
  logic [31:0] power_words    [MAX_JOBS * 2];
  logic [63:0] iir_expected   [MAX_JOBS * IIR_WORDS];

  // other accepted IIR words, where the order is free
  int          iir_other_word  [$];
  logic [63:0] iir_other_value [$];

  task automatic load_case(input string name, input int want_jobs);
    string path;
    case_root = {cases_dir, "/", name};
    case_words[0] = '0;
    $readmemh({case_root, "/case.hex"}, case_words);
    jobs = int'(case_words[0]);
    if (jobs < want_jobs || jobs > MAX_JOBS) begin
      fail($sformatf("case %s: %0d jobs, needs %0d", name, jobs, want_jobs));
      jobs = 0;
      return;
    end
    $readmemh({case_root, "/iir_init.hex"}, iir_init);
    for (int j = 0; j < jobs; j++) begin
      path = $sformatf("%s/job%0d_", case_root, j);
      $readmemh({path, "table.hex"},  table_entries, j * FINGERS,      j * FINGERS + FINGERS - 1);
      $readmemh({path, "config.hex"}, config_words,  j * CONFIG_WORDS, j * CONFIG_WORDS + CONFIG_WORDS - 1);
      $readmemh({path, "power.hex"},  power_words,   j * 2,            j * 2 + 1);
      $readmemh({path, "iir.hex"},    iir_expected,  j * IIR_WORDS,    j * IIR_WORDS + IIR_WORDS - 1);
      u_source.load({path, "capture.hex"}, j);
      u_records.load({path, "expect.hex"}, j);
    end
    $display("case %s: %0d jobs", name, jobs);
  endtask

  function automatic logic [63:0] entry(input int job, input int finger);
    return table_entries[job * FINGERS + finger];
  endfunction

  function automatic bit enabled(input int job, input int finger);
    return entry(job, finger)[ENTRY_ENABLE_BIT];
  endfunction

  function automatic int finger_cell(input int job, input int finger);
    return int'(entry(job, finger)[ENTRY_CELL_LSB +: 5]);
  endfunction

  function automatic int enabled_count(input int job);
    int count = 0;
    for (int f = 0; f < FINGERS; f++) count += enabled(job, f);
    return count;
  endfunction

  function automatic int carrier_of(input int job);
    return int'(config_words[job * CONFIG_WORDS][1:0]);
  endfunction

  function automatic int shift_of(input int job, input int cell_number);
    return int'(config_words[job * CONFIG_WORDS + 1 + cell_number / 8][4 * (cell_number % 8) +: 4]);
  endfunction

  function automatic logic [28:0] power_of(input int job);
    return 29'(power_words[2 * job]) + 29'(power_words[2 * job + 1]);
  endfunction

  // IIR memory that a job starts from
  function automatic logic [63:0] iir_start(input int job, input int word);
    return (job == 0) ? iir_init[word] : iir_expected[(job - 1) * IIR_WORDS + word];
  endfunction

  function automatic int cell_paths(input int job, input int cell_number);
    int count = 0;
    for (int f = 0; f < FINGERS; f++) begin
      if (enabled(job, f) && finger_cell(job, f) == cell_number) count++;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  localparam logic [31:0] BUSY          = 32'(1) << STATUS_BUSY;
  localparam logic [31:0] ARMED         = 32'(1) << STATUS_ARMED;
  localparam logic [31:0] CAPTURE_READY = 32'(1) << STATUS_CAPTURE_READY;
  localparam logic [31:0] TABLE_FREE    = 32'(1) << STATUS_TABLE_FREE;
  localparam logic [31:0] JOB_DONE      = 32'(1) << STATUS_JOB_DONE;
  localparam logic [31:0] CAPTURE_ERROR = 32'(1) << STATUS_CAPTURE_ERROR;
  localparam logic [31:0] STICKY        = TABLE_FREE | JOB_DONE | CAPTURE_ERROR;
  localparam logic [31:0] STATUS_BITS   = BUSY | ARMED | CAPTURE_READY | STICKY;

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] want = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    u_lite.write(address, data, strobe, response);
    if (u_lite.write_aborted) begin
      fail($sformatf("write to %04h cut by lite_rst_n", address));
    end else if (response !== want) begin
      fail($sformatf("write %08h to %04h (strobe %b): response %b, expected %b",
                     data, address, strobe, response, want));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] want = RESP_OKAY);
    logic [1:0] response;
    u_lite.read(address, data, response);
    if (u_lite.read_aborted) begin
      fail($sformatf("read of %04h cut by lite_rst_n", address));
    end else if (response !== want) begin
      fail($sformatf("read of %04h: response %b, expected %b", address, response, want));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value,
                            input string name, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s (%04h): expected %08h, got %08h under mask %08h",
                     name, address, value, data, mask));
    end
  endtask

  task automatic status_expect(input logic [31:0] value, input logic [31:0] mask,
                               input string when);
    reg_expect(ADDR_STATUS, value, {"STATUS ", when}, mask);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Memory windows and setup
  // --------------------------------------------------------------------------
  function automatic logic [15:0] finger_address(input int finger, input int half);
    return ADDR_FINGER + 16'(8 * finger + 4 * half);
  endfunction

  function automatic logic [15:0] iir_address(input int word, input int half);
    return ADDR_IIR + 16'(8 * word + 4 * half);
  endfunction

  function automatic logic [15:0] results_address(input int finger, input int word);
    return ADDR_RESULTS + 16'(16 * finger + 4 * word);
  endfunction

  task automatic write_entry(input int finger, input logic [63:0] value);
    reg_write(finger_address(finger, 0), value[31:0]);
    reg_write(finger_address(finger, 1), value[63:32]);
  endtask

  task automatic write_iir_word(input int word, input logic [63:0] value);
    reg_write(iir_address(word, 0), value[31:0]);
    reg_write(iir_address(word, 1), value[63:32]);
  endtask

  task automatic read_pair(input logic [15:0] address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(address + 16'd4, high);
    value = {high, low};
  endtask

  task automatic write_table(input int job, input bit enabled_only = 0);
    for (int f = 0; f < FINGERS; f++) begin
      if (!enabled_only || enabled(job, f)) write_entry(f, entry(job, f));
    end
  endtask

  task automatic write_config(input int job);
    reg_write(ADDR_CARRIER, config_words[job * CONFIG_WORDS]);
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      reg_write(ADDR_SHIFT + 16'(4 * m), config_words[job * CONFIG_WORDS + 1 + m]);
    end
  endtask

  task automatic write_iir_start(input int job);
    for (int e = 0; e < IIR_WORDS; e++) write_iir_word(e, iir_start(job, e));
  endtask

  task automatic check_enables(input int job);
    logic [31:0] bits;
    /*verilator unroll_disable*/
    for (int m = 0; m < 8; m++) begin
      for (int j = 0; j < 32; j++) bits[j] = enabled(job, 32 * m + j);
      reg_expect(ADDR_ENABLE + 16'(4 * m), bits, $sformatf("ENABLE%0d for job %0d", m, job));
    end
  endtask

  task automatic check_config(input int job);
    reg_expect(ADDR_CARRIER, config_words[job * CONFIG_WORDS], "CARRIER", 32'h3);
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      reg_expect(ADDR_SHIFT + 16'(4 * m), config_words[job * CONFIG_WORDS + 1 + m],
                 $sformatf("SHIFT%0d", m));
    end
  endtask

  task automatic check_power(input int job);
    reg_expect(ADDR_IO0, power_words[2 * job],     $sformatf("IO0 of job %0d", job), 32'h0FFF_FFFF);
    reg_expect(ADDR_IO1, power_words[2 * job + 1], $sformatf("IO1 of job %0d", job), 32'h0FFF_FFFF);
  endtask

  // Compares the IIR window with the memory after job; during a run of
  // job_next each half may also hold that job's value.
  task automatic check_iir(input int job, input int job_next = -1);
    logic [63:0] value;
    logic [63:0] want;
    logic [63:0] next;
    bit          match;
    for (int e = 0; e < IIR_WORDS; e++) begin
      read_pair(iir_address(e, 0), value);
      want  = iir_expected[job * IIR_WORDS + e];
      next  = (job_next >= 0) ? iir_expected[job_next * IIR_WORDS + e] : want;
      match = ((value[31:0] === want[31:0]) || (value[31:0] === next[31:0])) &&
              ((value[63:32] === want[63:32]) || (value[63:32] === next[63:32]));
      foreach (iir_other_word[i]) begin
        if (iir_other_word[i] == e && value === iir_other_value[i]) match = 1;
      end
      if (!match) begin
        fail($sformatf("IIR word %0d after job %0d: expected %016h, got %016h", e, job, want, value));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------
  task automatic arm();
    arm_jobs     = started_jobs;
    arm_offered  = 1;
    arm_answered = 0;
    reg_write(ADDR_CONTROL, 32'h1);
    arm_answered = 1;
  endtask

  task automatic start_capture(input int job);
    u_source.post(job, CHIPS, CHIPS - 1);
  endtask

  task automatic wait_started(input int unsigned count);
    while (started_jobs < count) @(posedge clk);
  endtask

  task automatic wait_done(input int unsigned count);
    while (u_records.jobs_done < count) @(posedge clk);
  endtask

  task automatic wait_irq();
    while (irq !== 1'b1) @(posedge lite_clk);
  endtask

  // status and power of a job that has just started
  task automatic job_started(input int job);
    wait_cycles(32);
    status_expect(BUSY | ((enabled_count(job) == 0) ? TABLE_FREE : 0),
                  BUSY | ARMED | CAPTURE_READY | TABLE_FREE,
                  $sformatf("after the start of job %0d", job));
    check_power(job);
  endtask

  // Checks drawn from the table alone: disabled fingers, cells without
  // paths, and the carrier of every cell record.
  task automatic job_directed(input int job);
    logic [63:0] got;
    logic [63:0] want;
    logic [39:0] kept;
    int          base;
    int          carrier;
    base    = job * RECORDS;
    carrier = carrier_of(job);
    for (int f = 0; f < FINGERS; f++) begin
      if (!enabled(job, f)) begin
        for (int a = 0; a < 2; a++) begin
          got  = u_records.received[base + 2 * f + a];
          want = path_record(f, a, 32'd0, 1'b0, 0);
          if (got !== want) begin
            fail($sformatf("job %0d: disabled finger %0d antenna %0d record %016h", job, f, a, got));
          end
        end
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) begin
      got = u_records.received[base + 2 * FINGERS + i];
      if (got[CELL_CARRIER_LSB +: 2] !== 2'(carrier)) begin
        fail($sformatf("job %0d cell %0d: carrier %0d in the record", job, i, got[CELL_CARRIER_LSB +: 2]));
      end
      if (cell_paths(job, i) == 0) begin
        kept = iir_start(job, 32 * carrier + i)[39:0];
        want = cell_record(i, kept, ecio(kept, power_of(job)), 1'b0, carrier);
        if (got !== want) begin
          fail($sformatf("job %0d: cell %0d without paths gave %016h, expected %016h",
                         job, i, got, want));
        end
        if (iir_expected[job * IIR_WORDS + 32 * carrier + i] !== iir_start(job, 32 * carrier + i)) begin
          fail($sformatf("job %0d: case expects a change of IIR word of cell %0d without paths", job, i));
        end
      end
    end
  endtask

  // BUSY stays high and JOB_DONE clear until the last record is accepted,
  // so the sink may hold that record back. The hold ends on a falling edge,
  // where every input of the design changes.
  task automatic last_record_held(input int job);
    if (!u_records.hold_last) return;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)) @(posedge clk);
    wait_cycles(24);
    status_expect(BUSY, BUSY | JOB_DONE, $sformatf("with the last record of job %0d held", job));
    @(negedge clk);
    u_records.hold_last = 0;
    wait_done(u_records.jobs_done + 1);
    @(negedge clk);
    u_records.hold_last = 1;
  endtask

  // the jobs that a run ends with, for the one call of run_jobs
  int planned_first     = -1;
  int planned_last      = -1;
  bit planned_overlap   = 0;
  bit planned_streaming = 0;
  int window_job        = -1;
  int directed_jobs [$];

  // Runs jobs first to last of the loaded case. With overlap each next
  // capture streams in while the previous job runs, and the next setup is
  // written after TABLE_FREE.
  task automatic run_jobs(input int first, input int last, input bit overlap,
                          input bit streaming = 0);
    int unsigned base_started;
    int unsigned base_done;
    base_started = started_jobs;
    base_done    = u_records.jobs_done;

    write_iir_start(first);
    write_table(first);
    write_config(first);
    check_enables(first);
    reg_write(ADDR_STATUS, STICKY);
    reg_write(ADDR_IRQ_ENABLE, TABLE_FREE);
    arm();
    if (!streaming) start_capture(first);

    for (int j = first; j <= last; j++) begin
      wait_started(base_started + j - first + 1);
      if (overlap && j < last) start_capture(j + 1);
      job_started(j);
      if (overlap && j > first) check_iir(j - 1, j);

      if (j < last) begin
        if (overlap) begin
          wait_irq();
          if (u_source.holding && u_source.held_cycles > 16) begin
            status_expect(BUSY | CAPTURE_READY, BUSY | ARMED | CAPTURE_READY,
                          $sformatf("with job %0d running and the next capture waiting", j));
          end
          write_table(j + 1);
          write_config(j + 1);
          check_enables(j + 1);
          reg_write(ADDR_STATUS, TABLE_FREE);
          arm();
        end else begin
          last_record_held(j);
          wait_done(base_done + j - first + 1);
          wait_cycles(8);
          status_expect(JOB_DONE | TABLE_FREE, BUSY | ARMED | CAPTURE_READY | JOB_DONE | TABLE_FREE,
                        $sformatf("after job %0d", j));
          check_iir(j);
          write_table(j + 1);
          write_config(j + 1);
          check_enables(j + 1);
          reg_write(ADDR_STATUS, STICKY);
          arm();
          start_capture(j + 1);
        end
      end
    end

    last_record_held(last);
    wait_done(base_done + last - first + 1);
    wait_cycles(8);
    status_expect(JOB_DONE | TABLE_FREE, BUSY | ARMED | CAPTURE_READY | JOB_DONE | TABLE_FREE, $sformatf("after job %0d", last));
    check_iir(last);
    for (int j = first; j <= last; j++) directed_jobs.push_back(j);
  endtask

  task automatic plan_jobs(input int first, input int last, input bit overlap,
                           input bit streaming = 0);
    planned_first     = first;
    planned_last      = last;
    planned_overlap   = overlap;
    planned_streaming = streaming;
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------
  int lanes;
  int sweeps;
  int latency_bound;

  task automatic bench_start();
    logic [31:0] params;
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    repeat (16) @(posedge lite_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    watch_unknown = 1;
    wait_cycles(8);

    reg_expect(ADDR_ID, BLOCK_ID, "ID");
    reg_read(ADDR_PARAMS, params);
    lanes  = int'(params[7:0]);
    sweeps = int'(params[15:8]);
    $display("FIGURE sweeps %0d", sweeps);
    if (lanes != LANES || sweeps != SWEEPS || sweeps != (512 + lanes - 1) / lanes) begin
      fail($sformatf("PARAMS %08h: %0d lanes and %0d sweeps, the package gives %0d and %0d",
                     params, lanes, sweeps, LANES, SWEEPS));
    end
    latency_bound           = 176 * sweeps + 1024;
    u_records.latency_bound = latency_bound;
    $display("latency bound %0d cycles", latency_bound);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained full load
  // --------------------------------------------------------------------------
  task automatic test_workload();
    load_case("full", 3);
    if (jobs == 0) return;
    plan_jobs(0, jobs - 1, 1);
    window_job = 1;
  endtask

  // --------------------------------------------------------------------------
  // Quarter load
  // --------------------------------------------------------------------------
  task automatic test_quarter();
    load_case("quarter", 3);
    if (jobs == 0) return;
    if (enabled_count(1) != 64) fail($sformatf("quarter job 1 has %0d fingers", enabled_count(1)));
    plan_jobs(0, jobs - 1, 1);
    window_job = 1;
  endtask

  // --------------------------------------------------------------------------
  // Capture with no sweep, then a job that finds the engine idle
  // --------------------------------------------------------------------------
  task automatic test_idle();
    load_case("idle", 1);
    if (jobs == 0) return;
    write_iir_start(0);
    write_table(0);
    write_config(0);
    reg_write(ADDR_STATUS, STICKY);
    start_capture(0);

    while (!(u_source.holding && u_source.held_cycles > 16)) @(posedge clk);
    $display("FIGURE window_from_ns %0d", $rtoi(u_source.first_beat_time));
    $display("FIGURE window_to_ns %0d", $rtoi(u_source.filled_time));
    status_expect(CAPTURE_READY, STATUS_BITS, "with the capture waiting and the engine not armed");
    reg_expect(ADDR_IO0, 32'd0, "IO0 before the first job");
    reg_expect(ADDR_IO1, 32'd0, "IO1 before the first job");
    wait_cycles(4000);
    status_expect(CAPTURE_READY, STATUS_BITS, "after 4,000 cycles unarmed");
    if (u_records.records_seen != 0) fail("records while the engine was not armed");

    arm();
    wait_started(1);
    job_started(0);
    wait_done(1);
    wait_cycles(8);
    status_expect(JOB_DONE | TABLE_FREE, STATUS_BITS, "after the job");
    check_iir(0);
    directed_jobs.push_back(0);
  endtask

  // --------------------------------------------------------------------------
  // Offsets, phases, restarts and saturation
  // --------------------------------------------------------------------------
  task automatic test_offsets();
    load_case("offsets", 2);
    if (jobs == 0) return;
    run_jobs(0, jobs - 1, 0);
    foreach (directed_jobs[i]) job_directed(directed_jobs[i]);
    directed_jobs.delete();

    // full-scale pilot: RSCP, filtered sums and Ec/Io at their largest and
    // at both clamps
    load_case("large", 3);
    if (jobs == 0) return;
    plan_jobs(0, jobs - 1, 0);
  endtask

  // --------------------------------------------------------------------------
  // Cell filter
  // --------------------------------------------------------------------------
  // Wideband power of one antenna over a capture held by the source
  function automatic logic [27:0] antenna_power(input int slot, input int antenna);
    logic [27:0]       total;
    logic [63:0]       beat;
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    total = '0;
    for (int c = 0; c < CHIPS; c++) begin
      beat = u_source.beats[slot * CHIPS + c];
      for (int p = 0; p < 2; p++) begin
        sample_i = beat[32 * antenna + 16 * p +: 8];
        sample_q = beat[32 * antenna + 16 * p + 8 +: 8];
        total += 28'(int'(sample_i) * int'(sample_i) + int'(sample_q) * int'(sample_q));
      end
    end
    return total;
  endfunction

  // The capture is zero but for a +2 on antenna 0 and a -1 on antenna 1, so
  // P is 5 and every symbol rounds to 0. Every RSCP is then 0, and the cell
  // records follow from the IIR state and P alone, with states small enough
  // to keep most quotients below saturation, where a wrong low bit of P
  // shows. Fingers 0 to 127 are enabled and the disabled half follows them
  // in the slots.
  task automatic quiet_job(input int slot);
    localparam int CARRIER = 1;
    logic [63:0] value;
    logic [63:0] start_word [CELLS];
    logic [39:0] kept       [CELLS];
    logic [31:0] shift_word [4];
    logic [27:0] power      [2];
    int          paths      [CELLS];
    int          shift;
    int          word;

    // capture
    for (int c = 0; c < CHIPS; c++) u_source.beats[slot * CHIPS + c] = '0;
    u_source.beats[slot * CHIPS + 1000][7:0]   = 8'h02;
    u_source.beats[slot * CHIPS + 2000][63:56] = 8'hFF;
    power[0] = antenna_power(slot, 0);
    power[1] = antenna_power(slot, 1);

    // table, cells 0 to 23 with paths
    foreach (paths[i]) paths[i] = 0;
    for (int f = 0; f < FINGERS; f++) begin
      value                            = '0;
      value[ENTRY_X_LSB +: 18]         = 18'(f + 1);
      value[ENTRY_Y_LSB +: 18]         = 18'h3_FFFF;
      value[ENTRY_OFFSET_LSB +: 8]     = 8'(3 * f);
      value[ENTRY_PHASE_BIT]           = 1'(f);
      value[ENTRY_CELL_LSB +: 5]       = 5'(f % 24);
      value[ENTRY_ENABLE_BIT]          = (f < 128);
      value[ENTRY_RESTART_LSB +: 4]    = 4'(f % 11);
      write_entry(f, value);
      for (int a = 0; a < 2; a++) begin
        u_records.expected[slot * RECORDS + 2 * f + a] =
            path_record(f, a, 32'd0, f < 128, (f < 128) ? f % 24 : 0);
      end
      if (f < 128) paths[f % 24]++;
    end

    // IIR state and shifts, with upper bits that only an update clears
    shift_word = '{default: '0};
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) begin
      shift              = i % 10;
      shift_word[i / 8] |= 32'(shift) << (4 * (i % 8));
      start_word[i]      = {24'hA5_0000 | 24'(i), 40'(i % 13)};
      kept[i]            = (paths[i] > 0) ? iir_update(start_word[i][39:0], 40'd0, shift)
                                          : start_word[i][39:0];
      write_iir_word(32 * CARRIER + i, start_word[i]);
      u_records.expected[slot * RECORDS + 2 * FINGERS + i] =
          cell_record(i, kept[i], ecio(kept[i], 29'(power[0]) + 29'(power[1])), paths[i] > 0, CARRIER);
    end
    reg_write(ADDR_CARRIER, 32'(CARRIER));
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) reg_write(ADDR_SHIFT + 16'(4 * m), shift_word[m]);

    // job
    reg_write(ADDR_STATUS, STICKY);
    arm();
    u_source.post(slot, CHIPS, CHIPS - 1);
    wait_started(started_jobs + 1);
    wait_cycles(32);
    status_expect(BUSY, BUSY | ARMED | CAPTURE_READY | TABLE_FREE, "after the start of the quiet job");
    reg_expect(ADDR_IO0, 32'(power[0]), "IO0 of the quiet job", 32'h0FFF_FFFF);
    reg_expect(ADDR_IO1, 32'(power[1]), "IO1 of the quiet job", 32'h0FFF_FFFF);
    wait_done(u_records.jobs_done + 1);
    wait_cycles(8);
    status_expect(JOB_DONE | TABLE_FREE, STATUS_BITS, "after the quiet job");

    // updated words lose bits 63:40
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) begin
      word = 32 * CARRIER + i;
      read_pair(iir_address(word, 0), value);
      if (value !== ((paths[i] > 0) ? {24'd0, kept[i]} : start_word[i])) begin
        fail($sformatf("IIR word of cell %0d after the quiet job: %016h", i, value));
      end
    end
  endtask

  task automatic test_cells();
    bit empty_job = 0;
    quiet_job(MAX_JOBS - 1);
    load_case("cells", 4);
    if (jobs == 0) return;
    for (int j = 0; j < jobs; j++) empty_job |= (enabled_count(j) == 0);
    if (!empty_job) fail("cells case has no job without enabled fingers");
    plan_jobs(0, jobs - 1, 1);
  endtask

  // --------------------------------------------------------------------------
  // Malformed captures
  // --------------------------------------------------------------------------
  task automatic bad_capture(input int count, input int last_beat, input string what);
    u_source.send(0, count, last_beat);
    wait_cycles(16);
    status_expect(ARMED | CAPTURE_ERROR, STATUS_BITS, {"after ", what});
    reg_expect(ADDR_IO0, 32'd0, {"IO0 after ", what});
    reg_expect(ADDR_IO1, 32'd0, {"IO1 after ", what});
    reg_write(ADDR_STATUS, CAPTURE_ERROR);
    status_expect(ARMED, STATUS_BITS, {"after clearing the error of ", what});
  endtask

  // The tail of an overlong capture goes out in pieces shorter than a
  // capture, because the source holds a full-length piece as a job's capture.
  task automatic post_tail(input int slot, input int tail);
    int rest;
    int piece;
    rest = tail;
    while (rest > 0) begin
      piece = (rest > CHIPS - 1) ? CHIPS - 1 : rest;
      rest -= piece;
      u_source.post(slot, piece, (rest == 0) ? piece - 1 : -1);
    end
  endtask

  // The error of an overlong capture is cleared before its tail, which must
  // then be dropped without a second error, a job or a change of IO0 and IO1.
  task automatic dropped_tail(input int slot, input int tail);
    string what;
    what = $sformatf("a dropped tail of %0d beats", tail);
    u_source.send(slot, CHIPS, -1);
    wait_cycles(16);
    status_expect(ARMED | CAPTURE_ERROR, STATUS_BITS, {"before ", what});
    reg_write(ADDR_STATUS, CAPTURE_ERROR);
    post_tail(slot, tail);
    wait (u_source.sent == u_source.posted);
    wait_cycles(16);
    status_expect(ARMED, STATUS_BITS, {"after ", what});
    reg_expect(ADDR_IO0, 32'd0, {"IO0 after ", what});
    reg_expect(ADDR_IO1, 32'd0, {"IO1 after ", what});
  endtask

  task automatic test_malformed();
    localparam int LOUD = MAX_JOBS - 1;
    int          tails [5] = '{1, 700, CHIPS - 1, CHIPS, CHIPS + 900};
    logic [63:0] beat;
    logic [7:0]  magnitude;

    load_case("malformed", 1);
    if (jobs == 0) return;
    write_iir_start(0);
    write_table(0);
    write_config(0);
    reg_write(ADDR_STATUS, STICKY);
    arm();

    bad_capture(1001, 1000, "a capture ended at beat 1,000");
    bad_capture(CHIPS + 200, CHIPS + 199, "a capture without tlast at beat 2,815");
    bad_capture(1, 0, "a capture of one beat");

    // loud samples for the dropped beats, -128 included
    for (int c = 0; c < CHIPS; c++) begin
      for (int k = 0; k < 8; k++) begin
        magnitude         = 8'($urandom_range(64, 127));
        beat[8 * k +: 8]  = $urandom_range(1) ? magnitude : -magnitude;
      end
      if (c % 89 == 0) beat = 64'h8080_8080_8080_8080;
      u_source.beats[LOUD * CHIPS + c] = beat;
    end

    // dropped tails shorter than, as long as and longer than a capture
    /*verilator unroll_disable*/
    foreach (tails[k]) dropped_tail(LOUD, tails[k]);

    // back to back: two short ones, an overlong one, then the good capture
    u_source.post(0, 1, 0);
    u_source.post(0, 500, 499);
    u_source.post(LOUD, CHIPS, -1);
    post_tail(LOUD, 1500);
    u_source.post(0, CHIPS, CHIPS - 1);
    wait_started(1);
    job_started(0);
    wait_done(1);
    wait_cycles(8);
    status_expect(JOB_DONE | TABLE_FREE | CAPTURE_ERROR, STATUS_BITS, "after the good capture's job");
    check_iir(0);
    directed_jobs.push_back(0);
  endtask

  // --------------------------------------------------------------------------
  // Firmware meeting the engine on shared resources
  // --------------------------------------------------------------------------
  // The cell filter reads and writes the IIR memory while the path records
  // leave. A window access must still complete within 64 clk cycles of
  // reaching the clk domain; the limit adds the crossing and the response
  // delay.
  localparam int IIR_READ_LIMIT = 40;

  task automatic iir_reads_in_egress(input int unsigned first_record, input int unsigned last_record);
    logic [31:0] data;
    int          reads   = 0;
    int          longest = 0;
    if (u_records.records_seen >= first_record) fail("collide: egress began before the IIR reads");
    while (u_records.records_seen < first_record) @(posedge clk);
    /*verilator unroll_disable*/
    while (u_records.records_seen < last_record) begin
      reg_read(iir_address(reads % IIR_WORDS, 0), data);
      if (u_lite.read_cycles > longest) longest = u_lite.read_cycles;
      reads++;
    end
    $display("IIR reads during egress: %0d, longest %0d lite_clk cycles", reads, longest);
    if (longest > IIR_READ_LIMIT) begin
      fail($sformatf("IIR read during egress took %0d lite_clk cycles, at most %0d allowed", longest, IIR_READ_LIMIT));
    end
  endtask

  task automatic test_collide();
    int          next_only [$];
    int          unused_carrier;
    int          word;
    int          cell_number;
    int          carrier;
    int          finger;
    logic [63:0] value;
    logic [63:0] old_record;
    logic [63:0] new_record;
    logic [31:0] data;
    logic [39:0] total;
    logic [39:0] collided;
    logic [63:0] kept_record;
    logic [63:0] collided_record;
    logic [63:0] final_word;
    logic [63:0] got_record;
    logic [63:0] unused_value;
    int          unused_word;

    load_case("collide", 2);
    if (jobs == 0) return;
    for (int f = 0; f < FINGERS; f++) begin
      if (!enabled(0, f) && enabled(1, f)) next_only.push_back(f);
    end
    if (next_only.size() == 0) fail("collide case: no finger is enabled in job 1 alone");
    if (carrier_of(0) == carrier_of(1)) fail("collide case: both jobs on one carrier");
    unused_carrier = -1;
    for (int n = 3; n >= 0; n--) begin
      if (n != carrier_of(0) && n != carrier_of(1)) unused_carrier = n;
    end

    write_iir_start(0);
    write_table(0);
    write_config(0);
    reg_write(ADDR_STATUS, STICKY);
    reg_write(ADDR_IRQ_ENABLE, TABLE_FREE);
    arm();
    start_capture(0);
    wait_started(1);
    start_capture(1);
    job_started(0);
    u_lite.response_delay = 3;

    // finger table reads, and rewrites of entries still to be read
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      finger = $urandom_range(FINGERS - 1);
      read_pair(finger_address(finger, 0), value);
      if (value !== entry(0, finger)) begin
        fail($sformatf("finger entry %0d read during job 0: expected %016h, got %016h",
                       finger, entry(0, finger), value));
      end
    end
    for (int f = FINGERS - 8; f < FINGERS; f++) write_entry(f, entry(0, f));

    // results of no earlier job, so only the responses count
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) reg_read(results_address($urandom_range(FINGERS - 1), k % 4), data);

    // IIR words: the job's own may already be updated, an unused carrier's is kept
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      word = $urandom_range(IIR_WORDS - 1);
      read_pair(iir_address(word, 0), value);
      if (value !== iir_init[word] && value !== iir_expected[word]) begin
        fail($sformatf("IIR word %0d read during job 0: %016h", word, value));
      end
    end
    unused_word  = 32 * unused_carrier + 7;
    unused_value = 64'h0000_00A5_5A5A_0F0F ^ 64'(iir_init[unused_word]);
    write_iir_word(unused_word, unused_value);
    for (int j = 0; j < 2; j++) iir_expected[j * IIR_WORDS + unused_word] = unused_value;

    // next setup after TABLE_FREE, while job 0 still runs
    wait_irq();
    if (u_records.jobs_done != 0) fail("collide: TABLE_FREE came after the job's end");
    write_table(1);
    write_config(1);
    check_enables(1);
    check_config(1);
    reg_write(ADDR_STATUS, TABLE_FREE);
    arm();
    wait_done(1);

    // job 0 ran on its own copies
    foreach (next_only[i]) begin
      for (int a = 0; a < 2; a++) begin
        value = u_records.received[2 * next_only[i] + a];
        if (value !== path_record(next_only[i], a, 32'd0, 1'b0, 0)) begin
          fail($sformatf("job 0: finger %0d of the next table gave %016h", next_only[i], value));
        end
      end
    end

    // job 1: results of job 0 or job 1, IIR of job 0 or job 1
    wait_started(2);
    job_started(1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      finger = (k < next_only.size()) ? next_only[k] : $urandom_range(FINGERS - 1);
      /*verilator unroll_disable*/
      for (int w = 0; w < 4; w++) begin
        reg_read(results_address(finger, w), data);
        old_record = u_records.expected[2 * finger + w / 2];
        new_record = u_records.expected[RECORDS + 2 * finger + w / 2];
        if (data !== old_record[32 * (w % 2) +: 32] && data !== new_record[32 * (w % 2) +: 32]) begin
          fail($sformatf("results word %0d of finger %0d during job 1: %08h, neither job's record",
                         w, finger, data));
        end
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      finger = $urandom_range(FINGERS - 1);
      read_pair(finger_address(finger, 0), value);
      if (value !== entry(1, finger)) begin
        fail($sformatf("finger entry %0d read during job 1: expected %016h, got %016h",
                       finger, entry(1, finger), value));
      end
    end
    check_iir(0, 1);

    // IIR write to a word that job 1 updates
    carrier = carrier_of(1);
    cell_number    = -1;
    for (int i = CELLS - 1; i >= 0; i--) if (cell_paths(1, i) > 0) cell_number = i;
    word  = 32 * carrier + cell_number;
    total = '0;
    for (int k = 0; k < 2 * FINGERS; k++) begin
      value = u_records.expected[RECORDS + k];
      if (value[PATH_VALID_BIT] && int'(value[PATH_CELL_LSB +: 5]) == cell_number) total += 40'(value[31:0]);
    end
    final_word      = 64'h0000_0012_3456_789A;
    collided        = iir_update(final_word[39:0], total, shift_of(1, cell_number));
    kept_record     = u_records.expected[RECORDS + 2 * FINGERS + cell_number];
    collided_record = cell_record(cell_number, collided, ecio(collided, power_of(1)), 1'b1, carrier);
    u_records.allow(1, 2 * FINGERS + cell_number, collided_record);
    iir_other_word.push_back(word);
    iir_other_value.push_back(final_word);
    iir_other_word.push_back(word);
    iir_other_value.push_back({24'd0, collided});
    write_iir_word(word, final_word);
    iir_reads_in_egress(RECORDS + 8, RECORDS + 2 * FINGERS);

    wait_done(2);
    u_lite.response_delay = 0;
    wait_cycles(8);
    status_expect(JOB_DONE | TABLE_FREE, STATUS_BITS, "after job 1");

    // the three orders of the colliding write
    got_record = u_records.received[RECORDS + 2 * FINGERS + cell_number];
    read_pair(iir_address(word, 0), value);
    if (!((got_record === kept_record && value === iir_expected[IIR_WORDS + word]) ||
          (got_record === kept_record && value === final_word) ||
          (got_record === collided_record && value === {24'd0, collided}))) begin
      fail($sformatf("IIR write during job 1: record %016h with word %016h fits no order",
                     got_record, value));
    end
    check_iir(1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      finger = (k < next_only.size()) ? next_only[k] : $urandom_range(FINGERS - 1);
      /*verilator unroll_disable*/
      for (int w = 0; w < 4; w++) begin
        new_record = u_records.expected[RECORDS + 2 * finger + w / 2];
        reg_expect(results_address(finger, w), new_record[32 * (w % 2) +: 32],
                   $sformatf("results word %0d of finger %0d after job 1", w, finger));
      end
    end
    directed_jobs.push_back(0);
    directed_jobs.push_back(1);
  endtask

  // --------------------------------------------------------------------------
  // Backpressure on the results and gaps in the samples
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    load_case("full", 2);
    if (jobs == 0) return;
    u_records.ready_percent = 45;
    u_records.ready_spells  = 1;
    u_records.hold_last     = 1;
    u_records.figures       = 0;
    u_source.gap_percent    = 30;
    u_lite.response_delay   = 3;
    plan_jobs(0, 1, 0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Resets change on the falling edge of clk, as every input does. With now
  // set a reset starts on the current falling edge, else on the next one.
  task automatic core_reset(input int length = 8, input bit now = 0);
    if (!now) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic lite_reset(input int length = 4, input bit now = 0);
    if (!now) @(negedge clk);
    lite_rst_n = 1'b0;
    repeat (length) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Accesses that wait behind a cut window read
  // --------------------------------------------------------------------------
  // During the sweeps the estimator holds the results memory for a stretch
  // of every sweep, at the same point of each. A results read that a lite
  // reset cuts inside that stretch still completes on the clk side, and an
  // access taken at once after the reset waits there for it, so that it is
  // performed at a clk edge of the engine's choosing.
  localparam int SWEEP_CYCLES    = 176;
  localparam int HOLD_SCAN_FIRST = -10;
  localparam int HOLD_SCAN_LAST  = 8;

  // Reads back to back until one waits longer than the read before it.
  // Returns the cycle in which that read was offered, soon after it.
  task automatic find_results_hold(output int unsigned hold);
    logic [31:0] data;
    int unsigned offered;
    int          length;
    int          previous;
    hold     = 0;
    previous = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3 * SWEEP_CYCLES / 12 && hold == 0; k++) begin
      @(negedge clk);
      offered        = cycle;
      u_lite.at_edge = 1;
      reg_read(results_address(k % FINGERS, 0), data);
      length = u_lite.read_cycles;
      if (k > 0 && length > previous) hold = offered;
      previous = length;
    end
    if (hold == 0) fail("no results read waited for the engine in three sweeps");
  endtask

  // A results read offered at cycle start and cut by a lite reset. Returns
  // in the time step that ends the reset.
  task automatic cut_results_read(input int unsigned start);
    logic [31:0] data;
    logic [1:0]  response;
    @(negedge clk);
    while (cycle < start) @(negedge clk);
    u_lite.at_edge = 1;
    fork
      u_lite.read(results_address(0, 0), data, response);
      begin
        repeat (3) @(negedge clk);
        lite_reset(4, 1);
      end
    join
  endtask

  // registers that a core reset clears, with their fields
  localparam int RESET_CHECKS = 18;
  localparam logic [15:0] RESET_ADDRESS [RESET_CHECKS] = '{
    ADDR_CONTROL, ADDR_CARRIER, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_IO0, ADDR_IO1,
    ADDR_SHIFT, ADDR_SHIFT + 16'h4, ADDR_SHIFT + 16'h8, ADDR_SHIFT + 16'hC,
    ADDR_ENABLE, ADDR_ENABLE + 16'h4, ADDR_ENABLE + 16'h8, ADDR_ENABLE + 16'hC,
    ADDR_ENABLE + 16'h10, ADDR_ENABLE + 16'h14, ADDR_ENABLE + 16'h18, ADDR_ENABLE + 16'h1C};
  localparam logic [31:0] RESET_MASK [RESET_CHECKS] = '{
    32'h1, 32'h3, STATUS_BITS, STICKY, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
    '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1};

  task automatic check_reset_values(input string when);
    logic [31:0] data;
    /*verilator unroll_disable*/
    for (int k = 0; k < RESET_CHECKS; k++) begin
      reg_read(RESET_ADDRESS[k], data);
      if ((data & RESET_MASK[k]) !== 32'd0) begin
        fail($sformatf("register %04h reads %08h %s", RESET_ADDRESS[k], data, when));
      end
    end
    if (irq !== 1'b0) fail({"irq high ", when});
  endtask

  // In the time step that ends a core reset: a beat and an access in the
  // first cycle after it, then every register at its reset value.
  task automatic after_core_reset(input int job, input string when);
    logic [31:0] data;
    u_source.at_edge          = 1;
    u_source.first_beat_stall = 3;
    start_capture(job);
    u_lite.at_edge = 1;
    reg_read(ADDR_STATUS, data);
    if (u_lite.read_accept_wait > 4) begin
      fail($sformatf("read after the core reset %s taken after %0d lite_clk cycles",
                     when, u_lite.read_accept_wait));
    end
    if ((data & STATUS_BITS) !== 32'd0) begin
      fail($sformatf("STATUS %08h after the core reset %s", data, when));
    end
    check_reset_values({"after the core reset ", when});
  endtask

  // the running setup is lost with the registers, the table entries are not
  task automatic restore_setup(input int job);
    write_table(job, 1);
    write_config(job);
    reg_write(ADDR_IRQ_ENABLE, TABLE_FREE);
  endtask

  // kinds of access that a core reset meets
  typedef enum int {
    REGISTER_WRITE, REGISTER_READ, FINGER_WRITE, FINGER_READ,
    RESULTS_WRITE, RESULTS_READ, IIR_WRITE, IIR_READ
  } access_kind_t;

  int overtaken = 0;

  // --------------------------------------------------------------------------
  // Edge at which rst_n overtakes an access
  // --------------------------------------------------------------------------
  // From the clk edge after the one that samples rst_n low no access is
  // performed, so an access whose performing edge comes later is overtaken.
  // The performing edge is not seen at the ports. Each kind of access is
  // first made without a reset, once for each lite_clk phase of the offer,
  // and its response is registered at the first lite_clk edge after that
  // edge. A window write is performed at its grant, one clk cycle before
  // that lite_clk edge, and every other access at the lite_clk edge before
  // it. A window write is therefore also overtaken by a sampling edge in
  // the lite_clk cycle of its grant, as interface 4.1 gives it, where the
  // lite_clk edges after the sampling and the performing edge coincide.
  // An access that is taken later than without a reset was offered during
  // the reset and must complete. Responses are sampled on the falling edge of clk and
  // dated at the rising edge before it.
  real perform_offset [8][2] = '{default: '{default: -1.0}};
  int  accept_cycles  [8][2] = '{default: '{default: -1}};
  int  overtake_checks       = 0;

  task automatic response_edge(output real rise);
    rise = -1.0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 1000 && rise < 0.0; k++) begin
      @(negedge clk);
      if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) rise = $realtime - period_ns / 2.0;
    end
  endtask

  // A negative delay makes the access without a reset, at the given phase
  // (1 when the next rising edge of clk is not a lite_clk edge).
  task automatic access_under_reset(input access_kind_t kind, input int delay, input int phase = 0);
    logic [15:0] address;
    logic [63:0] original;
    logic [63:0] after;
    logic [31:0] staged;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          is_write;
    string       what;
    int          tag           = 0;
    int          offered_phase = 0;
    real         offered_at    = 0.0;
    real         sample_edge   = 0.0;
    real         perform_edge  = 0.0;
    real         answered_at   = 0.0;
    int          accepted      = 0;
    bit          should_overtake = 0;

    tag = (delay < 0) ? 40 + phase : delay;
    case (kind)
      REGISTER_WRITE, REGISTER_READ: address = ADDR_CARRIER;
      FINGER_WRITE, FINGER_READ:     address = finger_address(3 + tag, 0);
      RESULTS_WRITE, RESULTS_READ:   address = results_address(5 + tag, 0);
      default:                       address = iir_address(96 + tag % 32, 0);
    endcase
    is_write = (kind == REGISTER_WRITE || kind == FINGER_WRITE || kind == RESULTS_WRITE ||
                kind == IIR_WRITE);
    what     = (delay < 0) ? $sformatf("%s without a reset at phase %0d", kind.name(), phase)
                           : $sformatf("%s with a core reset %0d cycles in", kind.name(), delay);
    staged   = 32'hC0DE_0000 | 32'(tag);
    value    = 32'h0003_5A00 | 32'(tag);

    // known contents first
    if (kind == REGISTER_READ) reg_write(ADDR_CARRIER, 32'h3);
    if (kind == REGISTER_WRITE) value = 32'(1 + tag % 3);
    if (address >= ADDR_FINGER) read_pair(address, original);
    if (kind == REGISTER_READ) original = 64'h3;
    if (kind == FINGER_WRITE || kind == IIR_WRITE) reg_write(address, staged);
    if (kind == FINGER_WRITE || kind == IIR_WRITE) address = address + 16'd4;

    @(negedge clk);
    if (delay < 0 && int'(lite_clk) != phase) @(negedge clk);
    offered_phase = int'(lite_clk === 1'b1);
    offered_at    = $realtime;
    u_lite.at_edge = 1;
    fork
      if (is_write) u_lite.write(address, value, 4'hF, response);
      else          u_lite.read(address, data, response);
      if (delay >= 0) begin
        repeat (delay) @(negedge clk);
        sample_edge = $realtime + period_ns / 2.0;
        core_reset(8, 1);
      end
      response_edge(answered_at);
    join
    accepted = is_write ? u_lite.write_accept_wait : u_lite.read_accept_wait;

    // the outcome that interface 4.1 gives for this reset edge
    if (delay < 0) begin
      if (response !== RESP_OKAY || answered_at < 0.0) fail({what, ": no OKAY response without a reset"});
      perform_offset[kind][offered_phase] = answered_at - offered_at;
      accept_cycles[kind][offered_phase]  = accepted;
    end else if (perform_offset[kind][offered_phase] < 0.0) begin
      fail($sformatf("%s: no access without a reset at phase %0d", what, offered_phase));
    end else begin
      perform_edge    = offered_at + perform_offset[kind][offered_phase] -
                        period_ns * ((kind == FINGER_WRITE || kind == IIR_WRITE) ? 1.0 : 2.0);
      should_overtake = (accepted == accept_cycles[kind][offered_phase]) &&
                        (sample_edge < perform_edge - period_ns / 4.0);
      overtake_checks++;
      if (should_overtake && response !== RESP_SLVERR) begin
        fail($sformatf("%s: overtaken by rst_n, response %b", what, response));
      end
      if (!should_overtake && response !== RESP_OKAY) begin
        fail($sformatf("%s: not overtaken by rst_n, response %b", what, response));
      end
    end

    if (response !== RESP_OKAY && response !== RESP_SLVERR) fail({what, ": no valid response"});
    if (response === RESP_SLVERR) overtaken++;
    if (!is_write && response === RESP_SLVERR && data !== 32'd0) begin
      fail($sformatf("%s: SLVERR with data %08h", what, data));
    end

    case (kind)
      REGISTER_WRITE: begin
        reg_read(ADDR_CARRIER, data);
        if (!(data[1:0] === 2'd0 || (response === RESP_OKAY && data[1:0] === value[1:0]))) begin
          fail($sformatf("%s: response %b and CARRIER %0d", what, response, data[1:0]));
        end
      end
      FINGER_WRITE, IIR_WRITE: begin
        read_pair(address - 16'd4, after);
        if (response === RESP_OKAY) begin
          if (after !== {value, staged}) begin
            fail($sformatf("%s: OKAY and the word %016h", what, after));
          end
        end else if (after !== original) begin
          fail($sformatf("%s: SLVERR and the word %016h, before %016h", what, after, original));
        end
      end
      RESULTS_WRITE: begin
        read_pair(address, after);
        if (after !== original) fail($sformatf("%s: results word changed to %016h", what, after));
      end
      default: begin
        if (response === RESP_OKAY && data !== original[31:0]) begin
          fail($sformatf("%s: OKAY with data %08h, expected %08h", what, data, original[31:0]));
        end
      end
    endcase
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] original;
    logic [1:0]  response;
    int          length;
    int          performed = 0;
    int unsigned records;
    int unsigned hold;
    int          quickest;
    int          delayed;
    int          write_lengths [$];

    load_case("resets", 2);
    if (jobs == 0) return;
    write_iir_start(0);
    write_table(0);
    write_config(0);
    reg_write(ADDR_STATUS, STICKY);
    reg_write(ADDR_IRQ_ENABLE, TABLE_FREE);
    arm();

    // core reset in the middle of a capture
    start_capture(0);
    while (u_source.accepted_beats < 1000) @(posedge clk);
    core_reset(8);
    after_core_reset(0, "during a capture");

    // core reset during the sweeps
    restore_setup(0);
    arm();
    wait_started(1);
    wait_cycles(3000);
    core_reset(8);
    after_core_reset(0, "during the sweeps");
    wait_cycles(1500);

    // core reset during egress
    restore_setup(0);
    arm();
    wait_started(2);
    records = u_records.records_seen;
    while (u_records.records_seen < records + 100) @(posedge clk);
    core_reset(8);
    after_core_reset(1, "during egress");
    wait_cycles(1200);
    if (u_records.jobs_done != 0) fail("a job finished across a core reset");

    // lite resets in each cycle of a write, with a job running
    // the job cut in egress may have updated the IIR memory
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) write_iir_word(32 * carrier_of(1) + i, iir_start(1, 32 * carrier_of(1) + i));
    restore_setup(1);
    reg_write(ADDR_IRQ_ENABLE, TABLE_FREE | JOB_DONE);
    arm();
    wait_started(3);
    reg_read(ADDR_SHIFT, previous);
    u_lite.write(ADDR_SHIFT, previous, 4'hF, response);
    length = u_lite.write_cycles;
    for (int d = 0; d <= 2 * length + 1; d++) begin
      value = 32'h1111_1111 * 32'(d % 15 + 1);
      @(negedge clk);
      u_lite.at_edge = 1;
      fork
        u_lite.write(ADDR_SHIFT, value, 4'hF, response);
        begin
          repeat (d) @(negedge clk);
          lite_reset(4, 1);
        end
      join
      u_lite.at_edge = 1;
      reg_read(ADDR_SHIFT, data);
      if (u_lite.read_accept_wait > 4) begin
        fail($sformatf("read after a lite reset taken after %0d cycles", u_lite.read_accept_wait));
      end
      if (data !== previous && data !== value) begin
        fail($sformatf("SHIFT0 %08h after a lite reset %0d cycles into a write of %08h over %08h",
                       data, d, value, previous));
      end
      if (data === value) performed++;
      previous = data;
    end
    $display("write under a lite reset at %0d offsets: %0d performed", 2 * length + 2, performed);

    // lite resets in each cycle of a read and of a window write
    for (int d = 0; d <= 2 * length + 1; d++) begin
      @(negedge clk);
      u_lite.at_edge = 1;
      fork
        u_lite.read(ADDR_ID, data, response);
        begin
          repeat (d) @(negedge clk);
          lite_reset(4, 1);
        end
      join
      if (!u_lite.read_aborted && (response !== RESP_OKAY || data !== BLOCK_ID)) begin
        fail($sformatf("ID read across a lite reset: %08h, response %b", data, response));
      end

      read_pair(iir_address(100, 0), original);
      value = 32'h5555_0000 | 32'(d);
      reg_write(iir_address(100, 0), value);
      @(negedge clk);
      u_lite.at_edge = 1;
      fork
        u_lite.write(iir_address(100, 1), 32'h0000_00AA, 4'hF, response);
        begin
          repeat (d) @(negedge clk);
          lite_reset(4, 1);
        end
      join
      read_pair(iir_address(100, 0), word);
      if (word !== original && word !== {32'h0000_00AA, value}) begin
        fail($sformatf("IIR word 100 %016h after a lite reset %0d cycles into its write, before %016h",
                       word, d, original));
      end
    end

    // writes performed late behind a results read that a lite reset cut
    find_results_hold(hold);
    write_lengths.delete();
    /*verilator unroll_disable*/
    for (int offset = HOLD_SCAN_FIRST; offset <= HOLD_SCAN_LAST; offset++) begin
      value = 32'h9E37_79B9 * 32'(offset - HOLD_SCAN_FIRST + 1);
      cut_results_read(hold + SWEEP_CYCLES * (offset - HOLD_SCAN_FIRST + 1) + offset);
      u_lite.at_edge = 1;
      u_lite.write(ADDR_SHIFT, value, 4'hF, response);
      if (u_lite.write_aborted || response !== RESP_OKAY) begin
        fail($sformatf("write of SHIFT0 after a cut results read, offset %0d: response %b", offset, response));
      end
      write_lengths.push_back(u_lite.write_cycles);
      reg_expect(ADDR_SHIFT, value, $sformatf("SHIFT0 written after a cut results read, offset %0d", offset));
    end
    quickest = write_lengths.min()[0];
    delayed  = 0;
    foreach (write_lengths[i]) delayed += (write_lengths[i] > quickest);
    $display("write after a cut results read at %0d offsets: %0d waited for the read",
             write_lengths.size(), delayed);
    if (delayed == 0) fail("no write after a cut results read waited for that read");

    reg_expect(ADDR_CARRIER, config_words[CONFIG_WORDS], "CARRIER after the lite resets", 32'h3);
    reg_expect(ADDR_IRQ_ENABLE, TABLE_FREE | JOB_DONE, "IRQ_ENABLE after the lite resets", STICKY);
    wait_done(1);

    // both resets together, in the middle of a capture and a write
    start_capture(1);
    while (u_source.accepted_beats < 500) @(posedge clk);
    @(negedge clk);
    u_lite.at_edge = 1;
    fork
      u_lite.write(ADDR_CARRIER, 32'h1, 4'hF, response);
      core_reset(8, 1);
      lite_reset(4, 1);
    join
    after_core_reset(1, "with the lite reset");

    // core reset in each cycle of an access to a register and to each window
    reg_read(results_address(0, 0), data);
    length = u_lite.read_cycles;
    reg_write(iir_address(0, 1), 32'd0);
    if (u_lite.write_cycles > length) length = u_lite.write_cycles;
    for (access_kind_t kind = kind.first(); ; kind = kind.next()) begin
      overtaken = 0;
      access_under_reset(kind, -1, 0);
      access_under_reset(kind, -1, 1);
      for (int d = 0; d <= 2 * length + 1; d++) access_under_reset(kind, d);
      $display("%s under a core reset at %0d offsets: %0d ended with SLVERR",
               kind.name(), 2 * length + 2, overtaken);
      if (kind == kind.last()) break;
    end
    $display("rst_n edge of interface 4.1 checked at %0d accesses", overtake_checks);
    if (overtake_checks == 0) fail("no access was checked against the rst_n edge");

    // staging registers are cleared by the core reset
    reg_write(finger_address(9, 0), 32'hFACE_0009);
    reg_write(iir_address(9, 0), 32'hFACE_1009);
    core_reset(8);
    wait_cycles(4);
    reg_write(finger_address(9, 1), 32'h0000_0009);
    reg_write(iir_address(9, 1), 32'h0000_1009);
    read_pair(finger_address(9, 0), word);
    if (word !== 64'h0000_0009_0000_0000) fail($sformatf("finger entry 9 after a core reset: %016h", word));
    read_pair(iir_address(9, 0), word);
    if (word !== 64'h0000_1009_0000_0000) fail($sformatf("IIR word 9 after a core reset: %016h", word));

    // clean jobs, the memories rewritten
    core_reset(8);
    after_core_reset(0, "before the clean jobs");
    plan_jobs(0, jobs - 1, 1, 1);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] original;
    logic [63:0] word;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [27:0] power [2];
    logic [39:0] filtered [CELLS];
    logic [63:0] beat;
    int          spread [5] = '{0, 31, 32, 100, 255};
    logic [15:0] unmapped [15] = '{16'h0020, 16'h003C, 16'h0050, 16'h0060, 16'h007C, 16'h00A0,
                                 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h3400, 16'h3FFC,
                                 16'h4000, 16'h8000, 16'hFFFC};
    logic [3:0]  strobes [5] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000};
    int          leads [7] = '{3, 2, 1, 0, -1, -2, -3};
    logic [31:0] shifts [4];
    int          first;
    int          second;
    localparam int SLOT    = 3;
    localparam int CARRIER = 2;

    // reset values
    reg_expect(ADDR_ID, BLOCK_ID, "ID");
    reg_expect(ADDR_PARAMS, 32'(LANES) | (32'(SWEEPS) << 8), "PARAMS", 32'h0000_FFFF);
    check_reset_values("after reset");

    // read and write registers
    /*verilator unroll_disable*/
    for (int v = 0; v < 4; v++) begin
      reg_write(ADDR_CARRIER, 32'(v));
      reg_expect(ADDR_CARRIER, 32'(v), "CARRIER", 32'h3);
    end
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        data = 32'h9E37_79B9 * 32'(4 * m + k + 1);
        reg_write(ADDR_SHIFT + 16'(4 * m), data);
        reg_expect(ADDR_SHIFT + 16'(4 * m), data, $sformatf("SHIFT%0d", m));
      end
    end
    reg_write(ADDR_IRQ_ENABLE, STICKY);
    reg_expect(ADDR_IRQ_ENABLE, STICKY, "IRQ_ENABLE", STICKY);
    reg_write(ADDR_IRQ_ENABLE, JOB_DONE);
    reg_expect(ADDR_IRQ_ENABLE, JOB_DONE, "IRQ_ENABLE", STICKY);
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    if (irq !== 1'b0) fail("irq with nothing pending");

    // address bits 1:0 are ignored
    reg_write(ADDR_CARRIER | 16'h3, 32'h2);
    reg_expect(ADDR_CARRIER | 16'h1, 32'h2, "CARRIER at an unaligned address", 32'h3);
    reg_expect(ADDR_ID | 16'h2, BLOCK_ID, "ID at an unaligned address");

    // address and data offered apart, and the next write offered while a
    // response is held, the idle channel carrying noise
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) reg_read(ADDR_SHIFT + 16'(4 * m), shifts[m]);
    u_lite.response_delay = 6;
    /*verilator unroll_disable*/
    foreach (leads[k]) begin
      first                 = k % 4;
      second                = (k + 1) % 4;
      shifts[first]         = 32'hC3A5_0000 | 32'(2 * k);
      shifts[second]        = 32'hC3A5_0000 | 32'(2 * k + 1);
      u_lite.address_lead   = leads[k];
      u_lite.behind_address = ADDR_SHIFT + 16'(4 * second);
      u_lite.behind_data    = shifts[second];
      u_lite.offer_behind   = 1;
      reg_write(ADDR_SHIFT + 16'(4 * first), shifts[first]);
      reg_write(ADDR_SHIFT + 16'(4 * second), shifts[second]);
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++) begin
        reg_expect(ADDR_SHIFT + 16'(4 * m), shifts[m],
                   $sformatf("SHIFT%0d after writes with the address %0d cycles ahead", m, leads[k]));
      end
    end
    u_lite.address_lead = -2;
    write_iir_word(9, 64'h0000_0099_9999_0009);
    u_lite.address_lead = 2;
    reg_write(iir_address(9, 0), 32'h9999_1009);
    u_lite.address_lead = 0;
    u_lite.response_delay = 0;
    read_pair(iir_address(9, 0), word);
    if (word !== 64'h0000_0099_9999_0009) fail($sformatf("IIR word 9 after writes offered apart: %016h", word));
    reg_write(iir_address(9, 1), 32'h0000_0088);
    read_pair(iir_address(9, 0), word);
    if (word !== 64'h0000_0088_9999_1009) fail($sformatf("IIR word 9 after its staged write: %016h", word));

    // partial strobes are refused
    reg_read(ADDR_SHIFT, original);
    /*verilator unroll_disable*/
    foreach (strobes[k]) begin
      reg_write(ADDR_SHIFT, ~original, RESP_SLVERR, strobes[k]);
      reg_write(ADDR_CARRIER, 32'h1, RESP_SLVERR, strobes[k]);
    end
    reg_expect(ADDR_SHIFT, original, "SHIFT0 after refused writes");
    reg_expect(ADDR_CARRIER, 32'h2, "CARRIER after refused writes", 32'h3);
    write_entry(20, 64'h0004_0000_1234_5678);
    reg_write(finger_address(20, 0), 32'h8765_4321);
    reg_write(finger_address(20, 1), 32'h0000_0000, RESP_SLVERR, 4'b0111);
    read_pair(finger_address(20, 0), word);
    if (word !== 64'h0004_0000_1234_5678) fail($sformatf("finger entry 20 after a refused write: %016h", word));
    reg_expect(ADDR_ENABLE, 32'h0010_0000, "ENABLE0 after a refused write");

    // unmapped addresses
    /*verilator unroll_disable*/
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, RESP_SLVERR);
      if (data !== 32'd0) fail($sformatf("read of unmapped %04h gave %08h", unmapped[k], data));
      reg_write(unmapped[k], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    reg_expect(ADDR_CARRIER, 32'h2, "CARRIER after unmapped writes", 32'h3);
    reg_expect(ADDR_SHIFT, original, "SHIFT0 after unmapped writes");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after unmapped writes", 32'h1);
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after unmapped writes", STICKY);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_PARAMS, 32'hFFFF_FFFF);
    reg_write(ADDR_IO0, 32'hFFFF_FFFF);
    reg_write(ADDR_IO1, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, BUSY | ARMED | CAPTURE_READY);
    /*verilator unroll_disable*/
    for (int m = 0; m < 8; m++) reg_write(ADDR_ENABLE + 16'(4 * m), 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after a write");
    reg_expect(ADDR_PARAMS, 32'(LANES) | (32'(SWEEPS) << 8), "PARAMS after a write", 32'h0000_FFFF);
    reg_expect(ADDR_IO0, 32'd0, "IO0 after a write", 32'h0FFF_FFFF);
    reg_expect(ADDR_IO1, 32'd0, "IO1 after a write", 32'h0FFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write of its read-only bits", STATUS_BITS);
    reg_expect(ADDR_ENABLE, 32'h0010_0000, "ENABLE0 after a write");
    /*verilator unroll_disable*/
    for (int m = 1; m < 8; m++) reg_expect(ADDR_ENABLE + 16'(4 * m), 32'd0, $sformatf("ENABLE%0d after a write", m));

    // finger window: staging, and the enable register beside the table
    write_entry(7, 64'h0000_0001_0000_0007);
    reg_write(finger_address(7, 0), 32'hAAAA_0007);
    reg_expect(finger_address(7, 0), 32'h0000_0007, "finger entry 7 with its lower word staged");
    reg_write(finger_address(7, 1), 32'h0004_0002);
    read_pair(finger_address(7, 0), word);
    if (word !== 64'h0004_0002_AAAA_0007) fail($sformatf("finger entry 7: %016h", word));
    /*verilator unroll_disable*/
    foreach (spread[k]) begin
      int f;
      f = spread[k];
      write_entry(f, 64'h0004_0000_0000_0000 | 64'(f));
      reg_expect(ADDR_ENABLE + 16'(4 * (f / 32)), 32'(1) << (f % 32),
                 $sformatf("ENABLE%0d with finger %0d alone", f / 32, f),
                 (f / 32 == 0) ? ~32'h0010_0080 : 32'hFFFF_FFFF);
      write_entry(f, 64'(f));
    end
    write_entry(7, 64'd0);
    write_entry(20, 64'd0);
    /*verilator unroll_disable*/
    for (int m = 0; m < 8; m++) reg_expect(ADDR_ENABLE + 16'(4 * m), 32'd0, $sformatf("ENABLE%0d cleared", m));

    // IIR window staging
    write_iir_word(5, 64'h0000_0000_0000_0005);
    reg_write(iir_address(5, 0), 32'hBBBB_0005);
    reg_expect(iir_address(5, 0), 32'h0000_0005, "IIR word 5 with its lower word staged");
    reg_write(iir_address(5, 1), 32'h0000_0055);
    read_pair(iir_address(5, 0), word);
    if (word !== 64'h0000_0055_BBBB_0005) fail($sformatf("IIR word 5: %016h", word));
    write_iir_word(127, 64'hFFFF_FFFF_FFFF_FFFF);
    read_pair(iir_address(127, 0), word);
    if (word !== 64'hFFFF_FFFF_FFFF_FFFF) fail($sformatf("IIR word 127: %016h", word));

    // a write and a read offered together
    reg_write(ADDR_CARRIER, 32'h1);
    u_lite.write_and_read(ADDR_CARRIER, 32'h3, ADDR_CARRIER, response, data, read_response);
    if (response !== RESP_OKAY || read_response !== RESP_OKAY) fail("write and read together: responses");
    if (data[1:0] !== 2'd1 && data[1:0] !== 2'd3) fail($sformatf("CARRIER read beside a write: %0d", data[1:0]));
    reg_expect(ADDR_CARRIER, 32'h3, "CARRIER after the write beside a read", 32'h3);
    u_lite.write_and_read(iir_address(5, 1), 32'h0000_0066, iir_address(5, 1), response, data, read_response);
    if (data !== 32'h0000_0055 && data !== 32'h0000_0066) fail($sformatf("IIR word read beside a write: %08h", data));
    reg_expect(iir_address(5, 1), 32'h0000_0066, "IIR word 5 after the write beside a read");

    // a job with no enabled finger: every record is known
    for (int c = 0; c < CHIPS; c++) begin
      beat = {$urandom, $urandom};
      if (c % 97 == 0) beat = 64'h8080_8080_8080_8080;
      u_source.beats[SLOT * CHIPS + c] = beat;
    end
    power[0] = antenna_power(SLOT, 0);
    power[1] = antenna_power(SLOT, 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) begin
      filtered[i] = (i % 3 == 0) ? 40'd0 : 40'(i) * 40'd987_654_321;
      write_iir_word(32 * CARRIER + i, {24'd0, filtered[i]});
    end
    for (int f = 0; f < FINGERS; f++) begin
      for (int a = 0; a < 2; a++) u_records.expected[SLOT * RECORDS + 2 * f + a] = path_record(f, a, 32'd0, 1'b0, 0);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) begin
      u_records.expected[SLOT * RECORDS + 2 * FINGERS + i] =
          cell_record(i, filtered[i], ecio(filtered[i], 29'(power[0]) + 29'(power[1])), 1'b0, CARRIER);
    end
    reg_write(ADDR_CARRIER, 32'(CARRIER));
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0", 32'h1);

    // capture waiting, not armed
    u_source.post(SLOT, CHIPS, CHIPS - 1);
    while (!(u_source.holding && u_source.held_cycles > 16)) @(posedge clk);
    status_expect(CAPTURE_READY, STATUS_BITS, "with a capture waiting");

    // start, TABLE_FREE at once, then an error capture during the job
    arm();
    wait_started(1);
    wait_cycles(32);
    status_expect(BUSY | TABLE_FREE, STATUS_BITS, "after the start of a job without fingers");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after the start", 32'h1);
    reg_expect(ADDR_IO0, 32'(power[0]), "IO0 of the job without fingers", 32'h0FFF_FFFF);
    reg_expect(ADDR_IO1, 32'(power[1]), "IO1 of the job without fingers", 32'h0FFF_FFFF);
    if (irq !== 1'b0) fail("irq without enables");
    reg_write(ADDR_IRQ_ENABLE, TABLE_FREE);
    wait_cycles(16);
    if (irq !== 1'b1) fail("irq low with TABLE_FREE enabled and set");
    reg_write(ADDR_IRQ_ENABLE, JOB_DONE | CAPTURE_ERROR);
    wait_cycles(16);
    if (irq !== 1'b0) fail("irq high with only TABLE_FREE set and not enabled");
    u_source.send(SLOT, 1, 0);
    wait_cycles(16);
    status_expect(BUSY | TABLE_FREE | CAPTURE_ERROR, STATUS_BITS, "after an error capture during the job");
    if (irq !== 1'b1) fail("irq low with CAPTURE_ERROR enabled and set");
    reg_write(ADDR_IRQ_ENABLE, JOB_DONE);
    wait_cycles(16);
    if (irq !== 1'b0) fail("irq high before JOB_DONE");

    wait_done(1);
    wait_cycles(16);
    if (irq !== 1'b1) fail("irq low with JOB_DONE enabled and set");

    // a lite reset alone clears irq, and the set bit raises it again
    lite_reset(4);
    wait_cycles(16);
    if (irq !== 1'b1) fail("irq low after a lite reset with JOB_DONE enabled and set");
    status_expect(STICKY, STATUS_BITS, "after the job without fingers");

    // each sticky bit clears alone, and irq follows its enable
    reg_write(ADDR_STATUS, JOB_DONE);
    status_expect(TABLE_FREE | CAPTURE_ERROR, STATUS_BITS, "after clearing JOB_DONE");
    wait_cycles(16);
    if (irq !== 1'b0) fail("irq high after JOB_DONE cleared");
    reg_write(ADDR_IRQ_ENABLE, STICKY);
    wait_cycles(16);
    if (irq !== 1'b1) fail("irq low with two enabled bits set");
    reg_write(ADDR_STATUS, 32'd0);
    status_expect(TABLE_FREE | CAPTURE_ERROR, STATUS_BITS, "after writing 0 to STATUS");
    reg_write(ADDR_STATUS, CAPTURE_ERROR);
    status_expect(TABLE_FREE, STATUS_BITS, "after clearing CAPTURE_ERROR");
    wait_cycles(16);
    if (irq !== 1'b1) fail("irq low with TABLE_FREE still set");
    reg_write(ADDR_STATUS, TABLE_FREE);
    status_expect(32'd0, STATUS_BITS, "after clearing TABLE_FREE");
    wait_cycles(16);
    if (irq !== 1'b0) fail("irq high with STATUS clear");

    // the results window ignores writes
    /*verilator unroll_disable*/
    for (int f = 0; f < 3; f++) begin
      /*verilator unroll_disable*/
      for (int w = 0; w < 4; w++) begin
        word = path_record(f, w / 2, 32'd0, 1'b0, 0);
        reg_write(results_address(f, w), 32'hFFFF_FFFF);
        reg_expect(results_address(f, w), word[32 * (w % 2) +: 32],
                   $sformatf("results word %0d of finger %0d after a write", w, f));
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < CELLS; i++) begin
      read_pair(iir_address(32 * CARRIER + i, 0), word);
      if (word !== {24'd0, filtered[i]}) begin
        fail($sformatf("IIR word of cell %0d changed by a job without paths: %016h", i, word));
      end
    end

    // ARM without a capture, then a core reset clears it
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL armed", 32'h1);
    reg_write(ADDR_CONTROL, 32'h0);
    status_expect(ARMED, STATUS_BITS, "armed after writing 0 to CONTROL");
    core_reset(8);
    wait_cycles(8);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset", 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Four-state check of the outputs after reset
  // --------------------------------------------------------------------------
  task automatic test_xcheck();
    logic [31:0] data;
    logic [15:0] registers [8] = '{ADDR_ID, ADDR_PARAMS, ADDR_CONTROL, ADDR_CARRIER, ADDR_STATUS,
                                  ADDR_IRQ_ENABLE, ADDR_IO0, ADDR_IO1};
    wait_cycles(64);
    /*verilator unroll_disable*/
    foreach (registers[k]) begin
      reg_read(registers[k], data);
      if ($isunknown(data)) fail($sformatf("unknown read data from %04h", registers[k]));
    end
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      reg_read(ADDR_SHIFT + 16'(4 * m), data);
      if ($isunknown(data)) fail("unknown SHIFT");
    end
    /*verilator unroll_disable*/
    for (int m = 0; m < 8; m++) begin
      reg_read(ADDR_ENABLE + 16'(4 * m), data);
      if ($isunknown(data)) fail("unknown ENABLE");
    end
    for (int c = 0; c < 64; c++) u_source.beats[c] = 64'(c) * 64'h0101_0101_0101_0101;
    u_source.send(0, 64, 63);
    wait_cycles(16);
    status_expect(CAPTURE_ERROR, STATUS_BITS, "after a short capture");
    core_reset(8);
    wait_cycles(16);
    lite_reset(4);
    wait_cycles(16);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after both resets");
  endtask

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================
  initial begin
    string message;
    forever begin
      wait (failures.size() > 0);
      message = failures.pop_front();
      errors++;
      $display("BENCH FAIL %s", message);
      $error("%s", message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL %0d errors, run stopped", errors);
        $finish;
      end
    end
  end

  string test_name = "workload";
  int    watchdog  = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    case (test_name)
      "workload":     watchdog = 100_000;
      "quarter":      watchdog = 100_000;
      "idle":         watchdog = 40_000;
      "offsets":      watchdog = 160_000;
      "cells":        watchdog = 120_000;
      "malformed":    watchdog = 100_000;
      "collide":      watchdog = 80_000;
      "backpressure": watchdog = 120_000;
      "resets":       watchdog = 200_000;
      "registers":    watchdog = 60_000;
      default:        watchdog = 20_000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog));
    repeat (watchdog) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog));
    $finish;
  end

  initial begin
    bench_start();
    case (test_name)
      "workload":     test_workload();
      "quarter":      test_quarter();
      "idle":         test_idle();
      "offsets":      test_offsets();
      "cells":        test_cells();
      "malformed":    test_malformed();
      "collide":      test_collide();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "registers":    test_registers();
      "xcheck":       test_xcheck();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    if (jobs > 0 && planned_first >= 0) run_jobs(planned_first, planned_last, planned_overlap, planned_streaming);
    if (window_job >= 0) begin
      $display("FIGURE window_from_ns %0d", $rtoi(u_source.job_time[window_job]));
      $display("FIGURE window_to_ns %0d", $rtoi(u_records.done_time[window_job]));
    end
    foreach (directed_jobs[i]) job_directed(directed_jobs[i]);

    wait_cycles(64);
    if (!records_idle) fail("records still due at the end of the run");
    if (u_records.index != 0) fail("a job ended part way through its records");
    $display("%s: %0d cycles, %0d jobs, %0d records, longest access %0d lite_clk cycles",
             test_name, cycle, u_records.jobs_done, u_records.records_seen, u_lite.max_access_cycles);
    // a figure keeps the last value printed, so the run ends with its longest job
    if (u_records.latency_max >= 0) $display("FIGURE latency_cycles %0d", u_records.latency_max);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
