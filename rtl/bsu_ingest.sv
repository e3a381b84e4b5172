// ============================================================================
// bsu_ingest.sv
// Peak-record skid buffer, framing, tile writes and insertion
// ============================================================================

module bsu_ingest (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        reset,
  input  logic        scan_en,

  // Peak-record link
  input  logic        pk_valid,
  input  logic [71:0] pk_data,
  output logic        pk_ready,

  // Configuration and tile record
  input  logic        run,
  input  logic [6:0]  sat_threshold,

  // Buffer control
  input  logic        start_ready,
  output logic        tile_start,
  output logic [7:0]  start_origin_x,
  output logic [7:0]  start_origin_y,
  output logic        start_frame,
  output logic        tile_done,
  output logic        tile_abandon,

  // Amplitude table
  output logic [4:0]  amp_index0,
  output logic [4:0]  amp_index1,
  input  logic [12:0] amp_value0,
  input  logic [12:0] amp_value1,

  // Port-0 write to the tile in FILL
  output logic        write_csb,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1,

  // Insertion into the filling bank
  output logic        insert_valid,
  output logic [12:0] insert_amplitude,
  output logic [8:0]  insert_pixel,
  output logic        insert_slot,

  // Status and events
  output logic        out_of_frame,
  output logic        framing_error
);

  localparam logic [8:0] LAST_PIXEL    = 9'd483;
  localparam logic [7:0] TILE_STEP     = 8'd19;
  localparam logic [7:0] LAST_ORIGIN_X = 8'd247;
  localparam logic [7:0] LAST_ORIGIN_Y = 8'd171;

  logic        gated_clk;

  // Skid buffer
  logic [71:0] skid_data [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write;
  logic        skid_read;
  logic        push;
  logic        pop;
  logic [71:0] head;
  logic        head_valid;

  // Framing
  logic        in_frame;
  logic [8:0]  pixel;
  logic [7:0]  origin_x;
  logic [7:0]  origin_y;
  logic        first_pixel;
  logic        first_tile;
  logic        starts_tile;
  logic        discard;
  logic        mismatch;
  logic        pipe_idle;
  logic        accept;

  // Stage 1
  logic        s1_valid;
  logic [69:0] s1_returns;
  logic [8:0]  s1_pixel;
  logic        s1_last;
  logic        s1_advance;
  logic [1:0]  saturated;
  logic [31:0] word      [2];

  // Stage 2
  logic [1:0]  insert_pending;
  logic [12:0] insert_candidate [2];
  logic        s2_last;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  bsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | pk_valid | head_valid | s1_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  assign push            = pk_valid && pk_ready;
  assign head_valid      = (skid_count != 2'd0);
  assign head            = skid_data[skid_read];
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  // pk_ready takes the reset one edge before the skid buffer does
  always_ff @(posedge clk) begin
    if (port_reset) begin
      pk_ready <= 1'b0;
    end else begin
      pk_ready <= (skid_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ push;
      skid_read  <= skid_read ^ pop;
    end
  end

  // The free entry loads whether or not a record arrives, so pk_valid only
  // reaches the pointers and the clock gate.
  always_ff @(posedge gated_clk) begin
    if (pk_ready) begin
      skid_data[skid_write] <= pk_data;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // Out of frame, a frame start is taken as pixel 0 of tile 0
  assign first_pixel = (pixel == 9'd0);
  assign first_tile  = (origin_x == 8'd0) && (origin_y == 8'd0);
  assign starts_tile = in_frame ? first_pixel : head[70];
  assign discard     = !in_frame && !head[70];
  assign mismatch    = in_frame && ((head[71] != first_pixel) || (head[70] != (first_pixel && first_tile)));
  assign pipe_idle   = !s1_valid && !s2_last && (insert_pending == 2'b00);

  assign tile_start     = head_valid && !discard && !mismatch && starts_tile && run && start_ready && pipe_idle;
  assign accept         = tile_start || (head_valid && in_frame && !mismatch && !first_pixel && (!s1_valid || s1_advance));
  assign pop            = accept || (head_valid && (discard || mismatch));
  assign framing_error  = head_valid && mismatch;
  assign tile_abandon   = framing_error && !first_pixel;
  assign start_origin_x = in_frame ? origin_x : 8'd0;
  assign start_origin_y = in_frame ? origin_y : 8'd0;
  assign start_frame    = !in_frame || first_tile;
  assign out_of_frame   = !in_frame;

  always_ff @(posedge clk) begin
    if (reset || framing_error) begin
      in_frame <= 1'b0;
      pixel    <= 9'd0;
      origin_x <= 8'd0;
      origin_y <= 8'd0;
    end else if (accept) begin
      in_frame <= 1'b1;
      if (pixel != LAST_PIXEL) begin
        pixel <= pixel + 9'd1;
      end else begin
        pixel <= 9'd0;
        if (origin_x != LAST_ORIGIN_X) begin
          origin_x <= origin_x + TILE_STEP;
        end else begin
          origin_x <= 8'd0;
          origin_y <= (origin_y != LAST_ORIGIN_Y) ? origin_y + TILE_STEP : 8'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, saturation and amplitude estimate
  // --------------------------------------------------------------------------

  assign s1_advance = s1_valid && (insert_pending != 2'b11);

  always_ff @(posedge clk) begin
    if (reset || tile_abandon) begin
      s1_valid <= 1'b0;
    end else if (accept) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      s1_returns <= head[69:0];
      s1_pixel   <= pixel;
      s1_last    <= (pixel == LAST_PIXEL);
    end
  end

  assign amp_index0 = (s1_returns[6:0] > 7'd31) ? 5'd31 : s1_returns[4:0];
  assign amp_index1 = (s1_returns[41:35] > 7'd31) ? 5'd31 : s1_returns[39:35];

  for (genvar s = 0; s < 2; s++) begin : g_return
    logic [9:0]  range_bin;
    logic [11:0] amplitude;
    logic [5:0]  width;
    logic [6:0]  clipped;
    logic [12:0] table_amplitude;
    logic [12:0] stored_amplitude;

    assign range_bin        = s1_returns[35*s+25 +: 10];
    assign amplitude        = s1_returns[35*s+13 +: 12];
    assign width            = s1_returns[35*s+7 +: 6];
    assign clipped          = s1_returns[35*s +: 7];
    assign table_amplitude  = (s == 0) ? amp_value0 : amp_value1;
    assign saturated[s]     = (amplitude != 12'd0) && (clipped > sat_threshold);
    assign stored_amplitude = (saturated[s] && (table_amplitude > 13'(amplitude))) ? table_amplitude : 13'(amplitude);
    assign word[s]          = (amplitude == 12'd0) ? 32'd0 : {range_bin, stored_amplitude, width, saturated[s], 2'b00};
  end

  // --------------------------------------------------------------------------
  // Stage 2, tile write and insertion
  // --------------------------------------------------------------------------

  // Two saturated returns of one pixel take two insertion cycles, slot 0
  // first, and hold stage 1 for the second.
  assign insert_valid     = (insert_pending != 2'b00);
  assign insert_slot      = !insert_pending[0];
  assign insert_amplitude = insert_pending[0] ? insert_candidate[0] : insert_candidate[1];
  assign insert_pixel     = write_addr;
  assign tile_done        = s2_last && (insert_pending != 2'b11);

  always_ff @(posedge clk) begin
    if (reset || tile_abandon) begin
      write_csb      <= 1'b1;
      insert_pending <= 2'b00;
      s2_last        <= 1'b0;
    end else if (s1_advance) begin
      write_csb      <= 1'b0;
      insert_pending <= saturated;
      s2_last        <= s1_last;
    end else begin
      write_csb      <= 1'b1;
      insert_pending <= insert_pending[0] ? {insert_pending[1], 1'b0} : 2'b00;
      s2_last        <= s2_last && !tile_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s1_advance) begin
      write_addr          <= s1_pixel;
      write_data0         <= word[0];
      write_data1         <= word[1];
      insert_candidate[0] <= word[0][21:9];
      insert_candidate[1] <= word[1][21:9];
    end
  end

endmodule
