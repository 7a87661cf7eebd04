// ============================================================================
// cpich_meas_clocks.sv
// Block with lite_clk at half of clk
// ============================================================================

// lite_clk rises on every second rising edge of clk. The phase register has
// no reset, so both phases of the divider are covered.
module cpich_meas_clocks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic lite_phase;
  logic lite_clk;

  always_ff @(posedge clk) begin
    lite_phase <= !lite_phase;
  end

  ICGx2_ASAP7_75t_L u_lite_clock (
    .CLK (clk),
    .ENA (lite_phase),
    .SE  (1'b0),
    .GCLK(lite_clk)
  );

  cpich_meas u_block (.*);

endmodule
