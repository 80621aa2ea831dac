# ============================================================================
# store_clock.tcl     Pose store clocked with the pixel buffer's memories
# ============================================================================

# The pose store's memories hold their inputs 50 ps after the clock at both
# corners, and take their write data from registers two gates away. The
# tree reaches them at the end of its longest branch, after those
# registers, and hold repair padded the write data. The leaf buffer of each
# store memory stays beside the memory and takes its input from one level
# higher in the tree, which takes one buffer out of the store's branch.
#
# That buffer drives a long branch, and without it the store was clocked
# about 80 ps earlier at SS, 70 ps before its write-data registers and
# 30 ps before any other memory, which alone set the spread of the tree.
# Two small buffers of the store's own, beside its leaf buffer, give back
# about 36 ps, so that the store is clocked with the pixel buffer's
# memories, still some 25 ps ahead of the registers that write it.
set delay_cell BUFx2_ASAP7_75t_R
set delay_stages 2
set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
set delayed 0
foreach name {u_pose_store.u_store0.u_macro u_pose_store.u_store1.u_macro} {
  set memory [$block findInst $name]
  if {$memory eq "NULL"} {
    error "no memory $name"
  }
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf [clock_driver $net]
    set input [$leaf findITerm A]
    set parent [clock_driver [$input getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    incr moved
    set leaf_name [$leaf getName]
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set stage 1} {$stage <= $delay_stages} {incr stage} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $leaf_name/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${leaf_name}_delay -net_name [[$input getNet] getName]_delay
      [$input getNet] setSigType CLOCK
      incr delayed
    }
  }
}
if {$moved != 2} {
  error "pose store clock: $moved leaf buffers moved, 2 expected"
}
puts "pose store leaf buffers moved one tree level up: $moved, with $delayed delay buffers ahead of them"
