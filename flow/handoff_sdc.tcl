# ============================================================================
# handoff_sdc.tcl     One mode's constraints resolved on the final layout
# ============================================================================

# Both corners are loaded so that the reference pins of the port budgets
# suit either corner. No timing view is written here.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# The budgets count from the mean clock arrival of the built tree, so the
# routed wires are extracted before the constraints are read.
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The driving cell loses the name of its slow library, so that the file
# reads with either corner's libraries alone.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set handle [open $::env(HANDOFF_SDC) w]
puts -nonewline $handle $text
close $handle
puts "driving cells without library: $count"
