// ============================================================================
// bas_xcheck_tb.sv    Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module bas_xcheck_tb;

  localparam realtime CORE_NS      = 1.111;
  localparam realtime PCLK_NS      = 10.0;
  localparam int      RESET_PCLKS  = 5;
  localparam int      CHECK_CYCLES = 600;
  localparam int      READ_AFTER   = 10;
  localparam int      MAX_WAITS    = 16;
  localparam int      SHOWN        = 8;
  localparam logic [11:0] STATUS   = 12'h008;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk is offset so that its edges never meet core_clk's
  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #(2.71828);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit          checking;
  int unsigned samples;
  int unsigned unknown;

  task automatic sample(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN)
        $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample("obs_tready", obs_tready);
      sample("inc_tvalid", inc_tvalid);
      sample("inc_tlast", inc_tlast);
      sample("bist_done", bist_done);
      sample("bist_fail", bist_fail);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("pready", pready);
      sample("pslverr", pslverr);
      sample("irq", irq);
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  logic [31:0] status;
  bit          answered;

  task automatic read_status();
    @(posedge pclk);
    #1;
    paddr   = STATUS;
    pwrite  = 1'b0;
    psel    = 1'b1;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    for (int i = 0; i < MAX_WAITS && !answered; i++) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        answered = 1'b1;
        status   = prdata;
      end
      @(posedge pclk);
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n      = 1'b0;
    presetn    = 1'b0;
    obs_tdata  = '0;
    obs_tvalid = 1'b0;
    obs_tlast  = 1'b0;
    inc_tready = 1'b1;
    paddr      = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    pwdata     = '0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    bist_mode  = 1'b0;
    bist_start = 1'b0;
    checking   = 1'b0;
    samples    = 0;
    unknown    = 0;
    answered   = 1'b0;
    status     = '0;

    #(RESET_PCLKS * PCLK_NS + 1.0);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;

    fork
      repeat (CHECK_CYCLES) @(posedge core_clk);
      begin
        repeat (READ_AFTER) @(posedge pclk);
        read_status();
      end
    join
    checking = 1'b0;

    // Verdict
    if (!answered)
      $display("XCHECK FAIL no PREADY on the STATUS read");
    else if ($isunknown(status))
      $display("XCHECK FAIL STATUS read as %h", status);
    else if (unknown != 0)
      $display("XCHECK FAIL %0d of %0d control output samples unknown", unknown, samples);
    else
      $display("XCHECK PASS %0d control output samples known in %0d core_clk cycles, STATUS %h",
               samples, CHECK_CYCLES, status);
    if (!answered || $isunknown(status) || unknown != 0)
      $error("unknown control outputs");
    $finish;
  end

endmodule
