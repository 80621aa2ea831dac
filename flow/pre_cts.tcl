# ============================================================================
# pre_cts.tcl         Find the test clock mux ahead of the tree
# ============================================================================

# The mux is the one cell that reads both clock ports. It is found while the
# ports still drive it directly, and its output gets a tree after the main
# one.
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
