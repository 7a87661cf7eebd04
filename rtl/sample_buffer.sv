// ============================================================================
// sample_buffer.sv
// Two banks of six sample macros
// ============================================================================

module sample_buffer
  import cpich_pkg::*;
(
  input  logic                       clk,

  input  logic                       buffer_write,
  input  logic                       buffer_bank,
  input  logic [2:0]                 buffer_macro0,
  input  logic [7:0]                 buffer_addr0,
  input  logic [127:0]               buffer_data0,
  input  logic [2:0]                 buffer_macro1,
  input  logic [7:0]                 buffer_addr1,
  input  logic [127:0]               buffer_data1,

  input  logic                       read_enable,
  input  logic                       read_bank,
  input  logic [2:0]                 read_macro_base,
  input  logic [7:0]                 read_addr,
  output logic [BANK_MACROS*128-1:0] read_data
);

  // --------------------------------------------------------------------------
  // Steering by macro position
  // --------------------------------------------------------------------------
  logic [7:0]                    read_addr_next;
  logic [BANK_MACROS-1:0]        write_hit;
  logic [BANK_MACROS-1:0]        read_hit;
  logic [BANK_MACROS-1:0][7:0]   write_address;
  logic [BANK_MACROS-1:0][7:0]   read_address;
  logic [BANK_MACROS-1:0][127:0] write_data;

  assign read_addr_next = read_addr + 8'd1;

  for (genvar position = 0; position < BANK_MACROS; position++) begin : g_position
    logic       hit0;
    logic       hit1;
    logic       wrap;
    logic [3:0] quarter;

    assign hit0 = buffer_macro0 == 3'(position);
    assign hit1 = buffer_macro1 == 3'(position);

    assign write_hit[position]     = buffer_write & (hit0 | hit1);
    assign write_address[position] = hit0 ? buffer_addr0 : buffer_addr1;

    // The data reaches a position only in a cycle that writes it. The
    // ingress words change at every beat, and passed on they toggled the
    // data pins of all twelve macros for a third of the idle power.
    assign write_data[position] = {128{write_hit[position]}} & (hit0 ? buffer_data0 : buffer_data1);

    // Quarter (position - base) mod 6 of the row. Positions below the base
    // hold the row's later quarters, one address further on.
    assign wrap    = 3'(position) < read_macro_base;
    assign quarter = wrap ? 4'(position + BANK_MACROS) - {1'b0, read_macro_base}
                          : 4'(position) - {1'b0, read_macro_base};

    assign read_hit[position]     = read_enable & (quarter < 4'd4);
    assign read_address[position] = wrap ? read_addr_next : read_addr;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [2*BANK_MACROS-1:0][127:0] macro_data;

  for (genvar macro_number = 0; macro_number < 2 * BANK_MACROS; macro_number++) begin : g_macro
    localparam int  POSITION = macro_number % BANK_MACROS;
    localparam logic BANK    = 1'(macro_number / BANK_MACROS);

    logic write_select;
    logic read_select;

    assign write_select = write_hit[POSITION] & (buffer_bank == BANK);
    assign read_select  = read_hit[POSITION] & (read_bank == BANK);

    sram_256x128 u_sram (
      .clk       (clk),
      .enable    (write_select | read_select),
      .write     (write_select),
      .address   (write_select ? write_address[POSITION] : read_address[POSITION]),
      .write_data(write_data[POSITION]),
      .read_data (macro_data[macro_number])
    );
  end

  // --------------------------------------------------------------------------
  // Read bank select
  // --------------------------------------------------------------------------
  // One copy of the bank select for each 32-bit slice of each macro, because
  // a single register driving all 768 multiplexers misses the clock.
  logic [BANK_MACROS-1:0][3:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= {4 * BANK_MACROS{read_bank}};
    end
  end

  for (genvar position = 0; position < BANK_MACROS; position++) begin : g_read
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      localparam int LOW = 128 * position + 32 * slice;

      assign read_data[LOW +: 32] = read_bank_q[position][slice] ? macro_data[BANK_MACROS + position][32 * slice +: 32]
                                                                 : macro_data[position][32 * slice +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The job protocol keeps reads off the bank being filled.
  assert property (@(posedge clk)
    (buffer_write === 1'b1 && read_enable === 1'b1) |-> buffer_bank !== read_bank);

  assert property (@(posedge clk)
    buffer_write === 1'b1 |-> buffer_macro0 !== buffer_macro1);

endmodule
