// ============================================================================
// lite_master.sv
// AXI4-Lite master tasks and slave protocol checks
// ============================================================================

module lite_master
  import cpich_tb_pkg::*;
(
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Settings and results
  // --------------------------------------------------------------------------
  // Inputs of the design change on the falling edge of clk, never on a rising
  // one, because in the sign-off simulator a process woken by a rising edge
  // can write flops clocked by that same edge. Set at_edge when calling on a
  // falling edge, so that the access is offered at once.
  bit          at_edge           = 0;
  int          response_delay    = 0;
  int          address_lead      = 0;
  bit          offer_behind      = 0;
  logic [15:0] behind_address;
  logic [31:0] behind_data;
  int          accept_limit      = 200;
  int          response_limit    = 100;

  bit          write_aborted     = 0;
  bit          read_aborted      = 0;
  logic [1:0]  write_response;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          write_accept_wait = 0;
  int          read_accept_wait  = 0;
  int          write_cycles      = 0;
  int          read_cycles       = 0;
  int          max_access_cycles = 0;

  initial begin
    awaddr  = '0;
    awprot  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arprot  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Idle channel contents
  // --------------------------------------------------------------------------
  // Address, data and strobes are noise whenever their valid is low, from the
  // falling edge after each handshake on, so that the slave must keep its own
  // copy of every access that is still in flight.
  function automatic void scramble_address();
    awaddr = 16'($urandom);
    awprot = 3'($urandom);
  endfunction

  function automatic void scramble_data();
    wdata = $urandom;
    wstrb = 4'($urandom);
  endfunction

  function automatic void scramble_write();
    scramble_address();
    scramble_data();
  endfunction

  function automatic void scramble_read();
    araddr = 16'($urandom);
    arprot = 3'($urandom);
  endfunction

  always @(negedge clk) begin
    if (!awvalid) scramble_address();
    if (!wvalid) scramble_data();
    if (!arvalid) scramble_read();
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // A positive address_lead raises awvalid that many clk cycles before
  // wvalid, a negative one wvalid before awvalid. The other channel carries
  // noise until its valid rises. With offer_behind the leading channel of
  // the next write, to behind_address, is offered as soon as this write is
  // taken, while its response is still due, and the next call must be that
  // write.
  task automatic write_access(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
    int waited;
    int delay;
    int lead;
    write_aborted  = 0;
    write_response = 2'bxx;
    lead           = (address_lead < 0) ? -address_lead : address_lead;
    if (address_lead >= 0 && !awvalid) begin
      awaddr  = address;
      awprot  = 3'($urandom);
      awvalid = 1'b1;
    end
    if (address_lead <= 0 && !wvalid) begin
      wdata  = data;
      wstrb  = strobe;
      wvalid = 1'b1;
    end
    repeat (lead) @(negedge clk);
    if (!awvalid) begin
      awaddr  = address;
      awprot  = 3'($urandom);
      awvalid = 1'b1;
    end
    if (!wvalid) begin
      wdata  = data;
      wstrb  = strobe;
      wvalid = 1'b1;
    end
    waited  = 0;
    forever begin
      @(posedge lite_clk);
      waited++;
      if (!lite_rst_n) begin
        @(negedge clk);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        write_aborted = 1;
        return;
      end
      if (awready && wready) break;
      if (waited > accept_limit) begin
        fail($sformatf("write to %04h not taken in %0d lite_clk cycles", address, waited));
        @(negedge clk);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    scramble_write();
    if (offer_behind) begin
      offer_behind = 0;
      if (address_lead >= 0) begin
        awaddr  = behind_address;
        awprot  = 3'($urandom);
        awvalid = 1'b1;
      end
      if (address_lead <= 0) begin
        wdata  = behind_data;
        wstrb  = 4'hF;
        wvalid = 1'b1;
      end
    end
    write_accept_wait = waited;

    delay  = (response_delay > 0) ? $urandom_range(response_delay) : 0;
    bready = (delay == 0);
    forever begin
      @(posedge lite_clk);
      waited++;
      if (!lite_rst_n) begin
        @(negedge clk);
        bready = 1'b0;
        write_aborted = 1;
        return;
      end
      if (bready && bvalid) break;
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          @(negedge clk);
          bready = 1'b1;
        end
      end
      if (waited > accept_limit + response_limit) begin
        fail($sformatf("write to %04h not answered in %0d lite_clk cycles", address, waited));
        @(negedge clk);
        bready = 1'b0;
        return;
      end
    end
    write_response = bresp;
    write_cycles   = waited;
    if (waited > max_access_cycles) max_access_cycles = waited;
    @(negedge clk);
    bready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  task automatic read_access(input logic [15:0] address);
    int waited;
    int delay;
    read_aborted  = 0;
    read_data     = 'x;
    read_response = 2'bxx;
    araddr  = address;
    arprot  = 3'($urandom);
    arvalid = 1'b1;
    waited  = 0;
    forever begin
      @(posedge lite_clk);
      waited++;
      if (!lite_rst_n) begin
        @(negedge clk);
        arvalid = 1'b0;
        read_aborted = 1;
        return;
      end
      if (arready) break;
      if (waited > accept_limit) begin
        fail($sformatf("read of %04h not taken in %0d lite_clk cycles", address, waited));
        @(negedge clk);
        arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;
    scramble_read();
    read_accept_wait = waited;

    delay  = (response_delay > 0) ? $urandom_range(response_delay) : 0;
    rready = (delay == 0);
    forever begin
      @(posedge lite_clk);
      waited++;
      if (!lite_rst_n) begin
        @(negedge clk);
        rready = 1'b0;
        read_aborted = 1;
        return;
      end
      if (rready && rvalid) break;
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          @(negedge clk);
          rready = 1'b1;
        end
      end
      if (waited > accept_limit + response_limit) begin
        fail($sformatf("read of %04h not answered in %0d lite_clk cycles", address, waited));
        @(negedge clk);
        rready = 1'b0;
        return;
      end
    end
    read_data     = rdata;
    read_response = rresp;
    read_cycles   = waited;
    if (waited > max_access_cycles) max_access_cycles = waited;
    @(negedge clk);
    rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Every access runs in the one process below, so that each call of the
  // tasks stays small where the simulator inlines it.
  int unsigned requests = 0;
  int unsigned served   = 0;
  bit          request_write;
  bit          request_read;
  logic [15:0] request_write_address;
  logic [15:0] request_read_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;

  initial begin
    forever begin
      wait (requests != served);
      if (at_edge) begin
        at_edge = 0;
      end else begin
        @(negedge clk);
      end
      fork
        if (request_write) write_access(request_write_address, request_data, request_strobe);
        if (request_read)  read_access(request_read_address);
      join
      served++;
    end
  end

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response);
    request_write         = 1;
    request_read          = 0;
    request_write_address = address;
    request_data          = data;
    request_strobe        = strobe;
    requests++;
    wait (served == requests);
    response = write_response;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    request_write        = 0;
    request_read         = 1;
    request_read_address = address;
    requests++;
    wait (served == requests);
    data     = read_data;
    response = read_response;
  endtask

  // both offered in the same cycle
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address,
                                output logic [1:0] response_of_write,
                                output logic [31:0] data_read,
                                output logic [1:0] response_of_read);
    request_write         = 1;
    request_read          = 1;
    request_write_address = write_address;
    request_read_address  = read_address;
    request_data          = data;
    request_strobe        = 4'hF;
    requests++;
    wait (served == requests);
    response_of_write = write_response;
    data_read         = read_data;
    response_of_read  = read_response;
  endtask

  // --------------------------------------------------------------------------
  // Slave protocol
  // --------------------------------------------------------------------------
  int         reset_age   = 0;
  int         writes_open = 0;
  int         reads_open  = 0;
  bit         b_held      = 0;
  bit         r_held      = 0;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge lite_clk) begin
    reset_age = lite_rst_n ? 0 : reset_age + 1;

    // outputs low in reset, after the entry register and the output flop
    if (reset_age >= 3) begin
      if ({awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata} !== '0) begin
        fail($sformatf("AXI4-Lite output not low during lite_rst_n (aw %b w %b b %b/%b ar %b r %b/%b)",
                       awready, wready, bvalid, bresp, arready, rvalid, rresp));
      end
    end

    if (!lite_rst_n) begin
      writes_open = 0;
      reads_open  = 0;
      b_held      = 0;
      r_held      = 0;
    end else begin
      if (awready !== wready) begin
        fail($sformatf("awready %b and wready %b differ", awready, wready));
      end

      // stable responses
      if (b_held && (bvalid !== 1'b1 || bresp !== b_held_resp)) begin
        fail("bvalid or bresp changed while bready was low");
      end
      if (r_held && (rvalid !== 1'b1 || rresp !== r_held_resp || rdata !== r_held_data)) begin
        fail("rvalid, rresp or rdata changed while rready was low");
      end

      // responses
      if (bvalid === 1'b1 && writes_open == 0) fail("bvalid with no write open");
      if (rvalid === 1'b1 && reads_open == 0)  fail("rvalid with no read open");
      if (bvalid === 1'b1 && bready) writes_open = 0;
      if (rvalid === 1'b1 && rready) reads_open = 0;

      // nothing taken before it is offered
      if ((awready === 1'b1 || wready === 1'b1) && !(awvalid && wvalid)) begin
        fail($sformatf("write ready with awvalid %b and wvalid %b", awvalid, wvalid));
      end
      if (arready === 1'b1 && !arvalid) fail("arready with arvalid low");

      // one access at a time
      if (awvalid && wvalid && awready === 1'b1 && wready === 1'b1) begin
        if (writes_open + reads_open > 0) fail("write taken while another access is open");
        writes_open = 1;
      end
      if (arvalid && arready === 1'b1) begin
        if (writes_open + reads_open > 0) fail("read taken while another access is open");
        reads_open = 1;
      end

      b_held      = (bvalid === 1'b1) && !bready;
      b_held_resp = bresp;
      r_held      = (rvalid === 1'b1) && !rready;
      r_held_resp = rresp;
      r_held_data = rdata;
    end
  end

endmodule
