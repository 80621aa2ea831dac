# ============================================================================
# layout_picture.tcl  Small PNG of a layout from its DEF
# ============================================================================

read_lef $::env(LAYOUT_TECH)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and memories only: the supply mesh and the wires would hide them.
# The decap cells are spacers in the ASAP7 LEF, so hiding the fill class
# hides them as well. Cells narrower than a pixel are drawn only in the
# detailed view.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(LAYOUT_PNG)
