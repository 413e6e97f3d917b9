// ============================================================================
// rap_profile_collector.sv : lockstep handshake of the four dump streams
// ============================================================================

module rap_profile_collector
  import rap_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // partition dump streams
  input  logic [GROUPS-1:0] pw_valid,
  output logic [GROUPS-1:0] pw_ready,

  // dump settings
  input  logic [2:0]        window_log,
  output logic              dump_parity,

  // map port
  input  logic              map_room,
  input  logic              edges_written,

  // gate step
  output logic              step_valid,
  output logic              step_window,
  output logic              step_window_last,
  output logic              step_dump_last,
  output logic [1:0]        step_beam,
  output logic [7:0]        step_count,
  output logic              dump_done,
  output logic              busy
);

  // ---------------------------------------------------------------------------
  // Step position
  // ---------------------------------------------------------------------------

  // per local beam: window gates, then gates 0 to 255
  logic       window_q;
  logic [7:0] count_q;
  logic [1:0] beam_q;
  logic       parity_q;
  logic       drain_q;

  logic [7:0] window_last_count;
  logic       window_last;
  logic       beam_last;
  logic       dump_last;

  assign window_last_count = 8'((9'd1 << window_log) - 9'd1);
  assign window_last = window_q && (count_q == window_last_count);
  assign beam_last = !window_q && (count_q == 8'hFF);
  assign dump_last = beam_last && (beam_q == 2'd3);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // pw_ready leaves from one register per partition. It first rises when all
  // four streams are valid. After a taken step it stays high, since every
  // integrator offers its next sum on the following edge, so a step takes two
  // cycles and every partition still moves on the same edge. While it waits
  // for that offer, the room for a gate step's beats is checked again.
  logic [GROUPS-1:0] ready_q;
  logic              all_valid;
  logic              step_taken;
  logic              step_room;
  logic              ready_next;

  assign all_valid = &pw_valid;
  assign step_taken = &(ready_q & pw_valid);
  assign step_room = !drain_q && (window_q || map_room);

  always_comb begin
    if (step_taken) begin
      ready_next = !dump_last;
    end else if (ready_q != '0) begin
      ready_next = step_room;
    end else begin
      ready_next = all_valid && step_room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {GROUPS{ready_next}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b1;
      count_q <= '0;
      beam_q <= '0;
      parity_q <= 1'b0;
    end else if (step_taken) begin
      if (window_last) begin
        window_q <= 1'b0;
        count_q <= '0;
      end else if (beam_last) begin
        window_q <= 1'b1;
        count_q <= '0;
        beam_q <= beam_q + 2'd1;
        if (dump_last) begin
          parity_q <= !parity_q;
        end
      end else begin
        count_q <= count_q + 8'd1;
      end
    end
  end

  // The next dump waits until this dump's edge beats are in the map queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
    end else if (step_taken && dump_last) begin
      drain_q <= 1'b1;
    end else if (edges_written) begin
      drain_q <= 1'b0;
    end
  end

  assign pw_ready = ready_q;
  assign dump_parity = parity_q;

  assign step_valid = step_taken;
  assign step_window = window_q;
  assign step_window_last = window_last;
  assign step_dump_last = dump_last;
  assign step_beam = beam_q;
  assign step_count = count_q;
  assign dump_done = step_taken && dump_last;

  // Keeps the gated clock running until the handshake and drain registers
  // are idle, so that none of them is frozen while asserted.
  assign busy = (pw_valid != '0) || (ready_q != '0) || drain_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  lockstep_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (ready_q != '0) |-> (all_valid || (pw_valid == '0)));
  lockstep_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (ready_q == '0) || (ready_q == '1));

endmodule
