# ============================================================================
# layout_picture.tcl  Small PNG of a layout from its DEF
# ============================================================================

read_lef $::env(LAYOUT_TECH)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and memories only: the supply mesh and the wires would hide them.
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} -display_option {{Misc/Detailed view} true} $::env(LAYOUT_PNG)
