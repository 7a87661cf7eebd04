// ============================================================================
// lane.sv
// Despread lane with its own scrambling-code generator
// ============================================================================

module lane
  import cpich_pkg::*, cpich_code_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                clock_enable,

  input  logic [511:0]        row_prev,
  input  logic [511:0]        row_cur,
  input  logic [7:0]          row_index,

  input  logic                load,
  input  logic [63:0]         entry,
  input  logic                active,
  output logic                busy,

  output logic                symbol_full,
  output logic [SYMBOL_W-1:0] symbol_i,
  output logic [SYMBOL_W-1:0] symbol_q,
  output logic [3:0]          symbol_index,
  input  logic                symbol_ack
);

  localparam int ROW_CHIPS     = 16;
  localparam int FINGER_ROWS   = SYMBOLS * ROW_CHIPS;
  localparam int TERM_W        = 9;
  localparam int ROW_SUM_W     = 13;
  localparam int STATE_W       = 18;
  localparam int ELEMENTS      = STATE_W + ROW_CHIPS;

  // --------------------------------------------------------------------------
  // Unit gate
  // --------------------------------------------------------------------------
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Finger
  // --------------------------------------------------------------------------
  logic       load_finger;
  logic       running_q;
  logic       phase_q;
  logic [3:0] chip_shift_q;
  logic [3:0] row_skip_q;
  logic [7:0] restart_row_q;
  logic       restart_enable_q;

  logic [3:0] entry_restart;

  assign load_finger   = load && active;
  assign entry_restart = entry[ENTRY_RESTART_LSB +: 4];

  // The code moves back after the last shifted row of symbol RESTART - 1.
  always_ff @(posedge gated_clk) begin
    if (load_finger) begin
      phase_q          <= entry[ENTRY_PHASE_BIT];
      chip_shift_q     <= entry[ENTRY_OFFSET_LSB +: 4];
      row_skip_q       <= entry[ENTRY_OFFSET_LSB + 4 +: 4];
      restart_row_q    <= {entry_restart - 4'd1, 4'd15};
      restart_enable_q <= (entry_restart != 4'd0) && (entry_restart < 4'(SYMBOLS));
    end
  end

  // Shifted row m of the finger is broadcast row m + 1 + (offset div 16).
  // Rows come in consecutive cycles, so m of the next cycle is row_index
  // less the skip, and the row's tags are registered a cycle ahead.
  logic [7:0] next_finger_row;
  logic [7:0] finger_row_q;
  logic       row_valid_q;
  logic       restart_q;
  logic       row_final;

  assign next_finger_row = row_index - 8'(row_skip_q);
  assign row_final       = row_valid_q && (finger_row_q == 8'(FINGER_ROWS - 1));

  always_ff @(posedge gated_clk) begin
    if (running_q) begin
      finger_row_q <= next_finger_row;
    end
  end

  // Row 0 of a sweep never contributes, so the valid flag is cleared at load.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running_q   <= 1'b0;
      row_valid_q <= 1'b0;
      restart_q   <= 1'b0;
    end else if (load) begin
      running_q   <= active;
      row_valid_q <= 1'b0;
      restart_q   <= 1'b0;
    end else begin
      if (row_final) begin
        running_q <= 1'b0;
      end
      row_valid_q <= running_q && (next_finger_row < 8'(FINGER_ROWS));
      restart_q   <= running_q && restart_enable_q && (next_finger_row == restart_row_q);
    end
  end

  // --------------------------------------------------------------------------
  // Scrambling code
  // --------------------------------------------------------------------------
  // Elements 0 to 33 of each m-sequence, from the state of a row's first chip
  function automatic logic [ELEMENTS-1:0] x_elements(input logic [STATE_W-1:0] state);
    logic [ELEMENTS-1:0] element;
    element[STATE_W-1:0] = state;
    for (int n = STATE_W; n < ELEMENTS; n++) begin
      element[n] = element[n-18] ^ element[n-11];
    end
    return element;
  endfunction

  function automatic logic [ELEMENTS-1:0] y_elements(input logic [STATE_W-1:0] state);
    logic [ELEMENTS-1:0] element;
    element[STATE_W-1:0] = state;
    for (int n = STATE_W; n < ELEMENTS; n++) begin
      element[n] = element[n-18] ^ element[n-13] ^ element[n-11] ^ element[n-8];
    end
    return element;
  endfunction

  // Code chips z_Q (upper half) and z_I of one row
  function automatic logic [2*ROW_CHIPS-1:0] code_row(input logic [ELEMENTS-1:0] x,
                                                      input logic [ELEMENTS-1:0] y);
    logic [ROW_CHIPS-1:0] z_i;
    logic [ROW_CHIPS-1:0] z_q;
    for (int k = 0; k < ROW_CHIPS; k++) begin
      z_i[k] = x[k] ^ y[k];
      z_q[k] = x[k+4] ^ x[k+6] ^ x[k+15]
             ^ y[k+5] ^ y[k+6] ^ y[k+8] ^ y[k+9] ^ y[k+10]
             ^ y[k+11] ^ y[k+12] ^ y[k+13] ^ y[k+14] ^ y[k+15];
    end
    return {z_q, z_i};
  endfunction

  // The state registers hold the first chip of the broadcast row.
  logic [STATE_W-1:0]     x_state_q;
  logic [STATE_W-1:0]     y_state_q;
  logic [ROW_CHIPS-1:0]   prev_z_i_q;
  logic [ROW_CHIPS-1:0]   prev_z_q_q;
  logic [ROW_CHIPS-1:0]   cur_z_i;
  logic [ROW_CHIPS-1:0]   cur_z_q;

  assign {cur_z_q, cur_z_i} = code_row(x_elements(x_state_q), y_elements(y_state_q));

  // Frame restart, flagged a cycle ahead in restart_q
  logic [STATE_W-1:0]     x_rewound;
  logic [STATE_W-1:0]     y_rewound;
  logic [ELEMENTS-1:0]    x_kept;
  logic [ELEMENTS-1:0]    y_kept;

  always_comb begin
    for (int k = 0; k < STATE_W; k++) begin
      x_rewound[k] = ^(x_state_q & X_REWIND[k]);
      y_rewound[k] = ^(y_state_q & Y_REWIND[k]);
    end
  end

  // At a restart the row just broadcast is kept as the previous row in its
  // moved form, because the next shifted row takes its upper chips from it.
  assign x_kept = x_elements(restart_q ? x_rewound : x_state_q);
  assign y_kept = y_elements(restart_q ? y_rewound : y_state_q);

  always_ff @(posedge gated_clk) begin
    if (load_finger) begin
      x_state_q <= entry[ENTRY_X_LSB +: STATE_W];
      y_state_q <= entry[ENTRY_Y_LSB +: STATE_W];
    end else if (running_q) begin
      x_state_q                <= x_kept[ELEMENTS-1:ROW_CHIPS];
      y_state_q                <= y_kept[ELEMENTS-1:ROW_CHIPS];
      {prev_z_q_q, prev_z_i_q} <= code_row(x_kept, y_kept);
    end
  end

  // --------------------------------------------------------------------------
  // Phase select and offset shifter
  // --------------------------------------------------------------------------
  // A chip word is {z_Q, z_I, Q, I}. Words 0 to 15 come from the previous
  // row and 16 to 31 from the current one.
  localparam int WORD_W = 18;

  logic                select_phase0;
  logic                select_phase1;
  logic [WORD_W-1:0]   chip_word [2*ROW_CHIPS];
  logic [WORD_W-1:0]   shift8    [ROW_CHIPS+7];
  logic [WORD_W-1:0]   shift4    [ROW_CHIPS+3];
  logic [WORD_W-1:0]   shift2    [ROW_CHIPS+1];
  logic [WORD_W-1:0]   shifted   [ROW_CHIPS];

  // Both selects are low while no finger runs, so the shifter stays still.
  assign select_phase0 = running_q && !phase_q;
  assign select_phase1 = running_q && phase_q;

  always_comb begin
    for (int k = 0; k < ROW_CHIPS; k++) begin
      chip_word[k][15:0]            = (row_prev[32*k +: 16] & {16{select_phase0}})
                                    | (row_prev[32*k+16 +: 16] & {16{select_phase1}});
      chip_word[k][17:16]           = {prev_z_q_q[k], prev_z_i_q[k]};
      chip_word[ROW_CHIPS+k][15:0]  = (row_cur[32*k +: 16] & {16{select_phase0}})
                                    | (row_cur[32*k+16 +: 16] & {16{select_phase1}});
      chip_word[ROW_CHIPS+k][17:16] = {cur_z_q[k], cur_z_i[k]};
    end
  end

  always_comb begin
    for (int k = 0; k < ROW_CHIPS + 7; k++) begin
      shift8[k] = chip_shift_q[3] ? chip_word[k+8] : chip_word[k];
    end
    for (int k = 0; k < ROW_CHIPS + 3; k++) begin
      shift4[k] = chip_shift_q[2] ? shift8[k+4] : shift8[k];
    end
    for (int k = 0; k < ROW_CHIPS + 1; k++) begin
      shift2[k] = chip_shift_q[1] ? shift4[k+2] : shift4[k];
    end
    for (int k = 0; k < ROW_CHIPS; k++) begin
      shifted[k] = chip_shift_q[0] ? shift2[k+1] : shift2[k];
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline tags
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [3:0] symbol;
  } row_tag_t;

  row_tag_t input_tag_q;
  row_tag_t despread_tag_q;
  row_tag_t tree_tag_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_tag_q    <= '0;
      despread_tag_q <= '0;
      tree_tag_q     <= '0;
    end else begin
      input_tag_q.valid  <= row_valid_q;
      input_tag_q.first  <= finger_row_q[3:0] == 4'd0;
      input_tag_q.last   <= finger_row_q[3:0] == 4'd15;
      input_tag_q.symbol <= finger_row_q[7:4];
      despread_tag_q     <= input_tag_q;
      tree_tag_q         <= despread_tag_q;
    end
  end

  // --------------------------------------------------------------------------
  // Saturation and lane input register
  // --------------------------------------------------------------------------
  // -128 reads as -127, so that every despread term fits 9 bits.
  function automatic logic [7:0] saturated(input logic [7:0] sample);
    return {sample[7:1], sample[0] | (sample == 8'h80)};
  endfunction

  logic [WORD_W-1:0] input_word [ROW_CHIPS];
  logic [WORD_W-1:0] chip_q     [ROW_CHIPS];

  always_comb begin
    for (int k = 0; k < ROW_CHIPS; k++) begin
      input_word[k] = {shifted[k][17:16],
                       saturated(shifted[k][15:8]),
                       saturated(shifted[k][7:0])};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_valid_q) begin
      chip_q <= input_word;
    end
  end

  // --------------------------------------------------------------------------
  // Despread and first two tree levels
  // --------------------------------------------------------------------------
  // Index 0 of each component array is I, index 1 is Q. A negated sample is
  // taken as its ones' complement, and the ones that this leaves out are
  // counted apart and added with the last tree level, which keeps
  // incrementers out of this stage.
  localparam int QUAD_W = TERM_W + 2;
  localparam int ONES_W = 6;

  logic signed [QUAD_W-1:0] quad [2][ROW_CHIPS/4];
  logic [ONES_W-1:0]        ones [2];

  always_comb begin
    for (int j = 0; j < ROW_CHIPS / 4; j++) begin
      quad[0][j] = '0;
      quad[1][j] = '0;
    end
    ones[0] = '0;
    ones[1] = '0;
    for (int k = 0; k < ROW_CHIPS; k++) begin
      logic [7:0] sample_i;
      logic [7:0] sample_q;
      logic       negate_i;
      logic       negate_q;
      sample_i     = chip_q[k][7:0];
      sample_q     = chip_q[k][15:8];
      negate_i     = chip_q[k][16];
      negate_q     = chip_q[k][17];
      quad[0][k/4] = quad[0][k/4]
                   + QUAD_W'(signed'(sample_i ^ {8{negate_i}}))
                   + QUAD_W'(signed'(sample_q ^ {8{negate_q}}));
      quad[1][k/4] = quad[1][k/4]
                   + QUAD_W'(signed'(sample_q ^ {8{negate_i}}))
                   + QUAD_W'(signed'(sample_i ^ {8{!negate_q}}));
      ones[0]      = ones[0] + ONES_W'(negate_i) + ONES_W'(negate_q);
      ones[1]      = ones[1] + ONES_W'(negate_i) + ONES_W'(!negate_q);
    end
  end

  logic signed [QUAD_W-1:0] quad_q [2][ROW_CHIPS/4];
  logic [ONES_W-1:0]        ones_q [2];

  always_ff @(posedge gated_clk) begin
    if (input_tag_q.valid) begin
      quad_q <= quad;
      ones_q <= ones;
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree, last two levels
  // --------------------------------------------------------------------------
  logic signed [ROW_SUM_W-1:0] row_sum [2];
  logic signed [ROW_SUM_W-1:0] row_sum_q [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      row_sum[c] = ROW_SUM_W'(quad_q[c][0]) + ROW_SUM_W'(quad_q[c][1])
                 + ROW_SUM_W'(quad_q[c][2]) + ROW_SUM_W'(quad_q[c][3])
                 + ROW_SUM_W'(ones_q[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (despread_tag_q.valid) begin
      row_sum_q <= row_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol accumulator and hand-off
  // --------------------------------------------------------------------------
  logic signed [SYMBOL_W-1:0] symbol_sum [2];
  logic signed [SYMBOL_W-1:0] accumulator_q [2];
  logic                       symbol_done;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      symbol_sum[c] = (tree_tag_q.first ? SYMBOL_W'(0) : accumulator_q[c])
                    + SYMBOL_W'(row_sum_q[c]);
    end
  end

  assign symbol_done = tree_tag_q.valid && tree_tag_q.last;

  always_ff @(posedge gated_clk) begin
    if (tree_tag_q.valid) begin
      accumulator_q <= symbol_sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (symbol_done) begin
      symbol_i     <= symbol_sum[0];
      symbol_q     <= symbol_sum[1];
      symbol_index <= tree_tag_q.symbol;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset)
      symbol_full <= 1'b0;
    else if (symbol_done)
      symbol_full <= 1'b1;
    else if (symbol_ack)
      symbol_full <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  // Symbols loaded and not yet acknowledged. A finger can be loaded while
  // the last symbol of the one before is still in the pipeline.
  logic [3:0] pending_q;
  logic [3:0] pending_next;

  assign pending_next = pending_q + (load_finger ? 4'(SYMBOLS) : 4'd0) - 4'(symbol_ack);

  always_ff @(posedge gated_clk) begin
    if (reset)
      pending_q <= 4'd0;
    else if (load_finger || symbol_ack)
      pending_q <= pending_next;
  end

  // Busy is taken after this cycle's load and acknowledge, so that an enable
  // registered from it covers the cycle after a load and closes the gate in
  // the cycle after the last acknowledge.
  assign busy = pending_next != 4'd0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  hand_off_kept: assert property (@(posedge gated_clk) disable iff (reset)
    symbol_done |-> (!symbol_full || symbol_ack));

  ack_when_full: assert property (@(posedge gated_clk) disable iff (reset)
    symbol_ack |-> symbol_full);

  clock_while_busy: assert property (@(posedge clk) disable iff (reset)
    (load_finger || pending_q != 4'd0) |-> clock_enable);

endmodule
