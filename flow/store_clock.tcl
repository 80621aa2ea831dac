# ============================================================================
# store_clock.tcl     Pose store clocked one tree level earlier
# ============================================================================

# The pose store's memories hold their inputs 50 ps after the clock at both
# corners, and take their write data from registers two gates away. The
# tree reaches them at the end of its longest branch, after those
# registers, and hold repair padded the write data. The leaf buffer of each
# store memory stays beside the memory and takes its input from one level
# higher in the tree, which takes one buffer out of the store's branch.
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
  }
}
puts "pose store leaf buffers moved one tree level up: $moved"
