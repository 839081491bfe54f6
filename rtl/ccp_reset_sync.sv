// ============================================================================
// ccp_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module ccp_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic synced;

  // Assertion is synchronized too, so rst changes only after a clock edge
  ccp_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n_pin),
    .q   (synced)
  );

  assign rst = test_mode ? ~rst_n_pin : synced;

endmodule
