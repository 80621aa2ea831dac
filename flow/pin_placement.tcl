# ============================================================================
# pin_placement.tcl   Pins of the abstract
# ============================================================================

# The floorplan's pin script holds the edge constraints, which the floorplan
# check reads, and a fixed place for every signal pin in the order of the
# released pin map, so the IO placer has nothing left to move.
source $::env(FLOORPLAN_DIR)/pins.tcl
