// ============================================================================
// rap_broadcast.sv : per-partition broadcast and configuration registers
// ============================================================================

module rap_broadcast
  import rap_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  cfg_rst_n,

  // sample register
  input  logic                                  beat_valid,
  input  logic [31:0]                           beat_data,
  input  logic                                  beat_pulse_start,
  input  logic                                  beat_first_pulse,
  input  logic                                  beat_last_pulse,
  input  logic                                  beat_bank,

  // configuration stage
  input  logic [GROUPS-1:0]                     stage_cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0]             stage_cfg_addr,
  input  logic [23:0]                           stage_cfg_data,

  // partition pins
  output logic [GROUPS-1:0]                     bc_valid,
  output logic [GROUPS-1:0][31:0]               bc_data,
  output logic [GROUPS-1:0]                     bc_pulse_start,
  output logic [GROUPS-1:0]                     bc_first_pulse,
  output logic [GROUPS-1:0]                     bc_last_pulse,
  output logic [GROUPS-1:0]                     bc_bank,
  output logic [GROUPS-1:0]                     cfg_valid,
  output logic [GROUPS-1:0][CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [GROUPS-1:0][31:0]               cfg_data
);

  // One copy per partition, placed at that partition's pin mouth. The copies
  // hold equal values and must not be merged, or one register would have to
  // drive all four mouths across the die.
  generate
    for (genvar p = 0; p < GROUPS; p++) begin : g_copy
      logic                      valid_q;
      logic [31:0]               data_q;
      logic                      pulse_start_q;
      logic                      first_pulse_q;
      logic                      last_pulse_q;
      logic                      bank_q;
      logic                      cfg_valid_q;
      logic [CFG_ADDR_WIDTH-1:0] cfg_addr_q;
      logic [23:0]               cfg_data_q;

      // broadcast
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          pulse_start_q <= 1'b0;
          first_pulse_q <= 1'b0;
          last_pulse_q <= 1'b0;
        end else begin
          valid_q <= beat_valid;
          pulse_start_q <= beat_pulse_start;
          first_pulse_q <= beat_first_pulse;
          last_pulse_q <= beat_last_pulse;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          data_q <= '0;
          bank_q <= 1'b0;
        end else if (beat_valid) begin
          data_q <= beat_data;
          bank_q <= beat_bank;
        end
      end

      // configuration: these registers drive the partition's configuration
      // pins, which its pin registers sample on clk. They take cfg_rst_n,
      // asserted and released at a clock edge, so the pins never move between
      // edges and a partition takes a write whole or not at all.
      always_ff @(posedge clk) begin
        if (!cfg_rst_n) begin
          cfg_valid_q <= 1'b0;
        end else begin
          cfg_valid_q <= stage_cfg_valid[p];
        end
      end

      always_ff @(posedge clk) begin
        if (!cfg_rst_n) begin
          cfg_addr_q <= '0;
          cfg_data_q <= '0;
        end else if (stage_cfg_valid[p]) begin
          cfg_addr_q <= stage_cfg_addr;
          cfg_data_q <= stage_cfg_data;
        end
      end

      assign bc_valid[p] = valid_q;
      assign bc_data[p] = data_q;
      assign bc_pulse_start[p] = pulse_start_q;
      assign bc_first_pulse[p] = first_pulse_q;
      assign bc_last_pulse[p] = last_pulse_q;
      assign bc_bank[p] = bank_q;
      assign cfg_valid[p] = cfg_valid_q;
      assign cfg_addr[p] = cfg_addr_q;
      assign cfg_data[p] = {8'd0, cfg_data_q};
    end
  endgenerate

endmodule
