// ==========================================================================
// bsu_cdc_handshake.sv
// Ring-to-core command handshake with bundled data
// ==========================================================================

module bsu_cdc_handshake (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_cmd_start,
  input  logic        ring_cmd_write,
  input  logic [9:0]  ring_cmd_addr,
  input  logic [23:0] ring_cmd_wdata,
  output logic        ring_idle,
  output logic        ring_rsp_valid,
  output logic        ring_rsp_refused,
  output logic [23:0] ring_rsp_rdata,
  output logic        core_in_reset_ring,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
  output logic        core_cmd_valid,
  output logic        core_cmd_write,
  output logic [9:0]  core_cmd_addr,
  output logic [23:0] core_cmd_wdata,
  input  logic        core_rsp_valid,
  input  logic        core_rsp_refused,
  input  logic [23:0] core_rsp_rdata
);

  typedef enum logic [1:0] {
    RING_IDLE    = 2'd0,
    RING_REQUEST = 2'd1,
    RING_RELEASE = 2'd2,
    RING_ABORT   = 2'd3
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT = 2'd0,
    CORE_IDLE = 2'd1,
    CORE_BUSY = 2'd2,
    CORE_ACK  = 2'd3
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;

  // Command bundle, launched with the request
  logic        bundle_write;
  logic [9:0]  bundle_addr;
  logic [23:0] bundle_wdata;

  // Response bundle, launched with the acknowledge
  logic        bundle_refused;
  logic [23:0] bundle_rdata;

  // Handshake
  logic        launch;
  logic        request;
  logic        request_core;
  logic        accept;
  logic        acknowledge;
  logic        ack_ring;
  logic        ring_in_reset_core;

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------

  bsu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (ack_ring)
  );

  bsu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_in_reset_ring)
  );

  assign ring_idle = (ring_state == RING_IDLE) && !ack_ring;
  assign launch    = ring_cmd_start && (ring_state == RING_IDLE);

  // Handshake state
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state     <= RING_IDLE;
      request        <= 1'b0;
      ring_rsp_valid <= 1'b0;
    end else begin
      ring_rsp_valid <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (launch) begin
            request    <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (ack_ring) begin
            request    <= 1'b0;
            ring_state <= RING_RELEASE;
          end else if (core_in_reset_ring) begin
            request    <= 1'b0;
            ring_state <= RING_ABORT;
          end
        end
        default: begin
          if (!ack_ring) begin
            ring_rsp_valid <= 1'b1;
            ring_state     <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Command bundle launch
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      bundle_write <= ring_cmd_write;
      bundle_addr  <= ring_cmd_addr;
      bundle_wdata <= ring_cmd_wdata;
    end
  end

  // Response capture
  // A command cut by a core reset before its acknowledge was seen is
  // answered as refused and keeps the previous read data.
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && ack_ring) begin
      ring_rsp_refused <= bundle_refused;
      ring_rsp_rdata   <= bundle_rdata;
    end else if (ring_state == RING_REQUEST && core_in_reset_ring) begin
      ring_rsp_refused <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  bsu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  bsu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_in_reset_core)
  );

  assign accept = (core_state == CORE_IDLE) && request_core && !ring_in_reset_core;

  // Handshake state
  // The core leaves reset in CORE_WAIT and takes no request until it has
  // seen the request low. A request still high at that point belongs to a
  // command that the ring side completes as refused.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state     <= CORE_WAIT;
      acknowledge    <= 1'b0;
      core_cmd_valid <= 1'b0;
    end else begin
      core_cmd_valid <= 1'b0;
      case (core_state)
        CORE_WAIT: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (accept) begin
            core_cmd_valid <= 1'b1;
            core_state     <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_rsp_valid && ring_in_reset_core) begin
            core_state  <= CORE_WAIT;
          end else if (core_rsp_valid) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end else if (ring_in_reset_core) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_WAIT;
          end
        end
      endcase
    end
  end

  // Command capture
  always_ff @(posedge clk) begin
    if (accept) begin
      core_cmd_write <= bundle_write;
      core_cmd_addr  <= bundle_addr;
      core_cmd_wdata <= bundle_wdata;
    end
  end

  // Response bundle launch
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && core_rsp_valid) begin
      bundle_refused <= core_rsp_refused;
      bundle_rdata   <= core_rsp_rdata;
    end
  end

endmodule
