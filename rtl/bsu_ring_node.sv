// ==========================================================================
// bsu_ring_node.sv
// Register ring node, packet decode and status
// ==========================================================================

module bsu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_port_reset,
  input  logic        ring_reset,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Handshake
  output logic        cmd_start,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [23:0] cmd_wdata,
  input  logic        idle,
  input  logic        rsp_valid,
  input  logic        rsp_refused,
  input  logic [23:0] rsp_rdata,
  input  logic        core_in_reset
);

  localparam logic [7:0] NODE_ADDRESS = 8'hB5;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_POLL  = 2'd3;

  // Packet decode
  logic        in_valid;
  logic [2:0]  position;
  logic        addressed;
  logic [1:0]  operation;
  logic        packet_end;
  logic        poll_reply;
  logic        command_end;
  logic        poll_end;
  logic [7:0]  reply_byte;

  // Status
  logic        done;
  logic        busy;
  logic        refused;
  logic        overrun;
  logic        outstanding;
  logic        core_reset_seen;
  logic [7:0]  status;
  logic [1:0]  clear_pending;
  logic        read_pending;
  logic [23:0] read_data;

  // ------------------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------------------

  // The node takes no byte once its port registers are in reset, one edge
  // before the rest of the node is.
  assign in_valid    = ring_in_valid && !ring_port_reset;
  assign packet_end  = in_valid && (position == 3'd5);
  assign command_end = packet_end && addressed && (operation == OP_WRITE || operation == OP_READ);
  assign poll_end    = packet_end && addressed && (operation == OP_POLL);
  assign cmd_write   = (operation == OP_WRITE);
  assign poll_reply  = in_valid && addressed && (operation == OP_POLL) && (position >= 3'd2);

  // Byte position, restarted by a gap
  always_ff @(posedge ring_clk) begin
    if (ring_reset || !in_valid || packet_end) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Header bytes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      addressed <= 1'b0;
      operation <= 2'd0;
    end else if (in_valid && position == 3'd0) begin
      addressed <= (ring_in_data == NODE_ADDRESS);
    end else if (in_valid && position == 3'd1) begin
      operation <= ring_in_data[7:6];
    end
  end

  // Command fields
  // The operation and these fields change again at byte 1 of the next
  // packet at the earliest, so they hold through the launch cycle.
  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      case (position)
        3'd1:    cmd_addr[9:8]    <= ring_in_data[1:0];
        3'd2:    cmd_addr[7:0]    <= ring_in_data;
        3'd3:    cmd_wdata[23:16] <= ring_in_data;
        3'd4:    cmd_wdata[15:8]  <= ring_in_data;
        3'd5:    cmd_wdata[7:0]   <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Pass-through and poll reply
  // ------------------------------------------------------------------------

  assign status = {2'b00, core_in_reset, core_reset_seen, overrun, refused, busy, done};

  always_comb begin
    case (position)
      3'd2:    reply_byte = status;
      3'd3:    reply_byte = read_data[23:16];
      3'd4:    reply_byte = read_data[15:8];
      default: reply_byte = read_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_port_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= poll_reply ? reply_byte : ring_in_data;
    end
  end

  // ------------------------------------------------------------------------
  // Commands and status
  // ------------------------------------------------------------------------

  assign outstanding = busy || !idle;

  // Command acceptance
  // A handshake that is still busy after a ring reset counts as outstanding.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cmd_start    <= 1'b0;
      done         <= 1'b0;
      busy         <= 1'b0;
      refused      <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      cmd_start <= 1'b0;
      if (command_end && !outstanding && core_in_reset) begin
        done    <= 1'b1;
        refused <= 1'b1;
      end else if (command_end && !outstanding) begin
        cmd_start    <= 1'b1;
        done         <= 1'b0;
        busy         <= 1'b1;
        refused      <= 1'b0;
        read_pending <= (operation == OP_READ);
      end else if (rsp_valid) begin
        done    <= 1'b1;
        busy    <= 1'b0;
        refused <= rsp_refused;
      end
    end
  end

  // Overrun flag
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overrun <= 1'b0;
    end else if (command_end && outstanding) begin
      overrun <= 1'b1;
    end else if (poll_end && clear_pending[0]) begin
      overrun <= 1'b0;
    end
  end

  // Clear mask
  // The mask is taken with the status byte and acts at the end of the poll.
  // A cut poll then clears nothing, and a bit that the status byte showed
  // clear is never cleared by it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_pending <= 2'b00;
    end else if (poll_reply && position == 3'd2) begin
      clear_pending <= ring_in_data[4:3] & {core_reset_seen, overrun};
    end
  end

  // Core reset flag
  // Set by the core reset as seen on the ring side, so a ring reset leaves
  // it alone.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (poll_end && clear_pending[1]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Read data
  always_ff @(posedge ring_clk) begin
    if (rsp_valid && read_pending && !rsp_refused) begin
      read_data <= rsp_rdata;
    end
  end

endmodule
