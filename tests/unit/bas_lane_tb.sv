// ============================================================================
// bas_lane_tb.sv      Product stream testbench for the lane
// ============================================================================

`timescale 1ns/1ps

module bas_lane_tb;

  import bas_pkg::*;

  parameter int MAX_ROWS = 1 << 18;

  localparam int TAG_WIDTH = 8;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 en = 1'b0;
  logic                 in_valid = 1'b0;
  logic [15:0]          op_a = '0;
  logic [15:0]          op_b = '0;
  logic                 first = 1'b0;
  logic                 last = 1'b0;
  logic [TAG_WIDTH-1:0] tag = '0;
  logic                 out_valid;
  logic [31:0]          out_sum;
  logic [TAG_WIDTH-1:0] out_tag;

  always #0.5 clk = ~clk;

  bas_lane #(.TAG_WIDTH(TAG_WIDTH)) u_dut (
    .clk, .rst, .en, .in_valid, .op_a, .op_b, .first, .last, .tag,
    .out_valid, .out_sum, .out_tag
  );

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  logic [63:0] rows [MAX_ROWS];
  logic [63:0] sums [MAX_ROWS];
  int          issued_at [$];
  int          count;
  int          sum_count;
  int          row;
  int          checked;
  int          errors;
  int          advance;
  int          hold_percent;
  string       path;
  string       expected_path;

  always @(posedge clk) begin
    if (!rst && en) begin
      if (out_valid) begin
        if (checked >= sum_count || issued_at.size() == 0) begin
          $display("UNIT ERROR unexpected sum %08h", out_sum);
          errors++;
        end else begin
          if (out_sum !== sums[checked][63:32] || out_tag !== sums[checked][TAG_WIDTH-1:0]
              || advance - issued_at[0] != LANE_LATENCY) begin
            if (errors < 20) begin
              $display("UNIT ERROR sum %0d: got %08h tag %0d, expected %08h tag %0d, after %0d cycles",
                       checked, out_sum, out_tag, sums[checked][63:32], sums[checked][TAG_WIDTH-1:0],
                       advance - issued_at[0]);
            end
            errors++;
          end
          void'(issued_at.pop_front());
          checked++;
        end
      end
      if (in_valid && last) begin
        issued_at.push_back(advance);
      end
      if (row < count) begin
        row++;
      end
      advance++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "UNIT ERROR no +vectors= or +expected=");
    end
    if (!$value$plusargs("count=%d", count) || !$value$plusargs("sums=%d", sum_count)) begin
      $fatal(1, "UNIT ERROR no +count= or +sums=");
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 10;
    end
    $readmemh(path, rows, 0, count - 1);
    $readmemh(expected_path, sums, 0, sum_count - 1);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Row advances only on an enabled edge, so the stream keeps its spacing
    forever begin
      @(negedge clk);
      if (row >= count) begin
        break;
      end
      en       = ($urandom_range(99) >= hold_percent);
      op_a     = rows[row][63:48];
      op_b     = rows[row][47:32];
      first    = rows[row][29];
      last     = rows[row][28];
      in_valid = rows[row][27];
      tag      = rows[row][TAG_WIDTH-1:0];
    end
    in_valid = 1'b0;
    en       = 1'b1;
    repeat (LANE_LATENCY + 4) @(posedge clk);

    if (checked != sum_count || errors != 0) begin
      $display("UNIT FAIL lane: %0d sums, %0d checked, %0d errors", sum_count, checked, errors);
    end else begin
      $display("UNIT PASS lane: %0d products, %0d sums bit-exact, latency %0d", count, sum_count, LANE_LATENCY);
    end
    $finish;
  end

endmodule
