// ============================================================================
// bas_fp32_mul.sv     Three-stage FP32 multiplier, flush to zero
// ============================================================================

module bas_fp32_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // ==========================================================================
  // Stage 1: classify, two partial products
  // ==========================================================================

  logic        a_zero;
  logic        b_zero;
  logic        a_top;
  logic        b_top;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_top  = (a[30:23] == 8'hFF);
  assign b_top  = (b[30:23] == 8'hFF);
  assign a_inf  = a_top & (a[22:0] == 23'd0);
  assign b_inf  = b_top & (b[22:0] == 23'd0);
  assign a_nan  = a_top & (a[22:0] != 23'd0);
  assign b_nan  = b_top & (b[22:0] != 23'd0);
  assign a_sig  = {1'b1, a[22:0]};
  assign b_sig  = {1'b1, b[22:0]};

  logic        s1_valid;
  logic [35:0] s1_low;
  logic [35:0] s1_high;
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
      s1_low     <= a_sig * b_sig[11:0];
      s1_high    <= a_sig * b_sig[23:12];
      s1_exp_sum <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
      s1_sign    <= a[31] ^ b[31];
      s1_nan     <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
      s1_inf     <= a_inf | b_inf;
      s1_zero    <= a_zero | b_zero;
    end
  end

  // ==========================================================================
  // Stage 2: full product
  // ==========================================================================

  logic        s2_valid;
  logic [47:0] s2_product;
  logic [8:0]  s2_exp_sum;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (en) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s2_product <= {12'd0, s1_low} + {s1_high, 12'd0};
      s2_exp_sum <= s1_exp_sum;
      s2_sign    <= s1_sign;
      s2_nan     <= s1_nan;
      s2_inf     <= s1_inf;
      s2_zero    <= s1_zero;
    end
  end

  // ==========================================================================
  // Stage 3: normalize, round to nearest even, pack
  // ==========================================================================

  logic        carry;
  logic [22:0] kept;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exp_out;
  logic [31:0] result;

  assign carry    = s2_product[47];
  assign kept     = carry ? s2_product[46:24] : s2_product[45:23];
  assign guard    = carry ? s2_product[23] : s2_product[22];
  assign rest     = (s2_product[21:0] != 22'd0) | (carry & s2_product[22]);
  assign round_up = guard & (rest | kept[0]);
  assign rounded  = {1'b0, kept} + {23'd0, round_up};
  assign exp_out  = {1'b0, s2_exp_sum} - 10'd127 + {9'd0, carry} + {9'd0, rounded[23]};

  always_comb begin
    if (s2_nan) begin
      result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      result = {s2_sign, 31'h7F80_0000};
    end else if (s2_zero || exp_out[9] || exp_out == 10'd0) begin
      result = {s2_sign, 31'd0};
    end else if (exp_out >= 10'd255) begin
      result = {s2_sign, 31'h7F80_0000};
    end else begin
      result = {s2_sign, exp_out[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (en) begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
