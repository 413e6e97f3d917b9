// ============================================================================
// rap_register_port.sv : four-phase asynchronous host register port
// ============================================================================

module rap_register_port
  import rap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  rap_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      store_count_q <= '0;
      withdrawn_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request) begin
            state_q <= CHECK_FIRST;
          end
        end
        CHECK_FIRST: begin
          if (request) begin
            state_q <= CHECK_SECOND;
          end else begin
            state_q <= IDLE;
          end
        end
        CHECK_SECOND: begin
          if (request) begin
            state_q <= CHECK_THIRD;
          end else begin
            state_q <= IDLE;
          end
        end
        CHECK_THIRD: begin
          if (!request) begin
            state_q <= IDLE;
          end else if (store_wait) begin
            state_q <= STORE_WAIT;
            store_count_q <= 5'(STORE_CYCLES);
            withdrawn_q <= 1'b0;
          end else begin
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          if (request) begin
            state_q <= ACKNOWLEDGE;
            ack_q <= 1'b1;
          end else begin
            state_q <= IDLE;
          end
        end
        STORE_WAIT: begin
          // A withdrawn weight write still completes, but is not acknowledged,
          // so a new request raised meanwhile is served from the beginning.
          if (!request) begin
            withdrawn_q <= 1'b1;
          end
          if (store_count_q != '0) begin
            store_count_q <= store_count_q - 5'd1;
          end else if (request && !withdrawn_q) begin
            state_q <= ACKNOWLEDGE;
            ack_q <= 1'b1;
          end else begin
            state_q <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          ack_q <= 1'b0;
        end
      endcase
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
    end else if (act && !write_q) begin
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
  read_data_before_ack : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(ack_q) |-> $stable(rdata_q));

endmodule
