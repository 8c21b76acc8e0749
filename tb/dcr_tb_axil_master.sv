// AXI4-Lite master for the testbench
`timescale 1ns/1ps
module dcr_tb_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int ABORTED = 4;

  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned edges_since_reset = 0;
  int unsigned response_delay = 0;
  int unsigned write_skew = 0;
  bit          busy = 0;
  bit          hold_through_reset = 0;

  // Seeded by the testbench so that response back-pressure repeats from run to run
  logic [31:0] delay_state = 32'h1234_5678;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns axil: %s", $realtime, text);
  endtask

  function automatic int unsigned next_delay();
    delay_state = delay_state ^ (delay_state << 13);
    delay_state = delay_state ^ (delay_state >> 17);
    delay_state = delay_state ^ (delay_state << 5);
    if (response_delay == 0) return 0;
    return delay_state % (response_delay + 1);
  endfunction

  // Protocol and reset checks at every edge
  logic        last_bvalid = 0;
  logic [1:0]  last_bresp = 0;
  logic        last_bready = 0;
  logic        last_rvalid = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0]  last_rresp = 0;
  logic        last_rready = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) edges_since_reset = 0;
    else edges_since_reset++;

    if (edges_since_reset <= 1) begin
      if (awvalid && awready) report("AW accepted during reset");
      if (wvalid && wready) report("W accepted during reset");
      if (arvalid && arready) report("AR accepted during reset");
      if (bvalid === 1'b1) report("BVALID during reset");
      if (rvalid === 1'b1) report("RVALID during reset");
    end else begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) report("X on a handshake output");
      if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) report("B response changed before BREADY");
      if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata || rresp != last_rresp)) begin
        report("R response changed before RREADY");
      end
    end

    last_bvalid = bvalid && rst_n;
    last_bresp  = bresp;
    last_bready = bready;
    last_rvalid = rvalid && rst_n;
    last_rdata  = rdata;
    last_rresp  = rresp;
    last_rready = rready;
  end

  // Requests are served in arrival order so that a long template load cannot starve a stop
  int unsigned next_ticket = 0;
  int unsigned serving = 0;

  task automatic lock();
    int unsigned ticket;
    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket) @(posedge clk);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
    serving++;
  endtask

  // Write with the address and data phases apart by write_skew cycles
  task automatic write_locked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output int resp);
    bit address_done;
    bit data_done;
    int unsigned wait_cycles;
    int unsigned ready_wait;

    address_done = 0;
    data_done = 0;
    wait_cycles = 0;
    resp = ABORTED;

    @(negedge clk);
    awaddr = address;
    wdata  = data;
    wstrb  = strobe;
    awvalid = 1'b1;
    if (write_skew == 0) wvalid = 1'b1;
    bready = 1'b0;

    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (!rst_n && !hold_through_reset) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (awvalid && awready && rst_n) address_done = 1;
      if (wvalid && wready && rst_n) data_done = 1;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        report($sformatf("write 0x%03h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      @(negedge clk);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (!data_done && wait_cycles >= write_skew) wvalid = 1'b1;
    end

    ready_wait = next_delay();
    while (ready_wait > 0) begin
      @(negedge clk);
      ready_wait--;
    end
    bready = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        bready = 1'b0;
        return;
      end
      if (bvalid && bready) begin
        resp = bresp;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 4000) begin
        report($sformatf("no response to write 0x%03h", address));
        break;
      end
    end
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic read_locked(input logic [11:0] address, output logic [31:0] data, output int resp);
    int unsigned wait_cycles;
    int unsigned ready_wait;

    resp = ABORTED;
    data = '0;
    wait_cycles = 0;

    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b0;
    forever begin
      @(posedge clk);
      if (!rst_n && !hold_through_reset) begin
        arvalid = 1'b0;
        return;
      end
      if (arvalid && arready && rst_n) break;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        report($sformatf("read 0x%03h not accepted", address));
        @(negedge clk);
        arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;

    ready_wait = next_delay();
    while (ready_wait > 0) begin
      @(negedge clk);
      ready_wait--;
    end
    rready = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        rready = 1'b0;
        return;
      end
      if (rvalid && rready) begin
        resp = rresp;
        data = rdata;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 4000) begin
        report($sformatf("no response to read 0x%03h", address));
        break;
      end
    end
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output int resp);
    lock();
    write_locked(address, data, strobe, resp);
    unlock();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int resp);
    lock();
    read_locked(address, data, resp);
    unlock();
  endtask

  // A write and a read presented in the same cycle; the write must be answered first
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output int write_resp,
                                output logic [31:0] read_data, output int read_resp, output bit write_first);
    bit address_done;
    bit data_done;
    bit read_done;
    bit got_b;
    bit got_r;
    int unsigned wait_cycles;

    lock();
    address_done = 0;
    data_done = 0;
    read_done = 0;
    got_b = 0;
    got_r = 0;
    write_first = 0;
    write_resp = ABORTED;
    read_resp = ABORTED;
    read_data = '0;
    wait_cycles = 0;

    @(negedge clk);
    awaddr = write_address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = read_address;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    while (!(got_b && got_r)) begin
      @(posedge clk);
      if (!rst_n) break;
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      if (arvalid && arready) read_done = 1;
      if (bvalid && bready && !got_b) begin
        got_b = 1;
        write_resp = bresp;
        if (!got_r) write_first = 1;
      end
      if (rvalid && rready && !got_r) begin
        got_r = 1;
        read_resp = rresp;
        read_data = rdata;
      end
      wait_cycles++;
      if (wait_cycles > 4000) begin
        report("write and read together not answered");
        break;
      end
      @(negedge clk);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (read_done) arvalid = 1'b0;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    unlock();
  endtask

  // Drop every request at once; used when the testbench asserts the chip reset
  task automatic idle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

endmodule
