// ============================================================================
// cell_filter.sv
// Per-cell sums, IIR state update and Ec/Io division
// ============================================================================

module cell_filter
  import cpich_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 job_start,
  input  logic                 job_busy,
  input  logic [1:0]           carrier,
  input  logic [4*CELLS-1:0]   cell_shift,
  input  logic [POWER_W-1:0]   io_power0,
  input  logic [POWER_W-1:0]   io_power1,

  input  logic                 path_valid,
  input  logic [4:0]           path_cell,
  input  logic [RSCP_W-1:0]    path_rscp,
  input  logic                 paths_done,

  output logic                 cell_valid,
  output logic [63:0]          cell_record,
  input  logic                 cell_ready,

  input  logic                 iir_request,
  input  logic                 iir_write,
  input  logic [6:0]           iir_index,
  input  logic [63:0]          iir_wdata,
  output logic                 iir_grant,
  output logic [63:0]          iir_rdata
);

  localparam int TOTAL_POWER_W = POWER_W + 1;
  localparam int DIVISOR_W     = TOTAL_POWER_W + 5;
  localparam int NUMERATOR_W   = CELL_SUM_W + 4;
  localparam int TRIAL_W       = DIVISOR_W + 3;

  // Steps of one cell
  localparam logic [3:0] STEP_READ       = 4'd0;
  localparam logic [3:0] STEP_CAPTURE    = 4'd1;
  localparam logic [3:0] STEP_DIFFERENCE = 4'd2;
  localparam logic [3:0] STEP_UPDATE     = 4'd3;
  localparam logic [3:0] STEP_STORE      = 4'd4;
  localparam logic [3:0] STEP_CHECK      = 4'd5;
  localparam logic [3:0] STEP_LAST       = 4'd13;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------
  logic unit_enable_q;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable_q <= 1'b0;
    end else begin
      unit_enable_q <= job_start | job_busy;
    end
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable_q | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Job copies
  // --------------------------------------------------------------------------
  // These load in the job_start cycle, before the unit gate opens, so they
  // sit on the ungated clock.
  logic [1:0]         job_carrier;
  logic [4*CELLS-1:0] job_shift;
  logic [POWER_W-1:0] job_power0;
  logic [POWER_W-1:0] job_power1;
  logic [2:0]         start_delay;

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_carrier <= carrier;
      job_shift   <= cell_shift;
      job_power0  <= io_power0;
      job_power1  <= io_power1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], job_start};
    end
  end

  // Divisor 25 P and its multiple 75 P
  logic [TOTAL_POWER_W-1:0] total_power;
  logic [DIVISOR_W-1:0]     divisor;
  logic [DIVISOR_W+1:0]     divisor_triple;

  always_ff @(posedge gated_clk) begin
    if (start_delay[0]) begin
      total_power <= TOTAL_POWER_W'(job_power0) + TOTAL_POWER_W'(job_power1);
    end
    if (start_delay[1]) begin
      divisor <= (DIVISOR_W'(total_power) << 4) + (DIVISOR_W'(total_power) << 3)
               + DIVISOR_W'(total_power);
    end
    if (start_delay[2]) begin
      divisor_triple <= (DIVISOR_W+2)'(divisor) + ((DIVISOR_W+2)'(divisor) << 1);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  logic              filtering;
  logic              sending;
  logic [3:0]        step;
  logic [4:0]        cell_index;
  logic [CELLS-1:0]  cell_select;
  logic              cell_last;
  logic              cell_next;
  logic              cell_taken;
  logic              filter_start;
  logic              path_pending;
  logic              sum_pending;
  logic [RSCP_W-1:0] path_rscp_q;

  assign cell_last  = (cell_index == 5'(CELLS - 1));
  assign cell_valid = sending;
  assign cell_taken = sending & cell_ready;
  assign cell_next  = (filtering & (step == STEP_LAST)) | cell_taken;

  // The last path is still being added in the cycle after paths_done.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      filter_start <= 1'b0;
    end else begin
      filter_start <= paths_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      filtering  <= 1'b0;
      sending    <= 1'b0;
      step       <= STEP_READ;
      cell_index <= '0;
    end else if (filter_start) begin
      filtering  <= 1'b1;
      step       <= STEP_READ;
      cell_index <= '0;
    end else if (filtering) begin
      step <= step + 1'b1;
      if (step == STEP_LAST) begin
        step       <= STEP_READ;
        cell_index <= cell_index + 1'b1;
        filtering  <= !cell_last;
        sending    <= cell_last;
      end
    end else if (cell_taken) begin
      cell_index <= cell_index + 1'b1;
      sending    <= !cell_last;
    end
  end

  // One-hot cell select: the arriving path's cell while paths come in, the
  // cell being filtered or sent after them.
  always_ff @(posedge gated_clk) begin
    if (path_valid) begin
      cell_select <= CELLS'(1) << path_cell;
    end else if (filter_start) begin
      cell_select <= CELLS'(1);
    end else if (cell_next) begin
      cell_select <= {cell_select[CELLS-2:0], cell_select[CELLS-1]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      path_pending <= 1'b0;
      sum_pending  <= 1'b0;
    end else begin
      path_pending <= path_valid;
      sum_pending  <= path_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (path_valid) begin
      path_rscp_q <= path_rscp;
    end
  end

  // --------------------------------------------------------------------------
  // Cell sums S_i and N_i > 0
  // --------------------------------------------------------------------------
  // After the update, each cell's register holds F'_i for the cell record.
  logic [CELLS-1:0][CELL_SUM_W-1:0] cell_sum;
  logic [CELLS-1:0]                 cell_seen;

  logic [CELL_SUM_W-1:0] select_sum;
  logic                  select_seen;
  logic [CELL_SUM_W-1:0] accumulated;
  logic                  sum_store;
  logic [CELL_SUM_W-1:0] sum_data;
  logic [CELL_SUM_W-1:0] filtered;

  always_comb begin
    select_sum = '0;
    for (int i = 0; i < CELLS; i++) begin
      select_sum = select_sum | (cell_sum[i] & {CELL_SUM_W{cell_select[i]}});
    end
  end

  assign select_seen = |(cell_seen & cell_select);
  assign sum_store   = filtering & (step == STEP_STORE);

  // A path is read and added in one cycle and written in the next. The
  // writer sends a path every second cycle at most, so the cell select
  // still holds its cell then.
  always_ff @(posedge gated_clk) begin
    if (path_pending) begin
      accumulated <= select_sum + CELL_SUM_W'(path_rscp_q);
    end
  end

  always_comb begin
    if (start_delay[0]) begin
      sum_data = '0;
    end else if (sum_pending) begin
      sum_data = accumulated;
    end else begin
      sum_data = filtered;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < CELLS; i++) begin
      if (start_delay[0] | ((sum_pending | sum_store) & cell_select[i])) begin
        cell_sum[i] <= sum_data;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset | start_delay[0]) begin
      cell_seen <= '0;
    end else if (path_pending) begin
      cell_seen <= cell_seen | cell_select;
    end
  end

  // --------------------------------------------------------------------------
  // IIR update F' = F + floor((S - F) / 2^k)
  // --------------------------------------------------------------------------
  logic [CELL_SUM_W-1:0]      state;
  logic signed [CELL_SUM_W:0] state_step;
  logic signed [CELL_SUM_W:0] state_step_shifted;
  logic                       updating;
  logic [3:0]                 shift_request;
  logic [3:0]                 shift_amount;

  assign shift_request      = job_shift[4*cell_index +: 4];
  assign state_step_shifted = state_step >>> shift_amount;

  always_ff @(posedge gated_clk) begin
    if (filtering) begin
      if (step == STEP_CAPTURE) begin
        state <= iir_rdata[CELL_SUM_W-1:0];
      end
      if (step == STEP_DIFFERENCE) begin
        state_step   <= signed'({1'b0, select_sum}) - signed'({1'b0, state});
        updating     <= select_seen;
        shift_amount <= shift_request[3] ? 4'd8 : shift_request;
      end
      if (step == STEP_UPDATE) begin
        filtered <= updating ? state + state_step_shifted[CELL_SUM_W-1:0] : state;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ec/Io = floor(65,536 x 11 F' / (25 P)), radix-4 restoring division
  // --------------------------------------------------------------------------
  logic [NUMERATOR_W-1:0] remainder;
  logic [ECIO_W-3:0]      quotient;
  logic                   saturated;
  logic                   zero;

  logic [DIVISOR_W+1:0]   partial;
  logic [TRIAL_W-1:0]     trial_1;
  logic [TRIAL_W-1:0]     trial_2;
  logic [TRIAL_W-1:0]     trial_3;
  logic [1:0]             digit;
  logic [DIVISOR_W-1:0]   remainder_next;
  logic [ECIO_W-1:0]      ecio;

  // The remainder stays below 25 P, so four times it needs two more bits and
  // each trial one sign bit.
  assign partial = {remainder[DIVISOR_W-1:0], 2'b00};
  assign trial_1 = TRIAL_W'(partial) - TRIAL_W'(divisor);
  assign trial_2 = TRIAL_W'(partial) - TRIAL_W'({divisor, 1'b0});
  assign trial_3 = TRIAL_W'(partial) - TRIAL_W'(divisor_triple);

  always_comb begin
    if (!trial_3[TRIAL_W-1]) begin
      digit          = 2'd3;
      remainder_next = trial_3[DIVISOR_W-1:0];
    end else if (!trial_2[TRIAL_W-1]) begin
      digit          = 2'd2;
      remainder_next = trial_2[DIVISOR_W-1:0];
    end else if (!trial_1[TRIAL_W-1]) begin
      digit          = 2'd1;
      remainder_next = trial_1[DIVISOR_W-1:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[DIVISOR_W-1:0];
    end
  end

  // F' = 0 gives 0 before the saturation test, which also covers P = 0.
  always_comb begin
    if (zero) begin
      ecio = '0;
    end else if (saturated) begin
      ecio = '1;
    end else begin
      ecio = {quotient, digit};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (filtering) begin
      if (step == STEP_STORE) begin
        remainder <= (NUMERATOR_W'(filtered) << 3) + (NUMERATOR_W'(filtered) << 1)
                   + NUMERATOR_W'(filtered);
      end
      if (step == STEP_CHECK) begin
        saturated <= (remainder >= NUMERATOR_W'(divisor));
        zero      <= (remainder == '0);
      end
      if (step > STEP_CHECK) begin
        remainder <= NUMERATOR_W'(remainder_next);
        quotient  <= {quotient[ECIO_W-5:0], digit};
      end
    end
  end

  // Quotients wait in a shift chain until the records leave in cell order.
  logic [CELLS-1:0][ECIO_W-1:0] ecio_chain;

  always_ff @(posedge gated_clk) begin
    if ((filtering & (step == STEP_LAST)) | cell_taken) begin
      ecio_chain <= {ecio, ecio_chain[CELLS-1:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Cell record
  // --------------------------------------------------------------------------
  always_comb begin
    cell_record                                  = '0;
    cell_record[CELL_ECIO_LSB +: ECIO_W]         = ecio_chain[0];
    cell_record[CELL_FILTERED_LSB +: CELL_SUM_W] = select_sum;
    cell_record[CELL_INDEX_LSB +: 5]             = cell_index;
    cell_record[CELL_VALID_BIT]                  = select_seen;
    cell_record[CELL_CARRIER_LSB +: 2]           = job_carrier;
  end

  // --------------------------------------------------------------------------
  // IIR state memory
  // --------------------------------------------------------------------------
  logic        engine_read;
  logic        engine_write;
  logic        engine_access;
  logic        iir_grant_q;
  logic        iir_enable;
  logic        iir_write_enable;
  logic [6:0]  iir_address;
  logic [63:0] iir_macro_wdata;

  assign engine_read      = filtering & (step == STEP_READ);
  assign engine_write     = filtering & (step == STEP_STORE) & updating;
  assign engine_access    = engine_read | engine_write;
  assign iir_grant        = iir_request & !engine_access & !iir_grant_q;
  assign iir_enable       = engine_access | iir_grant;
  assign iir_write_enable = engine_write | (iir_grant & iir_write);
  assign iir_address      = engine_access ? {job_carrier, cell_index} : iir_index;
  assign iir_macro_wdata  = engine_write ? 64'(filtered) : iir_wdata;

  // A request is dropped one cycle after its grant, so no grant follows a
  // grant directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      iir_grant_q <= 1'b0;
    end else begin
      iir_grant_q <= iir_grant;
    end
  end

  sram_128x64 u_iir_state (
    .clk       (clk),
    .enable    (iir_enable),
    .write     (iir_write_enable),
    .address   (iir_address),
    .write_data(iir_macro_wdata),
    .read_data (iir_rdata)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  paths_in_job: assert property (@(posedge clk) disable iff (reset)
    path_valid | paths_done |-> unit_enable_q & !start_delay[0]);

  no_path_while_filtering: assert property (@(posedge clk) disable iff (reset)
    path_valid |-> !(filtering | sending | paths_done | filter_start));

  paths_apart: assert property (@(posedge clk) disable iff (reset)
    path_valid |=> !path_valid);

endmodule
