// ============================================================================
// multiply_pipe.sv
// Unsigned three-stage nibble-split multiplier
// ============================================================================

module multiply_pipe #(
  parameter int MULTIPLICAND_W = 16,
  parameter int MULTIPLIER_W   = 16
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   in_valid,
  input  logic [MULTIPLICAND_W-1:0]              multiplicand,
  input  logic [MULTIPLIER_W-1:0]                multiplier,
  output logic                                   out_valid,
  output logic [MULTIPLICAND_W+MULTIPLIER_W-1:0] product
);

  localparam int PAIRS     = (MULTIPLIER_W + 7) / 8;
  localparam int NIBBLES   = (MULTIPLIER_W + 3) / 4;
  localparam int ROW_W     = MULTIPLICAND_W + 4;
  localparam int PAIR_W    = MULTIPLICAND_W + 8;
  localparam int SUM_W     = MULTIPLICAND_W + 8 * PAIRS;
  localparam int PRODUCT_W = MULTIPLICAND_W + MULTIPLIER_W;

  logic [4*NIBBLES-1:0]          multiplier_nibbles;
  logic                          row_valid;
  logic [NIBBLES-1:0][ROW_W-1:0] row;
  logic [2*PAIRS-1:0][ROW_W-1:0] row_padded;
  logic                          pair_valid;
  logic [PAIRS-1:0][PAIR_W-1:0]  pair;
  logic [SUM_W-1:0]              pair_total;

  assign multiplier_nibbles = (4*NIBBLES)'(multiplier);

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid  <= 1'b0;
      pair_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      row_valid  <= in_valid;
      pair_valid <= row_valid;
      out_valid  <= pair_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: one row per multiplier nibble
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int j = 0; j < NIBBLES; j++) begin
        row[j] <= ROW_W'(multiplicand) * ROW_W'(multiplier_nibbles[4*j +: 4]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: rows summed in pairs
  // --------------------------------------------------------------------------
  // An odd row count is padded with a constant zero row, which synthesis
  // removes.
  always_comb begin
    row_padded              = '0;
    row_padded[NIBBLES-1:0] = row;
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int k = 0; k < PAIRS; k++) begin
        pair[k] <= PAIR_W'(row_padded[2*k]) + {row_padded[2*k+1], 4'b0000};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: final sum
  // --------------------------------------------------------------------------
  always_comb begin
    pair_total = '0;
    for (int k = 0; k < PAIRS; k++) begin
      pair_total = pair_total + (SUM_W'(pair[k]) << (8 * k));
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      product <= pair_total[PRODUCT_W-1:0];
    end
  end

endmodule
