// ============================================================================
// bas_ctrl.sv         Iteration sequencer and BIST start
// ============================================================================

module bas_ctrl (
  input  logic        clk,
  input  logic        rst,

  // Registers
  input  logic        start_pulse,
  input  logic        bist_start_pulse,
  input  logic        bist_mode_reg,
  output logic        core_busy,
  output logic        bist_busy,
  output logic        iter_done_pulse,
  output logic [31:0] iter_cycles,
  output logic        bist_done_pulse,
  output logic        bist_refused,

  // Ingress
  output logic        acc_open,
  output logic        iter_start,
  input  logic        first_beat,
  input  logic        last_seen,

  // Lane schedule and pose accumulator
  output logic        acc_run,
  output logic        acc_flush,
  output logic [7:0]  iteration,
  output logic        bs_start,
  input  logic        acc_idle,
  input  logic        bs_done,
  input  logic        rmw_idle,

  // Pose path
  output logic        clear_start,
  output logic        solve_start,
  input  logic        clear_done,
  input  logic        solve_done,

  // Pixel buffer
  input  logic        pix_clear_done,

  // Egress
  output logic        eg_start,
  input  logic        eg_done,

  // BIST
  input  logic        bist_mode_pin,
  input  logic        bist_start_sync,
  output logic        bist_sel,
  output logic        bist_go,
  input  logic        bist_unit_busy,
  input  logic        bist_unit_done,
  input  logic        bist_unit_fail,
  output logic        bist_done,
  output logic        bist_fail,

  // Clock enables
  output logic        lanes_clock_enable,
  output logic        cholesky_clock_enable,
  output logic        bist_clock_enable
);

  // ==========================================================================
  // Iteration sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_ACCUMULATE,
    PHASE_FLUSH,
    PHASE_SOLVE,
    PHASE_OUTPUT
  } phase_t;

  // acc_idle and rmw_idle are sampled only after this many cycles of the
  // flush, so that the flush slot has had time to lower them
  localparam int FLUSH_SETTLE = 8;

  phase_t     phase;
  logic [3:0] settle;
  logic       store_cleared;
  logic       pix_cleared;
  logic       clear_finished;
  logic       eg_finished;
  logic       bs_finished;
  logic       output_finished;

  assign clear_finished  = (store_cleared | clear_done) & (pix_cleared | pix_clear_done);
  assign output_finished = (eg_finished | eg_done) & (bs_finished | bs_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= PHASE_IDLE;
      settle          <= '0;
      iteration       <= '0;
      store_cleared   <= 1'b0;
      pix_cleared     <= 1'b0;
      eg_finished     <= 1'b0;
      bs_finished     <= 1'b0;
      iter_start      <= 1'b0;
      clear_start     <= 1'b0;
      acc_flush       <= 1'b0;
      solve_start     <= 1'b0;
      eg_start        <= 1'b0;
      bs_start        <= 1'b0;
      iter_done_pulse <= 1'b0;
    end else begin
      iter_start      <= 1'b0;
      clear_start     <= 1'b0;
      acc_flush       <= 1'b0;
      solve_start     <= 1'b0;
      eg_start        <= 1'b0;
      bs_start        <= 1'b0;
      iter_done_pulse <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (start_pulse) begin
            phase         <= PHASE_CLEAR;
            iteration     <= iteration + 8'd1;
            store_cleared <= 1'b0;
            pix_cleared   <= 1'b0;
            iter_start    <= 1'b1;
            clear_start   <= 1'b1;
          end
        end

        // The pose store and the pixel buffer clear side by side
        PHASE_CLEAR: begin
          if (clear_done) begin
            store_cleared <= 1'b1;
          end
          if (pix_clear_done) begin
            pix_cleared <= 1'b1;
          end
          if (clear_finished) begin
            phase <= PHASE_ACCUMULATE;
          end
        end

        PHASE_ACCUMULATE: begin
          if (last_seen) begin
            phase     <= PHASE_FLUSH;
            settle    <= '0;
            acc_flush <= 1'b1;
          end
        end

        PHASE_FLUSH: begin
          if (settle != 4'(FLUSH_SETTLE)) begin
            settle <= settle + 4'd1;
          end else if (acc_idle && rmw_idle) begin
            phase       <= PHASE_SOLVE;
            solve_start <= 1'b1;
          end
        end

        PHASE_SOLVE: begin
          if (solve_done) begin
            phase       <= PHASE_OUTPUT;
            eg_finished <= 1'b0;
            bs_finished <= 1'b0;
            eg_start    <= 1'b1;
            bs_start    <= 1'b1;
          end
        end

        PHASE_OUTPUT: begin
          if (eg_done) begin
            eg_finished <= 1'b1;
          end
          if (bs_done) begin
            bs_finished <= 1'b1;
          end
          if (output_finished) begin
            phase           <= PHASE_IDLE;
            iter_done_pulse <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign core_busy = (phase != PHASE_IDLE);
  assign acc_open  = (phase == PHASE_ACCUMULATE);
  assign acc_run   = (phase == PHASE_ACCUMULATE) | (phase == PHASE_FLUSH);

  // ==========================================================================
  // Iteration cycles
  // ==========================================================================

  // first_beat and eg_done both come one cycle after their handshakes. The
  // count includes the cycles of both handshakes.
  logic counting;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting    <= 1'b0;
      iter_cycles <= '0;
    end else if (first_beat) begin
      counting    <= 1'b1;
      iter_cycles <= 32'd2;
    end else if (counting) begin
      if (eg_done) begin
        counting <= 1'b0;
      end else if (iter_cycles != '1) begin
        iter_cycles <= iter_cycles + 32'd1;
      end
    end
  end

  // ==========================================================================
  // BIST start and results
  // ==========================================================================

  // The pin history runs through reset, so a pin held high across a reset
  // release does not start a run
  logic pin_seen;
  logic pin_rise;
  logic pin_pending;
  logic pin_go;
  logic bist_running;
  logic bist_running_next;

  always_ff @(posedge clk) begin
    pin_seen <= bist_start_sync;
  end

  assign pin_rise = bist_start_sync & ~pin_seen & ~rst;

  // Register requests come only while the core is idle. A pin edge is decided
  // one cycle later, when a START taken by the register block in the cycle of
  // the edge shows as start_pulse, so that the iteration wins. bist_busy
  // covers the pending edge and keeps the register block from taking a START
  // in the cycle of the decision.
  assign pin_go            = pin_pending & ~start_pulse & ~core_busy & ~bist_running;
  assign bist_go           = bist_start_pulse | pin_go;
  assign bist_running_next = bist_go | (bist_running & bist_unit_busy);
  assign bist_sel          = bist_mode_pin | bist_mode_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_pending     <= 1'b0;
      bist_running    <= 1'b0;
      bist_busy       <= 1'b0;
      bist_done_pulse <= 1'b0;
      bist_refused    <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      pin_pending     <= pin_rise;
      bist_running    <= bist_running_next;
      bist_busy       <= bist_running_next | pin_rise;
      bist_refused    <= pin_pending & (start_pulse | core_busy | bist_running);
      bist_done_pulse <= bist_running & ~bist_unit_busy;
      bist_done       <= bist_unit_done;
      bist_fail       <= bist_unit_fail;
    end
  end

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  // Gated units get their clock throughout reset, so that their synchronous
  // reset takes effect. The BIST enable is combinational because a start
  // must reach controllers that are still gated.
  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_clock_enable    <= 1'b1;
      cholesky_clock_enable <= 1'b1;
    end else begin
      lanes_clock_enable    <= (phase != PHASE_IDLE) | start_pulse;
      cholesky_clock_enable <= (phase == PHASE_FLUSH) | (phase == PHASE_SOLVE) | (phase == PHASE_OUTPUT);
    end
  end

  assign bist_clock_enable = rst | bist_running | bist_go;

endmodule
