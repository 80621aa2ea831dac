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

  logic reset_in;
  logic test_mode_n;
  logic meta;
  logic held;

  INVx1_ASAP7_75t_R u_reset_invert (
    .A (rst_n_in),
    .Y (reset_in)
  );

  always_ff @(posedge clk) begin
    meta <= reset_in;
    held <= meta;
  end

  // The scan bypass is built from kit cells that synthesis keeps, so case
  // analysis on test_mode closes it at u_bypass outside test.
  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in),
    .B1 (test_mode_n),
    .B2 (held),
    .Y  (rst_out)
  );

endmodule
