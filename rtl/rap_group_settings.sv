// ============================================================================
// rap_group_settings.sv : partition settings held per dwell parity
// ============================================================================

module rap_group_settings
  import rap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_pulse_start,
  input  logic        in_first_pulse,
  input  logic        in_cfg_valid,
  input  logic [7:0]  in_cfg_addr,
  input  logic [31:0] in_cfg_data,

  input  logic        select_parity,
  output logic [15:0] code,
  output logic [3:0]  code_length,
  output logic [4:0]  scale,
  output logic [7:0]  window_start,
  output logic [2:0]  window_log
);

  // ---------------------------------------------------------------------------
  // Pending settings
  // ---------------------------------------------------------------------------

  logic [15:0] pending_code_q;
  logic [3:0]  pending_code_length_q;
  logic [4:0]  pending_scale_q;
  logic [7:0]  pending_window_start_q;
  logic [2:0]  pending_window_log_q;

  logic setting_write;
  logic code_write;
  logic window_write;
  logic code_clk;
  logic window_clk;

  assign setting_write = in_cfg_valid && !in_cfg_addr[7];
  assign code_write    = setting_write && (in_cfg_addr == CFG_CODE);
  assign window_write  = setting_write && (in_cfg_addr == CFG_WINDOW);

  // Code length and scale are too few flops for gates of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_code_length_q <= '0;
      pending_scale_q       <= '0;
    end else if (setting_write) begin
      if (in_cfg_addr == CFG_CODE_LENGTH) begin
        pending_code_length_q <= in_cfg_data[3:0];
      end
      if (in_cfg_addr == CFG_SCALE) begin
        pending_scale_q <= in_cfg_data[4:0];
      end
    end
  end

  // Each gate here also opens while the reset is asserted, so its registers
  // take their reset values at a clock edge too. A two-state simulation
  // that starts the reset low gives them no falling edge to act on.
  rap_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_code_q <= '0;
    end else begin
      pending_code_q <= in_cfg_data[15:0];
    end
  end

  rap_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_window_start_q <= '0;
      pending_window_log_q   <= '0;
    end else begin
      pending_window_start_q <= in_cfg_data[7:0];
      pending_window_log_q   <= in_cfg_data[10:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Capture at a dwell's first beat
  // ---------------------------------------------------------------------------

  // The parity register starts at 1, so the first dwell after reset uses set 0.
  // The pass control tracks the same parity along the beamformer output.
  logic input_parity_q;
  logic dwell_start;
  logic next_parity;

  assign dwell_start = in_valid && in_pulse_start && in_first_pulse;
  assign next_parity = !input_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_parity_q <= 1'b1;
    end else if (dwell_start) begin
      input_parity_q <= next_parity;
    end
  end

  // Packed, so that every reading of the RTL and the synthesized netlist
  // give each flop the same name (set_code_q[bit]).
  logic [1:0][15:0] set_code_q;
  logic [1:0][3:0]  set_code_length_q;
  logic [1:0][4:0]  set_scale_q;
  logic [1:0][7:0]  set_window_start_q;
  logic [1:0][2:0]  set_window_log_q;

  for (genvar parity = 0; parity < 2; parity++) begin : g_set
    logic set_load;
    logic set_clk;

    assign set_load = dwell_start && (next_parity == 1'(parity));

    rap_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        set_code_q[parity]         <= '0;
        set_code_length_q[parity]  <= '0;
        set_scale_q[parity]        <= '0;
        set_window_start_q[parity] <= '0;
        set_window_log_q[parity]   <= '0;
      end else begin
        set_code_q[parity]         <= pending_code_q;
        set_code_length_q[parity]  <= pending_code_length_q;
        set_scale_q[parity]        <= pending_scale_q;
        set_window_start_q[parity] <= pending_window_start_q;
        set_window_log_q[parity]   <= pending_window_log_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Selection for the pass and the dump
  // ---------------------------------------------------------------------------

  assign code         = set_code_q[select_parity];
  assign code_length  = set_code_length_q[select_parity];
  assign scale        = set_scale_q[select_parity];
  assign window_start = set_window_start_q[select_parity];
  assign window_log   = set_window_log_q[select_parity];

endmodule
