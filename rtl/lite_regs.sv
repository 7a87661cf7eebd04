// ============================================================================
// lite_regs.sv
// AXI4-Lite slave, register file and memory windows
// ============================================================================

module lite_regs
  import cpich_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 lite_clk,
  input  logic                 lite_reset,
  input  logic                 scan_en,

  input  logic [15:0]          s_axil_awaddr,
  input  logic [2:0]           s_axil_awprot,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [15:0]          s_axil_araddr,
  input  logic [2:0]           s_axil_arprot,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  output logic                 irq,

  input  logic                 job_start,
  input  logic                 job_busy,
  input  logic                 job_end,
  input  logic                 table_free,
  input  logic                 capture_ready,
  input  logic                 capture_error,
  input  logic [POWER_W-1:0]   io_power0,
  input  logic [POWER_W-1:0]   io_power1,

  output logic                 armed,
  output logic [1:0]           carrier,
  output logic [4*CELLS-1:0]   cell_shift,
  output logic [FINGERS-1:0]   finger_enable,

  output logic                 table_request,
  output logic                 table_write,
  output logic [7:0]           table_index,
  output logic [63:0]          table_wdata,
  input  logic                 table_grant,
  input  logic [63:0]          table_rdata,

  output logic                 results_request,
  output logic [7:0]           results_index,
  input  logic                 results_grant,
  input  logic [127:0]         results_rdata,

  output logic                 iir_request,
  output logic                 iir_write,
  output logic [6:0]           iir_index,
  output logic [63:0]          iir_wdata,
  input  logic                 iir_grant,
  input  logic [63:0]          iir_rdata
);

  // ==========================================================================
  // Lite side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  // The access is a level pair: request stays high until the clk side raises
  // answer, and answer stays high until request falls.
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        request_strobe_full;

  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  // --------------------------------------------------------------------------
  // Accept
  // --------------------------------------------------------------------------
  logic lite_idle;
  logic write_offered;
  logic take_write;
  logic take_read;
  logic prefer_read;

  assign lite_idle     = !s_axil_awready && !s_axil_arready && !request && !s_axil_bvalid && !s_axil_rvalid;
  assign write_offered = s_axil_awvalid && s_axil_wvalid;
  assign take_write    = lite_idle && !core_reset && write_offered && !(s_axil_arvalid && prefer_read);
  assign take_read     = lite_idle && !core_reset && s_axil_arvalid && !(write_offered && !prefer_read);

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= take_write;
      s_axil_wready  <= take_write;
      s_axil_arready <= take_read;
    end
  end

  // Reads and writes offered together take turns.
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      prefer_read <= 1'b0;
    end else if (s_axil_awready || s_axil_arready) begin
      prefer_read <= s_axil_awready;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awready) begin
      request_address     <= s_axil_awaddr[15:2];
      request_data        <= s_axil_wdata;
      request_strobe_full <= &s_axil_wstrb;
    end else if (s_axil_arready) begin
      request_address     <= s_axil_araddr[15:2];
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awready || s_axil_arready) begin
      request_write <= s_axil_awready;
    end
  end

  // --------------------------------------------------------------------------
  // Hand over and finish
  // --------------------------------------------------------------------------
  // An answer seen at the same edge as the core reset wins, because the clk
  // side has then performed the access. Without an answer the core reset
  // ends the access with SLVERR.
  logic accepted;
  logic answered;
  logic finish;
  logic finish_write;
  logic [1:0] finish_response;

  assign accepted        = s_axil_awready || s_axil_arready;
  assign answered        = request && answer;
  assign finish          = answered || ((request || accepted) && core_reset);
  assign finish_write    = accepted ? s_axil_awready : request_write;
  assign finish_response = (answered && !answer_error) ? RESP_OKAY : RESP_SLVERR;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      request <= 1'b0;
    end else if (accepted && !core_reset) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_bvalid <= 1'b0;
    end else if (finish && finish_write) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (finish && finish_write) begin
      s_axil_bresp <= finish_response;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_rvalid <= 1'b0;
    end else if (finish && !finish_write) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_rresp <= RESP_OKAY;
    end else if (finish && !finish_write) begin
      s_axil_rresp <= finish_response;
    end
  end

  // Read data follows the answer while a read waits, which keeps its enable
  // on lite_clk.
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_rdata <= '0;
    end else if (s_axil_arready || (request && !request_write)) begin
      s_axil_rdata <= answered ? answer_data : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  logic interrupt_level;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt_level;
    end
  end

  // ==========================================================================
  // Clk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------
  // The access is copied into clk registers before it is decoded, so that
  // the enables of the register file start on clk and can be gated.
  logic        command_valid;
  logic        command_write;
  logic [15:2] command_address;
  logic        command_strobe_full;
  logic        window_pending;
  logic        window_closing;
  logic        window_abandoned;
  logic        engine_busy;
  logic        capture;

  assign engine_busy = window_pending || window_closing;
  // No capture during a lite reset: the reset clears the answer one
  // lite_clk cycle before it clears the request, and a performed write
  // would otherwise be taken and performed a second time.
  assign capture     = request && !answer && !command_valid && !engine_busy && !lite_reset;

  always_ff @(posedge clk) begin
    if (capture) begin
      command_write       <= request_write;
      command_address     <= request_address;
      command_strobe_full <= request_strobe_full;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= capture;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic select_id;
  logic select_params;
  logic select_control;
  logic select_carrier;
  logic select_status;
  logic select_irq_enable;
  logic select_io0;
  logic select_io1;
  logic select_shift;
  logic select_enable;
  logic select_finger;
  logic select_results;
  logic select_iir;
  logic select_register;
  logic mapped;

  assign select_id         = command_address == ADDR_ID[15:2];
  assign select_params     = command_address == ADDR_PARAMS[15:2];
  assign select_control    = command_address == ADDR_CONTROL[15:2];
  assign select_carrier    = command_address == ADDR_CARRIER[15:2];
  assign select_status     = command_address == ADDR_STATUS[15:2];
  assign select_irq_enable = command_address == ADDR_IRQ_ENABLE[15:2];
  assign select_io0        = command_address == ADDR_IO0[15:2];
  assign select_io1        = command_address == ADDR_IO1[15:2];
  assign select_shift      = command_address[15:4] == ADDR_SHIFT[15:4];
  assign select_enable     = command_address[15:5] == ADDR_ENABLE[15:5];
  assign select_finger     = command_address[15:11] == ADDR_FINGER[15:11];
  assign select_results    = command_address[15:12] == ADDR_RESULTS[15:12];
  assign select_iir        = command_address[15:10] == ADDR_IIR[15:10];

  assign select_register = select_id || select_params || select_control || select_carrier
                        || select_status || select_irq_enable || select_io0 || select_io1
                        || select_shift || select_enable;
  assign mapped          = select_register || select_finger || select_results || select_iir;

  // --------------------------------------------------------------------------
  // Access start
  // --------------------------------------------------------------------------
  // The lower word of a finger entry or an IIR word only goes to its staging
  // register, so only upper-word writes and reads use a memory. The resets
  // stay out of these wide enables, because each register gives its own
  // reset priority.
  logic start;
  logic write_ok;
  logic register_write;
  logic lower_word;
  logic table_access;
  logic iir_access;
  logic results_access;
  logic window_access;
  logic quick_finish;

  assign start          = command_valid;
  assign write_ok       = command_write && command_strobe_full;
  assign register_write = start && write_ok;
  assign lower_word     = !command_address[2];

  assign table_access   = select_finger && (!command_write || (write_ok && !lower_word));
  assign iir_access     = select_iir && (!command_write || (write_ok && !lower_word));
  assign results_access = select_results && !command_write;
  assign window_access  = table_access || iir_access || results_access;
  assign quick_finish   = start && !window_access;

  // --------------------------------------------------------------------------
  // Window requests
  // --------------------------------------------------------------------------
  logic        window_table;
  logic        window_results;
  logic        window_iir;
  logic        window_write;
  logic [7:0]  window_index;
  logic [1:0]  window_word;
  logic [31:0] window_upper;
  logic [31:0] table_stage;
  logic [31:0] iir_stage;
  logic        window_granted;

  always_ff @(posedge clk) begin
    if (start && window_access) begin
      window_table   <= table_access;
      window_results <= results_access;
      window_iir     <= iir_access;
      window_write   <= command_write;
      window_index   <= select_results ? command_address[11:4] : command_address[10:3];
      window_word    <= select_results ? command_address[3:2] : {1'b0, command_address[2]};
      window_upper   <= request_data;
    end
  end

  // Requests fall as soon as the core reset is seen, so that an access that
  // the reset overtakes never reaches a memory.
  assign table_request   = window_pending && window_table && !core_reset;
  assign results_request = window_pending && window_results && !core_reset;
  assign iir_request     = window_pending && window_iir && !core_reset;

  assign table_write   = window_write;
  assign table_index   = window_index;
  assign table_wdata   = {window_upper, table_stage};
  assign results_index = window_index;
  assign iir_write     = window_write;
  assign iir_index     = window_index[6:0];
  assign iir_wdata     = {window_upper, iir_stage};

  assign window_granted = (table_grant && window_table)
                       || (results_grant && window_results)
                       || (iir_grant && window_iir);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_pending <= 1'b0;
      window_closing <= 1'b0;
    end else begin
      if (start && window_access) begin
        window_pending <= 1'b1;
      end else if (window_pending && window_granted) begin
        window_pending <= 1'b0;
      end
      window_closing <= window_pending && window_granted;
    end
  end

  // A window access that a lite reset overtakes still completes, so that a
  // write reaches both the memory and the enable register, but its answer is
  // dropped.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_abandoned <= 1'b0;
    end else if (window_closing) begin
      window_abandoned <= 1'b0;
    end else if (lite_reset && engine_busy) begin
      window_abandoned <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_stage <= '0;
    end else if (register_write && select_finger && lower_word) begin
      table_stage <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      iir_stage <= '0;
    end else if (register_write && select_iir && lower_word) begin
      iir_stage <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Control and configuration
  // --------------------------------------------------------------------------
  logic [2:0] irq_enable;
  logic [2:0] status_clear;

  // A write of ARM in the cycle of a job start arms the next job.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (register_write && select_control && request_data[0]) begin
      armed <= 1'b1;
    end else if (job_start) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      carrier <= '0;
    end else if (register_write && select_carrier) begin
      carrier <= request_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      irq_enable <= '0;
    end else if (register_write && select_irq_enable) begin
      irq_enable <= request_data[STATUS_CAPTURE_ERROR:STATUS_TABLE_FREE];
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_shift
    always_ff @(posedge clk) begin
      if (core_reset) begin
        cell_shift[32*group +: 32] <= '0;
      end else if (register_write && select_shift && command_address[3:2] == group) begin
        cell_shift[32*group +: 32] <= request_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Finger enables
  // --------------------------------------------------------------------------
  // Each bit has an enable of its own, which synthesis cannot gather under
  // one fine gate, so the register has its own gate. It opens in the cycle
  // after the grant of a table write, from the window registers, which hold
  // until then.
  logic enable_clock_on;
  logic enable_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_clock_on <= 1'b0;
    end else begin
      enable_clock_on <= window_pending && window_granted && window_table && window_write;
    end
  end

  clock_gate u_enable_gate (
    .clk        (clk),
    .enable     (enable_clock_on | core_reset),
    .test_enable(scan_en),
    .gated_clk  (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (core_reset) begin
      finger_enable <= '0;
    end else begin
      finger_enable[window_index] <= window_upper[ENTRY_ENABLE_BIT-32];
    end
  end

  // --------------------------------------------------------------------------
  // Status and measurements
  // --------------------------------------------------------------------------
  // An event in the cycle of a clearing write leaves its bit set.
  logic table_free_seen;
  logic job_done_seen;
  logic capture_error_seen;
  logic [POWER_W-1:0] io_value0;
  logic [POWER_W-1:0] io_value1;

  assign status_clear = (register_write && select_status)
                      ? request_data[STATUS_CAPTURE_ERROR:STATUS_TABLE_FREE] : 3'b000;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_free_seen <= 1'b0;
    end else if (table_free) begin
      table_free_seen <= 1'b1;
    end else if (status_clear[0]) begin
      table_free_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_done_seen <= 1'b0;
    end else if (job_end) begin
      job_done_seen <= 1'b1;
    end else if (status_clear[1]) begin
      job_done_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_error_seen <= 1'b0;
    end else if (capture_error) begin
      capture_error_seen <= 1'b1;
    end else if (status_clear[2]) begin
      capture_error_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      interrupt_level <= 1'b0;
    end else begin
      interrupt_level <= |({capture_error_seen, job_done_seen, table_free_seen} & irq_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      io_value0 <= '0;
      io_value1 <= '0;
    end else if (job_start) begin
      io_value0 <= io_power0;
      io_value1 <= io_power1;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic [31:0] register_read;
  logic [31:0] params_value;
  logic [31:0] status_value;
  logic [31:0] shift_value;
  logic [31:0] enable_value;

  assign params_value = {16'h0000, 8'(SWEEPS), 8'(LANES)};

  always_comb begin
    status_value                       = '0;
    status_value[STATUS_BUSY]          = job_busy;
    status_value[STATUS_ARMED]         = armed;
    status_value[STATUS_CAPTURE_READY] = capture_ready;
    status_value[STATUS_TABLE_FREE]    = table_free_seen;
    status_value[STATUS_JOB_DONE]      = job_done_seen;
    status_value[STATUS_CAPTURE_ERROR] = capture_error_seen;
  end

  assign shift_value  = cell_shift[32*command_address[3:2] +: 32];
  assign enable_value = finger_enable[32*command_address[4:2] +: 32];

  always_comb begin
    register_read  = '0;
    register_read |= {32{select_id}} & BLOCK_ID;
    register_read |= {32{select_params}} & params_value;
    register_read |= {32{select_control}} & {31'b0, armed};
    register_read |= {32{select_carrier}} & {30'b0, carrier};
    register_read |= {32{select_status}} & status_value;
    register_read |= {32{select_irq_enable}} & {21'b0, irq_enable, 8'b0};
    register_read |= {32{select_io0}} & {{(32-POWER_W){1'b0}}, io_value0};
    register_read |= {32{select_io1}} & {{(32-POWER_W){1'b0}}, io_value1};
    register_read |= {32{select_shift}} & shift_value;
    register_read |= {32{select_enable}} & enable_value;
  end

  // --------------------------------------------------------------------------
  // Window read
  // --------------------------------------------------------------------------
  logic [31:0] window_read;

  always_comb begin
    if (window_results) begin
      window_read = results_rdata[32*window_word +: 32];
    end else if (window_table) begin
      window_read = window_word[0] ? table_rdata[63:32] : table_rdata[31:0];
    end else begin
      window_read = window_word[0] ? iir_rdata[63:32] : iir_rdata[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      answer_error <= !mapped || (command_write && !command_strobe_full);
    end
  end

  always_ff @(posedge clk) begin
    if (window_closing && !window_write) begin
      answer_data <= window_read;
    end else if (start) begin
      answer_data <= register_read;
    end
  end

  // Answer is raised at the edge at which the access takes effect and is
  // kept through a core reset, so that the lite side never sees the core
  // reset before the answer of an access that was performed.
  logic window_done;

  assign window_done = (window_pending && window_granted && window_write)
                    || (window_closing && !window_write);

  always_ff @(posedge clk) begin
    if (lite_reset || !request) begin
      answer <= 1'b0;
    end else if (quick_finish || (window_done && !window_abandoned)) begin
      answer <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Contract checks
  // --------------------------------------------------------------------------
  table_granted:   assert property (@(posedge clk) disable iff (core_reset) table_grant |-> table_request);
  results_granted: assert property (@(posedge clk) disable iff (core_reset) results_grant |-> results_request);
  iir_granted:     assert property (@(posedge clk) disable iff (core_reset) iir_grant |-> iir_request);
  start_armed:     assert property (@(posedge clk) disable iff (core_reset) job_start |-> armed);

endmodule
