// =============================================================================
// xcheck_tb.sv    Known control outputs from reset on
// =============================================================================

`timescale 1ns / 1fs

module xcheck_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Every clk edge falls on a multiple of 500 fs and every ring_clk edge 457 fs
  // past one, so the two clocks never share a time step.
  localparam realtime    CLK_HALF         = 6.6665ns;
  localparam realtime    RING_HALF        = 25ns;
  localparam realtime    RING_PHASE       = 7.123457ns;
  localparam realtime    RESET_LENGTH     = 200ns;
  localparam realtime    TIME_LIMIT       = 100us;

  localparam int         RESET_RING_EDGES = 4;
  localparam int         TILE_PIXELS      = 484;
  localparam int         RECORD_GAP       = 7;
  localparam int         READY_PERIOD     = 4;
  localparam int         POLL_LIMIT       = 20;
  localparam int         DRAIN_CYCLES     = 4000;
  localparam int         IDLE_CYCLES      = 300;
  localparam int         MIN_RUN_CYCLES   = 300;
  localparam int         SHOWN_ERRORS     = 20;

  localparam logic [7:0] NODE_ADDRESS     = 8'hB5;
  localparam logic [1:0] OP_WRITE         = 2'd1;
  localparam logic [1:0] OP_POLL          = 2'd3;
  localparam logic [9:0] ADDR_CONTROL     = 10'h000;
  localparam int         ST_DONE          = 0;
  localparam int         ST_REFUSED       = 2;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        pk_valid       = 1'b0;
  logic [71:0] pk_data        = '0;
  logic        pk_ready;
  logic        pc_valid;
  logic [75:0] pc_data;
  logic        pc_ready       = 1'b1;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  bsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pk_valid       (pk_valid),
    .pk_data        (pk_data),
    .pk_ready       (pk_ready),
    .pc_valid       (pc_valid),
    .pc_data        (pc_data),
    .pc_ready       (pc_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // ===========================================================================
  // Errors
  // ===========================================================================

  int errors = 0;

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= SHOWN_ERRORS)
      $display("xcheck: error at %t, %s", $realtime, message);
    if (errors == SHOWN_ERRORS)
      $display("xcheck: further errors are counted, not shown");
  endtask

  function automatic logic unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  // Shadows of the two-stage reset synchronizers. A domain's registers take
  // the reset at the edge after its synchronizer output has fallen, and are
  // checked from the edge after that.
  logic [1:0] core_sync        = 2'bxx;
  logic [1:0] ring_sync        = 2'bxx;
  logic       core_held        = 1'b0;
  logic       ring_held        = 1'b0;
  logic       core_armed       = 1'b0;
  logic       ring_armed       = 1'b0;
  logic       core_released    = 1'b0;
  logic       ring_released    = 1'b0;

  longint     clk_cycle        = 0;
  longint     ring_cycle       = 0;
  int         clk_reset_edges  = 0;
  int         ring_reset_edges = 0;
  int         run_cycles       = 0;
  int         edges_checked    = 0;

  // ===========================================================================
  // Output checks
  // ===========================================================================

  task automatic check_outputs(input string edge_name, input longint cycle);
    string place;

    place = $sformatf("%s edge of cycle %0d", edge_name, cycle);

    // Core domain
    if (core_held) begin
      if (pk_ready !== 1'b0)
        report($sformatf("%s: pk_ready is %b in core reset", place, pk_ready));
      if (pc_valid !== 1'b0)
        report($sformatf("%s: pc_valid is %b in core reset", place, pc_valid));
    end else if (core_armed) begin
      if (unknown(pk_ready))
        report($sformatf("%s: pk_ready is %b", place, pk_ready));
      if (unknown(pc_valid))
        report($sformatf("%s: pc_valid is %b", place, pc_valid));
    end
    if (core_armed && unknown(scan_out[6:0]))
      report($sformatf("%s: scan_out[6:0] is %b", place, scan_out[6:0]));

    // Ring domain
    if (ring_held && ring_out_valid !== 1'b0)
      report($sformatf("%s: ring_out_valid is %b in ring reset", place, ring_out_valid));
    else if (ring_armed && unknown(ring_out_valid))
      report($sformatf("%s: ring_out_valid is %b", place, ring_out_valid));
    if (ring_armed && unknown(scan_out[7]))
      report($sformatf("%s: scan_out[7] is %b", place, scan_out[7]));

    if (core_armed || ring_armed)
      edges_checked = edges_checked + 1;
  endtask

  // ===========================================================================
  // Edges
  // ===========================================================================

  int     records_in      = 0;
  int     words_out       = 0;
  longint pc_data_known   = -1;
  longint ring_data_known = -1;

  // Checks at a rising edge see the values that the edge captures, so the
  // reset flags are updated after them.
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    check_outputs("clk rising", clk_cycle);

    if (pk_valid === 1'b1 && pk_ready === 1'b1)
      records_in = records_in + 1;
    if (pc_valid === 1'b1 && pc_ready === 1'b1)
      words_out = words_out + 1;
    if (pc_data_known < 0 && (^pc_data) !== 1'bx)
      pc_data_known = clk_cycle;

    if (rst_n === 1'b0)
      clk_reset_edges = clk_reset_edges + 1;
    if (core_armed && !core_held)
      run_cycles = run_cycles + 1;
    core_held     = (core_sync[1] === 1'b0);
    core_armed    = core_armed || core_held;
    core_released = core_armed && !core_held;
    core_sync     = {core_sync[0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    check_outputs("ring_clk rising", ring_cycle);

    if (ring_data_known < 0 && (^ring_out_data) !== 1'bx)
      ring_data_known = ring_cycle;

    if (ring_rst_n === 1'b0)
      ring_reset_edges = ring_reset_edges + 1;
    ring_held     = (ring_sync[1] === 1'b0);
    ring_armed    = ring_armed || ring_held;
    ring_released = ring_armed && !ring_held;
    ring_sync     = {ring_sync[0], ring_rst_n};
  end

  always @(negedge clk)      check_outputs("clk falling", clk_cycle);
  always @(negedge ring_clk) check_outputs("ring_clk falling", ring_cycle);

  // ===========================================================================
  // Peak records and point-cloud ready
  // ===========================================================================

  logic streaming = 1'b0;

  // Clipped counts stay at zero, so no return is saturated and no candidate
  // reaches the halo engine. The engine would otherwise read the halo model,
  // which has no reset and is not loaded here.
  function automatic logic [71:0] peak_record(input int pixel);
    logic [34:0] return0;
    logic [34:0] return1;

    return0 = {10'(pixel), 12'(200 + pixel), 6'd5, 7'd0};
    return1 = (pixel % 3 == 0) ? {10'(pixel + 40), 12'd90, 6'd3, 7'd0} : 35'd0;
    return {pixel == 0, pixel == 0, return1, return0};
  endfunction

  always @(negedge clk) begin
    pc_ready = (clk_cycle % READY_PERIOD) != READY_PERIOD - 1;
    pk_valid = streaming && records_in < TILE_PIXELS && (clk_cycle % RECORD_GAP) != 0;
    pk_data  = pk_valid ? peak_record(records_in) : '0;
  end

  // ===========================================================================
  // Ring driver
  // ===========================================================================

  int ring_bytes = 0;

  // The node's reply to a byte is on ring_out_data when the next byte is driven.
  task automatic ring_byte(input logic [7:0] value, output logic [7:0] reply);
    @(negedge ring_clk);
    reply         = ring_out_data;
    ring_in_valid = 1'b1;
    ring_in_data  = value;
    ring_bytes    = ring_bytes + 1;
  endtask

  task automatic ring_packet(input logic [1:0] operation, input logic [9:0] address,
                             input logic [23:0] data, output logic [7:0] status);
    logic [7:0] reply;

    ring_byte(NODE_ADDRESS, reply);
    ring_byte({operation, 4'b0000, address[9:8]}, reply);
    ring_byte(address[7:0], reply);
    ring_byte(data[23:16], reply);
    status = reply;
    ring_byte(data[15:8], reply);
    ring_byte(data[7:0], reply);

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [23:0] data);
    logic [7:0] status;
    logic       done;

    ring_packet(OP_WRITE, address, data, status);
    done = 1'b0;
    for (int polls = 0; polls < POLL_LIMIT && !done; polls++) begin
      ring_packet(OP_POLL, 10'h000, 24'h000000, status);
      done = (status[ST_DONE] === 1'b1);
    end

    if (!done)
      report($sformatf("write of %06h to %03h not done after %0d polls", data, address, POLL_LIMIT));
    else if (status[ST_REFUSED] !== 1'b0)
      report($sformatf("write of %06h to %03h refused, status %b", data, address, status));
  endtask

  // ===========================================================================
  // Summary
  // ===========================================================================

  function automatic string first_known(input string clock_name, input longint cycle);
    if (cycle < 0)
      return "no cycle";
    return $sformatf("%s cycle %0d", clock_name, cycle);
  endfunction

  task automatic finish();
    $display("xcheck: resets held %0t, %0d clk and %0d ring_clk rising edges",
             RESET_LENGTH, clk_reset_edges, ring_reset_edges);
    $display("xcheck: %0d clock edges checked, %0d clk cycles after the core reset",
             edges_checked, run_cycles);
    $display("xcheck: %0d ring bytes, %0d of %0d peak records in, %0d of %0d point-cloud words out",
             ring_bytes, records_in, TILE_PIXELS, words_out, TILE_PIXELS);
    $display("xcheck: pc_data and ring_out_data are bundled data without a reset requirement, %s",
             "may be unknown until first loaded and are not checked");
    $display("xcheck: pc_data first fully known at %s, ring_out_data at %s",
             first_known("clk", pc_data_known), first_known("ring_clk", ring_data_known));
    if (errors == 0) begin
      $display("xcheck: pass");
      $finish;
    end
    $display("xcheck: fail, %0d errors", errors);
    $fatal(1, "xcheck: unknown or wrong control outputs");
  endtask

  initial begin
    #(TIME_LIMIT);
    report($sformatf("time limit reached at clk cycle %0d", clk_cycle));
    finish();
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    logic [7:0] status;
    int         wait_cycles;

    $timeformat(-9, 3, " ns", 0);

    // Resets
    #(RESET_LENGTH);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    if (ring_reset_edges != RESET_RING_EDGES)
      report($sformatf("%0d ring_clk edges in reset, %0d expected", ring_reset_edges, RESET_RING_EDGES));
    if (!core_armed || !ring_armed)
      report("reset did not pass the synchronizers");
    wait (core_released && ring_released);
    repeat (4) @(posedge ring_clk);

    // Configuration
    ring_packet(OP_POLL, 10'h000, 24'h000000, status);
    ring_write(ADDR_CONTROL, 24'h000001);

    // One tile through ingest, buffers and drain
    @(negedge clk);
    streaming = 1'b1;
    wait (records_in == TILE_PIXELS);
    ring_packet(OP_POLL, 10'h000, 24'h000000, status);

    wait_cycles = 0;
    while (words_out < TILE_PIXELS && wait_cycles < DRAIN_CYCLES) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (words_out < TILE_PIXELS)
      report($sformatf("%0d of %0d words out after %0d clk cycles", words_out, TILE_PIXELS, wait_cycles));

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    if (run_cycles < MIN_RUN_CYCLES)
      report($sformatf("only %0d clk cycles checked after the core reset", run_cycles));
    finish();
  end

endmodule
