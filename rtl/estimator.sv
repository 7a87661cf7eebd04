// ============================================================================
// estimator.sv
// Path estimate, results memory and path writer
// ============================================================================

module estimator
  import cpich_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           job_start,
  input  logic                           job_busy,

  input  logic                           slot_load,
  input  logic                           slot_antenna,
  input  logic [LANES-1:0][7:0]          slot_finger,
  input  logic [LANES-1:0]               slot_present,
  input  logic [LANES-1:0]               slot_active,
  input  logic [LANES-1:0][4:0]          slot_cell,
  input  logic                           writer_start,
  input  logic                           writer_last,

  input  logic [LANES-1:0]               symbol_full,
  input  logic [LANES-1:0][SYMBOL_W-1:0] symbol_i,
  input  logic [LANES-1:0][SYMBOL_W-1:0] symbol_q,
  input  logic [LANES-1:0][3:0]          symbol_index,
  output logic [LANES-1:0]               symbol_ack,

  output logic                           path_valid,
  output logic [4:0]                     path_cell,
  output logic [RSCP_W-1:0]              path_rscp,
  output logic                           paths_done,

  input  logic                           egress_read,
  input  logic [7:0]                     egress_index,
  input  logic                           results_request,
  input  logic [7:0]                     results_index,
  output logic                           results_grant,
  output logic [127:0]                   results_rdata
);

  localparam int          MAGNITUDE_W       = ROUNDED_W;
  localparam int          SQUARE_W          = 2 * MAGNITUDE_W;
  localparam int          COHERENT_SQUARE_W = 2 * COHERENT_W;
  localparam int          BIAS_PRODUCT_W    = DIFF_W + 16;
  localparam logic [15:0] BIAS_FACTOR       = 16'd36409;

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
  // Symbol arbiter
  // --------------------------------------------------------------------------
  logic [LANES-1:0]    symbol_request;
  logic [LANES-1:0]    symbol_grant;
  logic [SYMBOL_W-1:0] grant_symbol_i;
  logic [SYMBOL_W-1:0] grant_symbol_q;
  logic [3:0]          grant_index;

  // A lane stays full for one cycle after its acknowledge, so it is masked.
  assign symbol_request = symbol_full & ~symbol_ack;
  assign symbol_grant   = symbol_request & (~symbol_request + 1'b1);

  always_comb begin
    grant_symbol_i = '0;
    grant_symbol_q = '0;
    grant_index    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_symbol_i = grant_symbol_i | (symbol_i[lane] & {SYMBOL_W{symbol_grant[lane]}});
      grant_symbol_q = grant_symbol_q | (symbol_q[lane] & {SYMBOL_W{symbol_grant[lane]}});
      grant_index    = grant_index    | (symbol_index[lane] & {4{symbol_grant[lane]}});
    end
  end

  logic                taken_valid;
  logic [LANES-1:0]    taken_grant;
  logic [3:0]          taken_index;
  logic [SYMBOL_W-1:0] taken_symbol_i;
  logic [SYMBOL_W-1:0] taken_symbol_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
      symbol_ack  <= '0;
    end else begin
      taken_valid <= |symbol_request;
      symbol_ack  <= symbol_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|symbol_request) begin
      taken_grant    <= symbol_grant;
      taken_index    <= grant_index;
      taken_symbol_i <= grant_symbol_i;
      taken_symbol_q <= grant_symbol_q;
    end
  end

  // --------------------------------------------------------------------------
  // Round and saturate to 12 bits
  // --------------------------------------------------------------------------
  function automatic logic [ROUNDED_W-1:0] round_symbol(input logic [SYMBOL_W-1:0] value);
    logic [SYMBOL_W:0] biased;
    logic [ROUNDED_W:0] shifted;
    biased  = {value[SYMBOL_W-1], value} + (SYMBOL_W+1)'(16);
    shifted = biased[SYMBOL_W:5];
    // Only +2,048 can leave the range, and inverting its low bits gives +2,047.
    return shifted[ROUNDED_W-1:0] ^ {ROUNDED_W{~shifted[ROUNDED_W] & shifted[ROUNDED_W-1]}};
  endfunction

  // --------------------------------------------------------------------------
  // Finger state: coherent sums and previous symbol
  // --------------------------------------------------------------------------
  // The lane's state is read one stage early. Two symbols of one lane are
  // never granted in consecutive cycles, so the symbol ahead never writes
  // the state being read.
  logic [LANES-1:0][COHERENT_W-1:0] coherent_i;
  logic [LANES-1:0][COHERENT_W-1:0] coherent_q;
  logic [LANES-1:0][ROUNDED_W-1:0]  previous_i;
  logic [LANES-1:0][ROUNDED_W-1:0]  previous_q;

  logic [COHERENT_W-1:0] coherent_taken_i;
  logic [COHERENT_W-1:0] coherent_taken_q;
  logic [ROUNDED_W-1:0]  previous_taken_i;
  logic [ROUNDED_W-1:0]  previous_taken_q;

  always_comb begin
    coherent_taken_i = '0;
    coherent_taken_q = '0;
    previous_taken_i = '0;
    previous_taken_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      coherent_taken_i = coherent_taken_i | (coherent_i[lane] & {COHERENT_W{taken_grant[lane]}});
      coherent_taken_q = coherent_taken_q | (coherent_q[lane] & {COHERENT_W{taken_grant[lane]}});
      previous_taken_i = previous_taken_i | (previous_i[lane] & {ROUNDED_W{taken_grant[lane]}});
      previous_taken_q = previous_taken_q | (previous_q[lane] & {ROUNDED_W{taken_grant[lane]}});
    end
  end

  logic                  rounded_valid;
  logic [LANES-1:0]      rounded_grant;
  logic [3:0]            rounded_index;
  logic [ROUNDED_W-1:0]  rounded_i;
  logic [ROUNDED_W-1:0]  rounded_q;
  logic [COHERENT_W-1:0] coherent_now_i;
  logic [COHERENT_W-1:0] coherent_now_q;
  logic [ROUNDED_W-1:0]  previous_now_i;
  logic [ROUNDED_W-1:0]  previous_now_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= taken_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (taken_valid) begin
      rounded_grant  <= taken_grant;
      rounded_index  <= taken_index;
      rounded_i      <= round_symbol(taken_symbol_i);
      rounded_q      <= round_symbol(taken_symbol_q);
      coherent_now_i <= coherent_taken_i;
      coherent_now_q <= coherent_taken_q;
      previous_now_i <= previous_taken_i;
      previous_now_q <= previous_taken_q;
    end
  end

  logic                  first_symbol;
  logic [COHERENT_W-1:0] coherent_next_i;
  logic [COHERENT_W-1:0] coherent_next_q;
  logic [ROUNDED_W:0]    rise_i;
  logic [ROUNDED_W:0]    rise_q;
  logic [ROUNDED_W:0]    fall_i;
  logic [ROUNDED_W:0]    fall_q;

  assign first_symbol = (rounded_index == 4'd0);

  always_comb begin
    coherent_next_i = COHERENT_W'(signed'(rounded_i));
    coherent_next_q = COHERENT_W'(signed'(rounded_q));
    if (!first_symbol) begin
      coherent_next_i = coherent_next_i + coherent_now_i;
      coherent_next_q = coherent_next_q + coherent_now_q;
    end
  end

  // Both signs of the difference are formed at once, so that its magnitude
  // needs one carry chain.
  assign rise_i = {rounded_i[ROUNDED_W-1], rounded_i} - {previous_now_i[ROUNDED_W-1], previous_now_i};
  assign rise_q = {rounded_q[ROUNDED_W-1], rounded_q} - {previous_now_q[ROUNDED_W-1], previous_now_q};
  assign fall_i = {previous_now_i[ROUNDED_W-1], previous_now_i} - {rounded_i[ROUNDED_W-1], rounded_i};
  assign fall_q = {previous_now_q[ROUNDED_W-1], previous_now_q} - {rounded_q[ROUNDED_W-1], rounded_q};

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rounded_valid & rounded_grant[lane]) begin
        coherent_i[lane] <= coherent_next_i;
        coherent_q[lane] <= coherent_next_q;
        previous_i[lane] <= rounded_i;
        previous_q[lane] <= rounded_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Difference magnitudes
  // --------------------------------------------------------------------------
  logic                   square_valid;
  logic [MAGNITUDE_W-1:0] magnitude_i;
  logic [MAGNITUDE_W-1:0] magnitude_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= rounded_valid & !first_symbol;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rounded_valid & !first_symbol) begin
      magnitude_i <= rise_i[ROUNDED_W] ? fall_i[MAGNITUDE_W-1:0] : rise_i[MAGNITUDE_W-1:0];
      magnitude_q <= rise_q[ROUNDED_W] ? fall_q[MAGNITUDE_W-1:0] : rise_q[MAGNITUDE_W-1:0];
    end
  end

  // Lane and symbol position follow the squarers.
  logic [2:0]            square_tag_valid;
  logic [3:0][LANES+1:0] square_tag;

  assign square_tag_valid[0] = square_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      square_tag_valid[2:1] <= '0;
    end else begin
      square_tag_valid[2:1] <= square_tag_valid[1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rounded_valid & !first_symbol) begin
      square_tag[0] <= {rounded_grant, rounded_index == 4'd1, rounded_index == 4'd9};
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (square_tag_valid[stage-1]) begin
        square_tag[stage] <= square_tag[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Difference squares
  // --------------------------------------------------------------------------
  logic                energy_valid;
  logic [SQUARE_W-1:0] square_i;
  logic [SQUARE_W-1:0] square_q;

  multiply_pipe #(
    .MULTIPLICAND_W(MAGNITUDE_W),
    .MULTIPLIER_W  (MAGNITUDE_W)
  ) u_square_i (
    .clk         (gated_clk),
    .reset       (reset),
    .in_valid    (square_valid),
    .multiplicand(magnitude_i),
    .multiplier  (magnitude_i),
    .out_valid   (energy_valid),
    .product     (square_i)
  );

  multiply_pipe #(
    .MULTIPLICAND_W(MAGNITUDE_W),
    .MULTIPLIER_W  (MAGNITUDE_W)
  ) u_square_q (
    .clk         (gated_clk),
    .reset       (reset),
    .in_valid    (square_valid),
    .multiplicand(magnitude_q),
    .multiplier  (magnitude_q),
    .out_valid   (),
    .product     (square_q)
  );

  // --------------------------------------------------------------------------
  // Difference energy D
  // --------------------------------------------------------------------------
  logic [LANES-1:0][DIFF_W-1:0] difference_energy;

  logic [LANES-1:0]      energy_select;
  logic                  energy_last;
  logic [DIFF_W-1:0]     energy_ahead;
  logic [DIFF_W-1:0]     energy_now;
  logic [COHERENT_W-1:0] energy_coherent_i;
  logic [COHERENT_W-1:0] energy_coherent_q;
  logic [DIFF_W-1:0]     energy_next;

  assign energy_select = square_tag[3][LANES+1:2];
  assign energy_last   = square_tag[3][0];

  // D is read one stage early, as the coherent sums are.
  always_comb begin
    energy_ahead = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      energy_ahead = energy_ahead | (difference_energy[lane] & {DIFF_W{square_tag[2][lane+2]}});
    end
  end

  // The first difference of a finger starts D afresh.
  always_ff @(posedge gated_clk) begin
    if (square_tag_valid[2]) begin
      energy_now <= energy_ahead & {DIFF_W{!square_tag[2][1]}};
    end
  end

  always_comb begin
    energy_coherent_i = '0;
    energy_coherent_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      energy_coherent_i = energy_coherent_i | (coherent_i[lane] & {COHERENT_W{energy_select[lane]}});
      energy_coherent_q = energy_coherent_q | (coherent_q[lane] & {COHERENT_W{energy_select[lane]}});
    end
  end

  assign energy_next = energy_now + DIFF_W'(square_i) + DIFF_W'(square_q);

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (energy_valid & energy_select[lane]) begin
        difference_energy[lane] <= energy_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Finger end: operands of E and B
  // --------------------------------------------------------------------------
  function automatic logic [COHERENT_W-1:0] coherent_magnitude(input logic [COHERENT_W-1:0] value);
    return value[COHERENT_W-1] ? -value : value;
  endfunction

  logic                   finish_valid;
  logic [DIFF_W-1:0]      finish_energy;
  logic [COHERENT_W-1:0]  finish_coherent_i;
  logic [COHERENT_W-1:0]  finish_coherent_q;
  logic [3:0][LANES-1:0]  finish_lane;
  logic [2:0]             finish_lane_valid;

  // The coherent sums are read four cycles after the last symbol wrote them.
  // The lane's next finger sends its first symbol much later.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= energy_valid & energy_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (energy_valid & energy_last) begin
      finish_energy     <= energy_next;
      finish_coherent_i <= coherent_magnitude(energy_coherent_i);
      finish_coherent_q <= coherent_magnitude(energy_coherent_q);
      finish_lane[0]    <= energy_select;
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (finish_lane_valid[stage-1]) begin
        finish_lane[stage] <= finish_lane[stage-1];
      end
    end
  end

  assign finish_lane_valid[0] = finish_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      finish_lane_valid[2:1] <= '0;
    end else begin
      finish_lane_valid[2:1] <= finish_lane_valid[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Coherent energy E and noise bias B
  // --------------------------------------------------------------------------
  logic                         result_valid;
  logic [COHERENT_SQUARE_W-1:0] coherent_square_i;
  logic [COHERENT_SQUARE_W-1:0] coherent_square_q;
  logic [BIAS_PRODUCT_W-1:0]    bias_product;

  multiply_pipe #(
    .MULTIPLICAND_W(COHERENT_W),
    .MULTIPLIER_W  (COHERENT_W)
  ) u_coherent_square_i (
    .clk         (gated_clk),
    .reset       (reset),
    .in_valid    (finish_valid),
    .multiplicand(finish_coherent_i),
    .multiplier  (finish_coherent_i),
    .out_valid   (),
    .product     (coherent_square_i)
  );

  multiply_pipe #(
    .MULTIPLICAND_W(COHERENT_W),
    .MULTIPLIER_W  (COHERENT_W)
  ) u_coherent_square_q (
    .clk         (gated_clk),
    .reset       (reset),
    .in_valid    (finish_valid),
    .multiplicand(finish_coherent_q),
    .multiplier  (finish_coherent_q),
    .out_valid   (),
    .product     (coherent_square_q)
  );

  multiply_pipe #(
    .MULTIPLICAND_W(DIFF_W),
    .MULTIPLIER_W  (16)
  ) u_bias (
    .clk         (gated_clk),
    .reset       (reset),
    .in_valid    (finish_valid),
    .multiplicand(finish_energy),
    .multiplier  (BIAS_FACTOR),
    .out_valid   (result_valid),
    .product     (bias_product)
  );

  // --------------------------------------------------------------------------
  // RSCP = max(E - B, 0), one result per lane
  // --------------------------------------------------------------------------
  logic [LANES-1:0][ENERGY_W-1:0] result_rscp;
  logic [LANES-1:0]               result_finished;

  logic [ENERGY_W+1:0] rscp_difference;
  logic [ENERGY_W-1:0] rscp_clamped;

  assign rscp_difference = (ENERGY_W+2)'(coherent_square_i)
                         + (ENERGY_W+2)'(coherent_square_q)
                         - (ENERGY_W+2)'(bias_product[BIAS_PRODUCT_W-1:16]);
  assign rscp_clamped    = rscp_difference[ENERGY_W-1:0] & {ENERGY_W{!rscp_difference[ENERGY_W+1]}};

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid & finish_lane[3][lane]) begin
        result_rscp[lane] <= rscp_clamped;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot information of the running and the previous sweep
  // --------------------------------------------------------------------------
  logic                  current_antenna;
  logic [LANES-1:0][7:0] current_finger;
  logic [LANES-1:0]      current_present;
  logic [LANES-1:0]      current_active;
  logic [LANES-1:0][4:0] current_cell;
  logic                  previous_antenna;
  logic [LANES-1:0][7:0] previous_finger;
  logic [LANES-1:0]      previous_present;
  logic [LANES-1:0]      previous_active;
  logic [LANES-1:0][4:0] previous_cell;

  // A sweep's records are written after the next sweep has loaded its slots,
  // so the writer reads the previous copy. No sweep follows the last one, so
  // its own slots are moved into that copy at its writer start.
  always_ff @(posedge gated_clk) begin
    if (slot_load) begin
      current_antenna <= slot_antenna;
      current_finger  <= slot_finger;
      current_present <= slot_present;
      current_active  <= slot_active;
      current_cell    <= slot_cell;
    end
    if (slot_load | (writer_start & writer_last)) begin
      previous_antenna <= current_antenna;
      previous_finger  <= current_finger;
      previous_present <= current_present;
      previous_active  <= current_active;
      previous_cell    <= current_cell;
    end
  end

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------
  logic                writer_busy;
  logic                writer_final;
  logic                writer_done;
  logic                writer_modify;
  logic [LANES-1:0]    writer_select;

  logic                writer_present;
  logic                writer_active;
  logic [7:0]          writer_finger;
  logic [4:0]          writer_cell_now;
  logic [4:0]          writer_cell;
  logic [ENERGY_W-1:0] writer_result;
  logic [RSCP_W-1:0]   writer_rscp;
  logic                writer_record_cycle;
  logic                writer_lane_last;
  logic [63:0]         writer_record;

  always_comb begin
    writer_present  = 1'b0;
    writer_active   = 1'b0;
    writer_finger   = '0;
    writer_cell_now = '0;
    writer_result   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      writer_present  = writer_present  | (previous_present[lane] & writer_select[lane]);
      writer_active   = writer_active   | (previous_active[lane] & writer_select[lane]);
      writer_finger   = writer_finger   | (previous_finger[lane] & {8{writer_select[lane]}});
      writer_cell_now = writer_cell_now | (previous_cell[lane] & {5{writer_select[lane]}});
      writer_result   = writer_result   | (result_rscp[lane] & {ENERGY_W{writer_select[lane]}});
    end
  end

  assign writer_cell         = writer_cell_now & {5{writer_active}};
  assign writer_rscp         = RSCP_W'(writer_result) & {RSCP_W{writer_active}};
  // Each lane takes two cycles: the entry is read, then written back with
  // the other antenna's record unchanged, so a window read always finds a
  // whole record of this job or the previous one.
  assign writer_record_cycle = writer_busy & writer_modify;
  assign writer_lane_last    = writer_select[LANES-1];

  always_comb begin
    writer_record                          = '0;
    writer_record[PATH_RSCP_LSB +: RSCP_W] = writer_rscp;
    writer_record[PATH_FINGER_LSB +: 8]    = writer_finger;
    writer_record[PATH_ANTENNA_BIT]        = previous_antenna;
    writer_record[PATH_VALID_BIT]          = writer_active;
    writer_record[PATH_CELL_LSB +: 5]      = writer_cell;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      writer_busy   <= 1'b0;
      writer_final  <= 1'b0;
      writer_modify <= 1'b0;
      writer_select <= '0;
      writer_done   <= 1'b0;
      paths_done    <= 1'b0;
      path_valid    <= 1'b0;
    end else begin
      // paths_done comes one cycle after the last path_valid, so that the
      // cell filter has added that path before it starts its update.
      writer_done <= writer_record_cycle & writer_lane_last & writer_final;
      paths_done  <= writer_done;
      path_valid  <= writer_record_cycle & writer_active;
      if (writer_start) begin
        writer_busy   <= 1'b1;
        writer_final  <= writer_last;
        writer_modify <= 1'b0;
        writer_select <= LANES'(1);
      end else if (writer_busy) begin
        writer_modify <= !writer_modify;
        if (writer_record_cycle) begin
          writer_select <= {writer_select[LANES-2:0], 1'b0};
          writer_busy   <= !writer_lane_last;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (writer_record_cycle) begin
      path_cell <= writer_cell;
      path_rscp <= writer_rscp;
    end
  end

  // --------------------------------------------------------------------------
  // Results memory
  // --------------------------------------------------------------------------
  logic         writer_access;
  logic         writer_write;
  logic         engine_access;
  logic         results_grant_q;
  logic         results_enable;
  logic         results_write;
  logic [7:0]   results_address;
  logic [127:0] results_wdata;

  assign writer_access  = writer_busy & writer_present;
  assign writer_write   = writer_access & writer_record_cycle;
  assign engine_access  = writer_access | egress_read;
  assign results_grant  = results_request & !engine_access & !results_grant_q;
  assign results_enable = engine_access | results_grant;
  assign results_write  = writer_write;

  always_comb begin
    if (writer_access) begin
      results_address = writer_finger;
    end else if (egress_read) begin
      results_address = egress_index;
    end else begin
      results_address = results_index;
    end
    if (previous_antenna) begin
      results_wdata = {writer_record, results_rdata[63:0]};
    end else begin
      results_wdata = {results_rdata[127:64], writer_record};
    end
  end

  // A request is dropped one cycle after its grant, so no grant follows a
  // grant directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      results_grant_q <= 1'b0;
    end else begin
      results_grant_q <= results_grant;
    end
  end

  sram_256x128 u_results (
    .clk       (clk),
    .enable    (results_enable),
    .write     (results_write),
    .address   (results_address),
    .write_data(results_wdata),
    .read_data (results_rdata)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_finished <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid && finish_lane[3][lane]) begin
          result_finished[lane] <= 1'b1;
        end else if (writer_record_cycle && writer_select[lane]) begin
          result_finished[lane] <= 1'b0;
        end
      end
    end
  end

  finger_finished: assert property (@(posedge clk) disable iff (reset)
    writer_record_cycle & writer_active |-> |(result_finished & writer_select));

  state_read_early: assert property (@(posedge clk) disable iff (reset)
    !(taken_valid & rounded_valid & |(taken_grant & rounded_grant))
    && !(square_tag_valid[2] & energy_valid & |(square_tag[2][LANES+1:2] & energy_select)));

  symbols_in_job: assert property (@(posedge clk) disable iff (reset)
    (|symbol_full) | slot_load | writer_start |-> unit_enable_q);

endmodule
