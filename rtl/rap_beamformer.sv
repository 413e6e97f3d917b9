// ============================================================================
// rap_beamformer.sv : complex MAC lanes for four beams
// ============================================================================

module rap_beamformer
  import rap_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic [31:0]                     in_data,
  input  logic                            in_pulse_start,
  input  logic                            in_first_pulse,
  input  logic                            in_last_pulse,

  output logic                            weight_take,
  output logic [3:0]                      weight_element,
  output logic [1:0]                      weight_phase,
  input  logic [LANES*2*WEIGHT_WIDTH-1:0] weight_lanes,

  output logic                            bf_valid,
  output logic [1:0]                      bf_beam,
  output logic [7:0]                      bf_gate,
  output logic [31:0]                     bf_data,
  output logic                            bf_first_pulse,
  output logic                            bf_last_pulse,
  output logic                            bf_pulse_end
);

  // Lane l works on beam l + LANES * phase, one phase a cycle.
  localparam int         PHASES       = GROUP_BEAMS / LANES;
  localparam logic [1:0] LAST_PHASE   = 2'(PHASES - 1);
  localparam int         WEIGHT_BITS  = 2 * WEIGHT_WIDTH;
  localparam int         SHIFT        = 11;
  localparam logic [3:0] LAST_ELEMENT = 4'(ELEMENTS - 1);
  localparam logic [7:0] LAST_GATE    = 8'(GATES - 1);

  // A complex product reaches 2^27 and the sum of sixteen 2^31.
  localparam int DOT_WIDTH = SAMPLE_WIDTH + WEIGHT_WIDTH + 1;
  localparam int ACC_WIDTH = DOT_WIDTH + 4;

  // Each sum starts at half an output step, so rounding is a plain shift.
  localparam logic signed [ACC_WIDTH-1:0] ROUND = ACC_WIDTH'(1 << (SHIFT - 1));

  function automatic logic [SAMPLE_WIDTH-1:0] round_sat(input logic signed [ACC_WIDTH-1:0] value);
    logic [ACC_WIDTH-SHIFT-SAMPLE_WIDTH:0] top;
    logic [SAMPLE_WIDTH-1:0] result;
    top = value[ACC_WIDTH-1:SHIFT+SAMPLE_WIDTH-1];
    result = value[SHIFT +: SAMPLE_WIDTH];
    if (top != '0 && top != '1) begin
      result = value[ACC_WIDTH-1] ? 16'h8001 : 16'h7FFF;
    end else if (result == 16'h8000) begin
      result = 16'h8001;
    end
    return result;
  endfunction

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [3:0] element_count_q;
  logic [7:0] gate_count_q;
  logic       pulse_first_q;
  logic       pulse_last_q;
  logic       beat_first;
  logic       beat_last;

  // The top sends pulse start only on element 0 of gate 0 and whole pulses
  // only, so the counters just wrap; pulse start carries the pulse flags.
  assign beat_first = in_pulse_start ? in_first_pulse : pulse_first_q;
  assign beat_last = in_pulse_start ? in_last_pulse : pulse_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_count_q <= '0;
      pulse_first_q   <= 1'b0;
      pulse_last_q    <= 1'b0;
    end else if (in_valid) begin
      element_count_q <= element_count_q + 1'b1;
      pulse_first_q   <= beat_first;
      pulse_last_q    <= beat_last;
    end
  end

  // The gate count and the output gate with its flags load together on a
  // vector's last beat.
  logic vector_end;
  logic vector_clk;

  assign vector_end = in_valid && (element_count_q == LAST_ELEMENT);

  // Each gate here also opens while the reset is asserted, so its registers
  // take their reset values at a clock edge too. A two-state simulation
  // that starts the reset low gives them no falling edge to act on.
  rap_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_count_q <= '0;
    end else begin
      gate_count_q <= gate_count_q + 1'b1;
    end
  end

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  logic op_valid_q;
  logic s1_valid_q;
  logic out_active_q;
  logic datapath_enable;
  logic datapath_clk;

  // Only the weights and the products stay on this clock, and they load on
  // weight_take or op_valid_q, both of which this enable covers.
  assign datapath_enable = in_valid || op_valid_q;

  rap_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic [1:0]                        op_phase_q;
  logic [3:0]                        op_element_q;
  logic                              op_more;
  logic [31:0]                       sample_q;
  logic [LANES-1:0][WEIGHT_BITS-1:0] lane_weight_q;

  assign op_more = op_valid_q && op_phase_q != LAST_PHASE;
  assign weight_take = in_valid || op_more;
  assign weight_phase = in_valid ? 2'd0 : op_phase_q + 1'b1;
  assign weight_element = in_valid ? element_count_q : op_element_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q   <= 1'b0;
      op_phase_q   <= '0;
      op_element_q <= '0;
    end else if (in_valid) begin
      op_valid_q   <= 1'b1;
      op_phase_q   <= '0;
      op_element_q <= element_count_q;
    end else if (op_more) begin
      op_phase_q <= op_phase_q + 1'b1;
    end else begin
      op_valid_q <= 1'b0;
    end
  end

  logic sample_clk;

  rap_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= in_data;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_weight_q <= '0;
    end else if (weight_take) begin
      lane_weight_q <= weight_lanes;
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic [1:0] s1_phase_q;
  logic       s1_start_q;
  logic       s1_end_q;
  logic signed [DOT_WIDTH-1:0] dot_re   [LANES];
  logic signed [DOT_WIDTH-1:0] dot_im   [LANES];
  // Register arrays are packed, so that every reading of the RTL and the
  // synthesized netlist give each flop the same name (dot_re_q[bit]); the
  // element types keep each element signed.
  typedef logic signed [DOT_WIDTH-1:0] dot_t;
  dot_t [LANES-1:0] dot_re_q;
  dot_t [LANES-1:0] dot_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_phase_q <= '0;
      s1_start_q <= 1'b0;
      s1_end_q   <= 1'b0;
    end else begin
      s1_valid_q <= op_valid_q;
      s1_phase_q <= op_phase_q;
      s1_start_q <= op_element_q == '0;
      s1_end_q   <= op_element_q == LAST_ELEMENT;
    end
  end

  // Both partial products of a part are summed in one tree before the stage
  // register, so only one carry chain is left per part.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [SAMPLE_WIDTH-1:0] sample_re;
      logic signed [SAMPLE_WIDTH-1:0] sample_im;
      logic signed [WEIGHT_WIDTH-1:0] weight_re;
      logic signed [WEIGHT_WIDTH-1:0] weight_im;
      sample_re = sample_q[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      sample_im = sample_q[SAMPLE_WIDTH-1:0];
      weight_re = lane_weight_q[lane][WEIGHT_BITS-1:WEIGHT_WIDTH];
      weight_im = lane_weight_q[lane][WEIGHT_WIDTH-1:0];
      dot_re[lane] = sample_re * weight_re - sample_im * weight_im;
      dot_im[lane] = sample_im * weight_re + sample_re * weight_im;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        dot_re_q[lane] <= '0;
        dot_im_q[lane] <= '0;
      end
    end else if (op_valid_q) begin
      for (int lane = 0; lane < LANES; lane++) begin
        dot_re_q[lane] <= dot_re[lane];
        dot_im_q[lane] <= dot_im[lane];
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  typedef logic signed [ACC_WIDTH-1:0] acc_t;
  acc_t [GROUP_BEAMS-1:0] acc_re_q;
  acc_t [GROUP_BEAMS-1:0] acc_im_q;
  logic signed [ACC_WIDTH-1:0] sum_re    [LANES];
  logic signed [ACC_WIDTH-1:0] sum_im    [LANES];
  logic        [1:0]           lane_beam [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [ACC_WIDTH-1:0] base_re;
      logic signed [ACC_WIDTH-1:0] base_im;
      lane_beam[lane] = 2'(lane + LANES * int'(s1_phase_q));
      base_re = s1_start_q ? ROUND : acc_re_q[lane_beam[lane]];
      base_im = s1_start_q ? ROUND : acc_im_q[lane_beam[lane]];
      sum_re[lane] = base_re + ACC_WIDTH'(dot_re_q[lane]);
      sum_im[lane] = base_im + ACC_WIDTH'(dot_im_q[lane]);
    end
  end

  // One gate for the beams of each phase, clocked from clk so that the
  // accumulators sit behind a single gate level.
  logic [PHASES-1:0] phase_load;
  logic [PHASES-1:0] phase_clk;

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    assign phase_load[phase] = s1_valid_q && (s1_phase_q == 2'(phase));

    rap_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_load[phase] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[phase])
    );
  end

  for (genvar beam = 0; beam < GROUP_BEAMS; beam++) begin : g_accumulator
    always_ff @(posedge phase_clk[beam / LANES] or negedge rst_n) begin
      if (!rst_n) begin
        acc_re_q[beam] <= '0;
        acc_im_q[beam] <= '0;
      end else begin
        acc_re_q[beam] <= sum_re[beam % LANES];
        acc_im_q[beam] <= sum_im[beam % LANES];
      end
    end
  end

  // ==========================================================================
  // Output stream
  // ==========================================================================

  // Beam 0 leaves in the cycle its sum is complete and one beam follows per
  // cycle. A beam completed in the same cycle comes from the adder, an earlier
  // one from its accumulator, which the next vector overwrites only later.
  logic                        emit_start;
  logic                        emit;
  logic [1:0]                  emit_beam;
  logic                        emit_from_sum;
  logic [1:0]                  out_beam_q;
  logic signed [ACC_WIDTH-1:0] emit_re;
  logic signed [ACC_WIDTH-1:0] emit_im;

  assign emit_start = s1_valid_q && s1_end_q && s1_phase_q == '0;
  assign emit = emit_start || out_active_q;
  assign emit_beam = emit_start ? 2'd0 : out_beam_q;
  assign emit_from_sum = s1_valid_q && s1_end_q && s1_phase_q == 2'(int'(emit_beam) / LANES);

  always_comb begin
    emit_re = acc_re_q[emit_beam];
    emit_im = acc_im_q[emit_beam];
    for (int lane = 0; lane < LANES; lane++) begin
      if (emit_from_sum && int'(emit_beam) % LANES == lane) begin
        emit_re = sum_re[lane];
        emit_im = sum_im[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active_q <= 1'b0;
      bf_valid     <= 1'b0;
      bf_pulse_end <= 1'b0;
    end else begin
      out_active_q <= emit && emit_beam != 2'd3;
      bf_valid     <= emit;
      bf_pulse_end <= emit && emit_beam == 2'd3 && bf_gate == LAST_GATE;
    end
  end

  // The last beats of two vectors are at least 32 cycles apart, so the gate
  // and flags can wait here while the vector drains.
  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_gate        <= '0;
      bf_first_pulse <= 1'b0;
      bf_last_pulse  <= 1'b0;
    end else begin
      bf_gate        <= gate_count_q;
      bf_first_pulse <= beat_first;
      bf_last_pulse  <= beat_last;
    end
  end

  // The beam numbers hold between vectors along with the data, which keeps
  // the accumulator selection still. Readers take bf_beam only with bf_valid.
  logic emit_clk;

  rap_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beam_q <= '0;
      bf_beam    <= '0;
      bf_data    <= '0;
    end else begin
      out_beam_q <= emit_beam + 1'b1;
      bf_beam    <= emit_beam;
      bf_data    <= {round_sat(emit_re), round_sat(emit_im)};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The checks wait for the first reset, since a gate-level run starts
  // every register at a random value.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_beat_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    in_valid |-> !op_more)
    else $error("beat arrived before the lanes finished the previous one");

  a_pulse_framing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    in_valid && in_pulse_start |-> element_count_q == '0 && gate_count_q == '0)
    else $error("pulse start inside a pulse");

  a_output_drained: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    emit_start |-> !out_active_q)
    else $error("vector completed while the previous one was leaving");
`endif

endmodule
