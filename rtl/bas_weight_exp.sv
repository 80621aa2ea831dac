// ============================================================================
// bas_weight_exp.sv   Log confidence to BF16 weight by hyperbolic CORDIC
// ============================================================================

// Range-reduced hyperbolic CORDIC after "FPGA Fixed-Point Technology of
// Exponential Function Achieved by CORDIC Algorithm", sections 2 and 3.1:
// theta = Q ln2 + gamma, e^theta = 2^Q e^gamma, with the x and y channels
// merged into one.
module bas_weight_exp (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        in_valid,
  input  logic [15:0] l,
  output logic        out_valid,
  output logic [15:0] w
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Written by "python3 model/bas_numerics.py tables" (exp_atanh_table,
  // exp_inverse_gain); 20 fraction bits
  localparam logic [19:0] EXP_ATANH [14] = '{
    20'd0, 20'd575989, 20'd267820, 20'd131761, 20'd65622, 20'd32779, 20'd16385, 20'd8192,
    20'd4096, 20'd2048, 20'd1024, 20'd512, 20'd256, 20'd128
  };

  localparam int EXP_INV_GAIN = 1266152;

  localparam int ITERATIONS [15] = '{1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13};

  // One iteration per stage from iteration 1 on; iteration 0 ends stage 5
  localparam int CORDIC_STAGES = 14;

  // Iteration 0 starts from a positive angle and the constant inverse gain,
  // so it only adds x/2 to x and takes atanh(1/2) from the angle. That angle
  // is split into a multiple of 16, folded into the gamma product, and the
  // four low bits, which the gamma word (four zero bits below) takes as is.
  localparam int          FIRST_ATANH  = int'(EXP_ATANH[ITERATIONS[0]]);
  localparam int          ANGLE_OFFSET = (FIRST_ATANH + 15) / 16;
  localparam logic [3:0]  ANGLE_LOW    = 4'(16 * ANGLE_OFFSET - FIRST_ATANH);
  localparam logic [32:0] GAMMA_OFFSET = ~(33'(ANGLE_OFFSET) << 16) + 33'd1;
  localparam logic [21:0] X_FIRST      = 22'(EXP_INV_GAIN + (EXP_INV_GAIN >> ITERATIONS[0]));

  localparam logic [22:0] THETA_MAX = 23'(88 << 16);
  localparam logic [22:0] THETA_MIN = 23'(96 << 16);

  // ==========================================================================
  // Carry-save adder
  // ==========================================================================

  typedef struct packed {
    logic [40:0] sum;
    logic [40:0] carry;
  } saved_t;

  function automatic saved_t carry_save(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    carry_save.sum   = x ^ y ^ z;
    carry_save.carry = {(x[39:0] & y[39:0]) | (x[39:0] & z[39:0]) | (y[39:0] & z[39:0]), 1'b0};
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  localparam int STAGES = 6 + CORDIC_STAGES;

  logic [STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (en) begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // ==========================================================================
  // Stage 1: theta magnitude with 16 fraction bits, saturated
  // ==========================================================================

  // The magnitude is truncated: |l| = sig * 2^(e-134), |theta| = sig << 16 >> (134 - e)
  logic        l_nan;
  logic        l_big;
  logic [7:0]  right_shift;
  logic [22:0] magnitude;
  logic [22:0] limit;

  assign l_nan       = (l[14:7] == 8'hFF) & (l[6:0] != 7'd0);
  assign l_big       = (l[14:7] >= 8'd134);
  assign right_shift = 8'd134 - l[14:7];
  assign magnitude   = (l[14:7] == 8'd0 || right_shift > 8'd23) ? 23'd0
                     : 23'({1'b1, l[6:0], 16'd0} >> right_shift[4:0]);
  assign limit       = l[15] ? THETA_MIN : THETA_MAX;

  logic [22:0] s1_magnitude;
  logic        s1_sign;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_magnitude <= (l_big || magnitude > limit) ? limit : magnitude;
      s1_sign      <= l[15];
      s1_nan       <= l_nan;
    end
  end

  // ==========================================================================
  // Stages 2 and 3: theta * 94548 = theta/ln2 * 2^32, signed
  // ==========================================================================

  // 94548 = 2^16 + 2^15 - 2^12 + 2^8 + 2^6 + 2^4 + 2^2, summed modulo 2^41 in
  // carry-save form. The +1 of the negated term enters a free carry bit, and
  // the sign applies as -(u + v) = ~u + ~v + 2.
  logic [40:0] theta;
  saved_t      theta_high;
  saved_t      theta_low;
  saved_t      theta_mid;
  saved_t      theta_join;
  saved_t      theta_all;
  saved_t      theta_signed;
  logic [40:0] flip;

  assign theta        = 41'(s1_magnitude);
  assign theta_high   = carry_save(theta << 16, theta << 15, ~(theta << 12));
  assign theta_low    = carry_save(theta << 8, theta << 6, theta << 4);
  assign theta_mid    = carry_save(theta_high.sum, theta_high.carry | 41'd1, theta_low.sum);
  assign theta_join   = carry_save(theta_mid.sum, theta_mid.carry, theta_low.carry);
  assign theta_all    = carry_save(theta_join.sum, theta_join.carry, theta << 2);
  assign flip         = {41{s1_sign}};
  assign theta_signed = carry_save(theta_all.sum ^ flip, theta_all.carry ^ flip, {39'd0, s1_sign, 1'b0});

  logic [40:0] s2_sum;
  logic [40:0] s2_carry;
  logic        s2_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_sum   <= theta_signed.sum;
      s2_carry <= theta_signed.carry;
      s2_nan   <= s1_nan;
    end
  end

  // Product bits [15:0] only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = s2_sum + s2_carry;

  logic [8:0]  s3_power;
  logic [15:0] s3_fraction;
  logic        s3_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s3_power    <= product[40:32];
      s3_fraction <= product[31:16];
      s3_nan      <= s2_nan;
    end
  end

  // ==========================================================================
  // Stages 4 and 5: gamma = fraction * 45426 / 2^16, then iteration 0
  // ==========================================================================

  // 45426 = 2^15 + 2^13 + 2^12 + 2^8 + 2^6 + 2^5 + 2^4 + 2^1, with the angle
  // offset of iteration 0, summed modulo 2^33 in carry-save form
  logic [40:0] fraction;
  saved_t      gamma_high;
  saved_t      gamma_mid;
  saved_t      gamma_low;
  saved_t      gamma_left;
  saved_t      gamma_right;
  saved_t      gamma_join;
  saved_t      gamma_all;

  assign fraction    = 41'(s3_fraction);
  assign gamma_high  = carry_save(fraction << 15, fraction << 13, fraction << 12);
  assign gamma_mid   = carry_save(fraction << 8, fraction << 6, fraction << 5);
  assign gamma_low   = carry_save(fraction << 4, fraction << 1, 41'(GAMMA_OFFSET));
  assign gamma_left  = carry_save(gamma_high.sum, gamma_high.carry, gamma_mid.sum);
  assign gamma_right = carry_save(gamma_mid.carry, gamma_low.sum, gamma_low.carry);
  assign gamma_join  = carry_save(gamma_left.sum, gamma_left.carry, gamma_right.sum);
  assign gamma_all   = carry_save(gamma_join.sum, gamma_join.carry, gamma_right.carry);

  logic [32:0] s4_sum;
  logic [32:0] s4_carry;
  logic [8:0]  s4_power;
  logic        s4_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s4_sum   <= gamma_all.sum[32:0];
      s4_carry <= gamma_all.carry[32:0];
      s4_power <= s3_power;
      s4_nan   <= s3_nan;
    end
  end

  // Bits [15:0] only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] gamma_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gamma_wide = s4_sum + s4_carry;

  // Angle after iteration 0
  logic [20:0] s5_angle;
  logic [8:0]  s5_power;
  logic        s5_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s5_angle <= {gamma_wide[32:16], ANGLE_LOW};
      s5_power <= s4_power;
      s5_nan   <= s4_nan;
    end
  end

  // ==========================================================================
  // CORDIC: x += d x 2^-i, z -= d atanh(2^-i), d = sign of z
  // ==========================================================================

  // x stays below 2^22 and |z| below 2^20 for every gamma in [0, ln2)
  for (genvar k = 1; k < 15; k++) begin : g_iteration
    localparam int SHIFT = ITERATIONS[k];

    logic [21:0] x_in;
    logic [20:0] z_in;
    logic        down;
    logic [21:0] step_x;
    logic [20:0] step_z;
    logic [21:0] x_next;
    // The angle after the last iteration is not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] z_next;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 1) begin : g_first
      assign x_in = X_FIRST;
      assign z_in = s5_angle;
    end else begin : g_registered
      always_ff @(posedge clk) begin
        if (en) begin
          x_in <= g_iteration[k-1].x_next;
          z_in <= g_iteration[k-1].z_next;
        end
      end
    end

    assign down   = z_in[20];
    assign step_x = x_in >> SHIFT;
    assign step_z = {1'b0, EXP_ATANH[SHIFT]};
    assign x_next = down ? (x_in - step_x) : (x_in + step_x);
    assign z_next = down ? (z_in + step_z) : (z_in - step_z);
  end

  logic [21:0] x_final;

  always_ff @(posedge clk) begin
    if (en) begin
      x_final <= g_iteration[14].x_next;
    end
  end

  logic [9:0] power_line [CORDIC_STAGES];

  always_ff @(posedge clk) begin
    if (en) begin
      power_line[0] <= {s5_nan, s5_power};
      for (int i = 1; i < CORDIC_STAGES; i++) begin
        power_line[i] <= power_line[i-1];
      end
    end
  end

  // ==========================================================================
  // Final stage: 2^Q x to BF16, round to nearest even, flush below 2^-126
  // ==========================================================================

  logic [8:0]  power;
  logic        nan_in;
  logic [6:0]  kept;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [7:0]  rounded;
  logic [9:0]  exp_out;

  assign {nan_in, power} = power_line[CORDIC_STAGES-1];
  assign kept     = x_final[21] ? x_final[20:14] : x_final[19:13];
  assign guard    = x_final[21] ? x_final[13] : x_final[12];
  assign rest     = (x_final[11:0] != 12'd0) | (x_final[21] & x_final[12]);
  assign round_up = guard & (rest | kept[0]);
  assign rounded  = {1'b0, kept} + {7'd0, round_up};
  assign exp_out  = {power[8], power} + 10'd127 + {9'd0, x_final[21]} + {9'd0, rounded[7]};

  always_ff @(posedge clk) begin
    if (en) begin
      if (nan_in || exp_out[9] || exp_out == 10'd0) begin
        w <= 16'd0;
      end else begin
        w <= {1'b0, exp_out[7:0], rounded[6:0]};
      end
    end
  end

endmodule
