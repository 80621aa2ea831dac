// ============================================================================
// bas_sram_256x128.sv 256x128 macro with BIST mux and read register
// ============================================================================

module bas_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         bist_sel,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic [127:0] test_word;

  // BIST mux
  assign macro_ce    = bist_sel ? bist_ce    : ce;
  assign macro_we    = bist_sel ? bist_we    : we;
  assign macro_addr  = bist_sel ? bist_addr  : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Scan bypass: the macro is opaque to test, so in test_mode the read
  // register observes its inputs instead of its output.
  assign test_word = {macro_wdata[127:10], macro_wdata[9:0] ^ {macro_we, macro_ce, macro_addr}};

  // Read-data register
  always_ff @(posedge clk) begin
    rdata <= test_mode ? test_word : macro_rdata;
  end

endmodule
