// ============================================================================
// rap_weight_reset_tb.sv : weights kept through a reset during a write
// ============================================================================

`timescale 1ns/1ps

module rap_weight_reset_tb;
  import rap_pkg::*;

  // ==========================================================================
  // Clock, reset and pins
  // ==========================================================================

  localparam real HALF_PERIOD = 4.255;
  localparam real PERIOD = 2.0 * HALF_PERIOD;
  localparam int  RESET_CYCLES = 4;
  localparam int  SETTLE_CYCLES = 24;
  localparam int  WORDS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        pw_valid;
  logic [31:0] pw_data;
  logic [3:0]  scan_out;

  // ==========================================================================
  // Partition under test
  // ==========================================================================

  // The whole partition, so that the test holds wherever its reset is
  // synchronized for the weight store.
  rap_group u_group (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (1'b0),
    .bc_data        (32'd0),
    .bc_pulse_start (1'b0),
    .bc_first_pulse (1'b0),
    .bc_last_pulse  (1'b0),
    .bc_bank        (1'b0),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .pw_valid       (pw_valid),
    .pw_data        (pw_data),
    .pw_ready       (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  wire        macro_enable = u_group.u_weight_ram.u_macro.A_MEN;
  wire        macro_write  = u_group.u_weight_ram.u_macro.A_WEN;
  wire        macro_read   = u_group.u_weight_ram.u_macro.A_REN;
  wire [5:0]  macro_addr   = u_group.u_weight_ram.u_macro.A_ADDR;
  wire [63:0] macro_din    = u_group.u_weight_ram.u_macro.A_DIN;
  wire [63:0] macro_mask   = u_group.u_weight_ram.u_macro.A_BM;
  wire        macro_delay  = u_group.u_weight_ram.u_macro.A_DLY;
  wire        macro_bist   = u_group.u_weight_ram.u_macro.A_BIST_EN;

  // ==========================================================================
  // Macro inputs move only on a rising edge
  // ==========================================================================

  realtime last_edge = 0.0;
  bit      watching = 1'b0;
  int      errors = 0;
  int      moves_between_edges = 0;
  int      trial_moves = 0;
  int      pin_changes = 0;

  always @(posedge clk) last_edge = $realtime;

  task automatic pin_moved(input string name);
    if (!watching) return;
    pin_changes++;
    if ($realtime != last_edge) begin
      moves_between_edges++;
      trial_moves++;
      if (moves_between_edges <= 4) begin
        $error("weight macro %s changed at %0.3f ns, %0.3f ns after the rising edge", name, $realtime,
               $realtime - last_edge);
      end
    end
  endtask

  always @(macro_enable) pin_moved("A_MEN");
  always @(macro_write)  pin_moved("A_WEN");
  always @(macro_read)   pin_moved("A_REN");
  always @(macro_addr)   pin_moved("A_ADDR");
  always @(macro_din)    pin_moved("A_DIN");
  always @(macro_mask)   pin_moved("A_BM");
  always @(macro_delay)  pin_moved("A_DLY");
  always @(macro_bist)   pin_moved("A_BIST_EN");

  // Edges that sample cfg_valid and macro writes, counted in one place
  int edge_count = 0;
  int cfg_edge = 0;
  int write_delays [$];

  always @(posedge clk) begin
    edge_count++;
    if (cfg_valid === 1'b1) begin
      cfg_edge = edge_count;
      write_delays.delete();
    end
    if (macro_enable === 1'b1 && macro_write === 1'b1) write_delays.push_back(edge_count - cfg_edge);
  end

  // ==========================================================================
  // Weight image
  // ==========================================================================

  // An element pair holds eight weights, index = (element mod 2) * 4 + beam,
  // in three words from word bank * 32 + (element / 2) * 3.
  logic [23:0]            weights [2][GROUP_BEAMS][ELEMENTS];
  logic [WORDS-1:0][63:0] kept;

  function automatic int pair_word(input int bank, input int element);
    return bank * 32 + (element / 2) * 3;
  endfunction

  function automatic int pair_index(input int beam, input int element);
    return (element % 2) * 4 + beam;
  endfunction

  function automatic logic [63:0] stored_word(input int address);
    return u_group.u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  function automatic logic [191:0] stored_pair(input int bank, input int element);
    int word;
    word = pair_word(bank, element);
    return {stored_word(word + 2), stored_word(word + 1), stored_word(word)};
  endfunction

  function automatic logic [23:0] stored_weight(input int bank, input int beam, input int element);
    logic [191:0] pair;
    pair = stored_pair(bank, element);
    return pair[pair_index(beam, element) * 24 +: 24];
  endfunction

  // Words of the macro that weights use
  function automatic bit weight_word(input int address);
    return (address % 32) < 24;
  endfunction

  task automatic snapshot();
    for (int address = 0; address < WORDS; address++) kept[address] = stored_word(address);
  endtask

  // every weight of the image in the macro, no weight word unknown
  task automatic check_image(input string when);
    int wrong;
    wrong = 0;
    for (int address = 0; address < WORDS; address++) begin
      if (weight_word(address) && $isunknown(stored_word(address))) begin
        wrong++;
        if (wrong <= 4) $error("%s: word %0d holds unknown bits %h", when, address, stored_word(address));
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int beam = 0; beam < GROUP_BEAMS; beam++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          if (stored_weight(bank, beam, element) !== weights[bank][beam][element]) begin
            wrong++;
            if (wrong <= 4) begin
              $error("%s: weight bank %0d beam %0d element %0d reads %h, not %h", when, bank, beam, element,
                     stored_weight(bank, beam, element), weights[bank][beam][element]);
            end
          end
        end
      end
    end
    if (wrong != 0) errors++;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic write_weight(input int bank, input int beam, input int element, input logic [23:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = {1'b1, 1'(bank), 2'(beam), 4'(element)};
    cfg_data = {8'($urandom), value};
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
  endtask

  task automatic release_reset();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // Edges from the one that samples cfg_valid to each macro write, from a
  // write of the value that the weight already holds
  int write_schedule [$];

  task automatic measure_schedule(input int bank, input int beam, input int element, input int word_count);
    write_weight(bank, beam, element, weights[bank][beam][element]);
    repeat (WEIGHT_WRITE_CYCLES) @(negedge clk);
    write_schedule = write_delays;
    if (write_schedule.size() != word_count) begin
      $error("weight bank %0d beam %0d element %0d made %0d macro writes, not %0d", bank, beam, element,
             write_schedule.size(), word_count);
      errors++;
    end
    if (write_schedule.size() == 0) write_schedule.push_back(1);
  endtask

  // ==========================================================================
  // One reset during a weight write
  // ==========================================================================

  int trials = 0;
  int trials_new = 0;
  int trials_old = 0;
  int trials_in_write = 0;

  // The reset falls in the cycle that ends at the write's first macro write
  // edge plus cycle_offset, fraction of a period after that cycle's rising
  // edge. Offsets from 1 - first_delay reach back to the cycle after the
  // edge that samples cfg_valid.
  task automatic reset_during_write(input int bank, input int beam, input int element, input int cycle_offset,
                                    input real fraction);
    logic [23:0]  old_value;
    logic [23:0]  new_value;
    logic [23:0]  found;
    logic [191:0] pair_before;
    logic [191:0] pair_after;
    int           first_word;
    int           index;
    int           word_count;
    bit           in_write;
    string        label;
    string        cycle_name;
    string        outcome;
    int           trial_errors;

    trials++;
    trial_moves = 0;
    trial_errors = 0;
    index = pair_index(beam, element);
    word_count = (index == 2 || index == 5) ? 2 : 1;
    first_word = pair_word(bank, element);
    old_value = weights[bank][beam][element];
    new_value = old_value ^ {8'($urandom_range(1, 255)), 16'($urandom_range(1, 65535))};
    measure_schedule(bank, beam, element, word_count);
    if (cycle_offset < 0) begin
      cycle_name = (cycle_offset == -1) ? "the cycle before macro write cycle 1"
                                        : $sformatf("the cycle %0d before macro write cycle 1", -cycle_offset);
    end else if (write_schedule[0] + cycle_offset inside {write_schedule}) begin
      cycle_name = $sformatf("macro write cycle %0d", cycle_offset + 1);
    end else begin
      cycle_name = (cycle_offset == 1) ? "the cycle after macro write cycle 1"
                                       : $sformatf("the cycle %0d after macro write cycle 1", cycle_offset);
    end
    $sformat(label, "trial %0d: bank %0d beam %0d element %0d, %0d macro write%s, reset at %0.2f of %s", trials,
             bank, beam, element, word_count, word_count == 1 ? "" : "s", fraction, cycle_name);
    snapshot();

    // write, then the reset between two edges
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = {1'b1, 1'(bank), 2'(beam), 4'(element)};
    cfg_data = {8'($urandom), new_value};
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (write_schedule[0] - 1 + cycle_offset) @(posedge clk);
    #(fraction * PERIOD);
    if ($realtime == last_edge) begin
      $error("%s: the reset would fall on a clock edge", label);
      errors++;
    end
    in_write = macro_enable === 1'b1 && macro_write === 1'b1;
    rst_n = 1'b0;
    if (write_schedule[0] + cycle_offset inside {write_schedule}) begin
      if (!in_write) begin
        $error("%s: the reset missed the macro write cycle", label);
        trial_errors++;
      end else begin
        trials_in_write++;
      end
    end
    cfg_addr = '0;
    cfg_data = '0;
    release_reset();

    // every word outside the written pair as it was
    for (int address = 0; address < WORDS; address++) begin
      if (address >= first_word && address < first_word + 3) continue;
      if (stored_word(address) !== kept[address]) begin
        $error("%s: word %0d changed from %h to %h", label, address, kept[address], stored_word(address));
        trial_errors++;
      end
    end

    // in the written pair, other weights as they were and this one whole
    pair_before = {kept[first_word + 2], kept[first_word + 1], kept[first_word]};
    pair_after = stored_pair(bank, element);
    for (int other = 0; other < 8; other++) begin
      if (other == index) continue;
      if (pair_after[other*24 +: 24] !== pair_before[other*24 +: 24]) begin
        $error("%s: weight %0d of the pair changed from %h to %h", label, other, pair_before[other*24 +: 24],
               pair_after[other*24 +: 24]);
        trial_errors++;
      end
    end
    found = pair_after[index*24 +: 24];
    if (found === new_value) begin
      outcome = "new value";
      trials_new++;
      weights[bank][beam][element] = new_value;
    end else if (found === old_value) begin
      outcome = "old value";
      trials_old++;
    end else begin
      outcome = "torn";
      $error("%s: weight reads %h, neither the old %h nor the new %h", label, found, old_value, new_value);
      trial_errors++;
      weights[bank][beam][element] = found;
    end
    if (trial_moves != 0) begin
      $error("%s: weight macro inputs changed %0d times between clock edges", label, trial_moves);
      trial_errors++;
    end
    $display("%s: weight %s, %0d macro input changes between edges%s", label, outcome, trial_moves,
             trial_errors == 0 ? "" : ", wrong");
    if (trial_errors != 0) errors++;
    check_image($sformatf("after trial %0d", trials));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Beam and element of one pair index: 2 and 5 straddle two words.
  function automatic int beam_of(input int index);
    return index % 4;
  endfunction

  function automatic int element_of(input int index, input int pair);
    return 2 * pair + index / 4;
  endfunction

  // Reset times within a cycle, and the pair indices written
  real fractions [3] = '{0.5, 0.25, 0.8};
  int  indices [4] = '{2, 0, 5, 7};

  initial begin
    int seed;
    int first_delay;
    int offsets [$];
    int cycle_offset;
    int bank;
    int index;
    int pair;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;

    // load both banks
    for (int bank_loaded = 0; bank_loaded < 2; bank_loaded++) begin
      for (int beam = 0; beam < GROUP_BEAMS; beam++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          weights[bank_loaded][beam][element] = 24'($urandom);
          write_weight(bank_loaded, beam, element, weights[bank_loaded][beam][element]);
          repeat (WEIGHT_WRITE_CYCLES) @(negedge clk);
        end
      end
    end
    check_image("after loading");

    measure_schedule(1, 2, 0, 2);
    first_delay = write_schedule[0];
    $display("first macro write %0d edges after the edge that samples cfg_valid", first_delay);
    check_image("after a write with no reset");

    // One and two macro writes, each against every reset offset, the macro
    // write cycles first
    offsets = '{0, 1};
    for (int offset = -1; offset >= 1 - first_delay; offset--) offsets.push_back(offset);
    for (int kind = 0; kind < 4; kind++) begin
      index = indices[kind];
      foreach (offsets[order]) begin
        cycle_offset = offsets[order];
        foreach (fractions[step]) begin
          bank = (kind + step) % 2;
          pair = $urandom_range(0, 7);
          reset_during_write(bank, beam_of(index), element_of(index, pair), cycle_offset, fractions[step]);
        end
      end
    end

    $display("trials %0d, reset inside a macro write cycle %0d, weight new %0d, old %0d", trials,
             trials_in_write, trials_new, trials_old);
    $display("weight macro input changes %0d, between clock edges %0d", pin_changes, moves_between_edges);
    if (trials_in_write == 0 || trials_new == 0) begin
      $error("no reset fell inside a macro write cycle, or no trial stored its new weight");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
