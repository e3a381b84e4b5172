// ==========================================================================
// bsu_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==========================================================================

module bsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic reset
);

  logic rst_n_sync;
  logic rst_n_late;

  // Assertion and release both pass the two stages, so the reset is a
  // plain synchronous input to every register of the domain.
  bsu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Third stage, for the assertion of the domain's reset only
  always_ff @(posedge clk) begin
    rst_n_late <= rst_n_sync;
  end

  // The port registers take the reset one edge before the rest of the
  // domain, so no port shows ready or valid in the cycle before the edge at
  // which the logic behind it is reset. Both are released together, at the
  // second stage.
  assign port_reset = test_mode ? !rst_n : !rst_n_sync;
  assign reset      = test_mode ? !rst_n : !(rst_n_sync || rst_n_late);

endmodule
