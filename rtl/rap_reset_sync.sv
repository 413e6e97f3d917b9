// ============================================================================
// rap_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module rap_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_held
);

  logic stage1_q;
  logic stage2_q;

  // asserted at once, released on clk
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the raw pin is the reset root, so no scan flop ever drives a reset.
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

  // The flops' own output holds a reset of any width until the second edge
  // after its release, in test mode too. It feeds data inputs only, so that
  // registers that take the reset at a clock edge miss no short reset.
  assign rst_n_held = stage2_q;

endmodule
