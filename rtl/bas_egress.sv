// ============================================================================
// bas_egress.sv       Increment stream master with depth FIFO
// ============================================================================

module bas_egress
  import bas_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Control
  input  logic                        eg_start,
  input  logic [3:0]                  cfg_nkf,
  output logic                        eg_done,

  // Pose increments, read from macro 1 of the pose store
  input  logic                        nonfinite,
  output logic                        store_ce,
  output logic [7:0]                  store_row,
  input  logic [127:0]                store_rdata,

  // Depth increments (only the defined fields are used)
  input  logic                        dep_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                dep_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        dep_last,
  output logic                        dep_ready,
  output logic [5:0]                  dep_space,

  // Increment stream
  output logic [127:0]                inc_tdata,
  output logic                        inc_tvalid,
  output logic                        inc_tlast,
  input  logic                        inc_tready
);

  // The back-substitution issues a read only while fewer of its reads than
  // dep_space are in flight, and each stays in flight for 36 cycles. At
  // three reads in a frame of nine cycles at most 12 are in flight when a
  // read issues, so 16 entries never hold back a read while inc_tready is
  // high. Under back-pressure the smaller FIFO stops the reads sooner.
  localparam int         DEPTH        = 16;
  localparam int         POINTER_BITS = $clog2(DEPTH);
  localparam int         COUNT_BITS   = POINTER_BITS + 1;
  localparam logic [7:0] SOLUTION_ROW = 8'(SOLUTION_BASE / 2);

  // Only the defined fields of a depth beat are kept: [31:0] increment,
  // [41:32] pixel, [48] observed, [49] zeroed, and the last flag.
  typedef struct packed {
    logic        last;
    logic [1:0]  flags;
    logic [9:0]  pixel;
    logic [31:0] increment;
  } depth_beat_t;

  logic                    pose_phase;
  logic                    pose_tail;
  logic                    depth_phase;
  logic [3:0]              pose_beat;
  logic [3:0]              pose_last_beat;
  logic                    request_open;
  logic [3:0]              request_beat;
  logic [1:0]              read_flight;
  logic                    arrived;
  logic                    losing;
  logic                    lost;
  logic [127:0]            pose_word;

  depth_beat_t             fifo [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0]   count;
  depth_beat_t             incoming;
  depth_beat_t             head;
  logic                    push;
  logic                    pop;
  logic                    bypass;

  logic                    out_valid;
  logic                    out_last;
  logic [127:0]            out_data;
  logic                    out_free;
  logic                    taken;

  // ==========================================================================
  // Phases
  // ==========================================================================

  // ceil(6 * NKF / 4) - 1
  always_comb begin
    pose_last_beat = 4'((6 * int'(cfg_nkf) + 3) / 4 - 1);
  end

  assign taken    = out_valid && inc_tready;
  assign out_free = !out_valid || inc_tready;

  // pose_beat is the next beat for the output register. pose_tail marks the
  // last pose beat in the output register, and the depth phase opens when
  // that beat is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      pose_phase  <= 1'b0;
      pose_tail   <= 1'b0;
      depth_phase <= 1'b0;
      pose_beat   <= '0;
      eg_done     <= 1'b0;
    end else begin
      eg_done <= taken && out_last;
      if (eg_start) begin
        pose_phase <= 1'b1;
        pose_beat  <= '0;
      end else if (arrived && out_free) begin
        pose_beat <= pose_beat + 4'd1;
        if (pose_beat == pose_last_beat) begin
          pose_phase <= 1'b0;
        end
      end
      if (out_free) begin
        pose_tail <= arrived && (pose_beat == pose_last_beat);
      end
      if (taken && pose_tail) begin
        depth_phase <= 1'b1;
      end else if (taken && out_last) begin
        depth_phase <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pose reads
  // ==========================================================================

  // Beat b is row SOLUTION_ROW + b of macro 1. Its word is in store_rdata
  // two cycles after the request register, for that cycle only. A word
  // that finds the output register full is lost, and so are the reads
  // behind it. The requests start again from its beat, so an arriving word
  // is always that of pose_beat. The loss is registered before it reaches
  // the requests, which keeps inc_tready away from the request registers.
  assign request_open = pose_phase && (request_beat <= pose_last_beat);
  assign arrived      = read_flight[1];
  assign losing       = arrived && !out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost        <= 1'b0;
      store_ce    <= 1'b0;
      read_flight <= '0;
    end else begin
      lost           <= losing;
      store_ce       <= request_open || lost;
      read_flight[0] <= store_ce && !lost;
      read_flight[1] <= read_flight[0] && !lost && !losing;
    end
  end

  always_ff @(posedge clk) begin
    if (eg_start) begin
      request_beat <= '0;
    end else if (lost) begin
      request_beat <= pose_beat + 4'd1;
    end else if (request_open) begin
      request_beat <= request_beat + 4'd1;
    end
    store_row <= SOLUTION_ROW + 8'(lost ? pose_beat : request_beat);
  end

  // Non-finite guard, and the entries above 6 NKF in the last beat
  always_comb begin
    pose_word = store_rdata;
    if (nonfinite || (cfg_nkf[0] && pose_beat == pose_last_beat)) begin
      pose_word[127:64] = '0;
    end
    if (nonfinite) begin
      pose_word[63:0] = '0;
    end
  end

  // ==========================================================================
  // Depth FIFO
  // ==========================================================================

  assign incoming.last      = dep_last;
  assign incoming.flags     = dep_data[49:48];
  assign incoming.pixel     = dep_data[41:32];
  assign incoming.increment = dep_data[31:0];
  assign head               = fifo[read_ptr];

  // A beat that finds the FIFO empty goes straight to the output register,
  // which keeps the depth path one register long through this unit.
  assign dep_ready = (count != COUNT_BITS'(DEPTH));
  assign bypass    = depth_phase && (count == '0) && out_free;
  assign pop       = depth_phase && (count != '0) && out_free;
  assign push      = dep_valid && dep_ready && !bypass;

  // inc_tready arrives late, so every register it reaches picks one of two
  // values built from registered state: the pointers, the count and the free
  // entries with the output register taking a beat (out_free) or holding.
  logic                  draining;
  logic                  filling;
  logic [COUNT_BITS-1:0] count_held;
  logic [COUNT_BITS-1:0] count_moved;
  logic                  push_moved;
  logic [COUNT_BITS-1:0] count_next;

  assign draining    = depth_phase && (count != '0);
  assign filling     = dep_valid && dep_ready;
  assign push_moved  = filling && !(depth_phase && (count == '0));
  assign count_held  = count + COUNT_BITS'(filling);
  assign count_moved = count + COUNT_BITS'(push_moved) - COUNT_BITS'(draining);
  assign count_next  = out_free ? count_moved : count_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // The entry at write_ptr is free, so a beat that bypasses may be written
  // there too, and the write does not wait for inc_tready.
  always_ff @(posedge clk) begin
    if (filling) begin
      fifo[write_ptr] <= incoming;
    end
  end

  // Free entries, none until the pose beats have been taken
  logic [5:0] space_held;
  logic [5:0] space_moved;

  assign space_held  = 6'(DEPTH) - 6'(count_held);
  assign space_moved = 6'(DEPTH) - 6'(count_moved);

  always_ff @(posedge clk) begin
    if (rst) begin
      dep_space <= '0;
    end else if (depth_phase && !(taken && out_last)) begin
      dep_space <= out_free ? space_moved : space_held;
    end else begin
      dep_space <= '0;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The output register loads on out_free, and its next beat is chosen from
  // registered state only
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_free) begin
      if (arrived) begin
        out_valid <= 1'b1;
        out_last  <= 1'b0;
      end else if (draining) begin
        out_valid <= 1'b1;
        out_last  <= head.last;
      end else if (depth_phase && dep_valid) begin
        out_valid <= 1'b1;
        out_last  <= dep_last;
      end else begin
        out_valid <= 1'b0;
        out_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (arrived) begin
        out_data <= pose_word;
      end else if (draining) begin
        out_data <= {78'd0, head.flags, 6'd0, head.pixel, head.increment};
      end else begin
        out_data <= {78'd0, incoming.flags, 6'd0, incoming.pixel, incoming.increment};
      end
    end
  end

  // inc_tvalid drops in the first cycle of reset, before the register clears
  assign inc_tdata  = out_data;
  assign inc_tlast  = out_last;
  assign inc_tvalid = out_valid && !rst;

endmodule
