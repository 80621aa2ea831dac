// ============================================================================
// bas.sv              Dense bundle-adjustment solver, top level
// ============================================================================

module bas
  import bas_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Observation stream
  input  logic [127:0] obs_tdata,
  input  logic         obs_tvalid,
  input  logic         obs_tlast,
  output logic         obs_tready,

  // Increment stream
  output logic [127:0] inc_tdata,
  output logic         inc_tvalid,
  output logic         inc_tlast,
  input  logic         inc_tready,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched after placement, so the scan inputs have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic apb_clk;
  logic rst;
  logic prst;

  bas_clock_mux u_pclk_mux (
    .clk_a   (pclk),
    .clk_b   (core_clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  bas_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .test_mode (test_mode),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  bas_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .test_mode (test_mode),
    .rst_n_in (presetn),
    .rst_out  (prst)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]       cfg_nkf;
  logic [7:0]       cfg_fixed;
  logic [9:0]       cfg_npix;
  logic [31:0]      cfg_lm_damping;
  logic [31:0]      cfg_depth_damping;
  logic [31:0]      cfg_pivot_threshold;
  logic             start_pulse;
  logic             bist_start_pulse;
  logic             bist_mode_reg;
  logic             core_busy;
  logic             bist_busy;
  logic             iter_done_pulse;
  logic [31:0]      iter_cycles;
  logic             bist_done_pulse;
  logic             bist_refused;
  logic [5:0]       pivot_count;
  logic             nonfinite;
  logic [9:0]       grp_count;
  logic [9:0]       bad_count;
  logic [19:0]      bist_pass;
  logic [19:0]      bist_failed;
  logic [19:0][7:0] bist_fail_addr;

  bas_apb u_apb (
    .pclk                (apb_clk),
    .prst                (prst),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .core_clk            (core_clk),
    .core_rst            (rst),
    .cfg_nkf             (cfg_nkf),
    .cfg_fixed           (cfg_fixed),
    .cfg_npix            (cfg_npix),
    .cfg_lm_damping      (cfg_lm_damping),
    .cfg_depth_damping   (cfg_depth_damping),
    .cfg_pivot_threshold (cfg_pivot_threshold),
    .start_pulse         (start_pulse),
    .bist_start_pulse    (bist_start_pulse),
    .bist_mode_reg       (bist_mode_reg),
    .core_busy           (core_busy),
    .bist_busy           (bist_busy),
    .iter_done_pulse     (iter_done_pulse),
    .pivot_count         (pivot_count),
    .nonfinite           (nonfinite),
    .grp_count           (grp_count),
    .bad_count           (bad_count),
    .iter_cycles         (iter_cycles),
    .bist_done_pulse     (bist_done_pulse),
    .bist_pass           (bist_pass),
    .bist_failed         (bist_failed),
    .bist_fail_addr      (bist_fail_addr),
    .pin_refused         (bist_refused)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        acc_open;
  logic        iter_start;
  logic        first_beat;
  logic        last_seen;
  logic        acc_run;
  logic        acc_flush;
  logic [7:0]  iteration;
  logic        bs_start;
  logic        acc_idle;
  logic        bs_done;
  logic        rmw_idle;
  logic        clear_start;
  logic        solve_start;
  logic        clear_done;
  logic        solve_done;
  logic        pix_clear_done;
  logic        eg_start;
  logic        eg_done;
  logic        bist_start_sync;
  logic        bist_sel;
  logic        bist_go;
  logic        bist_unit_busy;
  logic        bist_unit_done;
  logic        lanes_clock_enable;
  logic        cholesky_clock_enable;
  logic        bist_clock_enable;

  // Runs through reset so that the sequencer keeps the pin history
  bas_sync #(
    .WIDTH (1)
  ) u_bist_start_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (bist_start),
    .q   (bist_start_sync)
  );

  bas_ctrl u_ctrl (
    .clk                   (core_clk),
    .rst                   (rst),
    .start_pulse           (start_pulse),
    .bist_start_pulse      (bist_start_pulse),
    .bist_mode_reg         (bist_mode_reg),
    .core_busy             (core_busy),
    .bist_busy             (bist_busy),
    .iter_done_pulse       (iter_done_pulse),
    .iter_cycles           (iter_cycles),
    .bist_done_pulse       (bist_done_pulse),
    .bist_refused          (bist_refused),
    .acc_open              (acc_open),
    .iter_start            (iter_start),
    .first_beat            (first_beat),
    .last_seen             (last_seen),
    .acc_run               (acc_run),
    .acc_flush             (acc_flush),
    .iteration             (iteration),
    .bs_start              (bs_start),
    .acc_idle              (acc_idle),
    .bs_done               (bs_done),
    .rmw_idle              (rmw_idle),
    .clear_start           (clear_start),
    .solve_start           (solve_start),
    .clear_done            (clear_done),
    .solve_done            (solve_done),
    .pix_clear_done        (pix_clear_done),
    .eg_start              (eg_start),
    .eg_done               (eg_done),
    .bist_mode_pin         (bist_mode),
    .bist_start_sync       (bist_start_sync),
    .bist_sel              (bist_sel),
    .bist_go               (bist_go),
    .bist_unit_busy        (bist_unit_busy),
    .bist_unit_done        (bist_unit_done),
    .bist_unit_fail        (|bist_failed),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .lanes_clock_enable    (lanes_clock_enable),
    .cholesky_clock_enable (cholesky_clock_enable),
    .bist_clock_enable     (bist_clock_enable)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic lanes_clk;
  logic cholesky_clk;
  logic bist_clk;

  bas_clock_gate u_lanes_gate (
    .clk         (core_clk),
    .enable      (lanes_clock_enable),
    .test_enable (scan_en),
    .gclk        (lanes_clk)
  );

  bas_clock_gate u_cholesky_gate (
    .clk         (core_clk),
    .enable      (cholesky_clock_enable),
    .test_enable (scan_en),
    .gclk        (cholesky_clk)
  );

  bas_clock_gate u_bist_gate (
    .clk         (core_clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic   grp_valid;
  group_t grp;
  logic   grp_take;

  bas_ingress u_ingress (
    .clk        (core_clk),
    .rst        (rst),
    .obs_tdata  (obs_tdata),
    .obs_tvalid (obs_tvalid),
    .obs_tlast  (obs_tlast),
    .obs_tready (obs_tready),
    .acc_open   (acc_open),
    .iter_start (iter_start),
    .cfg_npix   (cfg_npix),
    .cfg_nkf    (cfg_nkf),
    .first_beat (first_beat),
    .last_seen  (last_seen),
    .grp_count  (grp_count),
    .bad_count  (bad_count),
    .grp_valid  (grp_valid),
    .grp        (grp),
    .grp_take   (grp_take)
  );

  // ==========================================================================
  // Lane cluster and pixel buffer
  // ==========================================================================

  logic [2:0]                    depth_keyframe;
  logic [5:0][15:0]              depth_increments;
  logic                          dep_valid;
  logic [127:0]                  dep_data;
  logic                          dep_last;
  logic                          dep_ready;
  logic [5:0]                    dep_space;
  logic [2:0]                    bank_bist_ce;
  logic [2:0]                    bank_bist_we;
  logic [2:0][7:0]               bank_bist_addr;
  logic [2:0][63:0]              bank_bist_wdata;
  logic [2:0][5:0][63:0]         bank_bist_rdata;

  logic                          pix_wr_en;
  logic [9:0]                    pix_wr_pixel;
  logic [PIXWORD_BITS-1:0]       pix_wr_data;
  logic                          acc_rd_en;
  logic [9:0]                    acc_rd_pixel;
  logic                          out_rd_en;
  logic [9:0]                    out_rd_pixel;
  logic [2:0]                    pix_rd_source;
  logic [PIXWORD_BITS-1:0]       pix_rd_data;

  logic [LANES-1:0]              bs_issue;
  logic [LANES-1:0][15:0]        bs_op_a;
  logic [LANES-1:0][15:0]        bs_op_b;
  logic [LANES-1:0]              bs_first;
  logic [LANES-1:0]              bs_last;
  logic [LANES-1:0]              lane_sum_valid;
  logic [LANES-1:0][31:0]        lane_sum;
  logic                          bs_recip_start;
  logic [31:0]                   bs_recip_hess;
  logic                          bs_recip_valid;
  logic [31:0]                   bs_recip;
  logic [1:0]                    bs_borrow_valid;
  logic [1:0][31:0]              bs_borrow_a;
  logic [1:0][31:0]              bs_borrow_b;
  logic [1:0]                    borrow_sum_valid;
  logic [1:0][31:0]              borrow_sum;

  logic                          rmw_valid;
  rmw_t                          rmw;
  logic                          rmw_ready;

  // The lane schedule (with the lanes and the Schur unit) and the
  // back-substitution run on the gated lane clock, which is open from START
  // to the end of the output phase. The back-substitution borrows the
  // Cholesky unit's two adders, which run on the ungated clock.
  bas_lane_sched u_lane_sched (
    .clk               (lanes_clk),
    .rst               (rst),
    .acc_run           (acc_run),
    .acc_flush         (acc_flush),
    .cfg_depth_damping (cfg_depth_damping),
    .iteration         (iteration),
    .acc_idle          (acc_idle),
    .grp_valid         (grp_valid),
    .grp               (grp),
    .grp_take          (grp_take),
    .rmw_valid         (rmw_valid),
    .rmw               (rmw),
    .rmw_ready         (rmw_ready),
    .pix_wr_en         (pix_wr_en),
    .pix_wr_pixel      (pix_wr_pixel),
    .pix_wr_data       (pix_wr_data),
    .pix_rd_en         (acc_rd_en),
    .pix_rd_pixel      (acc_rd_pixel),
    .pix_rd_data       (pix_rd_data),
    .bs_issue          (bs_issue),
    .bs_op_a           (bs_op_a),
    .bs_op_b           (bs_op_b),
    .bs_first          (bs_first),
    .bs_last           (bs_last),
    .lane_sum_valid    (lane_sum_valid),
    .lane_sum          (lane_sum),
    .bs_recip_start    (bs_recip_start),
    .bs_recip_hess     (bs_recip_hess),
    .bs_recip_valid    (bs_recip_valid),
    .bs_recip          (bs_recip)
  );

  bas_backsub u_backsub (
    .clk              (lanes_clk),
    .rst              (rst),
    .bs_start         (bs_start),
    .cfg_npix         (cfg_npix),
    .iteration        (iteration),
    .bs_done          (bs_done),
    .depth_keyframe   (depth_keyframe),
    .depth_increments (depth_increments),
    .pix_rd_en        (out_rd_en),
    .pix_rd_pixel     (out_rd_pixel),
    .pix_rd_source    (pix_rd_source),
    .pix_rd_data      (pix_rd_data),
    .bs_issue         (bs_issue),
    .bs_op_a          (bs_op_a),
    .bs_op_b          (bs_op_b),
    .bs_first         (bs_first),
    .bs_last          (bs_last),
    .lane_sum_valid   (lane_sum_valid),
    .lane_sum         (lane_sum),
    .bs_recip_start   (bs_recip_start),
    .bs_recip_hess    (bs_recip_hess),
    .bs_recip_valid   (bs_recip_valid),
    .bs_recip         (bs_recip),
    .borrow_valid     (bs_borrow_valid),
    .borrow_a         (bs_borrow_a),
    .borrow_b         (bs_borrow_b),
    .borrow_sum_valid (borrow_sum_valid),
    .borrow_sum       (borrow_sum),
    .dep_valid        (dep_valid),
    .dep_data         (dep_data),
    .dep_last         (dep_last),
    .dep_ready        (dep_ready),
    .dep_space        (dep_space)
  );

  bas_pixbuf u_pixbuf (
    .clk          (core_clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .clear_start  (clear_start),
    .clear_done   (pix_clear_done),
    .wr_en        (pix_wr_en),
    .wr_pixel     (pix_wr_pixel),
    .wr_data      (pix_wr_data),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_pixel (acc_rd_pixel),
    .out_rd_en    (out_rd_en),
    .out_rd_pixel (out_rd_pixel),
    .rd_source    (pix_rd_source),
    .rd_data      (pix_rd_data),
    .bist_sel     (bist_sel),
    .bist_ce      (bank_bist_ce),
    .bist_we      (bank_bist_we),
    .bist_addr    (bank_bist_addr),
    .bist_wdata   (bank_bist_wdata),
    .bist_rdata   (bank_bist_rdata)
  );

  // ==========================================================================
  // Pose path
  // ==========================================================================

  logic [1:0]       acc_ce;
  logic [1:0]       acc_we;
  logic [1:0][7:0]  acc_row;
  logic [1:0][127:0] acc_wdata;
  logic [1:0]       chol_ce;
  logic [1:0]       chol_we;
  logic [1:0][7:0]  chol_row;
  logic [1:0][127:0] chol_wdata;
  logic             egress_ce;
  logic [7:0]       egress_row;
  logic [1:0][127:0] store_rdata;

  logic             store_bist_ce;
  logic             store_bist_we;
  logic [7:0]       store_bist_addr;
  logic [127:0]     store_bist_wdata;
  logic [1:0][127:0] store_bist_rdata;

  // The pose accumulator borrows the Cholesky unit's adders for entries 2
  // and 3 of its words. It and the back-substitution run in different
  // phases, and the Cholesky unit itself is idle in both.
  logic [1:0]        acc_borrow_valid;
  logic [1:0][31:0]  acc_borrow_a;
  logic [1:0][31:0]  acc_borrow_b;
  logic [1:0]        borrow_valid;
  logic [1:0][31:0]  borrow_a;
  logic [1:0][31:0]  borrow_b;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      borrow_valid[p] = bs_borrow_valid[p] | acc_borrow_valid[p];
      borrow_a[p]     = bs_borrow_valid[p] ? bs_borrow_a[p] : acc_borrow_a[p];
      borrow_b[p]     = bs_borrow_valid[p] ? bs_borrow_b[p] : acc_borrow_b[p];
    end
  end

  bas_pose_acc u_pose_acc (
    .clk              (core_clk),
    .rst              (rst),
    .rmw_valid        (rmw_valid),
    .rmw              (rmw),
    .rmw_ready        (rmw_ready),
    .rmw_idle         (rmw_idle),
    .store_ce         (acc_ce),
    .store_we         (acc_we),
    .store_row        (acc_row),
    .store_wdata      (acc_wdata),
    .store_rdata      (store_rdata),
    .borrow_valid     (acc_borrow_valid),
    .borrow_a         (acc_borrow_a),
    .borrow_b         (acc_borrow_b),
    .borrow_sum_valid (borrow_sum_valid),
    .borrow_sum       (borrow_sum)
  );

  bas_pose_store u_pose_store (
    .clk         (core_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .clear_start (clear_start),
    .clear_done  (clear_done),
    .acc_ce      (acc_ce),
    .acc_we      (acc_we),
    .acc_row     (acc_row),
    .acc_wdata   (acc_wdata),
    .chol_ce     (chol_ce),
    .chol_we     (chol_we),
    .chol_row    (chol_row),
    .chol_wdata  (chol_wdata),
    .egress_ce   ({egress_ce, 1'b0}),
    .egress_row  ({egress_row, 8'd0}),
    .rdata       (store_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (store_bist_ce),
    .bist_we     (store_bist_we),
    .bist_addr   (store_bist_addr),
    .bist_wdata  (store_bist_wdata),
    .bist_rdata  (store_bist_rdata)
  );

  bas_cholesky u_cholesky (
    .clk                 (cholesky_clk),
    .adder_clk           (core_clk),
    .rst                 (rst),
    .solve_start         (solve_start),
    .cfg_nkf             (cfg_nkf),
    .cfg_fixed           (cfg_fixed),
    .cfg_lm_damping      (cfg_lm_damping),
    .cfg_pivot_threshold (cfg_pivot_threshold),
    .solve_done          (solve_done),
    .pivot_count         (pivot_count),
    .nonfinite           (nonfinite),
    .depth_keyframe      (depth_keyframe),
    .depth_increments    (depth_increments),
    .store_ce            (chol_ce),
    .store_we            (chol_we),
    .store_row           (chol_row),
    .store_wdata         (chol_wdata),
    .store_rdata         (store_rdata),
    .borrow_valid        (borrow_valid),
    .borrow_a            (borrow_a),
    .borrow_b            (borrow_b),
    .borrow_sum_valid    (borrow_sum_valid),
    .borrow_sum          (borrow_sum)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  bas_egress u_egress (
    .clk         (core_clk),
    .rst         (rst),
    .eg_start    (eg_start),
    .cfg_nkf     (cfg_nkf),
    .eg_done     (eg_done),
    .nonfinite   (nonfinite),
    .store_ce    (egress_ce),
    .store_row   (egress_row),
    .store_rdata (store_rdata[1]),
    .dep_valid   (dep_valid),
    .dep_data    (dep_data),
    .dep_last    (dep_last),
    .dep_ready   (dep_ready),
    .dep_space   (dep_space),
    .inc_tdata   (inc_tdata),
    .inc_tvalid  (inc_tvalid),
    .inc_tlast   (inc_tlast),
    .inc_tready  (inc_tready)
  );

  // ==========================================================================
  // BIST controller
  // ==========================================================================

  // One March sequence runs on all 20 macros. Macro m = 6 * bank + column,
  // then the two pose store macros.
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [127:0]          bist_wdata;
  logic [19:0][127:0]    bist_rdata;

  for (genvar b = 0; b < 3; b++) begin : g_bank_port
    assign bank_bist_ce[b]    = bist_ce;
    assign bank_bist_we[b]    = bist_we;
    assign bank_bist_addr[b]  = bist_addr;
    assign bank_bist_wdata[b] = bist_wdata[63:0];
    for (genvar c = 0; c < 6; c++) begin : g_column
      assign bist_rdata[6*b + c] = {64'd0, bank_bist_rdata[b][c]};
    end
  end

  assign store_bist_ce    = bist_ce;
  assign store_bist_we    = bist_we;
  assign store_bist_addr  = bist_addr;
  assign store_bist_wdata = bist_wdata;
  assign bist_rdata[19:18] = store_bist_rdata;

  bas_bist_ctrl #(
    .MACROS (20),
    .WIDTH  (128),
    .NARROW (18)
  ) u_bist (
    .clk        (bist_clk),
    .rst        (rst),
    .start      (bist_go),
    .busy       (bist_unit_busy),
    .done       (bist_unit_done),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata),
    .pass       (bist_pass),
    .fail       (bist_failed),
    .fail_addr  (bist_fail_addr)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Pixel-buffer read (edge 0, the read address register) to the depth beat
  // in the egress output register, at most INCREMENT_LIMIT cycles while
  // inc_tready is high. With inc_tready high every valid cycle on the port
  // carries a beat loaded at the edge before, and dep_space is nonzero only
  // while depth beats are sent. The read is found by its pixel index, since
  // each pixel is read once per iteration. The delayed copies exist only in
  // simulation.
  localparam int INCREMENT_LIMIT = 36;

  logic [10:0] read_request;
  logic [10:0] beat_request;
  logic        depth_beat;

  assign read_request = {out_rd_en, out_rd_pixel};
  assign beat_request = {1'b1, inc_tdata[41:32]};
  assign depth_beat   = inc_tvalid && dep_space != 6'd0;

  /* verilator lint_off TICKCOUNT */
  a_latency_increment : assert property (@(posedge core_clk) disable iff (rst !== 1'b0)
      !(depth_beat && inc_tready &&
          $past(inc_tready, 1) && $past(inc_tready, 2) && $past(inc_tready, 3) && $past(inc_tready, 4) &&
          $past(inc_tready, 5) && $past(inc_tready, 6) && $past(inc_tready, 7) && $past(inc_tready, 8) &&
          $past(inc_tready, 9) && $past(inc_tready, 10) && $past(inc_tready, 11) && $past(inc_tready, 12) &&
          $past(inc_tready, 13) && $past(inc_tready, 14) && $past(inc_tready, 15) && $past(inc_tready, 16) &&
          $past(inc_tready, 17) && $past(inc_tready, 18) && $past(inc_tready, 19) && $past(inc_tready, 20) &&
          $past(inc_tready, 21) && $past(inc_tready, 22) && $past(inc_tready, 23) && $past(inc_tready, 24) &&
          $past(inc_tready, 25) && $past(inc_tready, 26) && $past(inc_tready, 27) && $past(inc_tready, 28) &&
          $past(inc_tready, 29) && $past(inc_tready, 30) && $past(inc_tready, 31) && $past(inc_tready, 32) &&
          $past(inc_tready, 33) && $past(inc_tready, 34) && $past(inc_tready, 35) && $past(inc_tready, 36) &&
          $past(inc_tready, 37))
      ||
      $past(read_request, 1) == beat_request || $past(read_request, 2) == beat_request ||
      $past(read_request, 3) == beat_request || $past(read_request, 4) == beat_request ||
      $past(read_request, 5) == beat_request || $past(read_request, 6) == beat_request ||
      $past(read_request, 7) == beat_request || $past(read_request, 8) == beat_request ||
      $past(read_request, 9) == beat_request || $past(read_request, 10) == beat_request ||
      $past(read_request, 11) == beat_request || $past(read_request, 12) == beat_request ||
      $past(read_request, 13) == beat_request || $past(read_request, 14) == beat_request ||
      $past(read_request, 15) == beat_request || $past(read_request, 16) == beat_request ||
      $past(read_request, 17) == beat_request || $past(read_request, 18) == beat_request ||
      $past(read_request, 19) == beat_request || $past(read_request, 20) == beat_request ||
      $past(read_request, 21) == beat_request || $past(read_request, 22) == beat_request ||
      $past(read_request, 23) == beat_request || $past(read_request, 24) == beat_request ||
      $past(read_request, 25) == beat_request || $past(read_request, 26) == beat_request ||
      $past(read_request, 27) == beat_request || $past(read_request, 28) == beat_request ||
      $past(read_request, 29) == beat_request || $past(read_request, 30) == beat_request ||
      $past(read_request, 31) == beat_request || $past(read_request, 32) == beat_request ||
      $past(read_request, 33) == beat_request || $past(read_request, 34) == beat_request ||
      $past(read_request, 35) == beat_request || $past(read_request, 36) == beat_request ||
      $past(read_request, 37) == beat_request);

  for (genvar k = 1; k <= INCREMENT_LIMIT + 1; k++) begin : g_latency_print
    always_ff @(posedge core_clk) begin
      if (!rst && depth_beat && beat_request == 11'h400 && $past(read_request, k) == beat_request) begin
        a_latency_print : assert (k - 1 <= INCREMENT_LIMIT)
          $display("LATENCY pixbuf_increment %0d", k - 1);
      end
    end
  end
  /* verilator lint_on TICKCOUNT */

  a_borrow_apart : assert property (@(posedge core_clk) disable iff (rst !== 1'b0)
      (bs_borrow_valid & acc_borrow_valid) == 2'b00);

endmodule
