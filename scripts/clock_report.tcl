# ============================================================================
# clock_report.tcl    Clock insertion delay and skew of a routed layout
# ============================================================================

read_lef $::env(CLOCK_TECH_LEF)
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Latency at the register clock pins of each clock
foreach clock {core_clk pclk} {
  puts "CLOCK $clock registers [llength [all_registers -clock $clock]]"
  report_clock_latency -clock $clock
}
