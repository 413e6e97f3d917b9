// ============================================================================
// rap_log_converter_tb.sv : log converter against the Mitchell formula
// ============================================================================

`timescale 1ns / 1ps

module rap_log_converter_tb;

  import rap_pkg::*;

  localparam int COUNT = 4;
  localparam int TAG_WIDTH = 8;
  localparam int STEPS = 4000;

  logic                            clk;
  logic                            rst_n;
  logic                            in_valid;
  logic [COUNT-1:0][SUM_WIDTH-1:0] in_sum;
  logic [TAG_WIDTH-1:0]            in_tag;
  logic                            out_valid;
  logic [COUNT-1:0][LOG_WIDTH-1:0] out_log;
  logic [TAG_WIDTH-1:0]            out_tag;
  logic                            busy;

  rap_log_converter #(
    .COUNT     (COUNT),
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sum    (in_sum),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_log   (out_log),
    .out_tag   (out_tag),
    .busy      (busy)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] mitchell(input logic [31:0] sum);
    int exponent;
    logic [31:0] fraction;
    if (sum == 0) begin
      return 16'd0;
    end
    exponent = 0;
    for (int i = 0; i < 32; i++) begin
      if (sum[i]) begin
        exponent = i;
      end
    end
    if (exponent >= 11) begin
      fraction = (sum >> (exponent - 11)) & 32'h7FF;
    end else begin
      fraction = (sum << (11 - exponent)) & 32'h7FF;
    end
    return 16'(exponent * 2048 + int'(fraction));
  endfunction

  function automatic logic [31:0] pick_sum(input int step, input int lane);
    logic [31:0] value;
    int shift;
    case ((step + lane) % 8)
      0: value = 32'd0;
      1: value = 32'd1 << ($urandom % 32);
      2: value = (32'd1 << ($urandom % 32)) - 32'd1;
      3: value = 32'hFFFF_FFFF;
      default: begin
        shift = $urandom % 32;
        value = $urandom >> shift;
      end
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------

  logic [COUNT-1:0][LOG_WIDTH-1:0] expected_log [$];
  logic [TAG_WIDTH-1:0]            expected_tag [$];
  int                              errors;
  int                              checked;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_log.size() == 0) begin
        $display("FAIL: output with nothing expected");
        errors++;
      end else begin
        logic [COUNT-1:0][LOG_WIDTH-1:0] want;
        logic [TAG_WIDTH-1:0] want_tag;
        want = expected_log.pop_front();
        want_tag = expected_tag.pop_front();
        if (out_log !== want || out_tag !== want_tag) begin
          $display("FAIL: log %h tag %h, expected %h tag %h", out_log, out_tag, want, want_tag);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sum = '0;
    in_tag = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int step = 0; step < STEPS; step++) begin
      logic [COUNT-1:0][LOG_WIDTH-1:0] want;
      in_valid <= 1'b1;
      for (int lane = 0; lane < COUNT; lane++) begin
        in_sum[lane] <= pick_sum(step, lane);
      end
      in_tag <= TAG_WIDTH'(step);
      #1;
      for (int lane = 0; lane < COUNT; lane++) begin
        want[lane] = mitchell(in_sum[lane]);
      end
      expected_log.push_back(want);
      expected_tag.push_back(in_tag);
      @(posedge clk);
      in_valid <= 1'b0;
      repeat (1 + (step % 3 == 0 ? 1 : 0)) @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (expected_log.size() != 0) begin
      $display("FAIL: %0d results missing", expected_log.size());
      errors++;
    end
    if (errors == 0 && checked == STEPS) begin
      $display("PASS: %0d steps of %0d sums", checked, COUNT);
    end else begin
      $error("FAIL: %0d errors, %0d checked", errors, checked);
    end
    $finish;
  end

endmodule
