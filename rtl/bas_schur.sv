// ============================================================================
// bas_schur.sv        Depth reciprocal and fold operands
// ============================================================================

module bas_schur
  import bas_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [31:0]             cfg_depth_damping,

  // Pixel word of the folded pixel
  input  logic                    word_load,
  input  logic [PIXWORD_BITS-1:0] pix_rd_data,
  output logic [17:0][15:0]        word_cross,
  output pixtag_t                 word_tag,
  output logic [15:0]             neg_rb,
  output logic [15:0]             wb,
  output logic                    rb_valid,

  // Reciprocal for the back-substitution
  input  logic                    bs_recip_start,
  input  logic [31:0]             bs_recip_hess,
  output logic                    bs_recip_valid,
  output logic [31:0]             bs_recip
);

  localparam int RECIP_DEPTH = FP32_ADD_LATENCY + RCP_LATENCY;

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
  // Word register
  // ==========================================================================

  logic        load_done;
  logic [31:0] word_hess;

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_cross <= pix_rd_data[287:0];
      word_hess  <= pix_rd_data[319:288];
      word_tag   <= pixtag_t'(pix_rd_data[383:352]);
      wb         <= round_bf16(pix_rd_data[351:320]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
    end else begin
      load_done <= word_load;
    end
  end

  // ==========================================================================
  // Damped depth Hessian and its reciprocal
  // ==========================================================================

  // One adder and one reciprocal serve the fold and the back-substitution,
  // which run in different phases; an owner bit follows each request.
  logic                   add_valid;
  logic [31:0]            damped;
  logic                   recip_out_valid;
  logic [31:0]            recip_out;
  logic [RECIP_DEPTH-1:0] owner_bs;

  bas_fp32_add u_damp (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (load_done | bs_recip_start),
    .a         (bs_recip_start ? bs_recip_hess : word_hess),
    .b         (cfg_depth_damping),
    .out_valid (add_valid),
    .y         (damped)
  );

  bas_fp32_rcp u_recip (
    .clk       (clk),
    .rst       (rst),
    .en        (1'b1),
    .in_valid  (add_valid),
    .a         (damped),
    .out_valid (recip_out_valid),
    .y         (recip_out)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_bs <= '0;
    end else begin
      owner_bs <= {owner_bs[RECIP_DEPTH-2:0], bs_recip_start};
    end
  end

  // ==========================================================================
  // Fold operands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
    end else if (word_load) begin
      rb_valid <= 1'b0;
    end else if (recip_out_valid && !owner_bs[RECIP_DEPTH-1]) begin
      rb_valid <= 1'b1;
    end
  end

  // The fold uses -rb, so that every fold product comes out negated
  always_ff @(posedge clk) begin
    if (recip_out_valid && !owner_bs[RECIP_DEPTH-1]) begin
      neg_rb <= round_bf16(recip_out) ^ 16'h8000;
    end
  end

  assign bs_recip_valid = recip_out_valid & owner_bs[RECIP_DEPTH-1];
  assign bs_recip       = recip_out;

  a_recip_shared : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(load_done && bs_recip_start));

endmodule
