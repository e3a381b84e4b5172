// =============================================================================
// trace_tb.sv    Port trace of the sustained workload
// =============================================================================

`timescale 1ns / 1fs

module trace_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          MAX_WRITES    = 4096;
  localparam int          MAX_RECORDS   = 1 << 17;
  localparam int          TILE_PIXELS   = 484;
  localparam int          POLL_LIMIT    = 200;
  localparam int          MARGIN_CYCLES = 2000;

  // Every clk edge falls on a multiple of 500 fs and every ring_clk edge 457 fs
  // past one, so no edge of one clock ever shares a time step with an edge of
  // the other. The order of two coincident edges would otherwise be up to the
  // simulator's scheduling, which restructured RTL may change.
  localparam realtime     CLK_HALF      = 6.6665ns;
  localparam realtime     RING_HALF     = 25ns;
  localparam realtime     RING_PHASE    = 7.123457ns;

  localparam logic [7:0]  NODE_ADDRESS  = 8'hB5;
  localparam logic [1:0]  OP_WRITE      = 2'd1;
  localparam logic [1:0]  OP_POLL       = 2'd3;
  localparam int          ST_DONE       = 0;
  localparam int          ST_REFUSED    = 2;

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
  logic        pc_ready       = 1'b0;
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
  // Case data
  // ===========================================================================

  logic [31:0] meta         [0:5];
  logic [35:0] config_writes[0:MAX_WRITES-1];
  logic [71:0] stim         [0:MAX_RECORDS-1];
  logic [75:0] expect_words [0:MAX_RECORDS-1];

  string folder       = "tests/cases/workload";
  int    write_count  = 0;
  int    record_count = 0;
  int    word_count   = 0;

  task automatic load_case();
    void'($value$plusargs("case=%s", folder));

    for (int i = 0; i < 6; i++)
      meta[i] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[2] == '1)
      $fatal(1, "trace: %s/meta.hex is missing or short", folder);
    write_count  = int'(meta[0]);
    record_count = int'(meta[1]);
    word_count   = int'(meta[2]);
    if (write_count < 1 || write_count >= MAX_WRITES ||
        record_count < 1 || record_count >= MAX_RECORDS ||
        word_count < TILE_PIXELS || word_count >= MAX_RECORDS)
      $fatal(1, "trace: %s/meta.hex counts out of range (%0d writes, %0d records, %0d words)",
             folder, write_count, record_count, word_count);

    // Markers on both sides of each table's end catch a file whose length
    // disagrees with its count.
    config_writes[write_count - 1] = '1;
    config_writes[write_count]     = '1;
    stim[record_count - 1]         = '1;
    stim[record_count]             = '1;
    expect_words[word_count - 1]   = '1;
    expect_words[word_count]       = '1;
    $readmemh({folder, "/config.hex"}, config_writes);
    $readmemh({folder, "/stim.hex"},   stim);
    $readmemh({folder, "/expect.hex"}, expect_words);
    if (config_writes[write_count - 1] == '1 || config_writes[write_count] != '1)
      $fatal(1, "trace: %s/config.hex does not hold %0d writes", folder, write_count);
    if (stim[record_count - 1] == '1 || stim[record_count] != '1)
      $fatal(1, "trace: %s/stim.hex does not hold %0d records", folder, record_count);
    if (expect_words[word_count - 1] == '1 || expect_words[word_count] != '1)
      $fatal(1, "trace: %s/expect.hex does not hold %0d words", folder, word_count);
  endtask

  // ===========================================================================
  // Pseudo-random patterns
  // ===========================================================================

  logic [31:0] gap_state   = 32'h6A09E667;
  logic [31:0] ready_state = 32'hBB67AE85;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // ===========================================================================
  // Trace
  // ===========================================================================

  int     trace_file   = 0;
  longint clk_cycle    = 0;
  longint ring_cycle   = 0;
  int     pk_index     = 0;
  int     words_out    = 0;
  int     words_differ = 0;

  function automatic void trace_line(input string edge_name, input longint cycle);
    $fdisplay(trace_file, "%s %0d %b %b %b %h %b %b %h %b %b %b %h %b %h %b %b %b %h %h",
              edge_name, cycle, clk, rst_n, pk_valid, pk_data, pk_ready, pc_valid, pc_data,
              pc_ready, ring_clk, ring_rst_n, ring_in_data, ring_in_valid, ring_out_data,
              ring_out_valid, test_mode, scan_en, scan_in, scan_out);
  endfunction

  // Transfers of the coming clk edge, taken from the same settled values
  function automatic void count_transfers();
    if (pk_valid && pk_ready)
      pk_index = pk_index + 1;
    if (pc_valid && pc_ready) begin
      if (words_out < word_count && pc_data !== expect_words[words_out])
        words_differ = words_differ + 1;
      words_out = words_out + 1;
    end
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Ports are written just before each rising edge, so a line holds the
  // values that the edge captures.
  task automatic run_clk();
    forever begin
      #(CLK_HALF);
      trace_line("clk", clk_cycle);
      count_transfers();
      clk_cycle = clk_cycle + 1;
      clk       = 1'b1;
      #(CLK_HALF);
      clk       = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    #(RING_PHASE);
    forever begin
      trace_line("ring_clk", ring_cycle);
      ring_cycle = ring_cycle + 1;
      ring_clk   = 1'b1;
      #(RING_HALF);
      ring_clk   = 1'b0;
      #(RING_HALF);
    end
  endtask

  // ===========================================================================
  // Peak records and point-cloud ready
  // ===========================================================================

  logic streaming = 1'b0;
  int   gap_left  = 0;
  int   ready_run = 0;

  // Both patterns step once every clk cycle from time 0, whatever the block
  // does, so they line up cycle for cycle in every build.
  always @(negedge clk) begin
    logic [15:0] draw;

    gap_state = xorshift(gap_state);
    draw      = gap_state[15:0];
    if (gap_left > 0)
      gap_left = gap_left - 1;
    else if (draw[6:0] == 7'd0)
      gap_left = 16 + int'(draw[13:8]);
    else if (draw[2:0] == 3'd0)
      gap_left = 1 + int'(draw[9:8]);
    pk_valid = streaming && gap_left == 0 && pk_index < record_count;
    pk_data  = pk_valid ? stim[pk_index] : '0;

    ready_state = xorshift(ready_state);
    draw        = ready_state[15:0];
    if (ready_run == 0) begin
      if (draw[7:0] == 8'd0) begin
        pc_ready  = 1'b0;
        ready_run = 64 + int'(draw[15:8]);
      end else begin
        pc_ready  = draw[10:9] != 2'b00;
        ready_run = 1 + int'(draw[14:11]);
      end
    end
    ready_run = ready_run - 1;
  end

  // ===========================================================================
  // Ring driver
  // ===========================================================================

  logic [8:0]  ring_queue [$];
  int          ring_position  = 0;
  logic        ring_is_poll   = 1'b0;
  logic        status_pending = 1'b0;
  logic [7:0]  poll_status    = '0;
  int          polls_answered = 0;

  // The node sends the reply to the byte driven at one falling edge by the
  // next one, so the status byte is read back before the next byte goes out.
  always @(negedge ring_clk) begin
    logic [8:0] entry;

    if (status_pending) begin
      if (!ring_out_valid)
        $fatal(1, "trace: no poll reply on ring_out at ring_clk cycle %0d", ring_cycle);
      poll_status    = ring_out_data;
      polls_answered = polls_answered + 1;
    end

    entry = 9'h000;
    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    ring_in_valid = entry[8];
    ring_in_data  = entry[7:0];

    status_pending = entry[8] && ring_is_poll && ring_position == 2;
    if (!entry[8]) begin
      ring_position = 0;
    end else begin
      if (ring_position == 1)
        ring_is_poll = entry[7:6] == OP_POLL;
      ring_position = (ring_position == 5) ? 0 : ring_position + 1;
    end
  end

  // Packets are queued at rising edges and leave from falling edges.
  task automatic ring_packet(input logic [1:0] operation, input logic [9:0] address,
                             input logic [23:0] data);
    @(posedge ring_clk);
    ring_queue.push_back({1'b1, NODE_ADDRESS});
    ring_queue.push_back({1'b1, operation, 4'b0000, address[9:8]});
    ring_queue.push_back({1'b1, address[7:0]});
    ring_queue.push_back({1'b1, data[23:16]});
    ring_queue.push_back({1'b1, data[15:8]});
    ring_queue.push_back({1'b1, data[7:0]});
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [23:0] data,
                            output logic refused);
    int answered;
    ring_packet(OP_WRITE, address, data);
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      answered = polls_answered;
      ring_packet(OP_POLL, 10'h000, 24'h000000);
      while (polls_answered == answered)
        @(posedge ring_clk);
      if (poll_status[ST_DONE]) begin
        refused = poll_status[ST_REFUSED];
        return;
      end
    end
    $fatal(1, "trace: write of %06h to %03h not done after %0d polls", data, address, POLL_LIMIT);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string  trace_path;
    int     refusals;
    int     tiles;
    longint cycle_limit;
    logic   refused;

    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "trace: no +trace=FILE given");
    load_case();
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "trace: cannot write %s", trace_path);
    $fdisplay(trace_file, "# edge cycle clk rst_n pk_valid pk_data pk_ready pc_valid pc_data pc_ready %s",
              "ring_clk ring_rst_n ring_in_data ring_in_valid ring_out_data ring_out_valid test_mode scan_en scan_in scan_out");
    tiles       = word_count / TILE_PIXELS;
    cycle_limit = 2 * (20000 + 400 * longint'(write_count) + 4 * longint'(record_count) +
                       16000 * longint'(tiles));

    fork
      run_clk();
      run_ring_clk();
      begin
        @(posedge clk);
        while (clk_cycle < cycle_limit)
          @(posedge clk);
        $fatal(1, "trace: watchdog after %0d clk cycles, %0d of %0d records in, %0d of %0d words out",
               clk_cycle, pk_index, record_count, words_out, word_count);
      end
    join_none

    // Resets
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // Configuration
    refusals = 0;
    for (int i = 0; i < write_count; i++) begin
      ring_write(config_writes[i][33:24], config_writes[i][23:0], refused);
      refusals = refusals + int'(refused);
    end

    // Stimulus
    @(posedge ring_clk);
    streaming = 1'b1;
    wait (words_out >= word_count);
    repeat (MARGIN_CYCLES) @(posedge clk);

    $fdisplay(trace_file, "# end clk %0d ring_clk %0d words %0d", clk_cycle, ring_cycle, words_out);
    $fclose(trace_file);
    $display("trace: %0d writes (%0d refused), %0d of %0d records in, %0d words out, %0d differ from expect.hex",
             write_count, refusals, pk_index, record_count, words_out, words_differ);
    $display("trace: %0d clk cycles, %0d ring_clk cycles", clk_cycle, ring_cycle);
    $finish;
  end

endmodule
