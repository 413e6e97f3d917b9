// ============================================================================
// rap_pkg.sv : sizes and rates shared by both levels
// ============================================================================

package rap_pkg;

  // MAC lanes per partition, 1 or 2
  localparam int LANES = 2;

  // stream framing
  localparam int ELEMENTS = 16;
  localparam int GATES = 256;
  localparam int GROUP_BEAMS = 4;
  localparam int GROUPS = 4;

  // rates that follow from LANES
  localparam int PRODUCTS = ELEMENTS * GROUP_BEAMS;
  localparam int VECTOR_CYCLES = (PRODUCTS + LANES - 1) / LANES;
  localparam int BEAT_SPACING = VECTOR_CYCLES / ELEMENTS;
  localparam int PULSE_CYCLES = VECTOR_CYCLES * GATES;

  // top to partition contract
  localparam int BROADCAST_LATENCY = 4;
  localparam int PASS_MAX_CYCLES = 1200;
  localparam int WEIGHT_WRITE_CYCLES = 16;

  // widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 12;
  localparam int COMPRESSED_WIDTH = 20;
  localparam int POWER_WIDTH = 24;
  localparam int SUM_WIDTH = 32;
  localparam int LOG_WIDTH = 16;
  localparam int CFG_ADDR_WIDTH = 8;

  // configuration bus addresses inside a partition
  localparam logic [7:0] CFG_CODE = 8'h00;
  localparam logic [7:0] CFG_CODE_LENGTH = 8'h01;
  localparam logic [7:0] CFG_SCALE = 8'h02;
  localparam logic [7:0] CFG_WINDOW = 8'h03;

endpackage
