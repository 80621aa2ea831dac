# ============================================================================
# pre_cts.tcl         Test clock mux and its APB tree
# ============================================================================

# The mux is the one cell that reads both clock ports. It is found while the
# ports still drive it directly.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set apb_net [[$block findBTerm pclk] getNet]
set muxes {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $apb_net} {
      lappend muxes [$inst getName]
    }
  }
}
set ::test_clock_mux [lsort -unique $muxes]
if {[llength $::test_clock_mux] != 1} {
  error "expected one test clock mux, found: $::test_clock_mux"
}

# The tree builder stops at the mux, so the APB registers behind it get a
# tree of their own. It is built ahead of the main tree, which then counts
# its latency at the mux. Built after the main tree, the branch reached the
# APB registers about 130 ps ahead of the mean arrival, which the APB port
# paths of the capture mode lost.
set_dont_use $::env(DONT_USE_CELLS)
set mux [$block findInst $::test_clock_mux]
clock_tree_synthesis -clk_nets [[[$mux getFirstOutput] getNet] getName]
