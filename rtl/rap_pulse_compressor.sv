// ============================================================================
// rap_pulse_compressor.sv : binary phase code correlator, I and Q
// ============================================================================

module rap_pulse_compressor
  import rap_pkg::*;
(
  input  logic                               clk,
  input  logic                               pass_clk,
  input  logic                               rst_n,

  input  logic [15:0]                        code,
  input  logic [3:0]                         code_length,

  input  logic                               sample_valid,
  input  logic                               sample_emit,
  input  logic [31:0]                        sample_data,

  output logic                               out_valid,
  output logic signed [COMPRESSED_WIDTH-1:0] out_i,
  output logic signed [COMPRESSED_WIDTH-1:0] out_q,
  output logic                               busy
);

  localparam int TAPS = 16;
  localparam int GROUPS_OF_FOUR = TAPS / 4;
  localparam int GROUP_WIDTH = SAMPLE_WIDTH + 2;

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  // Tap j holds x[g + 15 - j], so it takes chip k = 15 - j. A chip of -1 is
  // applied as the inverted sample, and the missing +1 of every such tap is
  // added once in the last stage.
  logic [TAPS-1:0] tap_enable;
  logic [TAPS-1:0] tap_negate;
  logic [4:0]      negate_count;

  always_comb begin
    negate_count = '0;
    for (int j = 0; j < TAPS; j++) begin
      tap_enable[j] = (4'(TAPS - 1 - j) <= code_length);
      tap_negate[j] = tap_enable[j] && code[TAPS-1-j];
      negate_count  = negate_count + 5'(tap_negate[j]);
    end
  end

  // The settings stay fixed through a pass, so the coefficients are simply
  // registered on every pass cycle.
  logic [TAPS-1:0] tap_enable_q;
  logic [TAPS-1:0] tap_negate_q;
  logic [4:0]      negate_count_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable_q   <= '0;
      tap_negate_q   <= '0;
      negate_count_q <= '0;
    end else begin
      tap_enable_q   <= tap_enable;
      tap_negate_q   <= tap_negate;
      negate_count_q <= negate_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample taps
  // ---------------------------------------------------------------------------

  // Register arrays are packed, so that every reading of the RTL and the
  // synthesized netlist give each flop the same name (taps_q[bit]).
  logic [TAPS-1:0][31:0] taps_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        taps_q[j] <= '0;
      end
    end else begin
      taps_q[0] <= sample_data;
      for (int j = 1; j < TAPS; j++) begin
        taps_q[j] <= taps_q[j-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group sums
  // ---------------------------------------------------------------------------

  logic signed [GROUP_WIDTH-1:0] group_i [GROUPS_OF_FOUR];
  logic signed [GROUP_WIDTH-1:0] group_q [GROUPS_OF_FOUR];

  always_comb begin
    for (int m = 0; m < GROUPS_OF_FOUR; m++) begin
      group_i[m] = '0;
      group_q[m] = '0;
      for (int n = 0; n < 4; n++) begin
        logic [15:0] term_i;
        logic [15:0] term_q;
        term_i = (taps_q[4*m+n][31:16] ^ {16{tap_negate_q[4*m+n]}}) & {16{tap_enable_q[4*m+n]}};
        term_q = (taps_q[4*m+n][15:0] ^ {16{tap_negate_q[4*m+n]}}) & {16{tap_enable_q[4*m+n]}};
        group_i[m] = group_i[m] + GROUP_WIDTH'($signed(term_i));
        group_q[m] = group_q[m] + GROUP_WIDTH'($signed(term_q));
      end
    end
  end

  // Packed, as the taps are; each element keeps its sign through group_t.
  typedef logic signed [GROUP_WIDTH-1:0] group_t;
  group_t [GROUPS_OF_FOUR-1:0] group_i_q;
  group_t [GROUPS_OF_FOUR-1:0] group_q_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < GROUPS_OF_FOUR; m++) begin
        group_i_q[m] <= '0;
        group_q_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < GROUPS_OF_FOUR; m++) begin
        group_i_q[m] <= group_i[m];
        group_q_q[m] <= group_q[m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  logic signed [COMPRESSED_WIDTH-1:0] total_i;
  logic signed [COMPRESSED_WIDTH-1:0] total_q;

  always_comb begin
    total_i = COMPRESSED_WIDTH'(negate_count_q);
    total_q = COMPRESSED_WIDTH'(negate_count_q);
    for (int m = 0; m < GROUPS_OF_FOUR; m++) begin
      total_i = total_i + COMPRESSED_WIDTH'(group_i_q[m]);
      total_q = total_q + COMPRESSED_WIDTH'(group_q_q[m]);
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= total_i;
      out_q <= total_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  // A gate's output is formed once its 16th sample is in the taps.
  logic taps_ready_q;
  logic group_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_ready_q  <= 1'b0;
      group_valid_q <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      taps_ready_q  <= sample_valid && sample_emit;
      group_valid_q <= taps_ready_q;
      out_valid     <= group_valid_q;
    end
  end

  assign busy = taps_ready_q || group_valid_q || out_valid;

endmodule
