// ============================================================================
// rap_group.sv : partition for one group of four beams
// ============================================================================

module rap_group
  import rap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  input  logic        bc_pulse_start,
  input  logic        bc_first_pulse,
  input  logic        bc_last_pulse,
  input  logic        bc_bank,

  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        pw_valid,
  output logic [31:0] pw_data,
  input  logic        pw_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers and reset root
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------

  logic                            weight_take;
  logic [3:0]                      weight_element;
  logic [1:0]                      weight_phase;
  logic [LANES*2*WEIGHT_WIDTH-1:0] weight_lanes;
  logic                            weight_ram_enable;
  logic                            weight_ram_write;
  logic [5:0]                      weight_ram_addr;
  logic [63:0]                     weight_ram_wdata;
  logic [63:0]                     weight_ram_wmask;
  logic [63:0]                     weight_ram_rdata;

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
    .ram_enable     (weight_ram_enable),
    .ram_write      (weight_ram_write),
    .ram_addr       (weight_ram_addr),
    .ram_wdata      (weight_ram_wdata),
    .ram_wmask      (weight_ram_wmask),
    .ram_rdata      (weight_ram_rdata)
  );

  rap_sram_64x64 u_weight_ram (
    .clk    (clk),
    .enable (weight_ram_enable),
    .write  (weight_ram_write),
    .addr   (weight_ram_addr),
    .wdata  (weight_ram_wdata),
    .wmask  (weight_ram_wmask),
    .rdata  (weight_ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Beamformer
  // ---------------------------------------------------------------------------

  logic        bf_valid;
  logic [1:0]  bf_beam;
  logic [7:0]  bf_gate;
  logic [31:0] bf_data;
  logic        bf_first_pulse;
  logic        bf_last_pulse;
  logic        bf_pulse_end;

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

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic        active_parity;
  logic [15:0] code;
  logic [3:0]  code_length;
  logic [4:0]  scale;
  logic [7:0]  window_start;
  logic [2:0]  window_log;

  rap_group_settings u_settings (
    .clk            (clk),
    .rst_n          (group_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_pulse_start (in_pulse_start),
    .in_first_pulse (in_first_pulse),
    .in_cfg_valid   (in_cfg_valid),
    .in_cfg_addr    (in_cfg_addr),
    .in_cfg_data    (in_cfg_data),
    .select_parity  (active_parity),
    .code           (code),
    .code_length    (code_length),
    .scale          (scale),
    .window_start   (window_start),
    .window_log     (window_log)
  );

  // ---------------------------------------------------------------------------
  // Pass and dump control
  // ---------------------------------------------------------------------------

  logic       write_buffer;
  logic       datapath_busy;
  logic       dump_done;
  logic       engine_busy;
  logic       pass_active;
  logic       pass_buffer;
  logic       pass_first;
  logic       dump_active;
  logic       issue_valid;
  logic [1:0] issue_beam;
  logic [8:0] issue_step;

  rap_pass_control u_pass_control (
    .clk            (clk),
    .rst_n          (group_rst_n),
    .scan_en        (scan_en),
    .bf_valid       (bf_valid),
    .bf_pulse_end   (bf_pulse_end),
    .bf_first_pulse (bf_first_pulse),
    .bf_last_pulse  (bf_last_pulse),
    .write_buffer   (write_buffer),
    .datapath_busy  (datapath_busy),
    .dump_done      (dump_done),
    .engine_busy    (engine_busy),
    .pass_active    (pass_active),
    .pass_buffer    (pass_buffer),
    .pass_first     (pass_first),
    .dump_active    (dump_active),
    .active_parity  (active_parity),
    .issue_valid    (issue_valid),
    .issue_beam     (issue_beam),
    .issue_step     (issue_step)
  );

  // The compressor, power stage and integrator run only during a pass or a
  // dump.
  logic pass_clk;

  rap_clock_gate u_pass_clock_gate (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // ---------------------------------------------------------------------------
  // Corner turn
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic        sample_emit;
  logic [31:0] sample_data;
  logic        turn_busy;
  logic        turn0_enable;
  logic        turn0_write;
  logic [8:0]  turn0_addr;
  logic [63:0] turn0_wdata;
  logic [63:0] turn0_wmask;
  logic [63:0] turn0_rdata;
  logic        turn1_enable;
  logic        turn1_write;
  logic [8:0]  turn1_addr;
  logic [63:0] turn1_wdata;
  logic [63:0] turn1_wmask;
  logic [63:0] turn1_rdata;

  rap_corner_turn u_corner_turn (
    .clk          (clk),
    .pass_clk     (pass_clk),
    .rst_n        (group_rst_n),
    .bf_valid     (bf_valid),
    .bf_beam      (bf_beam),
    .bf_gate      (bf_gate),
    .bf_data      (bf_data),
    .bf_pulse_end (bf_pulse_end),
    .write_buffer (write_buffer),
    .pass_buffer  (pass_buffer),
    .issue_valid  (issue_valid),
    .issue_beam   (issue_beam),
    .issue_step   (issue_step),
    .sample_valid (sample_valid),
    .sample_emit  (sample_emit),
    .sample_data  (sample_data),
    .busy         (turn_busy),
    .ram0_enable  (turn0_enable),
    .ram0_write   (turn0_write),
    .ram0_addr    (turn0_addr),
    .ram0_wdata   (turn0_wdata),
    .ram0_wmask   (turn0_wmask),
    .ram0_rdata   (turn0_rdata),
    .ram1_enable  (turn1_enable),
    .ram1_write   (turn1_write),
    .ram1_addr    (turn1_addr),
    .ram1_wdata   (turn1_wdata),
    .ram1_wmask   (turn1_wmask),
    .ram1_rdata   (turn1_rdata)
  );

  rap_sram_512x64 u_turn_ram0 (
    .clk    (clk),
    .enable (turn0_enable),
    .write  (turn0_write),
    .addr   (turn0_addr),
    .wdata  (turn0_wdata),
    .wmask  (turn0_wmask),
    .rdata  (turn0_rdata)
  );

  rap_sram_512x64 u_turn_ram1 (
    .clk    (clk),
    .enable (turn1_enable),
    .write  (turn1_write),
    .addr   (turn1_addr),
    .wdata  (turn1_wdata),
    .wmask  (turn1_wmask),
    .rdata  (turn1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Pulse compressor
  // ---------------------------------------------------------------------------

  logic                               compressed_valid;
  logic signed [COMPRESSED_WIDTH-1:0] compressed_i;
  logic signed [COMPRESSED_WIDTH-1:0] compressed_q;
  logic                               compressor_busy;

  rap_pulse_compressor u_compressor (
    .clk          (clk),
    .pass_clk     (pass_clk),
    .rst_n        (group_rst_n),
    .code         (code),
    .code_length  (code_length),
    .sample_valid (sample_valid),
    .sample_emit  (sample_emit),
    .sample_data  (sample_data),
    .out_valid    (compressed_valid),
    .out_i        (compressed_i),
    .out_q        (compressed_q),
    .busy         (compressor_busy)
  );

  // ---------------------------------------------------------------------------
  // Power stage
  // ---------------------------------------------------------------------------

  logic                   power_early;
  logic                   power_valid;
  logic [POWER_WIDTH-1:0] power;
  logic                   power_busy;

  rap_power_stage u_power_stage (
    .clk       (clk),
    .pass_clk  (pass_clk),
    .rst_n     (group_rst_n),
    .scale     (scale),
    .in_valid  (compressed_valid),
    .in_i      (compressed_i),
    .in_q      (compressed_q),
    .out_early (power_early),
    .out_valid (power_valid),
    .power     (power),
    .busy      (power_busy)
  );

  assign datapath_busy = turn_busy || compressor_busy || power_busy;

  // ---------------------------------------------------------------------------
  // Integrator and dump
  // ---------------------------------------------------------------------------

  logic                 sum0_read_enable;
  logic [8:0]           sum0_read_addr;
  logic [SUM_WIDTH-1:0] sum0_rdata;
  logic                 sum0_write_enable;
  logic [8:0]           sum0_write_addr;
  logic [SUM_WIDTH-1:0] sum0_wdata;
  logic                 sum1_read_enable;
  logic [8:0]           sum1_read_addr;
  logic [SUM_WIDTH-1:0] sum1_rdata;
  logic                 sum1_write_enable;
  logic [8:0]           sum1_write_addr;
  logic [SUM_WIDTH-1:0] sum1_wdata;

  rap_integrator u_integrator (
    .clk               (clk),
    .pass_clk          (pass_clk),
    .rst_n             (group_rst_n),
    .pass_active       (pass_active),
    .pass_first        (pass_first),
    .power_early       (power_early),
    .power_valid       (power_valid),
    .power             (power),
    .dump_active       (dump_active),
    .window_start      (window_start),
    .window_log        (window_log),
    .dump_done         (dump_done),
    .pw_valid          (pw_valid),
    .pw_data           (pw_data),
    .pw_ready          (pw_ready),
    .ram0_read_enable  (sum0_read_enable),
    .ram0_read_addr    (sum0_read_addr),
    .ram0_rdata        (sum0_rdata),
    .ram0_write_enable (sum0_write_enable),
    .ram0_write_addr   (sum0_write_addr),
    .ram0_wdata        (sum0_wdata),
    .ram1_read_enable  (sum1_read_enable),
    .ram1_read_addr    (sum1_read_addr),
    .ram1_rdata        (sum1_rdata),
    .ram1_write_enable (sum1_write_enable),
    .ram1_write_addr   (sum1_write_addr),
    .ram1_wdata        (sum1_wdata)
  );

  rap_sram_2p_512x32 u_power_ram0 (
    .clk          (clk),
    .read_enable  (sum0_read_enable),
    .read_addr    (sum0_read_addr),
    .rdata        (sum0_rdata),
    .write_enable (sum0_write_enable),
    .write_addr   (sum0_write_addr),
    .wdata        (sum0_wdata)
  );

  rap_sram_2p_512x32 u_power_ram1 (
    .clk          (clk),
    .read_enable  (sum1_read_enable),
    .read_addr    (sum1_read_addr),
    .rdata        (sum1_rdata),
    .write_enable (sum1_write_enable),
    .write_addr   (sum1_write_addr),
    .wdata        (sum1_wdata)
  );

endmodule
