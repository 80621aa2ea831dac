// ============================================================================
// bas_pose_store.sv   Two-macro pose store with clear sequence
// ============================================================================

module bas_pose_store (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // Clear sequence
  input  logic                  clear_start,
  output logic                  clear_done,

  // Pose accumulator
  input  logic [1:0]            acc_ce,
  input  logic [1:0]            acc_we,
  input  logic [1:0][7:0]       acc_row,
  input  logic [1:0][127:0]     acc_wdata,

  // Cholesky unit
  input  logic [1:0]            chol_ce,
  input  logic [1:0]            chol_we,
  input  logic [1:0][7:0]       chol_row,
  input  logic [1:0][127:0]     chol_wdata,

  // Egress reads
  input  logic [1:0]            egress_ce,
  input  logic [1:0][7:0]       egress_row,

  // Read data of both macros
  output logic [1:0][127:0]     rdata,

  // BIST
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic [127:0]          bist_wdata,
  output logic [1:0][127:0]     bist_rdata
);

  logic             clearing;
  logic [7:0]       clear_row;
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_row;
  logic [1:0][127:0] macro_wdata;

  // ==========================================================================
  // Clear sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b0;
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && (clear_row == 8'd255);
      if (clear_start) begin
        clearing  <= 1'b1;
        clear_row <= '0;
      end else if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Port select
  // ==========================================================================

  // The clear owns both macros while it runs. The accumulator, the Cholesky
  // unit and the egress work in different phases, so the unit that drives
  // ce wins. The egress only reads.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (clearing) begin
        macro_ce[m]    = 1'b1;
        macro_we[m]    = 1'b1;
        macro_row[m]   = clear_row;
        macro_wdata[m] = '0;
      end else if (chol_ce[m]) begin
        macro_ce[m]    = 1'b1;
        macro_we[m]    = chol_we[m];
        macro_row[m]   = chol_row[m];
        macro_wdata[m] = chol_wdata[m];
      end else begin
        macro_ce[m]    = acc_ce[m] || egress_ce[m];
        macro_we[m]    = acc_we[m];
        macro_row[m]   = egress_ce[m] ? egress_row[m] : acc_row[m];
        macro_wdata[m] = acc_wdata[m];
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  bas_sram_256x128 u_store0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (macro_ce[0]),
    .we         (macro_we[0]),
    .addr       (macro_row[0]),
    .wdata      (macro_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata[0])
  );

  bas_sram_256x128 u_store1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (macro_ce[1]),
    .we         (macro_we[1]),
    .addr       (macro_row[1]),
    .wdata      (macro_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata[1])
  );

  assign bist_rdata = rdata;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 2; m++) begin
        assert (!(egress_ce[m] && (clearing || chol_ce[m] || acc_ce[m])))
          else $error("pose_store: egress read meets another port");
      end
    end
  end

endmodule
