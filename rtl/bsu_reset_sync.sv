// ==========================================================================
// bsu_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==========================================================================

module bsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic rst_n_sync;

  // Assertion and release both pass the two stages, so the reset is a
  // plain synchronous input to every register of the domain.
  bsu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Tester drives the reset directly in test mode
  assign reset = test_mode ? !rst_n : !rst_n_sync;

endmodule
