// ============================================================================
// bas_pkg.sv          Shared sizes, types and store addressing
// ============================================================================

package bas_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int LANES        = 6;
  localparam int MAX_PIX      = 768;
  localparam int SLOT_CYCLES  = MAX_PIX / LANES;
  localparam int MAX_KF       = 8;
  localparam int MAX_UNKNOWNS = 6 * MAX_KF;

  // ==========================================================================
  // Arithmetic latencies (cycles from registered inputs to result)
  // ==========================================================================

  localparam int BF16_MUL_LATENCY = 2;
  localparam int FP32_ADD_LATENCY = 3;
  localparam int FP32_MUL_LATENCY = 3;
  localparam int RCP_LATENCY      = 11;
  localparam int EXP_LATENCY      = 37;

  // Reciprocal square root on the Cholesky unit's first multiply-add pipeline:
  // from acceptance, four products and two products with a subtraction, each
  // issued through the pipeline's operand register, then the result register
  localparam int RSQRT_LATENCY    = 2 + 4 * (1 + FP32_MUL_LATENCY) + 2 * (1 + FP32_MUL_LATENCY + FP32_ADD_LATENCY);

  // Lane: operands at the lane inputs to a finished sum at out_*; the products
  // of one sum exactly LANE_SPACING cycles apart
  localparam int LANE_LATENCY     = 1 + BF16_MUL_LATENCY + FP32_ADD_LATENCY;
  localparam int LANE_SPACING     = FP32_ADD_LATENCY;

  // ==========================================================================
  // Pixel group from the ingress
  // ==========================================================================

  // Index [o][k] is observation o, row k. Pose Jacobian element i of a row:
  // 0..5 source, 6..11 target.
  typedef struct packed {
    logic [9:0]                    pixel;
    logic [2:0]                    kf_s;
    logic [2:0]                    kf_t1;
    logic [2:0]                    kf_t2;
    logic                          two_obs;
    logic                          last_group;
    logic [1:0][1:0][15:0]         resid;
    logic [1:0][1:0][15:0]         weight;
    logic [1:0][1:0][15:0]         jac_depth;
    logic [1:0][1:0][11:0][15:0]   jac_pose;
  } group_t;

  // ==========================================================================
  // Pose store
  // ==========================================================================

  localparam int GRADIENT_BASE  = 300;

  // Words of the solve: the inverse of row j alone in word INVERSE_BASE + 2j
  // (macro 0), and pose increments 4w to 4w + 3 in word SOLUTION_BASE + 2w
  // (macro 1)
  localparam int INVERSE_BASE   = 316;
  localparam int SOLUTION_BASE  = 317;

  // Read-modify-write request: add term j into entry j where enable j is set
  typedef struct packed {
    logic [8:0]        addr;
    logic [3:0]        enable;
    logic [3:0][31:0]  term;
  } rmw_t;

  // Base word of block (a, b), a <= b
  function automatic logic [8:0] block_base(input logic [2:0] a, input logic [2:0] b);
    int base;
    base = 0;
    for (int row = 0; row < MAX_KF; row++) begin
      for (int col = row; col < MAX_KF; col++) begin
        if (row == int'(a) && col == int'(b)) begin
          return 9'(base);
        end
        base += (row == col) ? 6 : 9;
      end
    end
    return 9'(base);
  endfunction

  // Entry index of (u, v) inside a diagonal block, u <= v
  function automatic logic [4:0] diag_index(input logic [2:0] u, input logic [2:0] v);
    return 5'((int'(u) * (11 - int'(u))) / 2 + int'(v));
  endfunction

  // ==========================================================================
  // Pixel word
  // ==========================================================================

  localparam int PIXWORD_BITS = 384;

  typedef struct packed {
    logic [7:0]        iteration;
    logic [2:0]        reserved;
    logic              valid;
    logic              two_obs;
    logic [2:0]        kf_t2;
    logic [2:0]        kf_t1;
    logic [2:0]        kf_s;
    logic [9:0]        pixel;
  } pixtag_t;

  typedef struct packed {
    pixtag_t           tag;
    logic [31:0]       depth_grad;
    logic [31:0]       depth_hess;
    logic [17:0][15:0] cross_terms;
  } pixword_t;

endpackage
