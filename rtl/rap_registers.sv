// ============================================================================
// rap_registers.sv : register map, dwell settings and configuration bus
// ============================================================================

module rap_registers
  import rap_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      held_rst_n,
  input  logic                      cfg_rst_n,

  // access from the register port
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic                      access_weight,
  input  logic [15:0]               access_addr,
  input  logic [23:0]               access_wdata,
  output logic [31:0]               access_rdata,
  output logic                      weight_refused,

  // status
  input  logic                      running,
  input  logic                      active_bank,
  input  logic                      dump_busy,
  input  logic                      swap_window,

  // sequencer settings
  output logic                      control_enable,
  output logic [7:0]                dwell_setting,
  output logic [7:0]                step_setting,

  // dwell settings by parity
  input  logic                      dwell_start,
  input  logic                      dump_parity,
  output logic [2:0]                dump_window_log,
  output logic [15:0]               dump_threshold,
  output logic [7:0]                dump_blank,

  // configuration stage
  output logic [GROUPS-1:0]         cfg_valid,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [23:0]               cfg_data
);

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_DWELL       = 16'h0003;
  localparam logic [15:0] ADDR_STEP        = 16'h0004;
  localparam logic [15:0] ADDR_CODE        = 16'h0005;
  localparam logic [15:0] ADDR_CODE_LENGTH = 16'h0006;
  localparam logic [15:0] ADDR_SCALE       = 16'h0007;
  localparam logic [15:0] ADDR_WINDOW      = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h0009;
  localparam logic [15:0] ADDR_BLANK       = 16'h000A;

  localparam logic [31:0] ID_VALUE = 32'h5241_5001;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic        enable_q;
  logic        single_q;
  logic [7:0]  dwell_q;
  logic [7:0]  step_q;
  logic [15:0] code_q;
  logic [3:0]  code_length_q;
  logic [4:0]  scale_q;
  logic [10:0] window_q;
  logic [15:0] threshold_q;
  logic        refused_q;
  logic [7:0]  blank_q;

  logic register_write;
  logic file_access;
  logic file_write;
  logic weight_bank;

  assign register_write = access_valid && access_write && !access_weight;

  // With test_mode high a pin reset shorter than a period has left the
  // register file by the next edge, while the access that it ended may still
  // be made on that edge. The held reset keeps the file from taking it.
  assign file_access = access_valid && held_rst_n;
  assign file_write = register_write && held_rst_n;
  assign weight_bank = access_addr[8];
  assign weight_refused = access_weight && running && ((weight_bank == active_bank) || swap_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_q <= '0;
      step_q <= '0;
      code_q <= '0;
      code_length_q <= '0;
      scale_q <= '0;
      window_q <= '0;
      threshold_q <= '0;
    end else if (file_write) begin
      case (access_addr)
        ADDR_DWELL: dwell_q <= access_wdata[7:0];
        ADDR_STEP: step_q <= access_wdata[7:0];
        ADDR_CODE: code_q <= access_wdata[15:0];
        ADDR_CODE_LENGTH: code_length_q <= access_wdata[3:0];
        ADDR_SCALE: scale_q <= access_wdata[4:0];
        ADDR_WINDOW: window_q <= access_wdata[10:0];
        ADDR_THRESHOLD: threshold_q <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // Kept apart from the register file above, so that adding it leaves the
  // release's register cones as they were.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_q <= '0;
    end else if (file_write && (access_addr == ADDR_BLANK)) begin
      blank_q <= access_wdata[7:0];
    end
  end

  // A dwell started in the single-dwell mode clears enable, so the sequencer
  // stops at that dwell's end. A host write to CONTROL on the same edge wins.
  logic control_write;
  logic single_clear;

  assign control_write = file_write && (access_addr == ADDR_CONTROL);
  assign single_clear = single_q && dwell_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      single_q <= 1'b0;
    end else if (control_write) begin
      enable_q <= access_wdata[0];
      single_q <= access_wdata[1];
    end else if (single_clear) begin
      enable_q <= 1'b0;
    end
  end

  // refused flag, write 1 to clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (file_access && weight_refused) begin
      refused_q <= 1'b1;
    end else if (file_write && (access_addr == ADDR_STATUS) && access_wdata[8]) begin
      refused_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CONTROL: access_rdata[1:0] = {single_q, enable_q};
      ADDR_STATUS: access_rdata = {23'd0, refused_q, 5'd0, dump_busy, active_bank, running};
      ADDR_DWELL: access_rdata[7:0] = dwell_q;
      ADDR_STEP: access_rdata[7:0] = step_q;
      ADDR_CODE: access_rdata[15:0] = code_q;
      ADDR_CODE_LENGTH: access_rdata[3:0] = code_length_q;
      ADDR_SCALE: access_rdata[4:0] = scale_q;
      ADDR_WINDOW: access_rdata[10:0] = window_q;
      ADDR_THRESHOLD: access_rdata[15:0] = threshold_q;
      ADDR_BLANK: access_rdata[7:0] = blank_q;
      default: access_rdata = '0;
    endcase
  end

  assign control_enable = enable_q;
  assign dwell_setting = dwell_q;
  assign step_setting = step_q;

  // ---------------------------------------------------------------------------
  // Dwell settings by parity
  // ---------------------------------------------------------------------------

  // window and threshold of the last two dwells
  logic        capture_parity_q;
  logic [2:0]  window_log_set_q [2];
  logic [15:0] threshold_set_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_parity_q <= 1'b0;
      window_log_set_q[0] <= '0;
      window_log_set_q[1] <= '0;
      threshold_set_q[0] <= '0;
      threshold_set_q[1] <= '0;
    end else if (dwell_start) begin
      capture_parity_q <= !capture_parity_q;
      window_log_set_q[capture_parity_q] <= window_q[10:8];
      threshold_set_q[capture_parity_q] <= threshold_q;
    end
  end

  // Registered once more for timing, into the floor and level logic. The
  // dump parity moves only at a dump's end, long before the next dump.
  logic [2:0]  dump_window_log_q;
  logic [15:0] dump_threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_window_log_q <= '0;
      dump_threshold_q <= '0;
    end else begin
      dump_window_log_q <= window_log_set_q[dump_parity];
      dump_threshold_q <= threshold_set_q[dump_parity];
    end
  end

  assign dump_window_log = dump_window_log_q;
  assign dump_threshold = dump_threshold_q;

  // blank of the last two dwells
  logic [7:0] blank_set_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_set_q[0] <= '0;
      blank_set_q[1] <= '0;
    end else if (dwell_start) begin
      blank_set_q[capture_parity_q] <= blank_q;
    end
  end

  // The edge search holds its own copy from each beam's floor on, because
  // the dump parity flips while the last gates are still in the converter.
  assign dump_blank = blank_set_q[dump_parity];

  // ---------------------------------------------------------------------------
  // Configuration stage
  // ---------------------------------------------------------------------------

  // Issued on the same edge as the register write, so that the partitions see
  // the write in the same order against the beats as the top's own capture.
  logic                      issue_setting;
  logic                      issue_weight;
  logic [GROUPS-1:0]         cfg_valid_q;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_q;
  logic [23:0]               cfg_data_q;

  always_comb begin
    issue_setting = 1'b0;
    if (register_write) begin
      case (access_addr)
        ADDR_CODE: issue_setting = 1'b1;
        ADDR_CODE_LENGTH: issue_setting = 1'b1;
        ADDR_SCALE: issue_setting = 1'b1;
        ADDR_WINDOW: issue_setting = 1'b1;
        default: issue_setting = 1'b0;
      endcase
    end
  end

  assign issue_weight = access_valid && access_weight && !weight_refused;

  // The stage takes cfg_rst_n, asserted and released at a clock edge, and
  // every input that it loads from moves only at clock edges, so a reset
  // never issues a write in part.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      cfg_valid_q <= '0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
    end else begin
      cfg_valid_q <= '0;
      if (issue_weight) begin
        cfg_valid_q[access_addr[7:6]] <= 1'b1;
        cfg_addr_q <= {1'b1, weight_bank, access_addr[5:0]};
        cfg_data_q <= access_wdata[23:0];
      end else if (issue_setting) begin
        cfg_valid_q <= '1;
        case (access_addr)
          ADDR_CODE: begin
            cfg_addr_q <= CFG_CODE;
            cfg_data_q <= {8'd0, access_wdata[15:0]};
          end
          ADDR_CODE_LENGTH: begin
            cfg_addr_q <= CFG_CODE_LENGTH;
            cfg_data_q <= {20'd0, access_wdata[3:0]};
          end
          ADDR_SCALE: begin
            cfg_addr_q <= CFG_SCALE;
            cfg_data_q <= {19'd0, access_wdata[4:0]};
          end
          default: begin
            cfg_addr_q <= CFG_WINDOW;
            cfg_data_q <= {13'd0, access_wdata[10:0]};
          end
        endcase
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

endmodule
