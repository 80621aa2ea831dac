// ============================================================================
// fakeram_256x128.v     Simulation model of the 256x128 SRAM macro
// ============================================================================

// Plain write (the kit's model ORs the write data into the old word). Faults
// are planted by plusargs, in the instances whose path ends with one of the
// comma-separated names of NAMES (u_bank0_col2.u_macro,u_store1.u_macro).
// +stuck_macro=NAMES +stuck_bit=N +stuck_value=V holds bit N of every read
// at V. +bridge_macro=NAMES +bridge_bit=N bridges bits N and N+1 of every
// word, so that a read returns bit N as the AND of the two stored bits.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];
  reg        stuck_on;
  integer    stuck_bit;
  integer    stuck_value;
  reg [1023:0] stuck_name;
  reg [127:0] stuck_mask;
  reg        bridge_on;
  integer    bridge_bit;
  reg [1023:0] bridge_names;
  reg [127:0] bridge_mask;
  reg [127:0] read_word;

  // Fault plant
  initial begin
    stuck_on    = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    stuck_mask  = {128{1'b0}};
    bridge_on   = 1'b0;
    bridge_bit  = 0;
    bridge_mask = {128{1'b0}};
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      if (path_in_list($sformatf("%m"), stuck_name)) begin
        stuck_on = 1'b1;
        if (!$value$plusargs("stuck_bit=%d", stuck_bit))
          stuck_bit = 0;
        if (!$value$plusargs("stuck_value=%d", stuck_value))
          stuck_value = 0;
        stuck_mask = {{(128-1){1'b0}}, 1'b1} << stuck_bit;
      end
    end
    if ($value$plusargs("bridge_macro=%s", bridge_names)) begin
      if (path_in_list($sformatf("%m"), bridge_names)) begin
        bridge_on = 1'b1;
        if (!$value$plusargs("bridge_bit=%d", bridge_bit))
          bridge_bit = 0;
        if (bridge_bit < 0 || bridge_bit > 126)
          $display("BENCH FAIL %m: +bridge_bit=%0d has no upper neighbour", bridge_bit);
        bridge_mask = {{(128-1){1'b0}}, 1'b1} << bridge_bit;
      end
    end
  end

  function automatic bit path_ends_with(input string path, input string tail);
    if (tail.len() == 0 || tail.len() > path.len())
      return 1'b0;
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  function automatic bit path_in_list(input string path, input reg [1023:0] list_bits);
    string list;
    int    first;
    list  = $sformatf("%0s", list_bits);
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first && path_ends_with(path, list.substr(first, i - 1)))
          return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Port
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      read_word = mem[addr_in];
      if (bridge_on)
        read_word = read_word & ~(bridge_mask & ~(read_word >> 1));
      if (stuck_on)
        read_word = (stuck_value != 0) ? (read_word | stuck_mask) : (read_word & ~stuck_mask);
      rd_out <= read_word;
    end
  end

endmodule
