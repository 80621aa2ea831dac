// ============================================================================
// bas_tb_sink.sv      AXI4-Stream sink and checker of increments
// ============================================================================

`timescale 1ns/1ps

module bas_tb_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  localparam int MAX_BEATS  = 1024;
  localparam int MAX_REPORT = 12;

  logic [128:0] expected [0:MAX_BEATS-1];
  int           count;
  int           pose_beats;
  int           taken;
  int           mismatches;
  int           errors;
  int           ready_percent;
  bit           expecting;
  bit           tolerate;
  bit           checking;
  longint       cycle;
  longint       first_take_cycle;
  longint       last_take_cycle;
  longint       tlast_cycle;
  string        label;

  // Previous edge, for the stability rule
  bit           held_pending;
  logic [128:0] held_beat;
  bit           reset_recent;

  initial begin
    tready           = 1'b0;
    count            = 0;
    pose_beats       = 0;
    taken            = 0;
    mismatches       = 0;
    errors           = 0;
    ready_percent    = 100;
    expecting        = 1'b0;
    tolerate         = 1'b0;
    checking         = 1'b0;
    cycle            = 0;
    first_take_cycle = -1;
    last_take_cycle  = -1;
    tlast_cycle      = -1;
    label            = "";
    held_pending     = 1'b0;
    held_beat        = '0;
    reset_recent     = 1'b1;
  end

  task automatic load(input string path, input int beat_count, input int pose_beat_count,
                      input string name);
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    count            = beat_count;
    pose_beats       = pose_beat_count;
    label            = name;
    taken            = 0;
    mismatches       = 0;
    first_take_cycle = -1;
    last_take_cycle  = -1;
    tlast_cycle      = -1;
    expecting        = 1'b1;
  endtask

  // Wait for the beat with tlast, or give up after a number of cycles
  task automatic wait_done(input longint max_cycles, output bit done);
    longint start;
    start = cycle;
    while (expecting && (cycle - start) < max_cycles)
      @(posedge clk);
    done = !expecting;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  always @(posedge clk) begin
    if (ready_percent >= 100)
      tready <= 1'b1;
    else if (ready_percent <= 0)
      tready <= 1'b0;
    else
      tready <= (($urandom % 100) < ready_percent);
  end

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  function automatic string describe(input int index, input logic [128:0] beat);
    if (index < pose_beats)
      return $sformatf("pose beat %0d: last %0d dx[%0d..%0d] = %08h %08h %08h %08h", index, beat[128],
                       4*index+3, 4*index, beat[127:96], beat[95:64], beat[63:32], beat[31:0]);
    return $sformatf("pixel %0d beat: last %0d p %0d observed %0d zeroed %0d depth %08h rest %h",
                     index - pose_beats, beat[128], beat[41:32], beat[48], beat[49], beat[31:0],
                     {beat[127:50], beat[47:42]});
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Sampled at the falling edge, which holds what the next rising edge will
  // take: the design's outputs change only at rising edges and tready a
  // moment after them.
  always @(negedge clk) begin
    if (checking) begin
      // No unknown handshake once the core is out of reset
      if (!reset_recent && rst_n === 1'b1 && (^tvalid === 1'bx)) begin
        fail($sformatf("%s: inc_tvalid unknown", label));
      end

      // Held beat must stay valid and unchanged
      if (held_pending && !reset_recent && rst_n === 1'b1) begin
        if (tvalid !== 1'b1) begin
          fail($sformatf("%s: inc_tvalid dropped while the beat waited for inc_tready", label));
        end
        else if ({tlast, tdata} !== held_beat) begin
          fail($sformatf("%s: beat changed while waiting for inc_tready: was %h now %h", label,
                 held_beat, {tlast, tdata}));
        end
      end

      // A last beat taken around a reset still ends the iteration
      if (tvalid === 1'b1 && tready === 1'b1 && tlast === 1'b1)
        tlast_cycle = cycle;

      if (tvalid === 1'b1 && tready === 1'b1) begin
        if (!expecting) begin
          if (!tolerate) begin
            fail($sformatf("%s: increment beat taken outside an iteration: %h", label, {tlast, tdata}));
          end
        end
        else begin
          if ({tlast, tdata} !== expected[taken]) begin
            mismatches++;
            if (mismatches <= MAX_REPORT) begin
              fail($sformatf("%s: increment beat %0d differs", label, taken));
              $display("  expected %s", describe(taken, expected[taken]));
              $display("  got      %s", describe(taken, {tlast, tdata}));
            end
            else
              errors++;
          end
          if (first_take_cycle < 0)
            first_take_cycle = cycle;
          last_take_cycle = cycle;
          taken++;
          if (taken >= count || tlast === 1'b1) begin
            if (taken != count) begin
              fail($sformatf("%s: inc_tlast after %0d beats, expected %0d", label, taken, count));
            end
            expecting = 1'b0;
          end
        end
      end
    end

    held_pending = (tvalid === 1'b1 && tready !== 1'b1);
    held_beat    = {tlast, tdata};
    reset_recent = (rst_n !== 1'b1);
  end

endmodule
