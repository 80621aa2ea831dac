# ============================================================================
# write_handoff.tcl   Netlist, DEF, abstract and mode constraints
# ============================================================================

foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set out $::env(HANDOFF_DIR)

# One session writes one mode's constraints, or the layout views with the
# timing view of one corner, since views written with several corners
# loaded mix them.
if {[info exists ::env(HANDOFF_MODE)]} {
  read_sdc $::env(STAGE_SDC)
  write_sdc -no_timestamp $out/bas_$::env(HANDOFF_MODE).sdc
  exit
}

read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name bas_$::env(HANDOFF_CORNER) -cell_name bas $out/bas_$::env(HANDOFF_CORNER).lib

if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_verilog $out/bas.v
  write_def $out/bas.def
  write_abstract_lef -bloat_occupied_layers $out/bas.lef
}
