// ============================================================================
// bsu_halo_engine.sv
// Candidate walk, halo scale, update and kill broadcast
// ============================================================================

module bsu_halo_engine (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Tile held in HALO and its record
  input  logic             halo_active,
  input  logic [1:0]       halo_buffer,
  input  logic [12:0]      remove_threshold,
  // Width window and candidate width are held for the width-window rule
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       width_window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]       origin_x,
  input  logic [7:0]       origin_y,
  output logic             tile_release,
  output logic             busy,

  // Zone map lookup
  output logic [5:0]       zone_index,
  input  logic [2:0]       zone,

  // Active list bank
  output logic             select,
  input  logic             select_valid,
  input  logic [12:0]      select_amplitude,
  input  logic [8:0]       select_pixel,
  input  logic             select_slot,
  output logic [8:0]       kill_pixel,
  output logic [1:0]       kill_valid,

  // Port 1 of the tile macros, index 2 * buffer + slot
  output logic [2:0]       tile_csb1,
  output logic [8:0]       tile_addr1,
  input  logic [5:0][31:0] tile_dout1_q,

  // Port 1 of the halo model
  output logic             halo_csb1,
  output logic [8:0]       halo_addr1,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      halo_dout1_q,
  // verilator lint_on UNUSEDSIGNAL

  // Port-0 write-back to the tile in HALO
  output logic [1:0]       write_csb,
  output logic [8:0]       write_addr,
  output logic [31:0]      write_data0,
  output logic [31:0]      write_data1
);

  localparam logic [2:0] CENTER    = 3'd3;
  localparam logic [8:0] TILE_SIZE = 9'd22;

  logic             gated_clk;

  // Tile setup
  logic             tile_ready;
  logic [1:0]       zone_step;
  logic [2:0]       zone_column [2];
  logic [2:0]       zone_row    [2];
  logic [2:0]       tile_zone   [4];

  // Candidate
  logic [12:0]      cand_amplitude;
  logic [8:0]       cand_pixel;
  logic             cand_slot;
  logic [2:0]       cand_zone;
  logic [9:0]       cand_range;
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]       cand_width;
  // verilator lint_on UNUSEDSIGNAL

  // Walk bounds
  logic [4:0]       cand_row;
  logic [4:0]       cand_column;
  logic [1:0]       reach_up;
  logic [1:0]       reach_down;
  logic [1:0]       reach_left;
  logic [1:0]       reach_right;
  logic             zone_column_next;
  logic             zone_row_next;
  logic [6:0]       first_offset;
  logic [2:0]       column_first;
  logic [2:0]       column_last;
  logic [2:0]       row_last;
  logic [8:0]       row_addr;

  // Stage S
  logic             pipe_empty;
  logic             select_fire;

  // Stage A
  logic             a_valid;
  logic             a_own;
  logic [8:0]       a_addr;
  logic [2:0]       a_row;
  logic [2:0]       a_column;
  logic             row_end;
  logic             walk_end;

  // Stage R
  logic             r_valid;
  logic             r_own;
  logic             r_center;
  logic [8:0]       r_addr;

  // Stage M
  logic             m_valid;
  logic             m_own;
  logic             m_center;
  logic [8:0]       m_addr;
  logic [31:0]      word      [2];
  logic [11:0]      coefficient;
  logic [5:0]       window;
  logic [1:0]       eligible;
  logic [1:0]       in_window;
  logic [12:0]      scale;

  // Stage U
  logic             u_valid;
  logic [8:0]       u_addr;
  logic [31:0]      u_word    [2];
  logic [1:0]       u_match;
  logic [12:0]      u_scale;
  logic [12:0]      new_amplitude [2];
  logic [1:0]       removed;

  // Stage W
  logic             w_valid;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  bsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | halo_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Tile setup
  // --------------------------------------------------------------------------

  // A tile spans at most two zone columns and two zone rows. Their four zones
  // are looked up before the first select, so a candidate's zone is a
  // four-way choice and the zone map stays off the turnaround path.
  assign zone_column[0] = origin_x[7:5];
  assign zone_column[1] = (origin_x[7:5] == 3'd7) ? 3'd7 : origin_x[7:5] + 3'd1;
  assign zone_row[0]    = origin_y[7:5];
  assign zone_row[1]    = (origin_y[7:5] == 3'd5) ? 3'd5 : origin_y[7:5] + 3'd1;
  assign zone_index     = {zone_row[zone_step[1]], zone_column[zone_step[0]]};

  always_ff @(posedge gated_clk) begin
    if (reset || tile_release) begin
      tile_ready <= 1'b0;
      zone_step  <= 2'd0;
    end else if (halo_active && !tile_ready) begin
      zone_step <= zone_step + 2'd1;
      if (zone_step == 2'd3) begin
        tile_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!tile_ready) begin
      tile_zone[zone_step] <= zone;
    end
  end

  // --------------------------------------------------------------------------
  // Stage S
  // --------------------------------------------------------------------------

  // The next candidate is selected once the previous one has left W, so the
  // live bits already hold every kill of its last update.
  assign pipe_empty   = !a_valid && !r_valid && !m_valid && !u_valid && !w_valid;
  assign select_fire  = halo_active && tile_ready && pipe_empty && select_valid;
  assign select       = select_fire;
  assign tile_release = halo_active && tile_ready && pipe_empty && !select_valid;
  assign busy         = !pipe_empty;

  always_ff @(posedge gated_clk) begin
    if (select_fire) begin
      cand_amplitude <= select_amplitude;
      cand_pixel     <= select_pixel;
      cand_slot      <= select_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Walk bounds, during the own-word read
  // --------------------------------------------------------------------------

  assign cand_row         = 5'(cand_pixel / TILE_SIZE);
  assign cand_column      = 5'(cand_pixel - 9'(cand_row) * TILE_SIZE);
  assign reach_up         = (cand_row > 5'd3) ? 2'd3 : cand_row[1:0];
  assign reach_left       = (cand_column > 5'd3) ? 2'd3 : cand_column[1:0];
  assign reach_down       = (cand_row < 5'd18) ? 2'd3 : 2'(5'd21 - cand_row);
  assign reach_right      = (cand_column < 5'd18) ? 2'd3 : 2'(5'd21 - cand_column);
  assign first_offset     = 7'(reach_up) * 7'd22 + 7'(reach_left);
  assign zone_column_next = (6'(cand_column) + 6'(origin_x[4:0])) > 6'd31;
  assign zone_row_next    = (6'(cand_row) + 6'(origin_y[4:0])) > 6'd31;

  always_ff @(posedge gated_clk) begin
    if (a_own) begin
      cand_zone    <= tile_zone[{zone_row_next, zone_column_next}];
      column_first <= CENTER - 3'(reach_left);
      column_last  <= CENTER + 3'(reach_right);
      row_last     <= CENTER + 3'(reach_down);
    end
  end

  // --------------------------------------------------------------------------
  // Stage A
  // --------------------------------------------------------------------------

  assign row_end  = (a_column == column_last);
  assign walk_end = row_end && (a_row == row_last);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      a_valid   <= 1'b0;
      a_own     <= 1'b0;
      tile_csb1 <= 3'b111;
      halo_csb1 <= 1'b1;
    end else if (select_fire) begin
      a_valid   <= 1'b1;
      a_own     <= 1'b1;
      tile_csb1 <= ~(3'b001 << halo_buffer);
      halo_csb1 <= 1'b1;
    end else if (a_own) begin
      a_valid   <= 1'b1;
      a_own     <= 1'b0;
      tile_csb1 <= ~(3'b001 << halo_buffer);
      halo_csb1 <= 1'b0;
    end else if (a_valid && walk_end) begin
      a_valid   <= 1'b0;
      tile_csb1 <= 3'b111;
      halo_csb1 <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select_fire) begin
      a_addr   <= select_pixel;
    end else if (a_own) begin
      a_addr   <= cand_pixel - 9'(first_offset);
      row_addr <= cand_pixel - 9'(first_offset);
      a_row    <= CENTER - 3'(reach_up);
      a_column <= CENTER - 3'(reach_left);
    end else if (a_valid && row_end) begin
      a_addr   <= row_addr + TILE_SIZE;
      row_addr <= row_addr + TILE_SIZE;
      a_row    <= a_row + 3'd1;
      a_column <= column_first;
    end else if (a_valid) begin
      a_addr   <= a_addr + 9'd1;
      a_column <= a_column + 3'd1;
    end
  end

  assign tile_addr1 = a_addr;
  assign halo_addr1 = {cand_zone, a_row, a_column};

  // --------------------------------------------------------------------------
  // Stage R
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    r_own    <= a_own;
    r_center <= (a_row == CENTER) && (a_column == CENTER);
    r_addr   <= a_addr;
  end

  // --------------------------------------------------------------------------
  // Stage M
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    m_own    <= r_own;
    m_center <= r_center;
    m_addr   <= r_addr;
  end

  assign word[0]     = tile_dout1_q[{halo_buffer, 1'b0}];
  assign word[1]     = tile_dout1_q[{halo_buffer, 1'b1}];
  assign coefficient = halo_dout1_q[11:0];
  assign window      = halo_dout1_q[17:12];
  assign scale       = 13'((25'(cand_amplitude) * 25'(coefficient)) >> 12);

  // Own word gives the range and width for the whole walk
  always_ff @(posedge gated_clk) begin
    if (m_valid && m_own) begin
      cand_range <= word[cand_slot][31:22];
      cand_width <= word[cand_slot][8:3];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_match
    assign eligible[s]  = (word[s][21:9] != 13'd0) && !word[s][1] && !(m_center && (cand_slot == 1'(s)));
    assign in_window[s] = ({1'b0, word[s][31:22]} <= {1'b0, cand_range} + 11'(window))
                       && ({1'b0, cand_range} <= {1'b0, word[s][31:22]} + 11'(window));
  end

  // --------------------------------------------------------------------------
  // Stage U
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= m_valid && !m_own;
    end
  end

  always_ff @(posedge gated_clk) begin
    u_addr    <= m_addr;
    u_word[0] <= word[0];
    u_word[1] <= word[1];
    u_match   <= eligible & in_window;
    u_scale   <= scale;
  end

  for (genvar s = 0; s < 2; s++) begin : g_update
    assign new_amplitude[s] = (u_word[s][21:9] > u_scale) ? u_word[s][21:9] - u_scale : 13'd0;
    assign removed[s]       = (new_amplitude[s] < remove_threshold);
  end

  // --------------------------------------------------------------------------
  // Stage W
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      w_valid    <= 1'b0;
      write_csb  <= 2'b11;
      kill_valid <= 2'b00;
    end else begin
      w_valid    <= u_valid;
      write_csb  <= ~({2{u_valid}} & u_match);
      kill_valid <= {2{u_valid}} & u_match & removed;
    end
  end

  // Only matching slots are written, so the update assumes a match
  always_ff @(posedge gated_clk) begin
    write_addr  <= u_addr;
    write_data0 <= {u_word[0][31:22], new_amplitude[0], u_word[0][8:2], removed[0], 1'b0};
    write_data1 <= {u_word[1][31:22], new_amplitude[1], u_word[1][8:2], removed[1], 1'b0};
  end

  assign kill_pixel = write_addr;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Whenever a live candidate is left, its own-word read issues three cycles
  // after the last update of the previous candidate, one inside the four
  // allowed.
  property p_turnaround;
    @(posedge clk) disable iff (reset)
      ($past(u_valid && !m_valid, 3) && $past(select_valid)) |-> (a_valid && a_own);
  endproperty

  // No read meets a write to its address still in the pipeline
  property p_no_pending_write;
    @(posedge clk) disable iff (reset)
      a_valid |-> !((r_valid && !r_own && (r_addr == a_addr))
                 || (m_valid && !m_own && (m_addr == a_addr))
                 || (u_valid && (u_match != 2'b00) && (u_addr == a_addr))
                 || ((write_csb != 2'b11) && (write_addr == a_addr)));
  endproperty

  a_turnaround       : assert property (p_turnaround);
  a_no_pending_write : assert property (p_no_pending_write);

endmodule
