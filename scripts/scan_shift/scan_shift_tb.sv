// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam real PERIOD = 40.0;
  localparam int MAX_REPORTS = 5;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PATTERN_BITS = LONGEST + 64;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Reset nets
  // --------------------------------------------------------------------------

  bit watching = 1'b0;
  int reset_faults = 0;

  task automatic check_reset_nets(input logic level, input string when);
    for (int index = 0; index < RESET_NETS; index++) begin
      if (reset_nets[index] !== level) begin
        reset_faults++;
        if (reset_faults <= MAX_REPORTS * 2) begin
          $error("%s is %b %s", RESET_NET_NAMES[index], reset_nets[index], when);
        end
      end
    end
  endtask

  always @(reset_nets) begin
    if (watching) begin
      check_reset_nets(1'b1, "while shifting with rst_n high");
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain starts with 0011 0101 and goes on with a 16-bit LFSR seeded by
  // its port, so that neighbouring chains carry different bits.
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h0F31 + 1);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (index < 8) begin
          pattern[chain][index] = 8'b0011_0101 >> (7 - index);
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int shift_faults = 0;
  int bits_checked = 0;
  int chain_faults [CHAINS];

  task automatic expect_bit(input int chain, input logic expected, input string what);
    bits_checked++;
    if (scan_out[chain] !== expected) begin
      shift_faults++;
      chain_faults[chain]++;
      if (chain_faults[chain] <= MAX_REPORTS) begin
        $error("chain %0d (%0d flops): %s: scan_out is %b, expected %b",
               chain, CHAIN_LENGTH[chain], what, scan_out[chain], expected);
      end
    end
  endtask

  // While every chain is full of pattern, each flop must hold the bit that its
  // place in the chain list predicts, so the list is checked along with the
  // wiring. One look would pass two neighbours swapped wherever their two
  // bits agree, so every edge of that stretch is checked.
  localparam int FIRST_FULL_EDGE = LONGEST - 1;
  int position_faults = 0;

  task automatic check_positions(input int edge_index, input bit invert, input string phase);
    for (int position = 0; position < POSITIONS; position++) begin
      logic expected = pattern[POSITION_CHAIN[position]][edge_index - POSITION_INDEX[position]] ^ invert;
      if (chain_flops[position] !== expected) begin
        position_faults++;
        if (position_faults <= MAX_REPORTS * 2) begin
          $error("%s: %s, flop %0d of chain %0d, holds %b, expected %b", phase, POSITION_NAMES[position],
                 POSITION_INDEX[position], POSITION_CHAIN[position], chain_flops[position], expected);
        end
      end
    end
  endtask

  // Called with the clock low. The bit driven before edge k leaves the chain
  // after edge k + length - 1, and the output is read at the next falling edge.
  task automatic shift_pattern(input bit invert, input string phase);
    for (int edge_index = 0; edge_index < LONGEST + PATTERN_BITS - 1; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_index < PATTERN_BITS) ? pattern[chain][edge_index] ^ invert : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      if (edge_index >= FIRST_FULL_EDGE && edge_index < PATTERN_BITS) begin
        check_positions(edge_index, invert, phase);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = edge_index - CHAIN_LENGTH[chain] + 1;
        if (index >= 0 && index < PATTERN_BITS) begin
          expect_bit(chain, pattern[chain][index] ^ invert, $sformatf("%s bit %0d", phase, index));
        end
      end
    end
  endtask

  // After a reset every flop holds 0: a chain of n flops shows n zeros and
  // then the first of the ones fed behind them.
  task automatic unload_reset(input string phase);
    scan_in = '1;
    for (int edge_index = 0; edge_index <= LONGEST; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index < CHAIN_LENGTH[chain]) begin
          expect_bit(chain, 1'b0, $sformatf("%s flop %0d from the end", phase, edge_index));
        end else if (edge_index == CHAIN_LENGTH[chain]) begin
          expect_bit(chain, 1'b1, $sformatf("%s first bit behind the chain", phase));
        end
      end
      @(posedge clk);
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    foreach (chain_faults[chain]) begin
      chain_faults[chain] = 0;
    end

    // Shift from power-up state with rst_n held high: nothing may reset, and
    // the unknown contents must flush out ahead of the pattern.
    $timeformat(-9, 1, " ns", 0);
    #(PERIOD / 8);
    check_reset_nets(1'b1, "before the first shift");
    watching = 1'b1;
    shift_pattern(1'b0, "shift from power-up");
    watching = 1'b0;

    // In test mode the rst_n pin must clear every flop of both levels at once,
    // with the clock running.
    rst_n = 1'b0;
    #(PERIOD / 8);
    check_reset_nets(1'b0, "with the rst_n pin low");
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #(PERIOD / 8);
    check_reset_nets(1'b1, "after the rst_n pin rose");
    watching = 1'b1;
    unload_reset("after the rst_n pin");

    // The complement, from a cleared state
    shift_pattern(1'b1, "complement shift");
    watching = 1'b0;
    check_reset_nets(1'b1, "after the last shift");

    if (shift_faults == 0 && position_faults == 0 && reset_faults == 0) begin
      $display("SCAN PASS: %0d chains of %0d flops at most, %0d scan flops in their listed places, %0d bits checked, %0d resets on %0d nets watched",
               CHAINS, LONGEST, POSITIONS, bits_checked, RESET_FLOPS, RESET_NETS);
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d wrong bits of %0d, %0d flops out of place, %0d reset net checks failed",
           shift_faults, bits_checked, position_faults, reset_faults);
  end

endmodule
