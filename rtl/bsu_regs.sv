// ==========================================================================
// bsu_regs.sv
// Core registers, counters, tables and halo model access
// ==========================================================================

module bsu_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Commands from the ring
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [23:0] cmd_wdata,
  output logic        rsp_valid,
  output logic        rsp_refused,
  output logic [23:0] rsp_rdata,

  // Configuration
  output logic        cfg_run,
  output logic [6:0]  cfg_sat_threshold,
  output logic [12:0] cfg_remove_threshold,
  output logic [3:0]  cfg_width_window,

  // Amplitude table
  input  logic [4:0]  amp_index0,
  input  logic [4:0]  amp_index1,
  output logic [12:0] amp_value0,
  output logic [12:0] amp_value1,

  // Zone map
  input  logic [5:0]  zone_index,
  output logic [2:0]  zone,

  // Halo model port 0
  output logic        hm_csb0,
  output logic        hm_web0,
  output logic [8:0]  hm_addr0,
  output logic [31:0] hm_din0,
  input  logic [31:0] hm_dout0_q,

  // Status
  input  logic [8:0]  buffer_state,
  input  logic        engine_busy,
  input  logic        ingest_out_of_frame,

  // Counter events
  input  logic        tile_drained,
  input  logic        candidate_dropped,
  input  logic [1:0]  returns_removed,
  input  logic        framing_error
);

  localparam int AMP_ENTRIES  = 32;
  localparam int ZONE_ENTRIES = 48;

  localparam logic [9:0] ADDR_CONTROL          = 10'h000;
  localparam logic [9:0] ADDR_SAT_THRESHOLD    = 10'h001;
  localparam logic [9:0] ADDR_REMOVE_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_STATUS           = 10'h004;
  localparam logic [9:0] ADDR_TILE_COUNT       = 10'h005;
  localparam logic [9:0] ADDR_DROP_COUNT       = 10'h006;
  localparam logic [9:0] ADDR_REMOVE_COUNT     = 10'h007;
  localparam logic [9:0] ADDR_FRAMING_ERRORS   = 10'h008;

  // Decode
  logic        amp_select;
  logic        zone_select;
  logic        halo_select;
  logic        stopped;
  logic        refuse;
  logic        register_write;
  logic        amp_write;
  logic        zone_write;
  logic        halo_access;
  logic        halo_read;

  // Counters
  logic [23:0] tile_count;
  logic [23:0] drop_count;
  logic [23:0] remove_count;
  logic [23:0] framing_errors;
  logic [24:0] remove_sum;

  // Register files
  logic        amp_clk;
  logic        zone_clk;
  logic [12:0] amp_table [AMP_ENTRIES];
  logic [2:0]  zone_map  [ZONE_ENTRIES];
  logic [12:0] amp_entry;
  logic [2:0]  zone_entry;

  // Response
  logic [2:0]  halo_stage;
  logic [23:0] read_value;

  // ------------------------------------------------------------------------
  // Decode and refusal
  // ------------------------------------------------------------------------

  assign amp_select  = (cmd_addr[9:5] == 5'b00010);
  assign zone_select = (cmd_addr[9:6] == 4'b0010) && (cmd_addr[5:4] != 2'b11);
  assign halo_select = cmd_addr[9];

  assign stopped = !cfg_run && (buffer_state == 9'd0);
  assign refuse  = cmd_write && (amp_select || zone_select || halo_select) && !stopped;

  assign register_write = cmd_valid && cmd_write;
  assign amp_write      = register_write && amp_select && stopped;
  assign zone_write     = register_write && zone_select && stopped;
  assign halo_access    = cmd_valid && halo_select && !refuse;
  assign halo_read      = halo_access && !cmd_write;

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  assign cfg_width_window = 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_run              <= 1'b0;
      cfg_sat_threshold    <= 7'd8;
      cfg_remove_threshold <= 13'd64;
    end else if (register_write) begin
      case (cmd_addr)
        ADDR_CONTROL:          cfg_run              <= cmd_wdata[0];
        ADDR_SAT_THRESHOLD:    cfg_sat_threshold    <= cmd_wdata[6:0];
        ADDR_REMOVE_THRESHOLD: cfg_remove_threshold <= cmd_wdata[12:0];
        default:               ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  assign remove_sum = {1'b0, remove_count} + {23'd0, returns_removed};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_count     <= 24'd0;
      drop_count     <= 24'd0;
      remove_count   <= 24'd0;
      framing_errors <= 24'd0;
    end else begin
      if (tile_drained) begin
        tile_count <= tile_count + 24'd1;
      end
      if (candidate_dropped && drop_count != 24'hFFFFFF) begin
        drop_count <= drop_count + 24'd1;
      end
      remove_count <= remove_sum[24] ? 24'hFFFFFF : remove_sum[23:0];
      if (framing_error && framing_errors != 24'hFFFFFF) begin
        framing_errors <= framing_errors + 24'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------------------

  // Gates open for a write and through the core reset
  bsu_clock_gate u_amp_gate (
    .clk         (clk),
    .enable      (amp_write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (amp_clk)
  );

  bsu_clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (zone_write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  // The reset value shares the write data path, so each entry needs only
  // its own enable.
  assign amp_entry  = core_reset ? 13'd0 : cmd_wdata[12:0];
  assign zone_entry = core_reset ? 3'd0 : cmd_wdata[2:0];

  always_ff @(posedge amp_clk) begin
    for (int i = 0; i < AMP_ENTRIES; i++) begin
      if (core_reset || (amp_write && cmd_addr[4:0] == 5'(i))) begin
        amp_table[i] <= amp_entry;
      end
    end
  end

  always_ff @(posedge zone_clk) begin
    for (int i = 0; i < ZONE_ENTRIES; i++) begin
      if (core_reset || (zone_write && cmd_addr[5:0] == 6'(i))) begin
        zone_map[i] <= zone_entry;
      end
    end
  end

  // Lookups
  assign amp_value0 = amp_table[amp_index0];
  assign amp_value1 = amp_table[amp_index1];
  assign zone       = (zone_index < 6'(ZONE_ENTRIES)) ? zone_map[zone_index] : 3'd0;

  // ------------------------------------------------------------------------
  // Halo model port 0
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hm_csb0 <= 1'b1;
      hm_web0 <= 1'b1;
    end else begin
      hm_csb0 <= !halo_access;
      hm_web0 <= !(halo_access && cmd_write);
    end
  end

  always_ff @(posedge clk) begin
    if (halo_access) begin
      hm_addr0 <= cmd_addr[8:0];
      hm_din0  <= {8'd0, cmd_wdata};
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  // A halo model read answers in the cycle its captured word is valid,
  // three cycles after the command. Every other command answers in one.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      halo_stage  <= 3'd0;
      rsp_valid   <= 1'b0;
      rsp_refused <= 1'b0;
    end else begin
      halo_stage  <= {halo_stage[1:0], halo_read};
      rsp_valid   <= (cmd_valid && !halo_read) || halo_stage[1];
      rsp_refused <= cmd_valid && refuse;
    end
  end

  always_comb begin
    read_value = 24'd0;
    if (amp_select) begin
      read_value = {11'd0, amp_table[cmd_addr[4:0]]};
    end else if (zone_select) begin
      read_value = {21'd0, zone_map[cmd_addr[5:0]]};
    end else begin
      case (cmd_addr)
        ADDR_CONTROL:          read_value = {23'd0, cfg_run};
        ADDR_SAT_THRESHOLD:    read_value = {17'd0, cfg_sat_threshold};
        ADDR_REMOVE_THRESHOLD: read_value = {11'd0, cfg_remove_threshold};
        ADDR_STATUS:           read_value = {12'd0, ingest_out_of_frame, engine_busy, stopped, buffer_state};
        ADDR_TILE_COUNT:       read_value = tile_count;
        ADDR_DROP_COUNT:       read_value = drop_count;
        ADDR_REMOVE_COUNT:     read_value = remove_count;
        ADDR_FRAMING_ERRORS:   read_value = framing_errors;
        default:               ;
      endcase
    end
  end

  // The command fields hold until the next command, so the read mux stays
  // valid through the response cycle.
  assign rsp_rdata = halo_stage[2] ? hm_dout0_q[23:0] : read_value;

endmodule
