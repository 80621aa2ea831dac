// ============================================================================
// bas_unit_tb.sv      Vector testbench for one arithmetic primitive
// ============================================================================

`timescale 1ns/1ps

module bas_unit_tb;

  import bas_pkg::*;

  // Unit under test: add, mul, bf16_mul, rcp, rsqrt or exp
  parameter string UNIT       = "add";
  parameter int    MAX_VECTORS = 1 << 18;

  localparam int LATENCY =
      (UNIT == "add")      ? FP32_ADD_LATENCY :
      (UNIT == "mul")      ? FP32_MUL_LATENCY :
      (UNIT == "bf16_mul") ? BF16_MUL_LATENCY :
      (UNIT == "rcp")      ? RCP_LATENCY :
      (UNIT == "rsqrt")    ? RSQRT_LATENCY :
                             EXP_LATENCY;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        en = 1'b0;
  logic        in_valid = 1'b0;
  logic        ready;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        out_valid;
  logic [31:0] y;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  if (UNIT == "add") begin : g_add
    assign ready = 1'b1;
    bas_fp32_add u_dut (.clk, .rst, .en, .in_valid, .a, .b, .out_valid, .y);
  end else if (UNIT == "mul") begin : g_mul
    assign ready = 1'b1;
    bas_fp32_mul u_dut (.clk, .rst, .en, .in_valid, .a, .b, .out_valid, .y);
  end else if (UNIT == "bf16_mul") begin : g_bf16_mul
    assign ready = 1'b1;
    bas_bf16_mul u_dut (.clk, .rst, .en, .in_valid, .a(a[15:0]), .b(b[15:0]), .out_valid, .y);
  end else if (UNIT == "rcp") begin : g_rcp
    assign ready = 1'b1;
    bas_fp32_rcp u_dut (.clk, .rst, .en, .in_valid, .a, .out_valid, .y);
  end else if (UNIT == "rsqrt") begin : g_rsqrt
    // Host of the steps, as lane 0 of the Cholesky unit: an operand
    // register, the multiplier, and the adder for a subtraction
    logic                        step_valid;
    logic                        step_subtract;
    logic [31:0]                 step_a;
    logic [31:0]                 step_b;
    logic                        operand_valid;
    logic                        operand_subtract;
    logic [31:0]                 operand_a;
    logic [31:0]                 operand_b;
    logic [FP32_MUL_LATENCY-1:0] subtract_line;
    logic                        product_valid;
    logic [31:0]                 product;
    logic                        product_subtract;
    logic                        sum_valid;
    logic [31:0]                 sum;

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else if (en) begin
        operand_valid <= step_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        operand_a        <= step_a;
        operand_b        <= step_b;
        operand_subtract <= step_subtract;
        subtract_line    <= {subtract_line[FP32_MUL_LATENCY-2:0], operand_subtract};
      end
    end

    assign product_subtract = subtract_line[FP32_MUL_LATENCY-1];

    bas_fp32_mul u_mul (.clk, .rst, .en, .in_valid(operand_valid), .a(operand_a), .b(operand_b),
                        .out_valid(product_valid), .y(product));

    bas_fp32_add u_add (.clk, .rst, .en, .in_valid(product_valid & product_subtract), .a(32'h3FC0_0000),
                        .b({~product[31], product[30:0]}), .out_valid(sum_valid), .y(sum));

    bas_fp32_rsqrt u_dut (.clk, .rst, .en, .in_valid, .ready, .a, .out_valid, .y,
                          .step_valid, .step_subtract, .step_a, .step_b,
                          .step_done((product_valid & ~product_subtract) | sum_valid),
                          .step_result(sum_valid ? sum : product));
  end else begin : g_exp
    logic [15:0] weight;
    assign y = {16'd0, weight};
    bas_weight_exp u_dut (.clk, .rst, .in_valid, .in_ready(ready), .l(a[15:0]), .out_valid, .w(weight));
  end

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  logic [95:0] vectors [MAX_VECTORS];
  logic [31:0] expected [$];
  int          issued_at [$];
  int          count;
  int          sent;
  int          checked;
  int          errors;
  int          advance;
  int          hold_percent;
  int          gap_percent;
  string       path;

  always @(posedge clk) begin
    if (!rst && en) begin
      if (out_valid) begin
        if (expected.size() == 0) begin
          $display("UNIT ERROR unexpected output %08h", y);
          errors++;
        end else begin
          if (y !== expected[0] || advance - issued_at[0] != LATENCY) begin
            if (errors < 20) begin
              $display("UNIT ERROR vector %0d: got %08h expected %08h after %0d cycles",
                       checked, y, expected[0], advance - issued_at[0]);
            end
            errors++;
          end
          void'(expected.pop_front());
          void'(issued_at.pop_front());
          checked++;
        end
      end
      if (in_valid && ready) begin
        expected.push_back(vectors[sent][31:0]);
        issued_at.push_back(advance);
        sent++;
      end
      advance++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "UNIT ERROR no +vectors=");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "UNIT ERROR no +count=");
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 10;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    $readmemh(path, vectors, 0, count - 1);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Sent advances only on acceptance, so a and b always hold the next vector
    forever begin
      @(negedge clk);
      if (sent >= count) begin
        break;
      end
      // The weight unit has no stall input
      en       = (UNIT == "exp") || ($urandom_range(99) >= hold_percent);
      in_valid = ($urandom_range(99) >= gap_percent);
      a        = vectors[sent][95:64];
      b        = vectors[sent][63:32];
    end
    in_valid = 1'b0;
    en       = 1'b1;
    repeat (LATENCY + 4) @(posedge clk);

    if (checked != count || errors != 0) begin
      $display("UNIT FAIL %s: %0d vectors, %0d checked, %0d errors", UNIT, count, checked, errors);
    end else begin
      $display("UNIT PASS %s: %0d vectors bit-exact, latency %0d", UNIT, count, LATENCY);
    end
    $finish;
  end

endmodule
