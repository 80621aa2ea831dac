// ============================================================================
// bas_scan_tb.sv      Scan shift and capture of the layout netlist
// ============================================================================

`timescale 1ns/1ps

module bas_scan_tb;

  localparam realtime CAPTURE_NS = 1.111;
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
  logic [15:0] flush   [MAX_CYCLES];
  logic [15:0] sampled;
  int          cycles;
  int          load_cycles;
  real         shift_ns;
  string       test;
  string       pattern_file;
  string       flush_file;
  string       disturb;
  bit          at_speed;
  int          captures;
  logic [180:0] capture_inputs;
  logic        launch_rst_n;
  logic        launch_presetn;

  // pclk is ignored in test mode but keeps running
  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Clock cycle
  // ==========================================================================

  // Inputs change a fifth of a period after the rising edge, and scan_out
  // is read at the falling edge.
  task automatic clock_cycle(input real period, input logic [15:0] data, output logic [15:0] out);
    core_clk = 1'b1;
    #(period / 5.0);
    scan_in = data;
    #(period / 2.0 - period / 5.0);
    core_clk = 1'b0;
    out = scan_out;
    #(period / 2.0);
  endtask

  // ==========================================================================
  // Launch to capture
  // ==========================================================================

  // The capture constraints leave rst_n and presetn untimed to the outputs
  // on the rule that the tester holds them steady from launch to capture,
  // so any change inside that window fails here.
  always @(rst_n or presetn)
    if (at_speed)
      $error("CAPTURE FAIL rst_n %b presetn %b changed between launch and capture at %0.3f ns",
             rst_n, presetn, $realtime);

  always @(scan_en)
    if (at_speed)
      $error("CAPTURE FAIL scan_en went %b between launch and capture at %0.3f ns", scan_en, $realtime);

  // Fault for the check's own test: the pin named by +disturb flips after
  // the launch edge and is restored just after the capture edge.
  task automatic flip_disturbed();
    case (disturb)
      "rst_n":   rst_n   = ~rst_n;
      "presetn": presetn = ~presetn;
      "scan_en": scan_en = ~scan_en;
      default: ;
    endcase
  endtask

  // A stuck-at pattern takes the capture edge alone (+captures=1), and the
  // outputs are strobed just before it.
  task automatic launch_capture();
    scan_en = 1'b0;
    #(shift_ns / 2.0);

    launch_rst_n   = rst_n;
    launch_presetn = presetn;
    if (captures > 1) begin
      core_clk = 1'b1;
      at_speed = 1'b1;
      fork
        begin
          #(CAPTURE_NS / 4.0);
          flip_disturbed();
          #(CAPTURE_NS * 0.85);
          flip_disturbed();
        end
      join_none
      #(CAPTURE_NS / 2.0);
      core_clk = 1'b0;
      #(CAPTURE_NS / 2.0);
    end

    $display("STROBE %b", {inc_tdata, inc_tvalid, inc_tlast, obs_tready, prdata, pready, pslverr, irq,
                           scan_out, bist_done, bist_fail});
    core_clk = 1'b1;
    assert (scan_en === 1'b0 && rst_n === launch_rst_n && presetn === launch_presetn)
      else $error("CAPTURE FAIL at the capture edge scan_en %b rst_n %b presetn %b", scan_en, rst_n, presetn);
    #(CAPTURE_NS / 5.0);
    at_speed = 1'b0;
    #(CAPTURE_NS / 2.0 - CAPTURE_NS / 5.0);
    core_clk = 1'b0;
    #(shift_ns / 2.0);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    core_clk   = 1'b0;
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
    at_speed   = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "shift";
    if (!$value$plusargs("shift_ns=%f", shift_ns))
      shift_ns = 10.0;
    if (!$value$plusargs("disturb=%s", disturb))
      disturb = "";
    if (!$value$plusargs("captures=%d", captures))
      captures = 2;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $error("SHIFT needs +cycles and +pattern");
      $finish;
    end

    // Shift with the resets asserted, as in the sign-off shift mode
    if (test == "shift") begin
      $readmemh(pattern_file, pattern, 0, cycles - 1);
      rst_n   = 1'b0;
      presetn = 1'b0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        clock_cycle(shift_ns, pattern[cycle], sampled);
        $display("SHIFT %0d %b", cycle, sampled);
      end
      $finish;
    end

    // Load, one capture at speed with the resets released, unload
    if (test != "capture") begin
      $error("SHIFT unknown +test=%s", test);
      $finish;
    end
    if (!$value$plusargs("load=%d", load_cycles) || !$value$plusargs("flush=%s", flush_file)) begin
      $error("CAPTURE needs +load and +flush");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, load_cycles - 1);
    $readmemh(flush_file, flush, 0, cycles);
    rst_n   = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < load_cycles; cycle++)
      clock_cycle(shift_ns, pattern[cycle], sampled);

    // Primary inputs of a pattern, held from the end of the load
    if ($value$plusargs("inputs=%h", capture_inputs))
      {rst_n, presetn, bist_start, obs_tdata, obs_tvalid, obs_tlast, inc_tready, paddr, psel, penable, pwrite,
       pwdata} = capture_inputs;

    launch_capture();

    scan_en = 1'b1;
    scan_in = flush[0];
    #(shift_ns / 2.0);
    $display("UNLOAD 0 %b", scan_out);
    #(shift_ns / 2.0);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      clock_cycle(shift_ns, flush[cycle], sampled);
      $display("UNLOAD %0d %b", cycle, sampled);
    end
    $finish;
  end

endmodule
