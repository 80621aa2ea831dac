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
  localparam int          BIT_BIST_BUSY   = 2;
  localparam int          BIT_BIST_DONE   = 3;
  localparam int          BIT_NONFINITE   = 5;
  localparam int          BIT_DROPPED     = 6;
  localparam int          BIT_IN_RESET    = 7;
  localparam int          BIT_REFUSED     = 8;

  localparam logic [31:0] WRITE_START     = 32'h0000_0001;
  localparam logic [31:0] WRITE_BIST      = 32'h0000_0102;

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
  // Bus monitor
  // ==========================================================================

  // pclk edges are counted from the start. A transfer is recorded with the
  // edge that completes it, so a STATUS read holds the state after the edge
  // before. irq rises one edge after the IRQ_STATUS bit that it follows.
  typedef struct {
    longint      cycle;
    logic [31:0] value;
  } status_read_t;

  longint       pclk_cycle    = 0;
  status_read_t status_reads [$];
  int           status_count  = 0;
  longint       control_cycle = 0;
  bit           control_error = 1'b0;
  longint       irq_cycle     = 0;
  bit           irq_armed     = 1'b0;
  bit           bus_done      = 1'b0;
  bit           bus_write     = 1'b0;
  bit           bus_error     = 1'b0;
  logic [11:0]  bus_addr      = '0;
  logic [31:0]  bus_rdata     = '0;

  always @(negedge pclk) begin
    bus_done  = psel === 1'b1 && penable === 1'b1 && pready === 1'b1;
    bus_write = pwrite === 1'b1;
    bus_error = pslverr === 1'b1;
    bus_addr  = paddr;
    bus_rdata = prdata;
    if (irq_armed && irq === 1'b1) begin
      irq_cycle = pclk_cycle;
      irq_armed = 1'b0;
    end
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    if (bus_done && !bus_write && bus_addr == REG_STATUS) begin
      status_reads.push_back('{pclk_cycle, bus_rdata});
      status_count++;
    end
    if (bus_done && bus_write && bus_addr == REG_CONTROL) begin
      control_cycle = pclk_cycle;
      control_error = bus_error;
    end
    bus_done = 1'b0;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       run;
  string       cases        = "tests/review/cases";
  longint      cycle_limit  = 60000;
  int          stop_after   = 8;
  int          report_shift = 0;
  int          reset_shift  = 0;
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
  // Requests that meet a report or a core reset
  // ==========================================================================

  // CONTROL is written and STATUS then read in every transfer slot after the
  // write. A write posted just after pclk edge P ends at edge P + 3. Polling
  // is turned on once the write is on the bus, since the master holds other
  // accesses back while it polls.
  task automatic polled_write(input logic [31:0] value, input int reads);
    logic [31:0] unused;
    int          result;

    status_reads.delete();
    status_count = 0;
    fork
      u_apb.access(1'b1, REG_CONTROL, value, unused, result);
      begin
        wait (psel === 1'b1 && pwrite === 1'b1);
        u_apb.poll_addr = REG_STATUS;
        u_apb.poll_skip = 1'b0;
        u_apb.poll      = 1'b1;
      end
    join
    wait (status_count >= reads);
    u_apb.poll = 1'b0;
    repeat (3) @(posedge pclk);
  endtask

  function automatic string read_list();
    string text = "";
    foreach (status_reads[i])
      text = {text, $sformatf(" %03h", status_reads[i].value[8:0])};
    return text;
  endfunction

  // A read is named by the edge after which its state stood, counted from
  // the edge that ended the write
  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string read_at(input int index);
    return $sformatf("STATUS 0x%03h at write%s", status_reads[index].value[8:0],
                     signed_text(status_reads[index].cycle - 1 - control_cycle));
  endfunction

  // Each round ends an iteration, or a BIST run, and writes START, or
  // BIST_MODE with BIST_START, so that the write ends from 3 pclk edges
  // before to 3 edges after the edge at which DONE or BIST_DONE rises. irq
  // marks that edge one edge later. For an iteration, the last increment
  // beats are held back by inc_tready and let go 4 edges after a chosen
  // edge, and the report arrives about 3 edges after that. A BIST run is
  // timed from its start, by the length of the run before. A request that
  // the core takes starts the next round's run.
  task automatic report_meet(input bit bist);
    string       name;
    logic [31:0] value;
    int          busy;
    int          done;
    logic [31:0] mask;
    logic [31:0] done_only;
    logic [31:0] done_refused;
    int          meetings;
    int          rounds;
    bit          running;
    longint      run_start;
    longint      run_length;

    name         = bist ? "BIST_START" : "START";
    value        = bist ? WRITE_BIST : WRITE_START;
    busy         = bist ? BIT_BIST_BUSY : BIT_BUSY;
    done         = bist ? BIT_BIST_DONE : BIT_DONE;
    mask         = (1 << busy) | (1 << done) | (1 << BIT_REFUSED);
    done_only    = 1 << done;
    done_refused = done_only | (1 << BIT_REFUSED);
    meetings     = 0;
    rounds       = 0;
    running      = 1'b0;
    run_start    = 0;
    run_length   = 0;
    while (rounds < 14 || running) begin
      int     offset;
      longint report;
      bit     finished;
      bit     refused;
      bit     last;

      offset = rounds % 7 - 3 + report_shift;
      last   = rounds >= 13;
      if (!bist)
        load("status_meet");
      if (running) begin
        u_apb.write(REG_IRQ_STATUS, 32'h7);
      end else if (bist) begin
        u_apb.write(REG_IRQ_ENABLE, 32'h2);
        u_apb.write(REG_IRQ_STATUS, 32'h7);
        u_apb.write(REG_CONTROL, value);
        run_start = control_cycle;
      end else begin
        start();
      end
      repeat (2) @(posedge pclk);
      irq_armed = 1'b1;

      // The source starts just after a core_clk edge, because obs_tready can
      // already be high. The locked source counts a beat from the next
      // falling edge, so a start late in the cycle would send beat 0 twice.
      if (!bist) begin
        @(posedge core_clk);
        fork
          u_source.send();
        join_none
        wait (u_sink.taken >= u_sink.count - 2);
        u_sink.ready_percent = 0;
        repeat (100) @(posedge core_clk);
      end

      if (last) begin
        u_sink.ready_percent = 100;
      end else if (bist) begin
        longint post;
        post = run_start + run_length + offset - 3;
        if (run_length == 0 || pclk_cycle >= post) begin
          wait (bist_done === 1'b1);
        end else begin
          while (pclk_cycle < post)
            @(posedge pclk);
        end
        #0.2;
        polled_write(value, 12);
      end else begin
        @(posedge pclk);
        fork
          begin
            repeat (offset + 4) @(posedge pclk);
            #0.2;
            polled_write(value, 12);
          end
          begin
            repeat (4) @(posedge pclk);
            #0.2;
            u_sink.ready_percent = 100;
          end
        join
      end

      // A taken BIST_START has already started the next run, so the report
      // is awaited through irq alone
      if (bist) begin
        for (int cycle = 0; cycle < 1000 && irq_armed; cycle++)
          @(posedge pclk);
      end else begin
        u_sink.wait_done(30000, finished);
        if (!finished)
          error($sformatf("round %0d: %0d of %0d increment beats", rounds, u_sink.taken, u_sink.count));
        u_source.stop = 1'b1;
        wait (!u_source.running);
      end
      repeat (8) @(posedge pclk);
      if (irq_armed) begin
        error($sformatf("round %0d: no report after the run", rounds));
        irq_armed = 1'b0;
      end
      report     = irq_cycle - 1;
      run_length = report - run_start;
      if (last) begin
        rounds++;
        running = 1'b0;
        continue;
      end

      if (control_error)
        error($sformatf("round %0d: %s write ended with PSLVERR", rounds, name));
      refused = 1'b0;
      foreach (status_reads[i]) begin
        if (status_reads[i].value[busy] && status_reads[i].value[done])
          error($sformatf("round %0d: %s, %s write at report%s", rounds, read_at(i), name,
                          signed_text(control_cycle - report)));
        if (!status_reads[i].value[busy] && !status_reads[i].value[done] && !status_reads[i].value[BIT_REFUSED])
          error($sformatf("round %0d: %s, no run, report or refusal", rounds, read_at(i)));
        if (control_cycle == report && (status_reads[i].value & mask) != done_only &&
            (status_reads[i].value & mask) != done_refused)
          error($sformatf("round %0d: %s, DONE set and BUSY clear expected", rounds, read_at(i)));
        refused |= status_reads[i].value[BIT_REFUSED];
      end
      running = !refused && status_reads[$].value[busy];
      if (!refused && !running)
        error($sformatf("round %0d: %s neither refused nor running", rounds, name));
      if (control_cycle == report) begin
        meetings++;
        if (!refused)
          error($sformatf("round %0d: %s at the report not refused", rounds, name));
      end
      if (running)
        run_start = control_cycle;
      $display("%s round %0d: write at report%s, %s, STATUS%s", name, rounds, signed_text(control_cycle - report),
               refused ? "refused" : "taken", read_list());
      rounds++;
    end

    if (meetings == 0)
      error($sformatf("no %s write ended at the edge at which the report arrived", name));
    $display("%s writes at the report's edge: %0d of %0d", name, meetings, rounds - 1);
    u_apb.write(REG_CONTROL, 32'h0);
    u_apb.write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Each round writes START, or BIST_MODE with BIST_START, and drops rst_n
  // for 60 ns, so that the write ends from 3 edges before to 4 edges after
  // the first pclk edge that follows the fall. With an idle core, a write
  // that reaches the core in reset must hold BUSY until START_DROPPED is set
  // and let it fall there, and one that the core took before the reset must
  // let BUSY fall no later than one cycle after CORE_IN_RESET rises. With a
  // run going on, started by an earlier write, BUSY must fall as for a run,
  // whatever the answer to the new write.
  task automatic reset_meet(input bit bist, input bit during_run);
    string       name;
    logic [31:0] value;
    int          busy;
    int          done;
    int          drops;

    name  = bist ? "BIST_START" : "START";
    value = bist ? WRITE_BIST : WRITE_START;
    busy  = bist ? BIT_BIST_BUSY : BIT_BUSY;
    done  = bist ? BIT_BIST_DONE : BIT_DONE;
    drops = 0;
    for (int offset = -3 + reset_shift; offset <= 4 + reset_shift; offset++) begin
      logic [31:0] status;
      int          first_drop;
      int          first_reset;
      string       outcome;

      u_apb.write(REG_CONTROL, 32'h0);
      u_apb.write(REG_IRQ_STATUS, 32'h7);
      if (during_run)
        u_apb.write(REG_CONTROL, value);
      repeat (4) @(posedge pclk);

      // rst_n falls after edge Q + 5 and the write is posted after edge
      // Q + offset + 3, so it ends offset edges after the fall's first edge
      fork
        begin
          repeat (5) @(posedge pclk);
          #2.0;
          rst_n = 1'b0;
          #60.0;
          @(negedge core_clk);
          rst_n = 1'b1;
        end
        begin
          repeat (offset + 3) @(posedge pclk);
          #0.5;
          polled_write(value, 12);
        end
      join
      do
        u_apb.read(REG_STATUS, status);
      while (status[BIT_IN_RESET]);

      first_drop  = -1;
      first_reset = -1;
      foreach (status_reads[i]) begin
        if (first_drop < 0 && status_reads[i].value[BIT_DROPPED])
          first_drop = i;
        if (first_reset < 0 && status_reads[i].value[BIT_IN_RESET])
          first_reset = i;
        if (status_reads[i].value[done])
          error($sformatf("offset %0d: %s, DONE set", offset, read_at(i)));
      end
      if (first_drop >= 0)
        drops++;

      if (control_error && !during_run) begin
        outcome = "PSLVERR";
        foreach (status_reads[i])
          if (status_reads[i].value[busy] || status_reads[i].value[BIT_DROPPED])
            error($sformatf("offset %0d: %s after a %s write with PSLVERR", offset, read_at(i), name));
      end else if (first_drop >= 0 && !during_run) begin
        outcome = "dropped";
        foreach (status_reads[i]) begin
          if (i < first_drop && !status_reads[i].value[busy])
            error($sformatf("offset %0d: %s, %s write, BUSY clear before START_DROPPED", offset, read_at(i),
                            name));
          if (i >= first_drop && status_reads[i].value[busy])
            error($sformatf("offset %0d: %s, %s write, BUSY set with START_DROPPED", offset, read_at(i), name));
        end
      end else begin
        outcome = control_error ? "PSLVERR" : first_drop >= 0 ? "dropped" : "taken or refused";
        foreach (status_reads[i]) begin
          if ((first_reset < 0 || i < first_reset) && !status_reads[i].value[busy])
            error($sformatf("offset %0d: %s, BUSY clear in the run", offset, read_at(i)));
          if (first_reset >= 0 && i > first_reset && status_reads[i].value[busy])
            error($sformatf("offset %0d: %s, BUSY set after CORE_IN_RESET rose", offset, read_at(i)));
        end
      end
      $display("%s%s offset %0d: %s, STATUS%s", name, during_run ? " during a run" : "", offset, outcome,
               read_list());
    end

    if (drops == 0)
      error($sformatf("no %s write reached the core in reset", name));
    u_apb.write(REG_CONTROL, 32'h0);
    u_apb.write(REG_IRQ_STATUS, 32'h7);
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
    void'($value$plusargs("report_shift=%d", report_shift));
    void'($value$plusargs("reset_shift=%d", reset_shift));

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
      "report_meet": begin
        report_meet(1'b0);
        report_meet(1'b1);
      end
      "reset_meet": begin
        reset_meet(1'b0, 1'b0);
        reset_meet(1'b1, 1'b0);
        reset_meet(1'b0, 1'b1);
        reset_meet(1'b1, 1'b1);
      end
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
