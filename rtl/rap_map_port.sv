// ============================================================================
// rap_map_port.sv : map queue, edge beats and map output
// ============================================================================

module rap_map_port
  import rap_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // converted gate steps
  input  logic                                         log_valid,
  input  logic                                         log_dump_last,
  input  logic [GROUPS-1:0][LOG_WIDTH-1:0]             log_value,
  input  logic [GROUPS*GROUP_BEAMS-1:0][LOG_WIDTH-1:0] edge_gate,

  // collector
  input  logic                                         reserve,
  output logic                                         room,
  output logic                                         edges_written,

  // host DMA side
  output logic                                         map_valid,
  input  logic                                         map_ready,
  output logic [31:0]                                  map_data,
  output logic                                         map_last,
  output logic                                         map_done
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int EDGE_BEATS = GROUPS * GROUP_BEAMS / 2;

  // ---------------------------------------------------------------------------
  // Queue writer
  // ---------------------------------------------------------------------------

  // A gate step brings both of its beats at once, so partitions 2 and 3 wait
  // a cycle in the pair register.
  logic                  pair_valid_q;
  logic                  pair_last_q;
  logic [31:0]           pair_data_q;
  logic                  emit_q;
  logic [2:0]            emit_index_q;
  logic [POINTER_BITS:0] used_q;

  logic        write;
  logic [31:0] write_data;
  logic        write_last;
  logic        emit_write;
  logic        pop;

  assign emit_write = emit_q && !log_valid && !pair_valid_q && (used_q != (POINTER_BITS + 1)'(DEPTH));

  always_comb begin
    write = 1'b0;
    write_data = '0;
    write_last = 1'b0;
    if (log_valid) begin
      write = 1'b1;
      write_data = {log_value[1], log_value[0]};
    end else if (pair_valid_q) begin
      write = 1'b1;
      write_data = pair_data_q;
    end else if (emit_write) begin
      write = 1'b1;
      write_data = {edge_gate[2 * emit_index_q + 1], edge_gate[2 * emit_index_q]};
      write_last = (emit_index_q == 3'(EDGE_BEATS - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_last_q <= 1'b0;
      pair_data_q <= '0;
    end else if (log_valid) begin
      pair_valid_q <= 1'b1;
      pair_last_q <= log_dump_last;
      pair_data_q <= {log_value[3], log_value[2]};
    end else begin
      pair_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_q <= 1'b0;
      emit_index_q <= '0;
    end else if (pair_valid_q && pair_last_q) begin
      emit_q <= 1'b1;
      emit_index_q <= '0;
    end else if (emit_write) begin
      emit_index_q <= emit_index_q + 3'd1;
      if (write_last) begin
        emit_q <= 1'b0;
      end
    end
  end

  assign edges_written = emit_write && write_last;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // The collector reserves both beats of a gate step when it takes the step,
  // so the queue never overflows whatever the converter has in flight. Edge
  // beats take their credit as they are written, while no step is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + (reserve ? (POINTER_BITS + 1)'(2) : '0) + (POINTER_BITS + 1)'(emit_write) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign room = (used_q <= (POINTER_BITS + 1)'(DEPTH - 2));

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [32:0]             entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    queue_valid;
  logic                    skid_valid_q;

  assign queue_valid = (count_q != '0);
  assign pop = queue_valid && !skid_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_q[index] <= '0;
      end
    end else if (write) begin
      entry_q[write_pointer_q] <= {write_last, write_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register with skid
  // ---------------------------------------------------------------------------

  // Both registers sit near the north end of the channel, so map_ready only
  // reaches local logic. The queue sees a registered ready (no skid entry).
  logic        out_valid_q;
  logic [32:0] out_q;
  logic [32:0] skid_q;
  logic        out_free;

  assign out_free = !out_valid_q || map_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_q <= '0;
      skid_valid_q <= 1'b0;
      skid_q <= '0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q <= 1'b1;
        out_q <= skid_q;
        skid_valid_q <= 1'b0;
      end else if (pop) begin
        out_valid_q <= 1'b1;
        out_q <= entry_q[read_pointer_q];
      end else begin
        out_valid_q <= 1'b0;
      end
    end else if (pop) begin
      skid_valid_q <= 1'b1;
      skid_q <= entry_q[read_pointer_q];
    end
  end

  assign map_valid = out_valid_q;
  assign map_data = out_q[31:0];
  assign map_last = out_q[32];
  assign map_done = out_valid_q && map_ready && out_q[32];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  queue_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write |-> (count_q != (POINTER_BITS + 1)'(DEPTH)) || pop);
  credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used_q <= (POINTER_BITS + 1)'(DEPTH));
  step_pair_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) log_valid |-> !pair_valid_q);

endmodule
