// ============================================================================
// bas_tb_source.sv    AXI4-Stream source of observation beats
// ============================================================================

`timescale 1ns/1ps

module bas_tb_source (
  input  logic         clk,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  localparam int MAX_BEATS = 8192;

  logic [128:0] beats [0:MAX_BEATS-1];
  int           count;
  int           sent;
  int           gap_percent;
  int           max_gap;
  bit           stop;
  bit           hold;
  bit           running;
  longint       cycle;
  longint       first_accept_cycle;
  realtime      last_edge;
  realtime      drive_delay;
  realtime      period;

  initial begin
    tdata              = '0;
    tvalid             = 1'b0;
    tlast              = 1'b0;
    count              = 0;
    sent               = 0;
    gap_percent        = 0;
    max_gap            = 0;
    stop               = 1'b0;
    hold               = 1'b0;
    running            = 1'b0;
    cycle              = 0;
    first_accept_cycle = -1;
    last_edge          = 0.0;
    drive_delay        = 0.2;
    period             = 1.111;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_edge = $realtime;
  end

  // Outputs change a little after an edge, never at it. The check also
  // runs at the edge itself before last_edge has moved on.
  task automatic settle();
    realtime since;
    since = $realtime - last_edge;
    if (since < drive_delay)
      #(drive_delay - since);
    else if (since > period - drive_delay)
      #(period - since + drive_delay);
  endtask

  task automatic load(input string path, input int beat_count);
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '0;
    $readmemh(path, beats);
    count              = beat_count;
    sent               = 0;
    first_accept_cycle = -1;
  endtask

  // ==========================================================================
  // Send every loaded beat
  // ==========================================================================

  // A beat is retired at the clock edge where tvalid and tready are both
  // high. Gaps are only inserted between beats, never by dropping tvalid
  // under a waiting beat. Setting stop ends the stream at the next edge,
  // which the bench does only around a reset.
  // The handshake is sampled at the falling edge before the rising edge
  // that completes it. Outputs of the design only change at rising edges,
  // so this sees what the design sees, whatever order the simulator runs
  // processes of one time step in.
  task automatic send();
    int     gap;
    bit     accepted;
    longint accept_cycle;

    sent               = 0;
    stop               = 1'b0;
    running            = 1'b1;
    first_accept_cycle = -1;
    settle();

    while (sent < count && !stop) begin
      gap = 0;
      if (gap_percent > 0 && ($urandom % 100) < gap_percent)
        gap = 1 + ($urandom % (max_gap > 0 ? max_gap : 1));
      repeat (gap) begin
        @(posedge clk);
        #(drive_delay);
        if (stop) break;
      end
      while (hold && !stop) begin
        @(posedge clk);
        #(drive_delay);
      end
      if (stop) break;

      tdata  = beats[sent][127:0];
      tlast  = beats[sent][128];
      tvalid = 1'b1;
      forever begin
        @(negedge clk);
        accepted     = (tready === 1'b1);
        accept_cycle = cycle;
        @(posedge clk);
        if (accepted || stop) break;
      end

      if (accepted) begin
        if (first_accept_cycle < 0)
          first_accept_cycle = accept_cycle;
        sent++;
      end
      #(drive_delay);
      tvalid = 1'b0;
      tlast  = 1'b0;
    end

    tvalid  = 1'b0;
    tlast   = 1'b0;
    running = 1'b0;
  endtask

endmodule
