// ============================================================================
// rap_edge_detector.sv : noise floor and clutter leading edge per beam
// ============================================================================

module rap_edge_detector
  import rap_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // dump settings
  input  logic [2:0]                                     window_log,
  input  logic [15:0]                                    threshold,
  input  logic [7:0]                                     blank,

  // converted gate step
  input  logic                                           step_valid,
  input  logic                                           step_window,
  input  logic                                           step_window_last,
  input  logic [1:0]                                     step_beam,
  input  logic [7:0]                                     step_count,
  input  logic [GROUPS-1:0][LOG_WIDTH-1:0]               step_log,

  // edges by global beam
  output logic [GROUPS*GROUP_BEAMS-1:0][LOG_WIDTH-1:0]   edge_gate,
  output logic                                           busy
);

  localparam int WINDOW_SUM_WIDTH = LOG_WIDTH + 7;
  localparam int LEVEL_WIDTH = LOG_WIDTH + 1;

  logic floor_pending_q;

  // The floor is formed on the cycle after the window's last log. The next
  // log is a gate step at least two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_pending_q <= 1'b0;
    end else begin
      floor_pending_q <= step_valid && step_window_last;
    end
  end

  assign busy = floor_pending_q;

  // ---------------------------------------------------------------------------
  // Blanked gates
  // ---------------------------------------------------------------------------

  // Taken with each beam's level, so that it stays with the dump until the
  // last beam's edge is formed.
  logic [7:0] blank_q;
  logic [7:0] edge_candidate;
  logic       start_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_q <= '0;
    end else if (floor_pending_q) begin
      blank_q <= blank;
    end
  end

  // The run still counts gates below BLANK. Only an edge that would start
  // below it is refused, which gives the same first gate as not counting them.
  assign edge_candidate = step_count - 8'd2;
  assign start_allowed = (edge_candidate >= blank_q);

  generate
    for (genvar p = 0; p < GROUPS; p++) begin : g_group
      logic [WINDOW_SUM_WIDTH-1:0] window_sum_q;
      logic [LOG_WIDTH-1:0]        floor_level;
      logic [LEVEL_WIDTH-1:0]      level_q;
      logic [1:0]                  run_q;
      logic [GROUP_BEAMS-1:0]      found_q;
      logic [7:0]                  edge_q [GROUP_BEAMS];

      logic above;
      logic hit;

      // ------------------------------------------------------------------------
      // Floor and level
      // ------------------------------------------------------------------------

      assign floor_level = LOG_WIDTH'(window_sum_q >> window_log);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window_sum_q <= '0;
        end else if (step_valid && step_window) begin
          if (step_count == 8'd0) begin
            window_sum_q <= WINDOW_SUM_WIDTH'(step_log[p]);
          end else begin
            window_sum_q <= window_sum_q + WINDOW_SUM_WIDTH'(step_log[p]);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          level_q <= '0;
        end else if (floor_pending_q) begin
          level_q <= {1'b0, floor_level} + {1'b0, threshold};
        end
      end

      // ------------------------------------------------------------------------
      // Edge search
      // ------------------------------------------------------------------------

      // A stale run from the previous beam is harmless, because gate 0
      // clears the found flag before a run can reach 3.
      assign above = ({1'b0, step_log[p]} > level_q);
      assign hit = above && run_q[1] && start_allowed;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          run_q <= '0;
        end else if (step_valid && !step_window) begin
          if (!above) begin
            run_q <= '0;
          end else if (step_count == 8'd0) begin
            run_q <= 2'd1;
          end else if (run_q != 2'd3) begin
            run_q <= run_q + 2'd1;
          end
        end
      end

      for (genvar b = 0; b < GROUP_BEAMS; b++) begin : g_beam
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            found_q[b] <= 1'b0;
            edge_q[b] <= '0;
          end else if (step_valid && !step_window && (step_beam == 2'(b))) begin
            if (step_count == 8'd0) begin
              found_q[b] <= 1'b0;
            end else if (hit && !found_q[b]) begin
              found_q[b] <= 1'b1;
              edge_q[b] <= step_count - 8'd2;
            end
          end
        end

        // no edge found reads as 16'hFFFF
        assign edge_gate[p * GROUP_BEAMS + b] = found_q[b] ? {8'd0, edge_q[b]} : 16'hFFFF;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  step_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) step_valid |=> !step_valid);

endmodule
