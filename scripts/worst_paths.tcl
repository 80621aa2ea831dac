# ============================================================================
# worst_paths.tcl     Worst paths of one mode at one corner
# ============================================================================

read_lef $::env(PATHS_TECH_LEF)
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# One line a path: check, slack, launch and capture clocks, start, end
set count $::env(PATHS_COUNT)
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -group_path_count $count -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    puts [format "PATH %s %.4f %s %s %s %s" $check $slack $launch $capture $start $end]
  }
}
