// ============================================================================
// ccp_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

// With ASSERT_DELAY > 0 the reset begins that many edges after the
// synchronized pin and ends one edge after it. It then comes from a register
// of its own, so the reset tree does not start at the synchronizer. The
// synchronized pin is given out as rst_soon, so that a register of another
// clock can act on a reset before it begins.
module ccp_reset_sync #(
  parameter int ASSERT_DELAY = 0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_soon
);

  logic synced;
  logic held;

  // Assertion is synchronized too, so rst changes only after a clock edge
  ccp_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n_pin),
    .q   (synced)
  );

  if (ASSERT_DELAY > 0) begin : g_delay
    logic [ASSERT_DELAY-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= synced;
      for (int k = 1; k < ASSERT_DELAY; k++) begin
        stage[k] <= stage[k-1] & synced;
      end
    end

    assign held = stage[ASSERT_DELAY-1];
  end else begin : g_no_delay
    assign held = synced;
  end

  assign rst      = test_mode ? ~rst_n_pin : held;
  assign rst_soon = test_mode ? ~rst_n_pin : synced;

endmodule
