// ============================================================================
// rap_integrator.sv : dwell power sums and their dump to the top
// ============================================================================

module rap_integrator
  import rap_pkg::*;
(
  input  logic                   clk,
  input  logic                   pass_clk,
  input  logic                   rst_n,

  // pass
  input  logic                   pass_active,
  input  logic                   pass_first,
  input  logic                   power_early,
  input  logic                   power_valid,
  input  logic [POWER_WIDTH-1:0] power,

  // dump
  input  logic                   dump_active,
  input  logic [7:0]             window_start,
  input  logic [2:0]             window_log,
  output logic                   dump_done,
  output logic                   pw_valid,
  output logic [SUM_WIDTH-1:0]   pw_data,
  input  logic                   pw_ready,

  // sum macros: beams 0 and 1 in ram0, beams 2 and 3 in ram1
  output logic                   ram0_read_enable,
  output logic [8:0]             ram0_read_addr,
  input  logic [SUM_WIDTH-1:0]   ram0_rdata,
  output logic                   ram0_write_enable,
  output logic [8:0]             ram0_write_addr,
  output logic [SUM_WIDTH-1:0]   ram0_wdata,
  output logic                   ram1_read_enable,
  output logic [8:0]             ram1_read_addr,
  input  logic [SUM_WIDTH-1:0]   ram1_rdata,
  output logic                   ram1_write_enable,
  output logic [8:0]             ram1_write_addr,
  output logic [SUM_WIDTH-1:0]   ram1_wdata
);

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] ram0_rdata_q;
  logic [SUM_WIDTH-1:0] ram1_rdata_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_rdata_q <= '0;
      ram1_rdata_q <= '0;
    end else begin
      ram0_rdata_q <= ram0_rdata;
      ram1_rdata_q <= ram1_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass addresses
  // ---------------------------------------------------------------------------

  // Outputs arrive beam by beam with the gates in order, so one counter per
  // port gives {beam, gate}. A read leads its write by two cycles.
  logic [9:0] read_index_q;
  logic [9:0] write_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q  <= '0;
      write_index_q <= '0;
    end else if (!pass_active) begin
      read_index_q  <= '0;
      write_index_q <= '0;
    end else begin
      if (power_early) begin
        read_index_q <= read_index_q + 10'd1;
      end
      if (power_valid) begin
        write_index_q <= write_index_q + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Add and write back
  // ---------------------------------------------------------------------------

  // A dwell's first pulse writes the power alone and reads nothing.
  logic                 pass_read;
  logic [SUM_WIDTH-1:0] previous_sum;
  logic [SUM_WIDTH-1:0] new_sum;

  assign pass_read    = power_early && !pass_first;
  assign previous_sum = write_index_q[9] ? ram1_rdata_q : ram0_rdata_q;
  assign new_sum      = (pass_first ? '0 : previous_sum) + SUM_WIDTH'(power);

  assign ram0_write_enable = power_valid && !write_index_q[9];
  assign ram1_write_enable = power_valid && write_index_q[9];
  assign ram0_write_addr   = write_index_q[8:0];
  assign ram1_write_addr   = write_index_q[8:0];
  assign ram0_wdata        = new_sum;
  assign ram1_wdata        = new_sum;

  // ---------------------------------------------------------------------------
  // Dump order
  // ---------------------------------------------------------------------------

  // Per beam: the window gates first, then gates 0 to 255.
  logic [1:0] dump_beam_q;
  logic       dump_window_q;
  logic [7:0] dump_count_q;
  logic       dump_loaded_q;

  logic [7:0] window_last;
  logic       position_last;
  logic [1:0] next_beam;
  logic       next_window;
  logic [7:0] next_count;

  assign window_last   = 8'((9'd1 << window_log) - 9'd1);
  assign position_last = (dump_beam_q == 2'd3) && !dump_window_q && (dump_count_q == 8'd255);

  always_comb begin
    next_beam   = dump_beam_q;
    next_window = dump_window_q;
    next_count  = dump_count_q + 8'd1;
    if (dump_window_q && (dump_count_q == window_last)) begin
      next_window = 1'b0;
      next_count  = '0;
    end else if (!dump_window_q && (dump_count_q == 8'd255)) begin
      next_beam   = dump_beam_q + 2'd1;
      next_window = 1'b1;
      next_count  = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Dump reads
  // ---------------------------------------------------------------------------

  // A sum is read again on every cycle until the output register takes it,
  // and the read address looks one position ahead on the cycle it is taken,
  // so a beat can leave every second cycle.
  logic       advance;
  logic       dump_read;
  logic [1:0] read_beam;
  logic       read_window;
  logic [7:0] read_count;
  logic [7:0] read_gate;
  logic       read_issued_q;
  logic       read_ready_q;

  assign advance     = dump_active && read_ready_q && !pw_valid;
  assign read_beam   = advance ? next_beam : dump_beam_q;
  assign read_window = advance ? next_window : dump_window_q;
  assign read_count  = advance ? next_count : dump_count_q;
  assign read_gate   = read_window ? (window_start + read_count) : read_count;
  assign dump_read   = dump_active && !dump_loaded_q && !(advance && position_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_beam_q   <= '0;
      dump_window_q <= 1'b1;
      dump_count_q  <= '0;
      dump_loaded_q <= 1'b0;
      read_issued_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else if (!dump_active) begin
      dump_beam_q   <= '0;
      dump_window_q <= 1'b1;
      dump_count_q  <= '0;
      dump_loaded_q <= 1'b0;
      read_issued_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      if (advance) begin
        dump_beam_q   <= next_beam;
        dump_window_q <= next_window;
        dump_count_q  <= next_count;
        dump_loaded_q <= position_last;
      end
      read_issued_q <= dump_read;
      read_ready_q  <= read_issued_q && !advance;
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  always_comb begin
    if (dump_active) begin
      ram0_read_enable = dump_read && !read_beam[1];
      ram1_read_enable = dump_read && read_beam[1];
      ram0_read_addr   = {read_beam[0], read_gate};
      ram1_read_addr   = {read_beam[0], read_gate};
    end else begin
      ram0_read_enable = pass_read && !read_index_q[9];
      ram1_read_enable = pass_read && read_index_q[9];
      ram0_read_addr   = read_index_q[8:0];
      ram1_read_addr   = read_index_q[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Dump output
  // ---------------------------------------------------------------------------

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_data <= '0;
    end else if (advance) begin
      pw_data <= dump_beam_q[1] ? ram1_rdata_q : ram0_rdata_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= advance || (pw_valid && !pw_ready);
    end
  end

  assign dump_done = dump_active && dump_loaded_q && !pw_valid;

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

  ram0_apart : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ram0_read_enable && ram0_write_enable && (ram0_read_addr == ram0_write_addr)));

  ram1_apart : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ram1_read_enable && ram1_write_enable && (ram1_read_addr == ram1_write_addr)));

  // A beat stays offered, unchanged, until it is taken.
  beat_held : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (pw_valid && !pw_ready) |=> (pw_valid && $stable(pw_data)));

  dump_after_pass : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    dump_active |-> !power_valid);
`endif

endmodule
