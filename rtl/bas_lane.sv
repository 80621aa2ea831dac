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
  input  logic [1:0]           slot,
  input  logic                 first,
  input  logic                 last,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int SIDE_WIDTH = TAG_WIDTH + 4;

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
      operand_side <= {tag, last, first, slot};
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

  logic [1:0] product_slot;
  logic       product_first;

  assign product_slot  = multiply_side[BF16_MUL_LATENCY-1][1:0];
  assign product_first = multiply_side[BF16_MUL_LATENCY-1][2];

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // The sum of a slot comes from the adder output when the previous product
  // of that slot left the adder this cycle (spacing LANE_SPACING), else from
  // its slot register. A first product is added to -0, which is exact.
  logic                  sum_valid;
  logic [31:0]           sum;
  logic [SIDE_WIDTH-1:0] add_side [FP32_ADD_LATENCY];
  logic [1:0]            add_busy;
  logic [1:0]            sum_slot;
  logic [31:0]           slot_sum [LANE_SLOTS];
  logic [31:0]           running;
  logic [31:0]           addend;

  assign sum_slot = add_side[FP32_ADD_LATENCY-1][1:0];
  assign running  = (sum_valid && sum_slot == product_slot) ? sum : slot_sum[product_slot];
  assign addend   = product_first ? 32'h8000_0000 : running;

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
      if (sum_valid) begin
        slot_sum[sum_slot] <= sum;
      end
    end
  end

  // ==========================================================================
  // Spacing check
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      add_busy <= '0;
    end else if (en) begin
      add_busy <= {add_busy[0], product_valid};
    end
  end

  logic spacing_hazard;

  assign spacing_hazard = en & product_valid & ~product_first
                        & ((add_busy[0] & (add_side[0][1:0] == product_slot))
                         | (add_busy[1] & (add_side[1][1:0] == product_slot)));

  a_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0) !spacing_hazard);

  // ==========================================================================
  // Finished sums
  // ==========================================================================

  assign out_valid = sum_valid & add_side[FP32_ADD_LATENCY-1][3];
  assign out_sum   = sum;
  assign out_tag   = add_side[FP32_ADD_LATENCY-1][SIDE_WIDTH-1:4];

endmodule
