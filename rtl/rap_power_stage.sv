// ============================================================================
// rap_power_stage.sv : scaled and saturated power of a complex sample
// ============================================================================

module rap_power_stage
  import rap_pkg::*;
(
  input  logic                               clk,
  input  logic                               pass_clk,
  input  logic                               rst_n,

  input  logic [4:0]                         scale,

  input  logic                               in_valid,
  input  logic signed [COMPRESSED_WIDTH-1:0] in_i,
  input  logic signed [COMPRESSED_WIDTH-1:0] in_q,

  output logic                               out_early,
  output logic                               out_valid,
  output logic [POWER_WIDTH-1:0]             power,
  output logic                               busy
);

  localparam int HALF = COMPRESSED_WIDTH / 2;
  localparam int PRODUCT_WIDTH = 2 * HALF;
  localparam int SQUARE_WIDTH = 2 * COMPRESSED_WIDTH - 1;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each 20-bit square is split into 10-bit halves, y = h * 2^10 + l with h
  // signed and l unsigned, so y^2 = h^2 * 2^20 + 2hl * 2^10 + l^2.
  localparam int HIGH_SQUARE_WIDTH = SQUARE_WIDTH - PRODUCT_WIDTH;

  logic signed [HALF-1:0]          high_i;
  logic signed [HALF-1:0]          high_q;
  logic signed [HALF:0]            low_i;
  logic signed [HALF:0]            low_q;
  logic [HIGH_SQUARE_WIDTH-1:0]    high_high_i_q;
  logic [HIGH_SQUARE_WIDTH-1:0]    high_high_q_q;
  logic signed [PRODUCT_WIDTH-1:0] high_low_i_q;
  logic signed [PRODUCT_WIDTH-1:0] high_low_q_q;
  logic [PRODUCT_WIDTH-1:0]        low_low_i_q;
  logic [PRODUCT_WIDTH-1:0]        low_low_q_q;

  assign high_i = in_i[COMPRESSED_WIDTH-1:HALF];
  assign high_q = in_q[COMPRESSED_WIDTH-1:HALF];
  assign low_i  = {1'b0, in_i[HALF-1:0]};
  assign low_q  = {1'b0, in_q[HALF-1:0]};

  // Products keep only the bits they need: h^2 <= 2^18 fits 19 bits, and
  // |h * l| <= 512 * 1023 fits 20 signed bits.
  logic [HIGH_SQUARE_WIDTH-1:0]    high_high_i;
  logic [HIGH_SQUARE_WIDTH-1:0]    high_high_q;
  logic signed [PRODUCT_WIDTH-1:0] high_low_i;
  logic signed [PRODUCT_WIDTH-1:0] high_low_q;
  logic [PRODUCT_WIDTH-1:0]        low_low_i;
  logic [PRODUCT_WIDTH-1:0]        low_low_q;

  assign high_high_i = high_i * high_i;
  assign high_high_q = high_q * high_q;
  assign high_low_i  = high_i * low_i;
  assign high_low_q  = high_q * low_q;
  assign low_low_i   = in_i[HALF-1:0] * in_i[HALF-1:0];
  assign low_low_q   = in_q[HALF-1:0] * in_q[HALF-1:0];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high_i_q <= '0;
      high_high_q_q <= '0;
      high_low_i_q  <= '0;
      high_low_q_q  <= '0;
      low_low_i_q   <= '0;
      low_low_q_q   <= '0;
    end else begin
      high_high_i_q <= high_high_i;
      high_high_q_q <= high_high_q;
      high_low_i_q  <= high_low_i;
      high_low_q_q  <= high_low_q;
      low_low_i_q   <= low_low_i;
      low_low_q_q   <= low_low_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum of squares
  // ---------------------------------------------------------------------------

  // h^2 * 2^20 + l^2 is a plain concatenation, since l^2 < 2^20, which
  // leaves four terms. The sum is never negative and below 2^39, so the
  // 39-bit result of the wrapping sum is exact.
  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [SQUARE_WIDTH-1:0] square_sum_q;

  assign square_sum = {high_high_i_q, low_low_i_q}
                    + {high_high_q_q, low_low_q_q}
                    + (SQUARE_WIDTH'(high_low_i_q) << (HALF + 1))
                    + (SQUARE_WIDTH'(high_low_q_q) << (HALF + 1));

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum_q <= '0;
    end else begin
      square_sum_q <= square_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Scale and saturate
  // ---------------------------------------------------------------------------

  logic [SQUARE_WIDTH-1:0] shifted;
  logic                    overflow;

  assign shifted  = square_sum_q >> scale;
  assign overflow = |shifted[SQUARE_WIDTH-1:POWER_WIDTH];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= overflow ? {POWER_WIDTH{1'b1}} : shifted[POWER_WIDTH-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  logic product_valid_q;
  logic sum_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      sum_valid_q     <= product_valid_q;
      out_valid       <= sum_valid_q;
    end
  end

  // The integrator reads its sum one cycle ahead of the power.
  assign out_early = product_valid_q;
  assign busy      = product_valid_q || sum_valid_q || out_valid;

endmodule
