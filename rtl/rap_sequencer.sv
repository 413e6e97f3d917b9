// ============================================================================
// rap_sequencer.sv : stream framing, bank swap and pass scheduling
// ============================================================================

module rap_sequencer
  import rap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       held_rst_n,

  // settings
  input  logic       control_enable,
  input  logic [7:0] dwell_setting,
  input  logic [7:0] step_setting,

  // events
  input  logic       accept,
  input  logic       dump_done,
  input  logic       map_done,

  // next beat
  output logic       beat_allowed,
  output logic       mark_pulse_start,
  output logic       mark_first_pulse,
  output logic       mark_last_pulse,
  output logic       mark_bank,
  output logic       dwell_start,

  // status
  output logic       running,
  output logic       active_bank,
  output logic       swap_window,
  output logic       dump_busy
);

  localparam int ELEMENT_BITS = $clog2(ELEMENTS);
  localparam int GATE_BITS = $clog2(GATES);

  // ---------------------------------------------------------------------------
  // Position of the next beat
  // ---------------------------------------------------------------------------

  logic                    running_q;
  logic [ELEMENT_BITS-1:0] element_q;
  logic [GATE_BITS-1:0]    gate_q;
  logic [7:0]              pulse_q;
  logic [7:0]              dwell_q;
  logic [7:0]              dwell_pulses_q;
  logic [7:0]              step_dwells_q;
  logic                    bank_q;

  logic       vector_first;
  logic       vector_last;
  logic       pulse_first;
  logic       pulse_last;
  logic       dwell_first;
  logic [7:0] pulses_minus_one;
  logic       dwell_last_pulse;
  logic       step_last_dwell;
  logic       step_last_vector;
  logic       bank_swap;

  assign vector_first = (element_q == '0);
  assign vector_last = (element_q == ELEMENT_BITS'(ELEMENTS - 1));
  assign pulse_first = vector_first && (gate_q == '0);
  assign pulse_last = vector_last && (gate_q == GATE_BITS'(GATES - 1));
  assign dwell_first = pulse_first && (pulse_q == '0);

  // The dwell's first beat still sees the register, which it captures.
  assign pulses_minus_one = dwell_first ? dwell_setting : dwell_pulses_q;
  assign dwell_last_pulse = (pulse_q == pulses_minus_one);

  assign step_last_dwell = (dwell_q >= step_dwells_q);
  assign step_last_vector = step_last_dwell && dwell_last_pulse && (gate_q == GATE_BITS'(GATES - 1));
  assign bank_swap = step_last_vector && vector_first;

  // Next position, formed from the registers alone, so that the late accept
  // from the sample_valid pin only enables the registers.
  logic                    running_next;
  logic [ELEMENT_BITS-1:0] element_next;
  logic [GATE_BITS-1:0]    gate_next;
  logic [7:0]              pulse_next;
  logic [7:0]              dwell_next;

  always_comb begin
    running_next = 1'b1;
    element_next = element_q + 1'b1;
    gate_next = gate_q;
    pulse_next = pulse_q;
    dwell_next = dwell_q;
    if (vector_last) begin
      gate_next = gate_q + 1'b1;
    end
    if (pulse_last) begin
      if (!dwell_last_pulse) begin
        pulse_next = pulse_q + 8'd1;
      end else begin
        pulse_next = '0;
        // A disable takes effect here, and the next enable starts a new step.
        if (!control_enable) begin
          running_next = 1'b0;
          dwell_next = '0;
        end else if (step_last_dwell) begin
          dwell_next = '0;
        end else begin
          dwell_next = dwell_q + 8'd1;
        end
      end
    end
  end

  // A disable seen between dwells stops the sequencer before the next dwell.
  logic stop_idle;

  assign stop_idle = running_q && dwell_first && !control_enable;

  // running_q, bank_q and the swap window are the state with which the
  // register file refuses weight writes, and it issues the rest to the
  // partitions. They take the held reset at a clock edge, so the reset never
  // moves a refusal between edges and a write is issued whole or not at all,
  // and a pin reset shorter than a period in test mode still clears them.
  // Every port that they reach leaves from a register that the reset clears
  // asynchronously.
  always_ff @(posedge clk) begin
    if (!held_rst_n) begin
      running_q <= 1'b0;
    end else if (accept) begin
      running_q <= running_next;
    end else if (stop_idle) begin
      running_q <= 1'b0;
    end else if (control_enable) begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      gate_q <= '0;
      pulse_q <= '0;
      dwell_q <= '0;
    end else if (accept) begin
      element_q <= element_next;
      gate_q <= gate_next;
      pulse_q <= pulse_next;
      dwell_q <= dwell_next;
    end else if (stop_idle) begin
      dwell_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_rst_n) begin
      bank_q <= 1'b0;
    end else if (accept) begin
      bank_q <= mark_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_pulses_q <= '0;
      step_dwells_q <= '0;
    end else if (dwell_start) begin
      dwell_pulses_q <= dwell_setting;
      if (dwell_q == '0) begin
        step_dwells_q <= step_setting;
      end
    end
  end

  assign mark_pulse_start = pulse_first;
  assign mark_first_pulse = pulse_first && (pulse_q == '0);
  assign mark_last_pulse = pulse_first && dwell_last_pulse;
  assign mark_bank = bank_q ^ bank_swap;
  assign dwell_start = accept && dwell_first;

  // ---------------------------------------------------------------------------
  // Swap window
  // ---------------------------------------------------------------------------

  localparam int SWAP_TAIL_CYCLES = 16;

  logic       swap_q;
  logic [4:0] swap_tail_q;

  always_ff @(posedge clk) begin
    if (!held_rst_n) begin
      swap_q <= 1'b0;
      swap_tail_q <= '0;
    end else if (accept && bank_swap) begin
      swap_q <= 1'b1;
    end else if (accept && step_last_vector && vector_last) begin
      swap_tail_q <= 5'(SWAP_TAIL_CYCLES);
    end else if (swap_tail_q != '0) begin
      swap_tail_q <= swap_tail_q - 5'd1;
      if (swap_tail_q == 5'd1) begin
        swap_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass and dump model
  // ---------------------------------------------------------------------------

  // The partitions' engine is modeled late on purpose: a job starts counting
  // only when the one before it has ended, and a pass is taken to end only
  // after the broadcast, the beamformer's output latency and the longest pass.
  localparam int FRONT_CYCLES = 48;
  localparam int PASS_LIMIT = BROADCAST_LATENCY + FRONT_CYCLES + PASS_MAX_CYCLES;
  localparam int TIMER_BITS = $clog2(PASS_LIMIT + 1);

  logic                  pulse_received;
  logic [1:0]            jobs_q;
  logic                  head_dump_q;
  logic                  second_dump_q;
  logic [TIMER_BITS-1:0] head_timer_q;
  logic [1:0]            dumps_seen_q;
  logic                  head_done;
  logic                  head_load;

  assign pulse_received = accept && pulse_last;
  assign head_done = (jobs_q != 2'd0) && (head_timer_q == '0) && (!head_dump_q || (dumps_seen_q != 2'd0));
  assign head_load = (pulse_received && ((jobs_q == 2'd0) || ((jobs_q == 2'd1) && head_done))) || (head_done && (jobs_q == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jobs_q <= '0;
      head_dump_q <= 1'b0;
      second_dump_q <= 1'b0;
      head_timer_q <= '0;
    end else begin
      if (pulse_received) begin
        jobs_q <= jobs_q + 2'd1 - {1'b0, head_done};
      end else begin
        jobs_q <= jobs_q - {1'b0, head_done};
      end
      if (head_load) begin
        head_timer_q <= TIMER_BITS'(PASS_LIMIT);
        if (head_done && (jobs_q == 2'd2)) begin
          head_dump_q <= second_dump_q;
        end else begin
          head_dump_q <= dwell_last_pulse;
        end
      end else if (head_timer_q != '0) begin
        head_timer_q <= head_timer_q - 1'b1;
      end
      if (pulse_received && ((jobs_q == 2'd2) || ((jobs_q == 2'd1) && !head_done))) begin
        second_dump_q <= dwell_last_pulse;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps_seen_q <= '0;
    end else begin
      dumps_seen_q <= dumps_seen_q + {1'b0, dump_done} - {1'b0, head_done && head_dump_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat admission
  // ---------------------------------------------------------------------------

  // A pulse's first beat waits until the model has ended the pulse two before
  // it, so the corner-turn buffer that it writes is free.
  assign beat_allowed = running_q && !(dwell_first && !control_enable) && !(pulse_first && (jobs_q == 2'd2));

  // ---------------------------------------------------------------------------
  // Maps in flight
  // ---------------------------------------------------------------------------

  logic [1:0] maps_q;
  logic       dwell_ended;

  assign dwell_ended = accept && pulse_last && dwell_last_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maps_q <= '0;
    end else begin
      if (dwell_ended) begin
        maps_q <= maps_q + 2'd1 - {1'b0, map_done};
      end else begin
        maps_q <= maps_q - {1'b0, map_done};
      end
    end
  end

  assign running = running_q;
  assign active_bank = bank_q;
  assign swap_window = swap_q;
  assign dump_busy = (maps_q != 2'd0);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  accept_only_running : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> running_q);
  job_queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pulse_received |-> ((jobs_q != 2'd2) || head_done));
  dump_count_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dump_done |-> (dumps_seen_q != 2'd3));
  map_count_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dwell_ended |-> ((maps_q != 2'd3) || map_done));

endmodule
