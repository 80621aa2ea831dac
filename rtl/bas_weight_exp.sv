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
  input  logic        in_valid,
  output logic        in_ready,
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

  // Iteration 0 ends stage 5, the others run in the loop
  localparam int LOOP_ITERATIONS = 14;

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
  // Stage 0: input register
  // ==========================================================================

  // The log confidence is registered first, because the ingress selects it
  // among its buffers
  logic [15:0] s0_l;

  always_ff @(posedge clk) begin
    s0_l <= l;
  end

  // ==========================================================================
  // Stage 1: theta magnitude with 16 fraction bits, saturated
  // ==========================================================================

  // The magnitude is truncated: |l| = sig * 2^(e-134), |theta| = sig << 16 >> (134 - e)
  logic        l_nan;
  logic        l_big;
  logic [7:0]  right_shift;
  logic [22:0] magnitude;
  logic [22:0] limit;

  assign l_nan       = (s0_l[14:7] == 8'hFF) & (s0_l[6:0] != 7'd0);
  assign l_big       = (s0_l[14:7] >= 8'd134);
  assign right_shift = 8'd134 - s0_l[14:7];
  assign magnitude   = (s0_l[14:7] == 8'd0 || right_shift > 8'd23) ? 23'd0
                     : 23'({1'b1, s0_l[6:0], 16'd0} >> right_shift[4:0]);
  assign limit       = s0_l[15] ? THETA_MIN : THETA_MAX;

  logic [22:0] s1_magnitude;
  logic        s1_sign;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    s1_magnitude <= (l_big || magnitude > limit) ? limit : magnitude;
    s1_sign      <= s0_l[15];
    s1_nan       <= l_nan;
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
    s2_sum   <= theta_signed.sum;
    s2_carry <= theta_signed.carry;
    s2_nan   <= s1_nan;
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
    s3_power    <= product[40:32];
    s3_fraction <= product[31:16];
    s3_nan      <= s2_nan;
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

  // The power leaves stage 4 biased as a BF16 exponent
  logic [32:0] s4_sum;
  logic [32:0] s4_carry;
  logic [9:0]  s4_exponent;
  logic        s4_nan;

  always_ff @(posedge clk) begin
    s4_sum      <= gamma_all.sum[32:0];
    s4_carry    <= gamma_all.carry[32:0];
    s4_exponent <= {s3_power[8], s3_power} + 10'd127;
    s4_nan      <= s3_nan;
  end

  // Bits [15:0] only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] gamma_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gamma_wide = s4_sum + s4_carry;

  // Angle after iteration 0
  logic [20:0] s5_angle;
  logic [9:0]  s5_exponent;
  logic        s5_nan;

  always_ff @(posedge clk) begin
    s5_angle    <= {gamma_wide[32:16], ANGLE_LOW};
    s5_exponent <= s4_exponent;
    s5_nan      <= s4_nan;
  end

  // ==========================================================================
  // Pair sequencing
  // ==========================================================================

  // A pair is a weight taken with in_ready and an optional second weight in
  // the cycle after it. The two pass the front end one cycle apart and then
  // alternate in the two-stage loop, the first in stage A on even turns. The
  // next pair is taken from REFILL_TURN on, so that its first weight leaves
  // stage 5 in the turn in which the last result of the loop is read.
  localparam int         FRONT_STAGES = 6;
  localparam int         LAST_TURN    = 2 * LOOP_ITERATIONS + 1;
  localparam int         REFILL_TURN  = LAST_TURN - FRONT_STAGES;
  localparam logic [4:0] IDLE_TURN    = 5'(LAST_TURN + 1);

  logic       take_first;
  logic       second_slot;
  logic       second_taken;
  logic [2:0] front_stage;
  logic [2:0] front_next;
  logic [4:0] turn;
  logic [4:0] turn_next;
  logic       load_first;
  logic       load_second;
  logic       load;

  assign in_ready    = second_slot | ((front_stage == 3'd0) & (turn >= 5'(REFILL_TURN)));
  assign take_first  = in_valid & in_ready & ~second_slot;
  assign load_first  = (front_stage == 3'(FRONT_STAGES));
  assign load_second = (turn == 5'd0);
  assign front_next  = take_first ? 3'd1 : (load_first || front_stage == 3'd0) ? 3'd0 : front_stage + 3'd1;
  assign turn_next   = load_first ? 5'd0 : (turn == IDLE_TURN) ? IDLE_TURN : turn + 5'd1;

  // The load select of stage A is decoded one cycle ahead, since it drives
  // every bit of the loop. An idle loop loads from stage 5 in every cycle, so
  // that it stops toggling.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_slot <= 1'b0;
      front_stage <= '0;
      turn        <= IDLE_TURN;
      load        <= 1'b1;
    end else begin
      second_slot <= take_first;
      front_stage <= front_next;
      turn        <= turn_next;
      load        <= (front_next == 3'(FRONT_STAGES)) | (turn_next == 5'd0) | (turn_next == IDLE_TURN);
    end
  end

  always_ff @(posedge clk) begin
    if (second_slot) begin
      second_taken <= in_valid;
    end
  end

  // Stage A runs loop iteration turn / 2 + 1. Its shift and angle are set
  // one turn ahead, the shift as one-hot selects of two mux levels (by 0 to
  // 3, then by 0, 4, 8 or 12), so that no table or decoder lies in the loop.
  function automatic logic [3:0] loop_shift(input logic [3:0] index);
    loop_shift = 4'd0;
    for (int k = 1; k <= LOOP_ITERATIONS; k++) begin
      if (index == 4'(k - 1)) begin
        loop_shift = 4'(ITERATIONS[k]);
      end
    end
  endfunction

  logic [3:0]  shift_next;
  logic [3:0]  shift_fine;
  logic [3:0]  shift_coarse;
  logic [19:0] angle_step;

  assign shift_next = loop_shift(turn_next[4:1]);

  always_ff @(posedge clk) begin
    shift_fine   <= 4'd1 << shift_next[1:0];
    shift_coarse <= 4'd1 << shift_next[3:2];
    angle_step   <= EXP_ATANH[shift_next];
  end

  // ==========================================================================
  // CORDIC loop: x += d x 2^-i, z -= d atanh(2^-i), d = sign of z
  // ==========================================================================

  // x stays below 2^22 and |z| below 2^20 for every gamma in [0, ln2). Both
  // sums are split at bit SPLIT: stage A adds the low parts behind the
  // shifter, stage B the high parts with the carry.
  localparam int SPLIT = 7;

  logic [21:0]    x_in;
  logic [20:0]    z_in;
  logic [10:0]    exponent_in;
  logic           live_in;
  logic           down;
  logic [21:0]    shift_by_fine;
  logic [21:0]    shifted;
  logic [21:0]    step_x;
  logic [20:0]    step_z;
  logic [SPLIT:0] low_x;
  logic [SPLIT:0] low_z;

  always_comb begin
    shift_by_fine = '0;
    shifted       = '0;
    for (int i = 0; i < 4; i++) begin
      shift_by_fine = shift_by_fine | ({22{shift_fine[i]}} & (x_in >> i));
    end
    for (int i = 0; i < 4; i++) begin
      shifted = shifted | ({22{shift_coarse[i]}} & (shift_by_fine >> (4 * i)));
    end
  end

  assign down   = z_in[20];
  assign step_x = shifted ^ {22{down}};
  assign step_z = {1'b0, angle_step} ^ {21{~down}};
  assign low_x  = {1'b0, x_in[SPLIT-1:0]} + {1'b0, step_x[SPLIT-1:0]} + {{SPLIT{1'b0}}, down};
  assign low_z  = {1'b0, z_in[SPLIT-1:0]} + {1'b0, step_z[SPLIT-1:0]} + {{SPLIT{1'b0}}, ~down};

  logic [21:SPLIT] mid_x;
  logic [21:SPLIT] mid_step_x;
  logic [SPLIT:0]  mid_low_x;
  logic [20:SPLIT] mid_z;
  logic [20:SPLIT] mid_step_z;
  logic [SPLIT:0]  mid_low_z;
  logic [10:0]     mid_exponent;
  logic            mid_live;

  always_ff @(posedge clk) begin
    mid_x        <= x_in[21:SPLIT];
    mid_step_x   <= step_x[21:SPLIT];
    mid_low_x    <= low_x;
    mid_z        <= z_in[20:SPLIT];
    mid_step_z   <= step_z[20:SPLIT];
    mid_low_z    <= low_z;
    mid_exponent <= exponent_in;
  end

  logic [21:SPLIT] high_x;
  logic [20:SPLIT] high_z;

  assign high_x = mid_x + mid_step_x + {{(21-SPLIT){1'b0}}, mid_low_x[SPLIT]};
  assign high_z = mid_z + mid_step_z + {{(20-SPLIT){1'b0}}, mid_low_z[SPLIT]};

  always_ff @(posedge clk) begin
    if (load) begin
      x_in        <= X_FIRST;
      z_in        <= s5_angle;
      exponent_in <= {s5_nan, s5_exponent};
    end else begin
      x_in        <= {high_x, mid_low_x[SPLIT-1:0]};
      z_in        <= {high_z, mid_low_z[SPLIT-1:0]};
      exponent_in <= mid_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_in  <= 1'b0;
      mid_live <= 1'b0;
    end else begin
      live_in  <= load ? (load_first | (load_second & second_taken)) : mid_live;
      mid_live <= live_in;
    end
  end

  // ==========================================================================
  // Final stages: 2^Q x to BF16, round to nearest even, flush below 2^-126
  // ==========================================================================

  // Stage A holds the first result on turn LAST_TURN - 1, the second on
  // LAST_TURN. The rounding decision is registered ahead of the increment.
  logic       final_turn;
  logic [6:0] kept;
  logic       guard;
  logic       rest;

  assign final_turn = (turn[4:1] == 4'(LOOP_ITERATIONS));
  assign kept       = x_in[21] ? x_in[20:14] : x_in[19:13];
  assign guard      = x_in[21] ? x_in[13] : x_in[12];
  assign rest       = (x_in[11:0] != 12'd0) | (x_in[21] & x_in[12]);

  logic        round_valid;
  logic        round_high;
  logic [6:0]  round_kept;
  logic        round_up;
  logic [10:0] round_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= live_in & final_turn;
    end
  end

  always_ff @(posedge clk) begin
    round_high     <= x_in[21];
    round_kept     <= kept;
    round_up       <= guard & (rest | kept[0]);
    round_exponent <= exponent_in;
  end

  logic [9:0] exponent;
  logic       nan_in;
  logic [7:0] rounded;
  logic [9:0] exp_out;

  assign {nan_in, exponent} = round_exponent;
  assign rounded            = {1'b0, round_kept} + {7'd0, round_up};
  assign exp_out            = exponent + {9'd0, round_high} + {9'd0, rounded[7]};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (nan_in || exp_out[9] || exp_out == 10'd0) begin
      w <= 16'd0;
    end else begin
      w <= {1'b0, exp_out[7:0], rounded[6:0]};
    end
  end

endmodule
