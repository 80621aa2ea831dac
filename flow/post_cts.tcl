# ============================================================================
# post_cts.tcl        Port budgets and repair after the tree
# ============================================================================

# The constraints measure the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BAS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
