// ============================================================================
// lite_regs_clocks.sv
// Register file with its resets and lite_clk at half of clk
// ============================================================================

// The resets are registered on their own clocks as in the block. lite_clk
// rises on every second rising edge of clk, and the phase register has no
// reset, so both phases of the divider are covered.
module lite_regs_clocks
  import cpich_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 lite_rst_n,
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

  logic lite_phase;
  logic lite_clk;
  logic core_reset;
  logic lite_reset;

  always_ff @(posedge clk) begin
    lite_phase <= !lite_phase;
  end

  ICGx2_ASAP7_75t_L u_lite_clock (
    .CLK (clk),
    .ENA (lite_phase),
    .SE  (1'b0),
    .GCLK(lite_clk)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (core_reset)
  );

  reset_sync u_lite_reset (
    .clk       (lite_clk),
    .reset_n_in(lite_rst_n),
    .reset     (lite_reset)
  );

  lite_regs u_lite_regs (.*);

endmodule
