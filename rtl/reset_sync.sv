// ============================================================================
// reset_sync.sv
// Entry register of a synchronous reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // Registered once at entry and applied synchronously, because the kit's
  // scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    reset <= !reset_n_in;
  end

endmodule
