// ============================================================================
// fakeram7_128x64.sv
// Simulation model of the 128x64 memory macro
// ============================================================================

// The kit ships only a stub for this macro. This model follows the kit's
// other fakeram models: one port, read data registered on the clock edge
// (old contents on a write), and unknown read data after a cycle without
// ce_in.
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
