# ============================================================================
# post_cts.tcl        APB clock tree, port budgets, repair
# ============================================================================

# The tree builder stops at the test clock mux, so the APB registers behind
# it get a tree of their own here. Naming every clock net as a root of the
# main tree instead would leave the clock gates' branches unbalanced.
set block [ord::get_db_block]
set mux [$block findInst $::test_clock_mux]
clock_tree_synthesis -clk_nets [[[$mux getFirstOutput] getNet] getName]

# The constraints measure the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BAS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
