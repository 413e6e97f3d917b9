// ============================================================================
// rap_pass_control.sv : pass and dump scheduling for one engine
// ============================================================================

module rap_pass_control
  import rap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       bf_valid,
  input  logic       bf_pulse_end,
  input  logic       bf_first_pulse,
  input  logic       bf_last_pulse,
  input  logic       write_buffer,

  input  logic       datapath_busy,
  input  logic       dump_done,

  output logic       engine_busy,
  output logic       pass_active,
  output logic       pass_buffer,
  output logic       pass_first,
  output logic       dump_active,
  output logic       active_parity,

  output logic       issue_valid,
  output logic [1:0] issue_beam,
  output logic [8:0] issue_step
);

  // Each beam takes 256 samples and then 15 zeros, which flush the
  // compressor's taps past gate 255.
  localparam int STEP_LAST = GATES + 15 - 1;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    PASS = 2'd1,
    DUMP = 2'd2
  } state_t;

  // ---------------------------------------------------------------------------
  // Dwell parity along the beamformer output
  // ---------------------------------------------------------------------------

  logic stream_parity_q;
  logic pulse_parity;

  assign pulse_parity = bf_first_pulse ? !stream_parity_q : stream_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_parity_q <= 1'b1;
    end else if (bf_valid && bf_pulse_end) begin
      stream_parity_q <= pulse_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass request of a finished pulse
  // ---------------------------------------------------------------------------

  logic   request_q;
  logic   request_buffer_q;
  logic   request_first_q;
  logic   request_last_q;
  logic   request_parity_q;
  state_t state_q;
  logic   start_pass;

  assign start_pass = (state_q == IDLE) && request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q        <= 1'b0;
      request_buffer_q <= 1'b0;
      request_first_q  <= 1'b0;
      request_last_q   <= 1'b0;
      request_parity_q <= 1'b0;
    end else if (bf_valid && bf_pulse_end) begin
      request_q        <= 1'b1;
      request_buffer_q <= write_buffer;
      request_first_q  <= bf_first_pulse;
      request_last_q   <= bf_last_pulse;
      request_parity_q <= pulse_parity;
    end else if (start_pass) begin
      request_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------------

  logic issuing_q;
  logic pass_last_q;
  logic pass_done;

  assign pass_done = (state_q == PASS) && !issuing_q && !datapath_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (start_pass) begin
      state_q <= PASS;
    end else if (pass_done) begin
      state_q <= pass_last_q ? DUMP : IDLE;
    end else if ((state_q == DUMP) && dump_done) begin
      state_q <= IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_buffer   <= 1'b0;
      pass_first    <= 1'b0;
      pass_last_q   <= 1'b0;
      active_parity <= 1'b0;
    end else if (start_pass) begin
      pass_buffer   <= request_buffer_q;
      pass_first    <= request_first_q;
      pass_last_q   <= request_last_q;
      active_parity <= request_parity_q;
    end
  end

  assign engine_busy = (state_q != IDLE);
  assign pass_active = (state_q == PASS);
  assign dump_active = (state_q == DUMP);

  // ---------------------------------------------------------------------------
  // Read order of a pass
  // ---------------------------------------------------------------------------

  logic [1:0] beam_q;
  logic [8:0] step_q;
  logic       issue_load;
  logic       issue_clk;

  assign issue_load = start_pass || issuing_q;

  // Each gate here also opens while the reset is asserted, so its registers
  // take their reset values at a clock edge too. A two-state simulation
  // that starts the reset low gives them no falling edge to act on.
  rap_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      beam_q    <= '0;
      step_q    <= '0;
    end else if (start_pass) begin
      issuing_q <= 1'b1;
      beam_q    <= '0;
      step_q    <= '0;
    end else begin
      if (step_q == 9'(STEP_LAST)) begin
        step_q <= '0;
        beam_q <= beam_q + 2'd1;
        if (beam_q == 2'd3) begin
          issuing_q <= 1'b0;
        end
      end else begin
        step_q <= step_q + 9'd1;
      end
    end
  end

  assign issue_valid = issuing_q;
  assign issue_beam  = beam_q;
  assign issue_step  = step_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks wait for the first reset, since a gate-level run starts
  // every register at a random value.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top holds each pulse until the engine has finished the pulse two
  // before it, so a second request never waits behind the first.
  request_single : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (bf_valid && bf_pulse_end) |-> !request_q);

  // A pulse never overwrites the buffer of a pass that is waiting or running.
  write_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bf_valid |-> !((pass_active && (pass_buffer == write_buffer))
                   || (request_q && (request_buffer_q == write_buffer))));
`endif

endmodule
