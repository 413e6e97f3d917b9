// ============================================================================
// rap_group_compare.sv : partition pins against the released partition
// ============================================================================

`timescale 1ns / 1ps

module rap_group_compare (
  input logic        clk,
  input logic        rst_n,

  input logic        bc_valid,
  input logic [31:0] bc_data,
  input logic        bc_pulse_start,
  input logic        bc_first_pulse,
  input logic        bc_last_pulse,
  input logic        bc_bank,

  input logic        cfg_valid,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_data,

  input logic        pw_valid,
  input logic [31:0] pw_data,
  input logic        pw_ready,

  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out
);

  // Mismatches past this many are counted but not printed.
  localparam int SHOWN = 10;

  // --------------------------------------------------------------------------
  // Released partition on the same inputs
  // --------------------------------------------------------------------------

  logic        release_pw_valid;
  logic [31:0] release_pw_data;
  logic [3:0]  release_scan_out;

  release_rap_group u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_pulse_start (bc_pulse_start),
    .bc_first_pulse (bc_first_pulse),
    .bc_last_pulse  (bc_last_pulse),
    .bc_bank        (bc_bank),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .pw_valid       (release_pw_valid),
    .pw_data        (release_pw_data),
    .pw_ready       (pw_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  string  instance_name;
  longint cycles = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint unknown = 0;

  initial
    instance_name = $sformatf("%m");

  task automatic judge(input string pin, input logic [31:0] now, input logic [31:0] released);
    if (now === released)
      return;
    mismatches++;
    if (mismatches <= SHOWN)
      $error("COMPARE MISMATCH %s cycle %0d (%0.3f ns) pin %s: released 0x%h, current 0x%h",
             instance_name, cycles, $realtime, pin, released, now);
  endtask

  // Both edges are judged, the rising one before its own updates land. An
  // unknown bit matches only an unknown bit, so the edges at which the
  // release shows one are counted.
  task automatic judge_pins();
    compared++;
    if ($isunknown({release_pw_valid, release_pw_data, release_scan_out}))
      unknown++;
    judge("pw_valid", 32'(pw_valid), 32'(release_pw_valid));
    judge("pw_data", pw_data, release_pw_data);
    judge("scan_out", 32'(scan_out), 32'(release_scan_out));
  endtask

  always @(posedge clk) begin
    cycles++;
    judge_pins();
  end

  always @(negedge clk)
    judge_pins();

  final begin
    $display("COMPARE %s: %0d cycles, %0d edges, %0d mismatches, %0d edges with unknown bits",
             instance_name, cycles, compared, mismatches, unknown);
    if (cycles == 0)
      $error("COMPARE %s: no cycle compared", instance_name);
    if (mismatches > SHOWN)
      $error("COMPARE MISMATCH %s: %0d mismatches in all", instance_name, mismatches);
  end

endmodule

bind rap_group rap_group_compare u_release_compare (
  .clk            (clk),
  .rst_n          (rst_n),
  .bc_valid       (bc_valid),
  .bc_data        (bc_data),
  .bc_pulse_start (bc_pulse_start),
  .bc_first_pulse (bc_first_pulse),
  .bc_last_pulse  (bc_last_pulse),
  .bc_bank        (bc_bank),
  .cfg_valid      (cfg_valid),
  .cfg_addr       (cfg_addr),
  .cfg_data       (cfg_data),
  .pw_valid       (pw_valid),
  .pw_data        (pw_data),
  .pw_ready       (pw_ready),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
