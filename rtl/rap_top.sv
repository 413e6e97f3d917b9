// ============================================================================
// rap_top.sv : range-azimuth processor top level
// ============================================================================

module rap_top
  import rap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sample input
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,

  // map output
  output logic        map_valid,
  input  logic        map_ready,
  output logic [31:0] map_data,
  output logic        map_last,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ===========================================================================
  // Reset
  // ===========================================================================

  logic core_rst_n;
  logic held_rst_n;

  rap_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_held (held_rst_n)
  );

  // One register per partition carries the reset to its pin mouth. In test
  // mode the rst_n pin drives the partitions directly, so no scan flop can
  // reset them during shift or capture.
  logic [GROUPS-1:0] group_reset_q;
  logic [GROUPS-1:0] group_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_reset_q <= '0;
    end else begin
      group_reset_q <= '1;
    end
  end

  assign group_rst_n = test_mode ? {GROUPS{rst_n}} : group_reset_q;

  // The configuration stage and the registers on the partitions'
  // configuration pins take cfg_rst_n: the held reset through two more
  // flops, so it is asserted and released at a clock edge and never moves a
  // write between edges. The held reset keeps a pin reset shorter than a
  // period in test mode too.
  logic cfg_rst_n;

  rap_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (held_rst_n),
    .q     (cfg_rst_n)
  );

  // ===========================================================================
  // Register port and registers
  // ===========================================================================

  logic        access_valid;
  logic        access_write;
  logic        access_weight;
  logic [15:0] access_addr;
  logic [23:0] access_wdata;
  logic [31:0] access_rdata;
  logic        weight_refused;

  rap_register_port u_register_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .held_rst_n     (held_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_weight  (access_weight),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .weight_refused (weight_refused)
  );

  logic                      running;
  logic                      active_bank;
  logic                      dump_busy;
  logic                      swap_window;
  logic                      control_enable;
  logic [7:0]                dwell_setting;
  logic [7:0]                step_setting;
  logic                      dwell_start;
  logic                      dump_parity;
  logic [2:0]                dump_window_log;
  logic [15:0]               dump_threshold;
  logic [7:0]                dump_blank;
  logic [GROUPS-1:0]         stage_cfg_valid;
  logic [CFG_ADDR_WIDTH-1:0] stage_cfg_addr;
  logic [23:0]               stage_cfg_data;

  rap_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .held_rst_n      (held_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_weight   (access_weight),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .weight_refused  (weight_refused),
    .running         (running),
    .active_bank     (active_bank),
    .dump_busy       (dump_busy),
    .swap_window     (swap_window),
    .control_enable  (control_enable),
    .dwell_setting   (dwell_setting),
    .step_setting    (step_setting),
    .dwell_start     (dwell_start),
    .dump_parity     (dump_parity),
    .dump_window_log (dump_window_log),
    .dump_threshold  (dump_threshold),
    .dump_blank      (dump_blank),
    .cfg_valid       (stage_cfg_valid),
    .cfg_addr        (stage_cfg_addr),
    .cfg_data        (stage_cfg_data)
  );

  // ===========================================================================
  // Sequencer, sample port and broadcast
  // ===========================================================================

  logic accept;
  logic beat_allowed;
  logic mark_pulse_start;
  logic mark_first_pulse;
  logic mark_last_pulse;
  logic mark_bank;
  logic dump_done;
  logic map_done;

  rap_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .held_rst_n       (held_rst_n),
    .control_enable   (control_enable),
    .dwell_setting    (dwell_setting),
    .step_setting     (step_setting),
    .accept           (accept),
    .dump_done        (dump_done),
    .map_done         (map_done),
    .beat_allowed     (beat_allowed),
    .mark_pulse_start (mark_pulse_start),
    .mark_first_pulse (mark_first_pulse),
    .mark_last_pulse  (mark_last_pulse),
    .mark_bank        (mark_bank),
    .dwell_start      (dwell_start),
    .running          (running),
    .active_bank      (active_bank),
    .swap_window      (swap_window),
    .dump_busy        (dump_busy)
  );

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_pulse_start;
  logic        beat_first_pulse;
  logic        beat_last_pulse;
  logic        beat_bank;

  rap_sample_port u_sample_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready),
    .beat_allowed     (beat_allowed),
    .mark_pulse_start (mark_pulse_start),
    .mark_first_pulse (mark_first_pulse),
    .mark_last_pulse  (mark_last_pulse),
    .mark_bank        (mark_bank),
    .accept           (accept),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_pulse_start (beat_pulse_start),
    .beat_first_pulse (beat_first_pulse),
    .beat_last_pulse  (beat_last_pulse),
    .beat_bank        (beat_bank)
  );

  logic [GROUPS-1:0]                     bc_valid;
  logic [GROUPS-1:0][31:0]               bc_data;
  logic [GROUPS-1:0]                     bc_pulse_start;
  logic [GROUPS-1:0]                     bc_first_pulse;
  logic [GROUPS-1:0]                     bc_last_pulse;
  logic [GROUPS-1:0]                     bc_bank;
  logic [GROUPS-1:0]                     cfg_valid;
  logic [GROUPS-1:0][CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [GROUPS-1:0][31:0]               cfg_data;

  rap_broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_pulse_start (beat_pulse_start),
    .beat_first_pulse (beat_first_pulse),
    .beat_last_pulse  (beat_last_pulse),
    .beat_bank        (beat_bank),
    .stage_cfg_valid  (stage_cfg_valid),
    .stage_cfg_addr   (stage_cfg_addr),
    .stage_cfg_data   (stage_cfg_data),
    .bc_valid         (bc_valid),
    .bc_data          (bc_data),
    .bc_pulse_start   (bc_pulse_start),
    .bc_first_pulse   (bc_first_pulse),
    .bc_last_pulse    (bc_last_pulse),
    .bc_bank          (bc_bank),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================

  logic [GROUPS-1:0]                pw_valid;
  logic [GROUPS-1:0][SUM_WIDTH-1:0] pw_data;
  logic [GROUPS-1:0]                pw_ready;

  rap_group u_group0 (
    .clk            (clk),
    .rst_n          (group_rst_n[0]),
    .bc_valid       (bc_valid[0]),
    .bc_data        (bc_data[0]),
    .bc_pulse_start (bc_pulse_start[0]),
    .bc_first_pulse (bc_first_pulse[0]),
    .bc_last_pulse  (bc_last_pulse[0]),
    .bc_bank        (bc_bank[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_data       (cfg_data[0]),
    .pw_valid       (pw_valid[0]),
    .pw_data        (pw_data[0]),
    .pw_ready       (pw_ready[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  rap_group u_group1 (
    .clk            (clk),
    .rst_n          (group_rst_n[1]),
    .bc_valid       (bc_valid[1]),
    .bc_data        (bc_data[1]),
    .bc_pulse_start (bc_pulse_start[1]),
    .bc_first_pulse (bc_first_pulse[1]),
    .bc_last_pulse  (bc_last_pulse[1]),
    .bc_bank        (bc_bank[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_data       (cfg_data[1]),
    .pw_valid       (pw_valid[1]),
    .pw_data        (pw_data[1]),
    .pw_ready       (pw_ready[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  rap_group u_group2 (
    .clk            (clk),
    .rst_n          (group_rst_n[2]),
    .bc_valid       (bc_valid[2]),
    .bc_data        (bc_data[2]),
    .bc_pulse_start (bc_pulse_start[2]),
    .bc_first_pulse (bc_first_pulse[2]),
    .bc_last_pulse  (bc_last_pulse[2]),
    .bc_bank        (bc_bank[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_data       (cfg_data[2]),
    .pw_valid       (pw_valid[2]),
    .pw_data        (pw_data[2]),
    .pw_ready       (pw_ready[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  rap_group u_group3 (
    .clk            (clk),
    .rst_n          (group_rst_n[3]),
    .bc_valid       (bc_valid[3]),
    .bc_data        (bc_data[3]),
    .bc_pulse_start (bc_pulse_start[3]),
    .bc_first_pulse (bc_first_pulse[3]),
    .bc_last_pulse  (bc_last_pulse[3]),
    .bc_bank        (bc_bank[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_data       (cfg_data[3]),
    .pw_valid       (pw_valid[3]),
    .pw_data        (pw_data[3]),
    .pw_ready       (pw_ready[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[19:16] = 4'd0;

  // ===========================================================================
  // Dump path
  // ===========================================================================

  // collector, converter and edge search run only around a dump
  logic dump_clk;
  logic dump_clock_enable;
  logic collector_busy;
  logic converter_busy;
  logic edge_busy;

  // The gate is also open in reset. A simulator that starts the reset net at
  // 0 gives the asynchronous reset no edge, and the gated registers then take
  // their reset values only from clock edges.
  assign dump_clock_enable = collector_busy || converter_busy || edge_busy || !core_rst_n;

  rap_clock_gate u_dump_clock_gate (
    .clk         (clk),
    .enable      (dump_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  logic       map_room;
  logic       edges_written;
  logic       step_valid;
  logic       step_window;
  logic       step_window_last;
  logic       step_dump_last;
  logic [1:0] step_beam;
  logic [7:0] step_count;

  rap_profile_collector u_collector (
    .clk              (dump_clk),
    .rst_n            (core_rst_n),
    .pw_valid         (pw_valid),
    .pw_ready         (pw_ready),
    .window_log       (dump_window_log),
    .dump_parity      (dump_parity),
    .map_room         (map_room),
    .edges_written    (edges_written),
    .step_valid       (step_valid),
    .step_window      (step_window),
    .step_window_last (step_window_last),
    .step_dump_last   (step_dump_last),
    .step_beam        (step_beam),
    .step_count       (step_count),
    .dump_done        (dump_done),
    .busy             (collector_busy)
  );

  localparam int STEP_TAG_WIDTH = 13;

  logic [STEP_TAG_WIDTH-1:0]        step_tag;
  logic                             log_valid;
  logic [GROUPS-1:0][LOG_WIDTH-1:0] log_value;
  logic [STEP_TAG_WIDTH-1:0]        log_tag;
  logic                             log_window;
  logic                             log_window_last;
  logic                             log_dump_last;
  logic [1:0]                       log_beam;
  logic [7:0]                       log_count;

  assign step_tag = {step_window, step_window_last, step_dump_last, step_beam, step_count};

  rap_log_converter #(
    .COUNT     (GROUPS),
    .TAG_WIDTH (STEP_TAG_WIDTH)
  ) u_log_converter (
    .clk       (dump_clk),
    .rst_n     (core_rst_n),
    .in_valid  (step_valid),
    .in_sum    (pw_data),
    .in_tag    (step_tag),
    .out_valid (log_valid),
    .out_log   (log_value),
    .out_tag   (log_tag),
    .busy      (converter_busy)
  );

  assign {log_window, log_window_last, log_dump_last, log_beam, log_count} = log_tag;

  logic [GROUPS*GROUP_BEAMS-1:0][LOG_WIDTH-1:0] edge_gate;

  rap_edge_detector u_edge_detector (
    .clk              (dump_clk),
    .rst_n            (core_rst_n),
    .window_log       (dump_window_log),
    .threshold        (dump_threshold),
    .blank            (dump_blank),
    .step_valid       (log_valid),
    .step_window      (log_window),
    .step_window_last (log_window_last),
    .step_beam        (log_beam),
    .step_count       (log_count),
    .step_log         (log_value),
    .edge_gate        (edge_gate),
    .busy             (edge_busy)
  );

  // ===========================================================================
  // Map output
  // ===========================================================================

  rap_map_port u_map_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .log_valid     (log_valid && !log_window),
    .log_dump_last (log_dump_last),
    .log_value     (log_value),
    .edge_gate     (edge_gate),
    .reserve       (step_valid && !step_window),
    .room          (map_room),
    .edges_written (edges_written),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_last      (map_last),
    .map_done      (map_done)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Every partition receives each accepted beat and each setting on the same
  // edge, and a write that cfg_rst_n drops is dropped for all of them. The
  // held reset disables each check on the edges after any reset, also after
  // a pulse shorter than a period, which a simulator that samples the
  // disable at the clock alone would not see on core_rst_n.
  beat_follows_accept : assert property (@(posedge clk) disable iff (held_rst_n !== 1'b1) 1'b1 |=> (beat_valid == $past(accept)));
  broadcast_equal : assert property (@(posedge clk) disable iff (held_rst_n !== 1'b1) 1'b1 |=> ((bc_valid == {GROUPS{$past(beat_valid)}}) && (cfg_valid == ($past(cfg_rst_n) ? $past(stage_cfg_valid) : '0))));
  // Judged from the second edge of a reset: a simulation that starts with the
  // reset already low gives the asynchronous clear no edge, and the registers
  // then clear on the first clock edge instead.
  no_beat_in_reset : assert property (@(posedge clk) (!core_rst_n && $past(!core_rst_n)) |-> !(sample_ready || map_valid || reg_ack));

endmodule
