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
    logic buffer;
    logic obs;
  } pair_t;

  group_t                  buffer      [2];
  buffer_state_t           state       [2];
  logic [3:0]              weight_done [2];
  logic [3:0]              arrived     [2];
  logic                    fill_ptr;
  logic                    read_ptr;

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

  logic [1:0]              pending      [2];
  logic [1:0]              pending_next [2];
  logic                    dropped      [2];
  logic [3:0]              waiting;
  logic                    next_valid;
  logic                    next_buffer;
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

  assign obs_tready  = ~rst & acc_open & ~closed & (state[fill_ptr] != BUF_DONE);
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
      end else if (last_pending && state[0] == BUF_FREE && state[1] == BUF_FREE) begin
        last_pending <= 1'b0;
      end
    end
  end

  // Reported once every accepted group has been handed over, so that the
  // flush slot cannot overtake the last group
  assign last_seen = last_pending & (state[0] == BUF_FREE) & (state[1] == BUF_FREE);

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      arrived[b] = '0;
      if (result_live && flight[0].buffer == 1'(b)) begin
        arrived[b][{flight[0].obs, result_row}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0]       <= BUF_FREE;
      state[1]       <= BUF_FREE;
      weight_done[0] <= '0;
      weight_done[1] <= '0;
      fill_ptr       <= 1'b0;
      read_ptr       <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (take && beat == 3'd0 && fill_ptr == 1'(b)) begin
          weight_done[b] <= '0;
        end else if (group_end && group_good && fill_ptr == 1'(b) && beat == 3'd3) begin
          weight_done[b] <= weight_done[b] | arrived[b] | 4'b1100;
        end else begin
          weight_done[b] <= weight_done[b] | arrived[b];
        end

        if (grp_take && read_ptr == 1'(b)) begin
          state[b] <= BUF_FREE;
        end else if (group_end && fill_ptr == 1'(b)) begin
          state[b] <= group_good ? BUF_DONE : BUF_FREE;
        end else if (take && fill_ptr == 1'(b)) begin
          state[b] <= BUF_FILL;
        end
      end

      if (group_end && group_good) begin
        fill_ptr <= ~fill_ptr;
      end
      if (grp_take) begin
        read_ptr <= ~read_ptr;
      end
    end
  end

  assign grp_valid = (state[read_ptr] == BUF_DONE) & (&weight_done[read_ptr]);
  assign grp       = buffer[read_ptr];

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
    for (int b = 0; b < 2; b++) begin
      if (obs_tready && fill_ptr == 1'(b)) begin
        if (beat == 3'd0) begin
          buffer[b].pixel      <= obs_tdata[9:0];
          buffer[b].kf_s       <= obs_tdata[12:10];
          buffer[b].kf_t1      <= obs_tdata[15:13];
          buffer[b].kf_t2      <= '0;
          buffer[b].two_obs    <= 1'b0;
          buffer[b].last_group <= obs_tdata[16];
          buffer[b].resid[1]     <= '0;
          buffer[b].weight[1]    <= '0;
          buffer[b].jac_depth[1] <= '0;
          buffer[b].jac_pose[1]  <= '0;
        end
        if (beat == 3'd4) begin
          buffer[b].kf_t2   <= obs_tdata[15:13];
          buffer[b].two_obs <= 1'b1;
        end
        if (beat[1:0] == 2'd0) begin
          buffer[b].resid[beat[2]][0]     <= obs_tdata[47:32];
          buffer[b].resid[beat[2]][1]     <= obs_tdata[63:48];
          buffer[b].weight[beat[2]][0]    <= obs_tdata[79:64];
          buffer[b].weight[beat[2]][1]    <= obs_tdata[95:80];
          buffer[b].jac_depth[beat[2]][0] <= obs_tdata[111:96];
          buffer[b].jac_depth[beat[2]][1] <= obs_tdata[127:112];
        end

        // Value n of beats 1 to 3: source row 0, source row 1, target row 0, target row 1
        for (int n = 0; n < 24; n++) begin
          if (beat[1:0] == 2'(n / 8 + 1)) begin
            buffer[b].jac_pose[beat[2]][(n / 6) % 2][(n / 12) * 6 + n % 6] <= obs_tdata[16 * (n % 8) +: 16];
          end
        end
      end

      if (result_live && flight[0].buffer == 1'(b)) begin
        buffer[b].weight[flight[0].obs][result_row] <= exp_out;
      end
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  // A pair waits in its weight fields from its header beat until the unit
  // takes it. A malformed group drops its pairs, including those already in
  // the unit, whose results then come back unused.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      dropped[b]      = group_end & ~group_good & (fill_ptr == 1'(b));
      pending_next[b] = pending[b];
      if (issue && next_buffer == 1'(b)) begin
        pending_next[b][next_obs] = 1'b0;
      end
      if (take && fill_ptr == 1'(b) && beat[1:0] == 2'd0) begin
        pending_next[b][beat[2]] = 1'b1;
      end
      if (dropped[b]) begin
        pending_next[b] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending[0] <= '0;
      pending[1] <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // The next pair is chosen one cycle ahead, in hand-over order, and held
  // while it is issued
  assign waiting = {pending_next[~read_ptr], pending_next[read_ptr]};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (!issue) begin
      next_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue) begin
      if (waiting[1:0] != 2'd0) begin
        next_buffer <= read_ptr;
        next_obs    <= ~waiting[0];
      end else begin
        next_buffer <= ~read_ptr;
        next_obs    <= ~waiting[2];
      end
    end
  end

  // Row 0 goes in with the issue, row 1 in the cycle after
  assign issue  = next_valid & exp_ready & ~issue_second;
  assign exp_in = buffer[next_buffer].weight[next_obs][issue_second];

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
  assign issued      = '{valid: 1'b1, live: ~dropped[next_buffer], buffer: next_buffer, obs: next_obs};
  assign result_live = exp_valid & flight[0].live;

  always_comb begin
    flight_next = flight;
    for (int e = 0; e < 2; e++) begin
      if (dropped[flight[e].buffer]) begin
        flight_next[e].live = 1'b0;
      end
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
