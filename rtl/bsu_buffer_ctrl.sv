// ============================================================================
// bsu_buffer_ctrl.sv
// Tile buffer rotation, tile records and port-0 multiplexing
// ============================================================================

module bsu_buffer_ctrl (
  input  logic             clk,
  input  logic             reset,

  // Configuration copied at tile start
  input  logic [6:0]       cfg_sat_threshold,
  input  logic [12:0]      cfg_remove_threshold,
  input  logic [3:0]       cfg_width_window,

  // Ingest
  output logic             start_ready,
  input  logic             tile_start,
  input  logic [7:0]       start_origin_x,
  input  logic [7:0]       start_origin_y,
  input  logic             start_frame,
  input  logic             tile_done,
  input  logic             tile_abandon,
  output logic [6:0]       fill_sat_threshold,
  output logic             fill_bank,

  // Halo engine
  output logic             halo_active,
  output logic [1:0]       halo_buffer,
  output logic             halo_bank,
  input  logic             tile_release,
  output logic [12:0]      halo_remove_threshold,
  output logic [3:0]       halo_width_window,
  output logic [7:0]       halo_origin_x,
  output logic [7:0]       halo_origin_y,

  // Drain
  output logic             drain_ready,
  output logic [1:0]       drain_buffer,
  output logic             drain_frame,
  input  logic             drain_last_issue,
  input  logic             drain_free,
  input  logic [1:0]       drain_free_buffer,

  // List banks
  output logic [1:0]       bank_clear,

  // Port-0 requests
  input  logic             ingest_csb,
  input  logic [8:0]       ingest_addr,
  input  logic [31:0]      ingest_data0,
  input  logic [31:0]      ingest_data1,
  input  logic [1:0]       engine_csb,
  input  logic [8:0]       engine_addr,
  input  logic [31:0]      engine_data0,
  input  logic [31:0]      engine_data1,
  input  logic [2:0]       drain_csb,
  input  logic [8:0]       drain_addr,

  // Port 0 of the tile macros, index 2 * buffer + slot
  output logic [5:0]       tile_csb0,
  output logic [5:0]       tile_web0,
  output logic [5:0][8:0]  tile_addr0,
  output logic [5:0][31:0] tile_din0,

  // Status
  output logic [8:0]       buffer_state
);

  localparam logic [2:0] FREE  = 3'd0;
  localparam logic [2:0] FILL  = 3'd1;
  localparam logic [2:0] WAIT  = 3'd2;
  localparam logic [2:0] HALO  = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [2:0]  state [3];
  logic [1:0]  bank_busy;
  logic [1:0]  bank_release;

  // Tile order pointers, buffer n mod 3 and bank n mod 2
  logic [1:0]  next_buffer;
  logic        next_bank;
  logic [1:0]  fill_buffer;
  logic [1:0]  engine_buffer;
  logic        engine_bank;
  logic        engine_skip;
  logic        engine_advance;
  logic        drain_bank;
  logic        drain_skip;
  logic        drain_advance;

  // Tile records
  logic [6:0]  record_sat_threshold    [3];
  logic [12:0] record_remove_threshold [3];
  logic [3:0]  record_width_window     [3];
  logic [7:0]  record_origin_x         [3];
  logic [7:0]  record_origin_y         [3];
  logic        record_frame            [3];

  // --------------------------------------------------------------------------
  // Tile order
  // --------------------------------------------------------------------------

  // An abandoned tile leaves its buffer FREE behind the fill pointer, and
  // the engine and drain pointers step over it.
  assign fill_buffer    = (next_buffer == 2'd0) ? 2'd2 : next_buffer - 2'd1;
  assign fill_bank      = !next_bank;
  assign start_ready    = (state[next_buffer] == FREE) && !bank_busy[next_bank];
  assign engine_skip    = (state[engine_buffer] == FREE) && ({engine_buffer, engine_bank} != {next_buffer, next_bank});
  assign engine_advance = tile_release || engine_skip;
  assign drain_skip     = (state[drain_buffer] == FREE) && ({drain_buffer, drain_bank} != {engine_buffer, engine_bank});
  assign drain_advance  = drain_last_issue || drain_skip;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_buffer   <= 2'd0;
      next_bank     <= 1'b0;
      engine_buffer <= 2'd0;
      engine_bank   <= 1'b0;
      drain_buffer  <= 2'd0;
      drain_bank    <= 1'b0;
    end else begin
      if (tile_start) begin
        next_buffer <= (next_buffer == 2'd2) ? 2'd0 : next_buffer + 2'd1;
        next_bank   <= !next_bank;
      end
      if (engine_advance) begin
        engine_buffer <= (engine_buffer == 2'd2) ? 2'd0 : engine_buffer + 2'd1;
        engine_bank   <= !engine_bank;
      end
      if (drain_advance) begin
        drain_buffer <= (drain_buffer == 2'd2) ? 2'd0 : drain_buffer + 2'd1;
        drain_bank   <= !drain_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (reset) begin
        state[b] <= FREE;
      end else if (tile_start && (next_buffer == 2'(b))) begin
        state[b] <= FILL;
      end else if (tile_done && (fill_buffer == 2'(b))) begin
        state[b] <= WAIT;
      end else if (tile_abandon && (fill_buffer == 2'(b))) begin
        state[b] <= FREE;
      end else if ((state[b] == WAIT) && (engine_buffer == 2'(b))) begin
        state[b] <= HALO;
      end else if (tile_release && (engine_buffer == 2'(b))) begin
        state[b] <= DRAIN;
      end else if (drain_free && (drain_free_buffer == 2'(b))) begin
        state[b] <= FREE;
      end
    end
  end

  assign buffer_state = {state[2], state[1], state[0]};

  // --------------------------------------------------------------------------
  // List banks
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : g_bank
    assign bank_release[k] = (tile_release && (engine_bank == 1'(k))) || (tile_abandon && (fill_bank == 1'(k)));
  end

  // A bank is free from its release, but its entries are cleared a cycle
  // later from a register, to keep the release decision off the entry
  // inputs. Its next insertion comes at least three cycles after the release.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset) begin
        bank_busy[k]  <= 1'b0;
        bank_clear[k] <= 1'b1;
      end else begin
        bank_clear[k] <= bank_release[k];
        if (tile_start && (next_bank == 1'(k))) begin
          bank_busy[k] <= 1'b1;
        end else if (bank_release[k]) begin
          bank_busy[k] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile records
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (tile_start) begin
      record_sat_threshold[next_buffer]    <= cfg_sat_threshold;
      record_remove_threshold[next_buffer] <= cfg_remove_threshold;
      record_width_window[next_buffer]     <= cfg_width_window;
      record_origin_x[next_buffer]         <= start_origin_x;
      record_origin_y[next_buffer]         <= start_origin_y;
      record_frame[next_buffer]            <= start_frame;
    end
  end

  assign fill_sat_threshold    = record_sat_threshold[fill_buffer];
  assign halo_active           = (state[engine_buffer] == HALO);
  assign halo_buffer           = engine_buffer;
  assign halo_bank             = engine_bank;
  assign halo_remove_threshold = record_remove_threshold[engine_buffer];
  assign halo_width_window     = record_width_window[engine_buffer];
  assign halo_origin_x         = record_origin_x[engine_buffer];
  assign halo_origin_y         = record_origin_y[engine_buffer];
  assign drain_ready           = (state[drain_buffer] == DRAIN);
  assign drain_frame           = record_frame[drain_buffer];

  // --------------------------------------------------------------------------
  // Port-0 multiplexing
  // --------------------------------------------------------------------------

  // One user for each state, ingest in FILL, engine in HALO, drain in DRAIN
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    for (genvar s = 0; s < 2; s++) begin : g_slot
      always_comb begin
        tile_web0[2*b+s] = (state[b] == DRAIN);
        case (state[b])
          FILL: begin
            tile_csb0[2*b+s]  = ingest_csb;
            tile_addr0[2*b+s] = ingest_addr;
          end
          HALO: begin
            tile_csb0[2*b+s]  = engine_csb[s];
            tile_addr0[2*b+s] = engine_addr;
          end
          DRAIN: begin
            tile_csb0[2*b+s]  = drain_csb[b];
            tile_addr0[2*b+s] = drain_addr;
          end
          default: begin
            tile_csb0[2*b+s]  = 1'b1;
            tile_addr0[2*b+s] = ingest_addr;
          end
        endcase
      end
      if (s == 0) begin : g_slot0
        assign tile_din0[2*b+s] = (state[b] == HALO) ? engine_data0 : ingest_data0;
      end else begin : g_slot1
        assign tile_din0[2*b+s] = (state[b] == HALO) ? engine_data1 : ingest_data1;
      end
    end
  end

endmodule
