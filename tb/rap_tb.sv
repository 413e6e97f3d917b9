// ============================================================================
// rap_tb.sv : self-checking testbench of rap_top
// ============================================================================

`timescale 1ns / 1ps

module rap_tb;

  import rap_pkg::*;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int PULSE_WORDS = ELEMENTS * GATES;
  localparam int MAP_WORDS = 2056;
  localparam int LOG_WORDS = 2048;
  localparam int MAX_PATTERNS = 16;
  localparam int MAX_COMMANDS = 2048;
  localparam int MAX_MAPS = 16;
  localparam int MAX_RUN_MAPS = 256;
  localparam string CASE_FOLDER = "tests/cases/";

  // Command codes, as the case generator writes them
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ = 'h02;
  localparam int OP_PULSE = 'h03;
  localparam int OP_BEATS = 'h04;
  localparam int OP_WAIT_BEAT = 'h05;
  localparam int OP_WAIT_SENT = 'h06;
  localparam int OP_WAIT_MAPS = 'h07;
  localparam int OP_WAIT_MAP_BEAT = 'h08;
  localparam int OP_WAIT_CYCLES = 'h09;
  localparam int OP_CHECK_BEATS = 'h0A;
  localparam int OP_HOLD = 'h0B;
  localparam int OP_RESET = 'h0C;
  localparam int OP_START_WRITE = 'h0D;
  localparam int OP_FINISH = 'h0E;
  localparam int OP_WITHDRAW = 'h0F;
  localparam int OP_MAP_STALL = 'h10;
  localparam int OP_MAP_HOLD = 'h11;
  localparam int OP_SOURCE_GAPS = 'h12;
  localparam int OP_MEASURE = 'h13;
  localparam int OP_FIGURE = 'h14;
  localparam int OP_WATCHDOG = 'h15;
  localparam int OP_END = 'h16;
  localparam int OP_WITHDRAW_READ = 'h17;
  localparam int OP_TEST_MODE = 'h18;
  localparam int OP_MAP_AS = 'h19;
  localparam int OP_EXPONENTS = 'h1A;

  localparam logic [31:0] NO_HOLD = 32'hFFFF_FFFF;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;

  // Limits of single waits, in cycles. The longest wait is for the map of a
  // dwell of 36 pulses queued at once; longer dwells are waited for in parts.
  localparam int ACK_TIMEOUT = 400;
  localparam int WAIT_TIMEOUT = 48 * PULSE_CYCLES;
  // A vector start may wait this long after register traffic (swap against a store).
  localparam longint STORE_HOLDOFF = 48;
  localparam longint SPACING = longint'(BEAT_SPACING);

  logic [31:0] pulse_words   [MAX_PATTERNS * PULSE_WORDS];
  logic [31:0] program_words [MAX_COMMANDS * 4];
  logic [31:0] map_words     [MAX_MAPS * MAP_WORDS];

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        map_valid;
  logic        map_ready = 1'b0;
  logic [31:0] map_data;
  logic        map_last;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rap_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .map_last     (map_last),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name = "workload";
  real         period_ns = 8.51;
  int unsigned seed = 1;
  longint      cycle = 0;
  longint      watchdog_limit = 3000000;
  int          command_index = 0;
  int          mismatches = 0;
  int          map_total = 0;

  // source
  int          item_pattern [$];
  int          item_count [$];
  int          item_offset = 0;
  longint      beats_accepted = 0;
  longint      hold_at = -1;
  int          gap_percent = 0;
  logic        offer_valid = 1'b0;
  logic [31:0] offer_data = '0;
  longint      offered_from = 0;
  longint      last_accept = -100;
  longint      last_ready = -100;
  longint      measure_first = -1;
  longint      measure_last = -1;
  longint      measure_first_cycle = -1;
  longint      measure_last_cycle = -1;

  // map sink
  int          map_store [MAX_RUN_MAPS];
  int          map_pointer = 0;
  int          map_beat = 0;
  int          stall_percent = 0;
  longint      map_hold_until = 0;
  logic        take_ready = 1'b1;
  logic        map_waiting = 1'b0;
  logic [31:0] waiting_data = '0;
  logic        waiting_last = 1'b0;

  // log exponents counted in one map
  int          exponent_map = -1;
  int          exponent_high = 0;
  int          exponent_low = 0;
  int          expected_high_count = 0;
  int          expected_low_count = 0;
  int          high_count = 0;
  int          low_count = 0;

  // register port and reset
  longint      request_fell = -100;
  longint      last_register_activity = -1000;
  longint      reset_asserted = 0;
  logic        judging = 1'b0;
  logic        finished = 1'b0;
  longint      reset_released = -1;
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  logic [31:0] source_random = 32'h1;
  logic [31:0] map_random = 32'h2;
  logic [31:0] bus_random = 32'h3;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The simulator completes the time step after $finish, so the caller
  // is parked and later checks in that step are silenced.
  task automatic fail(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d, command %0d)", reason, test_name, cycle, command_index);
    $finish;
    forever @(negedge clk);
  endtask

  function automatic string describe_beat(input int index);
    int local_beam;
    int gate;
    int k;
    if (index >= LOG_WORDS)
      return $sformatf("edges of beams %0d and %0d", 2 * (index - LOG_WORDS), 2 * (index - LOG_WORDS) + 1);
    local_beam = index / 512;
    gate = (index % 512) / 2;
    k = index % 2;
    return $sformatf("gate %0d of beams %0d (low) and %0d (high)", gate, 8 * k + local_beam, 8 * k + 4 + local_beam);
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Cycle engine
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge and are judged, with the outputs, a
  // twentieth of a period later. The host acts after that, so it never
  // answers a change before the checks have seen it.
  initial begin
    forever begin
      @(negedge clk);
      sample_valid = offer_valid;
      sample_data = offer_data;
      map_ready = take_ready;
      #(period_ns * 0.05);
      observe();
    end
  end

  task automatic host_cycle();
    @(negedge clk);
    #(period_ns * 0.1);
  endtask

  // Nothing is judged before the first reset has acted.
  task automatic observe();
    cycle++;
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: the run took over %0d cycles", watchdog_limit));
    if (!judging || finished)
      return;
    check_reset_quiet();
    check_known();
    observe_source();
    observe_map();
    observe_register_port();
  endtask

  // --------------------------------------------------------------------------
  // Port rules
  // --------------------------------------------------------------------------

  task automatic check_reset_quiet();
    if (rst_n || cycle - reset_asserted < 2)
      return;
    if (sample_ready !== 1'b0)
      fail("sample_ready high during reset");
    if (map_valid !== 1'b0)
      fail("map_valid high during reset");
    if (reg_ack !== 1'b0)
      fail("reg_ack high during reset");
  endtask

  task automatic check_known();
    if (!rst_n || reset_released < 0 || cycle - reset_released < 4)
      return;
    if ($isunknown({sample_ready, map_valid, map_last, reg_ack}))
      fail($sformatf("unknown control output: sample_ready %b map_valid %b map_last %b reg_ack %b",
                     sample_ready, map_valid, map_last, reg_ack));
    if (map_valid && $isunknown(map_data))
      fail("unknown map_data while map_valid is high");
  endtask

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  task automatic observe_source();
    int offset;
    bit continuous;

    if (sample_ready === 1'b1) begin
      if (cycle - last_ready < SPACING)
        fail($sformatf("sample_ready high twice within %0d cycles", BEAT_SPACING));
      last_ready = cycle;
    end

    if (sample_valid && sample_ready === 1'b1 && rst_n) begin
      if (item_count.size() == 0)
        fail("a beat was taken that the source did not offer");
      offset = item_offset;
      continuous = offered_from <= last_accept + 1;

      // Within a pulse the port keeps the beat spacing; it may hold a
      // pulse's first beat, and a vector's first beat while a weight write is stored.
      if (continuous && cycle != last_accept + SPACING && last_accept >= 0) begin
        if (offset % PULSE_WORDS != 0 &&
            !(offset % ELEMENTS == 0 && cycle - last_register_activity <= STORE_HOLDOFF))
          fail($sformatf("beat %0d (element %0d, gate %0d) waited %0d cycles inside a pulse",
                         beats_accepted, offset % ELEMENTS, (offset / ELEMENTS) % GATES,
                         cycle - last_accept));
      end

      if (beats_accepted == measure_first)
        measure_first_cycle = cycle;
      if (beats_accepted == measure_last)
        measure_last_cycle = cycle;
      beats_accepted++;
      last_accept = cycle;
      offer_valid = 1'b0;
      item_offset++;
      if (item_offset == item_count[0]) begin
        void'(item_pattern.pop_front());
        void'(item_count.pop_front());
        item_offset = 0;
      end
    end

    if (offer_valid && beats_accepted == hold_at)
      offer_valid = 1'b0;
    if (!offer_valid && rst_n && item_count.size() != 0 && beats_accepted != hold_at) begin
      if (gap_percent == 0 || next_random(source_random) % 100 >= gap_percent) begin
        offer_valid = 1'b1;
        offer_data = pulse_words[item_pattern[0] * PULSE_WORDS + item_offset];
        offered_from = cycle + 1;
      end
    end
    if (!offer_valid)
      offer_data = next_random(source_random);
  endtask

  // A beat already offered at the held position is taken back at once.
  task automatic hold_source(input logic [31:0] position);
    hold_at = position == NO_HOLD ? -1 : longint'(position);
    if (offer_valid && beats_accepted == hold_at) begin
      offer_valid = 1'b0;
      sample_valid = 1'b0;
    end
  endtask

  task automatic enqueue(input int pattern, input int count);
    if (pattern >= MAX_PATTERNS || count <= 0 || count > PULSE_WORDS)
      fail($sformatf("bad pulse %0d of %0d beats", pattern, count));
    item_pattern.push_back(pattern);
    item_count.push_back(count);
  endtask

  // --------------------------------------------------------------------------
  // Map sink
  // --------------------------------------------------------------------------

  task automatic observe_map();
    logic [31:0] expected;
    logic        expected_last;

    if (map_waiting && rst_n) begin
      if (map_valid !== 1'b1)
        fail("map_valid fell before its beat was taken");
      if (map_data !== waiting_data || map_last !== waiting_last)
        fail("map_data or map_last changed while the beat waited");
    end
    map_waiting = 1'b0;

    if (map_valid === 1'b1 && map_ready && rst_n) begin
      if (map_pointer >= map_total)
        fail($sformatf("map beat 0x%08x with no map expected", map_data));
      expected = map_words[map_store[map_pointer] * MAP_WORDS + map_beat];
      expected_last = map_beat == MAP_WORDS - 1;
      if (map_data !== expected || map_last !== expected_last) begin
        mismatches++;
        $display("mismatch: map %0d beat %0d (%s): got 0x%08x last %b, expected 0x%08x last %b",
                 map_pointer, map_beat, describe_beat(map_beat), map_data, map_last, expected, expected_last);
        if (mismatches >= 10)
          fail("map mismatches");
      end
      if (map_beat == 0) begin
        high_count = 0;
        low_count = 0;
      end
      if (map_pointer == exponent_map && map_beat < LOG_WORDS)
        count_exponents(map_data);
      map_beat++;
      if (map_beat == MAP_WORDS) begin
        if (mismatches != 0)
          fail($sformatf("%0d map mismatches in map %0d", mismatches, map_pointer));
        if (map_pointer == exponent_map)
          check_exponents();
        map_pointer++;
        map_beat = 0;
      end
    end else if (map_valid === 1'b1 && rst_n) begin
      map_waiting = 1'b1;
      waiting_data = map_data;
      waiting_last = map_last;
    end

    if (cycle < map_hold_until)
      take_ready = 1'b0;
    else if (stall_percent == 0)
      take_ready = 1'b1;
    else
      take_ready = next_random(map_random) % 100 >= stall_percent;
  endtask

  task automatic count_exponents(input logic [31:0] data);
    for (int half = 0; half < 2; half++) begin
      if (int'(data[16 * half + 11 +: 5]) == exponent_high)
        high_count++;
      if (int'(data[16 * half + 11 +: 5]) == exponent_low)
        low_count++;
    end
  endtask

  task automatic check_exponents();
    $display("map %0d, cycle %0d: %0d log values with exponent %0d and %0d with exponent %0d, the model counts %0d and %0d",
             map_pointer, cycle, high_count, exponent_high, low_count, exponent_low, expected_high_count, expected_low_count);
    if (high_count != expected_high_count || low_count != expected_low_count)
      fail($sformatf("map %0d has other exponent counts than the model", map_pointer));
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic observe_register_port();
    if (reg_ack === 1'b1 && !ack_before) begin
      if (!reg_req)
        fail("reg_ack rose without a request");
      if (!reg_write && reg_rdata !== rdata_before)
        fail("reg_rdata changed in the cycle reg_ack rose");
    end
    if (rst_n && cycle - reset_released > 4 && reg_rdata !== rdata_before && !(reg_req && !reg_write))
      fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x outside a read", rdata_before, reg_rdata));
    if (reg_req || reg_ack === 1'b1)
      last_register_activity = cycle;
    ack_before = reg_ack === 1'b1;
    rdata_before = reg_rdata;
  endtask

  task automatic raise_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    while (reg_ack !== 1'b0 || cycle - request_fell < 3) begin
      host_cycle();
      if (++waited > ACK_TIMEOUT)
        fail("reg_ack stays high between requests");
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic await_ack(output logic [31:0] data);
    int waited = 0;
    while (reg_ack !== 1'b1) begin
      host_cycle();
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for the request to 0x%04x", reg_addr));
    end
    data = reg_rdata;
  endtask

  // The host may change the bus once reg_req is low, so it does.
  task automatic drop_request();
    int waited = 0;
    reg_req = 1'b0;
    request_fell = cycle;
    reg_write = 1'(next_random(bus_random));
    reg_addr = 16'(next_random(bus_random));
    reg_wdata = next_random(bus_random);
    while (reg_ack !== 1'b0) begin
      host_cycle();
      if (++waited > ACK_TIMEOUT)
        fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    raise_request(1'b1, address, data);
    await_ack(ignored);
    drop_request();
  endtask

  task automatic register_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    raise_request(1'b0, address, '0);
    await_ack(data);
    drop_request();
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04x gave 0x%08x, expected 0x%08x under mask 0x%08x", address, data, expected, mask));
  endtask

  // A request dropped before any acknowledge; the bus then shows an enable,
  // which must not be taken for the dropped request.
  task automatic withdraw(input logic write, input logic [15:0] address, input logic [31:0] data, input int hold);
    raise_request(write, address, data);
    repeat (hold) begin
      host_cycle();
      if (reg_ack === 1'b1)
        fail($sformatf("reg_ack %0d cycles after a request, before the access could be made", hold));
    end
    reg_req = 1'b0;
    request_fell = cycle;
    reg_write = 1'b1;
    reg_addr = CONTROL_ADDRESS;
    reg_wdata = 32'h1;
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic apply_reset(input int cycles, input int next_map);
    rst_n = 1'b0;
    reset_asserted = cycle;
    item_pattern.delete();
    item_count.delete();
    item_offset = 0;
    beats_accepted = 0;
    hold_at = -1;
    offer_valid = 1'b0;
    sample_valid = 1'b0;
    last_accept = -100;
    map_pointer = next_map;
    map_beat = 0;
    map_waiting = 1'b0;
    mismatches = 0;
    repeat (cycles) host_cycle();
    rst_n = 1'b1;
    reset_released = cycle;
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic wait_until_beats(input longint count);
    int waited = 0;
    while (beats_accepted < count) begin
      host_cycle();
      if (++waited > WAIT_TIMEOUT)
        fail($sformatf("%0d beats accepted, waiting for %0d", beats_accepted, count));
    end
  endtask

  task automatic wait_until_sent();
    int waited = 0;
    while (item_count.size() != 0) begin
      host_cycle();
      if (++waited > WAIT_TIMEOUT)
        fail($sformatf("the source still holds beats after %0d accepted", beats_accepted));
    end
  endtask

  task automatic wait_until_maps(input int count);
    int waited = 0;
    while (map_pointer < count) begin
      host_cycle();
      if (++waited > WAIT_TIMEOUT)
        fail($sformatf("map %0d did not finish (%0d of its beats taken)", map_pointer, map_beat));
    end
  endtask

  task automatic wait_until_map_beat(input int count);
    int waited = 0;
    while (map_beat < count) begin
      host_cycle();
      if (++waited > WAIT_TIMEOUT)
        fail($sformatf("map %0d stopped at beat %0d", map_pointer, map_beat));
    end
  endtask

  // --------------------------------------------------------------------------
  // Figures and end of run
  // --------------------------------------------------------------------------

  task automatic report_figure();
    real vectors;
    real per_vector;
    if (measure_first_cycle < 0 || measure_last_cycle < 0)
      fail("the timed beats were not all accepted");
    vectors = real'(measure_last - measure_first + 1) / ELEMENTS;
    per_vector = real'(measure_last_cycle - measure_first_cycle + SPACING) / vectors;
    $display("FIGURE cycles_per_vector %0.3f", per_vector);
    if (per_vector > VECTOR_CYCLES + 0.001)
      fail($sformatf("%0.3f cycles per vector, over %0d", per_vector, VECTOR_CYCLES));
  endtask

  task automatic finish_run(input int maps);
    wait_until_maps(maps);
    repeat (300) host_cycle();
    if (item_count.size() != 0)
      fail($sformatf("%0d queued pulses were never accepted", item_count.size()));
    if (map_pointer != maps || map_beat != 0)
      fail("map beats after the last map");
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
    forever @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  task automatic run_program();
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] ignored;

    forever begin
      if (command_index >= MAX_COMMANDS)
        fail("the program has no end");
      op = program_words[4 * command_index];
      a = program_words[4 * command_index + 1];
      b = program_words[4 * command_index + 2];
      c = program_words[4 * command_index + 3];
      case (op)
        OP_WRITE:         register_write(a[15:0], b);
        OP_READ:          register_read(a[15:0], b, c);
        OP_PULSE:         enqueue(a, PULSE_WORDS);
        OP_BEATS:         enqueue(a, b);
        OP_WAIT_BEAT:     wait_until_beats(longint'(a));
        OP_WAIT_SENT:     wait_until_sent();
        OP_WAIT_MAPS:     wait_until_maps(a);
        OP_WAIT_MAP_BEAT: wait_until_map_beat(a);
        OP_WAIT_CYCLES:   repeat (a) host_cycle();
        OP_CHECK_BEATS:   if (beats_accepted != longint'(a))
                            fail($sformatf("%0d beats accepted, expected exactly %0d", beats_accepted, a));
        OP_HOLD:          hold_source(a);
        OP_RESET:         apply_reset(a, b);
        OP_START_WRITE:   raise_request(1'b1, a[15:0], b);
        OP_FINISH:        begin
                            await_ack(ignored);
                            drop_request();
                          end
        OP_WITHDRAW:      withdraw(1'b1, a[15:0], b, c);
        OP_WITHDRAW_READ: withdraw(1'b0, a[15:0], '0, c);
        OP_MAP_STALL:     stall_percent = a;
        OP_MAP_HOLD:      map_hold_until = cycle + longint'(a);
        OP_SOURCE_GAPS:   gap_percent = a;
        OP_MEASURE:       begin
                            measure_first = longint'(a);
                            measure_last = longint'(b);
                          end
        OP_FIGURE:        report_figure();
        OP_WATCHDOG:      watchdog_limit = longint'(a);
        OP_END:           finish_run(a);
        OP_TEST_MODE:     test_mode = a[0];
        OP_MAP_AS,
        OP_EXPONENTS:     ;
        default:          fail($sformatf("unknown command 0x%08x", op));
      endcase
      command_index++;
    end
  endtask

  function automatic int count_maps();
    for (int index = 0; index < MAX_COMMANDS; index++)
      if (program_words[4 * index] == OP_END)
        return program_words[4 * index + 1];
    return 0;
  endfunction

  // A map that repeats an earlier one is stored once, and the program names
  // its stored map. The table and the exponent check are read before the run.
  task automatic read_map_table();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    foreach (map_store[index])
      map_store[index] = index;
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      a = program_words[4 * index + 1];
      b = program_words[4 * index + 2];
      c = program_words[4 * index + 3];
      case (program_words[4 * index])
        OP_MAP_AS:    for (longint map = a; map < longint'(a) + b; map++)
                        if (map < MAX_RUN_MAPS)
                          map_store[map] = c;
        OP_EXPONENTS: begin
                        exponent_map = a;
                        exponent_high = b[31:16];
                        expected_high_count = b[15:0];
                        exponent_low = c[31:16];
                        expected_low_count = c[15:0];
                      end
        default:      ;
      endcase
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source_random = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    map_random = 32'hC2B2_AE35 ^ (seed * 32'h27D4_EB2F);
    bus_random = 32'h1656_67B1 ^ (seed * 32'h9E37_79B9);
    foreach (program_words[index])
      program_words[index] = '0;
    $readmemh({CASE_FOLDER, "pulses.hex"}, pulse_words);
    $readmemh({CASE_FOLDER, test_name, "_program.hex"}, program_words);
    $readmemh({CASE_FOLDER, test_name, "_maps.hex"}, map_words);
    map_total = count_maps();
    read_map_table();
    if (program_words[0] == 0)
      fail($sformatf("no program for test %s", test_name));
    if (map_total > MAX_RUN_MAPS)
      fail("too many maps for the bench's memory");
    for (int map = 0; map < map_total; map++)
      if (map_store[map] >= MAX_MAPS)
        fail($sformatf("map %0d has no place in the bench's memory", map));

    // Power-on reset. The reset pin starts high and falls before the first
    // clock edge: the falling edge clears flops on gated clocks, which do not
    // tick in reset, and no clock edge meets the random start state of a
    // gate-level run before the reset has acted.
    #1;
    rst_n = 1'b0;
    reset_asserted = cycle;
    judging = 1'b1;
    repeat (10) host_cycle();
    rst_n = 1'b1;
    reset_released = cycle;
    repeat (2) host_cycle();

    run_program();
  end

endmodule
