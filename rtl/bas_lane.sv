// ============================================================================
// bas_lane.sv         BF16 multiply, FP32 accumulate lane
// ============================================================================

module bas_lane
  import bas_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 en,
  input  logic                 in_valid,
  input  logic [15:0]          op_a,
  input  logic [15:0]          op_b,
  input  logic                 first,
  input  logic                 last,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int SIDE_WIDTH = TAG_WIDTH + 2;

  // ==========================================================================
  // Lane operand register
  // ==========================================================================

  logic                  operand_valid;
  logic [15:0]           operand_a;
  logic [15:0]           operand_b;
  logic [SIDE_WIDTH-1:0] operand_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else if (en) begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      operand_a    <= op_a;
      operand_b    <= op_b;
      operand_side <= {tag, last, first};
    end
  end

  // ==========================================================================
  // Product
  // ==========================================================================

  logic        product_valid;
  logic [31:0] product;

  bas_bf16_mul u_multiply (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (operand_valid),
    .a         (operand_a),
    .b         (operand_b),
    .out_valid (product_valid),
    .y         (product)
  );

  logic [SIDE_WIDTH-1:0] multiply_side [BF16_MUL_LATENCY];

  always_ff @(posedge clk) begin
    if (en) begin
      multiply_side[0] <= operand_side;
      for (int i = 1; i < BF16_MUL_LATENCY; i++) begin
        multiply_side[i] <= multiply_side[i-1];
      end
    end
  end

  logic product_first;

  assign product_first = multiply_side[BF16_MUL_LATENCY-1][0];

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // The products of one sum arrive exactly LANE_SPACING cycles apart, the
  // adder latency, so each later product meets the running sum of its chain
  // at the adder output. A first product is added to -0, which is exact.
  logic                  sum_valid;
  logic [31:0]           sum;
  logic                  sum_last;
  logic [SIDE_WIDTH-1:0] add_side [FP32_ADD_LATENCY];
  logic [31:0]           addend;

  assign sum_last = add_side[FP32_ADD_LATENCY-1][1];
  assign addend   = product_first ? 32'h8000_0000 : sum;

  bas_fp32_add u_accumulate (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (product_valid),
    .a         (product),
    .b         (addend),
    .out_valid (sum_valid),
    .y         (sum)
  );

  always_ff @(posedge clk) begin
    if (en) begin
      add_side[0] <= multiply_side[BF16_MUL_LATENCY-1];
      for (int i = 1; i < FP32_ADD_LATENCY; i++) begin
        add_side[i] <= add_side[i-1];
      end
    end
  end

  // ==========================================================================
  // Spacing check
  // ==========================================================================

  // Without a store for open sums, a later product that finds no running
  // sum at the adder output, or a finished one, would add to the wrong sum.
  logic spacing_broken;

  assign spacing_broken = en & product_valid & ~product_first & ~(sum_valid & ~sum_last);

  a_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0) !spacing_broken);

  // ==========================================================================
  // Finished sums
  // ==========================================================================

  assign out_valid = sum_valid & sum_last;
  assign out_sum   = sum;
  assign out_tag   = add_side[FP32_ADD_LATENCY-1][SIDE_WIDTH-1:2];

endmodule
