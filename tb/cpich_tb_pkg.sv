// ============================================================================
// cpich_tb_pkg.sv
// Testbench verdicts and reference arithmetic
// ============================================================================

package cpich_tb_pkg;

  import cpich_pkg::*;

  localparam int RECORDS       = 2 * FINGERS + CELLS;
  localparam int IIR_WORDS     = 4 * CELLS;
  localparam int MAX_JOBS      = 4;
  localparam int CONFIG_WORDS  = 5;
  localparam int ERROR_LIMIT   = 10;

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------
  // A check only queues its message. The testbench top prints it and raises
  // the error in the same time step, so that each check stays one line where
  // the simulator inlines it.
  int    errors = 0;
  string failures [$];

  function automatic void fail(string message);
    failures.push_back(message);
  endfunction

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  function automatic logic [63:0] path_record(int finger, int antenna, logic [31:0] rscp,
                                              bit valid, int cell_number);
    logic [63:0] record;
    record = '0;
    record[PATH_RSCP_LSB +: 32]  = rscp;
    record[PATH_FINGER_LSB +: 8] = 8'(finger);
    record[PATH_ANTENNA_BIT]     = 1'(antenna);
    record[PATH_VALID_BIT]       = valid;
    record[PATH_CELL_LSB +: 5]   = 5'(cell_number);
    return record;
  endfunction

  function automatic logic [63:0] cell_record(int cell_number, logic [39:0] filtered,
                                              logic [15:0] ecio_value, bit valid,
                                              int carrier);
    logic [63:0] record;
    record = '0;
    record[CELL_ECIO_LSB +: 16]     = ecio_value;
    record[CELL_FILTERED_LSB +: 40] = filtered;
    record[CELL_INDEX_LSB +: 5]     = 5'(cell_number);
    record[CELL_VALID_BIT]          = valid;
    record[CELL_CARRIER_LSB +: 2]   = 2'(carrier);
    return record;
  endfunction

  // --------------------------------------------------------------------------
  // Cell filter arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [39:0] iir_update(logic [39:0] state, logic [39:0] total,
                                             int shift);
    logic signed [41:0] difference;
    int k;
    k = (shift > 8) ? 8 : shift;
    difference = $signed({2'b00, total}) - $signed({2'b00, state});
    return 40'($signed({2'b00, state}) + (difference >>> k));
  endfunction

  function automatic logic [15:0] ecio(logic [39:0] filtered, logic [28:0] power);
    logic [63:0] numerator;
    logic [63:0] denominator;
    numerator   = 64'(filtered) * 64'd11;
    denominator = 64'(power) * 64'd25;
    if (filtered == 0) return 16'd0;
    if (numerator >= denominator) return 16'hFFFF;
    return 16'((numerator << 16) / denominator);
  endfunction

endpackage
