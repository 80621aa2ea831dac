# ============================================================================
# post_cts.tcl        Scan order, port budgets and repair after the tree
# ============================================================================

# The constraints measure the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BAS_SDC)

# The chains follow the tree before repair, so that shift paths between
# flops on one leaf need no hold buffers.
source [file join [file dirname [info script]] scan_reorder.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
