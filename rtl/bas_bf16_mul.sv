// ============================================================================
// bas_bf16_mul.sv     Two-stage BF16 multiplier, exact FP32 product
// ============================================================================

module bas_bf16_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        in_valid,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // ==========================================================================
  // Stage 1: classify, significand product
  // ==========================================================================

  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = (a[14:7] == 8'd0);
  assign b_zero = (b[14:7] == 8'd0);
  assign a_top  = (a[14:7] == 8'hFF);
  assign b_top  = (b[14:7] == 8'hFF);
  assign a_inf  = a_top & (a[6:0] == 7'd0);
  assign b_inf  = b_top & (b[6:0] == 7'd0);
  assign a_nan  = a_top & (a[6:0] != 7'd0);
  assign b_nan  = b_top & (b[6:0] != 7'd0);

  logic        s1_valid;
  logic [15:0] s1_product;
  logic [8:0]  s1_exp_sum;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (en) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s1_product <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
      s1_exp_sum <= {1'b0, a[14:7]} + {1'b0, b[14:7]};
      s1_sign    <= a[15] ^ b[15];
      s1_nan     <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
      s1_inf     <= a_inf | b_inf;
      s1_zero    <= a_zero | b_zero;
    end
  end

  // ==========================================================================
  // Stage 2: normalize, range, pack
  // ==========================================================================

  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  exp_out;
  logic [31:0] result;

  assign carry    = s1_product[15];
  assign fraction = carry ? {s1_product[14:0], 8'd0} : {s1_product[13:0], 9'd0};
  assign exp_out  = {1'b0, s1_exp_sum} - 10'd127 + {9'd0, carry};

  always_comb begin
    if (s1_nan) begin
      result = 32'h7FC0_0000;
    end else if (s1_inf) begin
      result = {s1_sign, 31'h7F80_0000};
    end else if (s1_zero || exp_out[9] || exp_out == 10'd0) begin
      result = {s1_sign, 31'd0};
    end else if (exp_out >= 10'd255) begin
      result = {s1_sign, 31'h7F80_0000};
    end else begin
      result = {s1_sign, exp_out[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (en) begin
      out_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
