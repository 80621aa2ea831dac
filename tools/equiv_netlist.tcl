# ============================================================================
# equiv_netlist.tcl   Placed netlist for the equivalence check
# ============================================================================

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# ============================================================================
# Cells without logic
# ============================================================================

# Taps, fill and decaps have supply pins alone and no Liberty view, so they
# are left out rather than dropped silently by the checker.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

# ============================================================================
# Copy without scan outputs
# ============================================================================

# The source ties scan_out low, while the stitched chains drive it. The
# chain ends stay in the copy as internal nets.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
