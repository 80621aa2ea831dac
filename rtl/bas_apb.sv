// ============================================================================
// bas_apb.sv          APB registers and clock-domain handshakes
// ============================================================================

module bas_apb (
  // APB domain
  input  logic              pclk,
  input  logic              prst,
  input  logic [11:0]       paddr,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              irq,

  // Core domain
  input  logic              core_clk,
  input  logic              core_rst,
  output logic [3:0]        cfg_nkf,
  output logic [7:0]        cfg_fixed,
  output logic [9:0]        cfg_npix,
  output logic [31:0]       cfg_lm_damping,
  output logic [31:0]       cfg_depth_damping,
  output logic [31:0]       cfg_pivot_threshold,
  output logic              start_pulse,
  output logic              bist_start_pulse,
  output logic              bist_mode_reg,
  input  logic              core_busy,
  input  logic              bist_busy,
  input  logic              iter_done_pulse,
  input  logic [5:0]        pivot_count,
  input  logic              nonfinite,
  input  logic [9:0]        grp_count,
  input  logic [9:0]        bad_count,
  input  logic [31:0]       iter_cycles,
  input  logic              bist_done_pulse,
  input  logic [19:0]       bist_pass,
  input  logic [19:0]       bist_failed,
  input  logic [19:0][7:0]  bist_fail_addr,
  input  logic              pin_refused
);

  localparam logic [31:0] ID_VALUE              = 32'h0BA5_0100;
  localparam logic [3:0]  NKF_RESET             = 4'd8;
  localparam logic [7:0]  FIXED_RESET           = 8'h01;
  localparam logic [9:0]  NPIX_RESET            = 10'd256;
  localparam logic [31:0] LM_DAMPING_RESET      = 32'h0000_0000;
  localparam logic [31:0] DEPTH_DAMPING_RESET   = 32'h3A83_126F;
  localparam logic [31:0] PIVOT_THRESHOLD_RESET = 32'h3586_37BD;

  // Configuration as carried by a start request
  typedef struct packed {
    logic [3:0]  nkf;
    logic [7:0]  fixed;
    logic [9:0]  npix;
    logic [31:0] lm_damping;
    logic [31:0] depth_damping;
    logic [31:0] pivot_threshold;
  } config_t;

  // Iteration report
  typedef struct packed {
    logic [5:0]  pivot_count;
    logic        nonfinite;
    logic [9:0]  grp_count;
    logic [9:0]  bad_count;
    logic [31:0] iter_cycles;
  } iter_report_t;

  // BIST report
  typedef struct packed {
    logic [19:0]      pass;
    logic [19:0]      failed;
    logic [19:0][7:0] fail_addr;
  } bist_report_t;

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  // Held request and report words cross without synchronisers. Each is
  // loaded no later than its request rises and held until the request has
  // been acknowledged, and the receiver reads it only after the
  // synchronised request edge.
  logic         command_req;
  config_t      command_config;
  logic         command_start;
  logic         command_bist;
  logic         command_idle;
  logic         command_ack;
  logic         command_dropped;
  logic         command_start_taken;
  logic         command_bist_taken;
  logic         iter_req;
  iter_report_t iter_report;
  logic         iter_ack;
  logic         bist_req;
  bist_report_t bist_report;
  logic         bist_ack;
  logic         pin_refused_req;
  logic         pin_refused_ack;
  logic         bist_mode;

  logic         core_in_reset;
  logic         command_ack_apb;
  logic         iter_req_apb;
  logic         bist_req_apb;
  logic         core_busy_apb;
  logic         bist_busy_apb;
  logic         pin_refused_req_apb;

  logic         apb_in_reset;
  logic         command_req_core;
  logic         iter_ack_core;
  logic         bist_ack_core;
  logic         pin_refused_ack_core;

  // core_busy is a decode of the sequencer's state and can glitch while the
  // state moves, so the level that crosses is registered first.
  logic         core_busy_level;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_busy_level <= 1'b0;
    end else begin
      core_busy_level <= core_busy;
    end
  end

  // Both synchronisers run without reset. They must follow their inputs
  // through either reset, so that a receiver leaving reset takes the live
  // request level as its last-seen copy.
  bas_sync #(
    .WIDTH (7)
  ) u_sync_to_apb (
    .clk (pclk),
    .rst (1'b0),
    .d   ({core_rst, command_ack, iter_req, bist_req, pin_refused_req, core_busy_level, bist_busy}),
    .q   ({core_in_reset, command_ack_apb, iter_req_apb, bist_req_apb, pin_refused_req_apb,
           core_busy_apb, bist_busy_apb})
  );

  bas_sync #(
    .WIDTH (6)
  ) u_sync_to_core (
    .clk (core_clk),
    .rst (1'b0),
    .d   ({prst, command_req, iter_ack, bist_ack, pin_refused_ack, bist_mode}),
    .q   ({apb_in_reset, command_req_core, iter_ack_core, bist_ack_core, pin_refused_ack_core,
           bist_mode_reg})
  );

  // ==========================================================================
  // APB access
  // ==========================================================================

  typedef enum logic [4:0] {
    REG_ID,
    REG_CONTROL,
    REG_STATUS,
    REG_WINDOW,
    REG_LM_DAMPING,
    REG_DEPTH_DAMPING,
    REG_PIVOT_THRESHOLD,
    REG_IRQ_STATUS,
    REG_IRQ_ENABLE,
    REG_PIVOT_COUNT,
    REG_GROUP_COUNT,
    REG_ITER_CYCLES,
    REG_BIST_PASS,
    REG_BIST_FAILED,
    REG_BIST_ADDR,
    REG_NONE
  } register_t;

  register_t   decoded;
  logic [4:0]  macro_index;

  always_comb begin
    macro_index = paddr[6:2];
    case (paddr)
      12'h000: decoded = REG_ID;
      12'h004: decoded = REG_CONTROL;
      12'h008: decoded = REG_STATUS;
      12'h00C: decoded = REG_WINDOW;
      12'h010: decoded = REG_LM_DAMPING;
      12'h014: decoded = REG_DEPTH_DAMPING;
      12'h018: decoded = REG_PIVOT_THRESHOLD;
      12'h01C: decoded = REG_IRQ_STATUS;
      12'h020: decoded = REG_IRQ_ENABLE;
      12'h024: decoded = REG_PIVOT_COUNT;
      12'h028: decoded = REG_GROUP_COUNT;
      12'h02C: decoded = REG_ITER_CYCLES;
      12'h040: decoded = REG_BIST_PASS;
      12'h044: decoded = REG_BIST_FAILED;
      default: begin
        if ((paddr[11:7] == 5'b00001) && (paddr[1:0] == 2'b00) && (macro_index < 5'd20)) begin
          decoded = REG_BIST_ADDR;
        end else begin
          decoded = REG_NONE;
        end
      end
    endcase
  end

  // Registers
  logic         bist_mode_q;
  logic [3:0]   nkf;
  logic [7:0]   fixed;
  logic [9:0]   npix;
  logic [31:0]  lm_damping;
  logic [31:0]  depth_damping;
  logic [31:0]  pivot_threshold;
  logic [2:0]   irq_status;
  logic [2:0]   irq_enable;
  logic         iter_done;
  logic         bist_done;
  logic         iter_running;
  logic         bist_running;
  logic         start_dropped;
  logic         start_refused;
  iter_report_t iter_copy;
  bist_report_t bist_copy;

  assign bist_mode = bist_mode_q;

  logic        busy_bit;
  logic        bist_busy_bit;
  logic [31:0] status_word;

  assign status_word = {23'd0,
                        start_refused,
                        core_in_reset,
                        start_dropped,
                        iter_copy.nonfinite,
                        |bist_copy.failed,
                        bist_done,
                        bist_busy_bit,
                        iter_done,
                        busy_bit};

  logic [31:0] read_value;

  always_comb begin
    case (decoded)
      REG_ID:              read_value = ID_VALUE;
      REG_CONTROL:         read_value = {23'd0, bist_mode_q, 8'd0};
      REG_STATUS:          read_value = status_word;
      REG_WINDOW:          read_value = {6'd0, npix, fixed, 4'd0, nkf};
      REG_LM_DAMPING:      read_value = lm_damping;
      REG_DEPTH_DAMPING:   read_value = depth_damping;
      REG_PIVOT_THRESHOLD: read_value = pivot_threshold;
      REG_IRQ_STATUS:      read_value = {29'd0, irq_status};
      REG_IRQ_ENABLE:      read_value = {29'd0, irq_enable};
      REG_PIVOT_COUNT:     read_value = {26'd0, iter_copy.pivot_count};
      REG_GROUP_COUNT:     read_value = {6'd0, iter_copy.bad_count, 6'd0, iter_copy.grp_count};
      REG_ITER_CYCLES:     read_value = iter_copy.iter_cycles;
      REG_BIST_PASS:       read_value = {12'd0, bist_copy.pass};
      REG_BIST_FAILED:     read_value = {12'd0, bist_copy.failed};
      REG_BIST_ADDR:       read_value = {bist_copy.failed[macro_index], 23'd0, bist_copy.fail_addr[macro_index]};
      default:             read_value = 32'd0;
    endcase
  end

  // Error responses
  logic window_invalid;
  logic damping_invalid;
  logic access_error;

  assign window_invalid  = (pwdata[3:0] == 4'd0) || (pwdata[3:0] > 4'd8) ||
                           (pwdata[25:16] == 10'd0) || (pwdata[25:16] > 10'd768);
  assign damping_invalid = pwdata[31] || (pwdata[30:23] == 8'h00) || (pwdata[30:23] == 8'hFF);

  always_comb begin
    case (decoded)
      REG_NONE:          access_error = 1'b1;
      REG_CONTROL:       access_error = pwrite && core_in_reset && (pwdata[1:0] != 2'b00);
      REG_WINDOW:        access_error = pwrite && window_invalid;
      REG_DEPTH_DAMPING: access_error = pwrite && damping_invalid;
      default:           access_error = 1'b0;
    endcase
  end

  // The response is formed at the setup edge, so that prdata and pslverr
  // leave from flops in the access phase. A transfer whose setup edge fell
  // in reset gets its response in the first cycle after release, with
  // pready held low for that cycle.
  logic      setup;
  logic      access;
  logic      released;
  register_t target;
  logic      write;

  assign setup  = psel && !penable;
  assign access = psel && penable;
  assign pready = !prst && released;

  always_ff @(posedge pclk) begin
    if (prst) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
      target  <= REG_NONE;
    end else if (setup || (access && !released)) begin
      prdata  <= access_error ? 32'd0 : read_value;
      pslverr <= access_error;
      target  <= access_error ? REG_NONE : decoded;
    end else if (access) begin
      pslverr <= 1'b0;
      target  <= REG_NONE;
    end
  end

  assign write = access && pwrite && pready;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (prst) begin
      bist_mode_q     <= 1'b0;
      nkf             <= NKF_RESET;
      fixed           <= FIXED_RESET;
      npix            <= NPIX_RESET;
      lm_damping      <= LM_DAMPING_RESET;
      depth_damping   <= DEPTH_DAMPING_RESET;
      pivot_threshold <= PIVOT_THRESHOLD_RESET;
      irq_enable      <= 3'd0;
    end else if (write) begin
      case (target)
        REG_CONTROL: begin
          bist_mode_q <= pwdata[8];
        end
        REG_WINDOW: begin
          nkf   <= pwdata[3:0];
          fixed <= pwdata[15:8];
          npix  <= pwdata[25:16];
        end
        REG_LM_DAMPING: begin
          lm_damping <= pwdata;
        end
        REG_DEPTH_DAMPING: begin
          depth_damping <= pwdata;
        end
        REG_PIVOT_THRESHOLD: begin
          pivot_threshold <= pwdata;
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= pwdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Start requests, APB side
  // ==========================================================================

  // START and BIST_START share one request, which the core answers as taken,
  // refused or dropped. A write that finds the previous four-phase cycle
  // unfinished is refused here.
  logic start_write;
  logic channel_free;
  logic launch;
  logic answered;
  logic dropped;

  assign start_write  = write && (target == REG_CONTROL) && (pwdata[1:0] != 2'b00);
  assign channel_free = !command_req && !command_ack_apb;
  assign launch       = start_write && channel_free;
  assign answered     = command_req && command_ack_apb;
  assign dropped      = answered && command_dropped;

  always_ff @(posedge pclk) begin
    if (prst) begin
      command_req <= 1'b0;
    end else if (launch) begin
      command_req <= 1'b1;
    end else if (answered) begin
      command_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      command_start                  <= pwdata[0];
      command_bist                   <= pwdata[1];
      command_idle                   <= !busy_bit && !bist_busy_bit;
      command_config.nkf             <= nkf;
      command_config.fixed           <= fixed;
      command_config.npix            <= npix;
      command_config.lm_damping      <= lm_damping;
      command_config.depth_damping   <= depth_damping;
      command_config.pivot_threshold <= pivot_threshold;
    end
  end

  // ==========================================================================
  // Reports, APB side
  // ==========================================================================

  logic iter_seen;
  logic iter_event;
  logic bist_seen;
  logic bist_event;
  logic pin_refused_seen;
  logic pin_refused_event;

  // The last-seen copies follow the synchronised requests through reset, so
  // a request standing at release is not taken as new.
  always_ff @(posedge pclk) begin
    iter_seen        <= iter_req_apb;
    bist_seen        <= bist_req_apb;
    pin_refused_seen <= pin_refused_req_apb;
  end

  assign iter_event        = iter_req_apb && !iter_seen && !prst;
  assign bist_event        = bist_req_apb && !bist_seen && !prst;
  assign pin_refused_event = pin_refused_req_apb && !pin_refused_seen && !prst;

  always_ff @(posedge pclk) begin
    if (prst) begin
      iter_ack        <= 1'b0;
      bist_ack        <= 1'b0;
      pin_refused_ack <= 1'b0;
    end else begin
      iter_ack        <= iter_req_apb && (iter_ack || iter_event);
      bist_ack        <= bist_req_apb && (bist_ack || bist_event);
      pin_refused_ack <= pin_refused_req_apb && (pin_refused_ack || pin_refused_event);
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      iter_copy <= '0;
      bist_copy <= '0;
    end else begin
      if (iter_event) begin
        iter_copy <= iter_report;
      end
      if (bist_event) begin
        bist_copy <= bist_report;
      end
    end
  end

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================

  // BUSY and BIST_BUSY also cover the time from the START write until the
  // core's own busy level has crossed, so that a poll never sees a gap.
  // A write that ends as a report arrives leaves the running bit clear, so
  // DONE is never read together with BUSY, and the core refuses that request.
  // A core reset clears the running bit at once, except while the request of
  // a write made with nothing running is still unanswered. That request is
  // then answered as dropped, and BUSY falls as START_DROPPED is set.
  logic       refused;
  logic       start_answer_lost;
  logic       bist_answer_lost;
  logic       start_unanswered;
  logic       bist_unanswered;
  logic [2:0] irq_clear;
  logic [2:0] irq_set;

  assign start_answer_lost = answered && !command_start_taken;
  assign bist_answer_lost  = answered && !command_bist_taken;
  assign start_unanswered  = command_req && !command_ack_apb && command_idle && command_start;
  assign bist_unanswered   = command_req && !command_ack_apb && command_idle && !command_start && command_bist;
  assign refused   = (answered && !command_dropped && ((command_start && !command_start_taken) ||
                                                       (command_bist && !command_bist_taken))) ||
                     (start_write && !channel_free) || pin_refused_event;
  assign irq_clear = (write && (target == REG_IRQ_STATUS)) ? pwdata[2:0] : 3'd0;
  assign irq_set   = {refused || dropped, bist_event, iter_event};

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status    <= 3'd0;
      iter_done     <= 1'b0;
      bist_done     <= 1'b0;
      start_dropped <= 1'b0;
      start_refused <= 1'b0;
      irq           <= 1'b0;
      iter_running  <= 1'b0;
      bist_running  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);

      if (launch && pwdata[0] && !iter_event) begin
        iter_running <= 1'b1;
      end else if (iter_event || start_answer_lost || (core_in_reset && !start_unanswered)) begin
        iter_running <= 1'b0;
      end

      if (launch && pwdata[1] && !pwdata[0] && !bist_event) begin
        bist_running <= 1'b1;
      end else if (bist_event || bist_answer_lost || (core_in_reset && !bist_unanswered)) begin
        bist_running <= 1'b0;
      end

      if (iter_event) begin
        iter_done <= 1'b1;
      end else if (launch && pwdata[0]) begin
        iter_done <= 1'b0;
      end

      if (bist_event) begin
        bist_done <= 1'b1;
      end else if (launch && pwdata[1] && !pwdata[0]) begin
        bist_done <= 1'b0;
      end

      if (dropped) begin
        start_dropped <= 1'b1;
      end else if (irq_clear[2]) begin
        start_dropped <= 1'b0;
      end

      if (refused) begin
        start_refused <= 1'b1;
      end else if (irq_clear[2]) begin
        start_refused <= 1'b0;
      end
    end
  end

  // Busy tails
  // The core's busy level falls one or two core cycles before its report
  // request rises, so the two can reach this domain one pclk edge apart.
  // BUSY therefore holds for two pclk cycles after the level falls, until the
  // report is seen, which covers the case where the level alone carries
  // BUSY (after an APB reset alone, or a refused START during an iteration).
  // The level must have been high for two samples, so that the one-cycle
  // busy pulse of a refused bist_start edge is not stretched.
  logic [2:0] core_busy_history;
  logic [2:0] bist_busy_history;
  logic       core_busy_tail;
  logic       bist_busy_tail;

  always_ff @(posedge pclk) begin
    if (prst) begin
      core_busy_history <= 3'd0;
      bist_busy_history <= 3'd0;
    end else begin
      core_busy_history <= {core_busy_history[1:0], core_busy_apb};
      bist_busy_history <= {bist_busy_history[1:0], bist_busy_apb};
    end
  end

  assign core_busy_tail = core_busy_history[1] && (core_busy_history[0] || core_busy_history[2]);
  assign bist_busy_tail = bist_busy_history[1] && (bist_busy_history[0] || bist_busy_history[2]);

  assign busy_bit      = iter_running || core_busy_apb ||
                         (core_busy_tail && !iter_seen && !core_in_reset);
  assign bist_busy_bit = bist_running || bist_busy_apb ||
                         (bist_busy_tail && !bist_seen && !core_in_reset);

  // ==========================================================================
  // Start requests, core side
  // ==========================================================================

  // The receiver keeps answering while the core is in reset, and a request
  // that arrives then is answered as dropped. Its state is cleared by the
  // sender's reset only, so a core reset can neither lose nor repeat a
  // request.
  logic command_seen;
  logic command_event;
  logic core_blocked;
  logic command_take;
  logic iter_pending;
  logic bist_pending;
  logic pin_refused_pending;

  always_ff @(posedge core_clk) begin
    command_seen <= command_req_core;
  end

  assign command_event = command_req_core && !command_seen;
  assign core_blocked  = core_busy || bist_busy || iter_done_pulse || bist_done_pulse ||
                         start_pulse || bist_start_pulse ||
                         iter_pending || iter_req || bist_pending || bist_req;
  assign command_take  = command_event && !core_rst && !core_blocked;

  always_ff @(posedge core_clk) begin
    if (apb_in_reset) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= command_req_core && (command_ack || command_event);
    end
  end

  // START together with BIST_START starts the iteration and refuses the BIST
  always_ff @(posedge core_clk) begin
    if (command_event) begin
      command_dropped     <= core_rst;
      command_start_taken <= command_take && command_start;
      command_bist_taken  <= command_take && !command_start && command_bist;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_pulse         <= 1'b0;
      bist_start_pulse    <= 1'b0;
      cfg_nkf             <= NKF_RESET;
      cfg_fixed           <= FIXED_RESET;
      cfg_npix            <= NPIX_RESET;
      cfg_lm_damping      <= LM_DAMPING_RESET;
      cfg_depth_damping   <= DEPTH_DAMPING_RESET;
      cfg_pivot_threshold <= PIVOT_THRESHOLD_RESET;
    end else begin
      start_pulse      <= command_take && command_start;
      bist_start_pulse <= command_take && !command_start && command_bist;
      if (command_take && command_start) begin
        cfg_nkf             <= command_config.nkf;
        cfg_fixed           <= command_config.fixed;
        cfg_npix            <= command_config.npix;
        cfg_lm_damping      <= command_config.lm_damping;
        cfg_depth_damping   <= command_config.depth_damping;
        cfg_pivot_threshold <= command_config.pivot_threshold;
      end
    end
  end

  // ==========================================================================
  // Reports, core side
  // ==========================================================================

  // A report waits while the acknowledge of the previous one is still high.
  // It survives a core reset, because the run it reports has finished. An
  // APB reset drops the report in flight and those that come during it.
  always_ff @(posedge core_clk) begin
    if (apb_in_reset) begin
      iter_pending        <= 1'b0;
      iter_req            <= 1'b0;
      bist_pending        <= 1'b0;
      bist_req            <= 1'b0;
      pin_refused_pending <= 1'b0;
      pin_refused_req     <= 1'b0;
    end else begin
      if (iter_done_pulse) begin
        iter_pending <= 1'b1;
      end else if (iter_pending && !iter_req && !iter_ack_core) begin
        iter_pending <= 1'b0;
      end
      if (iter_pending && !iter_req && !iter_ack_core) begin
        iter_req <= 1'b1;
      end else if (iter_ack_core) begin
        iter_req <= 1'b0;
      end

      if (bist_done_pulse) begin
        bist_pending <= 1'b1;
      end else if (bist_pending && !bist_req && !bist_ack_core) begin
        bist_pending <= 1'b0;
      end
      if (bist_pending && !bist_req && !bist_ack_core) begin
        bist_req <= 1'b1;
      end else if (bist_ack_core) begin
        bist_req <= 1'b0;
      end

      // A refusal during a handshake waits and is reported by the next one
      if (pin_refused) begin
        pin_refused_pending <= 1'b1;
      end else if (pin_refused_pending && !pin_refused_req && !pin_refused_ack_core) begin
        pin_refused_pending <= 1'b0;
      end
      if (pin_refused_pending && !pin_refused_req && !pin_refused_ack_core) begin
        pin_refused_req <= 1'b1;
      end else if (pin_refused_ack_core) begin
        pin_refused_req <= 1'b0;
      end
    end
  end

  // A report is only taken while the previous one is complete
  always_ff @(posedge core_clk) begin
    if (!core_rst && iter_done_pulse) begin
      assert (!iter_req && !iter_pending);
    end
    if (!core_rst && bist_done_pulse) begin
      assert (!bist_req && !bist_pending);
    end
  end

  always_ff @(posedge core_clk) begin
    if (iter_done_pulse) begin
      iter_report.pivot_count <= pivot_count;
      iter_report.nonfinite   <= nonfinite;
      iter_report.grp_count   <= grp_count;
      iter_report.bad_count   <= bad_count;
      iter_report.iter_cycles <= iter_cycles;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_done_pulse) begin
      bist_report.pass      <= bist_pass;
      bist_report.failed    <= bist_failed;
      bist_report.fail_addr <= bist_fail_addr;
    end
  end

endmodule
