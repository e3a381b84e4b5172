// ============================================================================
// bsu.sv
// Spoonsel-BSU blooming suppressor, top level
// ============================================================================

module bsu #(
  parameter int LIST_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // Peak-record link
  input  logic        pk_valid,
  input  logic [71:0] pk_data,
  output logic        pk_ready,

  // Point-cloud link
  output logic        pc_valid,
  output logic [75:0] pc_data,
  input  logic        pc_ready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Resets
  logic             core_port_reset;
  logic             core_reset;
  logic             ring_port_reset;
  logic             ring_reset;

  // Ring commands
  logic             ring_cmd_start;
  logic             ring_cmd_write;
  logic [9:0]       ring_cmd_addr;
  logic [23:0]      ring_cmd_wdata;
  logic             ring_idle;
  logic             ring_rsp_valid;
  logic             ring_rsp_refused;
  logic [23:0]      ring_rsp_rdata;
  logic             core_in_reset_ring;
  logic             core_cmd_valid;
  logic             core_cmd_write;
  logic [9:0]       core_cmd_addr;
  logic [23:0]      core_cmd_wdata;
  logic             core_rsp_valid;
  logic             core_rsp_refused;
  logic [23:0]      core_rsp_rdata;

  // Configuration and lookups
  logic             cfg_run;
  logic [6:0]       cfg_sat_threshold;
  logic [12:0]      cfg_remove_threshold;
  logic [3:0]       cfg_width_window;
  logic [4:0]       amp_index0;
  logic [4:0]       amp_index1;
  logic [12:0]      amp_value0;
  logic [12:0]      amp_value1;
  logic [5:0]       zone_index;
  logic [2:0]       zone;

  // Halo model
  logic             hm_csb0;
  logic             hm_web0;
  logic [8:0]       hm_addr0;
  logic [31:0]      hm_din0;
  logic [31:0]      hm_dout0_q;
  logic             hm_csb1;
  logic [8:0]       hm_addr1;
  logic [31:0]      hm_dout1_q;

  // Ingest
  logic             start_ready;
  logic             tile_start;
  logic [7:0]       start_origin_x;
  logic [7:0]       start_origin_y;
  logic             start_frame;
  logic             tile_done;
  logic             tile_abandon;
  logic [6:0]       fill_sat_threshold;
  logic             fill_bank;
  logic             ingest_csb;
  logic [8:0]       ingest_addr;
  logic [31:0]      ingest_data0;
  logic [31:0]      ingest_data1;
  logic             insert_valid;
  logic [12:0]      insert_amplitude;
  logic [8:0]       insert_pixel;
  logic             insert_slot;
  logic             out_of_frame;
  logic             framing_error;

  // Halo engine
  logic             halo_active;
  logic [1:0]       halo_buffer;
  logic             halo_bank;
  logic             tile_release;
  logic [12:0]      halo_remove_threshold;
  logic [3:0]       halo_width_window;
  logic [7:0]       halo_origin_x;
  logic [7:0]       halo_origin_y;
  logic             engine_busy;
  logic             engine_select;
  logic [8:0]       kill_pixel;
  logic [1:0]       kill_valid;
  logic [1:0]       kill_count;
  logic [2:0]       tile_csb1;
  logic [8:0]       tile_addr1;
  logic [5:0][31:0] tile_dout1_q;
  logic [1:0]       engine_csb;
  logic [8:0]       engine_addr;
  logic [31:0]      engine_data0;
  logic [31:0]      engine_data1;

  // List banks
  logic [1:0]       bank_clear;
  logic [1:0]       bank_dropped;
  logic [1:0]       bank_select_valid;
  logic [12:0]      bank_select_amplitude [2];
  logic [8:0]       bank_select_pixel     [2];
  logic [1:0]       bank_select_slot;

  // Drain
  logic             drain_ready;
  logic [1:0]       drain_buffer;
  logic             drain_frame;
  logic             drain_last_issue;
  logic             drain_free;
  logic [1:0]       drain_free_buffer;
  logic [2:0]       drain_csb;
  logic [8:0]       drain_addr;
  logic [5:0][31:0] tile_dout0_q;

  // Tile macro port 0
  logic [5:0]       tile_csb0;
  logic [5:0]       tile_web0;
  logic [5:0][8:0]  tile_addr0;
  logic [5:0][31:0] tile_din0;

  // Status
  logic [8:0]       buffer_state;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  bsu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  bsu_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  // --------------------------------------------------------------------------
  // Register ring and core registers
  // --------------------------------------------------------------------------

  bsu_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_port_reset (ring_port_reset),
    .ring_reset      (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .cmd_start       (ring_cmd_start),
    .cmd_write       (ring_cmd_write),
    .cmd_addr        (ring_cmd_addr),
    .cmd_wdata       (ring_cmd_wdata),
    .idle            (ring_idle),
    .rsp_valid       (ring_rsp_valid),
    .rsp_refused     (ring_rsp_refused),
    .rsp_rdata       (ring_rsp_rdata),
    .core_in_reset   (core_in_reset_ring)
  );

  bsu_cdc_handshake u_cdc (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_cmd_start     (ring_cmd_start),
    .ring_cmd_write     (ring_cmd_write),
    .ring_cmd_addr      (ring_cmd_addr),
    .ring_cmd_wdata     (ring_cmd_wdata),
    .ring_idle          (ring_idle),
    .ring_rsp_valid     (ring_rsp_valid),
    .ring_rsp_refused   (ring_rsp_refused),
    .ring_rsp_rdata     (ring_rsp_rdata),
    .core_in_reset_ring (core_in_reset_ring),
    .clk                (clk),
    .core_reset         (core_reset),
    .core_cmd_valid     (core_cmd_valid),
    .core_cmd_write     (core_cmd_write),
    .core_cmd_addr      (core_cmd_addr),
    .core_cmd_wdata     (core_cmd_wdata),
    .core_rsp_valid     (core_rsp_valid),
    .core_rsp_refused   (core_rsp_refused),
    .core_rsp_rdata     (core_rsp_rdata)
  );

  // Kills are a slot mask, the counter takes a number
  assign kill_count = {kill_valid[1] & kill_valid[0], kill_valid[1] ^ kill_valid[0]};

  bsu_regs u_regs (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .cmd_valid            (core_cmd_valid),
    .cmd_write            (core_cmd_write),
    .cmd_addr             (core_cmd_addr),
    .cmd_wdata            (core_cmd_wdata),
    .rsp_valid            (core_rsp_valid),
    .rsp_refused          (core_rsp_refused),
    .rsp_rdata            (core_rsp_rdata),
    .cfg_run              (cfg_run),
    .cfg_sat_threshold    (cfg_sat_threshold),
    .cfg_remove_threshold (cfg_remove_threshold),
    .cfg_width_window     (cfg_width_window),
    .amp_index0           (amp_index0),
    .amp_index1           (amp_index1),
    .amp_value0           (amp_value0),
    .amp_value1           (amp_value1),
    .zone_index           (zone_index),
    .zone                 (zone),
    .hm_csb0              (hm_csb0),
    .hm_web0              (hm_web0),
    .hm_addr0             (hm_addr0),
    .hm_din0              (hm_din0),
    .hm_dout0_q           (hm_dout0_q),
    .buffer_state         (buffer_state),
    .engine_busy          (engine_busy),
    .ingest_out_of_frame  (out_of_frame),
    .tile_drained         (drain_free),
    .candidate_dropped    (|bank_dropped),
    .returns_removed      (kill_count),
    .framing_error        (framing_error)
  );

  // --------------------------------------------------------------------------
  // Ingest and buffer control
  // --------------------------------------------------------------------------

  bsu_ingest u_ingest (
    .clk              (clk),
    .port_reset       (core_port_reset),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .pk_valid         (pk_valid),
    .pk_data          (pk_data),
    .pk_ready         (pk_ready),
    .run              (cfg_run),
    .sat_threshold    (fill_sat_threshold),
    .start_ready      (start_ready),
    .tile_start       (tile_start),
    .start_origin_x   (start_origin_x),
    .start_origin_y   (start_origin_y),
    .start_frame      (start_frame),
    .tile_done        (tile_done),
    .tile_abandon     (tile_abandon),
    .amp_index0       (amp_index0),
    .amp_index1       (amp_index1),
    .amp_value0       (amp_value0),
    .amp_value1       (amp_value1),
    .write_csb        (ingest_csb),
    .write_addr       (ingest_addr),
    .write_data0      (ingest_data0),
    .write_data1      (ingest_data1),
    .insert_valid     (insert_valid),
    .insert_amplitude (insert_amplitude),
    .insert_pixel     (insert_pixel),
    .insert_slot      (insert_slot),
    .out_of_frame     (out_of_frame),
    .framing_error    (framing_error)
  );

  bsu_buffer_ctrl u_buffer_ctrl (
    .clk                   (clk),
    .reset                 (core_reset),
    .cfg_sat_threshold     (cfg_sat_threshold),
    .cfg_remove_threshold  (cfg_remove_threshold),
    .cfg_width_window      (cfg_width_window),
    .start_ready           (start_ready),
    .tile_start            (tile_start),
    .start_origin_x        (start_origin_x),
    .start_origin_y        (start_origin_y),
    .start_frame           (start_frame),
    .tile_done             (tile_done),
    .tile_abandon          (tile_abandon),
    .fill_sat_threshold    (fill_sat_threshold),
    .fill_bank             (fill_bank),
    .halo_active           (halo_active),
    .halo_buffer           (halo_buffer),
    .halo_bank             (halo_bank),
    .tile_release          (tile_release),
    .halo_remove_threshold (halo_remove_threshold),
    .halo_width_window     (halo_width_window),
    .halo_origin_x         (halo_origin_x),
    .halo_origin_y         (halo_origin_y),
    .drain_ready           (drain_ready),
    .drain_buffer          (drain_buffer),
    .drain_frame           (drain_frame),
    .drain_last_issue      (drain_last_issue),
    .drain_free            (drain_free),
    .drain_free_buffer     (drain_free_buffer),
    .bank_clear            (bank_clear),
    .ingest_csb            (ingest_csb),
    .ingest_addr           (ingest_addr),
    .ingest_data0          (ingest_data0),
    .ingest_data1          (ingest_data1),
    .engine_csb            (engine_csb),
    .engine_addr           (engine_addr),
    .engine_data0          (engine_data0),
    .engine_data1          (engine_data1),
    .drain_csb             (drain_csb),
    .drain_addr            (drain_addr),
    .tile_csb0             (tile_csb0),
    .tile_web0             (tile_web0),
    .tile_addr0            (tile_addr0),
    .tile_din0             (tile_din0),
    .buffer_state          (buffer_state)
  );

  // --------------------------------------------------------------------------
  // Candidate list banks
  // --------------------------------------------------------------------------

  // Insertions reach the filling bank, kills and selects the active bank
  for (genvar k = 0; k < 2; k++) begin : g_bank
    bsu_cand_list #(
      .LIST_DEPTH (LIST_DEPTH)
    ) u_cand_list (
      .clk              (clk),
      .scan_en          (scan_en),
      .clear            (bank_clear[k]),
      .insert_valid     (insert_valid && (fill_bank == 1'(k))),
      .insert_amplitude (insert_amplitude),
      .insert_pixel     (insert_pixel),
      .insert_slot      (insert_slot),
      .dropped          (bank_dropped[k]),
      .kill_pixel       (kill_pixel),
      .kill_valid       (kill_valid & {2{halo_bank == 1'(k)}}),
      .select           (engine_select && (halo_bank == 1'(k))),
      .select_valid     (bank_select_valid[k]),
      .select_amplitude (bank_select_amplitude[k]),
      .select_pixel     (bank_select_pixel[k]),
      .select_slot      (bank_select_slot[k])
    );
  end

  // --------------------------------------------------------------------------
  // Halo engine
  // --------------------------------------------------------------------------

  bsu_halo_engine u_halo_engine (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .halo_active      (halo_active),
    .halo_buffer      (halo_buffer),
    .remove_threshold (halo_remove_threshold),
    .width_window     (halo_width_window),
    .origin_x         (halo_origin_x),
    .origin_y         (halo_origin_y),
    .tile_release     (tile_release),
    .busy             (engine_busy),
    .zone_index       (zone_index),
    .zone             (zone),
    .select           (engine_select),
    .select_valid     (bank_select_valid[halo_bank]),
    .select_amplitude (bank_select_amplitude[halo_bank]),
    .select_pixel     (bank_select_pixel[halo_bank]),
    .select_slot      (bank_select_slot[halo_bank]),
    .kill_pixel       (kill_pixel),
    .kill_valid       (kill_valid),
    .tile_csb1        (tile_csb1),
    .tile_addr1       (tile_addr1),
    .tile_dout1_q     (tile_dout1_q),
    .halo_csb1        (hm_csb1),
    .halo_addr1       (hm_addr1),
    .halo_dout1_q     (hm_dout1_q),
    .write_csb        (engine_csb),
    .write_addr       (engine_addr),
    .write_data0      (engine_data0),
    .write_data1      (engine_data1)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  bsu_drain u_drain (
    .clk               (clk),
    .port_reset        (core_port_reset),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .drain_ready       (drain_ready),
    .drain_buffer      (drain_buffer),
    .drain_frame       (drain_frame),
    .drain_last_issue  (drain_last_issue),
    .drain_free        (drain_free),
    .drain_free_buffer (drain_free_buffer),
    .read_csb          (drain_csb),
    .read_addr         (drain_addr),
    .tile_dout0_q      (tile_dout0_q),
    .pc_valid          (pc_valid),
    .pc_data           (pc_data),
    .pc_ready          (pc_ready)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  bsu_sram u_tile0_slot0 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (tile_csb0[0]),
    .web0      (tile_web0[0]),
    .addr0     (tile_addr0[0]),
    .din0      (tile_din0[0]),
    .dout0_q   (tile_dout0_q[0]),
    .csb1      (tile_csb1[0]),
    .addr1     (tile_addr1),
    .dout1_q   (tile_dout1_q[0])
  );

  bsu_sram u_tile0_slot1 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (tile_csb0[1]),
    .web0      (tile_web0[1]),
    .addr0     (tile_addr0[1]),
    .din0      (tile_din0[1]),
    .dout0_q   (tile_dout0_q[1]),
    .csb1      (tile_csb1[0]),
    .addr1     (tile_addr1),
    .dout1_q   (tile_dout1_q[1])
  );

  bsu_sram u_tile1_slot0 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (tile_csb0[2]),
    .web0      (tile_web0[2]),
    .addr0     (tile_addr0[2]),
    .din0      (tile_din0[2]),
    .dout0_q   (tile_dout0_q[2]),
    .csb1      (tile_csb1[1]),
    .addr1     (tile_addr1),
    .dout1_q   (tile_dout1_q[2])
  );

  bsu_sram u_tile1_slot1 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (tile_csb0[3]),
    .web0      (tile_web0[3]),
    .addr0     (tile_addr0[3]),
    .din0      (tile_din0[3]),
    .dout0_q   (tile_dout0_q[3]),
    .csb1      (tile_csb1[1]),
    .addr1     (tile_addr1),
    .dout1_q   (tile_dout1_q[3])
  );

  bsu_sram u_tile2_slot0 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (tile_csb0[4]),
    .web0      (tile_web0[4]),
    .addr0     (tile_addr0[4]),
    .din0      (tile_din0[4]),
    .dout0_q   (tile_dout0_q[4]),
    .csb1      (tile_csb1[2]),
    .addr1     (tile_addr1),
    .dout1_q   (tile_dout1_q[4])
  );

  bsu_sram u_tile2_slot1 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (tile_csb0[5]),
    .web0      (tile_web0[5]),
    .addr0     (tile_addr0[5]),
    .din0      (tile_din0[5]),
    .dout0_q   (tile_dout0_q[5]),
    .csb1      (tile_csb1[2]),
    .addr1     (tile_addr1),
    .dout1_q   (tile_dout1_q[5])
  );

  bsu_sram u_halo_model (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (hm_csb0),
    .web0      (hm_web0),
    .addr0     (hm_addr0),
    .din0      (hm_din0),
    .dout0_q   (hm_dout0_q),
    .csb1      (hm_csb1),
    .addr1     (hm_addr1),
    .dout1_q   (hm_dout1_q)
  );

endmodule
