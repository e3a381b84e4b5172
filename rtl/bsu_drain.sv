// ============================================================================
// bsu_drain.sv
// Tile read-out and point-cloud output register
// ============================================================================

module bsu_drain (
  input  logic             clk,
  input  logic             port_reset,
  input  logic             reset,
  input  logic             scan_en,

  // Buffer control
  input  logic             drain_ready,
  input  logic [1:0]       drain_buffer,
  input  logic             drain_frame,
  output logic             drain_last_issue,
  output logic             drain_free,
  output logic [1:0]       drain_free_buffer,

  // Port-0 reads, index 2 * buffer + slot
  output logic [2:0]       read_csb,
  output logic [8:0]       read_addr,
  input  logic [5:0][31:0] tile_dout0_q,

  // Point-cloud link
  output logic             pc_valid,
  output logic [75:0]      pc_data,
  input  logic             pc_ready
);

  localparam logic [8:0] LAST_PIXEL = 9'd483;
  localparam logic [4:0] LAST_INDEX = 5'd21;
  localparam int         SKID_DEPTH = 3;

  logic        gated_clk;

  // Read issue
  logic [8:0]  read_pixel;
  logic [2:0]  credits_used;
  logic        issue;

  // Reads in flight, at the pins and in the array
  logic        pins_valid;
  logic [1:0]  pins_buffer;
  logic        pins_last;
  logic        pins_frame;
  logic        array_valid;
  logic [1:0]  array_buffer;
  logic        array_last;
  logic        array_frame;

  // Word held in the capture registers
  logic        captured_valid;
  logic [1:0]  captured_buffer;
  logic        captured_frame;
  logic [63:0] captured_word;

  // Skid buffer
  logic [64:0] skid_data [SKID_DEPTH];
  logic [1:0]  skid_count;
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic        skid_push;
  logic        skid_pop;

  // Output register
  logic        output_load;
  logic        source_valid;
  logic [64:0] source;
  logic        captured_direct;
  logic [4:0]  out_row;
  logic [4:0]  out_column;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  bsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | drain_ready | pins_valid | array_valid | captured_valid | (skid_count != 2'd0) | pc_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Credits cover the reads in flight, the capture registers and the skid
  // buffer. A captured word that cannot move on stays in the capture
  // registers, which hold until the next read.
  assign issue            = drain_ready && (credits_used != 3'(SKID_DEPTH + 1));
  assign drain_last_issue = issue && (read_pixel == LAST_PIXEL);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pixel   <= 9'd0;
      read_csb     <= 3'b111;
      credits_used <= 3'd0;
      pins_valid   <= 1'b0;
      array_valid  <= 1'b0;
    end else begin
      if (issue) begin
        read_pixel <= drain_last_issue ? 9'd0 : read_pixel + 9'd1;
      end
      read_csb     <= ~({3{issue}} & (3'b001 << drain_buffer));
      credits_used <= credits_used + 3'(issue) - 3'(output_load && source_valid);
      pins_valid   <= issue;
      array_valid  <= pins_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_addr <= read_pixel;
    end
    pins_buffer  <= drain_buffer;
    pins_last    <= (read_pixel == LAST_PIXEL);
    pins_frame   <= drain_frame && (read_pixel == 9'd0);
    array_buffer <= pins_buffer;
    array_last   <= pins_last;
    array_frame  <= pins_frame;
  end

  // The buffer is free once its last read has been captured
  assign drain_free        = array_valid && array_last;
  assign drain_free_buffer = array_buffer;

  // --------------------------------------------------------------------------
  // Captured word
  // --------------------------------------------------------------------------

  assign captured_word = {tile_dout0_q[{captured_buffer, 1'b1}], tile_dout0_q[{captured_buffer, 1'b0}]};

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= array_valid || (captured_valid && !captured_direct && !skid_push);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (array_valid) begin
      captured_buffer <= array_buffer;
      captured_frame  <= array_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  assign output_load     = pc_ready || !pc_valid;
  assign source_valid    = (skid_count != 2'd0) || captured_valid;
  assign source          = (skid_count != 2'd0) ? skid_data[skid_head] : {captured_frame, captured_word};
  assign skid_pop        = output_load && (skid_count != 2'd0);
  assign captured_direct = output_load && (skid_count == 2'd0) && captured_valid;
  assign skid_push       = captured_valid && !captured_direct && ((skid_count != 2'(SKID_DEPTH)) || skid_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_head  <= 2'd0;
      skid_tail  <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_head + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= {captured_frame, captured_word};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // pc_ready enables the load in its own cycle, so the link takes one word
  // a cycle. pc_valid takes the reset one edge before the rest of the unit.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      pc_valid <= 1'b0;
    end else if (output_load) begin
      pc_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_row    <= 5'd0;
      out_column <= 5'd0;
    end else if (output_load) begin
      if (source_valid) begin
        if (out_column != LAST_INDEX) begin
          out_column <= out_column + 5'd1;
        end else begin
          out_column <= 5'd0;
          out_row    <= (out_row != LAST_INDEX) ? out_row + 5'd1 : 5'd0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (output_load && source_valid) begin
      pc_data <= {(out_row == 5'd0) && (out_column == 5'd0), source[64], out_row, out_column, source[63:0]};
    end
  end

endmodule
