// ============================================================================
// bas_review_tb.sv    Testbench of review findings and mutants
// ============================================================================

`timescale 1ns/1ps

module bas_review_tb;

  // ==========================================================================
  // Registers and limits
  // ==========================================================================

  typedef enum logic [11:0] {
    REG_CONTROL    = 12'h004, REG_STATUS = 12'h008, REG_WINDOW = 12'h00C, REG_LM = 12'h010,
    REG_DEPTH      = 12'h014, REG_THRESHOLD = 12'h018, REG_IRQ_STATUS = 12'h01C,
    REG_IRQ_ENABLE = 12'h020, REG_PIVOTS = 12'h024, REG_GROUPS = 12'h028, REG_CYCLES = 12'h02C
  } register_t;

  localparam int          BIT_BUSY        = 0;
  localparam int          BIT_DONE        = 1;
  localparam int          BIT_NONFINITE   = 5;

  localparam realtime     PCLK_HALF       = 5.0;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_n    = 1'b0;
  logic         presetn  = 1'b0;
  realtime      period   = 1.111;

  // Streams and APB, named as the ports of the design
  logic [127:0] obs_tdata, inc_tdata;
  logic         obs_tvalid, obs_tlast, obs_tready, inc_tvalid, inc_tlast, inc_tready;
  logic [11:0]  paddr;
  logic [31:0]  pwdata, prdata;
  logic         psel, penable, pwrite, pready, pslverr, irq;

  // Test and BIST pins, held in functional mode
  logic         test_mode = 1'b0, scan_en = 1'b0, bist_mode = 1'b0, bist_start = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         bist_done, bist_fail;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0) core_clk = ~core_clk;
    end
  end

  // pclk starts off the core_clk grid and drifts against it
  initial begin
    #3.14159;
    forever begin
      #(PCLK_HALF) pclk = ~pclk;
    end
  end

  bas dut (.*);

  bas_tb_apb u_apb (.*);

  bas_tb_source u_source (.clk(core_clk), .tdata(obs_tdata), .tvalid(obs_tvalid), .tlast(obs_tlast),
                          .tready(obs_tready));

  bas_tb_sink u_sink (.clk(core_clk), .rst_n(rst_n), .tdata(inc_tdata), .tvalid(inc_tvalid), .tlast(inc_tlast),
                      .tready(inc_tready));

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       run;
  string       cases        = "tests/review/cases";
  longint      cycle_limit  = 60000;
  int          stop_after   = 8;
  int          failures     = 0;
  int          checked      = 0;
  longint      last_cycles  = 0;
  logic [31:0] settings [8];
  logic [31:0] expected [3];

  task automatic error(input string text);
    $display("BENCH FAIL %s: %s", run, text);
    failures++;
  endtask

  // ==========================================================================
  // One iteration
  // ==========================================================================

  task automatic load(input string name, input int index = 0);
    string folder;
    int    pose_beats;

    folder = $sformatf("%s/%s/iter%0d", cases, name, index);
    foreach (settings[i])
      settings[i] = '0;
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/status.hex"}, expected);
    if (settings[4] == 0 || settings[5] == 0)
      error($sformatf("no case in %s", folder));
    pose_beats = (6 * int'(settings[0][3:0]) + 3) / 4;
    u_source.load({folder, "/obs.hex"}, int'(settings[4]));
    u_sink.load({folder, "/inc.hex"}, int'(settings[5]), pose_beats, $sformatf("%s/iter%0d", name, index));
  endtask

  task automatic start();
    logic [31:0] unused;
    int          result;

    u_apb.write(REG_WINDOW, settings[0]);
    u_apb.write(REG_LM, settings[1]);
    u_apb.write(REG_DEPTH, settings[2]);
    u_apb.write(REG_THRESHOLD, settings[3]);
    u_apb.write(REG_IRQ_ENABLE, 32'h1);
    u_apb.write(REG_IRQ_STATUS, 32'h7);
    u_apb.access(1'b1, REG_CONTROL, 32'h1, unused, result);
    if (result != 0)
      error("START not taken");
  endtask

  // Observations and increments, then every result register
  task automatic finish(input longint extra_cycles);
    longint      limit;
    bit          done;
    logic [31:0] status;
    logic [31:0] cycles;
    int          polls;

    limit = 30000 + 200 * longint'(settings[4] / 4) + 20 * longint'(settings[5]) + extra_cycles;
    fork
      u_source.send();
    join_none
    u_sink.wait_done(limit, done);
    if (!done)
      error($sformatf("%0d of %0d increment beats in %0d cycles", u_sink.taken, u_sink.count, limit));
    repeat (64) begin
      if (!u_source.running)
        break;
      @(posedge core_clk);
    end
    u_source.stop = 1'b1;
    wait (!u_source.running);
    if (u_source.sent != u_source.count)
      error($sformatf("%0d of %0d observation beats taken", u_source.sent, u_source.count));
    last_cycles = u_sink.last_take_cycle - u_source.first_accept_cycle + 1;

    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while (!(status[BIT_DONE] && !status[BIT_BUSY]) && polls < 100);
    if (status[8:0] !== {3'b000, expected[2][0], 3'b000, 2'b10})
      error($sformatf("STATUS 0x%08h, NONFINITE expected %0d", status, expected[2][0]));
    u_apb.expect_reg("PIVOT_COUNT", REG_PIVOTS, 32'h0000_003F, expected[0]);
    u_apb.expect_reg("GROUP_COUNT", REG_GROUPS, 32'h03FF_03FF, expected[1]);
    u_apb.read(REG_CYCLES, cycles);
    if (longint'(cycles) < last_cycles - 3 || longint'(cycles) > last_cycles + 3)
      error($sformatf("ITER_CYCLES %0d against %0d seen at the ports", cycles, last_cycles));
    u_apb.expect_reg("IRQ_STATUS", REG_IRQ_STATUS, 32'h0000_0007, 32'h0000_0001);
    if (irq !== 1'b1)
      error("irq low after the iteration");
    u_apb.write(REG_IRQ_STATUS, 32'h7);
    checked++;
    $display("%s: %0d observation beats, %0d increment beats, %0d cycles, NONFINITE %0d", u_sink.label,
             u_source.count, u_sink.count, last_cycles, status[BIT_NONFINITE]);
  endtask

  // Every iteration of a case, in order and without a reset between them
  task automatic iterations(input string name);
    int count;
    load(name);
    count = int'(settings[6]);
    for (int index = 0; index < count; index++) begin
      load(name, index);
      start();
      finish(0);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // inc_tready falls right after beat stop_after (the eighth pose beat) and
  // stays low for hold cycles, long enough in the longer case for the depth
  // buffer to fill
  task automatic sink_stop(input int hold);
    int held_valid;

    load("sink_stop");
    start();
    fork
      finish(hold);
      begin
        wait (u_sink.taken == stop_after);
        u_sink.ready_percent = 0;
        held_valid = 0;
        repeat (hold) begin
          @(negedge core_clk);
          held_valid += int'(inc_tvalid === 1'b1);
        end
        $display("sink stopped after beat %0d for %0d cycles, inc_tvalid high in %0d", stop_after, hold,
                 held_valid);
        if (held_valid == 0)
          error("no beat offered while the sink was stopped");
        u_sink.ready_percent = 100;
      end
    join
  endtask

  // The source pauses before beat 5 of the malformed first group for pause
  // cycles, one iteration for each pause, so that one of them ends the
  // group while the weights of both its observations are in the unit
  task automatic dropped_pairs();
    for (int pause = 16; pause <= 48; pause += 2) begin
      load("dropped_pairs");
      start();
      fork
        finish(pause);
        begin
          wait (u_source.sent == 5);
          u_source.hold = 1'b1;
          repeat (pause) @(posedge core_clk);
          u_source.hold = 1'b0;
        end
      join
    end
  endtask

  task automatic all_free();
    iterations("all_free");
    $display("iteration cycles with every keyframe free: %0d (limit %0d)", last_cycles, cycle_limit);
    if (last_cycles > cycle_limit)
      error($sformatf("iteration took %0d cycles", last_cycles));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", run))
      run = "";
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("stop_after=%d", stop_after));

    #100.0;
    u_source.period      = period;
    u_source.drive_delay = period / 5.0;
    @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    u_sink.checking = 1'b1;

    case (run)
      "fixed_row_inf":   iterations("fixed_row_inf");
      "sink_stop": begin
        sink_stop(40);
        sink_stop(400);
      end
      "all_free":        all_free();
      "gradient_inf":    iterations("gradient_inf");
      "dropped_weights": iterations("dropped_weights");
      "dropped_pairs":   dropped_pairs();
      default:           error("unknown +test");
    endcase

    repeat (10) @(posedge pclk);
    failures += u_apb.errors + u_sink.errors;
    if (failures == 0) begin
      $display("%0d iterations checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", run, failures);
    end
    $finish;
  end

  // Watchdog, about twice the longest run
  initial begin
    #250_000.0;
    $display("BENCH FAIL %s: watchdog at %0.0f ns", run, $realtime);
    $finish;
  end

endmodule
