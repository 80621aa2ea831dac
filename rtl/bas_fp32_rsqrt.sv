// ============================================================================
// bas_fp32_rsqrt.sv   FP32 reciprocal square root on lent arithmetic
// ============================================================================

// One operation at a time; ready is low from acceptance until the result is
// out (RSQRT_LATENCY cycles). The steps run on a multiplier and an adder of
// the host, which must take a step in the cycle it is requested.
module bas_fp32_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        in_valid,
  output logic        ready,
  input  logic [31:0] a,
  output logic        out_valid,
  output logic [31:0] y,

  // Steps on the host: step_a * step_b, or 3/2 - step_a * step_b
  output logic        step_valid,
  output logic        step_subtract,
  output logic [31:0] step_a,
  output logic [31:0] step_b,
  input  logic        step_done,
  input  logic [31:0] step_result
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  // Written by "python3 model/bas_numerics.py tables" (rsqrt_seed_table);
  // entry {exponent of a is odd, a[22:18]}
  localparam logic [9:0] RSQRT_SEED [64] = '{
    10'd1008, 10'd978, 10'd948, 10'd920, 10'd894, 10'd868, 10'd843, 10'd819,
    10'd796, 10'd774, 10'd753, 10'd733, 10'd713, 10'd694, 10'd675, 10'd657,
    10'd640, 10'd623, 10'd606, 10'd590, 10'd575, 10'd560, 10'd545, 10'd531,
    10'd517, 10'd504, 10'd491, 10'd478, 10'd465, 10'd453, 10'd441, 10'd430,
    10'd413, 10'd391, 10'd371, 10'd351, 10'd332, 10'd314, 10'd296, 10'd279,
    10'd263, 10'd248, 10'd233, 10'd218, 10'd204, 10'd190, 10'd177, 10'd165,
    10'd152, 10'd140, 10'd129, 10'd118, 10'd107, 10'd96, 10'd86, 10'd76,
    10'd66, 10'd56, 10'd47, 10'd38, 10'd29, 10'd21, 10'd12, 10'd4
  };

  // ==========================================================================
  // Acceptance and decode
  // ==========================================================================

  // a = m' * 2^E' with E' even, m' in [1, 4). Newton runs on h = m'/2 and
  // the seed; -E'/2 is added to the exponent of the estimate at the end.
  logic       accept;
  logic       odd;

  assign accept = en & in_valid & ready;
  assign odd    = ~a[23];

  logic        busy;
  logic        start;
  logic [2:0]  step;
  logic [31:0] half;
  logic [31:0] estimate;
  logic [7:0]  exp_offset;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;
  logic        in_sign;
  logic        done;

  assign ready = ~busy;

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Step sequence, counted on each result:
  //   0 e*e   1 3/2-h*s   2 e*c   3 e*e   4 3/2-h*s   5 e*c
  always_comb begin
    step_a = estimate;
    if (!start && (step == 3'd0 || step == 3'd3)) begin
      step_a = half;
    end else if (!start && step == 3'd2) begin
      step_a = step_result;
    end
  end

  assign step_b        = start ? estimate : step_result;
  assign step_subtract = !start && (step == 3'd0 || step == 3'd3);
  assign step_valid    = en & (start | (step_done & (step != 3'd5)));
  assign done          = step_done & (step == 3'd5);

  // ==========================================================================
  // Sequence control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      start <= 1'b0;
      step  <= 3'd0;
    end else if (en) begin
      start <= accept;
      if (accept) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (step_done) begin
        step <= step + 3'd1;
      end
    end
  end

  // Estimate holds the seed, then the first Newton result from step 2
  always_ff @(posedge clk) begin
    if (en) begin
      if (accept) begin
        half         <= {1'b0, 7'h3F, odd, a[22:0]};
        estimate     <= {9'h07E, RSQRT_SEED[{odd, a[22:18]}], 13'd0};
        exp_offset   <= 8'd63 + {7'd0, odd} - {1'b0, a[30:24]};
        special_nan  <= ((a[30:23] == 8'hFF) & (a[22:0] != 23'd0))
                      | (a[31] & (a[30:23] != 8'd0));
        special_inf  <= (a[30:23] == 8'd0);
        special_zero <= (a[30:23] == 8'hFF);
        in_sign      <= a[31];
      end else if (step_done && step == 3'd2) begin
        estimate <= step_result;
      end
    end
  end

  // ==========================================================================
  // Exponent and special inputs
  // ==========================================================================

  logic [31:0] result;

  always_comb begin
    if (special_nan) begin
      result = 32'h7FC0_0000;
    end else if (special_inf) begin
      result = {in_sign, 31'h7F80_0000};
    end else if (special_zero) begin
      result = 32'd0;
    end else begin
      result = {1'b0, step_result[30:23] + exp_offset, step_result[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (en) begin
      out_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (en && done) begin
      y <= result;
    end
  end

endmodule
