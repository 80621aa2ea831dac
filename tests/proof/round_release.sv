// ============================================================================
// round_release.sv    BF16 rounding of the release 1.1 depth pass
// ============================================================================

module round_release (
  input  logic        clk,
  input  logic [31:0] entry,
  output logic [15:0] increment
);

  `include "round_bf16_release.svh"

  // Registered like the keyframe read, so both sides answer one cycle late
  always_ff @(posedge clk) begin
    increment <= round_bf16(entry);
  end

endmodule
