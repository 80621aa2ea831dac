# ============================================================================
# memory_regions.tcl  Placement regions of the memory data paths
# ============================================================================

# Each pair's wrappers keep their read-data registers and their test and
# write-data multiplexers at the mouth of the pair's channel. The pixel
# buffer's own registers, its bank select and the cells that fan its write
# data and addresses out to more than one pair lie in the centre band below
# the north row, so that no data route crosses a memory. Synthesis leaves
# the multiplexers without names of their own, so they are found from the
# named registers and memories: a cell joins a region when every load of
# its output lies in the region or on its memories. The centre band holds
# one select box for each pair of columns.
source $::env(FLOORPLAN_DIR)/regions.tcl
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# Logic inputs of a cell, without clock and scan pins
proc data_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells on the outputs of a cell
proc load_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend cells [$load getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Pair of the wrapper that drives a net. The read data leave a wrapper
# through inverters that also feed its self-test and lie in no region, so
# cells of one input are passed through.
proc net_pair {pair_of net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set cell [driver $net]
    if {$cell eq "NULL"} {
      return {}
    }
    if {[dict exists $pair_of $cell]} {
      return [list [dict get $pair_of $cell]]
    }
    set inputs [data_nets $cell]
    if {[llength [lsort -unique $inputs]] != 1} {
      return {}
    }
    set net [lindex $inputs 0]
  }
  return {}
}

# Fan-in of the members (a dict of instances) that feeds nothing else. The
# memories count as loads of a region but are no members.
proc add_fan_in {members loads} {
  set added 1
  while {$added} {
    set added 0
    set nets {}
    foreach inst [concat [dict keys $members] $loads] {
      lappend nets {*}[data_nets $inst]
    }
    foreach net [lsort -unique $nets] {
      set cell [driver $net]
      if {$cell eq "NULL" || [dict exists $members $cell] || [is_register $cell]} continue
      if {[llength [$net getBTerms]] > 0} continue
      set inside 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $members $load] && $load ni $loads} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict set members $cell 1
        set added 1
      }
    }
  }
  return $members
}

proc make_region {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0
  dict for {inst -} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set density [expr {double($area) / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "region %-16s %5d cells, %6.1f um2 in %6.1f um2 (%.0f%%)" $name [dict size $members] \
    [expr {double($area) / $dbu / $dbu}] [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}] [expr {100 * $density}]]
  if {$density > 0.9} {
    error "region $name cannot hold its cells"
  }
}

# ============================================================================
# Channel mouths
# ============================================================================

# registers of each wrapper and of the pixel buffer itself
set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_pixbuf\.u_bank\d_col\d|u_pose_store\.u_store\d)\.} [$inst getName] -> wrapper]} {
    dict lappend registers $wrapper $inst
  } elseif {[regexp {^u_pixbuf\.[^.]+$} [$inst getName]]} {
    dict lappend registers u_pixbuf $inst
  }
}

set wrapper_cells {}
set memories {}
set pair_of {}
dict for {name box} $region_boxes {
  if {![string match read,* $name]} continue
  lassign [split $name ,] - kind index pair
  if {$kind eq "bank"} {
    set prefixes [list u_pixbuf.u_bank${index}_col[expr {2 * $pair}] u_pixbuf.u_bank${index}_col[expr {2 * $pair + 1}]]
  } else {
    set prefixes {u_pose_store.u_store0 u_pose_store.u_store1}
  }

  set members {}
  set loads {}
  foreach prefix $prefixes {
    set macro [$block findInst $prefix.u_macro]
    if {$macro eq "NULL"} {
      error "no memory $prefix.u_macro"
    }
    lappend loads $macro
    if {[dict exists $registers $prefix]} {
      foreach inst [dict get $registers $prefix] {
        dict set members $inst 1
      }
    }
  }
  if {[dict size $members] == 0} {
    error "no read-data registers for $name"
  }
  set members [add_fan_in $members $loads]
  make_region $block [string map {, _} $name] $box $members
  set wrapper_cells [dict merge $wrapper_cells $members]
  lappend memories {*}$loads
  if {$kind eq "bank"} {
    foreach inst [concat [dict keys $members] $loads] {
      dict set pair_of $inst $pair
    }
  }
}

# ============================================================================
# Centre band
# ============================================================================

set members {}
foreach inst [dict get $registers u_pixbuf] {
  dict set members $inst 1
}
if {[lsearch -glob [lmap inst [dict keys $members] { $inst getName }] u_pixbuf.rd_data*] < 0} {
  error "no transport register u_pixbuf.rd_data"
}

# The cells that feed only the wrappers and these registers are the bank
# select and the fan-out of the write data and addresses.
set members [add_fan_in [dict merge $members $wrapper_cells] $memories]
dict for {inst -} $wrapper_cells {
  dict unset members $inst
}

# Pair of each member: that of the wrappers whose read data reach it, else
# that of all its loads. Cells of several pairs or of none, the control
# registers among them, go to the middle pair's box.
set changed 1
while {$changed} {
  set changed 0
  dict for {inst -} $members {
    if {[dict exists $pair_of $inst]} continue
    set pairs {}
    foreach net [data_nets $inst] {
      lappend pairs {*}[net_pair $pair_of $net]
    }
    set pairs [lsort -unique $pairs]
    if {[llength $pairs] == 1} {
      dict set pair_of $inst [lindex $pairs 0]
      set changed 1
    } elseif {[llength $pairs] > 1} {
      dict set pair_of $inst all
      set changed 1
    }
  }
}

set changed 1
while {$changed} {
  set changed 0
  dict for {inst -} $members {
    if {[dict exists $pair_of $inst]} continue
    set pairs {}
    foreach load [load_cells $inst] {
      if {![dict exists $pair_of $load]} {
        set pairs unknown
        break
      }
      lappend pairs [dict get $pair_of $load]
    }
    if {$pairs eq "unknown"} continue
    set pairs [lsort -unique $pairs]
    dict set pair_of $inst [expr {[llength $pairs] == 1 ? [lindex $pairs 0] : "all"}]
    set changed 1
  }
}

set boxes {0 {} 1 {} 2 {}}
dict for {inst -} $members {
  set pair [expr {[dict exists $pair_of $inst] ? [dict get $pair_of $inst] : "all"}]
  if {$pair eq "all"} {
    set pair 1
  }
  dict set boxes $pair $inst 1
}
dict for {pair cells} $boxes {
  make_region $block select_$pair [dict get $region_boxes select,$pair] $cells
}
