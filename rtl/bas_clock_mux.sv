// ============================================================================
// bas_clock_mux.sv    Static clock select for test
// ============================================================================

// The kit has no mux cell. select is static (test_mode), so a plain AND-OR
// needs no glitch protection. It is built from kit cells, which synthesis
// keeps, so that case analysis on select stops the unselected clock at
// u_and_or and the layout flow finds the mux by that name.
module bas_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_and_or (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
