// ============================================================================
// bas_lane_sched.sv   Slot sequencer, term table and lanes
// ============================================================================

module bas_lane_sched
  import bas_pkg::*;
  import bas_term_table::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Control
  input  logic                          acc_run,
  input  logic                          acc_flush,
  input  logic [31:0]                   cfg_depth_damping,
  input  logic [7:0]                    iteration,
  output logic                          acc_idle,

  // Pixel groups (last_group is for the control unit)
  input  logic                          grp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_t                        grp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          grp_take,

  // Pose accumulator
  output logic                          rmw_valid,
  output rmw_t                          rmw,
  input  logic                          rmw_ready,

  // Pixel buffer
  output logic                          pix_wr_en,
  output logic [9:0]                    pix_wr_pixel,
  output logic [PIXWORD_BITS-1:0]       pix_wr_data,
  output logic                          pix_rd_en,
  output logic [9:0]                    pix_rd_pixel,
  input  logic [PIXWORD_BITS-1:0]       pix_rd_data,

  // Back-substitution operands and sums
  input  logic [LANES-1:0]              bs_issue,
  input  logic [LANES-1:0][15:0]        bs_op_a,
  input  logic [LANES-1:0][15:0]        bs_op_b,
  input  logic [LANES-1:0]              bs_first,
  input  logic [LANES-1:0]              bs_last,
  output logic [LANES-1:0]              lane_sum_valid,
  output logic [LANES-1:0][31:0]        lane_sum,

  // Back-substitution reciprocal
  input  logic                          bs_recip_start,
  input  logic [31:0]                   bs_recip_hess,
  output logic                          bs_recip_valid,
  output logic [31:0]                   bs_recip
);

  localparam int LAST_CYCLE   = SLOT_CYCLES - 1;
  localparam int WORD_DELAY   = LANE_LATENCY;
  localparam int FIFO_DEPTH   = 2;
  localparam int TAG_WIDTH    = 9;
  localparam int DRAIN_CYCLES = LANE_LATENCY + 2;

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
  // Slot sequencer
  // ==========================================================================

  // A slot of a group forms its weighted rows, depth terms and block terms,
  // folds the group before last (its word read in the slot before), and
  // reads back the previous group's word for the next fold. Flush slots
  // carry the last two folds after the last group.
  logic       lane_enable;
  logic       running;
  logic [6:0] cycle;
  logic       slot_group;
  logic       slot_fold;
  logic       slot_read;
  logic [6:0] slot_last;
  logic       word_pending;
  logic       fold_ready;
  logic       flush_pending;
  logic [9:0] prev_pixel;
  pixtag_t    group_tag;
  logic       slot_end;
  logic       start_group;
  logic       start_flush;
  logic       flush_needed;

  assign slot_end     = running && lane_enable && cycle == slot_last;
  assign flush_needed = word_pending | fold_ready;
  assign start_group  = (!running || slot_end) && acc_run && grp_valid && !(slot_end && slot_group);
  assign start_flush  = (!running || slot_end) && !start_group && flush_pending && !grp_valid
                        && (slot_end ? slot_group | slot_read : flush_needed);

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      cycle         <= '0;
      slot_group    <= 1'b0;
      slot_fold     <= 1'b0;
      slot_read     <= 1'b0;
      slot_last     <= 7'(LAST_CYCLE);
      word_pending  <= 1'b0;
      fold_ready    <= 1'b0;
      flush_pending <= 1'b0;
      prev_pixel    <= '0;
    end else begin
      if (acc_flush) begin
        flush_pending <= 1'b1;
      end

      if (running && lane_enable) begin
        cycle <= cycle + 7'd1;
      end

      if (slot_end) begin
        running      <= 1'b0;
        word_pending <= slot_group;
        fold_ready   <= slot_read;
        if (slot_group) begin
          prev_pixel <= group_tag.pixel;
        end
      end

      if (start_group || start_flush) begin
        running    <= 1'b1;
        cycle      <= '0;
        slot_group <= start_group;
        slot_fold  <= slot_end ? slot_read : fold_ready;
        slot_read  <= slot_end ? slot_group : word_pending;
        slot_last  <= (start_group || (slot_end ? slot_group : word_pending))
                      ? 7'(LAST_CYCLE) : 7'(FOLD_END_CYCLE);
      end

      if (!running && !start_group && !start_flush && flush_pending && !grp_valid && !flush_needed) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // A group waiting at slot end starts one cycle later, after grp_take has
  // freed the ingress buffer, so that the next group is presented.
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_take <= 1'b0;
    end else begin
      grp_take <= running && slot_group && lane_enable && cycle == 7'(LAST_CYCLE - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (start_group) begin
      group_tag.iteration <= iteration;
      group_tag.reserved  <= '0;
      group_tag.valid     <= 1'b1;
      group_tag.two_obs   <= grp.two_obs;
      group_tag.kf_t2     <= grp.two_obs ? grp.kf_t2 : 3'd0;
      group_tag.kf_t1     <= grp.kf_t1;
      group_tag.kf_s      <= grp.kf_s;
      group_tag.pixel     <= grp.pixel;
    end
  end

  // ==========================================================================
  // Schur unit and pixel buffer requests
  // ==========================================================================

  logic [17:0][15:0] fold_cross;
  /* verilator lint_off UNUSEDSIGNAL */
  pixtag_t           fold_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] neg_rb;
  logic [15:0] wb;
  logic        rb_valid;
  logic [3:0]  read_pipe;

  assign pix_rd_en    = running && lane_enable && slot_read && cycle == 7'(READ_CYCLE);
  assign pix_rd_pixel = prev_pixel;

  // Read address, macro, read-data and transport registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], pix_rd_en};
    end
  end

  bas_schur u_schur (
    .clk               (clk),
    .rst               (rst),
    .cfg_depth_damping (cfg_depth_damping),
    .word_load         (read_pipe[3]),
    .pix_rd_data       (pix_rd_data),
    .word_cross        (fold_cross),
    .word_tag          (fold_tag),
    .neg_rb            (neg_rb),
    .wb                (wb),
    .rb_valid          (rb_valid),
    .bs_recip_start    (bs_recip_start),
    .bs_recip_hess     (bs_recip_hess),
    .bs_recip_valid    (bs_recip_valid),
    .bs_recip          (bs_recip)
  );

  logic [17:0][15:0] depth_cross;
  logic [31:0]       hess;
  logic [31:0]       grad;

  assign pix_wr_en    = running && lane_enable && slot_group && cycle == 7'(WRITE_CYCLE);
  assign pix_wr_pixel = group_tag.pixel;
  assign pix_wr_data  = {group_tag, grad, hess, depth_cross};

  // ==========================================================================
  // Table register
  // ==========================================================================

  // Orientation of each pose pair: swapped when the second slot has the
  // lower keyframe
  logic [7:0] swap_code;

  assign swap_code[0]              = 1'b0;
  assign swap_code[SWAP_BLOCK_ST1] = grp.kf_t1 < grp.kf_s;
  assign swap_code[SWAP_BLOCK_ST2] = grp.kf_t2 < grp.kf_s;
  assign swap_code[SWAP_FOLD_ST1]  = fold_tag.kf_t1 < fold_tag.kf_s;
  assign swap_code[SWAP_FOLD_ST2]  = fold_tag.kf_t2 < fold_tag.kf_s;
  assign swap_code[SWAP_FOLD_T1T2] = fold_tag.kf_t2 < fold_tag.kf_t1;
  assign swap_code[7:6]            = '0;

  // A swapped product flips the low bits of its selects by the mask of its
  // code, which the table generator matches with the order of each lane's
  // source list. The flip is applied ahead of the register, so that the
  // operand multiplexers decode registered selects alone. The keyframes of
  // the group and of the folded word do not change between a row's load and
  // its use.
  term_row_t next_row;

  always_comb begin
    next_row = term_row(cycle);
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] mask;
      mask                   = swap_code[next_row.lane[l].swap] ? SWAP_MASK[next_row.lane[l].swap] : 2'd0;
      next_row.lane[l].a_sel = next_row.lane[l].a_sel ^ A_SELECT_BITS'(mask);
      next_row.lane[l].b_sel = next_row.lane[l].b_sel ^ B_SELECT_BITS'(mask);
    end
  end

  // The orientation codes are not read after the register
  /* verilator lint_off UNUSEDSIGNAL */
  term_row_t row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      row_group;
  logic      row_fold;
  logic      row_fold_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      row           <= '0;
      row_group     <= 1'b0;
      row_fold      <= 1'b0;
      row_fold_read <= 1'b0;
    end else if (lane_enable) begin
      row           <= running ? next_row : '0;
      row_group     <= slot_group;
      row_fold      <= slot_fold;
      row_fold_read <= slot_read;
    end
  end

  // ==========================================================================
  // Operand sources
  // ==========================================================================

  logic [51:0][15:0] arow;
  logic [17:0][15:0] scaled;
  logic [15:0]       source [TERM_SOURCES + 1];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 13; i++) begin
        source[SRC_A + 13 * r + i] = arow[13 * r + i];
        source[SRC_J + 13 * r + i] = (i == 12) ? grp.jac_depth[r / 2][r % 2] : grp.jac_pose[r / 2][r % 2][i];
      end
      source[SRC_W + r] = grp.weight[r / 2][r % 2];
      source[SRC_R + r] = grp.resid[r / 2][r % 2];
    end
    for (int q = 0; q < 18; q++) begin
      source[SRC_NF + q] = scaled[q];
      source[SRC_E + q]  = fold_cross[q];
    end
    source[SRC_NRB]   = neg_rb;
    source[SRC_WB]    = wb;
    source[NO_SOURCE] = '0;
  end

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  logic [LANES-1:0]                 in_valid;
  logic [LANES-1:0][15:0]           op_a;
  logic [LANES-1:0][15:0]           op_b;
  logic [LANES-1:0]                 op_first;
  logic [LANES-1:0]                 op_last;
  logic [LANES-1:0][TAG_WIDTH-1:0]  op_tag;
  logic [LANES-1:0]                 out_valid;
  logic [LANES-1:0][31:0]           out_sum;
  logic [LANES-1:0][TAG_WIDTH-1:0]  out_tag;

  // Each lane reads a fixed list of sources per side
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_a[l] = '0;
      op_b[l] = '0;
      for (int i = 0; i < A_LIST_SIZE; i++) begin
        if (row.lane[l].a_sel == A_SELECT_BITS'(i)) begin
          op_a[l] = source[A_SOURCE[l][i]];
        end
      end
      for (int i = 0; i < B_LIST_SIZE; i++) begin
        if (row.lane[l].b_sel == B_SELECT_BITS'(i)) begin
          op_b[l] = source[B_SOURCE[l][i]];
        end
      end
      in_valid[l] = row.lane[l].issue;
      op_first[l] = row.lane[l].first;
      op_last[l]  = row.lane[l].last;
      op_tag[l]   = {row.lane[l].kind, row.lane[l].index};
      if (bs_issue[l]) begin
        in_valid[l] = 1'b1;
        op_a[l]     = bs_op_a[l];
        op_b[l]     = bs_op_b[l];
        op_first[l] = bs_first[l];
        op_last[l]  = bs_last[l];
        op_tag[l]   = '0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bas_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .en        (lane_enable),
      .in_valid  (in_valid[l]),
      .op_a      (op_a[l]),
      .op_b      (op_b[l]),
      .first     (op_first[l]),
      .last      (op_last[l]),
      .tag       (op_tag[l]),
      .out_valid (out_valid[l]),
      .out_sum   (out_sum[l]),
      .out_tag   (out_tag[l])
    );
  end

  assign lane_sum_valid = out_valid;
  assign lane_sum       = out_sum;

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       keep;
    logic       release_holds;
    logic [1:0] hold_tag;
    logic [8:0] addr;
  } word_info_t;

  function automatic logic [8:0] pair_base(input logic [3:0] pair, input logic [2:0] s,
                                           input logic [2:0] t1, input logic [2:0] t2);
    logic [2:0] x;
    logic [2:0] y;
    case (pair)
      PAIR_SS:   begin x = s;  y = s;  end
      PAIR_T1T1: begin x = t1; y = t1; end
      PAIR_T2T2: begin x = t2; y = t2; end
      PAIR_ST1:  begin x = s;  y = t1; end
      PAIR_ST2:  begin x = s;  y = t2; end
      PAIR_T1T2: begin x = t1; y = t2; end
      PAIR_GS:   begin x = s;  y = s;  end
      PAIR_GT1:  begin x = t1; y = t1; end
      default:   begin x = t2; y = t2; end
    endcase
    if (pair >= PAIR_GS) begin
      return 9'(GRADIENT_BASE) + {5'd0, x, 1'b0};
    end
    return (x < y) ? block_base(x, y) : block_base(y, x);
  endfunction

  word_info_t word_now;
  word_info_t word_pipe [WORD_DELAY];
  logic       word_t2;

  always_comb begin
    logic [2:0] s;
    logic [2:0] t1;
    logic [2:0] t2;
    logic       two;
    logic       live;
    s    = row.word_fold ? fold_tag.kf_s    : grp.kf_s;
    t1   = row.word_fold ? fold_tag.kf_t1   : grp.kf_t1;
    t2   = row.word_fold ? fold_tag.kf_t2   : grp.kf_t2;
    two  = row.word_fold ? fold_tag.two_obs : grp.two_obs;
    live = row.word_fold ? row_fold : row_group;
    word_t2 = row.word_pair == PAIR_T2T2 || row.word_pair == PAIR_ST2 || row.word_pair == PAIR_T1T2
              || row.word_pair == PAIR_GT2;
    word_now.valid         = row.word_valid;
    word_now.keep          = live && (two || !word_t2);
    word_now.release_holds = row.word_release;
    word_now.hold_tag      = row.word_tag;
    word_now.addr          = pair_base(row.word_pair, s, t1, t2) + {5'd0, row.word_offset};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < WORD_DELAY; i++) begin
        word_pipe[i] <= '0;
      end
    end else if (lane_enable) begin
      word_pipe[0] <= word_now;
      for (int i = 1; i < WORD_DELAY; i++) begin
        word_pipe[i] <= word_pipe[i-1];
      end
    end
  end

  // ==========================================================================
  // Finished sums
  // ==========================================================================

  logic [LANES-1:0][2:0]  out_kind;
  logic [LANES-1:0][5:0]  out_index;
  logic [LANES-1:0][15:0] out_rounded;
  logic [LANES-1:0]       done;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_kind[l]    = out_tag[l][8:6];
      out_index[l]   = out_tag[l][5:0];
      out_rounded[l] = round_bf16(out_sum[l]);
      done[l]        = lane_enable && out_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 52; e++) begin
      for (int l = 0; l < LANES; l++) begin
        if (AROW_WRITERS[e][l] && done[l] && out_kind[l] == KIND_AROW && out_index[l] == 6'(e)) begin
          arow[e] <= out_rounded[l];
        end
      end
    end
    for (int q = 0; q < 18; q++) begin
      for (int l = 0; l < LANES; l++) begin
        if (SCALED_WRITERS[q][l] && done[l] && out_kind[l] == KIND_SCALED && out_index[l] == 6'(q)) begin
          scaled[q] <= out_rounded[l];
        end
        if (CROSS_WRITERS[q][l] && done[l] && out_kind[l] == KIND_CROSS && out_index[l] == 6'(q)) begin
          depth_cross[q] <= out_rounded[l];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (HESS_WRITERS[0][l] && done[l] && out_kind[l] == KIND_HESS) begin
        hess <= out_sum[l];
      end
      if (GRAD_WRITERS[0][l] && done[l] && out_kind[l] == KIND_GRAD) begin
        grad <= out_sum[l];
      end
    end
  end

  // ==========================================================================
  // Pose store words
  // ==========================================================================

  // An entry that finishes before the last entry of its word waits in the
  // hold register of its lane and joins the word when that is released.
  logic [LANES-1:0]       hold_valid;
  logic [LANES-1:0][1:0]  hold_tag;
  logic [LANES-1:0][1:0]  hold_position;
  logic [LANES-1:0][31:0] hold_sum;
  word_info_t             word_out;
  rmw_t                   word_rmw;
  logic [LANES-1:0]       hold_release;
  logic                   push;

  assign word_out = word_pipe[WORD_DELAY-1];

  always_comb begin
    word_rmw        = '0;
    word_rmw.addr   = word_out.addr;
    hold_release    = '0;
    for (int l = 0; l < LANES; l++) begin
      if (word_out.release_holds && hold_valid[l] && hold_tag[l] == word_out.hold_tag) begin
        hold_release[l]                    = 1'b1;
        word_rmw.enable[hold_position[l]]  = 1'b1;
        word_rmw.term[hold_position[l]]    = hold_sum[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (out_valid[l] && out_kind[l] == KIND_RMW) begin
        word_rmw.enable[out_index[l][1:0]] = 1'b1;
        word_rmw.term[out_index[l][1:0]]   = out_sum[l];
      end
    end
    push = lane_enable && word_out.valid && word_out.keep;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else if (lane_enable) begin
      for (int l = 0; l < LANES; l++) begin
        if (word_out.valid && hold_release[l]) begin
          hold_valid[l] <= 1'b0;
        end
        if (out_valid[l] && out_kind[l] == KIND_HOLD) begin
          hold_valid[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (done[l] && out_kind[l] == KIND_HOLD) begin
        hold_tag[l]      <= out_index[l][3:2];
        hold_position[l] <= out_index[l][1:0];
        hold_sum[l]      <= out_sum[l];
      end
    end
  end

  // ==========================================================================
  // Output buffer and stall
  // ==========================================================================

  // The lanes stall one cycle after the buffer fills, so the enable is a
  // register and the buffer keeps room for the word of that cycle.
  rmw_t       fifo [FIFO_DEPTH];
  logic [1:0] fifo_count;
  logic [1:0] fifo_next;
  logic       pop;

  assign pop       = rmw_valid && rmw_ready;
  assign fifo_next = fifo_count + {1'b0, push} - {1'b0, pop};
  assign rmw_valid = fifo_count != 2'd0;
  assign rmw       = fifo[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count  <= '0;
      lane_enable <= 1'b1;
    end else begin
      fifo_count  <= fifo_next;
      lane_enable <= fifo_next < 2'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo[0] <= fifo[1];
    end
    if (push) begin
      fifo[pop ? 1'b0 : fifo_count[0]] <= word_rmw;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (running || |bs_issue) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != 4'd0 && lane_enable) begin
      drain <= drain - 4'd1;
    end
  end

  assign acc_idle = !running && !acc_flush && !flush_pending && drain == 4'd0 && fifo_count == 2'd0
                    && hold_valid == '0 && read_pipe == '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_buffer_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !push || fifo_count < 2'(FIFO_DEPTH) || pop);

  logic [LANES-1:0] hold_write;
  logic [LANES-1:0] scaled_issue;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hold_write[l]   = done[l] && out_kind[l] == KIND_HOLD;
      scaled_issue[l] = row.lane[l].issue && row.lane[l].kind == KIND_SCALED;
    end
  end

  a_hold_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (hold_write & hold_valid & ~hold_release) == '0);

  a_rb_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(lane_enable && row_fold_read && |scaled_issue) || rb_valid);

  a_bs_exclusive : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(|bs_issue) || (row == '0 && !running));

  a_pixbuf_ports : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(pix_wr_en && pix_rd_en));

endmodule
