// =============================================================================
// scan_shift_tb.sv    Scan chain shift of the placed netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int      CHAINS       = 8;
  localparam realtime PERIOD       = 50ns;
  localparam realtime SETTLE       = 1ns;

  // A 31-bit window of a maximal 31-bit sequence occurs once in its period,
  // so one window seen at scan_out fixes the delay of the chain.
  localparam int      WINDOW       = 31;
  localparam int      VERIFY_BITS  = 128;
  localparam int      HISTORY      = 65536;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        pk_valid       = 1'b0;
  logic [71:0] pk_data        = '0;
  logic        pk_ready;
  logic        pc_valid;
  logic [75:0] pc_data;
  logic        pc_ready       = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode      = 1'b1;
  logic        scan_en        = 1'b1;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  // Resets stay inactive. In test mode they reach the registers straight from
  // the pins, but as synchronous inputs that the scan multiplexer bypasses.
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
  // Chain state
  // ===========================================================================

  logic [30:0]       sequence_state [CHAINS];
  logic [CHAINS-1:0] in_history     [HISTORY];
  logic [30:0]       out_window     [CHAINS];
  int                known_run      [CHAINS];
  int                length         [CHAINS];
  int                checked        [CHAINS];
  bit                failed         [CHAINS];

  int scan_flops;
  int shift;

  // Next bit of a chain's sequence, x^31 + x^28 + 1
  function automatic logic next_bit(input int chain);
    logic bit_out;
    bit_out = sequence_state[chain][30] ^ sequence_state[chain][27];
    sequence_state[chain] = {sequence_state[chain][29:0], bit_out};
    return bit_out;
  endfunction

  task automatic fail_chain(input int chain, input string message);
    if (!failed[chain])
      $display("scan: chain %0d FAIL %s", chain, message);
    failed[chain] = 1'b1;
  endtask

  // Position of the sequence whose last WINDOW bits equal the output window
  function automatic int find_window(input int chain, input int last);
    logic [30:0] window;
    window = '0;
    for (int index = 0; index <= last; index++) begin
      window = {window[29:0], in_history[index][chain]};
      if (index >= WINDOW - 1 && window === out_window[chain])
        return index;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Observation
  // ===========================================================================

  // After n rising edges a chain of L flops shows bit n - L of its sequence,
  // bit 0 being the one presented before the first edge.
  task automatic observe(input int chain);
    logic value;
    logic expected;
    int   position;

    value = scan_out[chain];
    if (failed[chain]) begin
      // Decided
    end else if (length[chain] >= 0) begin
      expected = in_history[shift - length[chain]][chain];
      if (value === expected)
        checked[chain] = checked[chain] + 1;
      else
        fail_chain(chain, $sformatf("length %0d, bit %0d of the sequence came out as %b, expected %b",
                                    length[chain], shift - length[chain], value, expected));
    end else if (value !== 1'b0 && value !== 1'b1) begin
      known_run[chain] = 0;
    end else begin
      out_window[chain] = {out_window[chain][29:0], value};
      known_run[chain]  = known_run[chain] + 1;
      position = known_run[chain] >= WINDOW ? find_window(chain, shift) : -1;
      if (position >= 0) begin
        length[chain]  = shift - position;
        checked[chain] = WINDOW;
      end
    end
  endtask

  function automatic bit decided(input int chain);
    return failed[chain] || (length[chain] >= 0 && checked[chain] >= VERIFY_BITS);
  endfunction

  // Every unlocked chain holds at most the scan flops that no locked chain
  // holds, so its window must have appeared by then.
  function automatic int shift_limit();
    int limit;
    limit = scan_flops + WINDOW + 1;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] >= 0)
        limit = limit - length[chain];
    return limit;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  initial begin
    bit done;
    int passed;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "scan: +scan_flops=N is required");
    end
    if (scan_flops + WINDOW + VERIFY_BITS + 2 > HISTORY) begin
      $fatal(1, "scan: %0d scan flops exceed the bench history", scan_flops);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = (31'h2A5F_1C3B + 31'h0123_4567 * chain) | 31'd1;
      out_window[chain]     = '0;
      known_run[chain]      = 0;
      length[chain]         = -1;
      checked[chain]        = 0;
      failed[chain]         = 1'b0;
    end

    shift = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      in_history[0][chain] = next_bit(chain);
    scan_in = in_history[0];

    // clk rises a quarter period in and ring_clk half a period in, so the
    // two domains never share an edge; both have fallen when scan_in moves.
    done = 1'b0;
    while (!done) begin
      #(PERIOD / 4) clk      = 1'b1;
      #(PERIOD / 4) ring_clk = 1'b1;
      #(PERIOD / 4) clk      = 1'b0;
      #(PERIOD / 4 - SETTLE) ring_clk = 1'b0;
      shift = shift + 1;

      for (int chain = 0; chain < CHAINS; chain++)
        in_history[shift][chain] = next_bit(chain);
      scan_in = in_history[shift];
      #(SETTLE);

      for (int chain = 0; chain < CHAINS; chain++)
        observe(chain);

      if (shift > shift_limit())
        for (int chain = 0; chain < CHAINS; chain++)
          if (length[chain] < 0)
            fail_chain(chain, $sformatf("sequence not seen at scan_out[%0d] in %0d shifts",
                                        chain, shift));

      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        if (!decided(chain))
          done = 1'b0;
      if (shift + 1 >= HISTORY)
        done = 1'b1;
    end

    // ===========================================================================
    // Result
    // ===========================================================================

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!failed[chain] && length[chain] >= 0 && checked[chain] >= VERIFY_BITS) begin
        $display("scan: chain %0d length %0d pass, %0d bits compared", chain, length[chain],
                 checked[chain]);
        passed = passed + 1;
      end else if (!failed[chain]) begin
        fail_chain(chain, $sformatf("undecided after %0d shifts", shift));
      end
    end
    $display("scan: %0d shifts of 50 ns, %0d of %0d chains intact", shift, passed, CHAINS);
    $finish;
  end

endmodule
