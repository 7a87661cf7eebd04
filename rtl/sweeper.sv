// ============================================================================
// sweeper.sv
// Job and sweep sequencing, finger slots and row broadcast
// ============================================================================

module sweeper
  import cpich_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       armed,
  output logic                       start_allowed,
  input  logic                       capture_done,
  input  logic                       capture_bank,
  output logic                       job_start,
  output logic                       job_busy,
  input  logic                       job_end,
  output logic                       table_free,
  input  logic [FINGERS-1:0]         finger_enable,

  input  logic                       table_request,
  input  logic                       table_write,
  input  logic [7:0]                 table_index,
  input  logic [63:0]                table_wdata,
  output logic                       table_grant,
  output logic [63:0]                table_rdata,

  output logic                       read_enable,
  output logic                       read_bank,
  output logic [2:0]                 read_macro_base,
  output logic [7:0]                 read_addr,
  input  logic [BANK_MACROS*128-1:0] read_data,

  output logic [511:0]               row_prev,
  output logic [511:0]               row_cur,
  output logic [7:0]                 row_index,

  output logic [LANES-1:0]           lane_load,
  output logic [LANES-1:0][63:0]     lane_entry,
  output logic [LANES-1:0]           lane_active,
  output logic [LANES-1:0]           lane_clock_enable,
  input  logic [LANES-1:0]           lane_busy,

  output logic                       slot_load,
  output logic                       slot_antenna,
  output logic [LANES-1:0][7:0]      slot_finger,
  output logic [LANES-1:0]           slot_present,
  output logic [LANES-1:0]           slot_active,
  output logic [LANES-1:0][4:0]      slot_cell,
  output logic                       writer_start,
  output logic                       writer_last
);

  localparam int CHUNK_W = 16;
  localparam int CHUNKS  = FINGERS / CHUNK_W;

  localparam logic [7:0] LAST_ROW       = 8'(ROWS - 1);
  localparam logic [7:0] WRITER_ROW     = 8'd65;
  localparam logic [7:0] LAST_SWEEP     = 8'(SWEEPS - 1);
  localparam logic [7:0] END_SWEEP      = 8'(SWEEPS);
  localparam logic [7:0] ANTENNA1_SWEEP = 8'(SWEEPS_PER_ANTENNA);
  localparam logic [3:0] LAST_LANE      = 4'(LANES - 1);

  // Row 0 of antenna 1 is buffer word 704, in base macro 2 at address 117.
  localparam logic [2:0] ANTENNA1_BASE    = 3'((4 * ROWS) % BANK_MACROS);
  localparam logic [7:0] ANTENNA1_ADDRESS = 8'((4 * ROWS) / BANK_MACROS);

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------
  logic start_allowed_q;
  logic job_busy_q;
  logic bank_q;

  assign job_start = capture_done & start_allowed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_allowed_q <= 1'b0;
    end else begin
      start_allowed_q <= armed & !job_start & !job_busy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_busy_q <= 1'b0;
    end else if (job_start) begin
      job_busy_q <= 1'b1;
    end else if (job_end) begin
      job_busy_q <= 1'b0;
    end
  end

  assign start_allowed = start_allowed_q;
  assign job_busy      = job_busy_q;

  // --------------------------------------------------------------------------
  // Job copy of the enables
  // --------------------------------------------------------------------------
  // Summary bit c is set where chunk c holds an enabled finger, and bit
  // CHUNKS + c where it holds a disabled one.
  logic [FINGERS-1:0]  enable_copy_q;
  logic [2*CHUNKS-1:0] summary_q;
  logic [2*CHUNKS-1:0] enable_summary;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_summary
    assign enable_summary[chunk]          = |finger_enable[CHUNK_W * chunk +: CHUNK_W];
    assign enable_summary[CHUNKS + chunk] = !(&finger_enable[CHUNK_W * chunk +: CHUNK_W]);
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      enable_copy_q <= finger_enable;
      summary_q     <= enable_summary;
      bank_q        <= capture_bank;
    end
  end

  assign read_bank = bank_q;

  // --------------------------------------------------------------------------
  // Sweep timer
  // --------------------------------------------------------------------------
  logic       running_q;
  logic       start_pending_q;
  logic [7:0] row_q;
  logic [7:0] sweep_q;
  logic       in_sweep;
  logic       load_next;
  logic       load_now_q;
  logic       restart;
  logic       fill_begin;
  logic       fill_active_q;
  logic       fill_restart_q;
  logic [3:0] fill_lane_q;
  logic       step;
  logic       timer_start;
  logic       writer_start_q;
  logic       writer_last_q;

  assign in_sweep    = running_q & (sweep_q != END_SWEEP);
  assign load_next   = in_sweep & (row_q == 8'd0);
  assign fill_begin  = job_start | (in_sweep & (row_q == 8'd2) & (sweep_q != LAST_SWEEP));
  assign restart     = job_start | (sweep_q == ANTENNA1_SWEEP - 8'd1);
  assign timer_start = start_pending_q & step & (fill_lane_q == LAST_LANE);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending_q <= 1'b0;
    end else if (job_start) begin
      start_pending_q <= 1'b1;
    end else if (timer_start) begin
      start_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
    end else if (timer_start) begin
      running_q <= 1'b1;
    end else if (sweep_q == END_SWEEP && row_q == WRITER_ROW) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || timer_start) begin
      row_q   <= '0;
      sweep_q <= '0;
    end else if (running_q) begin
      if (row_q == LAST_ROW) begin
        row_q   <= '0;
        sweep_q <= sweep_q + 8'd1;
      end else begin
        row_q <= row_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_now_q     <= 1'b0;
      writer_start_q <= 1'b0;
      writer_last_q  <= 1'b0;
    end else begin
      load_now_q     <= load_next;
      writer_start_q <= running_q & (row_q == WRITER_ROW - 8'd1) & (sweep_q != 8'd0);
      writer_last_q  <= running_q & (row_q == WRITER_ROW - 8'd1) & (sweep_q == END_SWEEP);
    end
  end

  assign writer_start = writer_start_q;
  assign writer_last  = writer_last_q;

  // --------------------------------------------------------------------------
  // Slot generation
  // --------------------------------------------------------------------------
  // The current chunk holds the fingers of one table chunk that are still to
  // be placed, enabled ones in the first pass over the chunks and disabled
  // ones in the second. The next chunk is loaded in the cycle that takes the
  // last finger of the current one, so one slot is made every cycle after a
  // single load cycle at each restart.
  logic                fill_pass_q;
  logic [2*CHUNKS-1:0] pending_q;
  logic [CHUNK_W-1:0]  chunk_q;
  logic [4:0]          chunk_index_q;

  logic [CHUNK_W-1:0]  chunk_lowest;
  logic [CHUNK_W-1:0]  chunk_rest;
  logic [3:0]          chunk_bit;
  logic [2*CHUNKS-1:0] pending_lowest;
  logic [4:0]          pending_index;
  logic [CHUNK_W-1:0]  pending_chunk;
  logic                advance;
  logic                slot_present_now;
  logic                slot_active_now;
  logic [7:0]          slot_finger_now;
  logic                sweeper_read;

  assign chunk_lowest = chunk_q & (~chunk_q + 1'b1);
  assign chunk_rest   = chunk_q & ~chunk_lowest;
  assign chunk_bit    = encode16(chunk_lowest);

  assign pending_lowest = pending_q & (~pending_q + 1'b1);
  assign pending_index  = encode32(pending_lowest);

  always_comb begin
    pending_chunk = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      pending_chunk = pending_chunk
                    | ({CHUNK_W{pending_lowest[chunk]}} & enable_copy_q[CHUNK_W * chunk +: CHUNK_W])
                    | ({CHUNK_W{pending_lowest[CHUNKS + chunk]}} & ~enable_copy_q[CHUNK_W * chunk +: CHUNK_W]);
    end
  end

  assign step             = fill_active_q & !fill_restart_q;
  assign advance          = fill_restart_q | (chunk_rest == '0);
  assign slot_present_now = chunk_q != '0;
  assign slot_active_now  = slot_present_now & !chunk_index_q[4];
  assign slot_finger_now  = {chunk_index_q[3:0], chunk_bit};
  assign sweeper_read     = step & slot_active_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active_q <= 1'b0;
    end else if (fill_begin) begin
      fill_active_q <= 1'b1;
    end else if (step && fill_lane_q == LAST_LANE) begin
      fill_active_q <= 1'b0;
    end
  end

  // Each antenna starts again from the first enabled finger.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_restart_q <= 1'b0;
    end else if (fill_begin) begin
      fill_restart_q <= restart;
    end else if (fill_active_q) begin
      fill_restart_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_begin) begin
      fill_lane_q <= '0;
      fill_pass_q <= !job_start & (sweep_q >= ANTENNA1_SWEEP - 8'd1);
    end else if (step) begin
      fill_lane_q <= fill_lane_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_begin && restart) begin
      pending_q <= job_start ? enable_summary : summary_q;
    end else if (fill_active_q && advance) begin
      pending_q <= pending_q & ~pending_lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_active_q && advance) begin
      chunk_q       <= pending_chunk;
      chunk_index_q <= pending_index;
    end else if (step) begin
      chunk_q <= chunk_rest;
    end
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  logic [LANES-1:0][7:0]  finger_q;
  logic [LANES-1:0]       present_q;
  logic [LANES-1:0]       active_q;
  logic [LANES-1:0][63:0] entry_q;
  logic                   capture_valid_q;
  logic [3:0]             capture_lane_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        present_q[lane] <= 1'b0;
        active_q[lane]  <= 1'b0;
      end else if (step && fill_lane_q == 4'(lane)) begin
        present_q[lane] <= slot_present_now;
        active_q[lane]  <= slot_active_now;
      end
    end

    always_ff @(posedge clk) begin
      if (step && fill_lane_q == 4'(lane)) begin
        finger_q[lane] <= slot_finger_now;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid_q && capture_lane_q == 4'(lane)) begin
        entry_q[lane] <= table_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= sweeper_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeper_read) begin
      capture_lane_q <= fill_lane_q;
    end
  end

  // --------------------------------------------------------------------------
  // Finger table
  // --------------------------------------------------------------------------
  logic table_free_q;

  assign table_grant = table_request & !sweeper_read;

  sram_256x64 u_finger_table (
    .clk       (clk),
    .enable    (sweeper_read | table_request),
    .write     (table_grant & table_write),
    .address   (sweeper_read ? slot_finger_now : table_index),
    .write_data(table_wdata),
    .read_data (table_rdata)
  );

  // The last read of the job is the antenna 1 read after which no enabled
  // finger is left.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_free_q <= 1'b0;
    end else begin
      table_free_q <= (job_start & !(|enable_summary[CHUNKS-1:0]))
                    | (sweeper_read & fill_pass_q & (chunk_rest == '0)
                       & (pending_q[CHUNKS-1:0] == '0));
    end
  end

  assign table_free = table_free_q;

  // --------------------------------------------------------------------------
  // Lanes and estimator slots
  // --------------------------------------------------------------------------
  logic slot_antenna_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_antenna_q <= 1'b0;
    end else if (load_next) begin
      slot_antenna_q <= sweep_q >= ANTENNA1_SWEEP;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_clock_enable[lane] <= 1'b0;
      end else begin
        lane_clock_enable[lane] <= lane_busy[lane] | ((load_now_q | load_next) & active_q[lane]);
      end
    end

    assign lane_load[lane]    = load_now_q;
    assign lane_entry[lane]   = entry_q[lane];
    assign lane_active[lane]  = active_q[lane];
    assign slot_finger[lane]  = finger_q[lane];
    assign slot_present[lane] = present_q[lane];
    assign slot_active[lane]  = active_q[lane];
    assign slot_cell[lane]    = entry_q[lane][ENTRY_CELL_LSB +: 5];
  end

  assign slot_load    = load_now_q;
  assign slot_antenna = slot_antenna_q;

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------
  // A sweep reads rows only if one of its slots is active. The slot registers
  // describe the next sweep until its lane load. When the timer starts, the
  // last lane's slot is still being written and its register holds the
  // previous job's.
  logic       read_enable_q;
  logic       datapath_enable_q;
  logic [2:0] base_q;
  logic [7:0] address_q;
  logic [3:0][3:0][2:1] rotate_q;
  logic [7:0] row_number_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
    end else if (timer_start) begin
      read_enable_q <= (|active_q[LANES-2:0]) | sweeper_read;
    end else if (running_q && row_q == LAST_ROW && sweep_q != LAST_SWEEP) begin
      read_enable_q <= |active_q;
    end else if (row_q == LAST_ROW) begin
      read_enable_q <= 1'b0;
    end
  end

  assign read_enable     = read_enable_q;
  assign read_macro_base = base_q;
  assign read_addr       = address_q;

  // Base macro (4 R) mod 6 runs 0, 4, 2, and the address (4 R) div 6 steps
  // after bases 4 and 2.
  always_ff @(posedge clk) begin
    if (timer_start) begin
      base_q    <= '0;
      address_q <= '0;
    end else if (running_q) begin
      if (row_q == LAST_ROW) begin
        if (sweep_q >= ANTENNA1_SWEEP - 8'd1) begin
          base_q    <= ANTENNA1_BASE;
          address_q <= ANTENNA1_ADDRESS;
        end else begin
          base_q    <= '0;
          address_q <= '0;
        end
      end else if (base_q == 3'd4) begin
        base_q    <= 3'd2;
        address_q <= address_q + 8'd1;
      end else if (base_q == 3'd2) begin
        base_q    <= 3'd0;
        address_q <= address_q + 8'd1;
      end else begin
        base_q <= 3'd4;
      end
    end
  end

  // One copy of the rotation select for each 32-bit slice of each quarter,
  // because a single register driving all 512 multiplexers misses the clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_q <= '0;
    end else if (read_enable_q) begin
      rotate_q <= {16{base_q[2:1]}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable_q) begin
      row_number_q <= row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_enable_q <= 1'b0;
    end else begin
      datapath_enable_q <= read_enable_q;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation and broadcast registers
  // --------------------------------------------------------------------------
  logic         datapath_clk;
  logic [511:0] rotated;

  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable_q | reset),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // Quarter q of the row comes from macro (base + q) mod 6.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_rotate
    localparam int FROM4 = (quarter + 4) % BANK_MACROS;
    localparam int FROM2 = (quarter + 2) % BANK_MACROS;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      localparam int LOW = 128 * quarter + 32 * slice;

      assign rotated[LOW +: 32] = rotate_q[quarter][slice][2] ? read_data[128 * FROM4 + 32 * slice +: 32]
                                : rotate_q[quarter][slice][1] ? read_data[128 * FROM2 + 32 * slice +: 32]
                                : read_data[LOW +: 32];
    end
  end

  always_ff @(posedge datapath_clk) begin
    row_cur   <= rotated;
    row_prev  <= row_cur;
    row_index <= row_number_q;
  end

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int bit_number = 0; bit_number < 16; bit_number++) begin
      index = index | ({4{onehot[bit_number]}} & 4'(bit_number));
    end
    return index;
  endfunction

  function automatic logic [4:0] encode32(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      index = index | ({5{onehot[bit_number]}} & 5'(bit_number));
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (reset)
    capture_done |-> start_allowed_q);

  // ARM is cleared only by the job start.
  assert property (@(posedge clk) disable iff (reset)
    (start_allowed_q && !job_start) |-> armed);

  assert property (@(posedge clk) disable iff (reset)
    load_now_q |-> !fill_active_q);

  assert property (@(posedge clk) disable iff (reset)
    job_end |-> (job_busy_q && !running_q));

endmodule
