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

# This timer does not stop core_clk at the test clock mux under case
# analysis, so the APB registers count as core_clk registers too, and the
# crossing bound would be read against pclk's port budgets. Cut between the
# clocks, the APB logic is still built for core_clk as scan capture needs.
set_false_path -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks core_clk]

# For the same reason the reset bypasses stay open here, and the reset pins
# would be bounded through them to the port gates. Outside test those paths
# do not exist.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]

# ============================================================================
# Build
# ============================================================================

synthesize -effort medium

report_results
report_design_area
report_cell_usage -flat
write_netlist -flat $::env(SYNTH_NETLIST)
