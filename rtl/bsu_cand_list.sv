// ============================================================================
// bsu_cand_list.sv
// Sorted candidate list bank with kill and select
// ============================================================================

module bsu_cand_list #(
  parameter int LIST_DEPTH = 96
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,

  // Insertion from ingest
  input  logic        insert_valid,
  input  logic [12:0] insert_amplitude,
  input  logic [8:0]  insert_pixel,
  input  logic        insert_slot,
  output logic        dropped,

  // Kill broadcast, both slots of one pixel
  input  logic [8:0]  kill_pixel,
  input  logic [1:0]  kill_valid,

  // First-live select
  input  logic        select,
  output logic        select_valid,
  output logic [12:0] select_amplitude,
  output logic [8:0]  select_pixel,
  output logic        select_slot
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (LIST_DEPTH + GROUP - 1) / GROUP;
  localparam int LAST   = LIST_DEPTH - 1;

  logic                   gated_clk;
  logic                   insert_active;
  logic [12:0]            new_amplitude;
  logic                   new_live;

  logic [12:0]            amplitude [LIST_DEPTH];
  logic [8:0]             pixel     [LIST_DEPTH];
  logic [LIST_DEPTH-1:0]  slot;
  logic [LIST_DEPTH-1:0]  live;

  logic [LIST_DEPTH-1:0]  greater;
  logic [LIST_DEPTH-1:0]  load;
  logic [LIST_DEPTH-1:0]  kill_hit;
  logic [LIST_DEPTH-1:0]  first;

  logic [GROUPS*GROUP-1:0] live_padded;
  logic [GROUPS-1:0]       group_live;
  logic [GROUPS-1:0]       earlier_group;
  logic [GROUPS*GROUP-1:0] earlier_in_group;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Clear covers the core reset, so the gate is open during reset.
  bsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | insert_valid | (|kill_valid) | select),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // Ripple compare from the low bit up. Written as gates, it maps to about
  // two cells a bit instead of a carry-lookahead adder in every entry.
  function automatic logic above(input logic [12:0] a, input logic [12:0] b);
    logic result;
    result = 1'b0;
    for (int k = 0; k < 13; k++) begin
      result = (a[k] & ~b[k]) | (~(a[k] ^ b[k]) & result);
    end
    return result;
  endfunction

  // A clear loads every entry from the insertion bus forced to zero, so it
  // costs no gate per entry bit.
  assign insert_active = insert_valid & !clear;
  assign new_amplitude = clear ? 13'd0 : insert_amplitude;
  assign new_live      = !clear;
  assign dropped       = insert_active & (amplitude[LAST] != 13'd0);

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_order
    // Ties rank behind the entries already held
    assign greater[i] = insert_active & above(insert_amplitude, amplitude[i]);
    assign load[i]    = clear | greater[i];
  end

  // --------------------------------------------------------------------------
  // Kill compare
  // --------------------------------------------------------------------------

  // Both kills of a cycle name the two slots of one pixel
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_kill
    assign kill_hit[i] = (pixel[i] == kill_pixel) & kill_valid[slot[i]];
  end

  // --------------------------------------------------------------------------
  // First-live select
  // --------------------------------------------------------------------------

  assign live_padded = {{(GROUPS*GROUP-LIST_DEPTH){1'b0}}, live};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_live[g] = |live_padded[g*GROUP +: GROUP];
    if (g == 0) begin : g_top
      assign earlier_group[g] = 1'b0;
    end else begin : g_rest
      assign earlier_group[g] = |group_live[g-1:0];
    end
    for (genvar j = 0; j < GROUP; j++) begin : g_member
      if (j == 0) begin : g_lead
        assign earlier_in_group[g*GROUP+j] = earlier_group[g];
      end else begin : g_follow
        assign earlier_in_group[g*GROUP+j] = earlier_group[g] | (|live_padded[g*GROUP +: j]);
      end
    end
  end

  assign first        = live & ~earlier_in_group[LIST_DEPTH-1:0];
  assign select_valid = |group_live;

  always_comb begin
    select_amplitude = 13'd0;
    select_pixel     = 9'd0;
    select_slot      = 1'b0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      select_amplitude = select_amplitude | (amplitude[i] & {13{first[i]}});
      select_pixel     = select_pixel | (pixel[i] & {9{first[i]}});
      select_slot      = select_slot | (slot[i] & first[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // One-hot choice of the entry above, the new return or the entry itself.
  // Entries below the insertion point move down one place.
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_entry
    logic [23:0] above_entry;
    logic [23:0] current;
    logic [23:0] fresh;
    logic [23:0] next;
    logic        take_above;
    logic        take_new;
    logic        keep;

    assign current = {amplitude[i], pixel[i], slot[i], live[i] & !kill_hit[i] & !(select & first[i])};
    assign fresh   = {new_amplitude, insert_pixel, insert_slot, new_live};
    if (i == 0) begin : g_head
      assign above_entry = fresh;
      assign take_above  = 1'b0;
    end else begin : g_body
      assign above_entry = {amplitude[i-1], pixel[i-1], slot[i-1], live[i-1]};
      assign take_above  = greater[i-1];
    end
    assign take_new = load[i] & !take_above;
    assign keep     = !load[i];
    assign next     = ({24{take_above}} & above_entry) | ({24{take_new}} & fresh) | ({24{keep}} & current);

    always_ff @(posedge gated_clk) begin
      amplitude[i] <= next[23:11];
      pixel[i]     <= next[10:2];
      slot[i]      <= next[1];
      live[i]      <= next[0];
    end
  end

endmodule
