// ============================================================================
// rap_reset_pulse_tb.sv : short resets against the register and sample ports
// ============================================================================

`timescale 1ns / 1ps

module rap_reset_pulse_tb;

  import rap_pkg::*;

  // ==========================================================================
  // Clock, pins and design
  // ==========================================================================

  localparam real PERIOD = 8.51;
  localparam real HALF_PERIOD = PERIOD / 2.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        map_valid;
  logic        map_ready = 1'b1;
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
  logic [19:0] scan_out;

  always #(HALF_PERIOD) clk = !clk;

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
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Datasheet figures
  // ==========================================================================

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;
  localparam logic [15:0] DWELL_ADDRESS = 16'h0003;
  localparam logic [15:0] STEP_ADDRESS = 16'h0004;
  localparam logic [15:0] CODE_ADDRESS = 16'h0005;
  localparam logic [15:0] WEIGHT_ADDRESS = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5241_5001;

  // Edges counted from the last edge before reg_req rises: synchronized
  // request high after the second, capture on the third, access on the sixth.
  localparam int ACCESS_EDGE = 6;

  // A fresh service after a reset, counted from the first edge after rst_n
  // rises (capture on it at the earliest)
  localparam int FRESH_ACCESS = 3;
  localparam int FRESH_ACK = 4;

  // Function mode: both levels are out of reset after 6 edges with rst_n high.
  localparam int RELEASE_EDGES = 6;

  localparam int DWELL_BEATS = ELEMENTS * GATES;
  localparam int LAST_VECTOR = DWELL_BEATS - ELEMENTS;
  localparam int MAP_BEATS = 2056;
  localparam int LOG_BEATS = 2048;

  // Samples of I = 256, Q = 0. Bank 0 holds zero weights, so its dwells map
  // to log power 0 and no edge; bank 1 holds I = 0.5 for every weight.
  localparam logic [31:0] SAMPLE = 32'h0100_0000;
  localparam logic [23:0] BANK1_WEIGHT = 24'h40_0000;

  // Settings of rule 3 in address order from CODE, which is also their
  // partition address: width and name
  localparam int SETTINGS = 4;
  localparam int SETTING_BITS [SETTINGS] = '{16, 4, 5, 11};
  localparam string SETTING_NAMES [SETTINGS] = '{"CODE", "CODE_LENGTH", "SCALE", "WINDOW"};

  // Bench limits
  localparam real EDGE_MARGIN = 0.5;
  localparam real CHECK_DELAY = 0.05;
  localparam real HOST_RESPONSE = 2.0 * PERIOD;
  localparam int  ACK_TIMEOUT = 400;
  localparam int  DWELL_TIMEOUT = 4 * DWELL_BEATS * BEAT_SPACING;
  localparam int  CLEAN_RESET_EDGES = 4;
  localparam int  SETTLE_EDGES = 12;

  typedef enum int {
    PULSE_SHORT,
    PULSE_EDGE
  } pulse_kind_t;

  function automatic string kind_name(input pulse_kind_t kind);
    return kind == PULSE_SHORT ? "short" : "one edge";
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string   case_name = "start";
  realtime case_start = 0.0;
  int      errors = 0;
  int      case_errors = 0;
  bit      watching = 1'b0;

  task automatic fail(input string reason);
    errors++;
    case_errors++;
    $display("FAIL: %s: %s (%0.3f ns)", case_name, reason, $realtime);
  endtask

  task automatic check(input bit condition, input string reason);
    if (!condition) fail(reason);
  endtask

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom_range(0, 10000)) / 10000.0;
  endfunction

  // ==========================================================================
  // Edges and reset
  // ==========================================================================

  // sample source
  bit     source_on = 1'b0;
  int     source_limit = 0;
  int     beats_accepted = 0;
  int     first_ready_edge = -1;
  int     first_beat_edge = -1;

  // map sink
  bit     map_check = 1'b0;
  int     map_beat = 0;
  int     maps_done = 0;
  int     map_wrong = 0;

  // partition beats since the last reset, and bank markers of the dwell's
  // vectors 0 to 254 that did not name bank 0
  int     partition_beats = 0;
  int     bank_wrong = 0;

  int      edge_count = 0;
  realtime edge_time = 0.0;
  event    edge_seen;

  realtime fall_time = -1.0;
  int      fall_edge = 0;
  int      first_high_edge = 0;
  bit      pulse_done = 1'b1;

  // output and partition state seen when a reset was asserted
  task automatic check_quiet();
    #(CHECK_DELAY);
    check(reg_ack === 1'b0, $sformatf("reg_ack %b just after rst_n fell", reg_ack));
    check(reg_rdata === '0, $sformatf("reg_rdata %h just after rst_n fell", reg_rdata));
    check(sample_ready === 1'b0, $sformatf("sample_ready %b just after rst_n fell", sample_ready));
    check(map_valid === 1'b0, $sformatf("map_valid %b just after rst_n fell", map_valid));
    check(partition_dump_valid() === '0, $sformatf("pw_valid %b just after rst_n fell", partition_dump_valid()));
  endtask

  // The source restarts at element 0 of gate 0 after every reset.
  task automatic assert_reset();
    fall_time = $realtime;
    fall_edge = edge_count;
    rst_n = 1'b0;
    beats_accepted = 0;
    partition_beats = 0;
    map_beat = 0;
    first_ready_edge = -1;
    first_beat_edge = -1;
    check_quiet();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    first_high_edge = edge_count + 1;
  endtask

  task automatic clean_reset();
    @(edge_seen);
    #(uniform(EDGE_MARGIN, PERIOD - EDGE_MARGIN));
    assert_reset();
    repeat (CLEAN_RESET_EDGES) @(edge_seen);
    #(uniform(EDGE_MARGIN, PERIOD - EDGE_MARGIN));
    release_reset();
    repeat (SETTLE_EDGES) @(edge_seen);
  endtask

  // A pulse after edge after_edge: low from start ns after that edge for
  // length ns (short), or until length ns after the next edge (one edge).
  task automatic reset_pulse(input pulse_kind_t kind, input int after_edge, input real start, input real length);
    while (edge_count < after_edge) @(edge_seen);
    if (edge_count != after_edge) fail($sformatf("pulse meant after edge %0d came after edge %0d", after_edge, edge_count));
    #(edge_time + start - $realtime);
    assert_reset();
    if (kind == PULSE_EDGE) @(edge_seen);
    #(edge_time + (kind == PULSE_SHORT ? start + length : length) - $realtime);
    release_reset();
    pulse_done = 1'b1;
  endtask

  // Start and length of a pulse, at least EDGE_MARGIN from every edge that
  // it must not cover, and starting after not_before
  task automatic pulse_shape(input pulse_kind_t kind, input real not_before, output real start, output real length);
    if (kind == PULSE_SHORT) begin
      length = uniform(1.0, 4.5);
      start = uniform(not_before, PERIOD - EDGE_MARGIN - length);
    end else begin
      start = uniform(not_before, PERIOD - EDGE_MARGIN);
      length = uniform(EDGE_MARGIN, PERIOD - EDGE_MARGIN);
    end
  endtask

  function automatic string shape_name(input pulse_kind_t kind, input real start, input real length);
    if (kind == PULSE_SHORT) return $sformatf("short pulse of %0.2f ns from %0.2f ns", length, start);
    return $sformatf("one edge, from %0.2f ns to %0.2f ns after the next edge", start, length);
  endfunction

  // ==========================================================================
  // Partition pins
  // ==========================================================================

  function automatic logic [GROUPS-1:0] partition_resets();
    return {dut.u_group3.rst_n, dut.u_group2.rst_n, dut.u_group1.rst_n, dut.u_group0.rst_n};
  endfunction

  function automatic logic [GROUPS-1:0] partition_dump_valid();
    return {dut.u_group3.pw_valid, dut.u_group2.pw_valid, dut.u_group1.pw_valid, dut.u_group0.pw_valid};
  endfunction

  function automatic logic [GROUPS-1:0] partition_beat_valid();
    return {dut.u_group3.bc_valid, dut.u_group2.bc_valid, dut.u_group1.bc_valid, dut.u_group0.bc_valid};
  endfunction

  function automatic logic [GROUPS-1:0] partition_bank();
    return {dut.u_group3.bc_bank, dut.u_group2.bc_bank, dut.u_group1.bc_bank, dut.u_group0.bc_bank};
  endfunction

  function automatic logic [GROUPS-1:0] partition_cfg_valid();
    return {dut.u_group3.cfg_valid, dut.u_group2.cfg_valid, dut.u_group1.cfg_valid, dut.u_group0.cfg_valid};
  endfunction

  function automatic logic [39:0] partition_cfg(input int partition);
    case (partition)
      0:       return {dut.u_group0.cfg_addr, dut.u_group0.cfg_data};
      1:       return {dut.u_group1.cfg_addr, dut.u_group1.cfg_data};
      2:       return {dut.u_group2.cfg_addr, dut.u_group2.cfg_data};
      default: return {dut.u_group3.cfg_addr, dut.u_group3.cfg_data};
    endcase
  endfunction

  // Pending setting of one partition, as the top's register holds it
  function automatic logic [31:0] partition_setting(input int partition, input int setting);
    logic [31:0] held [GROUPS];
    case (setting)
      0: held = '{dut.u_group0.u_settings.pending_code_q, dut.u_group1.u_settings.pending_code_q,
                  dut.u_group2.u_settings.pending_code_q, dut.u_group3.u_settings.pending_code_q};
      1: held = '{dut.u_group0.u_settings.pending_code_length_q, dut.u_group1.u_settings.pending_code_length_q,
                  dut.u_group2.u_settings.pending_code_length_q, dut.u_group3.u_settings.pending_code_length_q};
      2: held = '{dut.u_group0.u_settings.pending_scale_q, dut.u_group1.u_settings.pending_scale_q,
                  dut.u_group2.u_settings.pending_scale_q, dut.u_group3.u_settings.pending_scale_q};
      default: held = '{{dut.u_group0.u_settings.pending_window_log_q, dut.u_group0.u_settings.pending_window_start_q},
                        {dut.u_group1.u_settings.pending_window_log_q, dut.u_group1.u_settings.pending_window_start_q},
                        {dut.u_group2.u_settings.pending_window_log_q, dut.u_group2.u_settings.pending_window_start_q},
                        {dut.u_group3.u_settings.pending_window_log_q, dut.u_group3.u_settings.pending_window_start_q}};
    endcase
    return held[partition];
  endfunction

  // Weight store contents: bank 0 at words 0 to 23, bank 1 at 32 to 55;
  // weight 4(e mod 2) + b of a pair at bits 24i of its three words.
  function automatic logic [63:0] weight_word(input int partition, input int address);
    case (partition)
      0:       return dut.u_group0.u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1:       return dut.u_group1.u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2:       return dut.u_group2.u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_group3.u_weight_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic logic [23:0] stored_weight(input int bank, input int beam, input int element);
    int           partition;
    int           word;
    logic [191:0] pair;
    partition = beam / GROUP_BEAMS;
    word = bank * 32 + (element / 2) * 3;
    pair = {weight_word(partition, word + 2), weight_word(partition, word + 1), weight_word(partition, word)};
    return pair[(4 * (element % 2) + beam % GROUP_BEAMS) * 24 +: 24];
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // settings delivered to the partitions
  typedef struct {
    int          at;
    logic [7:0]  addr;
    logic [31:0] data;
  } delivery_t;

  delivery_t deliveries [$];

  always @(negedge clk) begin
    sample_valid = source_on && beats_accepted < source_limit;
    sample_data = SAMPLE;
  end

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
    if (watching) begin
      observe_sample_port();
      observe_map_port();
      observe_partitions();
    end
    -> edge_seen;
  end

  task automatic observe_sample_port();
    if (!rst_n && sample_ready !== 1'b0) fail("sample_ready high while rst_n is low");
    if (sample_ready === 1'b1 && first_ready_edge < 0) first_ready_edge = edge_count;
    if (sample_valid && sample_ready === 1'b1) begin
      if (first_beat_edge < 0) first_beat_edge = edge_count;
      beats_accepted++;
    end
  endtask

  task automatic observe_map_port();
    logic [31:0] expected;
    if (map_valid !== 1'b1 || !map_ready) return;
    expected = map_beat < LOG_BEATS ? 32'h0 : 32'hFFFF_FFFF;
    if (map_check && (map_data !== expected || map_last !== (map_beat == MAP_BEATS - 1))) begin
      map_wrong++;
      if (map_wrong <= 4) begin
        fail($sformatf("map beat %0d is %h last %b, a dwell in bank 0 gives %h", map_beat, map_data, map_last,
                       expected));
      end
    end
    map_beat++;
    if (map_last === 1'b1) begin
      check(map_beat == MAP_BEATS, $sformatf("map of %0d beats", map_beat));
      maps_done++;
      map_beat = 0;
    end
  endtask

  task automatic observe_partitions();
    logic [GROUPS-1:0] resets;
    logic [GROUPS-1:0] valid;
    logic [GROUPS-1:0] banks;
    logic [GROUPS-1:0] cfg_valid;
    bit                setting;
    logic [39:0]       payload;
    logic [39:0]       first;

    resets = partition_resets();
    valid = partition_beat_valid();
    banks = partition_bank();
    cfg_valid = partition_cfg_valid();

    if (resets != '0 && resets != '1) fail($sformatf("partition resets differ: %b", resets));
    if (valid != '0 && valid != '1) fail($sformatf("a beat reached partitions %b only", valid));
    if ((valid & ~resets) != '0) fail($sformatf("a beat reached partitions %b in reset", valid & ~resets));
    if (valid[0] === 1'b1) begin
      if (banks != '0 && banks != '1) fail($sformatf("bank markers differ: %b", banks));
      if (partition_beats < LAST_VECTOR && banks[0] !== 1'b0) bank_wrong++;
      partition_beats++;
    end

    // a setting goes to all four partitions alike, a weight to one
    if (cfg_valid == '0) return;
    setting = 1'b0;
    for (int partition = 0; partition < GROUPS; partition++) begin
      payload = partition_cfg(partition);
      if (cfg_valid[partition] && !payload[39]) setting = 1'b1;
    end
    if (!setting) begin
      if ($countones(cfg_valid) > 1) fail($sformatf("a weight reached partitions %b", cfg_valid));
      return;
    end
    first = partition_cfg(0);
    if (cfg_valid != '1) begin
      fail($sformatf("setting %h reached partitions %b only", first[39:32], cfg_valid));
      return;
    end
    for (int partition = 1; partition < GROUPS; partition++) begin
      payload = partition_cfg(partition);
      if (payload !== first) fail($sformatf("partition %0d took setting %h, partition 0 %h", partition, payload, first));
    end
    deliveries.push_back('{edge_count, first[39:32], first[31:0]});
  endtask

  // register port outputs: acknowledges and read data loads
  int          ack_edges [$];
  logic [31:0] ack_data [$];
  int          load_edges [$];
  logic [31:0] load_values [$];

  task automatic record_ack_data();
    #(CHECK_DELAY);
    ack_data.push_back(reg_rdata);
  endtask

  always @(reg_ack) begin
    if (watching) begin
      if ($realtime != edge_time && !(reg_ack === 1'b0 && $realtime == fall_time)) begin
        fail($sformatf("reg_ack changed to %b between clock edges", reg_ack));
      end
      if (reg_ack === 1'b1) begin
        ack_edges.push_back(edge_count);
        fork
          record_ack_data();
        join_none
      end
    end
  end

  always @(reg_rdata) begin
    if (watching) begin
      if (!rst_n || $realtime == fall_time) begin
        check(reg_rdata === '0, $sformatf("reg_rdata changed to %h in reset", reg_rdata));
      end else if ($realtime != edge_time) begin
        fail($sformatf("reg_rdata changed to %h between clock edges", reg_rdata));
      end else begin
        load_edges.push_back(edge_count);
        load_values.push_back(reg_rdata);
      end
    end
  end

  always @(sample_ready or map_valid) begin
    if (watching && $realtime != edge_time && !(rst_n === 1'b0 && $realtime == fall_time)) begin
      fail($sformatf("sample_ready %b or map_valid %b changed between clock edges", sample_ready, map_valid));
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  realtime request_fell = -100.0;
  real     request_offset = 0.6;
  int      request_edge = 0;

  // Lines first, then reg_req, request_offset after an edge, at least
  // 3 cycles after the last request fell
  task automatic raise_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(edge_seen);
    while (reg_ack !== 1'b0 || $realtime - request_fell < 3.2 * PERIOD) @(edge_seen);
    #(0.1);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #(request_offset - 0.1);
    ack_edges.delete();
    ack_data.delete();
    load_edges.delete();
    load_values.delete();
    deliveries.delete();
    request_edge = edge_count;
    reg_req = 1'b1;
  endtask

  // The host takes reg_ack once it has stayed high for HOST_RESPONSE, so an
  // acknowledge that a reset drops is not taken and reg_req stays high.
  task automatic await_ack(output bit acked, output logic [31:0] data);
    int waited;
    acked = 1'b0;
    data = 'x;
    waited = 0;
    while (!acked && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (reg_ack === 1'b1) begin
        fork
          begin
            fork
              #(HOST_RESPONSE);
              wait (reg_ack !== 1'b1);
            join_any
            disable fork;
          end
        join
        acked = reg_ack === 1'b1;
        data = reg_rdata;
      end
    end
    if (!acked) fail($sformatf("no reg_ack within %0d cycles for address %h", ACK_TIMEOUT, reg_addr));
  endtask

  // The host may change the lines once reg_req is low.
  task automatic drop_request();
    int waited;
    reg_req = 1'b0;
    request_fell = $realtime;
    reg_write = !reg_write;
    reg_addr = 16'h0BAD;
    reg_wdata = 32'h0BAD_0BAD;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(edge_seen);
      waited++;
    end
    check(reg_ack === 1'b0, "reg_ack stays high after reg_req fell");
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acked);
    raise_request(write, address, data);
    await_ack(acked, rdata);
    drop_request();
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          acked;
    transfer(1'b1, address, data, ignored, acked);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    transfer(1'b0, address, '0, data, acked);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    check(data === expected, $sformatf("%s reads %h, not %h", what, data, expected));
  endtask

  // ==========================================================================
  // Case bookkeeping
  // ==========================================================================

  localparam int RULES = 8;
  localparam string RULE_NAMES [RULES] = '{"setup", "1 read", "1 write", "2a", "2b", "2c read", "2c write", "3"};

  int rule_cases [RULES];
  int rule_failures [RULES];

  task automatic open_case(input string name);
    case_name = name;
    case_start = $realtime;
    case_errors = 0;
  endtask

  task automatic close_case(input int rule, input string detail);
    rule_cases[rule]++;
    if (case_errors != 0) rule_failures[rule]++;
    $display("case %s (%s, %0.1f to %0.1f ns): %s", case_name, detail, case_start, $realtime,
             case_errors == 0 ? "pass" : $sformatf("FAIL, %0d checks", case_errors));
  endtask

  // ==========================================================================
  // Fresh service after a reset
  // ==========================================================================

  // Acknowledges and read data loads of one transfer against the reset, for
  // an access whose undisturbed acknowledge is at edge ack_edge of the request.
  task automatic check_fresh_service(input bit read, input int ack_edge, input bit acked, input logic [31:0] data);
    int fresh_ack;
    int fresh_load;
    int fresh_acks;
    int fresh_loads;

    fresh_ack = -1;
    fresh_load = -1;
    fresh_acks = 0;
    fresh_loads = 0;

    // before the reset, only the undisturbed access
    foreach (ack_edges[index]) begin
      if (ack_edges[index] <= fall_edge) begin
        check(ack_edges[index] == request_edge + ack_edge,
              $sformatf("reg_ack rose at edge %0d of the access, before the reset", ack_edges[index] - request_edge));
      end else begin
        fresh_acks++;
        if (fresh_ack < 0) begin
          fresh_ack = ack_edges[index];
          check(ack_data[index] === (read ? ID_VALUE : 32'h0),
                $sformatf("reg_ack rose with reg_rdata %h", ack_data[index]));
        end
      end
    end
    foreach (load_edges[index]) begin
      if (load_edges[index] <= fall_edge) begin
        check(read && load_edges[index] == request_edge + ACCESS_EDGE && load_values[index] === ID_VALUE,
              $sformatf("reg_rdata loaded %h at edge %0d of the access, before the reset", load_values[index],
                        load_edges[index] - request_edge));
      end else begin
        fresh_loads++;
        if (fresh_load < 0) fresh_load = load_edges[index];
        check(read && load_values[index] === ID_VALUE,
              $sformatf("reg_rdata loaded %h after the reset", load_values[index]));
      end
    end

    // after the reset: one access and one acknowledge, no earlier than a
    // capture on the first edge with rst_n high allows
    check(fresh_acks == 1, $sformatf("%0d acknowledges after the reset", fresh_acks));
    if (fresh_ack >= 0) begin
      check(fresh_ack >= first_high_edge + FRESH_ACK,
            $sformatf("reg_ack rose %0d edges after the first edge with rst_n high, not %0d or more",
                      fresh_ack - first_high_edge, FRESH_ACK));
    end
    if (read) begin
      check(fresh_loads == 1, $sformatf("%0d read data loads after the reset", fresh_loads));
      if (fresh_load >= 0) begin
        check(fresh_load >= first_high_edge + FRESH_ACCESS,
              $sformatf("read access %0d edges after the first edge with rst_n high, not %0d or more",
                        fresh_load - first_high_edge, FRESH_ACCESS));
        check(fresh_ack < 0 || fresh_load < fresh_ack,
              $sformatf("read data loaded at edge %0d of the access, acknowledged at edge %0d", fresh_load - request_edge,
                        fresh_ack - request_edge));
      end
      check(!acked || data === ID_VALUE, $sformatf("ID read returned %h", data));
    end else begin
      check(fresh_loads == 0, $sformatf("reg_rdata loaded %0d times by a write", fresh_loads));
    end
  endtask

  // ==========================================================================
  // Rules 1 and 2c: a reset pulse at one edge of an access
  // ==========================================================================

  int read_ack_edge = ACCESS_EDGE + 1;
  int write_ack_edge = ACCESS_EDGE + 1;

  // The pulse lies before edge position of the access, which is the first
  // edge after rst_n rises for a short pulse and the edge in reset for a
  // pin reset of one edge.
  task automatic access_case(input int rule, input bit read, input pulse_kind_t kind, input int position);
    real         start;
    real         length;
    logic [31:0] data;
    bit          acked;
    int          ack_edge;
    int          access_edge;
    logic [31:0] status;
    string       detail;

    ack_edge = read ? read_ack_edge : write_ack_edge;
    open_case($sformatf("%s %s, %s reset before edge %0d", RULE_NAMES[rule], read ? "ID" : "CONTROL 1",
                        test_mode ? "test mode" : "function", position));
    clean_reset();
    source_on = !read;
    source_limit = 1 << 30;

    request_offset = uniform(0.3, 0.8);
    pulse_shape(kind, position == 1 ? request_offset + EDGE_MARGIN : EDGE_MARGIN, start, length);
    raise_request(!read, read ? ID_ADDRESS : CONTROL_ADDRESS, read ? 32'h0 : 32'h1);
    pulse_done = 1'b0;
    fork
      reset_pulse(kind, request_edge + position - 1, start, length);
    join_none
    await_ack(acked, data);
    wait (pulse_done);
    drop_request();

    check(fall_edge == request_edge + position - 1
          && first_high_edge == request_edge + position + int'(kind == PULSE_EDGE),
          $sformatf("the pulse fell after edge %0d and rose before edge %0d of the access", fall_edge - request_edge,
                    first_high_edge - request_edge));
    check_fresh_service(read, ack_edge, acked, data);
    detail = $sformatf("%s, ack at edge %0d, first edge high %0d", shape_name(kind, start, length),
                       ack_edges.size() == 0 ? -1 : ack_edges[ack_edges.size() - 1] - request_edge,
                       first_high_edge - request_edge);

    // enable only from the fresh access, after both levels left reset
    if (!read) begin
      access_edge = -1;
      foreach (ack_edges[index]) begin
        if (ack_edges[index] > fall_edge && access_edge < 0) access_edge = ack_edges[index] - 1;
      end
      if (access_edge >= 0) begin
        check(first_ready_edge < 0 || first_ready_edge > access_edge,
              $sformatf("sample_ready high at edge %0d of the access, the fresh access is at edge %0d",
                        first_ready_edge - request_edge, access_edge - request_edge));
        check(first_beat_edge < 0 || first_beat_edge > access_edge,
              $sformatf("beat accepted at edge %0d of the access, the fresh access is at edge %0d",
                        first_beat_edge - request_edge, access_edge - request_edge));
      end
      if (!test_mode) begin
        check(first_beat_edge < 0 || first_beat_edge >= first_high_edge + RELEASE_EDGES,
              $sformatf("beat accepted %0d edges after the first edge with rst_n high, before both levels left reset",
                        first_beat_edge - first_high_edge));
      end
      repeat (48) @(edge_seen);
      check(beats_accepted > 0, "no beat accepted after the enable");
      register_read(STATUS_ADDRESS, status);
      check(status[0] === 1'b1, $sformatf("STATUS reads %h after the enable, not running", status));
      expect_register(CONTROL_ADDRESS, 32'h1, "CONTROL");
      source_on = 1'b0;
    end

    close_case(rule, detail);
  endtask

  // Undisturbed access edges of an ID read and a CONTROL write
  task automatic measure_access();
    logic [31:0] data;
    bit          acked;

    open_case("undisturbed ID read");
    clean_reset();
    transfer(1'b0, ID_ADDRESS, '0, data, acked);
    check(data === ID_VALUE, $sformatf("ID reads %h", data));
    check(load_edges.size() == 1 && load_edges[0] == request_edge + ACCESS_EDGE,
          $sformatf("read data loaded at edge %0d of the request",
                    load_edges.size() != 0 ? load_edges[0] - request_edge : -1));
    check(ack_edges.size() == 1 && ack_edges[0] > request_edge + ACCESS_EDGE, "read acknowledged with its access");
    if (ack_edges.size() != 0) read_ack_edge = ack_edges[0] - request_edge;
    close_case(0, $sformatf("access at edge %0d, ack at edge %0d", ACCESS_EDGE, read_ack_edge));

    open_case("undisturbed CONTROL write");
    clean_reset();
    transfer(1'b1, CONTROL_ADDRESS, 32'h0, data, acked);
    check(ack_edges.size() == 1 && ack_edges[0] == request_edge + ACCESS_EDGE + 1,
          "write not acknowledged on the edge after its access");
    if (ack_edges.size() != 0) write_ack_edge = ack_edges[0] - request_edge;
    close_case(0, $sformatf("ack at edge %0d", write_ack_edge));
  endtask

  // ==========================================================================
  // Rule 3: a setting write against a reset
  // ==========================================================================

  // The pulse lies before edge position of the access, as in access_case.
  // At position ACCESS_EDGE - 1 the access falls on the second edge after
  // rst_n falls; the other positions widen the sweep. A host that withdraws
  // drops reg_req while rst_n is low, so the write is not served again and
  // every partition must then hold the reset value that the top reads.
  task automatic setting_case(input pulse_kind_t kind, input int setting, input int position, input bit withdraw);
    real         start;
    real         length;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] found;
    bit          acked;
    int          delivered;
    logic [15:0] address;
    logic [31:0] mask;

    address = CODE_ADDRESS + 16'(setting);
    mask = (32'h1 << SETTING_BITS[setting]) - 32'h1;
    value = 32'($urandom_range(1, (1 << SETTING_BITS[setting]) - 1));
    open_case($sformatf("3 %s %h%s, %s reset before edge %0d%s", SETTING_NAMES[setting], value,
                        withdraw ? " withdrawn" : "", test_mode ? "test mode" : "function", position,
                        position == ACCESS_EDGE - 1 ? ", access on the second edge after the fall" : ""));
    clean_reset();

    request_offset = uniform(0.3, 0.8);
    pulse_shape(kind, position == 1 ? request_offset + EDGE_MARGIN : EDGE_MARGIN, start, length);
    raise_request(1'b1, address, value);
    pulse_done = 1'b0;
    fork
      reset_pulse(kind, request_edge + position - 1, start, length);
    join_none
    if (withdraw) begin
      wait (rst_n === 1'b0);
      #(CHECK_DELAY * 2.0);
      drop_request();
      wait (pulse_done);
      repeat (SETTLE_EDGES + ACCESS_EDGE) @(edge_seen);
      acked = 1'b0;
    end else begin
      await_ack(acked, data);
      wait (pulse_done);
      drop_request();
    end
    check(fall_edge == request_edge + position - 1
          && first_high_edge == request_edge + position + int'(kind == PULSE_EDGE),
          $sformatf("the pulse fell after edge %0d and rose before edge %0d of the access", fall_edge - request_edge,
                    first_high_edge - request_edge));
    if (withdraw) begin
      foreach (ack_edges[index]) begin
        check(ack_edges[index] <= fall_edge, $sformatf("reg_ack rose at edge %0d of a request withdrawn in reset",
                                                       ack_edges[index] - request_edge));
      end
    end else begin
      check_fresh_service(1'b0, write_ack_edge, acked, data);
    end

    // the fresh access reaches every partition, all four alike
    delivered = 0;
    foreach (deliveries[index]) begin
      if (deliveries[index].at > fall_edge && deliveries[index].addr == 8'(setting)
          && (deliveries[index].data & mask) == value) begin
        delivered++;
      end
    end
    check(!acked || delivered > 0, "the acknowledged setting reached no partition after the reset");

    register_read(address, found);
    check(found === 32'h0 || (found === value && acked),
          $sformatf("%s reads %h, neither 0 nor an acknowledged %h", SETTING_NAMES[setting], found, value));
    check(!acked || found === value,
          $sformatf("%s reads %h after its write of %h was acknowledged", SETTING_NAMES[setting], found, value));

    // every partition holds what the top reads, so the next dwell uses it
    for (int partition = 0; partition < GROUPS; partition++) begin
      check(partition_setting(partition, setting) === found,
            $sformatf("partition %0d holds %s %h, the top reads %h", partition, SETTING_NAMES[setting],
                      partition_setting(partition, setting), found));
    end

    close_case(7, $sformatf("%s, %s, reads %h", shape_name(kind, start, length),
                            withdraw ? "withdrawn" : acked ? "acknowledged" : "not acknowledged",
                            found));
  endtask

  // ==========================================================================
  // Rule 2a: a pin reset leaves STATUS.bank at 0
  // ==========================================================================

  // One single dwell, fed and mapped in full
  task automatic single_dwell(input bit bank_zero);
    logic [31:0] status;
    int          maps;
    int          waited;

    maps = maps_done;
    map_wrong = 0;
    bank_wrong = 0;
    map_check = bank_zero;
    register_write(DWELL_ADDRESS, 32'h0);
    register_write(STEP_ADDRESS, 32'h0);
    register_write(CONTROL_ADDRESS, 32'h3);
    beats_accepted = 0;
    source_limit = DWELL_BEATS;
    source_on = 1'b1;
    waited = 0;
    while (beats_accepted < 300 && waited < DWELL_TIMEOUT) begin
      @(edge_seen);
      waited++;
    end
    register_read(STATUS_ADDRESS, status);
    check(status === 32'h1, $sformatf("STATUS reads %h in the dwell, not running in bank 0", status));
    while (maps_done == maps && waited < DWELL_TIMEOUT) begin
      @(edge_seen);
      waited++;
    end
    check(maps_done == maps + 1, $sformatf("no map after %0d beats", beats_accepted));
    check(beats_accepted == DWELL_BEATS, $sformatf("%0d beats accepted", beats_accepted));
    if (bank_zero) begin
      check(bank_wrong == 0, $sformatf("%0d beats of vectors 0 to 254 name bank 1 at the partitions", bank_wrong));
    end
    source_on = 1'b0;
    map_check = 1'b0;
    repeat (8) @(edge_seen);
    expect_register(STATUS_ADDRESS, 32'h2, "STATUS after the dwell");
  endtask

  task automatic bank_case(input pulse_kind_t kind);
    real start;
    real length;

    open_case($sformatf("2a %s pin reset after a dwell", kind_name(kind)));
    clean_reset();
    single_dwell(1'b1);
    pulse_shape(kind, EDGE_MARGIN, start, length);
    pulse_done = 1'b0;
    reset_pulse(kind, edge_count + 1, start, length);
    repeat (SETTLE_EDGES) @(edge_seen);
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the reset");
    single_dwell(1'b1);
    close_case(3, shape_name(kind, start, length));
  endtask

  // ==========================================================================
  // Rule 2b: a pin reset inside a swap window
  // ==========================================================================

  task automatic swap_case(input pulse_kind_t kind, input int beat);
    real         start;
    real         length;
    logic [31:0] status;
    int          waited;
    int          bank;
    int          beam;
    int          element;
    logic [23:0] value;

    open_case($sformatf("2b %s pin reset after beat %0d of the last vector", kind_name(kind), beat));
    clean_reset();
    register_write(DWELL_ADDRESS, 32'h0);
    register_write(STEP_ADDRESS, 32'h0);
    register_write(CONTROL_ADDRESS, 32'h1);
    source_limit = 1 << 30;
    source_on = 1'b1;

    // the pulse after the edge that accepts the chosen beat of vector 255
    waited = 0;
    while (beats_accepted < LAST_VECTOR + beat + 1 && waited < DWELL_TIMEOUT) begin
      @(edge_seen);
      waited++;
    end
    check(beats_accepted == LAST_VECTOR + beat + 1, $sformatf("%0d beats accepted", beats_accepted));
    pulse_shape(kind, EDGE_MARGIN, start, length);
    pulse_done = 1'b0;
    reset_pulse(kind, edge_count, start, length);
    repeat (SETTLE_EDGES) @(edge_seen);

    // a weight to the bank not shown, some 300 beats into a dwell of 4 pulses
    register_write(DWELL_ADDRESS, 32'h3);
    register_write(CONTROL_ADDRESS, 32'h1);
    waited = 0;
    while (beats_accepted < 300 && waited < DWELL_TIMEOUT) begin
      @(edge_seen);
      waited++;
    end
    register_read(STATUS_ADDRESS, status);
    check(status[8] === 1'b0 && status[0] === 1'b1, $sformatf("STATUS reads %h before the weight write", status));
    check(status[1] === 1'b0, $sformatf("STATUS reads %h, bank 1 after a reset", status));
    bank = status[1] === 1'b1 ? 0 : 1;
    beam = $urandom_range(0, 15);
    element = $urandom_range(0, 15);
    value = 24'($urandom) ^ stored_weight(bank, beam, element);
    if (value == stored_weight(bank, beam, element)) value = ~value;
    register_write(WEIGHT_ADDRESS | 16'(bank << 8) | 16'(beam << 4) | 16'(element), {8'h0, value});
    register_read(STATUS_ADDRESS, status);
    check(status[8] === 1'b0, $sformatf("STATUS reads %h, the weight write was refused", status));
    check(stored_weight(bank, beam, element) === value,
          $sformatf("weight bank %0d beam %0d element %0d holds %h, not %h", bank, beam, element,
                    stored_weight(bank, beam, element), value));
    source_on = 1'b0;
    close_case(4, $sformatf("%s, weight bank %0d beam %0d element %0d", shape_name(kind, start, length), bank, beam,
                            element));
  endtask

  // ==========================================================================
  // Weights
  // ==========================================================================

  task automatic load_weights();
    logic [31:0] status;
    int          wrong;

    open_case("weights");
    for (int bank = 0; bank < 2; bank++) begin
      for (int beam = 0; beam < GROUPS * GROUP_BEAMS; beam++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          register_write(WEIGHT_ADDRESS | 16'(bank << 8) | 16'(beam << 4) | 16'(element),
                         {8'h0, bank == 0 ? 24'h0 : BANK1_WEIGHT});
        end
      end
    end
    register_read(STATUS_ADDRESS, status);
    check(status[8] === 1'b0, $sformatf("STATUS reads %h after the weights", status));
    wrong = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int beam = 0; beam < GROUPS * GROUP_BEAMS; beam++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          if (stored_weight(bank, beam, element) !== (bank == 0 ? 24'h0 : BANK1_WEIGHT)) wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%0d weights not stored", wrong));
    close_case(0, "bank 0 zero, bank 1 I = 0.5");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);

    // Power-on reset: the pin falls before the first edge, so that flops on
    // gated clocks are cleared by the falling edge.
    #1;
    watching = 1'b1;
    assert_reset();
    repeat (CLEAN_RESET_EDGES) @(edge_seen);
    #(HALF_PERIOD);
    release_reset();
    repeat (SETTLE_EDGES) @(edge_seen);

    load_weights();
    measure_access();

    // rule 1: function mode, short pulses at every edge of the access
    for (int read = 1; read >= 0; read--) begin
      for (int position = 1; position <= (read ? read_ack_edge : write_ack_edge) + 1; position++) begin
        for (int variant = 0; variant < 2; variant++) begin
          access_case(read ? 1 : 2, read, PULSE_SHORT, position);
        end
      end
    end

    // rule 3 in function mode, every setting at each position
    for (int position = 1; position <= write_ack_edge + 1; position++) begin
      for (int variant = 0; variant < 2; variant++) begin
        setting_case(PULSE_SHORT, (position + 2 * variant) % SETTINGS, position, variant == 1);
      end
    end

    // test mode from here on, changed once both levels are out of reset
    clean_reset();
    @(negedge clk);
    test_mode = 1'b1;
    $display("test mode from %0.3f ns", $realtime);
    repeat (SETTLE_EDGES) @(edge_seen);

    // rule 2c, and CONTROL writes against the same resets
    for (int read = 1; read >= 0; read--) begin
      for (int position = 1; position <= (read ? read_ack_edge : write_ack_edge) + 1; position++) begin
        for (int kind = PULSE_SHORT; kind <= PULSE_EDGE; kind++) begin
          for (int variant = 0; variant < 2; variant++) access_case(read ? 5 : 6, read, pulse_kind_t'(kind), position);
        end
      end
    end

    // rule 2a: a dwell toggles the bank, and a pin reset sets it back
    for (int variant = 0; variant < 2; variant++) begin
      bank_case(PULSE_SHORT);
      bank_case(PULSE_EDGE);
    end

    // rule 2b
    for (int variant = 0; variant < 2; variant++) begin
      swap_case(PULSE_SHORT, $urandom_range(0, ELEMENTS - 2));
      swap_case(PULSE_EDGE, $urandom_range(0, ELEMENTS - 2));
    end

    // rule 3 in test mode
    for (int position = 1; position <= write_ack_edge + 1; position++) begin
      for (int kind = PULSE_SHORT; kind <= PULSE_EDGE; kind++) begin
        for (int variant = 0; variant < 2; variant++) begin
          setting_case(pulse_kind_t'(kind), (position + kind + 2 * variant) % SETTINGS, position, variant == 1);
        end
      end
    end

    // verdict
    case_name = "end";
    for (int rule = 0; rule < RULES; rule++) begin
      $display("rule %s: %0d cases, %0d failed", RULE_NAMES[rule], rule_cases[rule], rule_failures[rule]);
    end
    $display("run time %0.1f us simulated, %0d clock edges", $realtime / 1000.0, edge_count);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $error("FAIL: watchdog at %0.3f ns in case %s", $realtime, case_name);
    $finish;
  end

endmodule
