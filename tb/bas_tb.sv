// ============================================================================
// bas_tb.sv           Self-checking top-level testbench of bas
// ============================================================================

`timescale 1ns/1ps

module bas_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CONTROL         = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] WINDOW          = 12'h00C;
  localparam logic [11:0] LM_DAMPING      = 12'h010;
  localparam logic [11:0] DEPTH_DAMPING   = 12'h014;
  localparam logic [11:0] PIVOT_THRESHOLD = 12'h018;
  localparam logic [11:0] IRQ_STATUS      = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE      = 12'h020;
  localparam logic [11:0] PIVOT_COUNT     = 12'h024;
  localparam logic [11:0] GROUP_COUNT     = 12'h028;
  localparam logic [11:0] ITER_CYCLES     = 12'h02C;
  localparam logic [11:0] BIST_PASS       = 12'h040;
  localparam logic [11:0] BIST_FAILED     = 12'h044;
  localparam logic [11:0] BIST_ADDR       = 12'h080;

  localparam logic [31:0] ID_VALUE        = 32'h0BA5_0100;

  // CONTROL bits
  localparam logic [31:0] START           = 32'h0000_0001;
  localparam logic [31:0] BIST_START      = 32'h0000_0002;
  localparam logic [31:0] BIST_MODE       = 32'h0000_0100;

  // STATUS bits
  localparam int ST_BUSY          = 0;
  localparam int ST_DONE          = 1;
  localparam int ST_BIST_BUSY     = 2;
  localparam int ST_BIST_DONE     = 3;
  localparam int ST_NONFINITE     = 5;
  localparam int ST_START_DROPPED = 6;
  localparam int ST_CORE_IN_RESET = 7;
  localparam int ST_START_REFUSED = 8;

  localparam int MACROS = 20;

  // Minimum reset length, five pclk periods
  localparam realtime RESET_NS = 50.0;
  localparam realtime PCLK_NS  = 10.0;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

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

  realtime      core_period;
  realtime      core_high;
  realtime      core_low;
  realtime      last_core_edge;
  realtime      last_pclk_edge;

  // The pclk phase is chosen so that its edges never line up with core_clk
  initial begin
    core_period = 1.111;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    u_source.period      = core_period;
    u_source.drive_delay = core_period / 5.0;
    core_clk  = 1'b0;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(2.71828);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  always @(posedge core_clk) last_core_edge = $realtime;

  // The APB master follows the clock of the pclk domain
  logic         apb_clk;

  assign apb_clk = test_mode ? core_clk : pclk;

  // ==========================================================================
  // Design and bench agents
  // ==========================================================================

  bas dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .obs_tdata  (obs_tdata),
    .obs_tvalid (obs_tvalid),
    .obs_tlast  (obs_tlast),
    .obs_tready (obs_tready),
    .inc_tdata  (inc_tdata),
    .inc_tvalid (inc_tvalid),
    .inc_tlast  (inc_tlast),
    .inc_tready (inc_tready),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  bas_tb_apb u_apb (
    .pclk    (apb_clk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  bas_tb_source u_source (
    .clk    (core_clk),
    .tdata  (obs_tdata),
    .tvalid (obs_tvalid),
    .tlast  (obs_tlast),
    .tready (obs_tready)
  );

  bas_tb_sink u_sink (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .tdata  (inc_tdata),
    .tvalid (inc_tvalid),
    .tlast  (inc_tlast),
    .tready (inc_tready)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  string       test_name;
  int          errors;
  int          iterations_checked;
  logic [31:0] cfg [0:7];
  logic [31:0] expected_status [0:2];
  bit          obs_window;
  bit          started;
  longint      core_cycle;
  longint      window_close_cycle;
  int          core_reset_edges;
  int          apb_reset_edges;
  longint      core_fall_cycle;
  longint      apb_fall_cycle;
  longint      apb_rise_cycle;
  longint      reference_cycles;
  longint      interrupted_cycles;

  initial begin
    rst_n              = 1'b0;
    presetn            = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    bist_mode          = 1'b0;
    bist_start         = 1'b0;
    errors             = 0;
    iterations_checked = 0;
    obs_window         = 1'b0;
    started            = 1'b0;
    core_cycle         = 0;
    window_close_cycle = 0;
    core_reset_edges   = 0;
    apb_reset_edges    = 0;
    core_fall_cycle    = -1;
    apb_fall_cycle     = -1;
    apb_rise_cycle     = -1;
    reference_cycles   = 0;
    interrupted_cycles = 0;
    last_core_edge     = 0.0;
    last_pclk_edge     = 0.0;
    for (int i = 0; i < 8; i++)
      cfg[i] = '0;
    for (int i = 0; i < 3; i++)
      expected_status[i] = '0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    errors++;
  endtask

  function automatic int total_errors();
    return errors + u_apb.errors + u_sink.errors;
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Reset pins are counted at rising edges and the ports are sampled at the
  // falling edge before the next one. A pin falls between two edges and its
  // synchroniser takes two more, so the ports must be quiet from the third
  // rising edge with the pin low.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_edges = (rst_n === 1'b1) ? 0 : core_reset_edges + 1;
  end

  always @(negedge core_clk) begin
    if (started && test_mode == 1'b0) begin
      if (core_reset_edges >= 2 && obs_tready !== 1'b0)
        fail("obs_tready not low while rst_n is held");
      if (core_reset_edges >= 2 && inc_tvalid !== 1'b0)
        fail("inc_tvalid not low while rst_n is held");
      if (core_reset_edges == 0 && (^{obs_tready, inc_tvalid, bist_done, bist_fail} === 1'bx))
        fail($sformatf("unknown core output: obs_tready %b inc_tvalid %b bist_done %b bist_fail %b",
                       obs_tready, inc_tvalid, bist_done, bist_fail));
      if (core_reset_edges == 0 && !obs_window && core_cycle > window_close_cycle && obs_tready === 1'b1)
        fail("obs_tready high outside an accumulation");
    end
  end

  always @(posedge pclk) begin
    last_pclk_edge = $realtime;
    apb_reset_edges = (presetn === 1'b1) ? 0 : apb_reset_edges + 1;
  end

  always @(negedge pclk) begin
    if (started) begin
      if (apb_reset_edges >= 2 && test_mode == 1'b0 && pready !== 1'b0)
        fail("pready not low while presetn is held");
      if (apb_reset_edges == 0 && (^{pready, irq} === 1'bx))
        fail($sformatf("unknown APB output: pready %b irq %b", pready, irq));
    end
  end

  // ==========================================================================
  // STATUS around the end of a run
  // ==========================================================================

  // Every completed transfer is taken from the bus, whoever started it, and
  // each STATUS read is judged against the request or run still pending.
  // Watch 0 follows BUSY and DONE, watch 1 BIST_BUSY and BIST_DONE.
  localparam int WATCH_IDLE  = 0;   // nothing pending
  localparam int WATCH_ARMED = 1;   // pin BIST, BIST_BUSY not yet read
  localparam int WATCH_OPEN  = 2;   // request written or run going on
  localparam int WATCH_LOST  = 3;   // report taken as lost to presetn

  localparam int POLL_LIMIT  = 5000;

  logic        bus_sel;
  logic        bus_enable;
  logic        bus_write;
  logic        bus_ready;
  logic        bus_error;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  longint      apb_cycle;
  longint      setup_cycle;
  realtime     setup_time;
  longint      apb_release_cycle;
  bit          apb_held;
  bit          core_held;
  bit          sticky_read;
  int          status_ends;
  int          status_reads;
  int          poll_count;
  bit          poll_wanted [0:1];
  bit          poll_to_end [0:1];
  bit          last_bist_busy;
  longint      last_read_cycle;

  // Watches
  int          watch_state [0:1];
  bit          watch_pin [0:1];            // started from the bist_start pin
  bit          watch_in_run [0:1];         // START written again during the run
  bit          watch_sticky [0:1];         // START_REFUSED or START_DROPPED read before the write
  bit          watch_core_reset [0:1];     // rst_n low since the write
  bit          watch_core_release [0:1];   // and high again
  longint      watch_cir_cycle [0:1];      // first read with CORE_IN_RESET since
  bit          watch_apb_reset [0:1];      // presetn low since the write
  bit          watch_went_on [0:1];        // busy read more than four cycles after its release
  logic [31:0] watch_lost_value [0:1];
  longint      watch_lost_cycle [0:1];
  realtime     watch_lost_time [0:1];
  longint      watch_last_cycle [0:1];

  initial begin
    apb_cycle         = 0;
    setup_cycle       = 0;
    setup_time        = 0.0;
    apb_release_cycle = -1;
    apb_held          = 1'b0;
    core_held         = 1'b0;
    sticky_read       = 1'b0;
    status_ends       = 0;
    status_reads      = 0;
    poll_count        = 0;
    last_bist_busy    = 1'b0;
    last_read_cycle   = -1;
    for (int d = 0; d < 2; d++) begin
      poll_wanted[d]        = 1'b0;
      poll_to_end[d]        = 1'b0;
      watch_state[d]        = WATCH_IDLE;
      watch_pin[d]          = 1'b0;
      watch_in_run[d]       = 1'b0;
      watch_sticky[d]       = 1'b0;
      watch_core_reset[d]   = 1'b0;
      watch_core_release[d] = 1'b0;
      watch_cir_cycle[d]    = -1;
      watch_apb_reset[d]    = 1'b0;
      watch_went_on[d]      = 1'b0;
      watch_lost_value[d]   = '0;
      watch_lost_cycle[d]   = -1;
      watch_lost_time[d]    = 0.0;
      watch_last_cycle[d]   = -1;
    end
  end

  function automatic string busy_name(input int d);
    return d == 0 ? "BUSY" : "BIST_BUSY";
  endfunction

  function automatic string done_name(input int d);
    return d == 0 ? "DONE" : "BIST_DONE";
  endfunction

  function automatic string status_at(input logic [31:0] value, input longint cycle, input realtime at);
    return $sformatf("STATUS 0x%08h at pclk cycle %0d (t=%0.2f ns)", value, cycle, at);
  endfunction

  // A watch is settled when its run has been reported, refused, dropped or
  // abandoned, or when its report is taken as lost and eight more cycles
  // have shown nothing
  function automatic bit status_settled(input int d);
    if (watch_state[d] == WATCH_IDLE)
      return 1'b1;
    return watch_state[d] == WATCH_LOST && watch_last_cycle[d] >= watch_lost_cycle[d] + 8;
  endfunction

  // Poll STATUS in every transfer slot until the watch settles, or after
  // presetn until an iteration is seen to go on, because its last beat
  // starts another polling
  function automatic bit status_poll_done(input int d);
    return status_settled(d) || (!poll_to_end[d] && watch_went_on[d]);
  endfunction

  task automatic status_poll(input int d, input bit to_end);
    if (status_settled(d))
      return;
    poll_to_end[d] = to_end || (poll_wanted[d] && poll_to_end[d]);
    poll_wanted[d] = 1'b1;
    if (!u_apb.poll) begin
      u_apb.poll_addr = STATUS;
      u_apb.poll_skip = 1'b0;
      u_apb.poll      = 1'b1;
      poll_count      = 0;
    end
  endtask

  // The last increment beat or the rise of bist_done marks an end. The
  // reads after it fall on the pclk edges of one parity counted from the
  // mark, so a one-cycle event is seen at one phase of pclk only. The
  // parity follows the Thue-Morse sequence of the end count: it changes
  // from every even end to the next, and ends repeated at any fixed
  // stride, such as those of a sweep, still meet both parities. A polling
  // in progress is moved by one idle cycle where needed.
  task automatic status_mark_end(input int d);
    bit phase;
    if (status_settled(d))
      return;
    phase = ^status_ends;
    status_ends++;
    if (!u_apb.poll) begin
      status_poll(d, 1'b1);
      u_apb.poll_skip = phase;
    end
    else begin
      status_poll(d, 1'b1);
      if (setup_cycle[0] != (apb_cycle[0] ^ phase))
        u_apb.poll_skip = 1'b1;
    end
  endtask

  task automatic status_open(input int d, input bit pin);
    if (watch_state[d] == WATCH_OPEN && !pin && !watch_pin[d]) begin
      watch_in_run[d] = 1'b1;
      return;
    end
    watch_state[d]        = pin ? WATCH_ARMED : WATCH_OPEN;
    watch_pin[d]          = pin;
    watch_in_run[d]       = 1'b0;
    watch_sticky[d]       = sticky_read;
    watch_core_reset[d]   = (rst_n !== 1'b1);
    watch_core_release[d] = 1'b0;
    watch_cir_cycle[d]    = -1;
    watch_apb_reset[d]    = 1'b0;
    watch_went_on[d]      = 1'b0;
  endtask

  // BIST from the pin: the watch opens at the first read with BIST_BUSY
  task automatic status_watch_pin();
    status_open(1, 1'b1);
    status_poll(1, 1'b1);
  endtask

  // An iteration seen running after presetn, although its START write was
  // abandoned, must report
  task automatic status_watch_after_apb_reset();
    if (watch_state[0] != WATCH_IDLE && watch_state[0] != WATCH_LOST)
      return;
    status_open(0, 1'b0);
    watch_sticky[0]    = 1'b1;
    watch_apb_reset[0] = 1'b1;
    watch_went_on[0]   = 1'b1;
  endtask

  task automatic status_close(input int d);
    watch_state[d] = WATCH_IDLE;
  endtask

  task automatic status_fail(input int d, input logic [31:0] value, input string rule);
    fail({status_at(value, setup_cycle, setup_time), ": ", rule});
    status_close(d);
  endtask

  task automatic status_fail_lost(input int d, input logic [31:0] value);
    fail($sformatf("%s: %s and %s both clear after presetn, but %s shows the run went on",
                   status_at(watch_lost_value[d], watch_lost_cycle[d], watch_lost_time[d]), busy_name(d),
                   done_name(d), status_at(value, setup_cycle, setup_time)));
    status_close(d);
  endtask

  task automatic status_check(input logic [31:0] value);
    bit busy;
    bit done;
    bit in_reset;
    bit sticky;

    status_reads++;
    in_reset = value[ST_CORE_IN_RESET];
    sticky   = value[ST_START_REFUSED] | value[ST_START_DROPPED];
    for (int d = 0; d < 2; d++) begin
      busy = value[2 * d];
      done = value[2 * d + 1];
      watch_last_cycle[d] = setup_cycle;
      if (watch_core_reset[d] && in_reset && watch_cir_cycle[d] < 0)
        watch_cir_cycle[d] = setup_cycle;

      case (watch_state[d])
        WATCH_IDLE: begin
          if (d == 0 && busy && done)
            status_fail(d, value, "BUSY and DONE both set");
          if (d == 1 && busy && last_bist_busy && setup_cycle <= last_read_cycle + 2)
            status_fail(d, value, $sformatf("BIST_BUSY also read at pclk cycle %0d with no BIST run",
                                            last_read_cycle));
        end

        WATCH_ARMED: begin
          if (busy)
            watch_state[d] = WATCH_OPEN;
        end

        WATCH_LOST: begin
          if (busy || done)
            status_fail_lost(d, value);
        end

        default: begin
          if (!watch_pin[d] && busy && done)
            status_fail(d, value, $sformatf("%s and %s both set", busy_name(d), done_name(d)));
          else if (done && !busy)
            status_close(d);
          else if (!busy && !done) begin
            // Abandoned by rst_n, closed once the core is out of reset
            if (watch_core_reset[d] && (in_reset || watch_core_release[d])) begin
              if (!in_reset && watch_core_release[d])
                status_close(d);
            end
            // Refused or dropped
            else if (!watch_in_run[d] && !watch_sticky[d] && sticky)
              status_close(d);
            // Report lost to presetn, unless the run shows later
            else if (watch_apb_reset[d] && !watch_went_on[d]) begin
              watch_state[d]      = WATCH_LOST;
              watch_lost_value[d] = value;
              watch_lost_cycle[d] = setup_cycle;
              watch_lost_time[d]  = setup_time;
            end
            else
              status_fail(d, value, $sformatf("%s and %s both clear before %s", busy_name(d), done_name(d),
                                              done_name(d)));
          end
          else if (busy && in_reset && watch_core_reset[d] && setup_cycle > watch_cir_cycle[d])
            status_fail(d, value, $sformatf("%s still set after CORE_IN_RESET was read at pclk cycle %0d",
                                            busy_name(d), watch_cir_cycle[d]));
          else if (busy && watch_apb_reset[d] && !apb_held && setup_cycle > apb_release_cycle + 5)
            watch_went_on[d] = 1'b1;
        end
      endcase
    end

    sticky_read     = sticky;
    last_bist_busy  = value[ST_BIST_BUSY];
    last_read_cycle = setup_cycle;

    for (int d = 0; d < 2; d++)
      if (poll_wanted[d] && status_poll_done(d))
        poll_wanted[d] = 1'b0;
    if (u_apb.poll) begin
      poll_count++;
      if (!poll_wanted[0] && !poll_wanted[1])
        u_apb.poll = 1'b0;
      else if (poll_count > POLL_LIMIT) begin
        fail($sformatf("STATUS polled %0d times and no run ended", poll_count));
        poll_wanted[0] = 1'b0;
        poll_wanted[1] = 1'b0;
        u_apb.poll     = 1'b0;
      end
    end
  endtask

  task automatic status_apb_reset();
    sticky_read = 1'b0;
    for (int d = 0; d < 2; d++)
      if (watch_state[d] == WATCH_ARMED || watch_state[d] == WATCH_OPEN) begin
        watch_apb_reset[d] = 1'b1;
        watch_went_on[d]   = 1'b0;
        status_poll(d, d == 1);
      end
  endtask

  task automatic status_core_reset();
    for (int d = 0; d < 2; d++)
      if (watch_state[d] == WATCH_ARMED || watch_state[d] == WATCH_OPEN) begin
        watch_core_reset[d]   = 1'b1;
        watch_core_release[d] = 1'b0;
        watch_cir_cycle[d]    = -1;
        status_poll(d, 1'b1);
      end
  endtask

  // Bus sampled where the master samples it
  always @(negedge apb_clk) begin
    bus_sel    = psel;
    bus_enable = penable;
    bus_write  = pwrite;
    bus_ready  = pready;
    bus_error  = pslverr;
    bus_addr   = paddr;
    bus_wdata  = pwdata;
    bus_rdata  = prdata;
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (started) begin
      if (presetn !== 1'b1) begin
        if (!apb_held)
          status_apb_reset();
        apb_held = 1'b1;
      end
      else if (apb_held) begin
        apb_held          = 1'b0;
        apb_release_cycle = apb_cycle;
      end

      if (rst_n !== 1'b1) begin
        if (!core_held)
          status_core_reset();
        core_held = 1'b1;
      end
      else if (core_held) begin
        core_held = 1'b0;
        for (int d = 0; d < 2; d++)
          if (watch_core_reset[d])
            watch_core_release[d] = 1'b1;
      end

      if (bus_sel === 1'b1 && bus_enable === 1'b0) begin
        setup_cycle = apb_cycle;
        setup_time  = $realtime;
      end
      else if (bus_sel === 1'b1 && bus_enable === 1'b1 && bus_ready === 1'b1 && bus_error === 1'b0 &&
               presetn === 1'b1) begin
        if (!bus_write && bus_addr == STATUS)
          status_check(bus_rdata);
        else if (bus_write && bus_addr == CONTROL && bus_wdata[0])
          status_open(0, 1'b0);
        else if (bus_write && bus_addr == CONTROL && bus_wdata[1]) begin
          status_open(1, 1'b0);
          status_poll(1, 1'b1);
        end
        else if (bus_write && bus_addr == IRQ_STATUS && bus_wdata[2])
          sticky_read = 1'b0;
      end
    end
  end

  // Ends of iterations and BIST runs
  longint tlast_seen;
  logic   bist_done_seen;

  initial begin
    tlast_seen     = -1;
    bist_done_seen = 1'b0;
  end

  always @(posedge core_clk)
    if (u_sink.tlast_cycle != tlast_seen) begin
      tlast_seen = u_sink.tlast_cycle;
      if (tlast_seen >= 0)
        status_mark_end(0);
    end

  always @(negedge core_clk) begin
    if (bist_done === 1'b1 && bist_done_seen !== 1'b1)
      status_mark_end(1);
    bist_done_seen = bist_done;
  end

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  // Keep asynchronous pin edges clear of core_clk edges, so that the cycle
  // in which a synchroniser sees them is the same in every simulator.
  task automatic clear_of_core_edge();
    realtime since;
    since = $realtime - last_core_edge;
    if (since < 0.05 || since > core_period - 0.05)
      #(0.15);
  endtask

  task automatic core_reset_pulse(input realtime length);
    clear_of_core_edge();
    rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    #(length);
    clear_of_core_edge();
    rst_n = 1'b1;
  endtask

  task automatic clear_of_pclk_edge();
    realtime since;
    since = $realtime - last_pclk_edge;
    if (since < 0.05 || since > PCLK_NS - 0.05)
      #(0.15);
  endtask

  task automatic apb_reset_pulse(input realtime length);
    clear_of_pclk_edge();
    presetn = 1'b0;
    apb_fall_cycle = core_cycle;
    #(length);
    clear_of_pclk_edge();
    presetn = 1'b1;
    apb_rise_cycle = core_cycle;
  endtask

  task automatic power_on_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(100.0);
    clear_of_core_edge();
    rst_n   = 1'b1;
    #(3.3);
    presetn = 1'b1;
    started = 1'b1;
    u_sink.checking = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic read_status(output logic [31:0] value);
    u_apb.read(STATUS, value);
  endtask

  // Poll STATUS until (value & mask) == expected
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int max_reads,
                             input string what);
    logic [31:0] value;
    int          reads;
    reads = 0;
    forever begin
      read_status(value);
      if ((value & mask) == (expected & mask))
        break;
      reads++;
      if (reads >= max_reads) begin
        fail($sformatf("STATUS never showed %s: last 0x%08h", what, value));
        break;
      end
    end
  endtask

  task automatic check_config_reset();
    u_apb.expect_reg("ID", ID, 32'hFFFF_FFFF, ID_VALUE);
    u_apb.expect_reg("CONTROL", CONTROL, 32'h0000_0100, 32'h0);
    u_apb.expect_reg("WINDOW", WINDOW, 32'h03FF_FF0F, 32'h0100_0108);
    u_apb.expect_reg("LM_DAMPING", LM_DAMPING, 32'hFFFF_FFFF, 32'h0000_0000);
    u_apb.expect_reg("DEPTH_DAMPING", DEPTH_DAMPING, 32'hFFFF_FFFF, 32'h3A83_126F);
    u_apb.expect_reg("PIVOT_THRESHOLD", PIVOT_THRESHOLD, 32'hFFFF_FFFF, 32'h3586_37BD);
    u_apb.expect_reg("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_0007, 32'h0);
  endtask

  task automatic check_reset_values();
    check_config_reset();
    u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0007, 32'h0);
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_01FF, 32'h0);
  endtask

  task automatic check_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    int          result;
    u_apb.access(1'b0, addr, '0, data, result);
    if (result != u_apb.SLVERR || data !== 32'h0)
      fail($sformatf("unmapped 0x%03h read 0x%08h with result %0d, expected 0 and PSLVERR", addr, data, result));
  endtask

  // START, retried while the APB side still sees the core in reset
  task automatic write_start_body();
    logic [31:0] unused;
    int          result;
    int          tries;
    tries = 0;
    forever begin
      u_apb.access(1'b1, CONTROL, START, unused, result);
      if (result == u_apb.OKAY)
        break;
      tries++;
      if (tries > 20) begin
        fail("START never accepted");
        break;
      end
    end
  endtask

  // ==========================================================================
  // One iteration of a case
  // ==========================================================================

  string  case_dir;
  int     pose_beats;
  longint measured_cycles;

  task automatic load_case_body(input string case_name, input int index);
    case_dir = $sformatf("tests/cases/%s/iter%0d", case_name, index);
    for (int i = 0; i < 8; i++)
      cfg[i] = '0;
    $readmemh({case_dir, "/config.hex"}, cfg);
    $readmemh({case_dir, "/status.hex"}, expected_status);
    if (cfg[4] == 0 || cfg[5] == 0)
      fail($sformatf("case %s has no beats", case_dir));
    pose_beats = (6 * int'(cfg[0][3:0]) + 3) / 4;
    u_source.load({case_dir, "/obs.hex"}, int'(cfg[4]));
    u_sink.load({case_dir, "/inc.hex"}, int'(cfg[5]), pose_beats, $sformatf("%s/iter%0d", case_name, index));
  endtask

  task automatic program_case_body();
    u_apb.write(WINDOW, cfg[0]);
    u_apb.write(LM_DAMPING, cfg[1]);
    u_apb.write(DEPTH_DAMPING, cfg[2]);
    u_apb.write(PIVOT_THRESHOLD, cfg[3]);
    u_apb.write(IRQ_ENABLE, 32'h7);
    u_apb.write(IRQ_STATUS, 32'h7);
  endtask

  function automatic longint iteration_budget();
    longint groups;
    groups = longint'(cfg[4]) / 4 + 1;
    return 2000 + groups * 200 + 20000 + longint'(cfg[5]) * 8;
  endfunction

  // Observations are sent from the START write on, and the window for
  // obs_tready closes a few cycles after the last beat.
  task automatic stream_iteration_body(input int back_pressure);
    bit     done;
    longint limit;

    limit = iteration_budget() * (back_pressure > 0 ? 4 : 1);
    fork
      u_source.send();
    join_none
    u_sink.wait_done(limit, done);
    if (!done)
      fail($sformatf("%s: no inc_tlast within %0d cycles (%0d of %0d increment beats, %0d of %0d observation beats)",
                     u_sink.label, limit, u_sink.taken, u_sink.count, u_source.sent, u_source.count));
    while (u_source.running) begin
      if (!done) begin
        u_source.stop = 1'b1;
      end
      @(posedge core_clk);
    end
    if (done && u_source.sent != u_source.count)
      fail($sformatf("%s: only %0d of %0d observation beats accepted", u_sink.label, u_source.sent, u_source.count));
    window_close_cycle = core_cycle + 16;
    obs_window = 1'b0;
    measured_cycles = u_sink.last_take_cycle - u_source.first_accept_cycle + 1;
  endtask

  task automatic check_results_body(input logic [31:0] sticky_expected);
    logic [31:0] value;
    logic [31:0] status_expected;

    wait_status(32'h0000_0003, 32'h0000_0002, 200, "DONE without BUSY");
    status_expected = 32'h0000_0002 | (32'(expected_status[2][0]) << ST_NONFINITE) | sticky_expected;
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_01E7, status_expected);
    u_apb.expect_reg("PIVOT_COUNT", PIVOT_COUNT, 32'h0000_003F, expected_status[0]);
    u_apb.expect_reg("GROUP_COUNT", GROUP_COUNT, 32'h03FF_03FF, expected_status[1]);
    u_apb.read(ITER_CYCLES, value);
    if (longint'(value) > measured_cycles + 3 || longint'(value) + 3 < measured_cycles)
      fail($sformatf("%s: ITER_CYCLES %0d, the bench measured %0d", u_sink.label, value, measured_cycles));
    u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0001, 32'h0000_0001);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS[0] and IRQ_ENABLE[0] set");
    u_apb.write(IRQ_STATUS, 32'h7);
    u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0007, 32'h0);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    iterations_checked++;
  endtask

  // Complete iteration: registers, START, streams, results
  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The steps of an iteration run in one process and are requested by the
  // tasks below, so that their code exists once however often they are used.
  localparam int OP_LOAD    = 0;
  localparam int OP_BEGIN   = 1;
  localparam int OP_STREAM  = 2;
  localparam int OP_CHECK   = 3;
  localparam int OP_FINISH  = 4;
  localparam int OP_RECOVER = 5;
  localparam int OP_PREPARE = 6;

  bit          op_request;
  int          op_code;
  string       op_case;
  int          op_index;
  int          op_argument;
  logic [31:0] op_value;
  string       op_text;

  initial begin
    op_request  = 1'b0;
    op_code     = OP_LOAD;
    op_case     = "";
    op_index    = 0;
    op_argument = 0;
    op_value    = '0;
    op_text     = "";
  end

  initial begin : sequencer
    forever begin
      wait (op_request);
      case (op_code)
        OP_LOAD:
          load_case_body(op_case, op_index);
        OP_BEGIN: begin
          load_case_body(op_case, op_index);
          program_case_body();
          obs_window = 1'b1;
          write_start_body();
        end
        OP_STREAM:
          stream_iteration_body(op_argument);
        OP_CHECK:
          check_results_body(op_value);
        OP_FINISH: begin
          stream_iteration_body(op_argument);
          check_results_body(op_value);
        end
        OP_PREPARE: begin
          load_case_body(op_case, op_index);
          program_case_body();
          obs_window = 1'b1;
        end
        default:
          recover_and_check_body(op_case, op_argument, op_index, op_text);
      endcase
      op_request = 1'b0;
    end
  end

  task automatic request_op(input int code, input string case_name, input int index, input int argument,
                            input logic [31:0] value, input string text);
    wait (!op_request);
    op_code     = code;
    op_case     = case_name;
    op_index    = index;
    op_argument = argument;
    op_value    = value;
    op_text     = text;
    op_request  = 1'b1;
    wait (!op_request);
  endtask

  task automatic load_case(input string case_name, input int index);
    request_op(OP_LOAD, case_name, index, 0, '0, "");
  endtask

  task automatic begin_case(input string case_name, input int index);
    request_op(OP_BEGIN, case_name, index, 0, '0, "");
  endtask

  task automatic stream_iteration(input int back_pressure);
    request_op(OP_STREAM, "", 0, back_pressure, '0, "");
  endtask

  task automatic check_results(input logic [31:0] sticky_expected);
    request_op(OP_CHECK, "", 0, 0, sticky_expected, "");
  endtask

  task automatic finish_case(input int back_pressure, input logic [31:0] sticky_expected);
    request_op(OP_FINISH, "", 0, back_pressure, sticky_expected, "");
  endtask

  task automatic prepare_case(input string case_name, input int index);
    request_op(OP_PREPARE, case_name, index, 0, '0, "");
  endtask

  task automatic recover_and_check(input string case_name, input int dropped_expected, input int done_expected,
                                   input string what);
    request_op(OP_RECOVER, case_name, done_expected, dropped_expected, '0, what);
  endtask

  // Complete iteration: registers, START, streams, results
  task automatic run_case(input string case_name, input int index, input int back_pressure);
    begin_case(case_name, index);
    finish_case(back_pressure, 32'h0);
    $display("checked %s/iter%0d: %0d observation beats, %0d increment beats, %0d cycles",
             case_name, index, u_source.count, u_sink.count, measured_cycles);
  endtask

  task automatic run_all_iterations(input string case_name, input int back_pressure);
    load_case(case_name, 0);
    for (int k = 0; k < int'(cfg[6]); k++)
      run_case(case_name, k, back_pressure);
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  longint bist_cycles;

  task automatic wait_bist_done_pin(input longint limit, output bit done);
    longint start;
    start = core_cycle;
    done  = 1'b0;
    while (core_cycle - start < limit) begin
      @(negedge core_clk);
      if (bist_done === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    bist_cycles = core_cycle - start;
  endtask

  // Expected result of each macro: the failed flag and the first failing
  // address (-1 for any). With shared_failing_address set, the macros of one
  // controller must report the same address, as they see the same inputs.
  logic [MACROS-1:0] expect_failed;
  int                expect_address [0:MACROS-1];
  bit                shared_failing_address;

  task automatic expect_all_pass();
    expect_failed          = '0;
    shared_failing_address = 1'b0;
    for (int m = 0; m < MACROS; m++)
      expect_address[m] = -1;
  endtask

  initial expect_all_pass();

  task automatic check_bist_results();
    logic [31:0] pass_expected;
    logic [31:0] fail_expected;
    logic [31:0] value;
    logic [7:0]  reported [0:MACROS-1];
    int          first;

    fail_expected = 32'(expect_failed);
    pass_expected = 32'h000F_FFFF & ~fail_expected;
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_001C, (expect_failed != '0) ? 32'h18 : 32'h08);
    u_apb.expect_reg("BIST_PASS", BIST_PASS, 32'h000F_FFFF, pass_expected);
    u_apb.expect_reg("BIST_FAILED", BIST_FAILED, 32'h000F_FFFF, fail_expected);
    for (int m = 0; m < MACROS; m++) begin
      u_apb.read(BIST_ADDR + 12'(4 * m), value);
      reported[m] = value[7:0];
      first       = 6 * (m / 6);
      if (expect_failed[m]) begin
        if (value[31] !== 1'b1)
          fail($sformatf("BIST_ADDR_%0d 0x%08h, expected the failed flag", m, value));
        else if (expect_address[m] >= 0 && value[7:0] != 8'(expect_address[m]))
          fail($sformatf("BIST_ADDR_%0d 0x%08h, expected first failing address %0d", m, value, expect_address[m]));
        else if (shared_failing_address && m != first && value[7:0] != reported[first])
          fail($sformatf("BIST_ADDR_%0d 0x%08h, macro %0d of the same controller failed first at %0d", m, value,
                         first, reported[first]));
        else if (!shared_failing_address || m == first)
          $display("BIST_ADDR_%0d 0x%08h", m, value);
      end
      else if (value[31] !== 1'b0)
        fail($sformatf("BIST_ADDR_%0d 0x%08h shows a failure in a good macro", m, value));
    end
    if (bist_done !== 1'b1)
      fail("bist_done pin low after BIST");
    if (bist_fail !== (expect_failed != '0))
      fail($sformatf("bist_fail pin %b, expected %0d", bist_fail, expect_failed != '0));
    u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0002, 32'h0000_0002);
    u_apb.write(IRQ_STATUS, 32'h7);
  endtask

  task automatic bist_over_apb();
    bit done;
    u_apb.write(IRQ_ENABLE, 32'h2);
    u_apb.write(IRQ_STATUS, 32'h7);
    u_apb.write(CONTROL, BIST_MODE);
    u_apb.expect_reg("CONTROL", CONTROL, 32'h0000_0100, BIST_MODE);
    u_apb.write(CONTROL, BIST_MODE | BIST_START);
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_0004, 32'h0000_0004);
    wait_bist_done_pin(20000, done);
    if (!done)
      fail("BIST over APB never raised bist_done");
    wait_status(32'h0000_000C, 32'h0000_0008, 50, "BIST_DONE without BIST_BUSY");
    if (irq !== 1'b1)
      fail("irq low after BIST with IRQ_ENABLE[1] set");
    check_bist_results();
    u_apb.write(CONTROL, 32'h0);
    u_apb.expect_reg("CONTROL", CONTROL, 32'h0000_0100, 32'h0);
  endtask

  task automatic bist_over_pins();
    bit done;
    u_apb.write(IRQ_STATUS, 32'h7);
    @(posedge core_clk);
    #(0.37);
    bist_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    #(0.41);
    bist_start = 1'b1;
    status_watch_pin();
    wait_bist_done_pin(20000, done);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (!done)
      fail("bist_start pin never raised bist_done");
    else if (bist_cycles > 12000)
      fail($sformatf("BIST took %0d cycles, more than 12000", bist_cycles));
    bist_start = 1'b0;
    wait_status(32'h0000_000C, 32'h0000_0008, 50, "BIST_DONE without BIST_BUSY");
    check_bist_results();
    bist_mode = 1'b0;
  endtask

  // Macro number from an instance name such as u_bank1_col3.u_macro
  function automatic int macro_number(input string name);
    if (name.len() >= 11 && name.substr(0, 5) == "u_bank" && name.substr(7, 10) == "_col")
      return 6 * (name.getc(6) - "0") + (name.getc(11) - "0");
    if (name.len() >= 8 && name.substr(0, 6) == "u_store")
      return 18 + (name.getc(7) - "0");
    return -1;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Expected START_DROPPED, DONE or BIST_DONE after a reset
  localparam int DROPPED_NO  = 0;
  localparam int DROPPED_YES = 1;
  localparam int DROPPED_ANY = 2;
  localparam int REPORT_NO   = 0;
  localparam int REPORT_YES  = 1;
  localparam int REPORT_ANY  = 2;

  bit dropped_seen;

  function automatic string outcome_name(input int outcome);
    return outcome == REPORT_YES ? "reported" : outcome == REPORT_NO ? "not reported" : "either";
  endfunction

  task automatic check_counts(input string what, input longint cycles);
    logic [31:0] value;
    u_apb.expect_reg({what, ": PIVOT_COUNT"}, PIVOT_COUNT, 32'h0000_003F, expected_status[0]);
    u_apb.expect_reg({what, ": GROUP_COUNT"}, GROUP_COUNT, 32'h03FF_03FF, expected_status[1]);
    u_apb.read(ITER_CYCLES, value);
    if (longint'(value) > cycles + 3 || longint'(value) + 3 < cycles)
      fail($sformatf("%s: ITER_CYCLES %0d, the bench measured %0d", what, value, cycles));
  endtask

  // The source offers the first beat from the release on and a STATUS read
  // starts in the next pclk cycle. Nothing may run until the new START. An
  // iteration that had finished before the reset is reported in full, with
  // the counts of the same case.
  task automatic recover_and_check_body(input string case_name, input int dropped_expected, input int done_expected,
                                        input string what);
    logic [31:0] value;
    bit          done_seen;

    load_case_body(case_name, 0);
    u_sink.expecting = 1'b0;
    fork
      u_source.send();
    join_none
    read_status(value);
    wait_status(32'h0000_0080, 32'h0, 50, "the core out of reset");
    read_status(value);
    dropped_seen = value[ST_START_DROPPED];
    done_seen    = value[ST_DONE];
    if (dropped_expected != DROPPED_ANY && dropped_seen != dropped_expected[0])
      fail($sformatf("%s: START_DROPPED %0d after the reset, expected %0d (STATUS 0x%08h)", what, dropped_seen,
                     dropped_expected, value));
    if (done_expected != REPORT_ANY && done_seen != done_expected[0])
      fail($sformatf("%s: DONE %0d after the reset, expected %0d (STATUS 0x%08h)", what, done_seen,
                     done_expected, value));
    if (value[ST_BUSY] !== 1'b0)
      fail($sformatf("%s: BUSY after the reset, STATUS 0x%08h", what, value));
    if (done_seen)
      check_counts(what, interrupted_cycles);
    if (done_expected != REPORT_NO)
      $display("%s: %s (expected %s)", what, done_seen ? "reported" : "not reported", outcome_name(done_expected));
    u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0005, {29'h0, dropped_seen, 1'b0, done_seen});
    u_apb.write(IRQ_STATUS, 32'h7);
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_0140, 32'h0);
    if (u_source.sent != 0)
      fail($sformatf("%s: an observation beat was taken before START", what));

    obs_window = 1'b1;
    write_start_body();
    u_sink.load({case_dir, "/inc.hex"}, int'(cfg[5]), pose_beats, {case_name, " after ", what});
    stream_iteration_running_body();
    check_results_body(32'h0);
  endtask

  // The source is already running; wait for its end and the last beat
  task automatic stream_iteration_running_body();
    bit     done;
    longint limit;
    limit = iteration_budget();
    u_sink.wait_done(limit, done);
    if (!done)
      fail($sformatf("%s: no inc_tlast within %0d cycles (%0d of %0d increment beats, %0d of %0d observation beats)",
                     u_sink.label, limit, u_sink.taken, u_sink.count, u_source.sent, u_source.count));
    while (u_source.running) begin
      if (!done)
        u_source.stop = 1'b1;
      @(posedge core_clk);
    end
    window_close_cycle = core_cycle + 16;
    obs_window = 1'b0;
    measured_cycles = u_sink.last_take_cycle - u_source.first_accept_cycle + 1;
  endtask

  // Abandon the streams of an iteration that a core reset ends. The design
  // may still take or offer a beat in the two cycles its synchroniser needs.
  task automatic abandon_streams();
    u_source.stop = 1'b1;
    u_sink.expecting = 1'b0;
    u_sink.tolerate = 1'b1;
    while (u_source.running)
      @(posedge core_clk);
    obs_window = 1'b0;
  endtask

  task automatic core_reset_now(input string what, input int dropped_expected);
    fork
      core_reset_pulse(RESET_NS);
    join_none
    #(0.01);
    abandon_streams();
    @(posedge rst_n);
    u_sink.tolerate = 1'b0;
    recover_and_check("small", dropped_expected, REPORT_NO, what);
  endtask

  // rst_n during observations or output: the acknowledged iteration is
  // abandoned without a dropped request
  task automatic core_reset_in_traffic(input bit output_phase, input int beats_before);
    begin_case("small", 0);
    fork
      u_source.send();
    join_none
    if (output_phase)
      while (u_sink.taken < beats_before)
        @(posedge core_clk);
    else
      while (u_source.sent < beats_before)
        @(posedge core_clk);
    #(0.29);
    core_reset_now($sformatf("rst_n after %0d %s beats", beats_before, output_phase ? "increment" : "observation"),
                   DROPPED_NO);
  endtask

  // rst_n at an offset from the pclk edge that completes the START write.
  // Before that edge the core is already in reset, so an accepted START
  // must be reported dropped; well after it the request has been
  // acknowledged and only the iteration is lost.
  bit acknowledged_seen;

  task automatic core_reset_in_start(input realtime offset);
    logic [31:0] unused;
    int          result;
    int          expected;

    prepare_case("small", 0);
    interrupted_cycles = measured_cycles;
    @(posedge pclk);
    fork
      begin
        #(3.0 * PCLK_NS + offset);
        core_reset_pulse(RESET_NS);
      end
    join_none
    u_apb.access(1'b1, CONTROL, START, unused, result);
    if (rst_n === 1'b1)
      @(negedge rst_n);
    #(0.01);
    abandon_streams();
    @(posedge rst_n);
    u_sink.tolerate = 1'b0;
    if (result == u_apb.SLVERR)
      expected = DROPPED_ANY;
    else if (offset <= -4.0)
      expected = DROPPED_YES;
    else if (offset >= 40.0)
      expected = DROPPED_NO;
    else
      expected = DROPPED_ANY;
    // A START ended with PSLVERR changes nothing, so DONE of the last iteration stays
    recover_and_check("small", expected, result == u_apb.SLVERR ? REPORT_YES : REPORT_NO,
                      $sformatf("rst_n %0.2f ns from START", offset));
    if (result == u_apb.OKAY && !dropped_seen)
      acknowledged_seen = 1'b1;
    if (result == u_apb.OKAY && dropped_seen && acknowledged_seen)
      fail($sformatf("rst_n %0.2f ns from START: dropped, but an earlier reset found the request acknowledged", offset));
    $display("rst_n %6.2f ns from START: %s, START_DROPPED %0d", offset,
             result == u_apb.OKAY ? "OKAY" : "PSLVERR", dropped_seen);
  endtask

  // Held core reset: CONTROL refuses START and BIST_START with PSLVERR
  task automatic core_reset_held_access();
    logic [31:0] unused;
    int          result;
    clear_of_core_edge();
    rst_n = 1'b0;
    repeat (8) @(posedge pclk);
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_0081, 32'h0000_0080);
    u_apb.access(1'b1, CONTROL, START, unused, result);
    if (result != u_apb.SLVERR)
      fail("START during a core reset did not end with PSLVERR");
    u_apb.access(1'b1, CONTROL, BIST_START, unused, result);
    if (result != u_apb.SLVERR)
      fail("BIST_START during a core reset did not end with PSLVERR");
    u_apb.write(WINDOW, 32'h0100_0108);
    u_apb.expect_reg("WINDOW", WINDOW, 32'h03FF_FF0F, 32'h0100_0108);
    bist_start = 1'b1;
    repeat (2) @(posedge pclk);
    clear_of_core_edge();
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_01C5, 32'h0);
    u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0006, 32'h0);
    if (bist_done !== 1'b0)
      fail("bist_start held across the release of rst_n started BIST");
    bist_start = 1'b0;
  endtask

  // An iteration or BIST run that ends at least 24 core_clk cycles after
  // presetn rises is reported; one that ends no later than 4 cycles after
  // the rise leaves nothing, because its report was lost or cleared. In
  // between, the reset synchronisers decide.
  function automatic int apb_report_outcome(input longint end_cycle);
    if (end_cycle >= apb_rise_cycle + 24)
      return REPORT_YES;
    if (end_cycle <= apb_rise_cycle + 4)
      return REPORT_NO;
    return REPORT_ANY;
  endfunction

  // After presetn the registers are at reset, and the iteration's results
  // are there in full or not at all
  task automatic check_apb_report(input string what, input int expected);
    logic [31:0] value;
    bit          reported;

    repeat (12) @(posedge pclk);
    wait_status(32'h0000_0001, 32'h0, 50, "BUSY clear after the iteration");
    check_config_reset();
    read_status(value);
    reported = value[ST_DONE];
    if (expected != REPORT_ANY && reported != expected[0])
      fail($sformatf("%s: DONE %0d after presetn, expected %0d (STATUS 0x%08h)", what, reported, expected, value));
    if (reported) begin
      u_apb.expect_reg({what, ": STATUS"}, STATUS, 32'h0000_01FF,
                       32'h0000_0002 | (32'(expected_status[2][0]) << ST_NONFINITE));
      check_counts(what, interrupted_cycles);
      u_apb.expect_reg({what, ": IRQ_STATUS"}, IRQ_STATUS, 32'h0000_0007, 32'h0000_0001);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high with IRQ_ENABLE at reset", what));
      u_apb.write(IRQ_ENABLE, 32'h1);
      repeat (2) @(posedge pclk);
      if (irq !== 1'b1)
        fail($sformatf("%s: irq low with IRQ_STATUS[0] and IRQ_ENABLE[0] set", what));
    end
    else begin
      u_apb.expect_reg({what, ": STATUS"}, STATUS, 32'h0000_01FF, 32'h0);
      u_apb.expect_reg({what, ": PIVOT_COUNT"}, PIVOT_COUNT, 32'hFFFF_FFFF, 32'h0);
      u_apb.expect_reg({what, ": GROUP_COUNT"}, GROUP_COUNT, 32'hFFFF_FFFF, 32'h0);
      u_apb.expect_reg({what, ": ITER_CYCLES"}, ITER_CYCLES, 32'hFFFF_FFFF, 32'h0);
      u_apb.expect_reg({what, ": IRQ_STATUS"}, IRQ_STATUS, 32'h0000_0007, 32'h0);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high after presetn", what));
    end
    u_apb.write(IRQ_STATUS, 32'h7);
    $display("%s: %s (expected %s)", what, reported ? "reported" : "not reported", outcome_name(expected));
  endtask

  task automatic apb_reset_in_iteration(input int phase);
    bit    done;
    string what;

    begin_case("small", 0);
    fork
      u_source.send();
    join_none
    case (phase)
      0: begin
        what = "presetn during observations";
        while (u_source.sent < 6)
          @(posedge core_clk);
        u_source.hold = 1'b1;
      end
      1: begin
        what = "presetn during the solve";
        while (u_source.running)
          @(posedge core_clk);
        repeat (300) @(posedge core_clk);
      end
      default: begin
        what = "presetn during output";
        while (u_sink.taken < 3)
          @(posedge core_clk);
      end
    endcase
    #(0.53);
    apb_reset_pulse(RESET_NS);
    u_source.hold = 1'b0;
    u_apb.expect_reg("ID", ID, 32'hFFFF_FFFF, ID_VALUE);
    u_sink.wait_done(iteration_budget(), done);
    if (!done)
      fail($sformatf("%s: the running iteration did not finish (%0d of %0d increment beats)", what,
                     u_sink.taken, u_sink.count));
    while (u_source.running)
      @(posedge core_clk);
    obs_window = 1'b0;
    window_close_cycle = core_cycle + 16;
    interrupted_cycles = u_sink.tlast_cycle - u_source.first_accept_cycle + 1;
    check_apb_report(what, apb_report_outcome(u_sink.tlast_cycle));
    run_case("small", 0, 0);
  endtask

  // presetn at an offset from the edge that completes the START write. The
  // iteration runs exactly with the window written before the reset, or, if
  // the request had not reached the core, not at all.
  task automatic apb_reset_in_start(input realtime offset);
    logic [31:0] unused;
    int          result;
    bit          done;
    bit          ran;

    prepare_case("small", 0);
    @(posedge pclk);
    fork
      begin
        #(3.0 * PCLK_NS + offset);
        apb_reset_pulse(RESET_NS);
      end
      u_source.send();
    join_none
    u_apb.access(1'b1, CONTROL, START, unused, result);
    if (presetn === 1'b1)
      @(negedge presetn);
    @(posedge presetn);
    u_apb.expect_reg("WINDOW", WINDOW, 32'h03FF_FF0F, 32'h0100_0108);
    repeat (1500) begin
      if (u_source.first_accept_cycle >= 0)
        break;
      @(posedge core_clk);
    end
    ran = (u_source.first_accept_cycle >= 0);
    if (ran) begin
      status_watch_after_apb_reset();
      u_sink.wait_done(iteration_budget(), done);
      if (!done)
        fail($sformatf("presetn %0.2f ns from START: the iteration started but did not finish", offset));
      while (u_source.running)
        @(posedge core_clk);
    end
    else begin
      abandon_streams();
      u_sink.tolerate = 1'b0;
      if (offset >= 6.0)
        fail($sformatf("presetn %0.2f ns from START: the acknowledged iteration did not run", offset));
    end
    obs_window = 1'b0;
    window_close_cycle = core_cycle + 16;
    $display("presetn %6.2f ns from START: write %s, %s", offset, result == u_apb.OKAY ? "completed" : "abandoned",
             ran ? "iteration ran" : "no iteration");
    interrupted_cycles = u_sink.tlast_cycle - u_source.first_accept_cycle + 1;
    check_apb_report($sformatf("presetn %0.2f ns from START", offset),
                     ran ? apb_report_outcome(u_sink.tlast_cycle) : REPORT_NO);
    run_case("small", 0, 0);
  endtask

  // Both resets together in mid-traffic, then every register at reset
  task automatic both_resets();
    begin_case("small", 0);
    fork
      u_source.send();
    join_none
    while (u_source.sent < 9)
      @(posedge core_clk);
    #(0.33);
    fork
      core_reset_pulse(RESET_NS);
      begin
        #(0.77);
        apb_reset_pulse(RESET_NS);
      end
    join_none
    #(0.01);
    abandon_streams();
    @(posedge presetn);
    u_sink.tolerate = 1'b0;
    u_apb.expect_reg("ID", ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_status(32'h0000_0080, 32'h0, 50, "the core out of reset");
    check_reset_values();
    run_case("small", 0, 0);
  endtask


  // ==========================================================================
  // Resets at the end of an iteration or a BIST run
  // ==========================================================================

  // The reset is placed at an offset from the cycle in which the reference
  // run of the same case took its last increment beat, counted from the
  // first accepted observation beat.
  task automatic wait_for_end(input longint offset);
    longint target;
    while (u_source.first_accept_cycle < 0)
      @(posedge core_clk);
    target = u_source.first_accept_cycle + reference_cycles - 1 + offset;
    while (core_cycle < target)
      @(posedge core_clk);
    #(0.29);
  endtask

  // rst_n around the last increment beat. An iteration that has sent its
  // last beat at least 5 cycles before rst_n falls has finished and is
  // reported; one that never sent it was abandoned.
  task automatic core_reset_at_end(input longint offset);
    int    expected;
    string what;

    what = $sformatf("rst_n %0d cycles from the end", offset);
    begin_case("small", 0);
    fork
      u_source.send();
    join_none
    wait_for_end(offset);
    fork
      core_reset_pulse(RESET_NS);
    join_none
    #(0.01);
    abandon_streams();
    @(posedge rst_n);
    u_sink.tolerate = 1'b0;
    if (u_sink.tlast_cycle < 0)
      expected = REPORT_NO;
    else if (core_fall_cycle >= u_sink.tlast_cycle + 5)
      expected = REPORT_YES;
    else
      expected = REPORT_ANY;
    interrupted_cycles = u_sink.tlast_cycle - u_source.first_accept_cycle + 1;
    $display("%s: last beat %s", what, u_sink.tlast_cycle < 0 ? "not taken" :
             $sformatf("taken %0d cycles before the reset", core_fall_cycle - u_sink.tlast_cycle));
    recover_and_check("small", DROPPED_NO, expected, what);
  endtask

  // presetn around the end of an iteration, offset in ns from the last beat
  task automatic apb_reset_at_end(input realtime offset);
    bit    done;
    string what;

    what = $sformatf("presetn %0.1f ns from the end", offset);
    begin_case("small", 0);
    fork
      u_source.send();
    join_none
    wait_for_end(longint'($floor(offset / core_period)));
    apb_reset_pulse(RESET_NS);
    u_sink.wait_done(iteration_budget(), done);
    if (!done)
      fail($sformatf("%s: the running iteration did not finish", what));
    while (u_source.running)
      @(posedge core_clk);
    obs_window = 1'b0;
    window_close_cycle = core_cycle + 16;
    interrupted_cycles = u_sink.tlast_cycle - u_source.first_accept_cycle + 1;
    check_apb_report(what, apb_report_outcome(u_sink.tlast_cycle));
  endtask

  // BIST from the pins, with bist_done watched from the start on
  longint bist_start_cycle;
  longint bist_done_cycle;
  longint bist_reference;
  bit     bist_watch;

  initial begin
    bist_start_cycle = 0;
    bist_done_cycle  = -1;
    bist_reference   = 0;
    bist_watch       = 1'b0;
  end

  // bist_done of the previous run falls a few cycles after the start
  always @(negedge core_clk)
    if (bist_watch && bist_done_cycle < 0 && core_cycle > bist_start_cycle + 16 && bist_done === 1'b1)
      bist_done_cycle = core_cycle;

  // Over APB the start is known to within a cycle of the write, which is
  // close enough to aim a reset; the outcome is judged from bist_done.
  task automatic bist_run_start(input bit over_apb);
    if (over_apb) begin
      u_apb.write(CONTROL, BIST_MODE | BIST_START);
    end
    else begin
      @(posedge core_clk);
      #(0.37);
      bist_mode = 1'b1;
      repeat (4) @(posedge core_clk);
      #(0.41);
      bist_start = 1'b1;
      status_watch_pin();
    end
    bist_start_cycle = core_cycle;
    bist_done_cycle  = -1;
    bist_watch       = 1'b1;
  endtask

  // BIST results after a reset: reported in full or not at all. Without a
  // report the results of the last finished run stay after rst_n, and
  // presetn returns them to zero. A run started from the pin leaves
  // BIST_DONE of an earlier run as it was, so IRQ_STATUS[1] is the report.
  task automatic check_bist_report(input string what, input int expected, input bit apb_reset, input bit over_apb,
                                   input logic [31:0] pass_before);
    logic [31:0] value;
    logic [31:0] irq_value;
    bit          reported;

    repeat (12) @(posedge pclk);
    wait_status(32'h0000_0084, 32'h0, 50, "BIST_BUSY clear");
    read_status(value);
    u_apb.read(IRQ_STATUS, irq_value);
    reported = irq_value[1];
    if (expected != REPORT_ANY && reported != expected[0])
      fail($sformatf("%s: BIST report %0d, expected %0d (STATUS 0x%08h)", what, reported, expected, value));
    if ((over_apb || apb_reset) && value[ST_BIST_DONE] != reported)
      fail($sformatf("%s: BIST_DONE %0d with IRQ_STATUS[1] %0d", what, value[ST_BIST_DONE], reported));
    if (reported) begin
      u_apb.expect_reg({what, ": STATUS"}, STATUS, 32'h0000_01F4, 32'h0000_0000);
      u_apb.expect_reg({what, ": BIST_PASS"}, BIST_PASS, 32'hFFFF_FFFF, 32'h000F_FFFF);
      u_apb.expect_reg({what, ": BIST_FAILED"}, BIST_FAILED, 32'hFFFF_FFFF, 32'h0);
      u_apb.expect_reg({what, ": IRQ_STATUS"}, IRQ_STATUS, 32'h0000_0006, 32'h0000_0002);
      if (irq !== !apb_reset)
        fail($sformatf("%s: irq %b after the BIST report", what, irq));
    end
    else begin
      u_apb.expect_reg({what, ": STATUS"}, STATUS, 32'h0000_01F4, 32'h0);
      u_apb.expect_reg({what, ": BIST_PASS"}, BIST_PASS, 32'hFFFF_FFFF, apb_reset ? 32'h0 : pass_before);
      u_apb.expect_reg({what, ": BIST_FAILED"}, BIST_FAILED, 32'hFFFF_FFFF, 32'h0);
      u_apb.expect_reg({what, ": IRQ_STATUS"}, IRQ_STATUS, 32'h0000_0006, 32'h0);
      if (!apb_reset && expected == REPORT_NO && bist_done !== 1'b0)
        fail($sformatf("%s: bist_done high after an abandoned run", what));
    end
    u_apb.write(IRQ_STATUS, 32'h7);
    if (over_apb)
      u_apb.write(CONTROL, 32'h0);
    $display("%s: %s (expected %s)", what, reported ? "reported" : "not reported", outcome_name(expected));
  endtask

  // A BIST run ended by one reset at an offset in core_clk cycles from its
  // reference end, or run without a reset to measure that end. Runs for
  // rst_n start over APB, and runs for presetn from the pins, because
  // presetn clears CONTROL.BIST_MODE.
  localparam int BIST_NO_RESET   = 0;
  localparam int BIST_CORE_RESET = 1;
  localparam int BIST_APB_RESET  = 2;

  task automatic bist_reset_at_end(input int kind, input longint offset, input bit over_apb);
    logic [31:0] pass_before;
    longint      target;
    int          expected;
    string       what;

    what = $sformatf("%s %0d cycles from the BIST end", kind == BIST_APB_RESET ? "presetn" : "rst_n", offset);
    u_apb.write(IRQ_ENABLE, 32'h7);
    u_apb.write(IRQ_STATUS, 32'h7);
    u_apb.read(BIST_PASS, pass_before);
    bist_run_start(over_apb);
    if (kind == BIST_NO_RESET) begin
      while (bist_done_cycle < 0 && core_cycle < bist_start_cycle + 20000)
        @(posedge core_clk);
      bist_reference = bist_done_cycle - bist_start_cycle;
      expected       = REPORT_YES;
      what           = over_apb ? "BIST over APB" : "BIST from the pins";
    end
    else begin
      target = bist_start_cycle + bist_reference + offset;
      while (core_cycle < target)
        @(posedge core_clk);
      #(0.29);
      if (kind == BIST_CORE_RESET) begin
        core_reset_pulse(RESET_NS);
        if (bist_done_cycle < 0)
          expected = REPORT_NO;
        else if (core_fall_cycle >= bist_done_cycle + 4)
          expected = REPORT_YES;
        else
          expected = REPORT_ANY;
        wait_status(32'h0000_0080, 32'h0, 50, "the core out of reset");
      end
      else begin
        apb_reset_pulse(RESET_NS);
        while (bist_done_cycle < 0 && core_cycle < bist_start_cycle + 20000)
          @(posedge core_clk);
        expected = apb_report_outcome(bist_done_cycle);
        check_config_reset();
      end
    end
    if (kind != BIST_CORE_RESET && bist_done_cycle < 0)
      fail($sformatf("%s: bist_done never rose", what));
    bist_watch = 1'b0;
    bist_start = 1'b0;
    @(posedge core_clk);
    #(0.37);
    bist_mode = 1'b0;
    check_bist_report(what, expected, kind == BIST_APB_RESET, over_apb, pass_before);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // test_mode is static, so it changes only while both resets are held. In
  // test mode the pclk domain runs on core_clk and the bus is driven in step
  // with core_clk, while pclk keeps running to show that it is ignored.
  task automatic switch_test_mode(input bit value);
    clear_of_core_edge();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    clear_of_core_edge();
    test_mode      = value;
    u_apb.drive_ns = value ? core_period / 5.0 : 1.0;
    #(RESET_NS);
    clear_of_core_edge();
    rst_n = 1'b1;
    #(3.3);
    clear_of_core_edge();
    presetn = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  // A reset pin that falls between two core_clk edges holds its domain in
  // reset from the first edge, because the synchroniser is bypassed
  task automatic test_mode_reset(input bit core);
    @(posedge core_clk);
    #(core_period * 0.3);
    if (core)
      rst_n = 1'b0;
    else
      presetn = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    if (core && (obs_tready !== 1'b0 || inc_tvalid !== 1'b0))
      fail($sformatf("test mode: obs_tready %b inc_tvalid %b one edge after rst_n fell", obs_tready, inc_tvalid));
    if (!core && pready !== 1'b0)
      fail($sformatf("test mode: pready %b one edge after presetn fell", pready));
    #(RESET_NS);
    clear_of_core_edge();
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // Registers over the core_clk bus, both resets, then BIST, in which every
  // macro fails because the read-data registers capture the folded inputs
  task automatic run_test_mode();
    longint start;

    switch_test_mode(1'b1);
    check_reset_values();
    check_unmapped(12'h030);
    u_apb.write(WINDOW, 32'h0203_5A05);
    u_apb.write(LM_DAMPING, 32'h3F80_0000);
    u_apb.write(DEPTH_DAMPING, 32'h4049_0FDB);
    u_apb.write(PIVOT_THRESHOLD, 32'h2F80_0001);
    u_apb.write(IRQ_ENABLE, 32'h5);
    u_apb.expect_reg("WINDOW", WINDOW, 32'h03FF_FF0F, 32'h0203_5A05);
    u_apb.expect_reg("LM_DAMPING", LM_DAMPING, 32'hFFFF_FFFF, 32'h3F80_0000);
    u_apb.expect_reg("DEPTH_DAMPING", DEPTH_DAMPING, 32'hFFFF_FFFF, 32'h4049_0FDB);
    u_apb.expect_reg("PIVOT_THRESHOLD", PIVOT_THRESHOLD, 32'hFFFF_FFFF, 32'h2F80_0001);
    u_apb.expect_reg("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_0007, 32'h5);
    u_apb.expect_reg("ID", ID, 32'hFFFF_FFFF, ID_VALUE);

    test_mode_reset(1'b0);
    check_reset_values();

    u_apb.write(CONTROL, START);
    start = core_cycle;
    while (obs_tready !== 1'b1 && core_cycle < start + 2000)
      @(negedge core_clk);
    if (obs_tready !== 1'b1)
      fail("test mode: obs_tready never rose after START");
    test_mode_reset(1'b1);
    wait_status(32'h0000_0081, 32'h0, 50, "the core idle and out of reset");

    expect_all_pass();
    expect_failed          = '1;
    shared_failing_address = 1'b1;
    bist_over_apb();
    expect_all_pass();

    switch_test_mode(1'b0);
    check_reset_values();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    check_reset_values();
    check_unmapped(12'h030);
    check_unmapped(12'hFFC);
    run_case("workload", 0, 0);
    $display("FIGURE iteration_cycles %0d", measured_cycles);
    if (measured_cycles > 60000)
      fail($sformatf("iteration took %0d cycles, more than 60000", measured_cycles));
  endtask

  task automatic run_bist();
    expect_all_pass();
    bist_over_pins();
    bist_over_apb();
    run_case("small", 0, 0);
    run_test_mode();
    run_case("small", 0, 0);
  endtask

  // Mark the macros of a comma-separated list of instance names as failing
  // first at the given address
  task automatic expect_fault(input string plusarg, input string names, input int address);
    int first;
    int macro;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        macro = (i > first) ? macro_number(names.substr(first, i - 1)) : -1;
        if (macro < 0 || macro >= MACROS)
          fail($sformatf("+%s=%s names no macro", plusarg, names));
        else if (expect_failed[macro])
          fail($sformatf("+%s=%s plants a second fault in macro %0d", plusarg, names, macro));
        else begin
          expect_failed[macro]  = 1'b1;
          expect_address[macro] = address;
        end
        first = i + 1;
      end
    end
  endtask

  // March C- on the solid background finds a stuck bit at word 0, in the
  // first read of element 1 or 2. A bridge that reads bit N as bit N AND
  // bit N+1 passes the solid background, where the two bits are equal. On
  // the checkerboard (bit i of word a is i[0] xor a[0]) the first read of
  // element 1 expects 0 in word 0 and 1 in word 1 at even N, so the first
  // failing word is 1 at even N and 0 at odd N.
  task automatic run_bist_fault();
    string names;
    int    bridge_bit;
    expect_all_pass();
    if ($value$plusargs("stuck_macro=%s", names))
      expect_fault("stuck_macro", names, 0);
    if ($value$plusargs("bridge_macro=%s", names)) begin
      if (!$value$plusargs("bridge_bit=%d", bridge_bit))
        bridge_bit = 0;
      expect_fault("bridge_macro", names, (bridge_bit % 2 == 0) ? 1 : 0);
    end
    if (expect_failed == '0)
      fail("no fault planted");
    bist_over_apb();
  endtask

  task automatic run_limits();
    run_all_iterations("window_one_kf", 0);
    run_all_iterations("window_fixed", 0);
    run_all_iterations("window_full", 0);
  endtask

  task automatic run_degenerate();
    run_all_iterations("degenerate_pixels", 0);
    run_all_iterations("pivot_unobserved", 0);
    run_all_iterations("pivot_gauge", 0);
  endtask

  task automatic run_malformed();
    run_all_iterations("malformed", 0);
  endtask

  task automatic run_overflow();
    run_all_iterations("overflow", 0);
  endtask

  // Random gaps and ready, with long stalls of inc_tready in between
  task automatic run_backpressure();
    u_source.gap_percent = 30;
    u_source.max_gap     = 6;
    fork
      begin
        run_all_iterations("hazard", 1);
        run_all_iterations("small", 1);
      end
      begin
        forever begin
          u_sink.ready_percent = 45;
          repeat (200 + $urandom % 400) @(posedge core_clk);
          u_sink.ready_percent = 0;
          repeat (1 + $urandom % 120) @(posedge core_clk);
          u_sink.ready_percent = 90;
          repeat (50 + $urandom % 100) @(posedge core_clk);
        end
      end
    join_any
    disable fork;
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
  endtask

  // START refused during an iteration, which then ends as usual
  task automatic run_start_refused(input string case_name);
    logic [31:0] unused;
    int          result;

    begin_case(case_name, 0);
    fork
      stream_iteration(0);
      begin
        while (u_source.sent < 20)
          @(posedge core_clk);
        u_apb.access(1'b1, CONTROL, START, unused, result);
        if (result != u_apb.OKAY)
          fail("START while busy did not end with OKAY");
        wait_status(32'h0000_0101, 32'h0000_0101, 20, "START_REFUSED while BUSY");
      end
    join
    check_results(32'h1 << ST_START_REFUSED);
    $display("checked %s/iter0 with a refused START: %0d cycles", case_name, measured_cycles);
  endtask

  // Back-to-back iterations, then requests refused while busy
  task automatic run_iterations();
    logic [31:0] unused;
    int          result;

    run_all_iterations("two_iterations", 0);

    begin_case("hazard", 0);
    fork
      stream_iteration(0);
      begin
        while (u_source.sent < 40)
          @(posedge core_clk);
        u_apb.access(1'b1, CONTROL, START, unused, result);
        if (result != u_apb.OKAY)
          fail("START while busy did not end with OKAY");
        wait_status(32'h0000_0101, 32'h0000_0101, 20, "START_REFUSED while BUSY");
        u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0004, 32'h0000_0004);
        u_apb.write(IRQ_STATUS, 32'h4);
        u_apb.expect_reg("STATUS", STATUS, 32'h0000_0100, 32'h0);
        u_apb.access(1'b1, CONTROL, BIST_START, unused, result);
        if (result != u_apb.OKAY)
          fail("BIST_START while busy did not end with OKAY");
        wait_status(32'h0000_0105, 32'h0000_0101, 20, "BIST_START refused while BUSY");
        u_apb.write(IRQ_STATUS, 32'h4);
        u_apb.expect_reg("STATUS", STATUS, 32'h0000_0100, 32'h0);
        @(posedge core_clk);
        #(0.41);
        bist_start = 1'b1;
        wait_status(32'h0000_0105, 32'h0000_0101, 20, "a bist_start edge refused while BUSY");
        u_apb.expect_reg("IRQ_STATUS", IRQ_STATUS, 32'h0000_0004, 32'h0000_0004);
        if (bist_done !== 1'b0)
          fail("bist_done high after a bist_start edge during an iteration");
        bist_start = 1'b0;
      end
    join
    check_results(32'h1 << ST_START_REFUSED);
    u_apb.expect_reg("STATUS", STATUS, 32'h0000_0140, 32'h0);
    run_start_refused("small");
    run_start_refused("small");
    run_all_iterations("small", 0);
  endtask

  // The first case leaves valid pixel words of iteration 1, which the core
  // reset makes the number of the next iteration again. The small case
  // leaves pixel 5 out, so a stale word would show as OBSERVED.
  task automatic run_resets_core();
    run_case("window_fixed", 0, 0);
    core_reset_held_access();
    run_case("small", 0, 0);
    reference_cycles = measured_cycles;
    core_reset_in_traffic(1'b0, 1);
    core_reset_in_traffic(1'b0, 13);
    core_reset_in_traffic(1'b1, 1);
    core_reset_in_traffic(1'b1, 5);
    for (longint offset = -9; offset <= 15; offset += 3)
      core_reset_at_end(offset);
    bist_reset_at_end(BIST_NO_RESET, 0, 1'b1);
    bist_reset_at_end(BIST_CORE_RESET, -2500, 1'b1);
    for (longint offset = -6; offset <= 8; offset += 2)
      bist_reset_at_end(BIST_CORE_RESET, offset, 1'b1);
    run_case("small", 0, 0);
    acknowledged_seen = 1'b0;
    for (realtime offset = -30.0; offset < 45.0; offset += 1.37)
      core_reset_in_start(offset);
  endtask

  task automatic run_resets_apb();
    run_case("small", 0, 0);
    reference_cycles = measured_cycles;
    for (realtime offset = -85.0; offset <= 6.0; offset += 9.1)
      apb_reset_at_end(offset);
    bist_reset_at_end(BIST_NO_RESET, 0, 1'b0);
    bist_reset_at_end(BIST_APB_RESET, -2500, 1'b0);
    for (realtime offset = -85.0; offset <= 6.0; offset += 13.0)
      bist_reset_at_end(BIST_APB_RESET, longint'($floor(offset / core_period)), 1'b0);
    run_case("small", 0, 0);
    apb_reset_in_iteration(0);
    apb_reset_in_iteration(1);
    apb_reset_in_iteration(2);
    both_resets();
    for (realtime offset = -30.0; offset < 45.0; offset += 1.37)
      apb_reset_in_start(offset);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint watchdog_ns;
  int     seed;

  task automatic finish_run();
    $display("%0d STATUS reads checked, %0d ends polled", status_reads, status_ends);
    if (total_errors() == 0) begin
      $display("%0d iterations checked at %0.1f ns", iterations_checked, $realtime);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "workload":     watchdog_ns = 150_000;
      "limits":       watchdog_ns = 300_000;
      "resets_core":  watchdog_ns = 1_500_000;
      "resets_apb":   watchdog_ns = 1_500_000;
      "backpressure": watchdog_ns = 400_000;
      default:        watchdog_ns = 400_000;
    endcase
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: no end after %0d ns", watchdog_ns));
    finish_run();
  end

  initial begin
    #(0.001);
    power_on_reset();
    case (test_name)
      "workload":     run_workload();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "limits":       run_limits();
      "degenerate":   run_degenerate();
      "malformed":    run_malformed();
      "overflow":     run_overflow();
      "backpressure": run_backpressure();
      "iterations":   run_iterations();
      "resets_core":  run_resets_core();
      "resets_apb":   run_resets_apb();
      default:        fail("unknown +test");
    endcase
    repeat (20) @(posedge pclk);
    finish_run();
  end

endmodule
