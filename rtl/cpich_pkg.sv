// ============================================================================
// cpich_pkg.sv
// Sizes, fields and addresses of cpich_meas
// ============================================================================

package cpich_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int LANES              = 10;
  localparam int FINGERS            = 256;
  localparam int CELLS              = 32;
  localparam int ROWS               = 176;
  localparam int CHIPS              = 2816;
  localparam int SYMBOLS            = 10;
  localparam int SWEEPS_PER_ANTENNA = (FINGERS + LANES - 1) / LANES;
  localparam int SWEEPS             = 2 * SWEEPS_PER_ANTENNA;
  localparam int SLOTS              = SWEEPS_PER_ANTENNA * LANES;

  // buffer words of one antenna, and words per macro bank
  localparam int ANTENNA_WORDS      = CHIPS / 4;
  localparam int BANK_MACROS        = 6;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int SAMPLE_W   = 8;
  localparam int SYMBOL_W   = 17;
  localparam int ROUNDED_W  = 12;
  localparam int COHERENT_W = 16;
  localparam int ENERGY_W   = 31;
  localparam int DIFF_W     = 29;
  localparam int RSCP_W     = 32;
  localparam int CELL_SUM_W = 40;
  localparam int POWER_W    = 28;
  localparam int ECIO_W     = 16;

  // --------------------------------------------------------------------------
  // Finger table entry
  // --------------------------------------------------------------------------
  localparam int ENTRY_X_LSB       = 0;
  localparam int ENTRY_Y_LSB       = 18;
  localparam int ENTRY_OFFSET_LSB  = 36;
  localparam int ENTRY_PHASE_BIT   = 44;
  localparam int ENTRY_CELL_LSB    = 45;
  localparam int ENTRY_ENABLE_BIT  = 50;
  localparam int ENTRY_RESTART_LSB = 51;

  // --------------------------------------------------------------------------
  // Path record
  // --------------------------------------------------------------------------
  localparam int PATH_RSCP_LSB    = 0;
  localparam int PATH_FINGER_LSB  = 32;
  localparam int PATH_ANTENNA_BIT = 40;
  localparam int PATH_VALID_BIT   = 41;
  localparam int PATH_CELL_LSB    = 42;

  // --------------------------------------------------------------------------
  // Cell record
  // --------------------------------------------------------------------------
  localparam int CELL_ECIO_LSB     = 0;
  localparam int CELL_FILTERED_LSB = 16;
  localparam int CELL_INDEX_LSB    = 56;
  localparam int CELL_VALID_BIT    = 61;
  localparam int CELL_CARRIER_LSB  = 62;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS     = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0008;
  localparam logic [15:0] ADDR_CARRIER    = 16'h000C;
  localparam logic [15:0] ADDR_STATUS     = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_IO0        = 16'h0018;
  localparam logic [15:0] ADDR_IO1        = 16'h001C;
  localparam logic [15:0] ADDR_SHIFT      = 16'h0040;
  localparam logic [15:0] ADDR_ENABLE     = 16'h0080;
  localparam logic [15:0] ADDR_FINGER     = 16'h1000;
  localparam logic [15:0] ADDR_RESULTS    = 16'h2000;
  localparam logic [15:0] ADDR_IIR        = 16'h3000;

  localparam logic [31:0] BLOCK_ID        = 32'h4350_4D01;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_ARMED         = 1;
  localparam int STATUS_CAPTURE_READY = 2;
  localparam int STATUS_TABLE_FREE    = 8;
  localparam int STATUS_JOB_DONE      = 9;
  localparam int STATUS_CAPTURE_ERROR = 10;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
