// ============================================================================
// bas_backsub.sv      Depth increments from the pose increments
// ============================================================================

module bas_backsub
  import bas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Control
  input  logic                          bs_start,
  input  logic [9:0]                    cfg_npix,
  input  logic [7:0]                    iteration,
  output logic                          bs_done,

  // Pose increments
  input  logic [48*32-1:0]              dx,

  // Pixel buffer
  output logic                          pix_rd_en,
  output logic [9:0]                    pix_rd_pixel,
  input  logic [PIXWORD_BITS-1:0]       pix_rd_data,

  // Lanes
  output logic [LANES-1:0]              bs_issue,
  output logic [LANES-1:0][15:0]        bs_op_a,
  output logic [LANES-1:0][15:0]        bs_op_b,
  output logic [LANES-1:0]              bs_first,
  output logic [LANES-1:0]              bs_last,
  input  logic [LANES-1:0]              lane_sum_valid,
  input  logic [LANES-1:0][31:0]        lane_sum,

  // Reciprocal
  output logic                          bs_recip_start,
  output logic [31:0]                   bs_recip_hess,
  input  logic                          bs_recip_valid,
  input  logic [31:0]                   bs_recip,

  // Egress
  output logic                          dep_valid,
  output logic [127:0]                  dep_data,
  output logic                          dep_last,
  input  logic                          dep_ready,
  input  logic [5:0]                    dep_space
);

  // Cycles after the read request: operands of the three products of a lane,
  // lane sums, the three adder levels, W - S and the product with 1/Cd
  localparam int AT_SOURCE   = 4;
  localparam int AT_TARGET1  = AT_SOURCE + LANE_SPACING;
  localparam int AT_TARGET2  = AT_TARGET1 + LANE_SPACING;
  localparam int AT_LANES    = AT_TARGET2 + LANE_LATENCY;
  localparam int AT_TREE     = AT_LANES + 3 * FP32_ADD_LATENCY;
  localparam int AT_DIFF     = AT_TREE + FP32_ADD_LATENCY;
  localparam int AT_RESULT   = AT_DIFF + FP32_MUL_LATENCY;
  localparam int AT_RECIP    = AT_SOURCE + FP32_ADD_LATENCY + RCP_LATENCY;
  localparam int PIPE        = AT_RESULT + 1;
  localparam int FRAME       = 3 * LANE_SPACING;

  function automatic logic [15:0] round_bf16(input logic [31:0] x);
    logic [31:0] flushed;
    logic        up;
    flushed = (x[30:23] == 8'd0) ? {x[31], 31'd0} : x;
    if (flushed[30:23] == 8'hFF) begin
      return (flushed[22:0] != 23'd0) ? 16'h7FC0 : flushed[31:16];
    end
    up = flushed[15] && (flushed[14:0] != 15'd0 || flushed[16]);
    return flushed[31:16] + {15'd0, up};
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    BS_IDLE,
    BS_ROUND,
    BS_READ,
    BS_DRAIN
  } bs_state_t;

  bs_state_t  state;
  logic [2:0] round_kf;
  logic [9:0] pixel;
  logic [3:0] frame;
  logic [5:0] in_flight;
  logic       beat_taken;
  logic       issue;

  logic [47:0][15:0] dxb;

  // Reads go out in bursts of three, one per accumulator slot, so that the
  // three products of a lane for each pixel are exactly LANE_SPACING apart.
  assign beat_taken = dep_valid && dep_ready;
  assign issue      = state == BS_READ && frame < 4'd3 && in_flight < dep_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= BS_IDLE;
      round_kf  <= '0;
      pixel     <= '0;
      frame     <= '0;
      in_flight <= '0;
      bs_done   <= 1'b0;
    end else begin
      bs_done   <= 1'b0;
      in_flight <= in_flight + {5'd0, issue} - {5'd0, beat_taken};
      frame     <= (frame == 4'(FRAME - 1)) ? 4'd0 : frame + 4'd1;
      case (state)
        BS_IDLE: begin
          if (bs_start) begin
            state    <= BS_ROUND;
            round_kf <= '0;
          end
        end
        BS_ROUND: begin
          round_kf <= round_kf + 3'd1;
          if (round_kf == 3'd7) begin
            state <= BS_READ;
            pixel <= '0;
            frame <= '0;
          end
        end
        BS_READ: begin
          if (issue) begin
            pixel <= pixel + 10'd1;
            if (pixel == cfg_npix - 10'd1) begin
              state <= BS_DRAIN;
            end
          end
        end
        default: begin
          if (in_flight == 6'd0) begin
            state   <= BS_IDLE;
            bs_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Pose increments rounded once, one keyframe a cycle
  always_ff @(posedge clk) begin
    if (state == BS_ROUND) begin
      for (int u = 0; u < 6; u++) begin
        dxb[6 * round_kf + u] <= round_bf16(dx[32 * (6 * int'(round_kf) + u) +: 32]);
      end
    end
  end

  assign pix_rd_en    = issue;
  assign pix_rd_pixel = pixel;

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  logic [PIPE-1:0]      pipe_valid;
  logic [9:0]           pipe_pixel [PIPE];
  logic [1:0]           pipe_slot [PIPE];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_pixel[0] <= pixel;
    pipe_slot[0]  <= 2'(frame);
    for (int i = 1; i < PIPE; i++) begin
      pipe_pixel[i] <= pipe_pixel[i-1];
      pipe_slot[i]  <= pipe_slot[i-1];
    end
  end

  // ==========================================================================
  // Lane products
  // ==========================================================================

  // Lane u sums E[S_u] dxb[s,u], E[T1_u] dxb[t1,u] and E[T2_u] dxb[t2,u];
  // a one-observation pixel adds -0 instead of the third product, which
  // leaves every sum unchanged.
  pixword_t          word;
  logic [2:0][95:0]  held_target1;
  logic [2:0][95:0]  held_target2;
  logic [2:0][2:0]   held_t1;
  logic [2:0][2:0]   held_t2;
  logic [2:0]        held_two;
  logic              at_source;
  logic              at_target1;
  logic              at_target2;
  logic [1:0]        slot_source;
  logic [1:0]        slot_target1;
  logic [1:0]        slot_target2;

  assign word         = pixword_t'(pix_rd_data);
  assign at_source    = pipe_valid[AT_SOURCE-1];
  assign at_target1   = pipe_valid[AT_TARGET1-1];
  assign at_target2   = pipe_valid[AT_TARGET2-1];
  assign slot_source  = pipe_slot[AT_SOURCE-1];
  assign slot_target1 = pipe_slot[AT_TARGET1-1];
  assign slot_target2 = pipe_slot[AT_TARGET2-1];

  always_ff @(posedge clk) begin
    if (at_source) begin
      held_target1[slot_source] <= word.cross_terms[11:6];
      held_target2[slot_source] <= word.cross_terms[17:12];
      held_t1[slot_source]      <= word.tag.kf_t1;
      held_t2[slot_source]      <= word.tag.kf_t2;
      held_two[slot_source]     <= word.tag.two_obs;
    end
  end

  always_comb begin
    for (int u = 0; u < LANES; u++) begin
      bs_issue[u] = at_source | at_target1 | at_target2;
      bs_first[u] = at_source;
      bs_last[u]  = at_target2;
      bs_op_a[u]  = '0;
      bs_op_b[u]  = '0;
      if (at_source) begin
        bs_op_a[u] = word.cross_terms[u];
        bs_op_b[u] = dxb[6 * word.tag.kf_s + 6'(u)];
      end else if (at_target1) begin
        bs_op_a[u] = held_target1[slot_target1][16 * u +: 16];
        bs_op_b[u] = dxb[6 * held_t1[slot_target1] + 6'(u)];
      end else if (at_target2) begin
        bs_op_a[u] = held_two[slot_target2] ? held_target2[slot_target2][16 * u +: 16] : 16'h8000;
        bs_op_b[u] = held_two[slot_target2] ? dxb[6 * held_t2[slot_target2] + 6'(u)] : 16'h0000;
      end
    end
  end

  // ==========================================================================
  // Reciprocal and pixel context
  // ==========================================================================

  localparam int W_DELAY   = AT_TREE - AT_SOURCE;
  localparam int R_DELAY   = AT_DIFF - AT_RECIP;
  localparam int TAG_DELAY = AT_RESULT - AT_SOURCE;

  logic [31:0] gradient_pipe [W_DELAY];
  logic [31:0] recip_pipe [R_DELAY];
  logic        observed_pipe [TAG_DELAY];
  logic        observed_now;

  assign bs_recip_start = at_source;
  assign bs_recip_hess  = word.depth_hess;
  assign observed_now   = word.tag.valid && word.tag.iteration == iteration;

  always_ff @(posedge clk) begin
    gradient_pipe[0] <= word.depth_grad;
    for (int i = 1; i < W_DELAY; i++) begin
      gradient_pipe[i] <= gradient_pipe[i-1];
    end
    recip_pipe[0] <= bs_recip;
    for (int i = 1; i < R_DELAY; i++) begin
      recip_pipe[i] <= recip_pipe[i-1];
    end
    observed_pipe[0] <= observed_now;
    for (int i = 1; i < TAG_DELAY; i++) begin
      observed_pipe[i] <= observed_pipe[i-1];
    end
  end

  // ==========================================================================
  // Sum across lanes: S = ((P0 + P1) + (P2 + P3)) + (P4 + P5)
  // ==========================================================================

  logic [2:0]        pair_valid;
  logic [2:0][31:0]  pair_sum;
  logic [31:0]       pair_late [FP32_ADD_LATENCY];
  logic              half_valid;
  logic [31:0]       half_sum;
  logic              total_valid;
  logic [31:0]       total;
  logic              diff_valid;
  logic [31:0]       diff;
  logic              result_valid;
  logic [31:0]       result;

  for (genvar i = 0; i < 3; i++) begin : g_pair
    bas_fp32_add u_pair (
      .clk       (clk),
      .rst       (rst),
      .en        (1'b1),
      .in_valid  (lane_sum_valid[2*i]),
      .a         (lane_sum[2*i]),
      .b         (lane_sum[2*i+1]),
      .out_valid (pair_valid[i]),
      .y         (pair_sum[i])
    );
  end

  bas_fp32_add u_half (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (pair_valid[0]),
    .a         (pair_sum[0]),
    .b         (pair_sum[1]),
    .out_valid (half_valid),
    .y         (half_sum)
  );

  always_ff @(posedge clk) begin
    pair_late[0] <= pair_sum[2];
    for (int i = 1; i < FP32_ADD_LATENCY; i++) begin
      pair_late[i] <= pair_late[i-1];
    end
  end

  bas_fp32_add u_total (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (half_valid),
    .a         (half_sum),
    .b         (pair_late[FP32_ADD_LATENCY-1]),
    .out_valid (total_valid),
    .y         (total)
  );

  // ==========================================================================
  // z = (W - S) / Cd
  // ==========================================================================

  logic [31:0] neg_total;

  assign neg_total = (total[30:23] == 8'hFF && total[22:0] != 23'd0) ? 32'h7FC0_0000
                   : (total[30:23] == 8'd0) ? {~total[31], 31'd0} : {~total[31], total[30:0]};

  bas_fp32_add u_diff (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (total_valid),
    .a         (gradient_pipe[W_DELAY-1]),
    .b         (neg_total),
    .out_valid (diff_valid),
    .y         (diff)
  );

  bas_fp32_mul u_scale (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (diff_valid),
    .a         (diff),
    .b         (recip_pipe[R_DELAY-1]),
    .out_valid (result_valid),
    .y         (result)
  );

  // ==========================================================================
  // Depth beat
  // ==========================================================================

  logic       finite;
  logic       observed;
  logic [9:0] result_pixel;

  assign finite       = result[30:23] != 8'hFF;
  assign observed     = observed_pipe[TAG_DELAY-1];
  assign result_pixel = pipe_pixel[AT_RESULT-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      dep_valid <= 1'b0;
    end else begin
      dep_valid <= pipe_valid[AT_RESULT-1] || (dep_valid && !dep_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[AT_RESULT-1]) begin
      dep_data        <= '0;
      dep_data[31:0]  <= (observed && finite) ? result : 32'd0;
      dep_data[41:32] <= result_pixel;
      dep_data[48]    <= observed;
      dep_data[49]    <= observed && !finite;
      dep_last        <= result_pixel == cfg_npix - 10'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The lanes also serve the accumulation, so their sums reach this unit
  // outside the back-substitution as well. Only the sums of its own reads
  // are checked, which is every sum while the sequencer is out of BS_IDLE.
  a_lane_timing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      state == BS_IDLE || (pipe_valid[AT_LANES-1] == lane_sum_valid[0]
                           && (lane_sum_valid == '0 || lane_sum_valid == '1)));

  a_recip_timing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pipe_valid[AT_RECIP-1] == bs_recip_valid);

  a_result_timing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      state == BS_IDLE || pipe_valid[AT_RESULT-1] == result_valid);

  a_pairs_aligned : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      state == BS_IDLE || pair_valid == '0 || pair_valid == '1);

  a_no_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(dep_valid && !dep_ready && pipe_valid[AT_RESULT-1]));

  // Read address register (edge 0) to the lane operand register
  a_latency_operand : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !$past(issue, AT_SOURCE) || (bs_issue[0] && bs_first[0]));

  always_ff @(posedge clk) begin
    if (!rst && $past(issue && pixel == 10'd0, AT_SOURCE)) begin
      a_latency_print : assert (bs_issue[0] && bs_first[0])
        $display("LATENCY pixbuf_operand %0d", AT_SOURCE);
    end
  end

endmodule
