# ============================================================================
# handoff_layout.tcl  Netlists and abstract of the final layout
# ============================================================================

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# ============================================================================
# Netlists
# ============================================================================

# Fill, decap and tap cells have no logic. The netlist for simulation and
# equivalence leaves them out, and the physical netlist keeps every cell
# with its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $out/bas.v
write_verilog -remove_cells $physical $out/bas_logic.v

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "netlist cells: [llength [$block getInsts]], physical only: $removed"

# ============================================================================
# Abstract
# ============================================================================

# The supply pins are the M9 straps. The M8 mesh below them is made a pin
# too, so that the top can join the block on either layer, and the abstract
# takes pins from the ports alone, so the M8 straps go into the supply ports
# here. The database is not saved.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  set layer [[[ord::get_db] getTech] findLayer M8]
  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
      odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "no M8 straps on $name"
  }
  $bpin setPlacementStatus FIRM
  puts "supply pin $name: $straps M8 straps added"
}

write_abstract_lef -bloat_occupied_layers $out/bas.lef
