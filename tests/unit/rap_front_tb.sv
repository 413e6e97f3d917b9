// ============================================================================
// rap_front_tb.sv : unit testbench of the partition front end
// ============================================================================

`timescale 1ns/1ps

module rap_front_tb;
  import rap_pkg::*;

  // ==========================================================================
  // Clock, reset and pins
  // ==========================================================================

  localparam real HALF_PERIOD = 4.255;
  localparam int  LATENCY_LIMIT = 48;
  localparam int  WATCHDOG_CYCLES = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  logic        bc_valid = 1'b0;
  logic [31:0] bc_data = '0;
  logic        bc_pulse_start = 1'b0;
  logic        bc_first_pulse = 1'b0;
  logic        bc_last_pulse = 1'b0;
  logic        bc_bank = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;

  // ==========================================================================
  // Front end under test
  // ==========================================================================

  logic        group_rst_n;
  logic        store_rst_n;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_pulse_start;
  logic        in_first_pulse;
  logic        in_last_pulse;
  logic        in_bank;
  logic        in_cfg_valid;
  logic [7:0]  in_cfg_addr;
  logic [31:0] in_cfg_data;

  logic        weight_take;
  logic [3:0]  weight_element;
  logic [1:0]  weight_phase;
  logic [LANES*2*WEIGHT_WIDTH-1:0] weight_lanes;

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;

  logic        bf_valid;
  logic [1:0]  bf_beam;
  logic [7:0]  bf_gate;
  logic [31:0] bf_data;
  logic        bf_first_pulse;
  logic        bf_last_pulse;
  logic        bf_pulse_end;

  rap_group_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .group_rst_n    (group_rst_n),
    .store_rst_n    (store_rst_n),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_pulse_start (bc_pulse_start),
    .bc_first_pulse (bc_first_pulse),
    .bc_last_pulse  (bc_last_pulse),
    .bc_bank        (bc_bank),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_pulse_start (in_pulse_start),
    .in_first_pulse (in_first_pulse),
    .in_last_pulse  (in_last_pulse),
    .in_bank        (in_bank),
    .in_cfg_valid   (in_cfg_valid),
    .in_cfg_addr    (in_cfg_addr),
    .in_cfg_data    (in_cfg_data)
  );

  rap_weight_store u_weight_store (
    .clk            (clk),
    .rst_n          (group_rst_n),
    .store_rst_n    (store_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_bank        (in_bank),
    .in_cfg_valid   (in_cfg_valid),
    .in_cfg_addr    (in_cfg_addr),
    .in_cfg_data    (in_cfg_data),
    .weight_take    (weight_take),
    .weight_element (weight_element),
    .weight_phase   (weight_phase),
    .weight_lanes   (weight_lanes),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_wmask      (ram_wmask),
    .ram_rdata      (ram_rdata)
  );

  rap_sram_64x64 u_weight_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .rdata (ram_rdata)
  );

  rap_beamformer u_beamformer (
    .clk            (clk),
    .rst_n          (group_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_pulse_start (in_pulse_start),
    .in_first_pulse (in_first_pulse),
    .in_last_pulse  (in_last_pulse),
    .weight_take    (weight_take),
    .weight_element (weight_element),
    .weight_phase   (weight_phase),
    .weight_lanes   (weight_lanes),
    .bf_valid       (bf_valid),
    .bf_beam        (bf_beam),
    .bf_gate        (bf_gate),
    .bf_data        (bf_data),
    .bf_first_pulse (bf_first_pulse),
    .bf_last_pulse  (bf_last_pulse),
    .bf_pulse_end   (bf_pulse_end)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  beam;
    logic [7:0]  gate;
    logic [31:0] data;
    logic        first_pulse;
    logic        last_pulse;
    logic        pulse_end;
  } output_t;

  typedef struct {
    int cycle;
    int bank;
    int beam;
    int element;
    int value;
    bit overtaken;
  } stored_t;

  int        weight_i [2][GROUP_BEAMS][ELEMENTS];
  int        weight_q [2][GROUP_BEAMS][ELEMENTS];
  int        sample_i [ELEMENTS];
  int        sample_q [ELEMENTS];
  output_t   expected [$];
  stored_t   store_checks [$];
  int        pulse_end_deadline [$];
  int        errors = 0;
  int        outputs_checked = 0;
  int        saturated_outputs = 0;
  int        writes_issued = 0;
  int        idle_hits = 0;
  int        latency_max = 0;
  int        clamped_outputs = 0;
  int        overtaken_writes = 0;
  int        overtaken_pending = 0;
  int        overtaken_stored = 0;

  function automatic logic [15:0] round_sat(input longint sum);
    longint value;
    value = (sum + 1024) >>> 11;
    if (value > 32767) value = 32767;
    if (value < -32767) value = -32767;
    return 16'(value);
  endfunction

  function automatic int signed_field(input int value, input int width);
    int shifted;
    shifted = value << (32 - width);
    return shifted >>> (32 - width);
  endfunction

  function automatic int pick_weight();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return -2048;
      1: return 2047;
      2: return 0;
      default: return signed_field($urandom, 12);
    endcase
  endfunction

  // Modes 4 and 5 drive only elements 0 and 1 at half scale; with the loaded
  // weight -2048 there the sum lands exactly on -32768 or +32768 output steps.
  function automatic int pick_sample(input int mode, input int index);
    case (mode)
      4: return (index < 2) ? 16384 : 0;
      5: return (index < 2) ? -16384 : 0;
      1: return -32768;
      2: return 32767;
      3: return signed_field($urandom, 6);
      default: return signed_field($urandom, 16);
    endcase
  endfunction

  task automatic expect_vector(input int bank, input int gate, input bit first_pulse, input bit last_pulse);
    for (int beam = 0; beam < GROUP_BEAMS; beam++) begin
      longint sum_re;
      longint sum_im;
      output_t item;
      sum_re = 0;
      sum_im = 0;
      for (int element = 0; element < ELEMENTS; element++) begin
        sum_re += longint'(weight_i[bank][beam][element]) * sample_i[element]
                - longint'(weight_q[bank][beam][element]) * sample_q[element];
        sum_im += longint'(weight_i[bank][beam][element]) * sample_q[element]
                + longint'(weight_q[bank][beam][element]) * sample_i[element];
      end
      item.beam = 2'(beam);
      item.gate = 8'(gate);
      item.data = {round_sat(sum_re), round_sat(sum_im)};
      item.first_pulse = first_pulse;
      item.last_pulse = last_pulse;
      item.pulse_end = (beam == GROUP_BEAMS - 1) && (gate == GATES - 1);
      if (item.data[31:16] == 16'h7FFF || item.data[31:16] == 16'h8001) saturated_outputs++;
      if (sum_re == -(longint'(1) << 26)) clamped_outputs++;
      expected.push_back(item);
    end
  endtask

  // ==========================================================================
  // Stimulus, acting as the top
  // ==========================================================================

  typedef enum int {LOAD, IDLE, RUN, DONE} mode_t;

  mode_t mode = LOAD;
  int    cycle = 0;
  int    load_index = 0;
  int    current_bank = 0;
  int    vector_bank = 0;
  int    marker = 0;
  int    step_left = 1;
  int    element = 0;
  int    gate = 0;
  int    pulse = 0;
  int    pulses = 1;
  int    dwell = 0;
  int    dwells = 7;
  int    beat_wait = 0;
  int    idle_left = 0;
  int    last_write_cycle = -100;
  int    last_beat_cycle = -100;
  int    swap_end_cycle = -100;
  bit    swap_open = 0;
  int    sample_mode = 0;
  int    gap_chance = 10;
  int    write_chance = 30;
  int    reset_dwell = 3;
  bit    reset_done = 0;
  bit    reset_request = 0;

  // In the last dwell every weight write made while the stream runs is
  // overtaken by a configuration write to a non-weight address, one or two
  // cycles behind it.
  int    overtake_dwell = 6;
  int    overtake_cycle = 0;
  bit    overtake_due = 0;
  bit    overtake_sure = 0;
  bit    overtake_watch = 0;

  function automatic int new_step();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) return 1;
    if (choice < 4) return $urandom_range(2, 4);
    return $urandom_range(5, 60);
  endfunction

  task automatic issue_weight(input int bank, input int beam, input int element_index, input int value_i,
                              input int value_q, input bit overtaken = 1'b0);
    stored_t check;
    cfg_valid = 1'b1;
    cfg_addr = {1'b1, 1'(bank), 2'(beam), 4'(element_index)};
    cfg_data = {8'($urandom), 12'(value_i), 12'(value_q)};
    weight_i[bank][beam][element_index] = value_i;
    weight_q[bank][beam][element_index] = value_q;
    check.cycle = cycle + WEIGHT_WRITE_CYCLES;
    check.bank = bank;
    check.beam = beam;
    check.element = element_index;
    check.value = {value_i[11:0], value_q[11:0]};
    check.overtaken = overtaken;
    store_checks.push_back(check);
    last_write_cycle = cycle;
    writes_issued++;
  endtask

  // The weights take every pair index in turn, so that both straddling
  // indices (2 and 5) come with each delay. One cycle behind a straddling
  // weight, the later payload always reaches the weight store before the
  // weight's second word is written, since that word needs a second free
  // macro cycle.
  task automatic issue_overtaken(input int bank);
    int index;
    int delay;
    index = overtaken_writes % 8;
    delay = 1 + (overtaken_writes / 8) % 2;
    issue_weight(bank, index % 4, 2 * $urandom_range(0, 7) + index / 4, pick_weight(), pick_weight(), 1'b1);
    overtake_cycle = cycle + delay;
    overtake_due = 1'b1;
    overtake_sure = (index == 2 || index == 5) && delay == 1;
  endtask

  // A setting or another non-weight address, with every weight bit inverted
  task automatic overtake_write();
    cfg_valid = 1'b1;
    if (overtaken_writes % 2 == 0) begin
      cfg_addr = {6'b0, 2'($urandom_range(0, 3))};
    end else begin
      cfg_addr = {1'b0, 7'($urandom)};
    end
    cfg_data = {8'($urandom), ~24'(store_checks[$].value)};
    overtake_due = 1'b0;
    overtake_watch = 1'b1;
    overtaken_writes++;
  endtask

  // Weights may change in the bank of the next vector only while stopped.
  task automatic drive_cfg();
    int bank;
    bit allowed;
    if (cycle < last_write_cycle + WEIGHT_WRITE_CYCLES) begin
      if (dwell == overtake_dwell) begin
        if (overtake_due && cycle == overtake_cycle) overtake_write();
        return;
      end
      if ($urandom_range(0, 3) == 0) begin
        cfg_valid = 1'b1;
        cfg_addr = {5'b0, 3'($urandom_range(0, 3))};
        cfg_data = $urandom;
      end
      return;
    end
    if (mode == LOAD) begin
      issue_weight(load_index / 64, (load_index / 16) % 4, load_index % 16,
                   (load_index % 64 < 2) ? -2048 : pick_weight(), pick_weight());
      load_index++;
      if (load_index == 128) begin
        mode = IDLE;
        idle_left = 40;
      end
      return;
    end
    if ($urandom_range(0, 99) >= write_chance) return;
    bank = $urandom_range(0, 1);
    if (mode == IDLE) begin
      allowed = idle_left > 0 && cycle > last_beat_cycle;
      if (allowed && bank == current_bank) idle_hits++;
    end else begin
      allowed = (mode == RUN) && bank != current_bank && !swap_open && cycle >= swap_end_cycle;
    end
    if (allowed && mode == RUN && dwell == overtake_dwell) begin
      issue_overtaken(bank);
    end else if (allowed) begin
      issue_weight(bank, $urandom_range(0, 3), $urandom_range(0, 15), pick_weight(), pick_weight());
    end
  endtask

  task automatic drive_beat();
    bit pulse_start;
    if (beat_wait > 0) begin
      beat_wait--;
      return;
    end
    if (element == 0) begin
      // The top holds the first beat of a step's last vector until the
      // write in flight is stored.
      if (step_left == 1 && cycle < last_write_cycle + WEIGHT_WRITE_CYCLES) return;
      sample_mode = $urandom_range(0, 11);
      if (sample_mode > 5) sample_mode = 0;
      for (int index = 0; index < ELEMENTS; index++) begin
        sample_i[index] = pick_sample(sample_mode, index);
        sample_q[index] = (sample_mode >= 4) ? 0 : pick_sample(sample_mode == 1 ? 2 : sample_mode, index);
      end
      vector_bank = current_bank;
      marker = (step_left == 1) ? 1 - current_bank : current_bank;
      if (step_left == 1) begin
        current_bank = marker;
        swap_open = 1'b1;
      end
    end
    pulse_start = (gate == 0) && (element == 0);
    bc_valid = 1'b1;
    bc_data = {16'(sample_i[element]), 16'(sample_q[element])};
    bc_pulse_start = pulse_start;
    bc_first_pulse = pulse_start && pulse == 0;
    bc_last_pulse = pulse_start && pulse == pulses - 1;
    bc_bank = 1'(marker);
    last_beat_cycle = cycle;
    beat_wait = BEAT_SPACING - 1;
    if ($urandom_range(0, 99) < gap_chance) beat_wait += $urandom_range(1, 30);
    element++;
    if (element < ELEMENTS) return;

    element = 0;
    expect_vector(vector_bank, gate, pulse == 0, pulse == pulses - 1);
    if (step_left == 1) begin
      swap_open = 1'b0;
      swap_end_cycle = cycle + WEIGHT_WRITE_CYCLES;
      step_left = new_step();
    end else begin
      step_left--;
    end
    gate++;
    if (gate < GATES) return;
    gate = 0;
    pulse_end_deadline.push_back(cycle + LATENCY_LIMIT);
    pulse++;
    if (pulse < pulses) return;
    pulse = 0;
    dwell++;
    mode = (dwell == dwells) ? DONE : IDLE;
    idle_left = $urandom_range(1, 60);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    forever begin
      @(negedge clk);
      cycle++;
      bc_valid = 1'b0;
      bc_pulse_start = 1'b0;
      bc_first_pulse = 1'b0;
      bc_last_pulse = 1'b0;
      cfg_valid = 1'b0;

      // reset in mid-traffic, once, with no weight write in flight
      if (reset_request && cycle >= last_write_cycle + WEIGHT_WRITE_CYCLES) begin
        reset_request = 1'b0;
        reset_done = 1'b1;
        rst_n = 1'b0;
        expected.delete();
        pulse_end_deadline.delete();
        repeat (3) @(negedge clk);
        cycle += 3;
        rst_n = 1'b1;
        // the partition leaves reset two edges after its pin
        repeat (2) @(negedge clk);
        cycle += 2;
        current_bank = 0;
        swap_open = 1'b0;
        step_left = new_step();
        element = 0;
        gate = 0;
        pulse = 0;
        mode = IDLE;
        idle_left = 4;
        continue;
      end

      case (mode)
        RUN: begin
          drive_beat();
          if (!reset_done && dwell == reset_dwell && gate == 100) reset_request = 1'b1;
        end
        IDLE: begin
          if (idle_left > 0) begin
            idle_left--;
          end else if (cycle >= last_write_cycle + WEIGHT_WRITE_CYCLES + 4) begin
            mode = RUN;
            pulses = $urandom_range(1, 2);
            gap_chance = (dwell % 2 == 0) ? 0 : 10;
            write_chance = (dwell % 2 == 0) ? 100 : 30;
          end
        end
        default: ;
      endcase
      if (mode != DONE) drive_cfg();

      if (mode == DONE && expected.size() == 0) begin
        repeat (LATENCY_LIMIT) @(negedge clk);
        break;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        $error("watchdog: stream did not finish");
        errors++;
        break;
      end
    end

    if (expected.size() != 0) begin
      $error("%0d outputs never appeared", expected.size());
      errors++;
    end
    if (pulse_end_deadline.size() != 0) begin
      $error("%0d pulse ends never appeared", pulse_end_deadline.size());
      errors++;
    end
    $display("outputs checked %0d, saturated %0d, weight writes %0d, idle writes to the next bank %0d",
             outputs_checked, saturated_outputs, writes_issued, idle_hits);
    $display("lanes %0d, last beat to pulse end %0d cycles, sums of exactly -32768 steps %0d", LANES,
             latency_max, clamped_outputs);
    $display("weight writes overtaken by a configuration write %0d, still pending then %0d, stored %0d",
             overtaken_writes, overtaken_pending, overtaken_stored);
    if (overtaken_pending == 0) begin
      $error("no weight write was still pending when a configuration write overtook it");
      errors++;
    end
    if (errors == 0 && outputs_checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks run on the rising edge and see the registers of the edge before;
  // the stimulus moves cycle on the falling edge.
  always @(posedge clk) begin
    if (rst_n && bf_valid) begin
      output_t item;
      if (expected.size() == 0) begin
        $error("unexpected output beam %0d gate %0d", bf_beam, bf_gate);
        errors++;
      end else begin
        item = expected.pop_front();
        outputs_checked++;
        if (bf_beam != item.beam || bf_gate != item.gate || bf_data != item.data
            || bf_first_pulse != item.first_pulse || bf_last_pulse != item.last_pulse
            || bf_pulse_end != item.pulse_end) begin
          errors++;
          if (errors < 20) begin
            $error("beam %0d gate %0d: got %h first %b last %b end %b, expected beam %0d gate %0d %h %b %b %b",
                   bf_beam, bf_gate, bf_data, bf_first_pulse, bf_last_pulse, bf_pulse_end,
                   item.beam, item.gate, item.data, item.first_pulse, item.last_pulse, item.pulse_end);
          end
        end
      end
    end
    if (rst_n && bf_pulse_end) begin
      if (pulse_end_deadline.size() == 0) begin
        $error("pulse end with no pulse sent");
        errors++;
      end else begin
        int latency;
        latency = cycle - (pulse_end_deadline.pop_front() - LATENCY_LIMIT);
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT) begin
          $error("pulse end %0d cycles after the last beat", latency);
          errors++;
        end
      end
    end
    if (pulse_end_deadline.size() != 0 && cycle > pulse_end_deadline[0]) begin
      $error("pulse end missing %0d cycles after the last beat", LATENCY_LIMIT);
      errors++;
      void'(pulse_end_deadline.pop_front());
    end

    // The overtaking payload reaches the weight store's input register on
    // this edge. A word of the weight still to be written after the edge must
    // come from the held pending registers, not from that payload.
    if (rst_n && overtake_watch && in_cfg_valid && !in_cfg_addr[7]) begin
      logic [2:0] words_left;
      words_left = u_weight_store.pending_words_q;
      if (ram_write) words_left = words_left & (words_left - 1'b1);
      if (words_left != '0) begin
        overtaken_pending++;
      end else if (overtake_sure) begin
        $error("straddling weight overtaken one cycle behind had no word left to write");
        errors++;
      end
      overtake_watch = 1'b0;
    end

    // every weight is in the macro WEIGHT_WRITE_CYCLES after the pins saw it
    while (store_checks.size() != 0 && store_checks[0].cycle <= cycle) begin
      stored_t check;
      int pair_word;
      int index;
      logic [191:0] pair_bits;
      check = store_checks.pop_front();
      pair_word = check.bank * 32 + (check.element / 2) * 3;
      index = (check.element % 2) * 4 + check.beam;
      pair_bits = {u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[pair_word + 2],
                   u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[pair_word + 1],
                   u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[pair_word]};
      if (pair_bits[index*24 +: 24] != 24'(check.value)) begin
        if (check.overtaken) begin
          $error("weight bank %0d beam %0d element %0d overtaken by a configuration write: stored %h, not %h",
                 check.bank, check.beam, check.element, pair_bits[index*24 +: 24], 24'(check.value));
        end else begin
          $error("weight bank %0d beam %0d element %0d not stored in time", check.bank, check.beam,
                 check.element);
        end
        errors++;
      end else if (check.overtaken) begin
        overtaken_stored++;
      end
    end
  end

endmodule
