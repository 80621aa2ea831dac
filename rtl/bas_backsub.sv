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

  // Pose increments of one keyframe, read from the Cholesky unit
  output logic [2:0]                    depth_keyframe,
  input  logic [5:0][15:0]              depth_increments,

  // Pixel buffer
  output logic                          pix_rd_en,
  output logic [9:0]                    pix_rd_pixel,
  input  logic [2:0]                    pix_rd_source,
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

  // Adders of the Cholesky unit
  output logic [1:0]                    borrow_valid,
  output logic [1:0][31:0]              borrow_a,
  output logic [1:0][31:0]              borrow_b,
  input  logic [1:0]                    borrow_sum_valid,
  input  logic [1:0][31:0]              borrow_sum,

  // Egress
  output logic                          dep_valid,
  output logic [127:0]                  dep_data,
  output logic                          dep_last,
  input  logic                          dep_ready,
  input  logic [5:0]                    dep_space
);

  // Cycles after the read request: operands of the three products of a lane,
  // lane sums, the adds on the two borrowed adders (the pairs on adder 0,
  // the half, the total and W - S on adder 1), the product with 1/Cd
  localparam int AT_SOURCE   = 4;
  localparam int AT_TARGET1  = AT_SOURCE + LANE_SPACING;
  localparam int AT_TARGET2  = AT_TARGET1 + LANE_SPACING;
  localparam int AT_LANES    = AT_TARGET2 + LANE_LATENCY;
  localparam int AT_PAIR0    = AT_LANES + 1;
  localparam int AT_PAIR1    = AT_PAIR0 + FP32_ADD_LATENCY;
  localparam int AT_PAIR2    = AT_PAIR1 + FP32_ADD_LATENCY;
  localparam int AT_HALF     = AT_PAIR1 + FP32_ADD_LATENCY;
  localparam int AT_TOTAL    = AT_HALF + FP32_ADD_LATENCY;
  localparam int AT_DIFF     = AT_TOTAL + FP32_ADD_LATENCY;
  localparam int AT_SCALE    = AT_DIFF + FP32_ADD_LATENCY;
  localparam int AT_RESULT   = AT_SCALE + FP32_MUL_LATENCY;
  localparam int AT_RECIP    = AT_SOURCE + FP32_ADD_LATENCY + RCP_LATENCY;
  localparam int PIPE        = AT_RESULT + 1;
  localparam int FRAME       = 3 * LANE_SPACING;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    BS_IDLE,
    BS_CLEAR,
    BS_READ,
    BS_DRAIN
  } bs_state_t;

  bs_state_t  state;
  logic [9:0] pixel;
  logic [3:0] frame;
  logic [5:0] in_flight;
  logic       beat_taken;
  logic       issue;

  // Reads go out in bursts of three, one per accumulator slot, so that the
  // three products of a lane for each pixel are exactly LANE_SPACING apart.
  assign beat_taken = dep_valid && dep_ready;
  assign issue      = state == BS_READ && frame < 4'd3 && in_flight < dep_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= BS_IDLE;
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
            state <= BS_CLEAR;
          end
        end
        BS_CLEAR: begin
          state <= BS_READ;
          pixel <= '0;
          frame <= '0;
        end
        // The frame starts with the first read, which waits until the
        // egress takes depth beats
        BS_READ: begin
          if (pixel == 10'd0 && !issue) begin
            frame <= '0;
          end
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

  assign pix_rd_en    = issue;
  assign pix_rd_pixel = pixel;

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  logic [PIPE-1:0]      pipe_valid;
  logic [1:0]           pipe_slot [PIPE];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0] <= 2'(frame);
    for (int i = 1; i < PIPE; i++) begin
      pipe_slot[i] <= pipe_slot[i-1];
    end
  end

  // ==========================================================================
  // Lane products
  // ==========================================================================

  // Lane u sums E[S_u] bf16(dx[s,u]), E[T1_u] bf16(dx[t1,u]) and
  // E[T2_u] bf16(dx[t2,u]); a one-observation pixel adds -0 instead of the
  // third product, which leaves every sum unchanged.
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

  // ==========================================================================
  // Keyframe reads
  // ==========================================================================

  // Edges at which the Cholesky unit's read register takes the increments
  // of depth_keyframe, one before each lane operand register. The source
  // keyframe comes from the pixel buffer's read-data registers, a cycle
  // ahead of the word, and the targets from the held tags through one
  // register. At three reads a pixel and three pixels a frame the port is
  // busy in every cycle, and the reads of the pixels in flight never meet.
  localparam int READ_SOURCE  = AT_SOURCE - 1;
  localparam int READ_TARGET1 = AT_TARGET1 - 1;
  localparam int READ_TARGET2 = AT_TARGET2 - 1;

  logic [2:0] target_keyframe;

  always_ff @(posedge clk) begin
    if (pipe_valid[READ_TARGET1-2]) begin
      target_keyframe <= held_t1[pipe_slot[READ_TARGET1-2]];
    end else begin
      target_keyframe <= held_t2[pipe_slot[READ_TARGET2-2]];
    end
  end

  assign depth_keyframe = pipe_valid[READ_SOURCE-1] ? pix_rd_source : target_keyframe;

  always_comb begin
    for (int u = 0; u < LANES; u++) begin
      bs_issue[u] = at_source | at_target1 | at_target2;
      bs_first[u] = at_source;
      bs_last[u]  = at_target2;
      bs_op_a[u]  = '0;
      bs_op_b[u]  = '0;
      if (at_source) begin
        bs_op_a[u] = word.cross_terms[u];
        bs_op_b[u] = depth_increments[u];
      end else if (at_target1) begin
        bs_op_a[u] = held_target1[slot_target1][16 * u +: 16];
        bs_op_b[u] = depth_increments[u];
      end else if (at_target2) begin
        bs_op_a[u] = held_two[slot_target2] ? held_target2[slot_target2][16 * u +: 16] : 16'h8000;
        bs_op_b[u] = held_two[slot_target2] ? depth_increments[u] : 16'h0000;
      end
    end
  end

  // ==========================================================================
  // Reciprocal and pixel context
  // ==========================================================================

  // W and 1/Cd wait in queues of one entry a pixel, each read into a
  // register one cycle before use. At three pixels a frame, at most nine
  // pixels lie between the word and W - S, and six between 1/Cd and the
  // product.
  localparam int W_ENTRIES = 9;
  localparam int R_ENTRIES = 6;
  localparam int TAG_DELAY = AT_RESULT - AT_SOURCE;

  logic [31:0] gradient_queue [W_ENTRIES];
  logic [3:0]  gradient_write;
  logic [3:0]  gradient_read;
  logic [31:0] gradient;
  logic [31:0] recip_queue [R_ENTRIES];
  logic [2:0]  recip_write;
  logic [2:0]  recip_read;
  logic [31:0] recip;
  logic        observed_pipe [TAG_DELAY];
  logic        observed_now;

  assign bs_recip_start = at_source;
  assign bs_recip_hess  = word.depth_hess;
  assign observed_now   = word.tag.valid && word.tag.iteration == iteration;

  always_ff @(posedge clk) begin
    if (state == BS_CLEAR) begin
      gradient_write <= '0;
      gradient_read  <= '0;
      recip_write    <= '0;
      recip_read     <= '0;
    end else begin
      if (at_source) begin
        gradient_write <= (gradient_write == 4'(W_ENTRIES - 1)) ? 4'd0 : gradient_write + 4'd1;
      end
      if (pipe_valid[AT_DIFF-2]) begin
        gradient_read <= (gradient_read == 4'(W_ENTRIES - 1)) ? 4'd0 : gradient_read + 4'd1;
      end
      if (bs_recip_valid) begin
        recip_write <= (recip_write == 3'(R_ENTRIES - 1)) ? 3'd0 : recip_write + 3'd1;
      end
      if (pipe_valid[AT_SCALE-2]) begin
        recip_read <= (recip_read == 3'(R_ENTRIES - 1)) ? 3'd0 : recip_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (at_source) begin
      gradient_queue[gradient_write] <= word.depth_grad;
    end
    if (bs_recip_valid) begin
      recip_queue[recip_write] <= bs_recip;
    end
    gradient <= gradient_queue[gradient_read];
    recip    <= recip_queue[recip_read];
  end

  always_ff @(posedge clk) begin
    observed_pipe[0] <= observed_now;
    for (int i = 1; i < TAG_DELAY; i++) begin
      observed_pipe[i] <= observed_pipe[i-1];
    end
  end

  // ==========================================================================
  // Sum across lanes: S = ((P0 + P1) + (P2 + P3)) + (P4 + P5)
  // ==========================================================================

  // The two adders of the Cholesky unit, idle while this unit runs, take
  // every add of a pixel. Adder 0 adds one pair of lane sums a cycle from
  // its operand register: P0 + P1 of the three pixels of a frame, then
  // their P2 + P3, then their P4 + P5. Adder 1 takes the half, the total
  // and W - S, each from the adder outputs in the cycle they appear. Both
  // adders are busy in every cycle of a full frame.
  //
  // The operand register costs one cycle, which puts the egress output at
  // edge 36, the limit. It is kept because the lane sums cross from the
  // centre band to the Cholesky unit in the east band, too far for the
  // wire, the select and the adder's first stage in one cycle.
  logic              load_pair0;
  logic              load_pair1;
  logic              load_pair2;
  logic              at_half;
  logic              at_total;
  logic [1:0][31:0]  pair1_delay [FP32_ADD_LATENCY];
  logic [1:0][31:0]  held_pair2 [3];
  logic [1:0]        slot_lanes;
  logic [1:0]        slot_pair2;
  logic [31:0]       pair0_delay [FP32_ADD_LATENCY];
  logic              result_valid;
  logic [31:0]       result;

  assign load_pair0 = pipe_valid[AT_PAIR0-2];
  assign load_pair1 = pipe_valid[AT_PAIR1-2];
  assign load_pair2 = pipe_valid[AT_PAIR2-2];
  assign at_half    = pipe_valid[AT_HALF-1];
  assign at_total   = pipe_valid[AT_TOTAL-1];
  assign slot_lanes = pipe_slot[AT_LANES-1];
  assign slot_pair2 = pipe_slot[AT_PAIR2-2];

  // Lane sums waiting for adder 0
  always_ff @(posedge clk) begin
    pair1_delay[0] <= lane_sum[3:2];
    for (int i = 1; i < FP32_ADD_LATENCY; i++) begin
      pair1_delay[i] <= pair1_delay[i-1];
    end
    if (pipe_valid[AT_LANES-1]) begin
      held_pair2[slot_lanes] <= lane_sum[5:4];
    end
  end

  // Adder 0 operand register. Both valid bits are registered, so that the
  // select in front of each adder starts at a flip-flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      borrow_valid[0] <= 1'b0;
    end else begin
      borrow_valid[0] <= load_pair0 | load_pair1 | load_pair2;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pair1) begin
      borrow_a[0] <= pair1_delay[FP32_ADD_LATENCY-1][0];
      borrow_b[0] <= pair1_delay[FP32_ADD_LATENCY-1][1];
    end else if (load_pair2) begin
      borrow_a[0] <= held_pair2[slot_pair2][0];
      borrow_b[0] <= held_pair2[slot_pair2][1];
    end else begin
      borrow_a[0] <= lane_sum[0];
      borrow_b[0] <= lane_sum[1];
    end
  end

  // P0 + P1 waiting for P2 + P3
  always_ff @(posedge clk) begin
    pair0_delay[0] <= borrow_sum[0];
    for (int i = 1; i < FP32_ADD_LATENCY; i++) begin
      pair0_delay[i] <= pair0_delay[i-1];
    end
  end

  // Adder 1 operands. The sign flip alone negates S, since the adder
  // returns no subnormal and every NaN operand gives the same NaN.
  always_ff @(posedge clk) begin
    if (rst) begin
      borrow_valid[1] <= 1'b0;
    end else begin
      borrow_valid[1] <= pipe_valid[AT_HALF-2] | pipe_valid[AT_TOTAL-2] | pipe_valid[AT_DIFF-2];
    end
  end

  always_comb begin
    if (at_half) begin
      borrow_a[1] = pair0_delay[FP32_ADD_LATENCY-1];
      borrow_b[1] = borrow_sum[0];
    end else if (at_total) begin
      borrow_a[1] = borrow_sum[1];
      borrow_b[1] = borrow_sum[0];
    end else begin
      borrow_a[1] = gradient;
      borrow_b[1] = {~borrow_sum[1][31], borrow_sum[1][30:0]};
    end
  end

  // ==========================================================================
  // z = (W - S) / Cd
  // ==========================================================================

  bas_fp32_mul u_scale (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (pipe_valid[AT_SCALE-1]),
    .a         (borrow_sum[1]),
    .b         (recip),
    .out_valid (result_valid),
    .y         (result)
  );

  // ==========================================================================
  // Depth beat
  // ==========================================================================

  logic       finite;
  logic       observed;
  logic [9:0] result_pixel;

  assign finite   = result[30:23] != 8'hFF;
  assign observed = observed_pipe[TAG_DELAY-1];

  // Results leave in the order of the reads, so a count names their pixels
  always_ff @(posedge clk) begin
    if (state == BS_CLEAR) begin
      result_pixel <= '0;
    end else if (pipe_valid[AT_RESULT-1]) begin
      result_pixel <= result_pixel + 10'd1;
    end
  end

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

  // Pixels written and not yet read, with the one being written
  a_queue_depth : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $countones(pipe_valid[AT_DIFF-2:AT_SOURCE-1]) <= W_ENTRIES
      && $countones(pipe_valid[AT_SCALE-2:AT_RECIP-1]) <= R_ENTRIES);

  a_result_timing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      state == BS_IDLE || pipe_valid[AT_RESULT-1] == result_valid);

  // Every borrowed add returns after the adder latency, and no add of the
  // solve is in flight
  a_borrow_timing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      state == BS_IDLE || borrow_sum_valid == $past(borrow_valid, FP32_ADD_LATENCY));

  // The frame keeps the steps of one adder apart
  a_borrow_steps : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0({load_pair0, load_pair1, load_pair2}) && $onehot0({at_half, at_total, pipe_valid[AT_DIFF-1]}));

  // The three keyframe reads of a pixel fall on distinct cycles of the frame
  a_read_slots : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0({pipe_valid[READ_SOURCE-1], pipe_valid[READ_TARGET1-1], pipe_valid[READ_TARGET2-1]}));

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
