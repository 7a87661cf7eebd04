// ============================================================================
// ingress.sv
// Sample stream input, word packing and wideband power
// ============================================================================

module ingress
  import cpich_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [63:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic               s_axis_tlast,

  input  logic               start_allowed,
  output logic               capture_ready,
  output logic               capture_done,
  output logic               capture_error,
  output logic               capture_bank,
  output logic [POWER_W-1:0] io_power0,
  output logic [POWER_W-1:0] io_power1,

  output logic               buffer_write,
  output logic               buffer_bank,
  output logic [2:0]         buffer_macro0,
  output logic [7:0]         buffer_addr0,
  output logic [127:0]       buffer_data0,
  output logic [2:0]         buffer_macro1,
  output logic [7:0]         buffer_addr1,
  output logic [127:0]       buffer_data1
);

  localparam logic [11:0] LAST_BEAT = 12'(CHIPS - 1);

  // Antenna 1 words start at w = 704, which is macro 2 at address 117.
  localparam logic [2:0]  ANTENNA1_MACRO   = 3'(ANTENNA_WORDS % BANK_MACROS);
  localparam logic [7:0]  ANTENNA1_ADDRESS = 8'(ANTENNA_WORDS / BANK_MACROS);
  localparam logic [2:0]  LAST_MACRO       = 3'(BANK_MACROS - 1);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        offered_q;
  logic        valid_q;
  logic [63:0] data_q;
  logic        last_q;

  // tvalid and the ready shown with it are registered apart, so that no logic
  // sits between the pins and the first flops.
  always_ff @(posedge clk) begin
    valid_q <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      data_q <= s_axis_tdata;
      last_q <= s_axis_tlast;
    end
  end

  assign s_axis_tready = ready_q;

  // --------------------------------------------------------------------------
  // Beat counting
  // --------------------------------------------------------------------------
  logic [11:0] beats_q;
  logic        dropping_q;
  logic        beat;
  logic        sample_beat;
  logic        first_beat;
  logic        at_last_beat;
  logic        good_end;
  logic        short_end;
  logic        long_error;
  logic        drop_end;

  assign beat         = valid_q & offered_q;
  assign sample_beat  = beat & !dropping_q;
  assign at_last_beat = beats_q == LAST_BEAT;
  assign first_beat   = sample_beat & (beats_q == 12'd0);
  assign good_end     = sample_beat & at_last_beat & last_q;
  assign short_end    = sample_beat & !at_last_beat & last_q;
  assign long_error   = sample_beat & at_last_beat & !last_q;
  assign drop_end     = beat & dropping_q & last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_q <= '0;
    end else if (sample_beat) begin
      if (last_q || at_last_beat) begin
        beats_q <= '0;
      end else begin
        beats_q <= beats_q + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping_q <= 1'b0;
    end else if (long_error) begin
      dropping_q <= 1'b1;
    end else if (drop_end) begin
      dropping_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_error <= 1'b0;
    end else begin
      capture_error <= short_end | long_error;
    end
  end

  assign capture_ready = at_last_beat;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // beats_q lags the pins by one cycle, so the count taken so far is rebuilt
  // from it and the registered beat. Ready falls one cycle early when beat
  // 2,814 may be on the pins, because its acceptance is not yet known.
  logic taken_2814;
  logic taken_2815;
  logic hold_last;

  assign taken_2815 = (!beat && at_last_beat)
                    || (sample_beat && !last_q && beats_q == LAST_BEAT - 12'd1);
  assign taken_2814 = (!beat && beats_q == LAST_BEAT - 12'd1)
                    || (sample_beat && !last_q && beats_q == LAST_BEAT - 12'd2);
  assign hold_last  = (taken_2815 || (taken_2814 && ready_q)) && !start_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !hold_last;
    end
  end

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------
  logic power_valid_q;
  logic ingress_clk;

  // The pin registers open the gate for the first stage, and the power stage
  // keeps it open for one cycle more.
  clock_gate u_ingress_gate (
    .clk        (clk),
    .enable     (beat | power_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (ingress_clk)
  );

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------
  logic [95:0] hold0_q;
  logic [95:0] hold1_q;

  always_ff @(posedge ingress_clk) begin
    if (sample_beat) begin
      hold0_q <= {data_q[31:0], hold0_q[95:32]};
      hold1_q <= {data_q[63:32], hold1_q[95:32]};
    end
  end

  assign buffer_write = sample_beat & (beats_q[1:0] == 2'd3);
  assign buffer_data0 = {data_q[31:0], hold0_q};
  assign buffer_data1 = {data_q[63:32], hold1_q};

  // --------------------------------------------------------------------------
  // Buffer addresses
  // --------------------------------------------------------------------------
  always_ff @(posedge ingress_clk) begin
    if (first_beat) begin
      buffer_macro0 <= 3'd0;
      buffer_addr0  <= 8'd0;
      buffer_macro1 <= ANTENNA1_MACRO;
      buffer_addr1  <= ANTENNA1_ADDRESS;
    end else if (buffer_write) begin
      if (buffer_macro0 == LAST_MACRO) begin
        buffer_macro0 <= 3'd0;
        buffer_addr0  <= buffer_addr0 + 8'd1;
      end else begin
        buffer_macro0 <= buffer_macro0 + 3'd1;
      end
      if (buffer_macro1 == LAST_MACRO) begin
        buffer_macro1 <= 3'd0;
        buffer_addr1  <= buffer_addr1 + 8'd1;
      end else begin
        buffer_macro1 <= buffer_macro1 + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat power
  // --------------------------------------------------------------------------
  // I² + Q² of each antenna and phase from the raw samples, -128 included
  logic [3:0][15:0] phase_power;
  logic [3:0][15:0] phase_power_q;
  logic             power_first_q;
  logic             power_last_q;

  for (genvar pair = 0; pair < 4; pair++) begin : g_phase_power
    assign phase_power[pair] = square(data_q[16 * pair +: 8]) + square(data_q[16 * pair + 8 +: 8]);
  end

  always_ff @(posedge ingress_clk) begin
    if (sample_beat) begin
      phase_power_q <= phase_power;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid_q <= 1'b0;
      power_first_q <= 1'b0;
      power_last_q  <= 1'b0;
    end else begin
      power_valid_q <= sample_beat;
      power_first_q <= first_beat;
      power_last_q  <= good_end;
    end
  end

  // --------------------------------------------------------------------------
  // Power accumulation
  // --------------------------------------------------------------------------
  logic [POWER_W-1:0] power0_q;
  logic [POWER_W-1:0] power1_q;
  logic [POWER_W-1:0] power0_sum;
  logic [POWER_W-1:0] power1_sum;

  assign power0_sum = (power_first_q ? '0 : power0_q)
                    + POWER_W'(phase_power_q[0]) + POWER_W'(phase_power_q[1]);
  assign power1_sum = (power_first_q ? '0 : power1_q)
                    + POWER_W'(phase_power_q[2]) + POWER_W'(phase_power_q[3]);

  always_ff @(posedge ingress_clk) begin
    if (power_valid_q) begin
      power0_q <= power0_sum;
      power1_q <= power1_sum;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (power_last_q) begin
      io_power0 <= power0_sum;
      io_power1 <= power1_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Capture end and fill bank
  // --------------------------------------------------------------------------
  logic fill_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_done <= 1'b0;
      fill_bank_q  <= 1'b0;
    end else begin
      capture_done <= power_last_q;
      if (power_last_q) begin
        fill_bank_q <= !fill_bank_q;
      end
    end
  end

  assign buffer_bank  = fill_bank_q;
  assign capture_bank = !fill_bank_q;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  function automatic logic [15:0] square(input logic signed [7:0] sample);
    logic signed [15:0] product;
    product = sample * sample;
    return product;
  endfunction

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The last beat is taken only while a job may start.
  assert property (@(posedge clk) disable iff (reset)
    (ready_q && taken_2815) |-> start_allowed);

endmodule
