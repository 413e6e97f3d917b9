// ============================================================================
// rap_register_port_tb.sv : register port handshake, withdrawal and reset
// ============================================================================

`timescale 1ns / 1ps

module rap_register_port_tb;

  import rap_pkg::*;

  localparam real CLOCK_HALF = 4.255;

  logic        clk;
  logic        rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic        access_weight;
  logic [15:0] access_addr;
  logic [23:0] access_wdata;
  logic [31:0] access_rdata;
  logic        weight_refused;

  // rst_n here stands for the synchronized reset, which is also the held
  // reset in function mode. The top gives the port the held reset through
  // two more flops as well (cfg_rst_n), asserted and released at a clock
  // edge.
  logic        cfg_rst_n;

  rap_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (cfg_rst_n)
  );

  rap_register_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .held_rst_n     (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_weight  (access_weight),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .weight_refused (weight_refused)
  );

  initial clk = 1'b0;
  always #(CLOCK_HALF) clk = !clk;

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  // Reads return a pattern of the address; weight writes to odd elements are
  // refused.
  assign access_rdata = {access_addr, ~access_addr};
  assign weight_refused = access_weight && access_addr[0];

  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [23:0] wdata;
    time         at;
  } access_t;

  access_t accesses [$];
  int      cycle;
  int      errors;
  time     last_act;
  logic    last_weight_stored;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (access_valid) begin
      access_t seen;
      seen.write = access_write;
      seen.addr = access_addr;
      seen.wdata = access_wdata;
      seen.at = $time;
      accesses.push_back(seen);
      last_act = $time;
      last_weight_stored = access_weight && !weight_refused;
    end
  end

  // ack only on a request, with rdata already set
  logic [31:0] rdata_before_ack;

  always @(negedge clk) begin
    rdata_before_ack <= reg_rdata;
  end

  always @(posedge reg_ack) begin
    if (!reg_req) begin
      $display("FAIL: ack rose without request at %0t", $time);
      errors++;
    end
    if (reg_rdata !== rdata_before_ack) begin
      $display("FAIL: rdata changed with ack at %0t", $time);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------

  task automatic host_wait(input real ns);
    #(ns);
  endtask

  // Full handshake; returns the read data and the time from request to ack.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output real latency);
    time start;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    host_wait(1.3);
    reg_req = 1'b1;
    start = $time;
    wait (reg_ack == 1'b1);
    latency = real'($time - start);
    rdata = reg_rdata;
    host_wait(2.1);
    reg_req = 1'b0;
    reg_addr = 16'hDEAD;
    reg_wdata = 32'hBAD0_BAD0;
    reg_write = !write;
    wait (reg_ack == 1'b0);
    // at least three cycles low
    host_wait(3.5 * 2.0 * CLOCK_HALF);
  endtask

  task automatic expect_access(input logic write, input logic [15:0] addr, input logic [23:0] wdata, input string what);
    if (accesses.size() != 1) begin
      $display("FAIL: %s: %0d accesses", what, accesses.size());
      errors++;
    end else begin
      access_t seen;
      seen = accesses.pop_front();
      if (seen.write !== write || seen.addr !== addr || (write && seen.wdata !== wdata)) begin
        $display("FAIL: %s: access %b %h %h", what, seen.write, seen.addr, seen.wdata);
        errors++;
      end
    end
    accesses.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    real         latency;

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    host_wait(30.0);
    rst_n = 1'b1;
    host_wait(20.0);

    // read
    transfer(1'b0, 16'h0009, '0, rdata, latency);
    expect_access(1'b0, 16'h0009, '0, "read");
    if (rdata !== {16'h0009, ~16'h0009}) begin
      $display("FAIL: read data %h", rdata);
      errors++;
    end

    // register write
    transfer(1'b1, 16'h0003, 32'h0000_00A5, rdata, latency);
    expect_access(1'b1, 16'h0003, 24'h0000A5, "write");
    if (rdata !== {16'h0009, ~16'h0009}) begin
      $display("FAIL: read data changed by a write: %h", rdata);
      errors++;
    end

    // accepted weight write holds ack until stored
    transfer(1'b1, 16'h1010, 32'h00AB_CDEF, rdata, latency);
    expect_access(1'b1, 16'h1010, 24'hABCDEF, "weight");
    if (latency < (WEIGHT_WRITE_CYCLES + 5) * 2.0 * CLOCK_HALF) begin
      $display("FAIL: weight write acknowledged after %0.1f ns", latency);
      errors++;
    end

    // refused weight write is acknowledged at once
    transfer(1'b1, 16'h1011, 32'h0012_3456, rdata, latency);
    expect_access(1'b1, 16'h1011, 24'h123456, "refused weight");
    if (latency > 8 * 2.0 * CLOCK_HALF) begin
      $display("FAIL: refused weight write acknowledged after %0.1f ns", latency);
      errors++;
    end

    // request withdrawn before the access: nothing happens
    reg_write = 1'b1;
    reg_addr = 16'h0001;
    reg_wdata = 32'h1;
    host_wait(1.0);
    reg_req = 1'b1;
    host_wait(2.0 * 2.0 * CLOCK_HALF + 1.0);
    reg_req = 1'b0;
    reg_addr = 16'h0002;
    reg_wdata = 32'h0;
    host_wait(10.0 * 2.0 * CLOCK_HALF);
    if (accesses.size() != 0 || reg_ack) begin
      $display("FAIL: withdrawn request made %0d accesses", accesses.size());
      errors++;
    end
    accesses.delete();

    // weight write withdrawn at once, then a read three cycles later
    reg_write = 1'b1;
    reg_addr = 16'h1020;
    reg_wdata = 32'h0055_5555;
    host_wait(1.0);
    reg_req = 1'b1;
    wait (dut.state_q == dut.CHECK_FIRST);
    wait (access_valid == 1'b1);
    @(negedge clk);
    reg_req = 1'b0;
    host_wait(3.2 * 2.0 * CLOCK_HALF);
    if (reg_ack) begin
      $display("FAIL: withdrawn weight write acknowledged");
      errors++;
    end
    transfer(1'b0, 16'h0002, '0, rdata, latency);
    if (accesses.size() != 2) begin
      $display("FAIL: withdrawn weight and read gave %0d accesses", accesses.size());
      errors++;
    end else begin
      access_t first;
      access_t second;
      first = accesses.pop_front();
      second = accesses.pop_front();
      if (first.addr !== 16'h1020 || second.addr !== 16'h0002 || second.write) begin
        $display("FAIL: withdrawn weight then read: %h %h", first.addr, second.addr);
        errors++;
      end
      if (second.at - first.at < (WEIGHT_WRITE_CYCLES + 1) * 2.0 * CLOCK_HALF) begin
        $display("FAIL: read acted %0t after the weight write", second.at - first.at);
        errors++;
      end
    end
    accesses.delete();
    if (rdata !== {16'h0002, ~16'h0002}) begin
      $display("FAIL: read after withdrawal %h", rdata);
      errors++;
    end

    // host reset: request and address drop together right after the capture
    reg_write = 1'b1;
    reg_addr = 16'h0001;
    reg_wdata = 32'h1;
    host_wait(1.0);
    reg_req = 1'b1;
    wait (dut.state_q == dut.CHECK_FIRST);
    host_wait(0.5);
    reg_req = 1'b0;
    reg_addr = 16'h0000;
    reg_wdata = 32'h0;
    host_wait(10.0 * 2.0 * CLOCK_HALF);
    if (accesses.size() != 0) begin
      $display("FAIL: dropped request acted");
      errors++;
    end
    accesses.delete();

    // core reset during a weight write: access forgotten, request served after
    reg_write = 1'b1;
    reg_addr = 16'h1030;
    reg_wdata = 32'h0077_7777;
    host_wait(1.0);
    reg_req = 1'b1;
    wait (access_valid == 1'b1);
    host_wait(4.0 * 2.0 * CLOCK_HALF);
    rst_n = 1'b0;
    host_wait(0.1);
    if (reg_ack) begin
      $display("FAIL: reset kept ack");
      errors++;
    end
    // The access state takes the reset at the first clock edge after it.
    @(posedge clk);
    host_wait(0.1);
    if (dut.state_q != dut.IDLE || reg_ack) begin
      $display("FAIL: reset kept the access state or ack one edge on");
      errors++;
    end
    host_wait(3.0 * 2.0 * CLOCK_HALF);
    rst_n = 1'b1;
    accesses.delete();
    wait (reg_ack == 1'b1);
    if (accesses.size() != 1 || accesses[0].addr !== 16'h1030) begin
      $display("FAIL: request after reset not served once");
      errors++;
    end
    accesses.delete();
    host_wait(1.0);
    reg_req = 1'b0;
    wait (reg_ack == 1'b0);
    host_wait(3.5 * 2.0 * CLOCK_HALF);

    // back-to-back requests at the minimum spacing
    for (int i = 0; i < 20; i++) begin
      transfer(i % 2 == 1, 16'(i + 3), 32'(i * 7), rdata, latency);
      expect_access(i % 2 == 1, 16'(i + 3), 24'(i * 7), "back to back");
      if (i % 2 == 0 && rdata !== {16'(i + 3), ~16'(i + 3)}) begin
        $display("FAIL: back-to-back read %0d gave %h", i, rdata);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS: register port cases");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("FAIL: watchdog");
    $finish;
  end

endmodule
