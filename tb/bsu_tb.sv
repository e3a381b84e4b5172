// =============================================================================
// bsu_tb.sv    Self-checking top-level testbench of Spoonsel-BSU
// =============================================================================

module bsu_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          TILE_PIXELS      = 484;
  localparam int          TILE_SIDE        = 22;
  localparam int          TILE_BUDGET      = 13000;
  localparam int          MAX_RECORDS      = 1 << 17;
  localparam int          MAX_TILES        = 512;
  localparam int          MAX_WRITES       = 4096;
  localparam int          MAX_ALT_WRITES   = 64;
  localparam real         RING_PERIOD_NS   = 50.0;
  localparam real         RESET_MINIMUM_NS = 4 * RING_PERIOD_NS;

  localparam logic [7:0]  NODE_ADDRESS     = 8'hB5;
  localparam logic [7:0]  OTHER_NODE       = 8'h5A;

  localparam logic [1:0]  OP_NONE          = 2'd0;
  localparam logic [1:0]  OP_WRITE         = 2'd1;
  localparam logic [1:0]  OP_READ          = 2'd2;
  localparam logic [1:0]  OP_POLL          = 2'd3;

  localparam int          ST_DONE          = 0;
  localparam int          ST_BUSY          = 1;
  localparam int          ST_REFUSED       = 2;
  localparam int          ST_OVERRUN       = 3;
  localparam int          ST_CORE_RESET    = 4;
  localparam int          ST_CORE_IN_RESET = 5;
  localparam logic [7:0]  CLEAR_OVERRUN    = 8'h08;
  localparam logic [7:0]  CLEAR_CORE_RESET = 8'h10;
  localparam logic [7:0]  CLEAR_STICKY     = 8'h18;

  localparam logic [9:0]  REG_CONTROL          = 10'h000;
  localparam logic [9:0]  REG_SAT_THRESHOLD    = 10'h001;
  localparam logic [9:0]  REG_REMOVE_THRESHOLD = 10'h002;
  localparam logic [9:0]  REG_WIDTH_WINDOW     = 10'h003;
  localparam logic [9:0]  REG_STATUS           = 10'h004;
  localparam logic [9:0]  REG_TILE_COUNT       = 10'h005;
  localparam logic [9:0]  REG_DROP_COUNT       = 10'h006;
  localparam logic [9:0]  REG_REMOVE_COUNT     = 10'h007;
  localparam logic [9:0]  REG_FRAMING_ERRORS   = 10'h008;
  localparam logic [9:0]  REG_AMP_TABLE        = 10'h040;
  localparam logic [9:0]  REG_ZONE_MAP         = 10'h080;
  localparam logic [9:0]  REG_HALO_MODEL       = 10'h200;

  localparam logic [23:0] SAT_DEFAULT          = 24'd8;
  localparam logic [23:0] REMOVE_DEFAULT       = 24'd64;
  localparam logic [23:0] STATUS_STOPPED       = 24'h000200;
  localparam logic [23:0] STATUS_OUT_OF_FRAME  = 24'h000800;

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
  // Failure, random numbers, watchdog
  // ===========================================================================

  logic        failed          = 1'b0;
  logic [31:0] random_state    = 32'h2545F491;
  longint      watchdog_cycles = 64'd3000000;
  string       test_name       = "workload";

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  // ===========================================================================
  // Clocks and reset histories
  // ===========================================================================

  real    clk_period_ns = 13.333;
  real    ring_phase_ns = 0.0;
  longint clk_cycle     = 0;

  // Each history holds the reset input as sampled at the latest posedges,
  // bit 0 newest. The port registers updated at posedge j take the reset when
  // the input was low at posedge j-2 (the third edge that sees it low, block
  // specification section 10.1), so after that edge pk_ready, pc_valid and
  // ring_out_valid must be low whenever bit 2 is low. They leave the reset at
  // the third edge that sees the input high, so after it (bit 2 high, bit 3
  // low) pk_ready is high. Bits 2 to 4 all high mean that no reset can act on
  // the outputs. In test mode the synchronizers are bypassed, so bit 0 alone
  // decides.
  logic [7:0] core_reset_history = 8'hFF;
  logic [7:0] ring_reset_history = 8'hFF;

  task automatic start_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    core_reset_history <= {core_reset_history[6:0], rst_n};
    clk_cycle          <= clk_cycle + 1;
    if (clk_cycle > watchdog_cycles)
      fail($sformatf("watchdog expired after %0d clk cycles", clk_cycle));
  end

  always @(posedge ring_clk) begin
    ring_reset_history <= {ring_reset_history[6:0], ring_rst_n};
  end

  function automatic logic core_held();
    if (test_mode)
      return !core_reset_history[0];
    return !core_reset_history[2];
  endfunction

  function automatic logic core_released();
    return !test_mode && core_reset_history[2] && !core_reset_history[3];
  endfunction

  function automatic logic core_settled();
    if (test_mode)
      return core_reset_history[0];
    return &core_reset_history[4:2];
  endfunction

  function automatic logic ring_held();
    if (test_mode)
      return !ring_reset_history[0];
    return !ring_reset_history[2];
  endfunction

  function automatic logic ring_settled();
    if (test_mode)
      return ring_reset_history[0];
    return &ring_reset_history[4:2];
  endfunction

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0] meta           [0:5];
  logic [35:0] config_writes  [0:MAX_WRITES-1];
  logic [35:0] alt_writes     [0:MAX_ALT_WRITES-1];
  logic [71:0] stim           [0:MAX_RECORDS-1];
  logic [75:0] expect_words   [0:MAX_RECORDS-1];
  logic [75:0] expect_alt     [0:MAX_RECORDS-1];

  string case_name        = "";
  int    write_count      = 0;
  int    record_count     = 0;
  int    word_count       = 0;
  int    alt_write_count  = 0;
  int    alt_word_count   = 0;
  int    case_depth       = 0;
  int    case_tiles       = 0;

  // Per tile, index 0 for the loaded setting and 1 for the alternative
  int    tile_removed   [0:MAX_TILES-1][0:1];
  int    tile_saturated [0:MAX_TILES-1][0:1];
  logic  tile_differs   [0:MAX_TILES-1];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(handle);
  endtask

  function automatic int popcount_flag(input logic [75:0] word, input int bit_index);
    return int'(word[bit_index]) + int'(word[32 + bit_index]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder    = {"tests/cases/", name};
    case_name = name;

    require_file({folder, "/meta.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/stim.hex"});
    require_file({folder, "/expect.hex"});

    for (int i = 0; i < 6; i++)
      meta[i] = 32'hFFFFFFFF;
    $readmemh({folder, "/meta.hex"}, meta);
    write_count     = int'(meta[0]);
    record_count    = int'(meta[1]);
    word_count      = int'(meta[2]);
    alt_write_count = int'(meta[3]);
    alt_word_count  = int'(meta[4]);
    case_depth      = int'(meta[5]);

    if (meta[5] == 32'hFFFFFFFF)
      fail($sformatf("%s/meta.hex holds fewer than six values", folder));
    if (write_count < 1 || write_count > MAX_WRITES - 1)
      fail($sformatf("%s: %0d configuration writes", name, write_count));
    if (record_count < 1 || record_count > MAX_RECORDS - 1 || word_count > MAX_RECORDS - 1)
      fail($sformatf("%s: %0d records and %0d words", name, record_count, word_count));
    if (word_count % TILE_PIXELS != 0 || word_count == 0)
      fail($sformatf("%s: %0d expected words is not a whole number of tiles", name, word_count));
    if (alt_write_count > MAX_ALT_WRITES - 1)
      fail($sformatf("%s: %0d alternative writes", name, alt_write_count));
    if (alt_write_count > 0 && alt_word_count != word_count)
      fail($sformatf("%s: %0d alternative words against %0d words", name, alt_word_count, word_count));

    // Markers just past each table catch a file that is longer or shorter
    // than its count in meta.hex.
    config_writes[write_count - 1] = '1;
    config_writes[write_count]     = '1;
    stim[record_count - 1]         = '1;
    stim[record_count]             = '1;
    expect_words[word_count - 1]   = '1;
    expect_words[word_count]       = '1;
    $readmemh({folder, "/config.hex"}, config_writes);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_words);
    if (config_writes[write_count - 1] == '1 || config_writes[write_count] != '1)
      fail($sformatf("%s/config.hex does not hold %0d writes", folder, write_count));
    if (stim[record_count - 1] == '1 || stim[record_count] != '1)
      fail($sformatf("%s/stim.hex does not hold %0d records", folder, record_count));
    if (expect_words[word_count - 1] == '1 || expect_words[word_count] != '1)
      fail($sformatf("%s/expect.hex does not hold %0d words", folder, word_count));

    if (alt_write_count > 0) begin
      require_file({folder, "/config_alt.hex"});
      require_file({folder, "/expect_alt.hex"});
      alt_writes[alt_write_count - 1] = '1;
      alt_writes[alt_write_count]     = '1;
      expect_alt[word_count - 1]      = '1;
      expect_alt[word_count]          = '1;
      $readmemh({folder, "/config_alt.hex"}, alt_writes);
      $readmemh({folder, "/expect_alt.hex"}, expect_alt);
      if (alt_writes[alt_write_count - 1] == '1 || alt_writes[alt_write_count] != '1)
        fail($sformatf("%s/config_alt.hex does not hold %0d writes", folder, alt_write_count));
      if (expect_alt[word_count - 1] == '1 || expect_alt[word_count] != '1)
        fail($sformatf("%s/expect_alt.hex does not hold %0d words", folder, word_count));
    end

    case_tiles = word_count / TILE_PIXELS;
    if (case_tiles > MAX_TILES)
      fail($sformatf("%s: %0d tiles", name, case_tiles));
    for (int tile = 0; tile < case_tiles; tile++) begin
      for (int setting = 0; setting < 2; setting++) begin
        tile_removed[tile][setting]   = 0;
        tile_saturated[tile][setting] = 0;
      end
      tile_differs[tile] = 1'b0;
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
        int index;
        index = tile * TILE_PIXELS + pixel;
        tile_removed[tile][0]   += popcount_flag(expect_words[index], 1);
        tile_saturated[tile][0] += popcount_flag(expect_words[index], 2);
        if (alt_write_count > 0) begin
          tile_removed[tile][1]   += popcount_flag(expect_alt[index], 1);
          tile_saturated[tile][1] += popcount_flag(expect_alt[index], 2);
          if (expect_alt[index] != expect_words[index])
            tile_differs[tile] = 1'b1;
        end
      end
    end

    $display("bench: case %s, %0d writes, %0d records, %0d tiles, %0d alternative writes, list depth %0d",
             name, write_count, record_count, case_tiles, alt_write_count, case_depth);
  endtask

  // ===========================================================================
  // Register shadow
  // ===========================================================================

  logic [23:0] shadow       [0:1023];
  logic        shadow_known [0:1023];

  function automatic logic [23:0] register_mask(input logic [9:0] address);
    if (address == REG_CONTROL)                                       return 24'h000001;
    if (address == REG_SAT_THRESHOLD)                                 return 24'h00007F;
    if (address == REG_REMOVE_THRESHOLD)                              return 24'h001FFF;
    if (address >= REG_AMP_TABLE && address < REG_AMP_TABLE + 10'd32) return 24'h001FFF;
    if (address >= REG_ZONE_MAP  && address < REG_ZONE_MAP  + 10'd48) return 24'h000007;
    if (address >= REG_HALO_MODEL)                                    return 24'hFFFFFF;
    return 24'h000000;
  endfunction

  function automatic logic read_only(input logic [9:0] address);
    return address >= REG_STATUS && address <= REG_FRAMING_ERRORS;
  endfunction

  // The halo model keeps its contents through every reset
  function automatic void shadow_core_reset();
    for (int address = 0; address < 512; address++) begin
      shadow[address]       = 24'h0;
      shadow_known[address] = !read_only(10'(address));
    end
    shadow[REG_SAT_THRESHOLD]    = SAT_DEFAULT;
    shadow[REG_REMOVE_THRESHOLD] = REMOVE_DEFAULT;
  endfunction

  function automatic void shadow_write(input logic [9:0] address, input logic [23:0] data);
    if (!read_only(address)) begin
      shadow[address]       = data & register_mask(address);
      shadow_known[address] = 1'b1;
    end
  endfunction

  initial begin
    for (int address = 0; address < 1024; address++) begin
      shadow[address]       = 24'h0;
      shadow_known[address] = 1'b0;
    end
    shadow_core_reset();
  end

  // ===========================================================================
  // Peak-record driver
  // ===========================================================================

  // Inputs are driven and outputs sampled at the falling edge, so a transfer
  // at the next rising edge is known here and no edge race arises in RTL or
  // zero-delay netlists.
  typedef enum logic [1:0] {PK_IDLE, PK_CASE, PK_RANDOM} peak_mode_t;

  peak_mode_t  pk_mode            = PK_IDLE;
  int          pk_index           = 0;
  int          pk_limit           = 0;
  int          pk_valid_percent   = 100;
  logic        pk_hold_tile_start = 1'b0;
  longint      pk_transfers       = 0;
  longint      pk_ready_cycle     = 0;
  longint      core_reset_seen    = 0;
  logic [71:0] random_record      = '0;
  int          random_pixel       = 0;
  int          random_tile        = 0;

  function automatic logic [34:0] random_return();
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] amplitude;
    logic [6:0]  clipped;
    first     = random_word();
    second    = random_word();
    amplitude = (random_below(3) == 0) ? 12'd0 : first[11:0];
    clipped   = (random_below(40) == 0) ? second[6:0] : 7'(random_below(8));
    return {first[31:22], amplitude, second[12:7], clipped};
  endfunction

  // Random traffic keeps mostly correct framing, so tiles fill and flow, with
  // a rare wrong start bit that gives a framing error.
  function automatic void next_random_record();
    logic [1:0] starts;
    random_pixel = random_pixel + 1;
    if (random_pixel == TILE_PIXELS) begin
      random_pixel = 0;
      random_tile  = (random_tile + 1) % 140;
    end
    starts = {random_pixel == 0, random_pixel == 0 && random_tile == 0};
    if (random_below(500) == 0)
      starts = (random_below(2) == 0) ? 2'b10 : 2'b11;
    random_record = {starts, random_return(), random_return()};
  endfunction

  function automatic void peak_step();
    logic        offer;
    logic [71:0] record;
    logic [31:0] junk;
    junk   = random_word();
    offer  = 1'b0;
    record = {junk[7:0], junk, junk};
    if (pk_mode == PK_CASE && pk_index < pk_limit) begin
      record = stim[pk_index];
      offer  = (pk_valid_percent >= 100 || random_below(100) < pk_valid_percent) &&
               !(pk_hold_tile_start && record[71]);
    end else if (pk_mode == PK_RANDOM) begin
      record = random_record;
      offer  = random_below(100) < pk_valid_percent;
    end
    pk_valid = offer;
    pk_data  = offer ? record : {junk[7:0], junk, junk};
    if (pk_ready && pk_ready_cycle < core_reset_seen)
      pk_ready_cycle = clk_cycle;
    if (offer && pk_ready) begin
      pk_transfers = pk_transfers + 1;
      if (pk_mode == PK_CASE)
        pk_index = pk_index + 1;
      else
        next_random_record();
    end
  endfunction

  // ===========================================================================
  // Point-cloud checker
  // ===========================================================================

  typedef enum logic [1:0] {PC_IGNORE, PC_CASE} point_mode_t;
  typedef enum logic [1:0] {READY_HIGH, READY_RANDOM, READY_BURSTS} ready_mode_t;

  point_mode_t pc_mode            = PC_IGNORE;
  ready_mode_t pc_ready_mode      = READY_HIGH;
  int          pc_ready_percent   = 100;
  int          pc_burst_left      = 0;
  logic        pc_burst_level     = 1'b1;
  int          pc_long_burst      = 0;
  logic        pc_stall_tile_end  = 1'b0;
  int          pc_stall_left      = 0;
  int          pc_stalled_word    = -1;
  logic        pc_waiting         = 1'b0;
  logic [75:0] pc_held_data       = '0;
  longint      pc_transfers       = 0;
  logic        check_word_rate    = 1'b0;
  logic        expect_frame_start = 1'b0;

  int          word_index         = 0;
  int          word_limit         = 0;
  longint      last_word_cycle    = 0;
  longint      tile_start_cycle [0:MAX_TILES-1];
  int          tile_setting     [0:MAX_TILES-1];
  logic        alt_taken          = 1'b0;
  logic        tile_old_ok        = 1'b1;
  logic        tile_new_ok        = 1'b1;

  function automatic string describe_return(input logic [31:0] word);
    return $sformatf("range %0d amplitude %0d width %0d flags %03b",
                     word[31:22], word[21:9], word[8:3], word[2:0]);
  endfunction

  function automatic void word_mismatch(input logic [75:0] got, input logic [75:0] expected,
                                        input string setting);
    int tile;
    int pixel;
    tile  = word_index / TILE_PIXELS;
    pixel = word_index % TILE_PIXELS;
    $display("bench: expected%s slot 0: %s", setting, describe_return(expected[31:0]));
    $display("bench: got       slot 0: %s", describe_return(got[31:0]));
    $display("bench: expected%s slot 1: %s", setting, describe_return(expected[63:32]));
    $display("bench: got       slot 1: %s", describe_return(got[63:32]));
    fail($sformatf("%s word %0d (tile %0d, row %0d, column %0d) mismatch%s: expected %019h, got %019h",
                   case_name, word_index, tile, pixel / TILE_SIDE, pixel % TILE_SIDE, setting,
                   expected, got));
  endfunction

  function automatic void check_word(input logic [75:0] got);
    int          tile;
    int          pixel;
    logic [75:0] expected;
    logic        old_ok;
    logic        new_ok;

    if (word_index >= word_limit) begin
      fail($sformatf("%s: extra word %019h after the %0d expected words (row %0d, column %0d)",
                     case_name, got, word_limit, got[73:69], got[68:64]));
      return;
    end
    tile     = word_index / TILE_PIXELS;
    pixel    = word_index % TILE_PIXELS;
    expected = expect_words[word_index];

    if (expect_frame_start) begin
      if (got[75:74] != 2'b11)
        fail($sformatf("%s: output after the core reset did not resume at a frame start (first word %019h)",
                       case_name, got));
      expect_frame_start = 1'b0;
      $display("bench: output resumed at a frame start, cycle %0d", clk_cycle);
    end

    if (pixel == 0) begin
      tile_start_cycle[tile] = clk_cycle;
      tile_old_ok            = 1'b1;
      tile_new_ok            = 1'b1;
    end else if (check_word_rate && clk_cycle != last_word_cycle + 1) begin
      fail($sformatf("%s: word %0d (tile %0d) came %0d cycles after the previous one with pc_ready high",
                     case_name, word_index, tile, clk_cycle - last_word_cycle));
    end
    last_word_cycle = clk_cycle;

    if (alt_write_count == 0) begin
      if (got !== expected)
        word_mismatch(got, expected, "");
      tile_setting[tile] = 0;
    end else begin
      old_ok = (got === expected);
      new_ok = (got === expect_alt[word_index]);
      if (alt_taken) begin
        if (!new_ok)
          word_mismatch(got, expect_alt[word_index], " (new setting)");
      end else begin
        tile_old_ok = tile_old_ok && old_ok;
        tile_new_ok = tile_new_ok && new_ok;
        if (!tile_old_ok && !tile_new_ok) begin
          $display("bench: new setting would give %019h", expect_alt[word_index]);
          word_mismatch(got, expected, " (old setting; the new one fails too)");
        end
      end
      if (pixel == TILE_PIXELS - 1) begin
        if (!alt_taken && !tile_old_ok) begin
          alt_taken      = 1'b1;
          $display("bench: tile %0d is the first under the new setting", tile);
        end
        tile_setting[tile] = alt_taken ? 1 : 0;
      end
    end
    word_index = word_index + 1;
  endfunction

  function automatic void point_step();
    // ready for this cycle
    case (pc_ready_mode)
      READY_HIGH:   pc_ready = 1'b1;
      READY_RANDOM: pc_ready = random_below(100) < pc_ready_percent;
      default: begin
        if (pc_burst_left == 0) begin
          pc_burst_level = random_below(100) < pc_ready_percent;
          pc_burst_left  = (pc_long_burst > 0 && random_below(16) == 0) ? 1 + random_below(pc_long_burst)
                                                                          : 1 + random_below(24);
        end
        pc_burst_left = pc_burst_left - 1;
        pc_ready      = pc_burst_level;
      end
    endcase

    // Held at pixel 479, the output register, the three-word skid buffer and
    // the read just captured hold the tile's last five words while the drain
    // turns to the next buffer.
    if (pc_stall_left > 0) begin
      pc_ready      = 1'b0;
      pc_stall_left = pc_stall_left - 1;
    end else if (pc_stall_tile_end && pc_mode == PC_CASE && pc_valid &&
                 pc_data[73:64] == {5'd21, 5'd17} && pc_stalled_word != word_index) begin
      pc_ready        = 1'b0;
      pc_stall_left   = 15;
      pc_stalled_word = word_index;
    end

    // output register holds while not taken
    if (pc_waiting && core_settled()) begin
      if (!pc_valid)
        fail("pc_valid fell while pc_ready was low");
      else if (pc_data !== pc_held_data)
        fail($sformatf("pc_data changed from %019h to %019h while pc_ready was low", pc_held_data, pc_data));
    end
    pc_waiting   = pc_valid && !pc_ready;
    pc_held_data = pc_data;

    if (pc_valid && pc_ready) begin
      pc_transfers = pc_transfers + 1;
      if (pc_mode == PC_CASE)
        check_word(pc_data);
    end
  endfunction

  // ===========================================================================
  // Core-side sampling
  // ===========================================================================

  always @(negedge clk) begin
    if (core_held()) begin
      if (pk_ready)
        fail("pk_ready is high while the core is in reset");
      if (pc_valid)
        fail("pc_valid is high while the core is in reset");
      core_reset_seen = clk_cycle;
      pc_waiting      = 1'b0;
      if (pc_mode == PC_CASE) begin
        word_index         = 0;
        alt_taken          = 1'b0;
        expect_frame_start = 1'b1;
      end
    end else if (core_released() && !pk_ready) begin
      fail("pk_ready is low after the third clk edge that sees rst_n high");
    end
    peak_step();
    point_step();
  end

  // ===========================================================================
  // Ring driver and monitor
  // ===========================================================================

  logic [8:0]  ring_queue [$];
  logic        ring_checks_on    = 1'b0;
  int          ring_byte_index   = 0;
  logic [7:0]  ring_packet_node  = 8'h00;
  logic        ring_packet_poll  = 1'b0;
  logic        ring_last_valid   = 1'b0;
  logic [7:0]  ring_last_data    = 8'h00;
  int          ring_last_reply   = 0;
  logic [7:0]  reply_status      = 8'h00;
  logic [23:0] reply_data        = 24'h0;
  int          polls_answered    = 0;
  longint      ring_bytes_passed = 0;

  // Output of the byte driven at the previous falling edge
  function automatic void ring_check_output();
    if (ring_held()) begin
      if (ring_out_valid)
        fail("ring_out_valid is high while the ring node is in reset");
    end else if (ring_checks_on) begin
      if (ring_settled()) begin
        if (ring_last_reply >= 2) begin
          if (!ring_out_valid)
            fail($sformatf("poll reply byte %0d missing on ring_out", ring_last_reply));
          case (ring_last_reply)
            2:       reply_status       = ring_out_data;
            3:       reply_data[23:16]  = ring_out_data;
            4:       reply_data[15:8]   = ring_out_data;
            default: begin
              reply_data[7:0] = ring_out_data;
              polls_answered  = polls_answered + 1;
            end
          endcase
        end else if (ring_out_valid !== ring_last_valid ||
                     (ring_last_valid && ring_out_data !== ring_last_data)) begin
          fail($sformatf("ring pass-through: in valid %0b data %02h, out valid %0b data %02h one cycle later",
                         ring_last_valid, ring_last_data, ring_out_valid, ring_out_data));
        end else if (ring_last_valid) begin
          ring_bytes_passed = ring_bytes_passed + 1;
        end
      end else if (ring_out_valid && ring_last_reply < 2 &&
                   (!ring_last_valid || ring_out_data !== ring_last_data)) begin
        // near a ring reset a byte may be dropped, never changed
        fail($sformatf("ring pass-through near a ring reset: in valid %0b data %02h, out data %02h",
                       ring_last_valid, ring_last_data, ring_out_data));
      end
    end
  endfunction

  function automatic void ring_drive_next();
    logic [8:0]  entry;
    logic [31:0] junk;
    junk  = random_word();
    entry = {1'b0, junk[7:0]};
    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    ring_in_valid   = entry[8];
    ring_in_data    = entry[8] ? entry[7:0] : junk[7:0];
    ring_last_valid = entry[8];
    ring_last_data  = entry[7:0];
    ring_last_reply = 0;
    if (entry[8]) begin
      if (ring_byte_index == 0) begin
        ring_packet_node = entry[7:0];
        ring_packet_poll = 1'b0;
      end
      if (ring_byte_index == 1)
        ring_packet_poll = (ring_packet_node == NODE_ADDRESS) && (entry[7:6] == OP_POLL);
      if (ring_byte_index >= 2 && ring_packet_poll)
        ring_last_reply = ring_byte_index;
      ring_byte_index = (ring_byte_index == 5) ? 0 : ring_byte_index + 1;
    end else begin
      ring_byte_index  = 0;
      ring_packet_poll = 1'b0;
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_check_output();
    ring_drive_next();
  end

  // ===========================================================================
  // Ring packets and register access
  // ===========================================================================

  task automatic ring_packet(input logic [7:0] node, input logic [1:0] operation,
                             input logic [9:0] address, input logic [23:0] data);
    ring_queue.push_back({1'b1, node});
    ring_queue.push_back({1'b1, operation, 4'b0000, address[9:8]});
    ring_queue.push_back({1'b1, address[7:0]});
    ring_queue.push_back({1'b1, data[23:16]});
    ring_queue.push_back({1'b1, data[15:8]});
    ring_queue.push_back({1'b1, data[7:0]});
  endtask

  task automatic ring_gap(input int cycles);
    repeat (cycles) ring_queue.push_back(9'h000);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() != 0)
      @(negedge ring_clk);
  endtask

  task automatic ring_poll(input logic [7:0] clear_mask, output logic [7:0] status,
                           output logic [23:0] data);
    int answered;
    int waited;
    answered = polls_answered;
    waited   = 0;
    ring_packet(NODE_ADDRESS, OP_POLL, {2'b00, clear_mask}, 24'h0);
    while (polls_answered == answered) begin
      @(negedge ring_clk);
      waited = waited + 1;
      if (waited > 64 + ring_queue.size())
        fail("a poll got no reply on ring_out");
    end
    status = reply_status;
    data   = reply_data;
    if (status[7:6] != 2'b00)
      fail($sformatf("status bits 7:6 are set (status %02h)", status));
  endtask

  task automatic ring_wait_done(input string what, output logic [7:0] status,
                                output logic [23:0] data);
    for (int polls = 0; polls < 100; polls++) begin
      ring_poll(8'h00, status, data);
      if (status[ST_DONE]) begin
        if (status[ST_BUSY])
          fail($sformatf("%s: done and busy both set (status %02h)", what, status));
        return;
      end
      if (!status[ST_BUSY])
        fail($sformatf("%s: neither busy nor done after the command (status %02h)", what, status));
    end
    fail($sformatf("%s: no done after 100 polls", what));
  endtask

  task automatic reg_write_status(input logic [9:0] address, input logic [23:0] data,
                                  output logic [7:0] status);
    logic [23:0] unused;
    ring_packet(NODE_ADDRESS, OP_WRITE, address, data);
    ring_wait_done($sformatf("write of 0x%06h to 0x%03h", data, address), status, unused);
    if (!status[ST_REFUSED])
      shadow_write(address, data);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [23:0] data,
                           input logic refused_expected);
    logic [7:0] status;
    reg_write_status(address, data, status);
    if (status[ST_REFUSED] !== refused_expected)
      fail($sformatf("write of 0x%06h to 0x%03h was %s (status %02h)", data, address,
                     status[ST_REFUSED] ? "refused" : "accepted", status));
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [23:0] data);
    logic [7:0] status;
    ring_packet(NODE_ADDRESS, OP_READ, address, 24'h0);
    ring_wait_done($sformatf("read of 0x%03h", address), status, data);
    if (status[ST_REFUSED])
      fail($sformatf("read of 0x%03h was refused (status %02h)", address, status));
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [23:0] expected,
                            input string what);
    logic [23:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%06h, expected 0x%06h", what, address, data, expected));
  endtask

  task automatic reg_expect_shadow(input logic [9:0] address, input string what);
    if (!shadow_known[address])
      fail($sformatf("%s: no known value for register 0x%03h", what, address));
    reg_expect(address, shadow[address], what);
  endtask

  task automatic poll_expect(input logic [7:0] clear_mask, input logic [7:0] expected,
                             input logic [7:0] care, input string what);
    logic [7:0]  status;
    logic [23:0] unused;
    ring_poll(clear_mask, status, unused);
    if ((status & care) !== (expected & care))
      fail($sformatf("%s: node status %02h, expected %02h in bits %02h", what, status, expected, care));
  endtask

  // None of these bytes is the node address or a poll code, so a node that
  // leaves reset in the middle of the packet still sees a foreign packet.
  task automatic release_packet();
    ring_packet(OTHER_NODE, OP_NONE, 10'h03C, 24'h5A0011);
    ring_gap(1);
  endtask

  task automatic foreign_packets(input int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] bytes;
      bytes = random_word();
      // a foreign poll and a foreign write look like ours apart from the node
      ring_packet(OTHER_NODE ^ 8'(i), 2'(i), {bytes[1:0], bytes[15:8]},
                  {NODE_ADDRESS, bytes[31:16]});
      if (random_below(2) == 0)
        ring_gap(1 + random_below(3));
    end
  endtask

  // ===========================================================================
  // Test steps
  // ===========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Both resets from time 0, so that nothing is judged before reset has acted
  task automatic bench_reset();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(10);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(20);
    ring_checks_on = 1'b1;
    shadow_core_reset();
    poll_expect(CLEAR_STICKY, 8'h00, 8'hE7, "after the first reset");
    poll_expect(8'h00, 8'h00, 8'hFF, "after clearing the sticky bits");
  endtask

  task automatic load_configuration();
    for (int i = 0; i < write_count; i++) begin
      logic [9:0]  address;
      logic [23:0] data;
      address = config_writes[i][33:24];
      data    = config_writes[i][23:0];
      reg_write(address, data, 1'b0);
    end
  endtask

  task automatic start_case_stream();
    pc_stall_left      = 0;
    pc_stalled_word    = -1;
    word_index         = 0;
    word_limit         = word_count;
    alt_taken          = 1'b0;
    expect_frame_start = 1'b0;
    pc_mode            = PC_CASE;
    pk_index           = 0;
    pk_limit           = record_count;
    pk_mode            = PK_CASE;
  endtask

  task automatic wait_case_done(input longint timeout_cycles);
    longint start;
    start = clk_cycle;
    while (word_index < word_limit) begin
      @(negedge clk);
      if (clk_cycle - start > timeout_cycles)
        fail($sformatf("%s: %0d of %0d words after %0d cycles (%0d of %0d records taken)", case_name,
                       word_index, word_limit, timeout_cycles, pk_index, pk_limit));
    end
    // stray words would show up here as extra words
    wait_clk(1000);
    if (pk_index != pk_limit)
      fail($sformatf("%s: only %0d of %0d records taken", case_name, pk_index, pk_limit));
  endtask

  // Framing rules applied to the records, for the expected counters
  task automatic framing_model(output int errors, output logic out_of_frame);
    logic in_frame;
    int   pixel;
    int   tile;
    in_frame = 1'b0;
    pixel    = 0;
    tile     = 0;
    errors   = 0;
    for (int i = 0; i < record_count; i++) begin
      logic tile_start;
      logic frame_start;
      tile_start  = stim[i][71];
      frame_start = stim[i][70];
      if (!in_frame) begin
        if (frame_start) begin
          in_frame = 1'b1;
          pixel    = 1;
          tile     = 0;
        end
      end else if (tile_start != (pixel == 0) || frame_start != (pixel == 0 && tile == 0)) begin
        errors   = errors + 1;
        in_frame = 1'b0;
      end else begin
        pixel = pixel + 1;
        if (pixel == TILE_PIXELS) begin
          pixel = 0;
          tile  = (tile + 1) % 140;
        end
      end
    end
    out_of_frame = !in_frame;
  endtask

  task automatic check_counters();
    int          removals;
    int          drops;
    int          errors;
    logic        out_of_frame;
    logic [23:0] status;
    removals = 0;
    drops    = 0;
    for (int tile = 0; tile < case_tiles; tile++) begin
      int setting;
      setting  = tile_setting[tile];
      removals = removals + tile_removed[tile][setting];
      if (tile_saturated[tile][setting] > case_depth)
        drops = drops + tile_saturated[tile][setting] - case_depth;
    end
    framing_model(errors, out_of_frame);
    reg_expect(REG_TILE_COUNT,     24'(case_tiles), "tiles drained");
    reg_expect(REG_REMOVE_COUNT,   24'(removals),   "returns removed");
    reg_expect(REG_DROP_COUNT,     24'(drops),      "candidates dropped");
    reg_expect(REG_FRAMING_ERRORS, 24'(errors),     "framing errors");
    status = out_of_frame ? STATUS_OUT_OF_FRAME : 24'h0;
    if (shadow[REG_CONTROL][0])
      reg_expect(REG_STATUS, status, "status with run set and every buffer free");
    reg_write(REG_CONTROL, 24'h0, 1'b0);
    reg_expect(REG_STATUS, status | STATUS_STOPPED, "status once stopped");
    $display("bench: counters: %0d tiles, %0d removals, %0d drops, %0d framing errors",
             case_tiles, removals, drops, errors);
  endtask

  task automatic report_tile_gaps(input string label, input logic as_figure);
    longint largest;
    largest = 0;
    if (case_tiles < 4)
      fail($sformatf("%s: %0d tiles are too few to measure the tile rate", case_name, case_tiles));
    // the first two tiles are skipped while the pipeline fills
    for (int tile = 3; tile < case_tiles; tile++)
      if (tile_start_cycle[tile] - tile_start_cycle[tile - 1] > largest)
        largest = tile_start_cycle[tile] - tile_start_cycle[tile - 1];
    if (as_figure)
      $display("FIGURE tile_cycles %0d", largest);
    else
      $display("bench: %s largest gap between output tile starts %0d cycles", label, largest);
    if (largest > TILE_BUDGET)
      fail($sformatf("%s: %0d cycles between output tile starts, budget %0d", case_name, largest, TILE_BUDGET));
  endtask

  task automatic set_watchdog(input longint cycles);
    watchdog_cycles = clk_cycle + cycles;
  endtask

  function automatic longint case_cycles();
    return 20000 + 400 * longint'(write_count) + 4 * longint'(record_count) + 16000 * longint'(case_tiles);
  endfunction

  // ===========================================================================
  // Plain case runs
  // ===========================================================================

  task automatic run_case(input string name, input int valid_percent, input ready_mode_t ready_mode,
                          input int ready_percent, input int long_burst);
    load_case(name);
    set_watchdog((ready_percent < 100 ? 3 : 1) * case_cycles());
    bench_reset();
    load_configuration();
    pk_valid_percent = valid_percent;
    pc_ready_mode    = ready_mode;
    pc_ready_percent = ready_percent;
    pc_long_burst    = long_burst;
    check_word_rate  = (ready_mode == READY_HIGH);
    start_case_stream();
    wait_case_done(3 * case_cycles());
    $display("bench: %s: %0d words checked", name, word_index);
  endtask

  task automatic test_workload();
    run_case("workload", 100, READY_HIGH, 100, 0);
    report_tile_gaps("workload", 1'b1);
    check_counters();
  endtask

  task automatic test_backpressure();
    run_case("workload", 60, READY_BURSTS, 55, 6000);
    check_counters();
  endtask

  task automatic test_frame();
    run_case("frame", 100, READY_HIGH, 100, 0);
    report_tile_gaps("frame", 1'b0);
    check_counters();
  endtask

  task automatic test_small(input string name);
    run_case(name, 85, READY_BURSTS, 85, 0);
    check_counters();
  endtask

  // Wrong tile-start bits in mid-tile and at pixel 0, each followed by a
  // clean frame start. Records come back to back, so a tile start follows
  // a last pixel with two saturated returns at once.
  task automatic test_framing();
    pc_stall_tile_end = 1'b1;
    run_case("framing", 100, READY_BURSTS, 85, 0);
    pc_stall_tile_end = 1'b0;
    check_counters();
  endtask

  // Kill compare of both banks, with every tile end held in the output path
  task automatic test_kill_compare();
    pc_stall_tile_end = 1'b1;
    run_case("kill_compare", 90, READY_BURSTS, 80, 0);
    pc_stall_tile_end = 1'b0;
    check_counters();
  endtask

  // ===========================================================================
  // Rank order of the candidate list
  // ===========================================================================

  localparam int          ORDER_CANDIDATES  = 30;
  localparam int          ORDER_NEIGHBOUR   = 4000;
  localparam logic [11:0] ORDER_COEFFICIENT = 12'd1024;
  localparam logic [5:0]  ORDER_WINDOW      = 6'd1;
  localparam logic [9:0]  ORDER_HALO_WORD   = REG_HALO_MODEL + {3'd0, 3'd3, 3'd3};

  // Candidates 27 to 29 agree in amplitude bits 12:7. Only 27 has bit 6 set,
  // and 29 is above it in bits 5:0, so the compare of 29 with list entry 27
  // turns on bit 6 alone. A wrong outcome there loses or repeats a walk.
  function automatic logic [11:0] order_amplitude(input int candidate);
    case (candidate)
      27:      return 12'h850;
      28:      return 12'h848;
      29:      return 12'h830;
      default: return 12'(4000 - 64 * candidate);
    endcase
  endfunction

  // Candidates stand 4 pixels apart, so each walk meets only the other slot
  // of its own pixel, at offset (0, 0).
  function automatic int order_candidate(input int pixel);
    int row;
    int column;
    row    = pixel / TILE_SIDE;
    column = pixel % TILE_SIDE;
    if (row % 4 != 0 || column % 4 != 0)
      return -1;
    if ((row / 4) * 6 + column / 4 >= ORDER_CANDIDATES)
      return -1;
    return (row / 4) * 6 + column / 4;
  endfunction

  // Counts and flags of a case whose records and words the bench wrote itself
  task automatic set_built_case(input string name, input int tiles);
    case_name       = name;
    write_count     = 0;
    record_count    = tiles * TILE_PIXELS;
    word_count      = tiles * TILE_PIXELS;
    alt_write_count = 0;
    case_tiles      = tiles;
    for (int tile = 0; tile < tiles; tile++) begin
      tile_removed[tile][0]   = 0;
      tile_saturated[tile][0] = 0;
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
        tile_removed[tile][0]   += popcount_flag(expect_words[tile * TILE_PIXELS + pixel], 1);
        tile_saturated[tile][0] += popcount_flag(expect_words[tile * TILE_PIXELS + pixel], 2);
      end
    end
  endtask

  task automatic build_order_case();
    for (int tile = 0; tile < 2; tile++) begin
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
        int          index;
        int          candidate;
        logic [9:0]  range_bin;
        logic [11:0] amplitude;
        logic [5:0]  width;
        logic [12:0] scale;
        logic [31:0] own;
        logic [31:0] other;
        index     = tile * TILE_PIXELS + pixel;
        candidate = order_candidate(pixel);
        own       = '0;
        other     = '0;
        stim[index] = {pixel == 0, pixel == 0 && tile == 0, 70'd0};
        if (candidate >= 0) begin
          range_bin = 10'(40 + 29 * candidate);
          amplitude = order_amplitude(candidate);
          width     = 6'(3 + candidate);
          scale     = 13'((int'(amplitude) * int'(ORDER_COEFFICIENT)) >> 12);
          stim[index][69:0] = {range_bin + 10'd1, 12'(ORDER_NEIGHBOUR), width, 7'd0,
                               range_bin, amplitude, width, 7'd20};
          own   = {range_bin, 1'b0, amplitude, width, 3'b100};
          other = {range_bin + 10'd1, 13'(ORDER_NEIGHBOUR) - scale, width, 3'b000};
        end
        expect_words[index] = {pixel == 0, pixel == 0 && tile == 0, 5'(pixel / TILE_SIDE),
                               5'(pixel % TILE_SIDE), other, own};
      end
    end
    set_built_case("list_order", 2);
  endtask

  task automatic core_reset_stopped();
    @(negedge clk);
    rst_n = 1'b0;
    shadow_core_reset();
    #(RESET_MINIMUM_NS);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(10);
    poll_expect(CLEAR_CORE_RESET, 8'h10, 8'h30, "core reset while stopped");
    poll_expect(8'h00, 8'h00, 8'h30, "after clearing core_reset");
  endtask

  // Two tiles after a core reset, so that the second fills bank 1. Both use
  // the default thresholds, and every update leaves its return far above
  // the removal threshold.
  task automatic test_list_order();
    set_watchdog(200000);
    core_reset_stopped();
    build_order_case();
    reg_write(ORDER_HALO_WORD, {6'd0, ORDER_WINDOW, ORDER_COEFFICIENT}, 1'b0);
    reg_write(REG_CONTROL, 24'h1, 1'b0);
    pk_valid_percent = 100;
    pc_ready_mode    = READY_BURSTS;
    pc_ready_percent = 85;
    check_word_rate  = 1'b0;
    start_case_stream();
    wait_case_done(100000);
    check_counters();
    $display("bench: list_order: %0d words checked", word_index);
  endtask

  // ===========================================================================
  // Removal count past bit 17
  // ===========================================================================

  localparam int REMOVAL_TILES  = 150;
  localparam int REMOVAL_TARGET = 1 << 17;

  function automatic logic removal_candidate(input int row, input int column);
    return (row == 3 || row == 10 || row == 17 || row == 21) &&
           (column == 3 || column == 10 || column == 17 || column == 21);
  endfunction

  // Sixteen candidates a tile, none inside another's walk, whose walks
  // together cover the tile. Every other return of the array shares their
  // range and width and is removed by the first walk that reaches it.
  task automatic build_removal_frames();
    for (int tile = 0; tile < REMOVAL_TILES; tile++) begin
      int         origin_x;
      int         origin_y;
      logic       first_tile;
      logic [9:0] range_bin;
      logic [5:0] width;
      origin_x   = 19 * (tile % 140 % 14);
      origin_y   = 19 * (tile % 140 / 14);
      first_tile = (tile % 140 == 0);
      range_bin  = 10'(200 + tile);
      width      = 6'(tile % 64);
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
        int          row;
        int          column;
        int          index;
        logic        in_array;
        logic        candidate;
        logic        covered;
        logic [34:0] plain;
        logic [31:0] kept;
        logic [31:0] removed;
        logic [31:0] own;
        row       = pixel / TILE_SIDE;
        column    = pixel % TILE_SIDE;
        index     = tile * TILE_PIXELS + pixel;
        in_array  = (origin_x + column < 256) && (origin_y + row < 192);
        candidate = in_array && removal_candidate(row, column);
        covered   = 1'b0;
        for (int dy = -3; dy <= 3; dy++)
          for (int dx = -3; dx <= 3; dx++)
            if (removal_candidate(row + dy, column + dx) &&
                origin_x + column + dx < 256 && origin_y + row + dy < 192)
              covered = 1'b1;
        plain   = {range_bin, 12'd100, width, 7'd0};
        kept    = {range_bin, 13'd100, width, 3'b000};
        removed = {range_bin, 13'd0, width, 3'b010};
        own     = {range_bin, 13'd4095, width, 3'b100};
        stim[index]         = {pixel == 0, pixel == 0 && first_tile, 70'd0};
        expect_words[index] = {pixel == 0, pixel == 0 && first_tile, 5'(row), 5'(column), 64'd0};
        if (candidate) begin
          stim[index][69:0]         = {plain, range_bin, 12'd4095, width, 7'd20};
          expect_words[index][63:0] = {removed, own};
        end else if (in_array) begin
          stim[index][69:0]         = {plain, plain};
          expect_words[index][63:0] = covered ? {removed, removed} : {kept, kept};
        end
      end
    end
    set_built_case("removal_frames", REMOVAL_TILES);
  endtask

  // A frame and ten tiles of the next after a core reset, with a coefficient
  // of 4095 at every offset of zone 0, so that REMOVE_COUNT passes 2^17.
  task automatic test_removal_count();
    int removals;
    build_removal_frames();
    removals = 0;
    for (int tile = 0; tile < case_tiles; tile++)
      removals += tile_removed[tile][0];
    if (removals < REMOVAL_TARGET)
      fail($sformatf("removal_frames: %0d removals do not reach %0d", removals, REMOVAL_TARGET));
    set_watchdog(case_cycles());
    core_reset_stopped();
    for (int dy = 0; dy < 7; dy++)
      for (int dx = 0; dx < 7; dx++)
        reg_write(REG_HALO_MODEL + {3'd0, 3'(dy), 3'(dx)}, 24'h000FFF, 1'b0);
    reg_write(REG_CONTROL, 24'h1, 1'b0);
    pk_valid_percent = 100;
    pc_ready_mode    = READY_HIGH;
    check_word_rate  = 1'b1;
    start_case_stream();
    wait_case_done(case_cycles());
    check_counters();
    $display("bench: removal_frames: %0d words checked, %0d removals", word_index, removals);
  endtask

  // ===========================================================================
  // Register map, packets and overrun
  // ===========================================================================

  task automatic test_registers();
    logic [7:0]  status;
    logic [23:0] data;
    logic [9:0]  spare_halo;
    logic [9:0]  unlisted [6];

    // defaults after reset
    reg_expect(REG_CONTROL,          24'h0,          "CONTROL default");
    reg_expect(REG_SAT_THRESHOLD,    SAT_DEFAULT,    "SAT_THRESHOLD default");
    reg_expect(REG_REMOVE_THRESHOLD, REMOVE_DEFAULT, "REMOVE_THRESHOLD default");
    reg_expect(REG_WIDTH_WINDOW,     24'h0,          "WIDTH_WINDOW default");
    reg_expect(REG_STATUS,           STATUS_STOPPED | STATUS_OUT_OF_FRAME, "STATUS default");
    for (int address = REG_TILE_COUNT; address <= REG_FRAMING_ERRORS; address++)
      reg_expect(10'(address), 24'h0, "counter default");
    reg_expect(REG_AMP_TABLE,         24'h0, "AMP_TABLE default");
    reg_expect(REG_AMP_TABLE + 10'd31, 24'h0, "AMP_TABLE default");
    reg_expect(REG_ZONE_MAP,          24'h0, "ZONE_MAP default");
    reg_expect(REG_ZONE_MAP + 10'd47,  24'h0, "ZONE_MAP default");
    unlisted = '{10'h009, 10'h03F, 10'h060, 10'h0B0, 10'h100, 10'h1FF};
    foreach (unlisted[i])
      reg_expect(unlisted[i], 24'h0, "unlisted address");

    // field widths, read-only and unlisted writes
    reg_write(REG_SAT_THRESHOLD, 24'hFFFFFF, 1'b0);
    reg_expect(REG_SAT_THRESHOLD, 24'h00007F, "SAT_THRESHOLD width");
    reg_write(REG_REMOVE_THRESHOLD, 24'hFFFFFF, 1'b0);
    reg_expect(REG_REMOVE_THRESHOLD, 24'h001FFF, "REMOVE_THRESHOLD width");
    reg_write(REG_CONTROL, 24'hFFFFFE, 1'b0);
    reg_expect(REG_CONTROL, 24'h0, "CONTROL width");
    reg_write(REG_WIDTH_WINDOW, 24'h00000F, 1'b0);
    reg_expect(REG_WIDTH_WINDOW, 24'h0, "WIDTH_WINDOW is reserved");
    reg_write(REG_TILE_COUNT, 24'h000123, 1'b0);
    reg_expect(REG_TILE_COUNT, 24'h0, "write to a read-only register");
    reg_write(10'h00A, 24'hABCDEF, 1'b0);
    reg_expect(10'h00A, 24'h0, "write to an unlisted address");
    reg_write(REG_AMP_TABLE + 10'd7, 24'hFFFFFF, 1'b0);
    reg_expect(REG_AMP_TABLE + 10'd7, 24'h001FFF, "AMP_TABLE width");
    reg_write(REG_ZONE_MAP + 10'd9, 24'hFFFFFF, 1'b0);
    reg_expect(REG_ZONE_MAP + 10'd9, 24'h000007, "ZONE_MAP width");

    // Offset fields of 7 are never read by the engine, so these words are free
    spare_halo = REG_HALO_MODEL + {3'd7, 3'd7, 3'd7};
    reg_write(spare_halo, 24'hFFFFFF, 1'b0);
    reg_expect(spare_halo, 24'hFFFFFF, "halo model spare bits");
    reg_write(spare_halo - 10'd1, 24'hC0FFEE, 1'b0);
    reg_expect(spare_halo - 10'd1, 24'hC0FFEE, "halo model word");
    reg_expect(spare_halo, 24'hFFFFFF, "halo model neighbour word");

    // a packet cut short by a gap is ignored
    ring_queue.push_back({1'b1, NODE_ADDRESS});
    ring_queue.push_back({1'b1, OP_WRITE, 6'd0});
    ring_queue.push_back({1'b1, REG_SAT_THRESHOLD[7:0]});
    ring_queue.push_back({1'b1, 8'h00});
    ring_queue.push_back({1'b1, 8'h00});
    ring_gap(2);
    ring_packet(NODE_ADDRESS, OP_NONE, REG_SAT_THRESHOLD, 24'h000011);
    foreign_packets(6);
    ring_gap(1);
    poll_expect(8'h00, 8'h01, 8'hFF, "after a partial packet and a no-operation packet");
    reg_expect(REG_SAT_THRESHOLD, 24'h00007F, "partial packet");

    // second command while the first is outstanding
    ring_packet(NODE_ADDRESS, OP_WRITE, REG_REMOVE_THRESHOLD, 24'h000123);
    ring_packet(NODE_ADDRESS, OP_WRITE, REG_REMOVE_THRESHOLD, 24'h000456);
    ring_wait_done("overrun write", status, data);
    if (status !== 8'h09)
      fail($sformatf("second write while busy: status %02h, expected done and overrun (09)", status));
    shadow_write(REG_REMOVE_THRESHOLD, 24'h000123);
    reg_expect(REG_REMOVE_THRESHOLD, 24'h000123, "first of two writes");
    poll_expect(8'h00, 8'h09, 8'hFF, "overrun stays without its clear bit");
    poll_expect(CLEAR_OVERRUN, 8'h09, 8'hFF, "poll that clears overrun");
    poll_expect(8'h00, 8'h01, 8'hFF, "after clearing overrun");

    ring_packet(NODE_ADDRESS, OP_READ, REG_REMOVE_THRESHOLD, 24'h0);
    ring_packet(NODE_ADDRESS, OP_WRITE, REG_REMOVE_THRESHOLD, 24'h000789);
    ring_wait_done("overrun read", status, data);
    if (status !== 8'h09 || data !== 24'h000123)
      fail($sformatf("write while a read is busy: status %02h data %06h, expected 09 and 000123", status, data));
    reg_expect(REG_REMOVE_THRESHOLD, 24'h000123, "read followed by a discarded write");
    poll_expect(CLEAR_STICKY, 8'h09, 8'hFF, "poll that clears the sticky bits");
    poll_expect(8'h00, 8'h01, 8'hFF, "after clearing the sticky bits");

    $display("bench: register map, partial packet, pass-through and overrun checked");
  endtask

  task automatic test_kill();
    load_case("kill");
    set_watchdog(case_cycles() + 200000);
    bench_reset();
    test_registers();
    load_configuration();
    pk_valid_percent = 85;
    pc_ready_mode    = READY_BURSTS;
    pc_ready_percent = 85;
    start_case_stream();
    wait_case_done(3 * case_cycles());
    check_counters();
    framing_error_pass();
    test_kill_compare();
  endtask

  // Ingest stands at pixel 0 of the tile after the case's last one. That
  // tile starts with the records of tile 1, which carry the right start
  // bits, and a wrong tile-start bit in its middle abandons it. The frame
  // sent again from its start must come out exactly as before.
  task automatic framing_error_pass();
    int prefix;
    int base;
    if (case_tiles < 2 || case_tiles >= 140)
      fail($sformatf("%s: %0d tiles leave no tile for the framing error", case_name, case_tiles));
    prefix = 1 + random_below(TILE_PIXELS - 1);
    base   = record_count;
    for (int i = 0; i < prefix; i++)
      stim[base + i] = stim[TILE_PIXELS + i];
    stim[base + prefix] = stim[TILE_PIXELS + prefix] | {1'b1, 71'd0};
    for (int i = 0; i < record_count; i++)
      stim[base + prefix + 1 + i] = stim[i];

    reg_write(REG_CONTROL, 24'h1, 1'b0);
    start_case_stream();
    pk_index = base;
    pk_limit = base + prefix + 1 + record_count;
    $display("bench: framing error at pixel %0d of tile %0d, then the frame again", prefix, case_tiles);
    wait_case_done(3 * case_cycles());
    reg_expect(REG_FRAMING_ERRORS, 24'd1,               "framing errors after one wrong tile start");
    reg_expect(REG_TILE_COUNT,     24'(2 * case_tiles), "tiles drained after the abandoned tile");
    reg_expect(REG_STATUS,         24'h0,               "status after the abandoned tile");
  endtask

  // ===========================================================================
  // Configuration during traffic
  // ===========================================================================

  task automatic expect_refused_write(input logic [9:0] address, input logic [23:0] data,
                                      input string what);
    if (!shadow_known[address])
      fail($sformatf("%s: no known value for 0x%03h", what, address));
    reg_write(address, data, 1'b1);
    reg_expect(address, shadow[address], {what, " after a refused write"});
  endtask

  task automatic test_config();
    int          trigger;
    int          halo_address;
    logic [7:0]  status;
    logic [23:0] stopped_before;
    logic [23:0] stopped_after;

    load_case("config");
    if (alt_write_count == 0 || case_tiles < 3)
      fail("config: the case needs alternative writes and at least three tiles");
    set_watchdog(3 * case_cycles());
    bench_reset();
    load_configuration();
    pk_valid_percent = 90;
    pc_ready_mode    = READY_BURSTS;
    pc_ready_percent = 90;

    // Several writes land inside one tile's fill and the next tile start is
    // held until the last one is done, so no tile can mix the two settings.
    if (alt_write_count > 1)
      trigger = (1 + random_below(case_tiles - 2)) * TILE_PIXELS + 8 + random_below(392);
    else
      trigger = TILE_PIXELS + random_below((case_tiles - 2) * TILE_PIXELS);
    start_case_stream();
    while (pk_index < trigger)
      @(negedge clk);
    if (alt_write_count > 1)
      pk_hold_tile_start = 1'b1;
    $display("bench: new thresholds from record %0d (tile %0d)", pk_index, pk_index / TILE_PIXELS);
    for (int i = 0; i < alt_write_count; i++)
      reg_write(alt_writes[i][33:24], alt_writes[i][23:0], 1'b0);
    pk_hold_tile_start = 1'b0;

    // table, zone map and halo model are refused while running
    halo_address = -1;
    for (int i = 0; i < write_count; i++)
      if (config_writes[i][33:24] >= REG_HALO_MODEL)
        halo_address = int'(config_writes[i][33:24]);
    if (halo_address < 0)
      fail("config: the case loads no halo model word");
    expect_refused_write(REG_AMP_TABLE + 10'd5, shadow[REG_AMP_TABLE + 10'd5] ^ 24'h000155, "AMP_TABLE");
    expect_refused_write(REG_ZONE_MAP + 10'd3,  shadow[REG_ZONE_MAP + 10'd3] ^ 24'h000005,  "ZONE_MAP");
    expect_refused_write(10'(halo_address),     shadow[halo_address] ^ 24'h0A5A5A,         "HALO_MODEL");

    // run cleared with tiles in flight: still not stopped
    while (pk_index < pk_limit)
      @(negedge clk);
    reg_read(REG_STATUS, stopped_before);
    reg_write(REG_CONTROL, 24'h0, 1'b0);
    reg_write_status(REG_AMP_TABLE + 10'd5, 24'h000ACE, status);
    reg_read(REG_STATUS, stopped_after);
    if (!stopped_after[9] && !status[ST_REFUSED])
      fail($sformatf("AMP_TABLE write accepted while buffers were busy (status %06h)", stopped_after));
    if (stopped_before[9] && status[ST_REFUSED])
      fail("AMP_TABLE write refused while stopped");
    if (status[ST_REFUSED])
      $display("bench: table write with run clear refused (status before %06h, after %06h)",
               stopped_before, stopped_after);
    else
      $display("bench: table write with run clear accepted (status before %06h, after %06h)",
               stopped_before, stopped_after);

    wait_case_done(3 * case_cycles());
    if (!alt_taken && tile_differs[case_tiles - 1])
      fail("config: no tile was processed with the new thresholds");

    // stopped: the table takes writes again
    for (int polls = 0; polls < 200 && !stopped_after[9]; polls++)
      reg_read(REG_STATUS, stopped_after);
    if (!stopped_after[9])
      fail("config: the block did not stop");
    reg_write(REG_AMP_TABLE + 10'd5, 24'h000BCD, 1'b0);
    reg_expect(REG_AMP_TABLE + 10'd5, 24'h000BCD, "AMP_TABLE written while stopped");
    reg_write(REG_CONTROL, 24'h1, 1'b0);
    check_counters();
  endtask

  // ===========================================================================
  // Core reset alone in mid-traffic
  // ===========================================================================

  task automatic check_halo_kept(input int samples, input string what);
    int checked;
    checked = 0;
    for (int i = 0; i < write_count && checked < samples; i++) begin
      logic [9:0] address;
      address = config_writes[i][33:24];
      if (address >= REG_HALO_MODEL && random_below(8) == 0) begin
        reg_expect(address, config_writes[i][23:0] & register_mask(address), what);
        checked = checked + 1;
      end
    end
  endtask

  task automatic test_core_reset();
    logic [7:0]  status;
    logic [23:0] data;
    int          cut_word;
    longint      release_cycle;

    load_case("workload");
    set_watchdog(3 * case_cycles());
    bench_reset();
    load_configuration();
    pk_valid_percent = 100;
    pc_ready_mode    = READY_RANDOM;
    pc_ready_percent = 80;
    start_case_stream();

    cut_word = 100 + random_below(700);
    while (word_index < cut_word)
      @(negedge clk);
    wait_clk(random_below(8));
    #(random_below(1000) * clk_period_ns / 1000.0);
    $display("bench: core reset at word %0d, record %0d", word_index, pk_index);
    rst_n = 1'b0;
    shadow_core_reset();

    // the node reports the core in reset and refuses commands at once
    wait_ring(8);
    poll_expect(8'h00, 8'h30, 8'h3E, "during the core reset");
    ring_packet(NODE_ADDRESS, OP_READ, REG_CONTROL, 24'h0);
    ring_poll(8'h00, status, data);
    if ({status[ST_REFUSED], status[ST_BUSY], status[ST_DONE]} != 3'b101)
      fail($sformatf("read during the core reset: status %02h, expected done and refused at once", status));
    ring_packet(NODE_ADDRESS, OP_WRITE, REG_SAT_THRESHOLD, 24'h000033);
    ring_wait_done("write during the core reset", status, data);
    if (!status[ST_REFUSED])
      fail($sformatf("write during the core reset was not refused (status %02h)", status));
    wait_ring(4);

    // release, with a record and a ring byte in the first cycle after it
    @(negedge clk);
    rst_n         = 1'b1;
    release_cycle = clk_cycle;
    release_packet();
    wait_clk(6);
    $display("bench: core reset released at cycle %0d, pk_ready high again at cycle %0d",
             release_cycle, pk_ready_cycle);

    // the remaining records of the frame are discarded out of frame
    for (int cycles = 0; pk_index < pk_limit; cycles++) begin
      if (cycles > 4 * record_count)
        fail($sformatf("records after the core reset are not taken (%0d of %0d)", pk_index, pk_limit));
      @(negedge clk);
    end
    wait_clk(20);
    poll_expect(8'h00, 8'h10, 8'h30, "sticky core_reset after the core reset");
    poll_expect(CLEAR_CORE_RESET, 8'h10, 8'h30, "poll that clears core_reset");
    poll_expect(8'h00, 8'h00, 8'h30, "after clearing core_reset");

    // configuration back at its defaults, the halo model kept
    reg_expect(REG_CONTROL,          24'h0,          "CONTROL after the core reset");
    reg_expect(REG_SAT_THRESHOLD,    SAT_DEFAULT,    "SAT_THRESHOLD after the core reset");
    reg_expect(REG_REMOVE_THRESHOLD, REMOVE_DEFAULT, "REMOVE_THRESHOLD after the core reset");
    reg_expect(REG_AMP_TABLE + 10'd20, 24'h0,        "AMP_TABLE after the core reset");
    reg_expect(REG_AMP_TABLE + 10'd31, 24'h0,        "AMP_TABLE after the core reset");
    reg_expect(REG_STATUS, STATUS_STOPPED | STATUS_OUT_OF_FRAME, "STATUS after the core reset");
    for (int address = REG_TILE_COUNT; address <= REG_FRAMING_ERRORS; address++)
      reg_expect(10'(address), 24'h0, "counter after the core reset");
    check_halo_kept(6, "halo model after the core reset");
    if (word_index != 0)
      fail("words left the block between the core reset and the new frame");

    // reload and send the frame again from its start
    load_configuration();
    pk_index = 0;
    wait_case_done(3 * case_cycles());
    check_counters();
  endtask

  // ===========================================================================
  // Ring reset alone in mid-traffic
  // ===========================================================================

  task automatic test_ring_reset();
    int cut_word;

    load_case("workload");
    set_watchdog(3 * case_cycles());
    bench_reset();
    load_configuration();
    pk_valid_percent = 90;
    pc_ready_mode    = READY_BURSTS;
    pc_ready_percent = 80;
    start_case_stream();

    cut_word = 100 + random_below(1500);
    while (word_index < cut_word)
      @(negedge clk);

    // reset in the middle of a foreign packet, with bytes arriving during it
    @(posedge ring_clk);
    foreign_packets(1);
    wait_ring(3);
    ring_rst_n = 1'b0;
    $display("bench: ring reset at word %0d", word_index);
    wait_ring(4);
    foreign_packets(1);
    ring_drain();
    wait_ring(4 + random_below(6));

    // A write starts in the first cycle after release. The synchronizer still
    // holds the node in reset, so its head is dropped and it never executes.
    @(posedge ring_clk);
    ring_packet(NODE_ADDRESS, OP_WRITE, REG_SAT_THRESHOLD, shadow[REG_SAT_THRESHOLD] ^ 24'h000015);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_drain();
    wait_ring(20);

    poll_expect(8'h00, 8'h00, 8'hFF, "status after the ring reset");
    reg_expect_shadow(REG_SAT_THRESHOLD,    "SAT_THRESHOLD after the ring reset");
    reg_expect_shadow(REG_CONTROL,          "CONTROL after the ring reset");
    reg_expect_shadow(REG_REMOVE_THRESHOLD, "REMOVE_THRESHOLD after the ring reset");
    reg_expect_shadow(REG_AMP_TABLE + 10'd12, "AMP_TABLE after the ring reset");
    check_halo_kept(3, "halo model after the ring reset");
    reg_write(REG_REMOVE_THRESHOLD, shadow[REG_REMOVE_THRESHOLD], 1'b0);

    wait_case_done(3 * case_cycles());
    check_counters();
    test_mode_resets();
  endtask

  // ===========================================================================
  // Resets in test mode
  // ===========================================================================

  // The block is stopped. Test mode also deselects the macros, so only the
  // ring node and the reset values are judged while it is set.
  task automatic test_mode_resets();
    ring_drain();
    wait_ring(6);
    @(negedge ring_clk);
    test_mode = 1'b1;
    $display("bench: test mode set");

    // pass-through with both resets high
    foreign_packets(4);
    ring_gap(2);
    ring_drain();

    // ring reset in mid-packet
    for (int i = 0; i < 4; i++)
      release_packet();
    wait_ring(3);
    ring_rst_n = 1'b0;
    wait_ring(4);
    ring_rst_n = 1'b1;
    ring_drain();
    wait_ring(4);
    poll_expect(8'h00, 8'h00, 8'hFF, "status after a ring reset in test mode");

    // core reset while stopped
    @(negedge clk);
    rst_n = 1'b0;
    shadow_core_reset();
    #(RESET_MINIMUM_NS);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(10);
    poll_expect(CLEAR_CORE_RESET, 8'h10, 8'h30, "core reset in test mode");

    // back to func once both histories are settled
    @(negedge ring_clk);
    test_mode = 1'b0;
    wait_ring(4);
    reg_expect(REG_CONTROL,          24'h0,          "CONTROL after a core reset in test mode");
    reg_expect(REG_SAT_THRESHOLD,    SAT_DEFAULT,    "SAT_THRESHOLD after a core reset in test mode");
    reg_expect(REG_REMOVE_THRESHOLD, REMOVE_DEFAULT, "REMOVE_THRESHOLD after a core reset in test mode");
    check_halo_kept(3, "halo model after resets in test mode");
    $display("bench: resets in test mode checked");
  endtask

  // ===========================================================================
  // Minimum-length resets during a ring-to-core write
  // ===========================================================================

  int sweep_outcome [0:2][0:1][0:2];

  task automatic random_ring_activity();
    int count;
    count = random_below(4);
    for (int i = 0; i < count; i++) begin
      case (random_below(4))
        0: foreign_packets(1);
        1: ring_packet(NODE_ADDRESS, OP_NONE, 10'(random_below(1024)), random_word());
        2: begin
          // partial write to the register under test
          ring_queue.push_back({1'b1, NODE_ADDRESS});
          ring_queue.push_back({1'b1, OP_WRITE, 6'd0});
          ring_queue.push_back({1'b1, REG_SAT_THRESHOLD[7:0]});
          ring_queue.push_back({1'b1, 8'h00});
          ring_gap(1);
        end
        default: begin
          logic [7:0]  status;
          logic [23:0] data;
          ring_poll(8'h00, status, data);
        end
      endcase
    end
    ring_gap(1);
    ring_drain();
  endtask

  task automatic wait_stopped();
    logic [23:0] status;
    status = 24'h0;
    for (int polls = 0; polls < 400 && !status[9]; polls++)
      reg_read(REG_STATUS, status);
    if (!status[9])
      fail($sformatf("the block did not stop (status %06h)", status));
  endtask

  // Kind 0 is a ring reset, 1 a core reset and 2 both. Target 0 is
  // SAT_THRESHOLD and target 1 a halo model word.
  task automatic sweep_step(input int kind, input int target, input int offset);
    logic        core;
    logic        ring;
    logic [9:0]  address;
    logic [9:0]  neighbour;
    logic [23:0] old_value;
    logic [23:0] new_value;
    logic [23:0] neighbour_value;
    logic [23:0] value;
    logic [7:0]  status;
    logic [23:0] data;
    int          outcome;

    ring = (kind != 1);
    core = (kind != 0);

    // known start values
    if (target == 0) begin
      address = REG_SAT_THRESHOLD;
      if (shadow[REG_CONTROL] != 24'h1)
        reg_write(REG_CONTROL, 24'h1, 1'b0);
      old_value = 24'(32 + random_below(96));
      reg_write(address, old_value, 1'b0);
      new_value = 24'(32 + random_below(96));
      if (new_value == old_value)
        new_value = old_value ^ 24'h40;
    end else begin
      address   = REG_HALO_MODEL + 10'(random_below(512));
      if (address[7:0] == NODE_ADDRESS)
        address = address ^ 10'h001;
      neighbour = address ^ 10'h001;
      reg_read(address, old_value);
      reg_read(neighbour, neighbour_value);
      data      = random_word();
      new_value = data[23:0];
      if (new_value == old_value)
        new_value = ~old_value;
    end

    // A node that leaves reset inside the packet must see its tail as a
    // foreign packet, so no byte of it may be the node address.
    for (int i = 0; i < 3; i++)
      if (new_value[8 * i +: 8] == NODE_ADDRESS)
        new_value[8 * i +: 8] = NODE_ADDRESS ^ 8'h01;

    // Random start state, then the write with a reset at an offset counted in
    // clk cycles from its first byte. The sweep runs from inside the packet to
    // past its completion.
    random_ring_activity();
    @(posedge ring_clk);
    ring_packet(NODE_ADDRESS, OP_WRITE, address, new_value);
    @(negedge ring_clk);
    wait_clk(offset);
    #(random_below(1000) * clk_period_ns / 1000.0);
    if (core) rst_n      = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    if (ring_queue.size() == 0)
      release_packet();
    if (core) rst_n      = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    if (core) shadow_core_reset();
    ring_drain();
    wait_ring(30);

    // node status
    ring_poll(CLEAR_STICKY, status, data);
    // With both resets the node may come out of reset after the core does, so
    // core_reset is not judged then.
    if (status[ST_CORE_IN_RESET] || status[ST_BUSY] || status[ST_OVERRUN] ||
        (kind != 2 && status[ST_CORE_RESET] != core))
      fail($sformatf("reset kind %0d at offset %0d: node status %02h", kind, offset, status));
    if (kind == 1 && !status[ST_DONE])
      fail($sformatf("core reset at offset %0d: the write in flight did not complete (status %02h)",
                     offset, status));

    // old or new, or the default after a core reset, and nothing else
    reg_read(address, value);
    if (target == 0 && core) begin
      if (value !== SAT_DEFAULT)
        fail($sformatf("core reset at offset %0d: SAT_THRESHOLD reads 0x%06h, expected the default", offset, value));
      outcome = 2;
    end else if (value === old_value) begin
      outcome = 0;
    end else if (value === new_value) begin
      outcome = 1;
    end else begin
      fail($sformatf("reset kind %0d at offset %0d: 0x%03h reads 0x%06h, neither old 0x%06h nor new 0x%06h",
                     kind, offset, address, value, old_value, new_value));
      outcome = 0;
    end
    sweep_outcome[kind][target][outcome] += 1;
    shadow_write(address, value);

    if (target == 0) begin
      reg_expect_shadow(REG_CONTROL,          "CONTROL after a reset during a write");
      reg_expect_shadow(REG_REMOVE_THRESHOLD, "REMOVE_THRESHOLD after a reset during a write");
    end else begin
      reg_expect(neighbour, neighbour_value, "neighbouring halo word after a reset during a write");
    end
  endtask

  task automatic test_reset_sweep();
    int offsets;
    offsets = 64;
    load_case("sticky");
    set_watchdog(3000000);
    bench_reset();

    // random traffic throughout, the output is not judged
    random_tile      = 139;
    random_pixel     = random_below(TILE_PIXELS);
    next_random_record();
    pk_valid_percent = 80;
    pk_mode          = PK_RANDOM;
    pc_mode          = PC_IGNORE;
    pc_ready_mode    = READY_BURSTS;
    pc_ready_percent = 70;

    for (int kind = 0; kind < 3; kind++)
      for (int target = 0; target < 2; target++)
        for (int outcome = 0; outcome < 3; outcome++)
          sweep_outcome[kind][target][outcome] = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < offsets; offset++)
        sweep_step(kind, 0, offset);

    // the halo model takes writes only while stopped
    reg_write(REG_CONTROL, 24'h0, 1'b0);
    wait_stopped();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < offsets; offset++)
        sweep_step(kind, 1, offset);

    for (int kind = 0; kind < 3; kind++)
      $display("bench: reset kind %0d: register old %0d new %0d default %0d, halo old %0d new %0d",
               kind, sweep_outcome[kind][0][0], sweep_outcome[kind][0][1], sweep_outcome[kind][0][2],
               sweep_outcome[kind][1][0], sweep_outcome[kind][1][1]);

    // both resets together from the random state, then a clean case
    pk_mode = PK_IDLE;
    @(negedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    shadow_core_reset();
    wait_ring(30);
    poll_expect(CLEAR_STICKY, 8'h00, 8'h2E, "after both resets");
    set_watchdog(3 * case_cycles());
    load_configuration();
    pk_valid_percent = 90;
    pc_ready_percent = 90;
    start_case_stream();
    wait_case_done(3 * case_cycles());
    check_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 13.333;
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    if ($value$plusargs("seed=%d", seed))
      seed = seed * 7919 + 17;
    random_state  = 32'(seed) ^ 32'h9E3779B9;
    if (random_state == 0)
      random_state = 32'h1;
    void'(random_word());
    ring_phase_ns = real'(random_below(50000)) / 1000.0;
    $display("bench: test %s, clk period %.3f ns, ring_clk phase %.3f ns", test_name, clk_period_ns, ring_phase_ns);

    start_clocks();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "frame":        begin
        test_frame();
        test_removal_count();
      end
      "edges":        test_small("edges");
      "sticky":       begin
        test_small("sticky");
        test_framing();
      end
      "overflow":     begin
        test_small("overflow");
        test_list_order();
      end
      "config":       test_config();
      "kill":         test_kill();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "reset_sweep":  test_reset_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bench: %0d records sent, %0d words received, %0d ring bytes passed, %0d clk cycles",
             pk_transfers, pc_transfers, ring_bytes_passed, clk_cycle);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
