# ============================================================================
# report_timing.tcl   Setup and hold of a stage from its DEF
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Once the tree exists, the port budgets count from its mean arrival.
set built [expr {[info exists ::env(STAGE_CLOCKS)] && $::env(STAGE_CLOCKS) eq "propagated"}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 400 -format end > $::env(REPORT_DIR)/setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} > $::env(REPORT_DIR)/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORT_DIR)/hold_ends.rpt
