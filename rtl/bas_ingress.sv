// ============================================================================
// bas_ingress.sv      Observation stream, group checks, double buffer
// ============================================================================

module bas_ingress
  import bas_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Observation stream
  input  logic [127:0] obs_tdata,
  input  logic         obs_tvalid,
  input  logic         obs_tlast,
  output logic         obs_tready,

  // Iteration control
  input  logic         acc_open,
  input  logic         iter_start,
  input  logic [9:0]   cfg_npix,
  input  logic [3:0]   cfg_nkf,
  output logic         first_beat,
  output logic         last_seen,
  output logic [9:0]   grp_count,
  output logic [9:0]   bad_count,

  // Group hand-off
  output logic         grp_valid,
  output group_t       grp,
  input  logic         grp_take
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_FILL,
    BUF_DONE
  } buffer_state_t;

  // A pair is the two weights of one observation
  typedef struct packed {
    logic valid;
    logic live;
    logic obs;
  } pair_t;

  // A group is assembled and weighted in the fill buffer, then moves to
  // the hand-off buffer, which the lane schedule reads
  group_t                  fill;
  buffer_state_t           fill_state;
  logic [3:0]              weight_done;
  logic [3:0]              arrived;
  group_t                  handed;
  logic                    handed_full;
  logic                    move;

  logic [2:0]              beat;
  logic                    take;
  logic                    group_end;
  logic                    group_good;
  logic                    tlast_error;

  logic [9:0]              head_pixel;
  logic [2:0]              head_source;
  logic [2:0]              head_target;
  logic                    head_last;
  logic                    head_check;
  logic [9:0]              second_pixel;
  logic [2:0]              second_source;
  logic [2:0]              second_target;
  logic                    second_check;
  logic                    header_error;
  logic                    header_bad;
  logic                    second_bad;

  logic [9:0]              previous_pixel;
  logic                    previous_valid;
  logic                    closed;
  logic                    last_pending;
  logic                    beat_seen;

  logic [1:0]              pending;
  logic [1:0]              pending_next;
  logic                    dropped;
  logic                    next_valid;
  logic                    next_obs;
  logic                    issue;
  logic                    issue_second;
  pair_t                   issued;
  pair_t                   flight      [2];
  pair_t                   flight_next [2];
  logic                    result_row;
  logic                    result_live;
  logic [15:0]             exp_in;
  logic                    exp_ready;
  logic [15:0]             exp_out;
  logic                    exp_valid;

  // ==========================================================================
  // Stream handshake
  // ==========================================================================

  assign obs_tready  = ~rst & acc_open & ~closed & (fill_state != BUF_DONE);
  assign take        = obs_tvalid & obs_tready;

  // A group ends at the beat with tlast or at its eighth beat
  assign tlast_error = (obs_tlast & (beat != 3'd3) & (beat != 3'd7)) | (~obs_tlast & (beat == 3'd7));
  assign group_end   = take & (obs_tlast | (beat == 3'd7));
  assign group_good  = ~tlast_error & ~header_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (group_end) begin
      beat <= '0;
    end else if (take) begin
      beat <= beat + 3'd1;
    end
  end

  // ==========================================================================
  // Header checks
  // ==========================================================================

  // The header fields are registered first and checked in the next cycle.
  // A well-formed group ends two or more beats after either header, so the
  // verdict is ready before it is used.
  always_ff @(posedge clk) begin
    if (take && beat == 3'd0) begin
      head_pixel  <= obs_tdata[9:0];
      head_source <= obs_tdata[12:10];
      head_target <= obs_tdata[15:13];
      head_last   <= obs_tdata[16];
    end
    if (take && beat == 3'd4) begin
      second_pixel  <= obs_tdata[9:0];
      second_source <= obs_tdata[12:10];
      second_target <= obs_tdata[15:13];
    end
  end

  always_comb begin
    header_bad = (head_pixel >= cfg_npix)
               | ({1'b0, head_source} >= cfg_nkf)
               | ({1'b0, head_target} >= cfg_nkf)
               | (head_target == head_source)
               | (previous_valid & (head_pixel <= previous_pixel));
    second_bad = (second_pixel != head_pixel)
               | (second_source != head_source)
               | ({1'b0, second_target} >= cfg_nkf)
               | (second_target == head_source)
               | (second_target == head_target);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_check   <= 1'b0;
      second_check <= 1'b0;
      header_error <= 1'b0;
    end else begin
      head_check   <= take & (beat == 3'd0) & ~group_end;
      second_check <= take & (beat == 3'd4) & ~group_end;
      if (group_end) begin
        header_error <= 1'b0;
      end else if ((head_check && header_bad) || (second_check && second_bad)) begin
        header_error <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Iteration state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || iter_start) begin
      previous_pixel <= '0;
      previous_valid <= 1'b0;
      closed         <= 1'b0;
      last_pending   <= 1'b0;
      beat_seen      <= 1'b0;
      first_beat     <= 1'b0;
      grp_count      <= '0;
      bad_count      <= '0;
    end else begin
      first_beat <= take & ~beat_seen;
      if (take) begin
        beat_seen <= 1'b1;
      end
      if (group_end) begin
        if (group_good) begin
          previous_pixel <= head_pixel;
          previous_valid <= 1'b1;
          grp_count      <= grp_count + 10'd1;
        end else if (bad_count != '1) begin
          bad_count <= bad_count + 10'd1;
        end
      end

      // LAST comes from the first observation, even when beat 0 is the end
      if (group_end && (beat == 3'd0 ? obs_tdata[16] : head_last)) begin
        closed       <= 1'b1;
        last_pending <= 1'b1;
      end else if (last_pending && fill_state == BUF_FREE && !handed_full) begin
        last_pending <= 1'b0;
      end
    end
  end

  // Reported once every accepted group has been handed over, so that the
  // flush slot cannot overtake the last group
  assign last_seen = last_pending & (fill_state == BUF_FREE) & ~handed_full;

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  always_comb begin
    arrived = '0;
    if (result_live) begin
      arrived[{flight[0].obs, result_row}] = 1'b1;
    end
  end

  // A group moves once all four weights are in, when the hand-off buffer is
  // free or is given up in the same cycle
  assign move = (fill_state == BUF_DONE) & (&weight_done) & (~handed_full | grp_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state  <= BUF_FREE;
      weight_done <= '0;
      handed_full <= 1'b0;
    end else begin
      if (take && beat == 3'd0) begin
        weight_done <= '0;
      end else if (group_end && group_good && beat == 3'd3) begin
        weight_done <= weight_done | arrived | 4'b1100;
      end else begin
        weight_done <= weight_done | arrived;
      end

      if (move) begin
        fill_state <= BUF_FREE;
      end else if (group_end) begin
        fill_state <= group_good ? BUF_DONE : BUF_FREE;
      end else if (take) begin
        fill_state <= BUF_FILL;
      end

      if (move) begin
        handed_full <= 1'b1;
      end else if (grp_take) begin
        handed_full <= 1'b0;
      end
    end
  end

  assign grp_valid = handed_full;
  assign grp       = handed;

  always_ff @(posedge clk) begin
    if (move) begin
      handed <= fill;
    end
  end

  // ==========================================================================
  // Group assembly
  // ==========================================================================

  // The slot of the current beat is loaded in every cycle in which the port
  // is ready, valid or not, so obs_tvalid does not fan out to the data
  // registers. Only the accepted beat is still there when the beat count
  // moves on. Observation 1 is cleared at beat 0, so a one-observation
  // group hands over +0 for all of it. The weight fields hold the log
  // confidences until the weight unit writes its results over them.
  always_ff @(posedge clk) begin
    if (obs_tready) begin
      if (beat == 3'd0) begin
        fill.pixel        <= obs_tdata[9:0];
        fill.kf_s         <= obs_tdata[12:10];
        fill.kf_t1        <= obs_tdata[15:13];
        fill.kf_t2        <= '0;
        fill.two_obs      <= 1'b0;
        fill.last_group   <= obs_tdata[16];
        fill.resid[1]     <= '0;
        fill.weight[1]    <= '0;
        fill.jac_depth[1] <= '0;
        fill.jac_pose[1]  <= '0;
      end
      if (beat == 3'd4) begin
        fill.kf_t2   <= obs_tdata[15:13];
        fill.two_obs <= 1'b1;
      end
      if (beat[1:0] == 2'd0) begin
        fill.resid[beat[2]][0]     <= obs_tdata[47:32];
        fill.resid[beat[2]][1]     <= obs_tdata[63:48];
        fill.weight[beat[2]][0]    <= obs_tdata[79:64];
        fill.weight[beat[2]][1]    <= obs_tdata[95:80];
        fill.jac_depth[beat[2]][0] <= obs_tdata[111:96];
        fill.jac_depth[beat[2]][1] <= obs_tdata[127:112];
      end

      // Value n of beats 1 to 3: source row 0, source row 1, target row 0, target row 1
      for (int n = 0; n < 24; n++) begin
        if (beat[1:0] == 2'(n / 8 + 1)) begin
          fill.jac_pose[beat[2]][(n / 6) % 2][(n / 12) * 6 + n % 6] <= obs_tdata[16 * (n % 8) +: 16];
        end
      end
    end

    if (result_live) begin
      fill.weight[flight[0].obs][result_row] <= exp_out;
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  // A pair waits in its weight fields from its header beat until the unit
  // takes it. A malformed group drops its pairs, including those already in
  // the unit, whose results then come back unused. Every pair belongs to
  // the group in the fill buffer, which moves only when all are back.
  always_comb begin
    dropped      = group_end & ~group_good;
    pending_next = pending;
    if (issue) begin
      pending_next[next_obs] = 1'b0;
    end
    if (take && beat[1:0] == 2'd0) begin
      pending_next[beat[2]] = 1'b1;
    end
    if (dropped) begin
      pending_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // The next pair is chosen one cycle ahead, observation 0 first, and held
  // while it is issued
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (!issue) begin
      next_valid <= |pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue) begin
      next_obs <= ~pending_next[0];
    end
  end

  // Row 0 goes in with the issue, row 1 in the cycle after
  assign issue  = next_valid & exp_ready & ~issue_second;
  assign exp_in = fill.weight[next_obs][issue_second];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_second <= 1'b0;
    end else begin
      issue_second <= issue;
    end
  end

  bas_weight_exp u_weight_exp (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (issue | issue_second),
    .in_ready  (exp_ready),
    .l         (exp_in),
    .out_valid (exp_valid),
    .w         (exp_out)
  );

  // Pairs in the unit, oldest first. Results come back in issue order, row 0
  // first.
  assign issued      = '{valid: 1'b1, live: ~dropped, obs: next_obs};
  assign result_live = exp_valid & flight[0].live;

  always_comb begin
    flight_next = flight;
    if (dropped) begin
      flight_next[0].live = 1'b0;
      flight_next[1].live = 1'b0;
    end
    if (exp_valid && result_row) begin
      flight_next[0] = flight_next[1];
      flight_next[1] = '0;
    end
    if (issue) begin
      flight_next[flight_next[0].valid] = issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight[0]  <= '0;
      flight[1]  <= '0;
      result_row <= 1'b0;
    end else begin
      flight <= flight_next;
      if (exp_valid) begin
        result_row <= ~result_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue_second && !exp_ready))
        else $error("weight unit refused row 1 of a pair");
      assert (!(issue && flight[1].valid))
        else $error("more than two pairs in the weight unit");
      assert (!(exp_valid && !flight[0].valid))
        else $error("weight result without a pair in the unit");
    end
  end

endmodule
