// ============================================================================
// rap_group_input.sv : partition pin registers and reset root
// ============================================================================

module rap_group_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        group_rst_n,
  output logic        store_rst_n,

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
  logic held_rst_n;

  rap_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (group_rst_n),
    .rst_n_held (held_rst_n)
  );

  // The weight macro's controls and the configuration payload take a reset
  // that is asserted at a clock edge too. An asynchronous clear of them
  // could meet the macro's setup or hold window and write a kept weight.
  // The held reset keeps a pin reset shorter than a period in test mode.
  rap_sync #(
    .WIDTH (1)
  ) u_store_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (held_rst_n),
    .q     (store_rst_n)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Valid bits and markers
  always_ff @(posedge clk or negedge group_rst_n) begin
    if (!group_rst_n) begin
      in_valid       <= 1'b0;
      in_pulse_start <= 1'b0;
      in_first_pulse <= 1'b0;
      in_last_pulse  <= 1'b0;
      in_bank        <= 1'b0;
    end else begin
      in_valid       <= bc_valid;
      in_pulse_start <= bc_pulse_start;
      in_first_pulse <= bc_first_pulse;
      in_last_pulse  <= bc_last_pulse;
      in_bank        <= bc_bank;
    end
  end

  // The weight store takes a write from this bit into registers that the
  // reset reaches only at a clock edge. An asynchronous clear here could meet
  // that edge and load a write in part, so the bit has no reset and follows
  // the pin, which the top holds low in reset. With test_mode high the pin
  // clears the settings at once, while the top clears its configuration
  // path two edges later and can still send a write from before the reset
  // or from an access that the reset ended. In that mode the bit therefore
  // drops every write that arrives while the held reset or store_rst_n is
  // asserted.
  always_ff @(posedge clk) begin
    in_cfg_valid <= cfg_valid && (!test_mode || (held_rst_n && store_rst_n));
  end

  // Every reader qualifies the payloads with their valid bits, so each payload
  // is clocked only when its valid pin is high and holds in between. The pins
  // drive the gates directly, since their budget leaves most of the cycle.
  logic sample_clk;
  logic cfg_clk;

  // Each gate here also opens while the reset is asserted, so its registers
  // take their reset values at a clock edge too. A two-state simulation
  // that starts the reset low gives them no falling edge to act on.
  rap_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (bc_valid || !group_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge group_rst_n) begin
    if (!group_rst_n) begin
      in_data <= '0;
    end else begin
      in_data <= bc_data;
    end
  end

  rap_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid || !store_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // The gate also opens while the store's reset is asserted, which clears
  // the payload at a clock edge.
  always_ff @(posedge cfg_clk) begin
    if (cfg_valid) begin
      in_cfg_addr <= cfg_addr;
      in_cfg_data <= cfg_data;
    end else begin
      in_cfg_addr <= '0;
      in_cfg_data <= '0;
    end
  end

endmodule
