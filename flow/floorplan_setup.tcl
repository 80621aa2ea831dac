# ============================================================================
# floorplan_setup.tcl Barred and kept cells ahead of the floorplan
# ============================================================================

# The stock floorplan step repairs timing before any other step has read
# the list of barred cells, so it is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

# The test clock mux and the reset bypasses keep their kit cells, which
# case analysis on test_mode acts on and the clock tree step finds by name.
set_dont_touch [get_cells {u_pclk_mux.u_* u_core_reset_sync.u_* u_apb_reset_sync.u_*}]
