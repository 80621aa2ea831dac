// ============================================================================
// bas_bist_ctrl.sv    March C- controller for all macros
// ============================================================================

// Macros 0 to NARROW-1 are WIDTH/2 bits wide. They take the low half of the
// write data, and only the low half of their read data is compared.
module bas_bist_ctrl #(
  parameter int MACROS = 20,
  parameter int WIDTH  = 128,
  parameter int NARROW = 18
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic                         bist_ce,
  output logic                         bist_we,
  output logic [7:0]                   bist_addr,
  output logic [WIDTH-1:0]             bist_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MACROS-1:0][WIDTH-1:0] bist_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [MACROS-1:0]            pass,
  output logic [MACROS-1:0]            fail,
  output logic [MACROS-1:0][7:0]       fail_addr
);

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. The whole sequence runs on a solid and then on a checkerboard
  // background (bit i of word a is i[0] ^ a[0]).
  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic       write_phase;
  logic [7:0] address;

  logic       descending;
  logic       has_write;
  logic       last_op_here;
  logic       last_address;
  logic       last_element;
  logic       polarity;
  logic       pattern_even;
  logic       pattern_odd;
  logic [2:0] next_element;

  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign has_write    = (element != 3'd5);
  assign last_op_here = write_phase || !has_write;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = (element == 3'd5);
  assign next_element = last_element ? 3'd0 : element + 3'd1;

  // Data of the current operation, also driven during reads as the expected word
  assign polarity     = write_phase ? ((element == 3'd1) || (element == 3'd3))
                                    : ((element == 3'd2) || (element == 3'd4));
  assign pattern_even = polarity ^ (checkerboard & address[0]);
  assign pattern_odd  = polarity ^ (checkerboard & ~address[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      checkerboard     <= 1'b0;
      element     <= 3'd0;
      write_phase <= 1'b1;
      address     <= 8'd0;
    end else if (!running) begin
      if (start && !busy) begin
        running     <= 1'b1;
        checkerboard     <= 1'b0;
        element     <= 3'd0;
        write_phase <= 1'b1;
        address     <= 8'd0;
      end
    end else if (!last_op_here) begin
      write_phase <= 1'b1;
    end else if (!last_address) begin
      write_phase <= (element == 3'd0);
      address     <= descending ? address - 8'd1 : address + 8'd1;
    end else begin
      element     <= next_element;
      write_phase <= (next_element == 3'd0);
      address     <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'd255 : 8'd0;
      if (last_element) begin
        checkerboard <= 1'b1;
        if (checkerboard) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Macro port registers
  // ==========================================================================

  logic data_even;
  logic data_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_addr <= 8'd0;
      data_even <= 1'b0;
      data_odd  <= 1'b0;
    end else begin
      bist_ce   <= running;
      bist_we   <= running && write_phase;
      bist_addr <= running ? address : 8'd0;
      data_even <= running && pattern_even;
      data_odd  <= running && pattern_odd;
    end
  end

  assign bist_wdata = {(WIDTH / 2){data_odd, data_even}};

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // A read at the macro inputs in cycle t is in the wrapper's read-data
  // register in cycle t+2, where it is compared. The result is registered
  // once more before it updates the flags, to keep the long read-data wires
  // and the reduction out of one cycle.
  logic [1:0]       read_valid;
  logic [1:0]       expect_even;
  logic [1:0]       expect_odd;
  logic [1:0][7:0]  read_addr;
  logic [WIDTH-1:0] expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], bist_ce && !bist_we};
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= {expect_even[0], data_even};
    expect_odd  <= {expect_odd[0], data_odd};
    read_addr   <= {read_addr[0], bist_addr};
  end

  assign expected = {(WIDTH / 2){expect_odd[1], expect_even[1]}};

  // Compare
  logic              check_valid;
  logic [MACROS-1:0] mismatch;
  logic [7:0]        check_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid[1];
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    localparam int BITS = (m < NARROW) ? WIDTH / 2 : WIDTH;

    always_ff @(posedge clk) begin
      if (rst) begin
        mismatch[m] <= 1'b0;
      end else begin
        mismatch[m] <= read_valid[1] && (bist_rdata[m][BITS-1:0] != expected[BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    check_addr <= read_addr[1];
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic drained;

  assign drained = !running && !bist_ce && (read_valid == 2'b00) && !check_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      pass      <= '0;
      fail      <= '0;
      fail_addr <= '0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        done      <= 1'b0;
        pass      <= '0;
        fail      <= '0;
        fail_addr <= '0;
      end
    end else if (drained) begin
      busy <= 1'b0;
      done <= 1'b1;
      pass <= ~fail;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (mismatch[m] && !fail[m]) begin
          fail[m]      <= 1'b1;
          fail_addr[m] <= check_addr;
        end
      end
    end
  end

endmodule
