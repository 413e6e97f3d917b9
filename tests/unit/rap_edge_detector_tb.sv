// ============================================================================
// rap_edge_detector_tb.sv : floor and leading edge against the formula
// ============================================================================

`timescale 1ns / 1ps

module rap_edge_detector_tb;

  import rap_pkg::*;

  localparam int BEAMS = GROUPS * GROUP_BEAMS;
  localparam int DUMPS = 60;
  localparam int BLANK_DUMPS = 6;
  localparam int BLANK_CHOICE [BLANK_DUMPS] = '{0, 1, 117, 253, 254, 255};

  logic                                 clk;
  logic                                 rst_n;
  logic [2:0]                           window_log;
  logic [15:0]                          threshold;
  logic [7:0]                           blank;
  logic [7:0]                           later_blank;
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
    .blank            (blank),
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

  // Short bursts placed against BLANK. Every gate outside a burst stays below
  // the level and every gate inside one stays above it, as long as the floor
  // window misses the bursts.
  task automatic add_burst(input int beam, input int first, input int last);
    for (int gate = first; gate <= last; gate++) begin
      if (gate >= 0 && gate < GATES) begin
        profile[beam][gate] = profile[beam][gate] + 16'h1800;
      end
    end
  endtask

  task automatic make_blank_profiles(input int dump);
    int b;
    b = int'(blank);
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int gate = 0; gate < GATES; gate++) begin
        profile[beam][gate] = 16'(16'h4000 + ($urandom % 16'h0400));
      end
      case ((beam + dump) % 8)
        0: add_burst(beam, b, b + 5);
        1: add_burst(beam, b + 1, b + 6);
        2: add_burst(beam, 253, 255);
        3: add_burst(beam, b - 2, b);
        4: add_burst(beam, b - 1, b + 1);
        5: add_burst(beam, b - 1, b + 2);
        6: begin
          add_burst(beam, b - 3, b - 1);
          add_burst(beam, b + 5, b + 9);
        end
        default: begin
        end
      endcase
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
      for (int gate = 253; gate >= int'(blank); gate--) begin
        if (profile[beam][gate] > level && profile[beam][gate + 1] > level && profile[beam][gate + 2] > level) begin
          expected_edge[beam] = 16'(gate);
        end
      end
    end
  endtask

  // The edge that each burst pattern was built to give, so that a pattern the
  // floor has swallowed fails instead of passing as a case without an edge.
  function automatic logic [15:0] intended_edge(input int kind, input int b);
    int gate;
    case (kind)
      0: gate = b;
      1: gate = b + 1;
      2: gate = (b <= 253) ? 253 : 256;
      5: gate = b;
      6: gate = b + 5;
      default: gate = 256;
    endcase
    return (gate <= 253) ? 16'(gate) : 16'hFFFF;
  endfunction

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

  // BLANK moves to the next dump's value right after the last beam's floor,
  // earlier than the top ever moves it.
  task automatic send_dump(input int window_start);
    for (int beam_local = 0; beam_local < GROUP_BEAMS; beam_local++) begin
      for (int i = 0; i < (1 << window_log); i++) begin
        send_step(1'b1, i == (1 << window_log) - 1, beam_local, i, (window_start + i) % 256);
      end
      if (beam_local == GROUP_BEAMS - 1) begin
        blank <= later_blank;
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
    blank = '0;
    later_blank = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int dump = 0; dump < BLANK_DUMPS + DUMPS; dump++) begin
      int window_start;
      later_blank = 8'($urandom);
      if (dump < BLANK_DUMPS) begin
        blank = 8'(BLANK_CHOICE[dump]);
        window_start = (int'(blank) + 64) % 256;
        window_log = 3'(dump % 6);
        threshold = 16'h0800;
        make_blank_profiles(dump);
      end else begin
        case (dump % 4)
          0: blank = 8'd0;
          1: blank = 8'($urandom);
          2: blank = 8'(253 + $urandom % 3);
          default: blank = 8'($urandom % 8);
        endcase
        window_start = $urandom % 256;
        window_log = 3'(dump % 8);
        threshold = (dump % 5 == 0) ? 16'd0 : 16'(16'h0800 + $urandom % 16'h0800);
        if (dump % 17 == 16) begin
          threshold = 16'hFFFF;
        end
        make_profiles(dump);
      end
      reference(window_start);
      if (dump < BLANK_DUMPS) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          if ((beam + dump) % 8 != 7 && expected_edge[beam] !== intended_edge((beam + dump) % 8, int'(blank))) begin
            $display("FAIL: dump %0d beam %0d pattern gives %h, built for %h", dump, beam, expected_edge[beam], intended_edge((beam + dump) % 8, int'(blank)));
            errors++;
          end
        end
      end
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
      $display("PASS: %0d dumps of %0d beams", BLANK_DUMPS + DUMPS, BEAMS);
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
