// =============================================================================
// sram_blackbox.v    Deselected SRAM macro for the scan shift bench
// =============================================================================

// Test mode deselects every macro and no macro pin lies on a scan chain, so
// the shift bench needs only the ports. The kit model is not used: Icarus
// rejects it as delivered.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = {32{1'bx}};
  assign dout1 = {32{1'bx}};

endmodule
