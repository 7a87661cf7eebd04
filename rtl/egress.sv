// ============================================================================
// egress.sv
// Result record stream master
// ============================================================================

module egress
  import cpich_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         paths_done,

  output logic         egress_read,
  output logic [7:0]   egress_index,
  input  logic [127:0] results_rdata,

  input  logic         cell_valid,
  input  logic [63:0]  cell_record,
  output logic         cell_ready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         job_end
);

  // --------------------------------------------------------------------------
  // Sequencing and slot filling
  // --------------------------------------------------------------------------
  // An entry arrives one cycle after its read as two records at once. Two
  // slots of one entry each keep one record a cycle flowing without letting
  // m_axis_tready reach the read.
  logic              sending_paths;
  logic              sending_cells;
  logic [4:0]        cell_count;
  logic              cell_taken;
  logic [1:0][127:0] slot_data;
  logic [1:0]        slot_low;
  logic [1:0]        slot_high;
  logic [1:0]        slot_last;
  logic              fill_slot;
  logic              drain_slot;
  logic              read_pending;
  logic              pending_slot;
  logic              fill_free;

  assign fill_free    = !slot_low[fill_slot] & !slot_high[fill_slot]
                      & !(read_pending & (pending_slot == fill_slot));
  assign egress_read  = sending_paths & fill_free;
  assign cell_ready   = sending_cells & fill_free;
  assign cell_taken   = cell_valid & cell_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending_paths <= 1'b0;
      sending_cells <= 1'b0;
      egress_index  <= '0;
      cell_count    <= '0;
      read_pending  <= 1'b0;
      pending_slot  <= 1'b0;
      fill_slot     <= 1'b0;
    end else begin
      read_pending <= egress_read;
      if (egress_read) begin
        pending_slot <= fill_slot;
      end
      if (egress_read | cell_taken) begin
        fill_slot <= !fill_slot;
      end
      if (paths_done) begin
        sending_paths <= 1'b1;
        egress_index  <= '0;
      end else if (egress_read) begin
        egress_index <= egress_index + 1'b1;
        if (egress_index == 8'd255) begin
          sending_paths <= 1'b0;
          sending_cells <= 1'b1;
        end
      end
      if (cell_taken) begin
        cell_count <= cell_count + 1'b1;
        if (cell_count == 5'(CELLS - 1)) begin
          sending_cells <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------
  logic head_low;
  logic head_high;
  logic output_load;
  logic output_take;

  assign head_low    = slot_low[drain_slot];
  assign head_high   = slot_high[drain_slot];
  assign output_load = !m_axis_tvalid | m_axis_tready;
  assign output_take = output_load & (head_low | head_high);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (read_pending && pending_slot == 1'(slot)) begin
        slot_data[slot] <= results_rdata;
      end else if (cell_taken && fill_slot == 1'(slot)) begin
        slot_data[slot][63:0] <= cell_record;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_low   <= '0;
      slot_high  <= '0;
      slot_last  <= '0;
      drain_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (read_pending && pending_slot == 1'(slot)) begin
          slot_low[slot]  <= 1'b1;
          slot_high[slot] <= 1'b1;
          slot_last[slot] <= 1'b0;
        end else if (cell_taken && fill_slot == 1'(slot)) begin
          slot_low[slot]  <= 1'b1;
          slot_last[slot] <= (cell_count == 5'(CELLS - 1));
        end else if (output_take && drain_slot == 1'(slot)) begin
          slot_low[slot]  <= 1'b0;
          slot_high[slot] <= slot_high[slot] & slot_low[slot];
        end
      end
      if (output_take & !(head_low & head_high)) begin
        drain_slot <= !drain_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // m_axis output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      job_end       <= 1'b0;
    end else begin
      job_end <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (output_load) begin
        m_axis_tvalid <= head_low | head_high;
      end
      if (output_take) begin
        m_axis_tlast <= slot_last[drain_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_take) begin
      if (head_low) begin
        m_axis_tdata <= slot_data[drain_slot][63:0];
      end else begin
        m_axis_tdata <= slot_data[drain_slot][127:64];
      end
    end
  end

endmodule
