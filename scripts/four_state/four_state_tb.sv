// ============================================================================
// four_state_tb.sv : control outputs known from reset on
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real PERIOD = 8.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  PULSE_BEATS = 16 * 256;
  localparam int  MAP_BEATS = 2048 + 8;
  localparam int  MAP_TIMEOUT = 40000;
  localparam int  ACK_TIMEOUT = 400;
  localparam int  MAX_REPORTS = 10;

  localparam logic [15:0] ID_ADDRESS      = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;
  localparam logic [31:0] ID_VALUE        = 32'h5241_5001;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        map_valid;
  logic        map_ready = 1'b0;
  logic [31:0] map_data;
  logic        map_last;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  rap_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .map_last     (map_last),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "sample_ready", "map_valid", "map_last", "reg_ack",
    "u_group0.pw_valid", "u_group1.pw_valid", "u_group2.pw_valid", "u_group3.pw_valid"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {dut.u_group3.pw_valid, dut.u_group2.pw_valid, dut.u_group1.pw_valid,
                     dut.u_group0.pw_valid, reg_ack, map_last, map_valid, sample_ready};

  // map_last is a data bit of the map beat and need not be low in reset.
  localparam logic [CONTROLS-1:0] LOW_IN_RESET = 8'b1111_1011;

  // --------------------------------------------------------------------------
  // Checks at every falling edge
  // --------------------------------------------------------------------------

  bit  checking = 1'b0;
  int  cycles_checked = 0;
  int  unknown_faults = 0;
  int  reset_faults = 0;
  int  data_faults = 0;
  int  control_reports [CONTROLS];
  int  control_toggles [CONTROLS];
  logic [CONTROLS-1:0] previous;

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown_faults++;
          control_reports[index]++;
          if (control_reports[index] <= MAX_REPORTS) begin
            $error("%s is %b at %0t (rst_n %b)", CONTROL_NAMES[index], controls[index], $time, rst_n);
          end
        end else if (rst_n === 1'b0 && LOW_IN_RESET[index] && controls[index] !== 1'b0) begin
          reset_faults++;
          control_reports[index]++;
          if (control_reports[index] <= MAX_REPORTS) begin
            $error("%s is high in reset at %0t", CONTROL_NAMES[index], $time);
          end
        end
        if (!$isunknown(previous[index]) && previous[index] !== controls[index]) begin
          control_toggles[index]++;
        end
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        data_faults++;
        if (data_faults <= MAX_REPORTS) begin
          $error("reg_rdata is %h with reg_ack at %0t", reg_rdata, $time);
        end
      end
      previous = controls;
    end
  end

  // --------------------------------------------------------------------------
  // Sample source and map sink
  // --------------------------------------------------------------------------

  bit          streaming = 1'b0;
  int          beats_accepted = 0;
  int          map_beats = 0;
  int          maps_ended = 0;
  logic [31:0] lfsr = 32'h1234_5678;

  always @(posedge clk) begin
    if (sample_valid && sample_ready === 1'b1) begin
      beats_accepted++;
    end
    if (map_valid === 1'b1 && map_ready) begin
      map_beats++;
      if (map_last === 1'b1) begin
        maps_ended++;
      end
    end
  end

  // New data after each accepted beat. Every fifth cycle the sink refuses,
  // so that the map port holds a beat.
  always @(negedge clk) begin
    if (sample_valid && sample_ready === 1'b1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sample_data <= lfsr;
    end
    sample_valid <= streaming;
    if (checking && rst_n === 1'b1 && streaming) begin
      map_ready <= (cycles_checked % 5) != 0;
    end
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $error("no reg_ack within %0d cycles for address %h", ACK_TIMEOUT, address);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $error("reg_ack still high %0d cycles after the request fell", ACK_TIMEOUT);
    end
    repeat (4) @(negedge clk);
  endtask

  // The reset falls 1 ns after a falling edge, so that the check at that
  // edge does not race the asynchronous clear that it starts.
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  int          waited;

  initial begin
    foreach (control_reports[index]) begin
      control_reports[index] = 0;
      control_toggles[index] = 0;
    end

    $timeformat(-9, 1, " ns", 0);

    // Power-up in reset. Checks start at the first falling edge, once the
    // asynchronous reset has had a clock edge behind it.
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Idle, then the map sink wakes up
    repeat (64) @(negedge clk);
    map_ready = 1'b1;

    register_access(1'b0, ID_ADDRESS, '0, read_data);
    if (read_data !== ID_VALUE) begin
      $error("ID reads %h", read_data);
      data_faults++;
    end

    // One pulse a dwell from the reset settings, with unwritten weights
    register_access(1'b1, CONTROL_ADDRESS, 32'd1, read_data);
    streaming = 1'b1;
    waited = 0;
    while (maps_ended == 0 && waited < MAP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (maps_ended == 0) begin
      $error("no map ended within %0d cycles (%0d beats in, %0d map beats out)",
             MAP_TIMEOUT, beats_accepted, map_beats);
    end

    // Reset in mid-traffic, then a request in the first cycle after it
    repeat (100) @(negedge clk);
    apply_reset(4);
    register_access(1'b0, CONTROL_ADDRESS, '0, read_data);
    if (read_data !== 32'd0) begin
      $error("CONTROL reads %h after the reset", read_data);
      data_faults++;
    end
    repeat (200) @(negedge clk);
    streaming = 1'b0;
    repeat (16) @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      $display("  %s changed %0d times", CONTROL_NAMES[index], control_toggles[index]);
    end
    if (unknown_faults == 0 && reset_faults == 0 && data_faults == 0 && maps_ended > 0) begin
      $display("FOUR-STATE PASS: %0d cycles checked, %0d beats in, %0d map beats, %0d maps",
               cycles_checked, beats_accepted, map_beats, maps_ended);
      $finish;
    end
    $fatal(1, "FOUR-STATE FAIL: %0d unknown controls, %0d high in reset, %0d data faults, %0d maps",
           unknown_faults, reset_faults, data_faults, maps_ended);
  end

endmodule
