// ============================================================================
// eco_logic.sv
// Width rule logic patched onto the netlist of bsu
// ============================================================================

module bsu_eco_logic (
  // Register ring
  input  logic              core_reset,
  input  logic              cmd_valid,
  input  logic              cmd_write,
  input  logic [9:0]        cmd_addr,
  input  logic [3:0]        cmd_wdata,
  input  logic              core_busy,
  input  logic              rsp_valid,
  input  logic              halo_response,
  input  logic [3:0]        width_window,
  input  logic [3:0]        bundle_rdata,
  output logic [3:0]        width_window_next,
  output logic [3:0]        bundle_rdata_next,

  // Tile record in HALO
  input  logic [1:0]        engine_buffer,
  input  logic [2:0][3:0]   record_width_window,
  input  logic [2:0][12:0]  record_remove_threshold,

  // Stage M
  input  logic              m_valid,
  input  logic              m_own,
  input  logic              cand_slot,
  input  logic [5:0]        cand_width,
  input  logic [1:0][5:0]   word_width,
  output logic [5:0]        cand_width_next,

  // Stages U and W
  input  logic [1:0]        u_attenuated,
  input  logic [1:0][5:0]   u_word_width,
  input  logic [1:0][12:0]  new_amplitude,
  input  logic [1:0]        removed,
  input  logic [1:0]        amplitude_bit0,
  input  logic [1:0]        kill,
  output logic [1:0]        attenuated_next,
  output logic [1:0]        removed_next,
  output logic [1:0]        amplitude_bit0_next,
  output logic [1:0]        kill_next
);

  localparam logic [9:0] ADDR_WIDTH_WINDOW = 10'h003;

  logic        window_addressed;
  logic        window_read;
  logic [3:0]  window;
  logic [1:0][6:0] width_difference;
  logic [1:0][5:0] width_distance;
  logic [12:0] threshold;
  logic [1:0]  width_match;
  logic [1:0]  floor_needed;

  // --------------------------------------------------------------------------
  // Window register and read-back
  // --------------------------------------------------------------------------

  assign window_addressed = (cmd_addr == ADDR_WIDTH_WINDOW);

  always_comb begin
    width_window_next = width_window;
    if (core_reset) begin
      width_window_next = 4'd0;
    end else if (cmd_valid && cmd_write && window_addressed) begin
      width_window_next = cmd_wdata;
    end
  end

  // core_busy is the one-hot bit of CORE_BUSY in the netlist's recoded state
  assign window_read       = core_busy && rsp_valid && !halo_response && window_addressed;
  assign bundle_rdata_next = bundle_rdata | ({4{window_read}} & width_window);

  // --------------------------------------------------------------------------
  // Tile record and stage M
  // --------------------------------------------------------------------------

  // Buffer 3 does not exist. The synthesized netlist reads it as buffer 2,
  // and the equivalence check compares against that netlist.
  always_comb begin
    case (engine_buffer)
      2'd0:    window = record_width_window[0];
      2'd1:    window = record_width_window[1];
      default: window = record_width_window[2];
    endcase
  end

  always_comb begin
    case (engine_buffer)
      2'd0:    threshold = record_remove_threshold[0];
      2'd1:    threshold = record_remove_threshold[1];
      default: threshold = record_remove_threshold[2];
    endcase
  end

  assign cand_width_next = (m_valid && m_own) ? word_width[cand_slot] : cand_width;

  // --------------------------------------------------------------------------
  // Stages U and W
  // --------------------------------------------------------------------------

  // The width rule reads the word as registered in u_word, with the
  // candidate width of its walk (cand_width changes only behind an own word,
  // which is never updated). The RTL's two compares against the widths plus
  // the window are written here as the difference of the widths against
  // the window: the difference is taken from registers at the start of
  // stage U, and the window, which comes through the tile record's select,
  // meets only a 4-bit compare. In run E15 the window's path through the
  // RTL's additions, on long wires, missed setup into amplitude bit 0 by
  // 0.56 ns. For a negative difference d, -d <= window is ~d < window, so
  // the difference's bits are inverted by its sign and no negation is built.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign width_difference[s] = {1'b0, u_word_width[s]} - {1'b0, cand_width};
    assign width_distance[s]   = width_difference[s][5:0] ^ {6{width_difference[s][6]}};
    assign width_match[s]      = (width_distance[s][5:4] == 2'b00)
                              && ((width_distance[s][3:0] < window)
                                  || (!width_difference[s][6] && (width_distance[s][3:0] == window)));
    // new_amplitude is the subtraction's result of the netlist of bsu, so
    // the floor is a zero test behind it
    assign floor_needed[s] = (new_amplitude[s] == 13'd0) && !width_match[s] && (threshold != 13'd0);
  end

  // removed and kill arrive as the base's threshold compare, so the rule only
  // gates them with the width match
  assign removed_next        = removed & width_match;
  assign kill_next           = kill & width_match;
  assign attenuated_next     = u_attenuated | (removed & ~width_match);
  assign amplitude_bit0_next = amplitude_bit0 | floor_needed;

endmodule
