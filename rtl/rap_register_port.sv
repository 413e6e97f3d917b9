// ============================================================================
// rap_register_port.sv : four-phase asynchronous host register port
// ============================================================================

module rap_register_port
  import rap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        held_rst_n,
  input  logic        cfg_rst_n,

  // host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register block side
  output logic        access_valid,
  output logic        access_write,
  output logic        access_weight,
  output logic [15:0] access_addr,
  output logic [23:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        weight_refused
);

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  logic request;

  // The synchronizer has no reset, so that the request, which enables the
  // access below, moves only at clock edges, also when rst_n falls.
  rap_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_req),
    .q     (request)
  );

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    CHECK_FIRST,
    CHECK_SECOND,
    CHECK_THIRD,
    RESPOND,
    STORE_WAIT,
    ACKNOWLEDGE
  } port_state_t;

  // Counts from the cycle the weight is issued into the configuration stage:
  // one cycle to the partition pin, then the partition's own storage limit.
  localparam int STORE_CYCLES = WEIGHT_WRITE_CYCLES + 1;

  port_state_t state_q;
  logic        write_q;
  logic        weight_q;
  logic [15:0] addr_q;
  logic [23:0] wdata_q;
  logic [4:0]  store_count_q;
  logic        withdrawn_q;
  logic [31:0] rdata_q;
  logic        ack_q;

  logic capture;
  logic act;
  logic store_wait;

  assign capture = (state_q == IDLE) && request;
  assign act = (state_q == CHECK_THIRD) && request;
  assign store_wait = act && weight_q && !weight_refused;

  // The state, the counters and the capture below form a weight write's
  // access, so they take the reset at a clock edge, where it never moves the
  // access between edges. The held reset clears them on the first edge of
  // any reset, and cfg_rst_n keeps them clear until the configuration stage
  // is out of reset. The acknowledge and the read data clear asynchronously
  // on rst_n, so reg_ack falls as soon as the reset is asserted, and neither
  // loads from an access that a reset has ended.
  logic port_rst_n;

  assign port_rst_n = held_rst_n && cfg_rst_n;

  port_state_t state_next;
  logic [4:0]  store_count_next;
  logic        withdrawn_next;

  always_comb begin
    state_next = state_q;
    store_count_next = store_count_q;
    withdrawn_next = withdrawn_q;
    case (state_q)
      IDLE: begin
        if (request) begin
          state_next = CHECK_FIRST;
        end
      end
      CHECK_FIRST: begin
        if (request) begin
          state_next = CHECK_SECOND;
        end else begin
          state_next = IDLE;
        end
      end
      CHECK_SECOND: begin
        if (request) begin
          state_next = CHECK_THIRD;
        end else begin
          state_next = IDLE;
        end
      end
      CHECK_THIRD: begin
        if (!request) begin
          state_next = IDLE;
        end else if (store_wait) begin
          state_next = STORE_WAIT;
          store_count_next = 5'(STORE_CYCLES);
          withdrawn_next = 1'b0;
        end else begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (request) begin
          state_next = ACKNOWLEDGE;
        end else begin
          state_next = IDLE;
        end
      end
      STORE_WAIT: begin
        // A withdrawn weight write still completes, but is not acknowledged,
        // so a new request raised meanwhile is served from the beginning.
        if (!request) begin
          withdrawn_next = 1'b1;
        end
        if (store_count_q != '0) begin
          store_count_next = store_count_q - 5'd1;
        end else if (request && !withdrawn_q) begin
          state_next = ACKNOWLEDGE;
        end else begin
          state_next = IDLE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      state_q <= IDLE;
      store_count_q <= '0;
      withdrawn_q <= 1'b0;
    end else begin
      state_q <= state_next;
      store_count_q <= store_count_next;
      withdrawn_q <= withdrawn_next;
    end
  end

  // reg_ack is high exactly in ACKNOWLEDGE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= port_rst_n && (state_next == ACKNOWLEDGE);
    end
  end

  // ---------------------------------------------------------------------------
  // Address and data capture
  // ---------------------------------------------------------------------------

  // reg_write, reg_addr and reg_wdata are not synchronized bit by bit. They are
  // taken when the synchronized request shows that the host has held them
  // stable (a qualified crossing). The access is made only if the request is
  // still seen high as loaded two edges after the capture, so a request that
  // fell around the capture edge, with the bus in transition, is dropped.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_q <= 1'b0;
      weight_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else if (capture) begin
      write_q <= reg_write;
      weight_q <= reg_write && (reg_addr[15:9] == 7'b0001_000);
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (act && !write_q && port_rst_n) begin
      rdata_q <= access_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign access_valid = act;
  assign access_write = write_q;
  assign access_weight = weight_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  ack_needs_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(ack_q) |-> $past(request));
  ack_in_acknowledge : assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (port_rst_n !== 1'b1)) ack_q == (state_q == ACKNOWLEDGE));
  read_data_before_ack : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(ack_q) |-> $stable(rdata_q));

endmodule
