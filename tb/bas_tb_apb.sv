// ============================================================================
// bas_tb_apb.sv       APB3 master for the testbench
// ============================================================================

`timescale 1ns/1ps

module bas_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Access results
  localparam int OKAY    = 0;
  localparam int SLVERR  = 1;
  localparam int ABORTED = 2;

  localparam int MAX_WAITS = 64;

  // Output delay after a rising edge, shortened when the bus runs on core_clk
  realtime drive_ns;

  int unsigned accesses;
  int unsigned errors;
  bit          busy;

  // While poll is set, reads of poll_addr fill every transfer slot with no
  // idle cycle between them, and other accesses wait until it is cleared.
  // poll_skip leaves one idle cycle before the first of them.
  bit          poll;
  bit          poll_skip;
  logic [11:0] poll_addr;
  int unsigned poll_reads;

  initial begin
    paddr      = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    pwdata     = '0;
    accesses   = 0;
    errors     = 0;
    busy       = 1'b0;
    drive_ns   = 1.0;
    poll       = 1'b0;
    poll_skip  = 1'b0;
    poll_addr  = '0;
    poll_reads = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // ==========================================================================
  // Bus driver
  // ==========================================================================

  // One process drives the bus and the access task only posts a request to
  // it, which keeps the code that every call site expands to small.
  bit          request;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  int          response;

  initial begin
    request        = 1'b0;
    request_write  = 1'b0;
    request_addr   = '0;
    request_wdata  = '0;
    response_rdata = '0;
    response       = OKAY;
  end

  // A caller's read of the polled register takes the next slot
  function automatic bit caller_first();
    return request && (!poll || (!request_write && request_addr == poll_addr));
  endfunction

  // Setup phase from the next pclk edge, access phase from the one after,
  // then wait states while PREADY is low. A transfer that meets presetn low
  // is abandoned, because the slave forgets it. Outputs change a little
  // after a rising edge, and the slave's answer is sampled at the falling
  // edge before the rising edge that completes the transfer, so no
  // simulator's ordering within a time step can change what is seen.
  // While polling, the next setup phase follows the completing edge.
  initial begin : driver
    int          waits;
    logic        sampled_ready;
    logic        sampled_error;
    logic [31:0] sampled_rdata;
    bit          chained;
    bit          background;
    logic [11:0] addr;
    chained = 1'b0;
    forever begin
      if (!chained) begin
        wait (request || poll);
        if (!caller_first() && poll_skip) begin
          poll_skip = 1'b0;
          @(posedge pclk);
        end
        @(posedge pclk);
        #(drive_ns);
      end
      background = !caller_first();
      addr       = background ? poll_addr : request_addr;
      if (!background) begin
        response_rdata = '0;
        response       = OKAY;
      end
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = background ? 1'b0 : request_write;
      paddr   = addr;
      pwdata  = (!background && request_write) ? request_wdata : 32'hDEAD_BEEF;

      @(posedge pclk);
      #(drive_ns);
      penable = 1'b1;

      waits = 0;
      forever begin
        @(negedge pclk);
        sampled_ready  = pready;
        sampled_error  = pslverr;
        sampled_rdata  = prdata;
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          if (!background)
            response = ABORTED;
          break;
        end
        if (sampled_ready === 1'b1) begin
          if (!background) begin
            response_rdata = sampled_rdata;
            response       = (sampled_error === 1'b1) ? SLVERR : OKAY;
          end
          if (^sampled_error === 1'bx || (!pwrite && ^sampled_rdata === 1'bx))
            fail($sformatf("apb: unknown PSLVERR or PRDATA at 0x%03h", addr));
          break;
        end
        if (sampled_ready !== 1'b0) begin
          fail($sformatf("apb: PREADY unknown at 0x%03h", addr));
          break;
        end
        waits++;
        if (waits > MAX_WAITS) begin
          fail($sformatf("apb: no PREADY after %0d wait states at 0x%03h", waits, addr));
          if (!background)
            response = ABORTED;
          break;
        end
      end

      #(drive_ns);
      if (!poll) begin
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
      end
      if (background) begin
        poll_reads++;
      end
      else begin
        accesses++;
        request = 1'b0;
      end

      // A caller gets the rest of this time step to post its next request,
      // which is then served ahead of the background reads
      chained = 1'b0;
      if (poll) begin
        #(0.01);
        chained = caller_first() || (poll && !poll_skip);
        if (!chained) begin
          poll_skip = 1'b0;
          psel      = 1'b0;
          penable   = 1'b0;
          pwrite    = 1'b0;
        end
      end
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int result);
    while (busy)
      @(posedge pclk);
    busy          = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request       = 1'b1;
    wait (!request);
    rdata         = response_rdata;
    result        = response;
    busy          = 1'b0;
  endtask

  // ==========================================================================
  // Checked register access
  // ==========================================================================

  // Kinds of checked request, compared and reported by one process
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_READ  = 2;
  localparam int CHECK_VALUE = 3;

  int          check_kind;
  string       check_name;
  logic [11:0] check_addr;
  logic [31:0] check_mask;
  logic [31:0] check_expected;
  logic [31:0] checked_data;
  int          checked_result;
  bit          check_request;

  initial begin
    check_kind     = CHECK_NONE;
    check_name     = "";
    check_addr     = '0;
    check_mask     = '0;
    check_expected = '0;
    checked_data   = '0;
    checked_result = OKAY;
    check_request  = 1'b0;
  end

  initial begin : check_process
    forever begin
      wait (check_request);
      access(check_kind == CHECK_WRITE, check_addr, check_expected, checked_data, checked_result);
      if (checked_result != OKAY)
        fail($sformatf("apb: %s of %s (0x%03h) ended with %s", check_kind == CHECK_WRITE ? "write" : "read",
                       check_name, check_addr, checked_result == SLVERR ? "PSLVERR" : "no completion"));
      else if (check_kind == CHECK_VALUE && (checked_data & check_mask) !== (check_expected & check_mask))
        fail($sformatf("apb: %s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h",
                       check_name, check_addr, checked_data, check_expected, check_mask));
      check_request = 1'b0;
    end
  end

  task automatic checked(input int kind, input string name, input logic [11:0] addr, input logic [31:0] mask,
                         input logic [31:0] value, output logic [31:0] data);
    while (check_request)
      @(posedge pclk);
    check_kind            = kind;
    check_name            = name;
    check_addr            = addr;
    check_mask            = mask;
    check_expected        = value;
    check_request         = 1'b1;
    wait (!check_request);
    data = checked_data;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    checked(CHECK_WRITE, "register", addr, '0, data, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    checked(CHECK_READ, "register", addr, '0, '0, data);
  endtask

  task automatic expect_reg(input string name, input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] expected);
    logic [31:0] unused;
    checked(CHECK_VALUE, name, addr, mask, expected, unused);
  endtask

endmodule
