// ============================================================================
// fakeram_256x128.v     Simulation model of the 256x128 SRAM macro
// ============================================================================

// Plain write (the kit's model ORs the write data into the old word). A stuck
// bit can be planted in one instance with +stuck_macro=NAME +stuck_bit=N
// +stuck_value=V, where NAME is the end of the instance path (u_bank0_col2).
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

  // Fault plant
  initial begin
    stuck_on    = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    stuck_mask  = {128{1'b0}};
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      if (path_ends_with($sformatf("%m"), stuck_name)) begin
        stuck_on = 1'b1;
        if (!$value$plusargs("stuck_bit=%d", stuck_bit))
          stuck_bit = 0;
        if (!$value$plusargs("stuck_value=%d", stuck_value))
          stuck_value = 0;
        stuck_mask = {{(128-1){1'b0}}, 1'b1} << stuck_bit;
      end
    end
  end

  function automatic bit path_ends_with(input string path, input reg [1023:0] tail_bits);
    string tail;
    tail = $sformatf("%0s", tail_bits);
    if (tail.len() == 0 || tail.len() > path.len())
      return 1'b0;
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  // Port
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (stuck_on)
        rd_out <= (stuck_value != 0) ? (mem[addr_in] | stuck_mask) : (mem[addr_in] & ~stuck_mask);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
