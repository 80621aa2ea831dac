// ============================================================================
// rounding_miter.v    Keyframe read against the release 1.1 rounding
// ============================================================================

// bas_cholesky is the elaborated RTL with keyframe_entries cut into an input.
// Each entry is a port of its own, so a counterexample reads by entry.
module rounding_miter (
  input  wire        clk,
  input  wire [31:0] entry0, entry1, entry2, entry3, entry4, entry5,
  output wire [15:0] split0, split1, split2, split3, split4, split5,
  output wire [15:0] released0, released1, released2, released3, released4, released5,
  output wire        equal
);

  wire [191:0] entries  = {entry5, entry4, entry3, entry2, entry1, entry0};
  wire [95:0]  split;
  wire [95:0]  released;

  bas_cholesky u_split (
    .clk              (clk),
    .keyframe_entries (entries),
    .depth_increments (split)
  );

  genvar u;
  generate
    for (u = 0; u < 6; u = u + 1) begin : g_entry
      round_release u_released (
        .clk       (clk),
        .entry     (entries[32*u +: 32]),
        .increment (released[16*u +: 16])
      );
    end
  endgenerate

  assign {split5, split4, split3, split2, split1, split0}                   = split;
  assign {released5, released4, released3, released2, released1, released0} = released;
  assign equal = split == released;

endmodule
