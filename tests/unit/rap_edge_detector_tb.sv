// ============================================================================
// rap_edge_detector_tb.sv : floor and leading edge against the formula
// ============================================================================

`timescale 1ns / 1ps

module rap_edge_detector_tb;

  import rap_pkg::*;

  localparam int BEAMS = GROUPS * GROUP_BEAMS;
  localparam int DUMPS = 60;

  logic                                 clk;
  logic                                 rst_n;
  logic [2:0]                           window_log;
  logic [15:0]                          threshold;
  logic                                 step_valid;
  logic                                 step_window;
  logic                                 step_window_last;
  logic [1:0]                           step_beam;
  logic [7:0]                           step_count;
  logic [GROUPS-1:0][LOG_WIDTH-1:0]     step_log;
  logic [BEAMS-1:0][LOG_WIDTH-1:0]      edge_gate;
  logic                                 busy;

  rap_edge_detector dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .window_log       (window_log),
    .threshold        (threshold),
    .step_valid       (step_valid),
    .step_window      (step_window),
    .step_window_last (step_window_last),
    .step_beam        (step_beam),
    .step_count       (step_count),
    .step_log         (step_log),
    .edge_gate        (edge_gate),
    .busy             (busy)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  logic [15:0] profile [BEAMS][GATES];
  logic [15:0] expected_edge [BEAMS];
  int          errors;

  // ---------------------------------------------------------------------------
  // Profiles
  // ---------------------------------------------------------------------------

  // Noise around a base level, then clutter from a chosen gate on. Some beams
  // get short bursts of two gates to check that a run must reach three.
  task automatic make_profiles(input int dump);
    for (int beam = 0; beam < BEAMS; beam++) begin
      int base;
      int start;
      int kind;
      base = 16'h4000 + ($urandom % 16'h2000);
      kind = (dump + beam) % 7;
      case (kind)
        0: start = 0;
        1: start = 1;
        2: start = 2;
        3: start = 253;
        4: start = 300;
        default: start = $urandom % 256;
      endcase
      for (int gate = 0; gate < GATES; gate++) begin
        int value;
        value = base + ($urandom % 16'h0400);
        if (gate >= start) begin
          value = value + 16'h1800;
        end
        if (kind == 6 && gate % 5 < 2) begin
          value = value + 16'h1800;
        end
        if (dump % 11 == 10) begin
          value = 16'hFFFF - ($urandom % 4);
        end
        if (dump % 13 == 12) begin
          value = $urandom % 8;
        end
        profile[beam][gate] = 16'(value > 16'hFFFF ? 16'hFFFF : value);
      end
    end
  endtask

  task automatic reference(input int window_start);
    for (int beam = 0; beam < BEAMS; beam++) begin
      longint sum;
      longint level;
      sum = 0;
      for (int i = 0; i < (1 << window_log); i++) begin
        sum += profile[beam][(window_start + i) % 256];
      end
      level = (sum >> window_log) + threshold;
      expected_edge[beam] = 16'hFFFF;
      for (int gate = 253; gate >= 0; gate--) begin
        if (profile[beam][gate] > level && profile[beam][gate + 1] > level && profile[beam][gate + 2] > level) begin
          expected_edge[beam] = 16'(gate);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Dump in collector order
  // ---------------------------------------------------------------------------

  task automatic send_step(input logic window, input logic last_window, input int beam_local, input int count, input int gate);
    step_valid <= 1'b1;
    step_window <= window;
    step_window_last <= last_window;
    step_beam <= 2'(beam_local);
    step_count <= 8'(count);
    for (int group = 0; group < GROUPS; group++) begin
      step_log[group] <= profile[group * GROUP_BEAMS + beam_local][gate];
    end
    @(posedge clk);
    step_valid <= 1'b0;
    step_log <= 'x;
    repeat (1 + ($urandom % 3 == 0 ? $urandom % 3 : 0)) @(posedge clk);
  endtask

  task automatic send_dump(input int window_start);
    for (int beam_local = 0; beam_local < GROUP_BEAMS; beam_local++) begin
      for (int i = 0; i < (1 << window_log); i++) begin
        send_step(1'b1, i == (1 << window_log) - 1, beam_local, i, (window_start + i) % 256);
      end
      for (int gate = 0; gate < GATES; gate++) begin
        send_step(1'b0, 1'b0, beam_local, gate, gate);
      end
    end
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    step_valid = 1'b0;
    step_window = 1'b0;
    step_window_last = 1'b0;
    step_beam = '0;
    step_count = '0;
    step_log = '0;
    window_log = '0;
    threshold = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int dump = 0; dump < DUMPS; dump++) begin
      int window_start;
      window_start = $urandom % 256;
      window_log = 3'(dump % 8);
      threshold = (dump % 5 == 0) ? 16'd0 : 16'(16'h0800 + $urandom % 16'h0800);
      if (dump % 17 == 16) begin
        threshold = 16'hFFFF;
      end
      make_profiles(dump);
      reference(window_start);
      send_dump(window_start);
      repeat (2) @(posedge clk);
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (edge_gate[beam] !== expected_edge[beam]) begin
          $display("FAIL: dump %0d beam %0d edge %h, expected %h", dump, beam, edge_gate[beam], expected_edge[beam]);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("PASS: %0d dumps of %0d beams", DUMPS, BEAMS);
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
