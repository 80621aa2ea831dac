// ============================================================================
// bas_pose_acc.sv     Pose store read-modify-write accumulator
// ============================================================================

module bas_pose_acc
  import bas_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Requests
  input  logic                  rmw_valid,
  input  rmw_t                  rmw,
  output logic                  rmw_ready,
  output logic                  rmw_idle,

  // Pose store
  output logic [1:0]            store_ce,
  output logic [1:0]            store_we,
  output logic [1:0][7:0]       store_row,
  output logic [1:0][127:0]     store_wdata,
  input  logic [1:0][127:0]     store_rdata,

  // Adders of the Cholesky unit, for entries 2 and 3
  output logic [1:0]            borrow_valid,
  output logic [1:0][31:0]      borrow_a,
  output logic [1:0][31:0]      borrow_b,
  input  logic [1:0]            borrow_sum_valid,
  input  logic [1:0][31:0]      borrow_sum
);

  // A read presented in cycle 0 returns in cycle 2. The word of the macro
  // read is registered beside the term, so that the adders start in cycle 3
  // from registers alone. The write is presented in an odd cycle, so that
  // requests alternating between the macros never meet a write on the port
  // they read.
  localparam int  SUM_STAGE   = 3 + FP32_ADD_LATENCY;
  localparam bit  WRITE_REG   = (SUM_STAGE % 2) == 0;
  localparam int  WRITE_STAGE = WRITE_REG ? SUM_STAGE + 1 : SUM_STAGE;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic                          request_valid;
  logic [8:0]                    request_addr;
  logic [3:0][31:0]              request_term;
  logic                          hazard;
  logic                          issue;

  logic [WRITE_STAGE:0]          stage_valid;
  logic [WRITE_STAGE:0][8:0]     stage_addr;
  logic [3:0][3:0][31:0]         stage_term;
  logic [3:0][31:0]              stored;

  logic [3:0]                    sum_valid;
  logic [3:0][31:0]              sum;
  logic [127:0]                  write_word;

  // ==========================================================================
  // Request register
  // ==========================================================================

  // A disabled entry adds -0, which returns every stored value unchanged
  // (the store holds only sums, never a subnormal or a non-canonical NaN).
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (rmw_ready) begin
      request_valid <= rmw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_ready && rmw_valid) begin
      request_addr <= rmw.addr;
      for (int j = 0; j < 4; j++) begin
        request_term[j] <= rmw.enable[j] ? rmw.term[j] : NEGATIVE_ZERO;
      end
    end
  end

  // ==========================================================================
  // Hazard check
  // ==========================================================================

  // The word stalls while it is anywhere between read issue and the write
  // capture, and a read waits for a write on its macro in the next cycle.
  always_comb begin
    hazard = stage_valid[WRITE_STAGE-1] && (stage_addr[WRITE_STAGE-1][0] == request_addr[0]);
    for (int s = 0; s < WRITE_STAGE; s++) begin
      if (stage_valid[s] && (stage_addr[s] == request_addr)) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue     = request_valid && !hazard;
  assign rmw_ready = !request_valid || issue;
  assign rmw_idle  = !request_valid && (stage_valid == '0);

  // ==========================================================================
  // Stage pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr[0] <= request_addr;
    for (int s = 1; s <= WRITE_STAGE; s++) begin
      stage_addr[s] <= stage_addr[s-1];
    end
    stage_term[0] <= request_term;
    stage_term[1] <= stage_term[0];
    stage_term[2] <= stage_term[1];
    stage_term[3] <= stage_term[2];
    stored        <= store_rdata[stage_addr[2][0]];
  end

  // ==========================================================================
  // Adders
  // ==========================================================================

  // Entries 0 and 1 have adders here. Entries 2 and 3 borrow the two of the
  // Cholesky unit, which is idle until the accumulator has drained.
  for (genvar j = 0; j < 2; j++) begin : g_adder
    bas_fp32_add u_add (
      .clk       (clk),
      .rst       (rst),
      .en        (1'b1),
      .in_valid  (stage_valid[3]),
      .a         (stored[j]),
      .b         (stage_term[3][j]),
      .out_valid (sum_valid[j]),
      .y         (sum[j])
    );
  end

  for (genvar j = 2; j < 4; j++) begin : g_borrow
    assign borrow_valid[j-2] = stage_valid[3];
    assign borrow_a[j-2]     = stored[j];
    assign borrow_b[j-2]     = stage_term[3][j];
    assign sum_valid[j]      = borrow_sum_valid[j-2];
    assign sum[j]            = borrow_sum[j-2];
  end

  if (WRITE_REG) begin : g_write_reg
    always_ff @(posedge clk) begin
      write_word <= sum;
    end
  end else begin : g_write_direct
    assign write_word = sum;
  end

  // ==========================================================================
  // Store ports
  // ==========================================================================

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      store_we[m]    = stage_valid[WRITE_STAGE] && (stage_addr[WRITE_STAGE][0] == m[0]);
      store_ce[m]    = store_we[m] || (stage_valid[0] && (stage_addr[0][0] == m[0]));
      store_row[m]   = store_we[m] ? stage_addr[WRITE_STAGE][8:1] : stage_addr[0][8:1];
      store_wdata[m] = write_word;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (sum_valid[1:0] == {2{stage_valid[SUM_STAGE]}} && (!stage_valid[SUM_STAGE] || &sum_valid[3:2]))
        else $error("pose_acc: adder latency differs from FP32_ADD_LATENCY");
      assert (!(stage_valid[0] && stage_valid[WRITE_STAGE] && (stage_addr[0][0] == stage_addr[WRITE_STAGE][0])))
        else $error("pose_acc: read and write meet on one macro");
    end
  end

endmodule
