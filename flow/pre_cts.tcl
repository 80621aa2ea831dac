# ============================================================================
# pre_cts.tcl         Test clock mux and its APB tree
# ============================================================================

# The mux is the AND-OR kit cell that the RTL instantiates and synthesis
# keeps under its name.
set block [ord::get_db_block]
set mux_name u_pclk_mux.u_and_or
set mux [$block findInst $mux_name]
if {$mux eq "NULL"} {
  error "test clock mux $mux_name not found"
}

# The tree builder stops at the mux, so the APB registers behind it get a
# tree of their own. It is built ahead of the main tree, which then counts
# its latency at the mux. Built after the main tree, the branch reached the
# APB registers about 130 ps ahead of the mean arrival, which the APB port
# paths of the capture mode lost.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets [[[$mux getFirstOutput] getNet] getName]
