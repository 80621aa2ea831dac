# ============================================================================
# pin_placement.tcl   Pins of the released abstract
# ============================================================================

# The edge constraints of the floorplan stay, so the floorplan check reads
# the same regions. Every signal pin is then fixed where release 1.0 put it,
# so the IO placer has nothing left to move and the abstract keeps its pin
# map whatever the placement of a later netlist.
source $::env(FLOORPLAN_DIR)/pins.tcl
source $::env(BAS_PIN_MAP)
