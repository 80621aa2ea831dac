# ============================================================================
# check_stage.tcl     Constraints, placement and supplies of a stage
# ============================================================================

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)

set faults 0

# constraints
check_setup -verbose
report_checks -unconstrained -path_delay max -group_path_count 5 -format end

# legal placement, memories included
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  incr faults
}

# supplies reach every cell and memory
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply $net: $message"
    incr faults
  }
}

puts "stage faults: $faults"
if {$faults} {
  exit 1
}
