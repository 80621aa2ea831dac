# ============================================================================
# floorplan_setup.tcl Barred cells for the floorplan's timing repair
# ============================================================================

# The stock floorplan step repairs timing before any other step has read
# the list of barred cells, so it is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
