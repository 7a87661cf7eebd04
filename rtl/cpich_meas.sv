// ============================================================================
// cpich_meas.sv
// CPICH RSCP and Ec/Io measurement engine, top level
// ============================================================================

module cpich_meas
  import cpich_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk,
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

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset;
  logic lite_reset;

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

  // Chains are stitched after placement; until then the outputs stay low.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------
  logic                     armed;
  logic                     start_allowed;
  logic                     job_start;
  logic                     job_busy;
  logic                     job_end;
  logic                     table_free;
  logic [1:0]               carrier;
  logic [4*CELLS-1:0]       cell_shift;
  logic [FINGERS-1:0]       finger_enable;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  logic                     capture_ready;
  logic                     capture_done;
  logic                     capture_error;
  logic                     capture_bank;
  logic [POWER_W-1:0]       io_power0;
  logic [POWER_W-1:0]       io_power1;

  logic                     buffer_write;
  logic                     buffer_bank;
  logic [2:0]               buffer_macro0;
  logic [7:0]               buffer_addr0;
  logic [127:0]             buffer_data0;
  logic [2:0]               buffer_macro1;
  logic [7:0]               buffer_addr1;
  logic [127:0]             buffer_data1;

  logic                     read_enable;
  logic                     read_bank;
  logic [2:0]               read_macro_base;
  logic [7:0]               read_addr;
  logic [BANK_MACROS*128-1:0] read_data;

  ingress u_ingress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .start_allowed (start_allowed),
    .capture_ready (capture_ready),
    .capture_done  (capture_done),
    .capture_error (capture_error),
    .capture_bank  (capture_bank),
    .io_power0     (io_power0),
    .io_power1     (io_power1),
    .buffer_write  (buffer_write),
    .buffer_bank   (buffer_bank),
    .buffer_macro0 (buffer_macro0),
    .buffer_addr0  (buffer_addr0),
    .buffer_data0  (buffer_data0),
    .buffer_macro1 (buffer_macro1),
    .buffer_addr1  (buffer_addr1),
    .buffer_data1  (buffer_data1)
  );

  sample_buffer u_sample_buffer (
    .clk            (clk),
    .buffer_write   (buffer_write),
    .buffer_bank    (buffer_bank),
    .buffer_macro0  (buffer_macro0),
    .buffer_addr0   (buffer_addr0),
    .buffer_data0   (buffer_data0),
    .buffer_macro1  (buffer_macro1),
    .buffer_addr1   (buffer_addr1),
    .buffer_data1   (buffer_data1),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_macro_base(read_macro_base),
    .read_addr      (read_addr),
    .read_data      (read_data)
  );

  // --------------------------------------------------------------------------
  // Sweeper and lanes
  // --------------------------------------------------------------------------
  logic                     table_request;
  logic                     table_write;
  logic [7:0]               table_index;
  logic [63:0]              table_wdata;
  logic                     table_grant;
  logic [63:0]              table_rdata;

  logic [511:0]             row_prev;
  logic [511:0]             row_cur;
  logic [7:0]               row_index;

  logic [LANES-1:0]         lane_load;
  logic [LANES-1:0][63:0]   lane_entry;
  logic [LANES-1:0]         lane_active;
  logic [LANES-1:0]         lane_clock_enable;
  logic [LANES-1:0]         lane_busy;

  logic                     slot_load;
  logic                     slot_antenna;
  logic [LANES-1:0][7:0]    slot_finger;
  logic [LANES-1:0]         slot_present;
  logic [LANES-1:0]         slot_active;
  logic [LANES-1:0][4:0]    slot_cell;
  logic                     writer_start;
  logic                     writer_last;

  logic [LANES-1:0]         symbol_full;
  logic [LANES-1:0][SYMBOL_W-1:0] symbol_i;
  logic [LANES-1:0][SYMBOL_W-1:0] symbol_q;
  logic [LANES-1:0][3:0]    symbol_index;
  logic [LANES-1:0]         symbol_ack;

  sweeper u_sweeper (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .armed            (armed),
    .start_allowed    (start_allowed),
    .capture_done     (capture_done),
    .capture_bank     (capture_bank),
    .job_start        (job_start),
    .job_busy         (job_busy),
    .job_end          (job_end),
    .table_free       (table_free),
    .finger_enable    (finger_enable),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant),
    .table_rdata      (table_rdata),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .read_macro_base  (read_macro_base),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .row_prev         (row_prev),
    .row_cur          (row_cur),
    .row_index        (row_index),
    .lane_load        (lane_load),
    .lane_entry       (lane_entry),
    .lane_active      (lane_active),
    .lane_clock_enable(lane_clock_enable),
    .lane_busy        (lane_busy),
    .slot_load        (slot_load),
    .slot_antenna     (slot_antenna),
    .slot_finger      (slot_finger),
    .slot_present     (slot_present),
    .slot_active      (slot_active),
    .slot_cell        (slot_cell),
    .writer_start     (writer_start),
    .writer_last      (writer_last)
  );

  for (genvar lane_number = 0; lane_number < LANES; lane_number++) begin : g_lane
    lane u_lane (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .clock_enable(lane_clock_enable[lane_number]),
      .row_prev    (row_prev),
      .row_cur     (row_cur),
      .row_index   (row_index),
      .load        (lane_load[lane_number]),
      .entry       (lane_entry[lane_number]),
      .active      (lane_active[lane_number]),
      .busy        (lane_busy[lane_number]),
      .symbol_full (symbol_full[lane_number]),
      .symbol_i    (symbol_i[lane_number]),
      .symbol_q    (symbol_q[lane_number]),
      .symbol_index(symbol_index[lane_number]),
      .symbol_ack  (symbol_ack[lane_number])
    );
  end

  // --------------------------------------------------------------------------
  // Estimator, cell filter and egress
  // --------------------------------------------------------------------------
  logic                     path_valid;
  logic [4:0]               path_cell;
  logic [RSCP_W-1:0]        path_rscp;
  logic                     paths_done;

  logic                     egress_read;
  logic [7:0]               egress_index;
  logic [127:0]             results_rdata;

  logic                     results_request;
  logic [7:0]               results_index;
  logic                     results_grant;

  logic                     cell_valid;
  logic [63:0]              cell_record;
  logic                     cell_ready;

  logic                     iir_request;
  logic                     iir_write;
  logic [6:0]               iir_index;
  logic [63:0]              iir_wdata;
  logic                     iir_grant;
  logic [63:0]              iir_rdata;

  estimator u_estimator (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_busy       (job_busy),
    .slot_load      (slot_load),
    .slot_antenna   (slot_antenna),
    .slot_finger    (slot_finger),
    .slot_present   (slot_present),
    .slot_active    (slot_active),
    .slot_cell      (slot_cell),
    .writer_start   (writer_start),
    .writer_last    (writer_last),
    .symbol_full    (symbol_full),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .symbol_index   (symbol_index),
    .symbol_ack     (symbol_ack),
    .path_valid     (path_valid),
    .path_cell      (path_cell),
    .path_rscp      (path_rscp),
    .paths_done     (paths_done),
    .egress_read    (egress_read),
    .egress_index   (egress_index),
    .results_request(results_request),
    .results_index  (results_index),
    .results_grant  (results_grant),
    .results_rdata  (results_rdata)
  );

  cell_filter u_cell_filter (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .job_start  (job_start),
    .job_busy   (job_busy),
    .carrier    (carrier),
    .cell_shift (cell_shift),
    .io_power0  (io_power0),
    .io_power1  (io_power1),
    .path_valid (path_valid),
    .path_cell  (path_cell),
    .path_rscp  (path_rscp),
    .paths_done (paths_done),
    .cell_valid (cell_valid),
    .cell_record(cell_record),
    .cell_ready (cell_ready),
    .iir_request(iir_request),
    .iir_write  (iir_write),
    .iir_index  (iir_index),
    .iir_wdata  (iir_wdata),
    .iir_grant  (iir_grant),
    .iir_rdata  (iir_rdata)
  );

  egress u_egress (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .paths_done   (paths_done),
    .egress_read  (egress_read),
    .egress_index (egress_index),
    .results_rdata(results_rdata),
    .cell_valid   (cell_valid),
    .cell_record  (cell_record),
    .cell_ready   (cell_ready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .job_end      (job_end)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  lite_regs u_lite_regs (
    .clk            (clk),
    .core_reset     (core_reset),
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .job_start      (job_start),
    .job_busy       (job_busy),
    .job_end        (job_end),
    .table_free     (table_free),
    .capture_ready  (capture_ready),
    .capture_error  (capture_error),
    .io_power0      (io_power0),
    .io_power1      (io_power1),
    .armed          (armed),
    .carrier        (carrier),
    .cell_shift     (cell_shift),
    .finger_enable  (finger_enable),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_grant    (table_grant),
    .table_rdata    (table_rdata),
    .results_request(results_request),
    .results_index  (results_index),
    .results_grant  (results_grant),
    .results_rdata  (results_rdata),
    .iir_request    (iir_request),
    .iir_write      (iir_write),
    .iir_index      (iir_index),
    .iir_wdata      (iir_wdata),
    .iir_grant      (iir_grant),
    .iir_rdata      (iir_rdata)
  );

endmodule
