// ============================================================================
// rap_weight_store.sv : packed weight prefetch and pending host write
// ============================================================================

module rap_weight_store
  import rap_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            store_rst_n,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic                            in_bank,
  input  logic                            in_cfg_valid,
  input  logic [7:0]                      in_cfg_addr,
  input  logic [31:0]                     in_cfg_data,

  input  logic                            weight_take,
  input  logic [3:0]                      weight_element,
  input  logic [1:0]                      weight_phase,
  output logic [LANES*2*WEIGHT_WIDTH-1:0] weight_lanes,

  output logic                            ram_enable,
  output logic                            ram_write,
  output logic [5:0]                      ram_addr,
  output logic [63:0]                     ram_wdata,
  output logic [63:0]                     ram_wmask,
  input  logic [63:0]                     ram_rdata
);

  // ==========================================================================
  // Packing
  // ==========================================================================

  // An element pair holds eight weights, index = (element mod 2) * 4 + beam,
  // in three macro words; slot k of the buffer always holds word k of a pair.
  localparam int WEIGHT_BITS  = 2 * WEIGHT_WIDTH;
  localparam int PAIR_WEIGHTS = 2 * GROUP_BEAMS;
  localparam int SLOTS        = 3;
  localparam int WORD_BITS    = 64;
  localparam int PAIR_BITS    = SLOTS * WORD_BITS;

  // highest weight index with bits in each slot
  localparam logic [2:0] LAST_INDEX [SLOTS] = '{3'd2, 3'd5, 3'd7};

  function automatic logic [SLOTS-1:0] words_of(input logic [2:0] index);
    int low_bit;
    int high_bit;
    logic [SLOTS-1:0] words;
    low_bit = WEIGHT_BITS * int'(index);
    high_bit = low_bit + WEIGHT_BITS - 1;
    words = '0;
    words[low_bit / WORD_BITS] = 1'b1;
    words[high_bit / WORD_BITS] = 1'b1;
    return words;
  endfunction

  // ==========================================================================
  // Bank of the next vector
  // ==========================================================================

  // Every beat of vector v carries the bank of vector v+1.
  logic bank_q;

  // Every register that forms the macro's inputs takes the reset at a clock
  // edge (store_rst_n), so the reset never moves them inside the macro's
  // setup or hold window.
  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      bank_q <= 1'b0;
    end else if (in_valid) begin
      bank_q <= in_bank;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0][WORD_BITS-1:0] slot_data;
  logic [SLOTS-1:0]                slot_valid_q;
  logic [SLOTS-1:0][2:0]           slot_pair_q;
  logic [SLOTS-1:0]                slot_bank_q;
  logic                            read_q;
  logic [1:0]                      read_slot_q;
  logic [SLOTS-1:0]                capture;
  logic [SLOTS-1:0]                last_use;
  logic [SLOTS-1:0]                write_hit;

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  logic [PAIR_BITS-1:0]  pair_bits;
  logic [LANES-1:0][2:0] lane_index;

  assign pair_bits = slot_data;

  always_comb begin
    last_use = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = {weight_element[0], 2'(lane + LANES * int'(weight_phase))};
      weight_lanes[lane*WEIGHT_BITS +: WEIGHT_BITS] = pair_bits[int'(lane_index[lane])*WEIGHT_BITS +: WEIGHT_BITS];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (weight_take && lane_index[lane] == LAST_INDEX[slot]) begin
          last_use[slot] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pending host write
  // ==========================================================================

  logic [SLOTS-1:0]        pending_words_q;
  logic                    pending_bank_q;
  logic [2:0]              pending_pair_q;
  logic [2:0]              pending_index_q;
  logic [WEIGHT_BITS-1:0]  pending_data_q;
  logic                    write_request;
  logic [2:0]              request_index;

  assign write_request = in_cfg_valid && in_cfg_addr[7];
  assign request_index = {in_cfg_addr[0], in_cfg_addr[5:4]};

  // The words still to write also count down on macro writes, so they stay
  // on the free clock.
  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      pending_words_q <= '0;
    end else if (write_request) begin
      pending_words_q <= words_of(request_index);
    end else if (ram_write) begin
      pending_words_q <= pending_words_q & (pending_words_q - 1'b1);
    end
  end

  logic pending_clk;

  // The gate also opens while the reset is asserted, so that the reset
  // reaches the pending write at a clock edge.
  rap_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_request || !store_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!store_rst_n) begin
      pending_bank_q  <= 1'b0;
      pending_pair_q  <= '0;
      pending_index_q <= '0;
      pending_data_q  <= '0;
    end else begin
      pending_bank_q  <= in_cfg_addr[6];
      pending_pair_q  <= in_cfg_addr[3:1];
      pending_index_q <= request_index;
      pending_data_q  <= in_cfg_data[WEIGHT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  // Reads refill empty slots and always win, so the stream never waits; the
  // pending write takes the cycles in between.
  logic [SLOTS-1:0]      slot_empty;
  logic                  read_now;
  logic [1:0]            read_slot;
  logic                  write_now;
  logic [1:0]            write_slot;
  logic [PAIR_BITS-1:0]  placed_data;
  logic [PAIR_BITS-1:0]  placed_mask;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_empty[slot] = !slot_valid_q[slot] && !(read_q && read_slot_q == 2'(slot));
    end
    read_now = |slot_empty;
    read_slot = slot_empty[0] ? 2'd0 : (slot_empty[1] ? 2'd1 : 2'd2);
    write_now = |pending_words_q && !read_now;
    write_slot = pending_words_q[0] ? 2'd0 : (pending_words_q[1] ? 2'd1 : 2'd2);
  end

  always_comb begin
    for (int index = 0; index < PAIR_WEIGHTS; index++) begin
      placed_data[index*WEIGHT_BITS +: WEIGHT_BITS] = (pending_index_q == 3'(index)) ? pending_data_q : '0;
      placed_mask[index*WEIGHT_BITS +: WEIGHT_BITS] = {WEIGHT_BITS{pending_index_q == 3'(index)}};
    end
  end

  assign ram_enable = read_now || write_now;
  assign ram_write = write_now;
  assign ram_addr = read_now ? {slot_bank_q[read_slot], 5'(3 * int'(slot_pair_q[read_slot]) + int'(read_slot))}
                             : {pending_bank_q, 5'(3 * int'(pending_pair_q) + int'(write_slot))};
  assign ram_wdata = placed_data[int'(write_slot)*WORD_BITS +: WORD_BITS];
  assign ram_wmask = placed_mask[int'(write_slot)*WORD_BITS +: WORD_BITS];

  // ==========================================================================
  // Slot control
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      capture[slot] = read_q && read_slot_q == 2'(slot);
      write_hit[slot] = write_now && write_slot == 2'(slot) && slot_bank_q[slot] == pending_bank_q
                        && slot_pair_q[slot] == pending_pair_q;
    end
  end

  // A slot moves to the next pair once its last weight is taken; after pair 7
  // it moves to pair 0 of the bank that the current vector names. A stored
  // write that hits a slot's word drops the slot, which is then read again.
  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      read_q       <= 1'b0;
      read_slot_q  <= '0;
      slot_valid_q <= '0;
      slot_pair_q  <= '0;
      slot_bank_q  <= '0;
    end else begin
      read_q      <= read_now;
      read_slot_q <= read_slot;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (last_use[slot]) begin
          slot_valid_q[slot] <= 1'b0;
          slot_pair_q[slot]  <= slot_pair_q[slot] + 1'b1;
          if (slot_pair_q[slot] == 3'd7) begin
            slot_bank_q[slot] <= bank_q;
          end
        end else if (write_hit[slot]) begin
          slot_valid_q[slot] <= 1'b0;
        end else if (capture[slot]) begin
          slot_valid_q[slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot data
  // ==========================================================================

  // Each slot is clocked only in the cycle after its read, so the macro output
  // reaches the flops with no enable mux in the way.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 slot_clk;
    logic [WORD_BITS-1:0] data_q;

    rap_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= ram_rdata;
      end
    end

    assign slot_data[slot] = data_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic take_ready;

  always_comb begin
    take_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (words_of(lane_index[lane])[slot]
            && !(slot_valid_q[slot] && slot_pair_q[slot] == weight_element[3:1])) begin
          take_ready = 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset, since a gate-level run starts
  // every register at a random value.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_write_single: assert property (@(posedge clk) disable iff (!rst_n || !store_rst_n || !reset_seen)
    write_request |-> pending_words_q == '0)
    else $error("weight write arrived while one is pending");

  a_take_ready: assert property (@(posedge clk) disable iff (!rst_n || !store_rst_n || !reset_seen)
    weight_take |-> take_ready)
    else $error("weight taken before its slot was filled");

  a_capture_free: assert property (@(posedge clk) disable iff (!rst_n || !store_rst_n || !reset_seen)
    (capture & last_use) == '0)
    else $error("slot refilled while in use");
`endif

endmodule
