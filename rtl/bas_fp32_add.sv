// ============================================================================
// bas_fp32_add.sv     Three-stage FP32 adder, flush to zero
// ============================================================================

module bas_fp32_add (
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
  // Stage 1: classify, order by magnitude
  // ==========================================================================

  // The shift amount comes from both exponent differences, formed beside
  // the magnitude compare, so that no subtraction waits for the swap.
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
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
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_later;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic        swap;

  assign a_exp     = a[30:23];
  assign b_exp     = b[30:23];
  assign a_zero    = (a_exp == 8'd0);
  assign b_zero    = (b_exp == 8'd0);
  assign a_top     = (a_exp == 8'hFF);
  assign b_top     = (b_exp == 8'hFF);
  assign a_inf     = a_top & (a[22:0] == 23'd0);
  assign b_inf     = b_top & (b[22:0] == 23'd0);
  assign a_nan     = a_top & (a[22:0] != 23'd0);
  assign b_nan     = b_top & (b[22:0] != 23'd0);
  assign a_sig     = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_sig     = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Shift of a when a is the smaller operand, and of b when b is
  assign a_minus_b = {1'b0, a_exp} - {1'b0, b_exp};
  assign b_minus_a = b_exp - a_exp;
  assign b_later   = a_minus_b[8];
  assign a_shift   = (b_minus_a[7:5] != 3'd0) ? 5'd31 : b_minus_a[4:0];
  assign b_shift   = (a_minus_b[7:5] != 3'd0) ? 5'd31 : a_minus_b[4:0];

  // A flushed b never swaps, and a flushed a loses to any other b, so the
  // raw fields compare without the flush in front
  assign swap      = !b_zero & (b[30:0] > a[30:0]);

  logic        s1_valid;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_shift;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_sub;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (en) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s1_big       <= swap ? b_sig : a_sig;
      s1_small     <= swap ? a_sig : b_sig;
      s1_shift     <= b_later ? a_shift : b_shift;
      s1_exp       <= b_later ? b_exp : a_exp;
      s1_sign      <= swap ? b[31] : a[31];
      s1_sub       <= a[31] ^ b[31];
      s1_zero_sign <= a[31] & b[31];
      s1_nan       <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
      s1_inf       <= a_inf | b_inf;
      s1_inf_sign  <= a_inf ? a[31] : b[31];
    end
  end

  // ==========================================================================
  // Stage 2: align with sticky, add or subtract
  // ==========================================================================

  // Bits [2:0] below the significand are guard, round and sticky. No carry
  // leaves them, so the sticky bit only sets the borrow of a subtraction,
  // which picks one of two sums formed beside it.
  logic [26:0] small_ext;
  logic [26:0] shifted;
  logic        sticky;
  logic [2:0]  low;
  logic        borrow;
  logic [24:0] upper_sum;
  logic [24:0] upper_difference;
  logic [24:0] upper_less;

  assign small_ext        = {s1_small, 3'b000};
  assign shifted          = small_ext >> s1_shift;
  assign sticky           = |(small_ext & ~(27'h7FF_FFFF << s1_shift));
  assign low              = {shifted[2:1], shifted[0] | sticky};
  assign borrow           = (low != 3'd0);
  assign upper_sum        = {1'b0, s1_big} + {1'b0, shifted[26:3]};
  assign upper_difference = {1'b0, s1_big} - {1'b0, shifted[26:3]};
  assign upper_less       = {1'b0, s1_big} + ~{1'b0, shifted[26:3]};

  logic        s2_valid;
  logic [27:0] s2_sum;
  logic [7:0]  s2_exp;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (en) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (s1_sub) begin
        s2_sum <= {borrow ? upper_less : upper_difference, 3'd0 - low};
      end else begin
        s2_sum <= {upper_sum, low};
      end
      s2_exp       <= s1_exp;
      s2_sign      <= s1_sign;
      s2_zero_sign <= s1_zero_sign;
      s2_nan       <= s1_nan;
      s2_inf       <= s1_inf;
      s2_inf_sign  <= s1_inf_sign;
    end
  end

  // ==========================================================================
  // Stage 3: normalize, round to nearest even, pack
  // ==========================================================================

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    logic [4:0] count;
    count = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        count = 5'(27 - i);
      end
    end
    return count;
  endfunction

  logic [4:0]  zeros;
  logic [26:0] norm;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exp_out;
  logic [31:0] result;

  assign zeros    = leading_zeros(s2_sum);
  assign norm     = 27'(s2_sum << zeros);
  assign round_up = norm[3] & ((norm[2:0] != 3'd0) | norm[4]);
  assign rounded  = {1'b0, norm[26:4]} + {23'd0, round_up};
  assign exp_out  = {2'b00, s2_exp} + 10'd1 - {5'd0, zeros} + {9'd0, rounded[23]};

  always_comb begin
    if (s2_nan) begin
      result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 31'h7F80_0000};
    end else if (s2_sum == 28'd0) begin
      result = {s2_zero_sign, 31'd0};
    end else if (exp_out[9] || exp_out == 10'd0) begin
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
