// ============================================================================
// bas_cholesky.sv     Damped Cholesky solve of the pose system
// ============================================================================

module bas_cholesky
  import bas_pkg::*;
(
  input  logic                        clk,
  input  logic                        adder_clk,
  input  logic                        rst,

  // Control
  input  logic                        solve_start,
  input  logic [3:0]                  cfg_nkf,
  input  logic [7:0]                  cfg_fixed,
  input  logic [31:0]                 cfg_lm_damping,
  input  logic [31:0]                 cfg_pivot_threshold,
  output logic                        solve_done,
  output logic [5:0]                  pivot_count,
  output logic                        nonfinite,

  // Pose increments of one keyframe for the depth pass, in BF16
  input  logic [2:0]                  depth_keyframe,
  output logic [5:0][15:0]            depth_increments,

  // Pose store
  output logic [1:0]                  store_ce,
  output logic [1:0]                  store_we,
  output logic [1:0][7:0]             store_row,
  output logic [1:0][127:0]           store_wdata,
  input  logic [1:0][127:0]           store_rdata,

  // Adders lent to the pose accumulator and the back-substitution
  input  logic [1:0]                  borrow_valid,
  input  logic [1:0][31:0]            borrow_a,
  input  logic [1:0][31:0]            borrow_b,
  output logic [1:0]                  borrow_sum_valid,
  output logic [1:0][31:0]            borrow_sum
);

  localparam logic [31:0] POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] THREE_HALVES  = 32'h3FC0_0000;
  localparam logic [31:0] ONE           = 32'h3F80_0000;
  localparam int          MUL_LATENCY   = FP32_MUL_LATENCY;
  localparam int          ADD_LATENCY   = FP32_ADD_LATENCY;
  localparam int          TOKEN_STAGES  = 1 + MUL_LATENCY + ADD_LATENCY;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PASS,
    ROW_END,
    BACK,
    BACK_SUB,
    BACK_SCALE,
    BACK_NEXT,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    TK_PROD,
    TK_AROW,
    TK_SCALE,
    TK_BPROD,
    TK_BSUB,
    TK_BSCALE,
    TK_RMUL,
    TK_RSUB
  } token_kind_t;

  // Issued operation, carried alongside the arithmetic
  typedef struct packed {
    logic               valid;
    token_kind_t        kind;
    logic [1:0]         pair;
    logic [1:0]         lanes;
    logic               first;
    logic               last;
  } token_t;

  // Fetched row: words W and W+1 as the macros hold them (macro 0 in
  // entries 3:0) and the rotation that puts column v of the row at entry
  // (v + shift) mod 8
  typedef struct packed {
    logic [7:0][31:0]   entries;
    logic [2:0]         shift;
    logic [8:0]         word;
  } row_t;

  // ==========================================================================
  // Configuration and solve state
  // ==========================================================================

  state_t               state;
  logic [3:0]           nkf;
  logic [5:0]           unknowns;
  logic [7:0]           fixed;
  logic [31:0]          lm_damping;
  logic [31:0]          pivot_threshold;

  logic [5:0]           j;
  logic [2:0]           pass_block;
  logic [2:0]           first_block;
  logic                 last_pass;
  logic [5:0]           k;
  logic [1:0]           slot;
  logic [1:0]           op_last_slot;
  logic                 free_j;

  logic [31:0]          column       [MAX_UNKNOWNS];
  logic [31:0]          solution     [MAX_UNKNOWNS];
  logic [31:0]          inverse_j;
  logic                 ok_j;
  logic [31:0]          pivot_damped;
  logic [31:0]          gradient_j;
  logic                 finite;

  // ==========================================================================
  // Store addressing
  // ==========================================================================

  // Word and rotation of row r of the pose system inside block column b.
  // A diagonal block stores only v >= u, so its fetch starts at the word of
  // entry (u, u).
  function automatic row_t row_address(input logic [5:0] r, input logic [2:0] b);
    logic [2:0] a;
    logic [2:0] u;
    logic [5:0] start;
    logic [5:0] first_index;
    logic [8:0] base;
    row_t       result;
    a           = 3'(r / 6);
    u           = 3'(r % 6);
    base        = block_base(a, b);
    start       = (a == b) ? 6'((int'(u) * (11 - int'(u))) / 2) : 6'(6 * int'(u));
    first_index = (a == b) ? start + 6'(u) : start;
    result.entries = '0;
    result.word    = base + 9'(first_index >> 2);
    result.shift   = 3'(start - {first_index[5:2], 2'b00}) + {result.word[0], 2'b00};
    return result;
  endfunction

  // Word and position of entry (r, c), r <= c
  function automatic logic [10:0] entry_address(input logic [5:0] r, input logic [5:0] c);
    logic [2:0] a;
    logic [2:0] b;
    logic [2:0] u;
    logic [2:0] v;
    logic [5:0] index;
    logic [8:0] base;
    a     = 3'(r / 6);
    b     = 3'(c / 6);
    u     = 3'(r % 6);
    v     = 3'(c % 6);
    base  = block_base(a, b);
    index = (a == b) ? 6'((int'(u) * (11 - int'(u))) / 2 + int'(v)) : 6'(6 * int'(u) + int'(v));
    return {base + 9'(index >> 2), index[1:0]};
  endfunction

  function automatic logic [10:0] gradient_address(input logic [5:0] r);
    logic [2:0] u;
    u = 3'(r % 6);
    return {9'(GRADIENT_BASE) + 9'(2 * (int'(r) / 6)) + 9'(u >> 2), u[1:0]};
  endfunction

  // Inverse of row r, with its pivot flag in bit 32
  function automatic logic [8:0] inverse_word(input logic [5:0] r);
    return 9'(INVERSE_BASE) + {2'b00, r, 1'b0};
  endfunction

  // Pose increments 4w to 4w + 3
  function automatic logic [8:0] solution_word(input logic [3:0] w);
    return 9'(SOLUTION_BASE) + {4'b0000, w, 1'b0};
  endfunction

  // FP32 to BF16 in two parts, the upper half plus the round-up bit. A
  // subnormal gives zero of its sign and every NaN the one quiet NaN, and
  // neither rounds, nor does an infinity.
  function automatic logic [15:0] bf16_upper(input logic [31:0] x);
    if (x[30:23] == 8'd0) begin
      return {x[31], 15'd0};
    end
    if (x[30:23] == 8'hFF && x[22:0] != 23'd0) begin
      return 16'h7FC0;
    end
    return x[31:16];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic bf16_round_up(input logic [31:0] x);
    if (x[30:23] == 8'd0 || x[30:23] == 8'hFF) begin
      return 1'b0;
    end
    return x[15] && (x[14:0] != 15'd0 || x[16]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Only the exponent decides
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_finite(input logic [31:0] x);
    return x[30:23] != 8'hFF;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // IEEE a > b on flushed operands, false for NaN
  function automatic logic fp32_greater(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] fa;
    logic [31:0] fb;
    logic        a_nan;
    logic        b_nan;
    logic        a_zero;
    logic        b_zero;
    a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != '0);
    b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != '0);
    fa     = (a[30:23] == 8'h00) ? {a[31], 31'd0} : a;
    fb     = (b[30:23] == 8'h00) ? {b[31], 31'd0} : b;
    a_zero = fa[30:0] == '0;
    b_zero = fb[30:0] == '0;
    if (a_nan || b_nan) begin
      return 1'b0;
    end
    if (a_zero && b_zero) begin
      return 1'b0;
    end
    if (!fa[31] && fb[31]) begin
      return 1'b1;
    end
    if (fa[31] && !fb[31]) begin
      return 1'b0;
    end
    if (!fa[31]) begin
      return fa[30:0] > fb[30:0];
    end
    return fa[30:0] < fb[30:0];
  endfunction

  // ==========================================================================
  // Row fetch
  // ==========================================================================

  // The fetch unit runs ahead of the issue through a two-entry row buffer.
  // It walks the same rows as the issue: in a pass rows 0..j of block
  // column pass_block, moving on to the next block column; in the back
  // substitution row i of block columns i/6 .. nkf-1.
  logic                 fetch_active;
  logic [5:0]           fetch_row;
  logic [2:0]           fetch_block;
  logic                 fetch_done;
  logic                 fetch_issue;
  logic                 fetch_fresh;
  row_t                 fetch_request;
  logic [1:0]           fetch_in_flight;
  logic [2:0]           fetch_pipe_valid;
  row_t                 fetch_pipe      [3];
  row_t                 row_buffer      [2];
  logic [31:0]          row_column      [2];
  logic [1:0]           row_buffer_full;
  logic                 row_write_ptr;
  logic                 row_read_ptr;
  logic                 row_pop;
  row_t                 row_current;
  logic [5:0][31:0]     row_values;
  logic [7:0][31:0]     fetch_entries;
  logic [1:0]           rows_held;

  logic                 back_phase;
  logic [5:0]           back_i;

  // store write-back and load reads
  logic                 writeback_pending;
  logic                 inverse_write;
  logic                 inverse_read;
  logic [2:0]           inverse_pipe;
  logic [8:0]           writeback_word;
  logic [7:0][31:0]     window;
  logic [2:0]           window_shift;
  logic                 load_read;
  logic                 load_gradient;
  logic [10:0]          load_address;
  logic [10:0]          diag_address;
  logic [10:0]          grad_address;

  logic                 read_valid;
  logic [8:0]           read_word;
  logic                 write_valid;
  logic [8:0]           write_word;

  assign rows_held   = 2'(row_buffer_full[0]) + 2'(row_buffer_full[1]);
  assign fetch_issue = fetch_active && fetch_fresh && !fetch_done && !write_valid && !load_read
                       && ((rows_held + fetch_in_flight) < 2'd2 || (row_pop && (rows_held + fetch_in_flight) == 2'd2));

  // The address of the next row is registered. It is stale for one cycle
  // after the row or block changes, and the fetch waits for it.
  always_ff @(posedge clk) begin
    fetch_request <= row_address(fetch_row, fetch_block);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_fresh <= 1'b0;
    end else begin
      fetch_fresh <= !(state == LOAD || state == IDLE || state == BACK_NEXT || fetch_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done <= 1'b0;
      fetch_row  <= '0;
      fetch_block <= '0;
    end else if (state == LOAD || state == IDLE) begin
      fetch_done  <= 1'b0;
      fetch_row   <= '0;
      fetch_block <= 3'(j / 6);
    end else if (state == BACK_NEXT) begin
      fetch_done  <= back_i == unknowns - 6'd1;
      fetch_row   <= back_i;
      fetch_block <= 3'((int'(back_i) + 1) / 6);
    end else if (fetch_issue) begin
      if (back_phase) begin
        fetch_block <= fetch_block + 3'd1;
        if (fetch_block == 3'(nkf - 4'd1)) begin
          fetch_done <= 1'b1;
        end
      end else if (fetch_row == j) begin
        fetch_row   <= '0;
        fetch_block <= fetch_block + 3'd1;
        if (fetch_block == 3'(nkf - 4'd1)) begin
          fetch_done <= 1'b1;
        end
      end else begin
        fetch_row <= fetch_row + 6'd1;
      end
    end
  end

  assign fetch_active = (state == PASS) || (state == ROW_END) || (state == BACK);

  // A read is presented in the cycle after the issue, the word is in
  // store_rdata two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pipe_valid <= '0;
    end else begin
      fetch_pipe_valid <= {fetch_pipe_valid[1:0], fetch_issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_pipe[0] <= fetch_request;
    fetch_pipe[1] <= fetch_pipe[0];
    fetch_pipe[2] <= fetch_pipe[1];
  end

  always_comb begin
    fetch_in_flight = 2'(fetch_pipe_valid[0]) + 2'(fetch_pipe_valid[1]) + 2'(fetch_pipe_valid[2]);
  end

  // Row buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      row_buffer_full <= '0;
      row_write_ptr   <= 1'b0;
      row_read_ptr    <= 1'b0;
    end else begin
      if (fetch_pipe_valid[2]) begin
        row_buffer_full[row_write_ptr] <= 1'b1;
        row_write_ptr                  <= !row_write_ptr;
      end
      if (row_pop) begin
        row_buffer_full[row_read_ptr] <= 1'b0;
        row_read_ptr                  <= !row_read_ptr;
      end
    end
  end

  // Column j of a row is taken as the row arrives, for the first pass,
  // which keeps the rotation off the operand path of the multipliers
  assign fetch_entries = store_rdata;

  always_ff @(posedge clk) begin
    if (fetch_pipe_valid[2]) begin
      row_buffer[row_write_ptr].word    <= fetch_pipe[2].word;
      row_buffer[row_write_ptr].shift   <= fetch_pipe[2].shift;
      row_buffer[row_write_ptr].entries <= fetch_entries;
      row_column[row_write_ptr]         <= fetch_entries[3'(j % 6) + fetch_pipe[2].shift];
    end
  end

  assign row_current = row_buffer[row_read_ptr];

  always_comb begin
    for (int v = 0; v < 6; v++) begin
      row_values[v] = row_current.entries[3'(v) + row_current.shift];
    end
  end

  // ==========================================================================
  // Store ports
  // ==========================================================================

  // Both words of a row are read together, one from each macro. A load
  // or an inverse takes one word. Writes have priority over a fetch.
  assign inverse_read = state == BACK_NEXT;

  always_comb begin
    read_valid = fetch_issue || load_read || inverse_read;
    read_word  = fetch_request.word;
    if (load_read) begin
      read_word = load_address[10:2];
    end
    if (inverse_read) begin
      read_word = inverse_word(back_i);
    end
  end

  assign write_valid = writeback_pending || inverse_write;
  assign write_word  = inverse_write ? inverse_word(j) : writeback_word;

  // A scaled row takes both macros, an inverse macro 0 and a word of
  // increments macro 1
  always_ff @(posedge clk) begin
    if (rst) begin
      store_ce <= '0;
      store_we <= '0;
    end else if (write_valid) begin
      store_ce <= {!inverse_write, !back_phase};
      store_we <= {!inverse_write, !back_phase};
    end else if (read_valid) begin
      store_ce <= (load_read || inverse_read) ? (2'b01 << read_word[0]) : 2'b11;
      store_we <= 2'b00;
    end else begin
      store_ce <= '0;
      store_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0] word;
    word = write_valid ? write_word : read_word;
    for (int m = 0; m < 2; m++) begin
      store_row[m] <= (word[0] && !m[0]) ? word[8:1] + 8'd1 : word[8:1];
    end
  end

  // The write data is taken from the window in the cycle the write is
  // presented, which neither the window nor the inverse changes. An inverse
  // (macro 0 alone) carries only bits 32:0, the rest is left as the window
  // holds it.
  always_comb begin
    store_wdata[0] = window[3:0];
    store_wdata[1] = window[7:4];
    if (store_we == 2'b01) begin
      store_wdata[0][32:0] = {ok_j, inverse_j};
    end
  end

  // ==========================================================================
  // Arithmetic lanes
  // ==========================================================================

  token_t               token       [TOKEN_STAGES];
  token_t               issue_token;
  logic [1:0][31:0]     issue_a;
  logic [1:0][31:0]     issue_b;
  logic [1:0]           mul_in_valid;
  logic [1:0][31:0]     mul_a;
  logic [1:0][31:0]     mul_b;
  logic [1:0]           mul_out_valid;
  logic [1:0][31:0]     product;
  logic [1:0][31:0]     add_a;
  logic [1:0][31:0]     add_b;
  logic [1:0]           add_in_valid;
  logic [1:0]           add_out_valid;
  logic [1:0][31:0]     sum;
  logic [1:0][3:0][31:0] chain;
  logic [1:0][3:0][31:0] value;
  logic                 damp_issue;
  logic [31:0]          damp_operand;

  // The last flag is read only after the add and the first flag only up to
  // it, and synthesis drops the flops that carry them further
  /* verilator lint_off UNUSEDSIGNAL */
  token_t               mul_token;
  token_t               add_token;
  token_t               sum_token;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 0 is the operand register in front of the multipliers
  assign mul_token = token[MUL_LATENCY];
  assign add_token = token[MUL_LATENCY];
  assign sum_token = token[TOKEN_STAGES-1];

  // One process carries the whole token; only its valid bit is reset.
  always_ff @(posedge clk) begin
    token[0] <= issue_token;
    for (int s = 1; s < TOKEN_STAGES; s++) begin
      token[s] <= token[s-1];
    end
    if (rst) begin
      for (int s = 0; s < TOKEN_STAGES; s++) begin
        token[s].valid <= 1'b0;
      end
    end
  end

  // Operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mul_in_valid <= '0;
    end else begin
      mul_in_valid <= {2{issue_token.valid}} & issue_token.lanes;
    end
  end

  always_ff @(posedge clk) begin
    mul_a <= issue_a;
    mul_b <= issue_b;
  end

  // Running sum of slot (lane, pair), taken from the adder output when the
  // previous add of the slot leaves it in this cycle. A step of the
  // reciprocal square root is no slot's add.
  logic slot_sum;

  assign slot_sum = sum_token.kind != TK_RSUB;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++) begin
        chain[p][c] = (add_out_valid[p] && slot_sum && (sum_token.pair == 2'(c))) ? sum[p] : value[p][c];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_lane
    bas_fp32_mul u_mul (
      .clk       (clk),
      .rst       (rst),
      .en        (1'b1),
      .in_valid  (mul_in_valid[p]),
      .a         (mul_a[p]),
      .b         (mul_b[p]),
      .out_valid (mul_out_valid[p]),
      .y         (product[p])
    );

    // The adders run on the ungated clock, since the pose accumulator
    // borrows them while the rest of the unit is stopped.
    bas_fp32_add u_add (
      .clk       (adder_clk),
      .rst       (rst),
      .en        (1'b1),
      .in_valid  (add_in_valid[p]),
      .a         (add_a[p]),
      .b         (add_b[p]),
      .out_valid (add_out_valid[p]),
      .y         (sum[p])
    );
  end

  // Adder operands. The addend of an A row or a subtraction from y[i] passes
  // the multiplier as 1.0 times itself, which returns it unchanged, or as
  // the signed zero or the NaN that the adder would read it as.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      add_in_valid[p] = add_token.valid && add_token.lanes[p]
                        && (add_token.kind inside {TK_PROD, TK_AROW, TK_BPROD, TK_BSUB, TK_RSUB});
      add_a[p]        = add_token.first ? NEGATIVE_ZERO : chain[p][add_token.pair];
      add_b[p]        = product[p];
      if (add_token.kind == TK_RSUB) begin
        add_a[p] = THREE_HALVES;
        add_b[p] = {~product[p][31], product[p][30:0]};
      end
      if (add_token.kind == TK_AROW || add_token.kind == TK_BSUB) begin
        add_a[p] = product[p];
        add_b[p] = add_token.first ? NEGATIVE_ZERO : {~chain[p][add_token.pair][31], chain[p][add_token.pair][30:0]};
        if (!add_token.first && (chain[p][add_token.pair][30:23] == 8'hFF) && (chain[p][add_token.pair][22:0] != '0)) begin
          add_b[p] = 32'h7FC0_0000;
        end
      end
    end
    if (damp_issue) begin
      add_a[0]        = damp_operand;
      add_b[0]        = free_j ? lm_damping : NEGATIVE_ZERO;
      add_in_valid[0] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      if (borrow_valid[p]) begin
        add_a[p]        = borrow_a[p];
        add_b[p]        = borrow_b[p];
        add_in_valid[p] = 1'b1;
      end
    end
  end

  assign borrow_sum_valid = add_out_valid;
  assign borrow_sum       = sum;

  // slot registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (add_out_valid[p] && sum_token.valid && slot_sum) begin
        value[p][sum_token.pair] <= sum[p];
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic        rsqrt_in_valid;
  logic        rsqrt_ready;
  logic        rsqrt_out_valid;
  logic [31:0] rsqrt_y;
  logic        rsqrt_step;
  logic        rsqrt_subtract;
  logic [31:0] rsqrt_a;
  logic [31:0] rsqrt_b;
  logic        rsqrt_done;
  logic [31:0] rsqrt_result;
  logic [31:0] pivot_value;
  logic        pivot_accept;
  logic [1:0]  load_step;
  logic [2:0]  load_pipe_valid;
  logic [2:0]  load_pipe_gradient;
  logic [2:0][1:0] load_pipe_pos;
  logic [2:0][0:0] load_pipe_macro;
  logic [2:0]  damp_pipe;
  logic        diag_ready;
  logic        tokens_idle;
  logic        pipe_idle;
  logic        scale_busy;
  logic        first_pass;
  logic        row_stall;
  logic [5:0]  back_k;
  logic        back_first;

  // Held results of a finished pass, scaled while the next pass runs
  logic [1:0][3:0][31:0] hold;
  logic                  hold_ready;
  logic                  hold_pending;
  logic [2:0]            hold_block;
  logic                  hold_last_pass;
  logic [1:0]            scale_slot;
  logic                  scale_go;
  logic                  inverse_ready;
  logic                  pivot_busy;

  assign free_j      = !fixed[j / 6];
  always_comb begin
    pipe_idle  = 1'b1;
    scale_busy = writeback_pending;
    for (int s = 0; s < TOKEN_STAGES; s++) begin
      if (token[s].valid) begin
        pipe_idle = 1'b0;
      end
      if (token[s].valid && token[s].kind == TK_SCALE && s <= MUL_LATENCY) begin
        scale_busy = 1'b1;
      end
    end
  end
  assign tokens_idle  = pipe_idle && !issue_token.valid;
  assign op_last_slot = last_pass ? 2'd3 : 2'd2;
  assign last_pass    = pass_block == 3'(nkf - 4'd1);
  assign first_pass   = pass_block == first_block;
  assign pivot_value  = hold[j[0]][(j % 6) / 2];
  assign pivot_accept = free_j && is_finite(pivot_value) && fp32_greater(pivot_value, POSITIVE_ZERO)
                        && fp32_greater(pivot_value, pivot_threshold);
  assign scale_go     = hold_ready && inverse_ready;

  // The A row of a pass waits until the previous pass is scaled and written
  // back, since both use the window. The first pass also waits for A[j][j].
  assign row_stall    = hold_pending || scale_busy || (first_pass && !diag_ready);

  // Lanes whose column 6b + 2c + p is at or right of the diagonal
  function automatic logic [1:0] pass_lanes(input logic [2:0] b, input logic [1:0] c, input logic [5:0] row,
                                            input logic strict);
    logic [1:0] lanes;
    int         column_index;
    if (c == 2'd3) begin
      return 2'b01;
    end
    for (int p = 0; p < 2; p++) begin
      column_index = 6 * int'(b) + 2 * int'(c) + p;
      lanes[p] = strict ? (column_index > int'(row)) : (column_index >= int'(row));
    end
    return lanes;
  endfunction

  // One registered read serves y[k] in the last pass, x[k] in the back
  // substitution and y[i] for its subtraction. The index is registered
  // too, so a read takes two cycles. Each index is steady for two cycles
  // before the issue that uses it.
  //
  // The read selects the six entries of a keyframe first and the entry
  // second. While the solve is idle the keyframe comes from the depth pass,
  // which takes all six entries of one keyframe a cycle, rounded to BF16.
  logic [5:0]       solution_next;
  logic [3:0]       solution_keyframe;
  logic [2:0]       solution_entry;
  logic             depth_reads;
  logic [2:0]       keyframe_select;
  logic [5:0][31:0] keyframe_entries;
  logic [31:0]      solution_read;
  logic [5:0][15:0] depth_upper;
  logic [5:0]       depth_round;
  logic [5:0]       depth_carry;

  always_comb begin
    solution_next = k;
    if (state == BACK) begin
      solution_next = back_k;
    end else if (back_phase) begin
      solution_next = back_i;
    end
  end

  always_ff @(posedge clk) begin
    solution_keyframe <= 4'(solution_next / 6'd6);
    solution_entry    <= 3'(solution_next % 6'd6);
  end

  // The select follows the state one cycle late, which only delays the
  // depth pass's use of the port after a solve, and keeps the state decode
  // off the read path.
  always_ff @(posedge clk) begin
    depth_reads <= state == IDLE && !solve_start;
  end

  assign keyframe_select = depth_reads ? depth_keyframe : solution_keyframe[2:0];

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      keyframe_entries[u] = solution[6 * int'(keyframe_select) + u];
    end
  end

  // Indices from 48 read +0
  always_ff @(posedge clk) begin
    if (solution_keyframe < 4'(MAX_KF)) begin
      solution_read <= keyframe_entries[solution_entry];
    end else begin
      solution_read <= POSITIVE_ZERO;
    end
  end

  // Depth read register, loaded in every cycle. The rounding is split
  // across it: the register holds the upper half, the round-up bit and its
  // carry into bit 8, so that the increment behind it is two short byte
  // adds on the way to the lanes. A solve that is not finite leaves the
  // solution at +0, which reaches the depth pass here.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 6; u++) begin
      logic [15:0] upper;
      logic        round_up;
      upper          = bf16_upper(keyframe_entries[u]);
      round_up       = bf16_round_up(keyframe_entries[u]);
      depth_upper[u] <= upper;
      depth_round[u] <= round_up;
      depth_carry[u] <= round_up && upper[7:0] == 8'hFF;
    end
  end

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      depth_increments[u][7:0]  = depth_upper[u][7:0] + {7'd0, depth_round[u]};
      depth_increments[u][15:8] = depth_upper[u][15:8] + {7'd0, depth_carry[u]};
    end
  end

  always_comb begin
    issue_token        = '0;
    issue_token.kind   = TK_PROD;
    issue_token.pair   = slot;
    issue_a            = '0;
    issue_b            = '0;
    row_pop            = 1'b0;
    if (rsqrt_step) begin
      issue_token.valid = 1'b1;
      issue_token.kind  = rsqrt_subtract ? TK_RSUB : TK_RMUL;
      issue_token.pair  = 2'd0;
      issue_token.lanes = 2'b01;
      issue_a[0]        = rsqrt_a;
      issue_b[0]        = rsqrt_b;
    end else if (scale_go) begin
      issue_token.valid = 1'b1;
      issue_token.kind  = TK_SCALE;
      issue_token.pair  = scale_slot;
      issue_token.lanes = pass_lanes(hold_block, scale_slot, j, 1'b1);
      issue_token.first = ok_j;
      issue_token.last  = scale_slot == (hold_last_pass ? 2'd3 : 2'd2);
      for (int p = 0; p < 2; p++) begin
        issue_a[p] = hold[p][scale_slot];
        issue_b[p] = inverse_j;
      end
    end else begin
      unique case (state)
        PASS: begin
          if (row_buffer_full[row_read_ptr] && !(k == j && row_stall)) begin
            issue_token.valid = 1'b1;
            issue_token.kind  = (k == j) ? TK_AROW : TK_PROD;
            issue_token.lanes = pass_lanes(pass_block, slot, j, 1'b0);
            issue_token.first = (k == j) ? (j == 6'd0) : (k == 6'd0);
            issue_token.last  = slot == op_last_slot;
            for (int p = 0; p < 2; p++) begin
              // the first pass reads column j from the fetched rows
              issue_a[p] = first_pass ? row_column[row_read_ptr] : column[k];
              issue_b[p] = (slot == 2'd3) ? solution_read : row_values[2 * int'(slot) + p];
              if (k == j) begin
                issue_a[p] = ONE;
                if (6 * int'(pass_block) + 2 * int'(slot) + p == int'(j)) begin
                  issue_b[p] = pivot_damped;
                end
              end
            end
            if (k == j && slot == 2'd3) begin
              issue_b[0] = gradient_j;
            end
            row_pop = slot == op_last_slot;
          end
        end
        BACK: begin
          if (row_buffer_full[row_read_ptr] && slot == 2'd0) begin
            issue_token.valid = 1'b1;
            issue_token.kind  = TK_BPROD;
            issue_token.pair  = 2'd0;
            issue_token.lanes = 2'b01;
            issue_token.first = back_first;
            issue_a[0]        = row_values[back_k % 6];
            issue_b[0]        = solution_read;
            row_pop           = (back_k % 6 == 5) || (back_k == unknowns - 6'd1);
          end
        end
        BACK_SUB: begin
          if (slot == 2'd0) begin
            issue_token.valid = 1'b1;
            issue_token.kind  = TK_BSUB;
            issue_token.pair  = 2'd0;
            issue_token.lanes = 2'b01;
            issue_token.first = back_i == unknowns - 6'd1;
            issue_a[0]        = ONE;
            issue_b[0]        = solution_read;
          end
        end
        BACK_SCALE: begin
          issue_token.valid = pipe_idle;
          issue_token.kind  = TK_BSCALE;
          issue_token.pair  = 2'd0;
          issue_token.lanes = 2'b01;
          issue_token.first = ok_j;
          issue_a[0]        = value[0][0];
          issue_b[0]        = inverse_j;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      solve_done      <= 1'b0;
      pivot_count     <= '0;
      nonfinite       <= 1'b0;
      back_phase      <= 1'b0;
      load_read       <= 1'b0;
      load_pipe_valid <= '0;
      damp_issue      <= 1'b0;
      damp_pipe       <= '0;
      rsqrt_in_valid  <= 1'b0;
      inverse_write   <= 1'b0;
      inverse_pipe    <= '0;
      load_step       <= '0;
      load_gradient   <= 1'b0;
      diag_ready      <= 1'b0;
      hold_ready      <= 1'b0;
      hold_pending    <= 1'b0;
      scale_slot      <= '0;
      inverse_ready   <= 1'b0;
      pivot_busy      <= 1'b0;
      slot            <= '0;
      k               <= '0;
      j               <= '0;
    end else begin
      solve_done     <= 1'b0;
      rsqrt_in_valid <= 1'b0;
      damp_issue     <= 1'b0;
      damp_pipe      <= {damp_pipe[1:0], damp_issue};

      // load data returns two cycles after the read is presented
      load_pipe_valid <= {load_pipe_valid[1:0], load_read};
      inverse_pipe    <= {inverse_pipe[1:0], inverse_read};
      inverse_write   <= 1'b0;

      unique case (state)
        IDLE: begin
          if (solve_start) begin
            nkf             <= cfg_nkf;
            unknowns        <= 6'(6 * int'(cfg_nkf));
            fixed           <= cfg_fixed;
            lm_damping      <= cfg_lm_damping;
            pivot_threshold <= cfg_pivot_threshold;
            pivot_count     <= '0;
            finite          <= 1'b1;
            back_phase      <= 1'b0;
            j               <= '0;
            load_step       <= '0;
            state           <= LOAD;
            for (int i = 0; i < MAX_UNKNOWNS; i++) begin
              solution[i] <= POSITIVE_ZERO;
            end
          end
        end

        // A[j][j] and g[j], once their addresses are registered
        LOAD: begin
          load_step <= load_step + 2'd1;
          unique case (load_step)
            2'd0: begin
              load_read     <= 1'b1;
              load_gradient <= 1'b0;
            end
            2'd1: begin
              load_gradient <= 1'b1;
            end
            default: begin
              load_read   <= 1'b0;
              state       <= PASS;
              pass_block  <= 3'(j / 6);
              first_block <= 3'(j / 6);
              k           <= '0;
              slot        <= '0;
            end
          endcase
        end

        PASS: begin
          if (issue_token.valid && !scale_go && !rsqrt_step) begin
            slot <= slot + 2'd1;
            if (slot == op_last_slot) begin
              slot <= '0;
              if (k == j) begin
                k <= '0;
                if (last_pass) begin
                  state <= ROW_END;
                end else begin
                  pass_block <= pass_block + 3'd1;
                end
              end else begin
                k <= k + 6'd1;
              end
            end
          end
        end

        ROW_END: begin
          if (tokens_idle && !hold_pending && !scale_busy) begin
            j <= j + 6'd1;
            if (j == unknowns - 6'd1) begin
              back_phase <= 1'b1;
              back_i     <= unknowns - 6'd1;
              state      <= BACK_NEXT;
            end else begin
              load_step <= '0;
              state     <= LOAD;
            end
          end
        end

        BACK_NEXT: begin
          back_k     <= back_i + 6'd1;
          back_first <= 1'b1;
          slot       <= 2'd1;
          state      <= (back_i == unknowns - 6'd1) ? BACK_SUB : BACK;
        end

        // one product every ADD_LATENCY cycles on the single running sum
        BACK: begin
          if (slot != 2'd0 || row_buffer_full[row_read_ptr]) begin
            slot <= (slot == 2'(ADD_LATENCY - 1)) ? 2'd0 : slot + 2'd1;
          end
          if (slot == 2'd0 && row_buffer_full[row_read_ptr]) begin
            back_k     <= back_k + 6'd1;
            back_first <= 1'b0;
            if (back_k == unknowns - 6'd1) begin
              state <= BACK_SUB;
            end
          end
        end

        // the subtraction follows the last add of the sum by ADD_LATENCY
        BACK_SUB: begin
          slot <= (slot == 2'(ADD_LATENCY - 1)) ? 2'd0 : slot + 2'd1;
          if (slot == 2'd0) begin
            state <= BACK_SCALE;
          end
        end

        BACK_SCALE: begin
          if (pipe_idle) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (tokens_idle) begin
            if (back_i == '0) begin
              state      <= IDLE;
              solve_done <= 1'b1;
              back_phase <= 1'b0;
              if (!finite) begin
                nonfinite <= 1'b1;
                for (int i = 0; i < MAX_UNKNOWNS; i++) begin
                  solution[i] <= POSITIVE_ZERO;
                end
              end else begin
                nonfinite <= 1'b0;
              end
            end else begin
              back_i <= back_i - 6'd1;
              state  <= BACK_NEXT;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // pivot and gradient loads
      if (load_pipe_valid[2]) begin
        if (load_pipe_gradient[2]) begin
          gradient_j <= store_rdata[load_pipe_macro[2]][32*load_pipe_pos[2] +: 32];
        end else begin
          damp_issue   <= 1'b1;
          damp_operand <= store_rdata[load_pipe_macro[2]][32*load_pipe_pos[2] +: 32];
        end
        if (!is_finite(store_rdata[load_pipe_macro[2]][32*load_pipe_pos[2] +: 32])) begin
          finite <= 1'b0;
        end
      end
      // inverse and pivot flag of row back_i
      if (inverse_pipe[2]) begin
        inverse_j <= store_rdata[0][31:0];
        ok_j      <= store_rdata[0][32];
      end
      if (damp_pipe[2]) begin
        pivot_damped <= sum[0];
        diag_ready   <= 1'b1;
      end
      if (state == LOAD) begin
        diag_ready <= 1'b0;
      end

      // column j above the diagonal, from the rows of the first pass
      if (state == PASS && issue_token.valid && issue_token.kind == TK_PROD && first_pass) begin
        column[k] <= row_column[row_read_ptr];
      end

      // results of a pass
      for (int p = 0; p < 2; p++) begin
        if (sum_token.valid && add_out_valid[p] && sum_token.kind == TK_AROW) begin
          hold[p][sum_token.pair] <= sum[p];
        end
      end
      if (sum_token.valid && sum_token.kind == TK_AROW && sum_token.last) begin
        hold_ready <= 1'b1;
      end
      if (state == PASS && issue_token.valid && issue_token.kind == TK_AROW && issue_token.last) begin
        hold_pending   <= 1'b1;
        hold_block     <= pass_block;
        hold_last_pass <= last_pass;
      end
      if (scale_go) begin
        scale_slot <= scale_slot + 2'd1;
        if (issue_token.last) begin
          scale_slot   <= '0;
          hold_ready   <= 1'b0;
          hold_pending <= 1'b0;
        end
      end

      // pivot of the first pass, while the next pass runs. The inverse and
      // its flag are cleared at LOAD and a rejected pivot leaves them so,
      // which keeps the pivot test off their load path.
      if (state == LOAD) begin
        inverse_ready <= 1'b0;
        inverse_j     <= POSITIVE_ZERO;
        ok_j          <= 1'b0;
      end
      if (hold_ready && !inverse_ready && !pivot_busy) begin
        if (pivot_accept) begin
          rsqrt_in_valid <= 1'b1;
          pivot_busy     <= 1'b1;
        end else begin
          pivot_count   <= pivot_count + 6'(free_j);
          inverse_ready <= 1'b1;
          inverse_write <= 1'b1;
        end
      end
      if (rsqrt_out_valid) begin
        inverse_j     <= rsqrt_y;
        ok_j          <= 1'b1;
        inverse_ready <= 1'b1;
        inverse_write <= 1'b1;
        pivot_busy    <= 1'b0;
      end

      // A entries of the row
      if (issue_token.valid && issue_token.kind == TK_AROW && slot != 2'd3) begin
        for (int p = 0; p < 2; p++) begin
          if (issue_token.lanes[p] && !is_finite(row_values[2 * int'(slot) + p])) begin
            finite <= 1'b0;
          end
        end
      end

      // v of the row
      for (int p = 0; p < 2; p++) begin
        if (sum_token.valid && sum_token.lanes[p] && sum_token.kind == TK_AROW && sum_token.pair != 2'd3
            && !is_finite(sum[p])) begin
          finite <= 1'b0;
        end
      end

      // U of the row, y[j] and x[i]
      if (mul_token.valid && mul_token.kind == TK_SCALE) begin
        for (int p = 0; p < 2; p++) begin
          if (mul_token.lanes[p] && mul_token.first && !is_finite(product[p])) begin
            finite <= 1'b0;
          end
        end
        if (mul_token.pair == 2'd3) begin
          solution[j] <= mul_token.first ? product[0] : POSITIVE_ZERO;
        end
      end
      if (mul_token.valid && mul_token.kind == TK_BSCALE) begin
        solution[back_i] <= mul_token.first ? product[0] : POSITIVE_ZERO;
        if (mul_token.first && !is_finite(product[0])) begin
          finite <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Load reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    diag_address <= entry_address(j, j);
    grad_address <= gradient_address(j);
  end

  assign load_address = load_gradient ? grad_address : diag_address;

  always_ff @(posedge clk) begin
    load_pipe_gradient[0] <= load_gradient;
    load_pipe_pos[0]      <= load_address[1:0];
    load_pipe_macro[0]    <= load_address[2];
    for (int s = 1; s < 3; s++) begin
      load_pipe_gradient[s] <= load_pipe_gradient[s-1];
      load_pipe_pos[s]      <= load_pipe_pos[s-1];
      load_pipe_macro[s]    <= load_pipe_macro[s-1];
    end
  end

  // ==========================================================================
  // Scale results and write-back
  // ==========================================================================

  // The steps take pipeline 0 ahead of every other issue. A product comes back
  // from the multiplier, a subtraction from the adder.
  assign rsqrt_done   = (mul_token.valid && mul_token.kind == TK_RMUL)
                        || (sum_token.valid && sum_token.kind == TK_RSUB);
  assign rsqrt_result = (mul_token.valid && mul_token.kind == TK_RMUL) ? product[0] : sum[0];

  bas_fp32_rsqrt u_rsqrt (
    .clk           (clk),
    .rst           (rst),
    .en            (1'b1),
    .in_valid      (rsqrt_in_valid),
    .ready         (rsqrt_ready),
    .a             (pivot_value),
    .out_valid     (rsqrt_out_valid),
    .y             (rsqrt_y),
    .step_valid    (rsqrt_step),
    .step_subtract (rsqrt_subtract),
    .step_a        (rsqrt_a),
    .step_b        (rsqrt_b),
    .step_done     (rsqrt_done),
    .step_result   (rsqrt_result)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_pending <= 1'b0;
    end else begin
      if (writeback_pending) begin
        writeback_pending <= 1'b0;
      end
      // the last scale token that changes the window leaves the multiplier
      if (mul_token.valid && mul_token.kind == TK_SCALE && mul_token.pair == 2'd2) begin
        writeback_pending <= 1'b1;
      end
      if (mul_token.valid && mul_token.kind == TK_BSCALE && back_i[1:0] == 2'd0) begin
        writeback_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // capture the A row fetch for the merge
    if (state == PASS && issue_token.valid && issue_token.kind == TK_AROW && slot == 2'd0) begin
      window         <= row_current.entries;
      window_shift   <= row_current.shift;
      writeback_word <= row_current.word;
    end
    if (mul_token.valid && mul_token.kind == TK_SCALE) begin
      for (int p = 0; p < 2; p++) begin
        if (mul_token.lanes[p] && mul_token.pair != 2'd3) begin
          window[3'(2 * int'(mul_token.pair) + p) + window_shift] <= mul_token.first ? product[p] : POSITIVE_ZERO;
        end
      end
    end
    // x[i] into the word of macro 1, where the increments are, which is
    // written with its entry 0. The unused entries of a partial first word
    // keep window data, and the egress sends them as +0.
    if (mul_token.valid && mul_token.kind == TK_BSCALE) begin
      window[{1'b1, back_i[1:0]}] <= mul_token.first ? product[0] : POSITIVE_ZERO;
      writeback_word              <= solution_word(back_i[5:2]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        assert (mul_out_valid[p] == (mul_token.valid && mul_token.lanes[p]))
          else $error("cholesky: multiplier latency differs from FP32_MUL_LATENCY");
      end
      assert (!rsqrt_in_valid || rsqrt_ready)
        else $error("cholesky: pivot issued while the reciprocal square root is busy");
      // The delayed copy serves only this check.
      /* verilator lint_off TICKCOUNT */
      assert (rsqrt_out_valid == $past(rsqrt_in_valid && rsqrt_ready, RSQRT_LATENCY))
        else $error("cholesky: reciprocal square root latency differs from RSQRT_LATENCY");
      /* verilator lint_on TICKCOUNT */
      assert (!(write_valid && fetch_issue))
        else $error("cholesky: fetch issued during a write-back");
      assert (!(damp_issue && add_token.valid))
        else $error("cholesky: damping add collides with an issued operation");
      assert (!(rsqrt_step && (scale_go || back_phase)))
        else $error("cholesky: reciprocal square root step meets a scale or the back substitution");
      assert (!(write_valid && load_read))
        else $error("cholesky: load read during a write-back");
      assert (!(|borrow_valid) || (state == IDLE && pipe_idle && !damp_issue))
        else $error("cholesky: adder lent while the solve runs");
      assert (!(write_valid && inverse_read))
        else $error("cholesky: inverse read during a write-back");
      assert (!(writeback_pending && inverse_write))
        else $error("cholesky: inverse write meets a write-back");
      assert (store_we == 2'b00 || (window == $past(window) && inverse_j == $past(inverse_j) && ok_j == $past(ok_j)))
        else $error("cholesky: write data changed as the write was presented");
      assert (!(state == BACK_SCALE && inverse_pipe != '0))
        else $error("cholesky: back scale issued before its inverse is read");
      assert (!(issue_token.valid && ((issue_token.kind == TK_PROD && slot == 2'd3) || issue_token.kind == TK_BPROD
                                      || issue_token.kind == TK_BSUB))
              || solution_next == $past(solution_next))
        else $error("cholesky: solution read issued before its index settled");
    end
  end

endmodule
