// ============================================================================
// bas_reset_sync.sv   Reset synchroniser, both edges
// ============================================================================

// The stages have no reset of their own. Assertion passes through both
// stages as well as release, because every flop downstream resets
// synchronously and must see one registered reset.
module bas_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
  end

  // Scan bypass
  assign rst_out = test_mode ? ~rst_n_in : held;

endmodule
