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

  // A register precedes these iterations and follows the last one
  localparam logic [14:0] REGISTER_BEFORE = 15'b010_1010_1010_1000;
  localparam int          CORDIC_STAGES = 7;

  localparam logic [22:0] THETA_MAX = 23'(88 << 16);
  localparam logic [22:0] THETA_MIN = 23'(96 << 16);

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

  // 94548 = 2^16 + 2^15 - 2^12 + 2^8 + 2^6 + 2^4 + 2^2
  logic [39:0] wide_magnitude;

  assign wide_magnitude = {17'd0, s1_magnitude};

  logic [39:0] s2_upper;
  logic [39:0] s2_lower;
  logic        s2_sign;
  logic        s2_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_upper <= (wide_magnitude << 16) + (wide_magnitude << 15) - (wide_magnitude << 12);
      s2_lower <= (wide_magnitude << 8) + (wide_magnitude << 6)
                + (wide_magnitude << 4) + (wide_magnitude << 2);
      s2_sign  <= s1_sign;
      s2_nan   <= s1_nan;
    end
  end

  // -(u + v) = ~u + ~v + 2
  // Product bits [15:0] only feed carries
  logic [40:0] flip;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign flip    = {41{s2_sign}};
  assign product = ({1'b0, s2_upper} ^ flip) + ({1'b0, s2_lower} ^ flip) + {39'd0, s2_sign, 1'b0};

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
  // Stages 4 and 5: gamma = fraction * 45426 / 2^16
  // ==========================================================================

  // 45426 = 2^15 + 2^13 + 2^12 + 2^8 + 2^6 + 2^5 + 2^4 + 2^1
  logic [31:0] wide_fraction;

  assign wide_fraction = {16'd0, s3_fraction};

  logic [31:0] s4_upper;
  logic [31:0] s4_lower;
  logic [8:0]  s4_power;
  logic        s4_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s4_upper <= (wide_fraction << 15) + (wide_fraction << 13)
                + (wide_fraction << 12) + (wide_fraction << 8);
      s4_lower <= (wide_fraction << 6) + (wide_fraction << 5)
                + (wide_fraction << 4) + (wide_fraction << 1);
      s4_power <= s3_power;
      s4_nan   <= s3_nan;
    end
  end

  // Bits [15:0] only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] gamma_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gamma_wide = s4_upper + s4_lower;

  logic [20:0] s5_angle;
  logic [8:0]  s5_power;
  logic        s5_nan;

  always_ff @(posedge clk) begin
    if (en) begin
      s5_angle <= {1'b0, gamma_wide[31:16], 4'd0};
      s5_power <= s4_power;
      s5_nan   <= s4_nan;
    end
  end

  // ==========================================================================
  // CORDIC: x += d x 2^-i, z -= d atanh(2^-i), d = sign of z
  // ==========================================================================

  // x stays below 2^22 and |z| below 2^20 for every gamma in [0, ln2)
  for (genvar k = 0; k < 15; k++) begin : g_iteration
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

    if (k == 0) begin : g_first
      assign x_in = 22'(EXP_INV_GAIN);
      assign z_in = s5_angle;
    end else if (REGISTER_BEFORE[k]) begin : g_registered
      always_ff @(posedge clk) begin
        if (en) begin
          x_in <= g_iteration[k-1].x_next;
          z_in <= g_iteration[k-1].z_next;
        end
      end
    end else begin : g_chained
      assign x_in = g_iteration[k-1].x_next;
      assign z_in = g_iteration[k-1].z_next;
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
