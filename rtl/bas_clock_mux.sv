// ============================================================================
// bas_clock_mux.sv    Static clock select for test
// ============================================================================

// The kit has no mux cell. select is static (test_mode), so a plain AND-OR
// needs no glitch protection.
module bas_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_b : clk_a;

endmodule
