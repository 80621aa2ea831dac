# ============================================================================
# synth.tcl           Synthesis at the slow corner
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first, since the first file sets the time unit.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# ============================================================================
# Design
# ============================================================================

# Registers stay as written: the scan chains and the register check pair
# them with the source by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The test clock mux and the reset bypasses stay as instantiated, so that
# case analysis on test_mode acts on their kit cells and the layout finds
# the mux by its name.
set_dont_touch [get_cells {u_pclk_mux.u_* u_core_reset_sync.u_* u_apb_reset_sync.u_*}]

# ============================================================================
# Build
# ============================================================================

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $::env(SYNTH_STAGES)

report_results
report_design_area
report_cell_usage -flat
write_netlist -flat $::env(SYNTH_NETLIST)
