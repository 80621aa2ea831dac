// ============================================================================
// bas_scan_tb.sv      Scan shift of the placed netlist
// ============================================================================

`timescale 1ns/1ps

module bas_scan_tb;

  localparam realtime CORE_NS = 1.111;
  localparam int      MAX_CYCLES = 1 << 16;

  logic         core_clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [127:0] obs_tdata;
  logic         obs_tvalid;
  logic         obs_tlast;
  logic         obs_tready;
  logic [127:0] inc_tdata;
  logic         inc_tvalid;
  logic         inc_tlast;
  logic         inc_tready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;

  bas dut (.*);

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  // pclk is ignored in test mode but keeps running
  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  // Inputs change a fifth of a period after the rising edge, and scan_out
  // is read at the falling edge.
  initial begin
    rst_n      = 1'b0;
    presetn    = 1'b0;
    obs_tdata  = '0;
    obs_tvalid = 1'b0;
    obs_tlast  = 1'b0;
    inc_tready = 1'b0;
    paddr      = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    pwdata     = '0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    bist_mode  = 1'b0;
    bist_start = 1'b0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SHIFT needs +cycles and +pattern");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(CORE_NS / 5.0);
      scan_in = pattern[cycle];
      @(negedge core_clk);
      $display("SHIFT %0d %h", cycle, scan_out);
    end
    $finish;
  end

endmodule
