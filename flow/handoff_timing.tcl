# ============================================================================
# handoff_timing.tcl  Parasitics and timing model of one corner
# ============================================================================

# Only this corner's libraries are loaded: with both in one session the
# fast model took the slow clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners get the same
# parasitics. The timer sees them only once the SPEF is read back.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/bas_$corner.spef
read_spef $out/bas_$corner.spef

# ============================================================================
# Timing model
# ============================================================================

# The constraints are a copy without set_driving_cell, since the model
# would count the driver of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name bas_$corner -cell_name bas $out/bas_$corner.lib
