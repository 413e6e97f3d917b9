// ============================================================================
// rap_sample_port.sv : sample input handshake and sample register
// ============================================================================

module rap_sample_port
  import rap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // downconverter side
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,

  // sequencer
  input  logic        beat_allowed,
  input  logic        mark_pulse_start,
  input  logic        mark_first_pulse,
  input  logic        mark_last_pulse,
  input  logic        mark_bank,
  output logic        accept,

  // sample register
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_pulse_start,
  output logic        beat_first_pulse,
  output logic        beat_last_pulse,
  output logic        beat_bank
);

  // ---------------------------------------------------------------------------
  // Ready with beat spacing
  // ---------------------------------------------------------------------------

  logic ready_q;
  logic spacing_done;

  assign accept = sample_valid && ready_q;

  generate
    if (BEAT_SPACING > 2) begin : g_spacing
      localparam int SPACING_BITS = $clog2(BEAT_SPACING);

      logic [SPACING_BITS-1:0] spacing_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          spacing_q <= '0;
        end else if (ready_q) begin
          spacing_q <= SPACING_BITS'(BEAT_SPACING - 2);
        end else if (spacing_q != '0) begin
          spacing_q <= spacing_q - 1'b1;
        end
      end

      assign spacing_done = (spacing_q == '0);
    end else begin : g_no_spacing
      assign spacing_done = 1'b1;
    end
  endgenerate

  // Ready is high for single cycles, BEAT_SPACING apart, whether or not a
  // beat is offered. The low cycle after each one lets the sequencer's
  // position and admission settle before ready rises again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (ready_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= spacing_done && beat_allowed;
    end
  end

  assign sample_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Sample register
  // ---------------------------------------------------------------------------

  // placed at the west end of the spine, next to the input pins
  logic        valid_q;
  logic [31:0] data_q;
  logic        pulse_start_q;
  logic        first_pulse_q;
  logic        last_pulse_q;
  logic        bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      pulse_start_q <= 1'b0;
      first_pulse_q <= 1'b0;
      last_pulse_q <= 1'b0;
    end else begin
      valid_q <= accept;
      pulse_start_q <= accept && mark_pulse_start;
      first_pulse_q <= accept && mark_first_pulse;
      last_pulse_q <= accept && mark_last_pulse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      bank_q <= 1'b0;
    end else if (accept) begin
      data_q <= sample_data;
      bank_q <= mark_bank;
    end
  end

  assign beat_valid = valid_q;
  assign beat_data = data_q;
  assign beat_pulse_start = pulse_start_q;
  assign beat_first_pulse = first_pulse_q;
  assign beat_last_pulse = last_pulse_q;
  assign beat_bank = bank_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  beat_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ready_q |=> !ready_q);

endmodule
