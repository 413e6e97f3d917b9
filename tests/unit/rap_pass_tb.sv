// ============================================================================
// rap_pass_tb.sv : partition back end against the pass and dump formulas
// ============================================================================

`timescale 1ns/1ps

module rap_pass_tb;

  import rap_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and ports
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic        bc_valid = 1'b0;
  logic [31:0] bc_data = '0;
  logic        bc_pulse_start = 1'b0;
  logic        bc_first_pulse = 1'b0;
  logic        bc_last_pulse = 1'b0;
  logic        bc_bank = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        pw_valid;
  logic [31:0] pw_data;
  logic        pw_ready = 1'b0;
  logic [3:0]  scan_out;

  rap_group dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_pulse_start (bc_pulse_start),
    .bc_first_pulse (bc_first_pulse),
    .bc_last_pulse  (bc_last_pulse),
    .bc_bank        (bc_bank),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .pw_valid       (pw_valid),
    .pw_data        (pw_data),
    .pw_ready       (pw_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Beamformer output stream, forced in place of the beamformer
  // ---------------------------------------------------------------------------

  logic        stream_valid = 1'b0;
  logic [1:0]  stream_beam = '0;
  logic [7:0]  stream_gate = '0;
  logic [31:0] stream_data = '0;
  logic        stream_first = 1'b0;
  logic        stream_last = 1'b0;
  logic        stream_end = 1'b0;

  initial begin
    force dut.bf_valid = stream_valid;
    force dut.bf_beam = stream_beam;
    force dut.bf_gate = stream_gate;
    force dut.bf_data = stream_data;
    force dut.bf_first_pulse = stream_first;
    force dut.bf_last_pulse = stream_last;
    force dut.bf_pulse_end = stream_end;
  end

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0] code;
    logic [3:0]  code_length;
    logic [4:0]  scale;
    logic [7:0]  window_start;
    logic [2:0]  window_log;
  } settings_t;

  settings_t pending;
  settings_t dwell_settings;

  logic signed [15:0] sample_i [4][256];
  logic signed [15:0] sample_q [4][256];
  logic [31:0]        sums [4][256];
  logic [31:0]        expected [$];

  int errors = 0;
  int beats = 0;

  function automatic logic [23:0] power_of(input int beam, input int gate, input settings_t s);
    longint y_i;
    longint y_q;
    longint square;
    y_i = 0;
    y_q = 0;
    for (int k = 0; k <= int'(s.code_length); k++) begin
      if (gate + k <= 255) begin
        if (s.code[k]) begin
          y_i -= longint'(sample_i[beam][gate+k]);
          y_q -= longint'(sample_q[beam][gate+k]);
        end else begin
          y_i += longint'(sample_i[beam][gate+k]);
          y_q += longint'(sample_q[beam][gate+k]);
        end
      end
    end
    square = (y_i * y_i + y_q * y_q) >>> s.scale;
    if (square > 64'hFF_FFFF) begin
      square = 64'hFF_FFFF;
    end
    return 24'(square);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic cycle();
    @(posedge clk);
    #0.5;
  endtask

  function automatic void note_setting(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      CFG_CODE:        pending.code = data[15:0];
      CFG_CODE_LENGTH: pending.code_length = data[3:0];
      CFG_SCALE:       pending.scale = data[4:0];
      CFG_WINDOW: begin
        pending.window_start = data[7:0];
        pending.window_log   = data[10:8];
      end
      default: ;
    endcase
  endfunction

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    cycle();
    cfg_valid = 1'b0;
    note_setting(addr, data);
  endtask

  task automatic write_settings(input settings_t s);
    cfg_write(CFG_CODE, {16'hDEAD, s.code});
    cfg_write(CFG_CODE_LENGTH, {28'h0, s.code_length});
    cfg_write(CFG_SCALE, {27'h0, s.scale});
    cfg_write(CFG_WINDOW, {21'h0, s.window_log, s.window_start});
  endtask

  // A dwell's first beat reaches the settings one cycle after the pins, as
  // through the input register. It is forced there because a lone beat would
  // break the beamformer's framing. A setting written at the pins in the same
  // cycle as the beat belongs to the next dwell.
  logic dwell_start = 1'b0;

  initial begin
    force dut.u_settings.in_valid = dwell_start;
    force dut.u_settings.in_pulse_start = dwell_start;
    force dut.u_settings.in_first_pulse = dwell_start;
  end

  task automatic dwell_beat(input bit with_write, input logic [7:0] addr, input logic [31:0] data);
    wait_engine();
    cfg_valid      = with_write;
    cfg_addr       = addr;
    cfg_data       = data;
    dwell_settings = pending;
    cycle();
    cfg_valid   = 1'b0;
    dwell_start = 1'b1;
    cycle();
    dwell_start = 1'b0;
    if (with_write) begin
      note_setting(addr, data);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Engine pacing, as the top does it
  // ---------------------------------------------------------------------------

  // The dump sink changes its pace with each dump: 0 is ready except in the
  // cycle after a handshake, 1 is random, 2 is ready one cycle after valid
  // is seen, as the top's collector does.
  int ready_mode = 0;
  int dumps_started = 0;
  int dump_ready_mode [7] = '{2, 1, 0, 1, 0, 1, 2};

  // Pulse n is sent only when the work of pulse n-2 is over.
  int passes_done = 0;
  int pulses_sent = 0;
  int pass_cycles = 0;
  int pass_cycles_max = 0;
  int dump_cycles = 0;
  int dump_first_beat = 0;
  int dump_cycles_max = 0;

  always @(posedge clk) begin
    if (dut.u_pass_control.pass_active) begin
      pass_cycles <= pass_cycles + 1;
    end else if (pass_cycles != 0) begin
      if (pass_cycles > pass_cycles_max) begin
        pass_cycles_max <= pass_cycles;
      end
      pass_cycles <= 0;
    end
    if (dut.u_pass_control.dump_active) begin
      if (dump_cycles == 0) begin
        dump_first_beat <= beats;
        ready_mode <= dump_ready_mode[dumps_started % 7];
        dumps_started <= dumps_started + 1;
      end
      dump_cycles <= dump_cycles + 1;
    end else if (dump_cycles != 0) begin
      $display("dump of %0d beats in %0d cycles, sink mode %0d", beats - dump_first_beat, dump_cycles, ready_mode);
      if (dump_cycles > dump_cycles_max) begin
        dump_cycles_max <= dump_cycles;
      end
      dump_cycles <= 0;
    end
    if (dut.u_pass_control.pass_done && !dut.u_pass_control.pass_last_q) begin
      passes_done <= passes_done + 1;
    end
    if (dut.u_pass_control.dump_active && dut.u_pass_control.dump_done) begin
      passes_done <= passes_done + 1;
    end
  end

  int gap_limit = 2;

  task automatic wait_engine();
    while (passes_done < pulses_sent - 1) begin
      cycle();
    end
  endtask

  task automatic send_pulse(input bit first, input bit last, input int style);
    wait_engine();
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < 256; g++) begin
        case (style)
          0: begin
            sample_i[b][g] = 16'($signed($urandom_range(65534)) - 32767);
            sample_q[b][g] = 16'($signed($urandom_range(65534)) - 32767);
          end
          1: begin
            sample_i[b][g] = 16'($signed($urandom_range(400)) - 200);
            sample_q[b][g] = 16'($signed($urandom_range(400)) - 200);
            if ($urandom_range(31) == 0) begin
              sample_i[b][g] = 16'sd32767;
            end
          end
          default: begin
            sample_i[b][g] = ((g + b) % 2 == 0) ? 16'sd32767 : -16'sd32767;
            sample_q[b][g] = ((g + b) % 2 == 0) ? -16'sd32767 : 16'sd32767;
          end
        endcase
      end
    end
    for (int g = 0; g < 256; g++) begin
      for (int b = 0; b < 4; b++) begin
        stream_valid = 1'b1;
        stream_beam  = 2'(b);
        stream_gate  = 8'(g);
        stream_data  = {sample_i[b][g], sample_q[b][g]};
        stream_first = first;
        stream_last  = last;
        stream_end   = (b == 3) && (g == 255);
        cycle();
        stream_valid = 1'b0;
        stream_end   = 1'b0;
        repeat ($urandom_range(gap_limit)) begin
          cycle();
        end
      end
    end
    pulses_sent++;
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < 256; g++) begin
        logic [23:0] p;
        p = power_of(b, g, dwell_settings);
        sums[b][g] = first ? 32'(p) : sums[b][g] + 32'(p);
      end
    end
    if (last) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < (1 << dwell_settings.window_log); i++) begin
          logic [7:0] window_gate;
          window_gate = dwell_settings.window_start + 8'(i);
          expected.push_back(sums[b][window_gate]);
        end
        for (int g = 0; g < 256; g++) begin
          expected.push_back(sums[b][g]);
        end
      end
    end
  endtask

  task automatic send_dwell(input int pulses, input int style);
    for (int n = 0; n < pulses; n++) begin
      send_pulse(n == 0, n == pulses - 1, style);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Dump sink
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && pw_valid && pw_ready) begin
      beats <= beats + 1;
      if (expected.size() == 0) begin
        $display("unexpected beat %08h", pw_data);
        errors <= errors + 1;
      end else begin
        if (pw_data !== expected[0]) begin
          if (errors < 10) begin
            $display("beat %0d: got %08h, expected %08h", beats, pw_data, expected[0]);
          end
          errors <= errors + 1;
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    bit valid_seen;
    bit ready_seen;
    valid_seen = pw_valid;
    ready_seen = pw_ready;
    #0.5;
    case (ready_mode)
      0: pw_ready = !(valid_seen && ready_seen);
      1: pw_ready = !(valid_seen && ready_seen) && ($urandom_range(2) == 0);
      default: pw_ready = valid_seen && !ready_seen;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Checks on the port
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!dut.group_rst_n && pw_valid) begin
      $display("pw_valid high in reset");
      errors <= errors + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  settings_t s;

  initial begin
    pending = '{default: '0};
    repeat (3) cycle();
    rst_n = 1'b1;
    repeat (5) cycle();

    // long code, window across gate 255
    s = '{code: 16'hB38F, code_length: 4'd15, scale: 5'd14, window_start: 8'd250, window_log: 3'd3};
    write_settings(s);
    dwell_beat(1'b0, 8'h00, 32'h0);
    send_dwell(3, 0);

    // one chip, one pulse, saturation; the code written with the first
    // beat belongs to the dwell after
    s = '{code: 16'h0001, code_length: 4'd0, scale: 5'd0, window_start: 8'd0, window_log: 3'd0};
    write_settings(s);
    dwell_beat(1'b1, CFG_CODE, 32'h0000_5A5A);
    send_dwell(1, 1);

    // the code comes from the write above, the window reads 2^7 gates
    cfg_write(CFG_CODE_LENGTH, 32'd12);
    cfg_write(CFG_SCALE, 32'd31);
    cfg_write(CFG_WINDOW, {21'h0, 3'd7, 8'd128});
    gap_limit = 0;
    dwell_beat(1'b0, 8'h00, 32'h0);
    send_dwell(2, 0);

    // full-scale alternating samples with every chip negative
    s = '{code: 16'hFFFF, code_length: 4'd15, scale: 5'd9, window_start: 8'd3, window_log: 3'd1};
    write_settings(s);
    gap_limit = 3;
    dwell_beat(1'b0, 8'h00, 32'h0);
    send_dwell(4, 2);

    // one chip and a small shift put the power on both sides of saturation
    s = '{code: 16'h0000, code_length: 4'd0, scale: 5'd6, window_start: 8'd255, window_log: 3'd4};
    write_settings(s);
    dwell_beat(1'b0, 8'h00, 32'h0);
    send_dwell(1, 0);

    // reset in the middle of a dump, then a fresh dwell
    s = '{code: 16'h0F0F, code_length: 4'd7, scale: 5'd12, window_start: 8'd17, window_log: 3'd2};
    write_settings(s);
    gap_limit = 0;
    dwell_beat(1'b0, 8'h00, 32'h0);
    send_dwell(1, 0);
    wait (beats > 0 && expected.size() < 700);
    cycle();
    rst_n = 1'b0;
    expected.delete();
    repeat (4) cycle();
    rst_n = 1'b1;
    // the partition releases its own reset two cycles after the port, and
    // the first setting arrives in the first cycle after that
    repeat (2) cycle();
    passes_done = 0;
    pulses_sent = 0;
    pending = '{default: '0};
    s = '{code: 16'h1234, code_length: 4'd10, scale: 5'd13, window_start: 8'd200, window_log: 3'd5};
    write_settings(s);
    dwell_beat(1'b0, 8'h00, 32'h0);
    send_dwell(2, 0);

    wait (expected.size() == 0);
    repeat (20) cycle();
    $display("dump beats %0d, longest pass %0d cycles, longest dump %0d cycles",
             beats, pass_cycles_max, dump_cycles_max);
    if (pass_cycles_max >= PASS_MAX_CYCLES) begin
      $display("pass longer than %0d cycles", PASS_MAX_CYCLES);
      errors++;
    end
    if (errors == 0 && beats > 7000) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL (%0d errors, %0d beats)", errors, beats);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
