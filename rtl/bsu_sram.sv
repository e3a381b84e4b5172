// ============================================================================
// bsu_sram.sv
// Dual-port SRAM macro with read capture registers
// ============================================================================

module bsu_sram (
  input  logic        clk,
  input  logic        test_mode,

  // Port 0, read and write
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0_q,

  // Port 1, read only
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1_q
);

  logic        csb0_pin;
  logic        csb1_pin;
  logic        read0_issued;
  logic        read1_issued;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // Macro deselected in test mode
  assign csb0_pin = csb0 | test_mode;
  assign csb1_pin = csb1 | test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_pin),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_pin),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read tracking
  always_ff @(posedge clk) begin
    read0_issued <= !csb0_pin && web0;
    read1_issued <= !csb1_pin;
  end

  // Capture registers, loaded only after a read
  always_ff @(posedge clk) begin
    if (read0_issued) begin
      dout0_q <= dout0;
    end
    if (read1_issued) begin
      dout1_q <= dout1;
    end
  end

endmodule
