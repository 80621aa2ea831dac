// ============================================================================
// bas_pixbuf.sv       Pixel word buffer, three banks of six macros
// ============================================================================

module bas_pixbuf
  import bas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,

  // Clear at iteration start
  input  logic                          clear_start,
  output logic                          clear_done,

  // Write port
  input  logic                          wr_en,
  input  logic [9:0]                    wr_pixel,
  input  logic [PIXWORD_BITS-1:0]       wr_data,

  // Read port, fold and back-substitution
  input  logic                          acc_rd_en,
  input  logic [9:0]                    acc_rd_pixel,
  input  logic                          out_rd_en,
  input  logic [9:0]                    out_rd_pixel,
  output logic [2:0]                    rd_source,
  output logic [PIXWORD_BITS-1:0]       rd_data,

  // BIST
  input  logic                          bist_sel,
  input  logic [2:0]                    bist_ce,
  input  logic [2:0]                    bist_we,
  input  logic [2:0][7:0]               bist_addr,
  input  logic [2:0][63:0]              bist_wdata,
  output logic [2:0][5:0][63:0]         bist_rdata
);

  // ==========================================================================
  // Bank and address of a pixel
  // ==========================================================================

  logic [9:0] rd_pixel;
  logic       rd_en;
  logic [1:0] wr_bank;
  logic [7:0] wr_row;
  logic [1:0] rd_bank;
  logic [7:0] rd_row;

  assign rd_en    = acc_rd_en | out_rd_en;
  assign rd_pixel = acc_rd_en ? acc_rd_pixel : out_rd_pixel;
  assign wr_bank  = 2'(wr_pixel % 10'd3);
  assign wr_row   = 8'(wr_pixel / 10'd3);
  assign rd_bank  = 2'(rd_pixel % 10'd3);
  assign rd_row   = 8'(rd_pixel / 10'd3);

  // ==========================================================================
  // Clear
  // ==========================================================================

  // Every word is zeroed at START, so the tag's valid bit alone marks the
  // words of the running iteration.
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b0;
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && clear_row == 8'hff;
      if (clear_start) begin
        clearing  <= 1'b1;
        clear_row <= '0;
      end else if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'hff) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Address registers (edge 0)
  // ==========================================================================

  logic [2:0]      bank_ce;
  logic [2:0]      bank_we;
  logic [2:0][7:0] bank_addr;
  logic [1:0]      read_bank [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        bank_ce[b] <= clearing || (wr_en && wr_bank == 2'(b)) || (rd_en && rd_bank == 2'(b));
        bank_we[b] <= clearing || (wr_en && wr_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (clearing) begin
        bank_addr[b] <= clear_row;
      end else if (wr_en && wr_bank == 2'(b)) begin
        bank_addr[b] <= wr_row;
      end else if (rd_en && rd_bank == 2'(b)) begin
        bank_addr[b] <= rd_row;
      end
    end
  end

  // Bank of the read through the macro (edge 1) and wrapper (edge 2)
  always_ff @(posedge clk) begin
    read_bank[0] <= rd_bank;
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // The write data is taken straight from the writer, which holds it for the
  // cycle after wr_en while the macro captures it.
  logic [2:0][5:0][63:0] bank_rdata;
  logic [2:0]            bank_clear;
  logic [PIXWORD_BITS-1:0] bank_wdata [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_clear <= '0;
    end else begin
      bank_clear <= {3{clearing}};
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_wdata[b] = bank_clear[b] ? '0 : wr_data;
    end
  end

  bas_sram_256x64 u_bank0_col0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][63:0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0][0])
  );

  bas_sram_256x64 u_bank0_col1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][127:64]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0][1])
  );

  bas_sram_256x64 u_bank0_col2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][191:128]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0][2])
  );

  bas_sram_256x64 u_bank0_col3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][255:192]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0][3])
  );

  bas_sram_256x64 u_bank0_col4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][319:256]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0][4])
  );

  bas_sram_256x64 u_bank0_col5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][383:320]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0][5])
  );

  bas_sram_256x64 u_bank1_col0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][63:0]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1][0])
  );

  bas_sram_256x64 u_bank1_col1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][127:64]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1][1])
  );

  bas_sram_256x64 u_bank1_col2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][191:128]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1][2])
  );

  bas_sram_256x64 u_bank1_col3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][255:192]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1][3])
  );

  bas_sram_256x64 u_bank1_col4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][319:256]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1][4])
  );

  bas_sram_256x64 u_bank1_col5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][383:320]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1][5])
  );

  bas_sram_256x64 u_bank2_col0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][63:0]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2][0])
  );

  bas_sram_256x64 u_bank2_col1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][127:64]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2][1])
  );

  bas_sram_256x64 u_bank2_col2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][191:128]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2][2])
  );

  bas_sram_256x64 u_bank2_col3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][255:192]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2][3])
  );

  bas_sram_256x64 u_bank2_col4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][319:256]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2][4])
  );

  bas_sram_256x64 u_bank2_col5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][383:320]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2][5])
  );

  assign bist_rdata = bank_rdata;

  // ==========================================================================
  // Transport register (edge 3)
  // ==========================================================================

  logic [PIXWORD_BITS-1:0] bank_word;
  /* verilator lint_off UNUSEDSIGNAL */
  pixword_t                bank_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bank_word   = bank_rdata[read_bank[2]];
  assign bank_fields = pixword_t'(bank_word);

  always_ff @(posedge clk) begin
    rd_data <= bank_word;
  end

  // Source keyframe of the word a cycle ahead of rd_data, for the solution
  // read of the back-substitution
  assign rd_source = bank_fields.tag.kf_s;

  a_one_port : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(acc_rd_en && out_rd_en) && !(wr_en && rd_en && wr_bank == rd_bank));

  a_idle_in_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(clearing && (wr_en || rd_en)));

endmodule
