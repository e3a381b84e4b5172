// =============================================================================
// reset_ports_tb.sv    Port registers at the edges at which each reset acts
// =============================================================================
// Resets of minimum length at random phases of a running record, word and
// ring-byte stream. In the cycle before every clk edge at which the ingest
// unit's registers take the core reset, pk_ready must be low, so that no
// record is transferred into logic that is being reset; in the cycle before
// every edge at which the drain unit's registers take it, pc_valid must be
// low; and in the cycle before every ring_clk edge at which the ring node's
// registers take the ring reset, ring_out_valid must be low.
//
// The edges at which the units take a reset are read from the reset inputs
// of their instances, so this harness reaches inside the design and runs on
// RTL only. The sign-off bench may not do that.

`timescale 1ns / 1fs

module reset_ports_tb #(
  parameter int LIST_DEPTH = 64
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          MAX_RECORDS   = 1 << 17;
  localparam int          TRIALS        = 60;
  localparam int          POLL_LIMIT    = 200;
  localparam realtime     RESET_MINIMUM = 200ns;

  // No clk edge ever shares a time step with a ring_clk edge
  localparam realtime     CLK_HALF      = 6.6665ns;
  localparam realtime     RING_HALF     = 25ns;
  localparam realtime     RING_PHASE    = 7.123457ns;

  localparam logic [7:0]  NODE_ADDRESS  = 8'hB5;
  localparam logic [7:0]  OTHER_NODE    = 8'h5A;
  localparam logic [1:0]  OP_WRITE      = 2'd1;
  localparam logic [1:0]  OP_POLL       = 2'd3;
  localparam int          ST_DONE       = 0;
  localparam int          ST_REFUSED    = 2;
  localparam logic [9:0]  REG_CONTROL   = 10'h000;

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

  bsu #(
    .LIST_DEPTH (LIST_DEPTH)
  ) dut (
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
  // Records
  // ===========================================================================

  logic [31:0] meta [0:5];
  logic [71:0] stim [0:MAX_RECORDS-1];
  int          record_count = 0;

  task automatic load_records();
    string folder;
    folder = "tests/cases/workload";
    void'($value$plusargs("case=%s", folder));
    for (int i = 0; i < 6; i++)
      meta[i] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    record_count = int'(meta[1]);
    if (meta[1] == '1 || record_count < 484 || record_count >= MAX_RECORDS)
      $fatal(1, "reset_ports: %s/meta.hex is missing or out of range", folder);
    stim[record_count - 1] = '1;
    $readmemh({folder, "/stim.hex"}, stim);
    if (stim[record_count - 1] == '1)
      $fatal(1, "reset_ports: %s/stim.hex does not hold %0d records", folder, record_count);
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h243F6A88;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF);
    end
  end

  // ===========================================================================
  // Record and word streams
  // ===========================================================================

  // Records at full rate from the start of the frame; pc_ready high, or
  // random in a trial that asks for it.
  logic   streaming     = 1'b0;
  logic   ready_random  = 1'b0;
  int     pk_index      = 0;
  longint words_out     = 0;
  longint clk_cycle     = 0;

  // Transfers, from the values that the edge takes
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (pk_valid && pk_ready)
      pk_index = (pk_index + 1 == record_count) ? 0 : pk_index + 1;
    if (pc_valid && pc_ready)
      words_out = words_out + 1;
  end

  always @(negedge clk) begin
    pk_valid = streaming;
    pk_data  = stim[pk_index];
    pc_ready = ready_random ? (random_below(4) != 0) : 1'b1;
  end

  // ===========================================================================
  // Ring: back-to-back packets for another node, so a byte arrives at every
  // ring_clk edge, and a packet for this node when one is queued, after a
  // one-cycle gap that restarts the node's byte count. No byte of a foreign
  // packet is the node address, so a node that leaves reset inside one never
  // takes it as its own.
  // ===========================================================================

  logic [8:0] ring_queue [$];
  int         ring_position  = 0;
  logic       ring_is_poll   = 1'b0;
  logic       status_pending = 1'b0;
  logic [7:0] poll_status    = '0;
  int         polls_answered = 0;
  int         foreign_left   = 0;
  logic       ring_gap       = 1'b0;

  always @(negedge ring_clk) begin
    logic [8:0] entry;

    if (status_pending && ring_out_valid) begin
      poll_status    = ring_out_data;
      polls_answered = polls_answered + 1;
    end

    if (ring_position == 0 && ring_queue.size() == 0 && foreign_left == 0)
      foreign_left = 6;
    if (foreign_left > 0) begin
      entry        = {1'b1, foreign_left == 6 ? OTHER_NODE : 8'(random_below(256))};
      if (entry[7:0] == NODE_ADDRESS)
        entry[0] = ~entry[0];
      foreign_left = foreign_left - 1;
    end else if (ring_position == 0 && !ring_gap) begin
      entry = 9'h000;
    end else begin
      entry = ring_queue.pop_front();
    end
    ring_in_valid = entry[8];
    ring_in_data  = entry[7:0];
    ring_gap      = !entry[8];

    status_pending = ring_is_poll && ring_position == 2 && foreign_left == 0;
    if (ring_position == 1)
      ring_is_poll = foreign_left == 0 && entry[7:6] == OP_POLL;
    if (entry[8])
      ring_position = (ring_position == 5) ? 0 : ring_position + 1;
  end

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

  // A write, polled until done; refused writes are sent again
  task automatic ring_write(input logic [9:0] address, input logic [23:0] data);
    int answered;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_packet(OP_WRITE, address, data);
      for (int polls = 0; polls < POLL_LIMIT; polls++) begin
        answered = polls_answered;
        ring_packet(OP_POLL, 10'h000, 24'h000000);
        while (polls_answered == answered)
          @(posedge ring_clk);
        if (poll_status[ST_DONE])
          break;
      end
      if (!poll_status[ST_DONE])
        $fatal(1, "reset_ports: write of %06h to %03h not done after %0d polls", data, address, POLL_LIMIT);
      if (!poll_status[ST_REFUSED])
        return;
      repeat (20) @(posedge ring_clk);
    end
    $fatal(1, "reset_ports: write of %06h to %03h refused 20 times", data, address);
  endtask

  // ===========================================================================
  // Checks, in the middle of each cycle: the reset inputs seen here are the
  // ones that the coming edge takes, and so are the port registers' values
  // ===========================================================================

  int     misses            = 0;
  int     ingest_edges      = 0;
  int     drain_edges       = 0;
  int     node_edges        = 0;
  logic   ingest_was_reset  = 1'b0;
  logic   drain_was_reset   = 1'b0;
  logic   node_was_reset    = 1'b0;
  int     pk_ready_resets   = 0;
  int     pc_valid_resets   = 0;
  int     ring_out_resets   = 0;
  int     core_resets       = 0;
  int     ring_resets       = 0;
  logic   pk_ready_missed   = 1'b0;
  logic   pc_valid_missed   = 1'b0;
  logic   ring_out_missed   = 1'b0;

  function automatic void miss(input string message);
    misses = misses + 1;
    if (misses <= 10)
      $display("reset_ports: MISS %s (at %0.3f ns)", message, $realtime);
  endfunction

  always @(negedge clk) begin
    if (dut.u_ingest.reset) begin
      ingest_edges = ingest_edges + 1;
      if (pk_ready) begin
        miss($sformatf("pk_ready high in the cycle before a clk edge at which ingest takes the reset%s",
                       ingest_was_reset ? "" : " (its first)"));
        pk_ready_missed = 1'b1;
      end
    end
    if (dut.u_drain.reset) begin
      drain_edges = drain_edges + 1;
      if (pc_valid) begin
        miss($sformatf("pc_valid high in the cycle before a clk edge at which the drain takes the reset%s",
                       drain_was_reset ? "" : " (its first)"));
        pc_valid_missed = 1'b1;
      end
    end
    ingest_was_reset = dut.u_ingest.reset;
    drain_was_reset  = dut.u_drain.reset;
  end

  always @(negedge ring_clk) begin
    if (dut.u_ring_node.ring_reset) begin
      node_edges = node_edges + 1;
      if (ring_out_valid) begin
        miss($sformatf("ring_out_valid high in the cycle before a ring_clk edge at which the node takes the reset%s",
                       node_was_reset ? "" : " (its first)"));
        ring_out_missed = 1'b1;
      end
    end
    node_was_reset = dut.u_ring_node.ring_reset;
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic start_stream();
    // The configuration is back at its defaults, with the run bit clear
    ring_write(REG_CONTROL, 24'h000001);
    @(negedge clk);
    pk_index  = 0;
    streaming = 1'b1;
  endtask

  initial begin
    longint target;
    int     kind;
    logic   core;
    logic   ring;

    load_records();
    $display("reset_ports: LIST_DEPTH %0d, %0d records in the stream, %0d trials", LIST_DEPTH, record_count, TRIALS);

    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (10) @(posedge ring_clk);
    start_stream();

    for (int trial = 0; trial < TRIALS; trial++) begin
      // Kind 0 is a core reset, 1 a ring reset and 2 both
      kind = trial % 3;
      core = (kind != 1);
      ring = (kind != 0);
      ready_random = (trial / 3) % 2 == 1;

      // A running stream: some words out, then a random phase in the cycle
      target = words_out + 1 + longint'(random_below(1500));
      for (int guard = 0; words_out < target; guard++) begin
        if (guard > 200000)
          $fatal(1, "reset_ports: trial %0d: no words out (%0d of %0d)", trial, words_out, target);
        @(negedge clk);
      end
      repeat (random_below(8)) @(posedge clk);
      #(1ps * random_below(13333));

      pk_ready_missed = 1'b0;
      pc_valid_missed = 1'b0;
      ring_out_missed = 1'b0;
      if (core) rst_n      = 1'b0;
      if (ring) ring_rst_n = 1'b0;
      #(RESET_MINIMUM);
      if (core) rst_n      = 1'b1;
      if (ring) ring_rst_n = 1'b1;
      repeat (6) @(posedge ring_clk);
      if (core) begin
        core_resets     = core_resets + 1;
        pk_ready_resets = pk_ready_resets + int'(pk_ready_missed);
        pc_valid_resets = pc_valid_resets + int'(pc_valid_missed);
      end
      if (ring) begin
        ring_resets     = ring_resets + 1;
        ring_out_resets = ring_out_resets + int'(ring_out_missed);
      end

      if (core) begin
        streaming = 1'b0;
        start_stream();
      end
    end

    $display("reset_ports: %0d core resets, %0d ring resets; %0d clk edges with ingest in reset, %0d with the drain, %0d ring_clk edges with the node",
             core_resets, ring_resets, ingest_edges, drain_edges, node_edges);
    $display("reset_ports: resets with a port high before a reset edge: pk_ready %0d of %0d, pc_valid %0d of %0d, ring_out_valid %0d of %0d",
             pk_ready_resets, core_resets, pc_valid_resets, core_resets, ring_out_resets, ring_resets);
    if (ingest_edges == 0 || drain_edges == 0 || node_edges == 0)
      $fatal(1, "reset_ports: a unit never took a reset, so nothing was checked");
    if (misses == 0)
      $display("RESET PORTS PASS");
    else
      $display("RESET PORTS FAIL, %0d misses", misses);
    $finish;
  end

endmodule
