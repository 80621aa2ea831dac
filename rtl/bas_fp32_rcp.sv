// ============================================================================
// bas_fp32_rcp.sv     Pipelined FP32 reciprocal, seed and Newton step
// ============================================================================

module bas_fp32_rcp (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        in_valid,
  input  logic [31:0] a,
  output logic        out_valid,
  output logic [31:0] y
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  // Written by "python3 model/bas_numerics.py tables" (rcp_seed_table)
  localparam logic [9:0] RCP_SEED [128] = '{
    10'd1016, 10'd1000, 10'd985, 10'd969, 10'd954, 10'd940, 10'd925, 10'd911,
    10'd896, 10'd883, 10'd869, 10'd855, 10'd842, 10'd829, 10'd816, 10'd803,
    10'd790, 10'd778, 10'd765, 10'd753, 10'd741, 10'd729, 10'd718, 10'd706,
    10'd695, 10'd684, 10'd673, 10'd662, 10'd651, 10'd640, 10'd630, 10'd620,
    10'd609, 10'd599, 10'd589, 10'd579, 10'd570, 10'd560, 10'd550, 10'd541,
    10'd532, 10'd523, 10'd514, 10'd505, 10'd496, 10'd487, 10'd478, 10'd470,
    10'd461, 10'd453, 10'd445, 10'd436, 10'd428, 10'd420, 10'd412, 10'd405,
    10'd397, 10'd389, 10'd382, 10'd374, 10'd367, 10'd359, 10'd352, 10'd345,
    10'd338, 10'd331, 10'd324, 10'd317, 10'd310, 10'd303, 10'd297, 10'd290,
    10'd283, 10'd277, 10'd271, 10'd264, 10'd258, 10'd252, 10'd245, 10'd239,
    10'd233, 10'd227, 10'd221, 10'd215, 10'd210, 10'd204, 10'd198, 10'd192,
    10'd187, 10'd181, 10'd176, 10'd170, 10'd165, 10'd159, 10'd154, 10'd149,
    10'd144, 10'd139, 10'd133, 10'd128, 10'd123, 10'd118, 10'd113, 10'd108,
    10'd104, 10'd99, 10'd94, 10'd89, 10'd84, 10'd80, 10'd75, 10'd71,
    10'd66, 10'd61, 10'd57, 10'd53, 10'd48, 10'd44, 10'd39, 10'd35,
    10'd31, 10'd27, 10'd22, 10'd18, 10'd14, 10'd10, 10'd6, 10'd2
  };

  // ==========================================================================
  // Decode and seed
  // ==========================================================================

  // The Newton step runs on the significand m in [1, 2) and the seed in
  // (0.5, 1), so it never leaves the normal range; the exponent of a is
  // applied after it.
  logic        s1_valid;
  logic [31:0] s1_significand;
  logic [31:0] s1_seed;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_zero;
  logic        s1_inf;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (en) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s1_significand <= {9'h07F, a[22:0]};
      s1_seed        <= {9'h07E, RCP_SEED[a[22:16]], 13'd0};
      s1_exp         <= a[30:23];
      s1_sign        <= a[31];
      s1_nan         <= (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
      s1_zero        <= (a[30:23] == 8'd0);
      s1_inf         <= (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
    end
  end

  // ==========================================================================
  // Side delay lines
  // ==========================================================================

  localparam int SEED_DELAY = 6;
  localparam int SIDE_DELAY = 9;

  logic [9:0]  seed_line [SEED_DELAY];
  logic [11:0] side_line [SIDE_DELAY];

  always_ff @(posedge clk) begin
    if (en) begin
      seed_line[0] <= s1_seed[22:13];
      side_line[0] <= {s1_exp, s1_sign, s1_nan, s1_zero, s1_inf};
      for (int i = 1; i < SEED_DELAY; i++) begin
        seed_line[i] <= seed_line[i-1];
      end
      for (int i = 1; i < SIDE_DELAY; i++) begin
        side_line[i] <= side_line[i-1];
      end
    end
  end

  // ==========================================================================
  // Newton step: seed * (2 - m * seed)
  // ==========================================================================

  logic        product_valid;
  logic [31:0] product;
  logic        correction_valid;
  logic [31:0] correction;
  logic        estimate_valid;
  // The estimate lies in (0.5, 1], so its sign bit is never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] estimate;
  /* verilator lint_on UNUSEDSIGNAL */

  bas_fp32_mul u_product (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (s1_valid),
    .a         (s1_significand),
    .b         (s1_seed),
    .out_valid (product_valid),
    .y         (product)
  );

  bas_fp32_add u_correction (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (product_valid),
    .a         (32'h4000_0000),
    .b         ({~product[31], product[30:0]}),
    .out_valid (correction_valid),
    .y         (correction)
  );

  bas_fp32_mul u_estimate (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (correction_valid),
    .a         ({9'h07E, seed_line[SEED_DELAY-1], 13'd0}),
    .b         (correction),
    .out_valid (estimate_valid),
    .y         (estimate)
  );

  // ==========================================================================
  // Exponent and special inputs
  // ==========================================================================

  logic [7:0]  in_exp;
  logic        in_sign;
  logic        in_nan;
  logic        in_zero;
  logic        in_inf;
  logic [9:0]  exp_out;
  logic [31:0] result;

  assign {in_exp, in_sign, in_nan, in_zero, in_inf} = side_line[SIDE_DELAY-1];
  assign exp_out = {2'b00, estimate[30:23]} + 10'd127 - {2'b00, in_exp};

  always_comb begin
    if (in_nan) begin
      result = 32'h7FC0_0000;
    end else if (in_zero) begin
      result = {in_sign, 31'h7F80_0000};
    end else if (in_inf || exp_out[9] || exp_out == 10'd0) begin
      result = {in_sign, 31'd0};
    end else begin
      result = {in_sign, exp_out[7:0], estimate[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (en) begin
      out_valid <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
