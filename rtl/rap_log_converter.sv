// ============================================================================
// rap_log_converter.sv : Mitchell log2 of power sums, 5.11 format
// ============================================================================

module rap_log_converter
  import rap_pkg::*;
#(
  parameter int COUNT = GROUPS,
  parameter int TAG_WIDTH = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            in_valid,
  input  logic [COUNT-1:0][SUM_WIDTH-1:0] in_sum,
  input  logic [TAG_WIDTH-1:0]            in_tag,

  output logic                            out_valid,
  output logic [COUNT-1:0][LOG_WIDTH-1:0] out_log,
  output logic [TAG_WIDTH-1:0]            out_tag,
  output logic                            busy
);

  localparam int EXPONENT_BITS = $clog2(SUM_WIDTH);
  localparam int FRACTION_BITS = LOG_WIDTH - EXPONENT_BITS;

  // The sum register holds for two cycles because sums arrive at most every
  // second cycle, so the shift stage reads it a cycle after the encoder does.
  logic                                sum_valid_q;
  logic [TAG_WIDTH-1:0]                sum_tag_q;
  logic [COUNT-1:0][SUM_WIDTH-1:0]     sum_q;
  logic                                exponent_valid_q;
  logic [TAG_WIDTH-1:0]                exponent_tag_q;
  logic [COUNT-1:0][EXPONENT_BITS-1:0] exponent_q;
  logic                                log_valid_q;
  logic [TAG_WIDTH-1:0]                log_tag_q;
  logic [COUNT-1:0][LOG_WIDTH-1:0]     log_q;

  // ---------------------------------------------------------------------------
  // Valid and tag pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      exponent_valid_q <= 1'b0;
      log_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= in_valid;
      exponent_valid_q <= sum_valid_q;
      log_valid_q <= exponent_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_tag_q <= '0;
      sum_q <= '0;
    end else if (in_valid) begin
      sum_tag_q <= in_tag;
      sum_q <= in_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_tag_q <= '0;
    end else if (sum_valid_q) begin
      exponent_tag_q <= sum_tag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_tag_q <= '0;
    end else if (exponent_valid_q) begin
      log_tag_q <= exponent_tag_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Conversion
  // ---------------------------------------------------------------------------

  generate
    for (genvar i = 0; i < COUNT; i++) begin : g_lane
      logic [EXPONENT_BITS-1:0] leading_one;
      logic [SUM_WIDTH-1:0]     normalized;

      // leading one
      always_comb begin
        leading_one = '0;
        for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
          if (sum_q[i][bit_index]) begin
            leading_one = EXPONENT_BITS'(bit_index);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          exponent_q[i] <= '0;
        end else if (sum_valid_q) begin
          exponent_q[i] <= leading_one;
        end
      end

      // fraction below the leading one, zero-filled for small sums
      assign normalized = sum_q[i] << (~exponent_q[i]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          log_q[i] <= '0;
        end else if (exponent_valid_q) begin
          log_q[i] <= {exponent_q[i], normalized[SUM_WIDTH-2 -: FRACTION_BITS]};
        end
      end
    end
  endgenerate

  assign out_valid = log_valid_q;
  assign out_log = log_q;
  assign out_tag = log_tag_q;
  assign busy = sum_valid_q || exponent_valid_q || log_valid_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  input_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |=> !in_valid);

endmodule
