// ============================================================================
// rap_corner_turn.sv : ping-pong pulse buffer, beams read gate by gate
// ============================================================================

module rap_corner_turn (
  input  logic        clk,
  input  logic        pass_clk,
  input  logic        rst_n,

  // beamformer output
  input  logic        bf_valid,
  input  logic [1:0]  bf_beam,
  input  logic [7:0]  bf_gate,
  input  logic [31:0] bf_data,
  input  logic        bf_pulse_end,
  output logic        write_buffer,

  // pass read order
  input  logic        pass_buffer,
  input  logic        issue_valid,
  input  logic [1:0]  issue_beam,
  input  logic [8:0]  issue_step,

  // samples to the compressor
  output logic        sample_valid,
  output logic        sample_emit,
  output logic [31:0] sample_data,
  output logic        busy,

  // buffer macros
  output logic        ram0_enable,
  output logic        ram0_write,
  output logic [8:0]  ram0_addr,
  output logic [63:0] ram0_wdata,
  output logic [63:0] ram0_wmask,
  input  logic [63:0] ram0_rdata,
  output logic        ram1_enable,
  output logic        ram1_write,
  output logic [8:0]  ram1_addr,
  output logic [63:0] ram1_wdata,
  output logic [63:0] ram1_wmask,
  input  logic [63:0] ram1_rdata
);

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
    end else if (bf_valid && bf_pulse_end) begin
      write_buffer <= !write_buffer;
    end
  end

  logic [8:0]  write_addr;
  logic [63:0] write_mask;

  assign write_addr = {bf_beam, bf_gate[7:1]};
  assign write_mask = bf_gate[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // One word holds two gates, so a word is read on every even step below 256.
  logic       read;
  logic [8:0] read_addr;

  assign read      = issue_valid && !issue_step[8] && !issue_step[0];
  assign read_addr = {issue_beam, issue_step[7:1]};

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign write0 = bf_valid && !write_buffer;
  assign write1 = bf_valid && write_buffer;
  assign read0  = read && !pass_buffer;
  assign read1  = read && pass_buffer;

  assign ram0_enable = write0 || read0;
  assign ram0_write  = write0;
  assign ram0_addr   = write0 ? write_addr : read_addr;
  assign ram0_wdata  = {bf_data, bf_data};
  assign ram0_wmask  = write_mask;

  assign ram1_enable = write1 || read1;
  assign ram1_write  = write1;
  assign ram1_addr   = write1 ? write_addr : read_addr;
  assign ram1_wdata  = {bf_data, bf_data};
  assign ram1_wmask  = write_mask;

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  // Each macro output goes straight into its own register at the macro pins.
  logic [63:0] ram0_rdata_q;
  logic [63:0] ram1_rdata_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_rdata_q <= '0;
      ram1_rdata_q <= '0;
    end else begin
      ram0_rdata_q <= ram0_rdata;
      ram1_rdata_q <= ram1_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample order
  // ---------------------------------------------------------------------------

  // A step's word is in the capture register two cycles after its read:
  // the even step takes the low half, the odd step the high half.
  logic [1:0] valid_q;
  logic [1:0] odd_q;
  logic [1:0] zero_q;
  logic [1:0] emit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      odd_q   <= '0;
      zero_q  <= '0;
      emit_q  <= '0;
    end else begin
      valid_q <= {valid_q[0], issue_valid};
      odd_q   <= {odd_q[0], issue_step[0]};
      zero_q  <= {zero_q[0], issue_step[8]};
      emit_q  <= {emit_q[0], (issue_step >= 9'd15)};
    end
  end

  logic [63:0] word;

  assign word = pass_buffer ? ram1_rdata_q : ram0_rdata_q;

  always_comb begin
    if (zero_q[1]) begin
      sample_data = '0;
    end else if (odd_q[1]) begin
      sample_data = word[63:32];
    end else begin
      sample_data = word[31:0];
    end
  end

  assign sample_valid = valid_q[1];
  assign sample_emit  = emit_q[1];
  assign busy         = |valid_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks wait for the first reset, since a gate-level run starts
  // every register at a random value.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_write_apart : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((write0 && read0) || (write1 && read1)));
`endif

endmodule
