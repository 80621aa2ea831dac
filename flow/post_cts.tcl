# ============================================================================
# post_cts.tcl        Scan order, store clock, port budgets and repair
# ============================================================================

# The constraints measure the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BAS_SDC)

# The chains follow the tree before repair, so that shift paths between
# flops on one leaf need no hold buffers.
source [file join [file dirname [info script]] scan_reorder.tcl]

# pose store clocked one tree level earlier
source [file join [file dirname [info script]] store_clock.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
