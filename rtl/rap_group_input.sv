// ============================================================================
// rap_group_input.sv : partition pin registers and reset root
// ============================================================================

module rap_group_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        group_rst_n,

  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  input  logic        bc_pulse_start,
  input  logic        bc_first_pulse,
  input  logic        bc_last_pulse,
  input  logic        bc_bank,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_pulse_start,
  output logic        in_first_pulse,
  output logic        in_last_pulse,
  output logic        in_bank,
  output logic        in_cfg_valid,
  output logic [7:0]  in_cfg_addr,
  output logic [31:0] in_cfg_data
);

  // ==========================================================================
  // Reset root
  // ==========================================================================

  // The top already releases rst_n on clk, but the port is still timed as an
  // asynchronous input here, so the release is synchronized once more.
  rap_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (group_rst_n)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Payload registers load every cycle and are qualified by the valid bits.
  always_ff @(posedge clk or negedge group_rst_n) begin
    if (!group_rst_n) begin
      in_valid       <= 1'b0;
      in_data        <= '0;
      in_pulse_start <= 1'b0;
      in_first_pulse <= 1'b0;
      in_last_pulse  <= 1'b0;
      in_bank        <= 1'b0;
      in_cfg_valid   <= 1'b0;
      in_cfg_addr    <= '0;
      in_cfg_data    <= '0;
    end else begin
      in_valid       <= bc_valid;
      in_data        <= bc_data;
      in_pulse_start <= bc_pulse_start;
      in_first_pulse <= bc_first_pulse;
      in_last_pulse  <= bc_last_pulse;
      in_bank        <= bc_bank;
      in_cfg_valid   <= cfg_valid;
      in_cfg_addr    <= cfg_addr;
      in_cfg_data    <= cfg_data;
    end
  end

endmodule
