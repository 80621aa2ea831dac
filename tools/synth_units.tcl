# ============================================================================
# synth_units.tcl     Synthesis with the unit boundaries kept
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries
# ============================================================================

read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# ============================================================================
# Design
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Under -in_place no logic and no constant crosses a unit's ports, and each
# instance is built with the timing of the whole design, so the count of a
# unit is its own logic and the total stays close to the flat build.
set_keep_hierarchy -in_place {*}$::env(UNIT_MODULES)

read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_dont_touch [get_cells {u_pclk_mux.u_* u_core_reset_sync.u_* u_apb_reset_sync.u_*}]

# ============================================================================
# Build
# ============================================================================

synthesize -effort medium

report_results
report_design_area
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
