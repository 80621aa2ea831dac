# ============================================================================
# scan_reorder.tcl    Scan chain order by clock-tree branch and leaf
# ============================================================================

set block [ord::get_db_block]
set chains 16
set band [ord::microns_to_dbu 10]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc first_stage {inst} {
  regexp {(^|[./])meta(\\?\[|$|\$)} [$inst getName]
}

# A flop clocked through the test clock mux belongs to the pclk domain
proc pclk_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell getName] eq "u_pclk_mux.u_and_or"} {
      return 1
    }
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Chains as stitched
# ============================================================================

# The flop or port behind a scan input, through the buffers and inverter
# pairs that repair put in.
proc scan_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop [$inst getName]]
    }
    if {![is_repeater $inst]} {
      error "scan net [$net getName] is driven by [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The last flop of a chain, and the pin that leads to the scan output from
# the last net that serves nothing else. Moving a pin further back would
# take the flop's functional loads along to the new last flop.
proc chain_tail {block port} {
  set net [[$block findBTerm $port] getNet]
  set reader NULL
  set movable NULL
  set shared 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {$movable eq "NULL"} {
        error "$port is driven by a flop without a buffer"
      }
      return [list [$inst getName] $movable]
    }
    if {![is_repeater $inst]} {
      error "$port is driven by [$inst getName]"
    }
    set reader [$inst findITerm A]
    set net [$reader getNet]
    if {!$shared} {
      set movable $reader
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] > 1 || [llength [$net getBTerms]]} {
      set shared 1
    }
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr flop_count
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    error "scan flop [$inst getName] has no scan input"
  }
  lassign [scan_source $si_net] kind source
  if {$kind eq "port"} {
    set head($source) [$inst getName]
  } else {
    set follower($source) [$inst getName]
  }
}

set stitched {}
set traced 0
for {set k 0} {$k < $chains} {incr k} {
  if {![info exists head(scan_in\[$k\])]} {
    error "scan_in\[$k\] reaches no scan flop"
  }
  set chain [list $head(scan_in\[$k\])]
  while {[info exists follower([lindex $chain end])]} {
    lappend chain $follower([lindex $chain end])
  }
  lappend stitched $chain
  incr traced [llength $chain]
}
if {$traced != $flop_count} {
  error "chains hold $traced of $flop_count scan flops"
}

# ============================================================================
# Place of each flop in the tree
# ============================================================================

# Leaf net, the net above its buffer, and the clock gate (or the test clock
# mux) whose branch the leaf hangs on.
proc tree_place {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set parent ""
  set branch root
  set driver [net_driver $leaf]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
      set branch [$cell getName]
      break
    }
    set net [[$cell findITerm A] getNet]
    if {$parent eq ""} {
      set parent [$net getName]
    }
    set driver [net_driver $net]
  }
  if {$parent eq ""} {
    set parent [$leaf getName]
  }
  return [list [$leaf getName] $parent $branch]
}

proc link_kind {a b} {
  lassign $::scan_tree_place($a) leaf_a parent_a branch_a
  lassign $::scan_tree_place($b) leaf_b parent_b branch_b
  if {$leaf_a eq $leaf_b} { return leaf }
  if {$parent_a eq $parent_b} { return parent }
  if {$branch_a eq $branch_b} { return branch }
  return apart
}

array unset ::scan_tree_place
foreach chain $stitched {
  foreach name $chain {
    set inst [$block findInst $name]
    set ::scan_tree_place($name) [tree_place $inst]
    set box [$inst getBBox]
    set ::scan_location($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# ============================================================================
# Order within a chain
# ============================================================================

proc centre {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign $::scan_location($name) fx fy
    incr x $fx
    incr y $fy
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Groups in a snake through bands of 10 um, by their centres.
proc snake {groups band} {
  set keyed {}
  dict for {key names} $groups {
    lassign [centre $names] x y
    set row [expr {$y / $band}]
    lappend keyed [list $key $row [expr {$row % 2 ? -$x : $x}]]
  }
  set sorted [lsort -integer -index 2 $keyed]
  return [lmap item [lsort -integer -index 1 $sorted] { lindex $item 0 }]
}

proc chain_length {chain} {
  set length 0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    lassign $::scan_location($a) xa ya
    lassign $::scan_location($b) xb yb
    incr length [expr {abs($xa - $xb) + abs($ya - $yb)}]
  }
  return $length
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# Flops of one leaf stay together, leaves under one buffer next, and the
# branches of the clock gates one after the other.
proc tree_order {chain band} {
  set tree [dict create]
  foreach name $chain {
    lassign $::scan_tree_place($name) leaf parent branch
    dict lappend tree $branch $parent $leaf $name
  }
  set order {}
  set branches [dict create]
  dict for {branch entries} $tree {
    dict set branches $branch [lmap {parent leaf name} $entries { set name }]
  }
  foreach branch [snake $branches $band] {
    set parents [dict create]
    foreach {parent leaf name} [dict get $tree $branch] {
      dict lappend parents $parent $name
    }
    foreach parent [snake $parents $band] {
      set leaves [dict create]
      foreach {other leaf name} [dict get $tree $branch] {
        if {$other eq $parent} {
          dict lappend leaves $leaf $name
        }
      }
      foreach leaf [snake $leaves $band] {
        set flops [dict create]
        foreach name [dict get $leaves $leaf] {
          dict set flops $name [list $name]
        }
        lappend order {*}[snake $flops $band]
      }
    }
  }
  return $order
}

# ============================================================================
# Links
# ============================================================================

set report [open $::env(REPORTS_DIR)/4_scan_reorder.rpt w]
puts $report "Generated by flow/scan_reorder.tcl"
puts $report [format "%-6s %6s %22s %22s %16s" chain flops "links before" "links after" "wire um"]
puts $report [format "%-6s %6s %22s %22s %16s" "" "" "leaf/buf/gate/apart" "leaf/buf/gate/apart" "before/after"]
set totals [dict create]
set lengths {}
set rewired 0
set dropped_nets {}
for {set k 0} {$k < $chains} {incr k} {
  set old [lindex $stitched $k]
  lassign [chain_tail $block "scan_out\[$k\]"] old_last tail_reader
  if {$old_last ne [lindex $old end]} {
    error "scan_out\[$k\] is fed by $old_last, the chain ends on [lindex $old end]"
  }

  # The chain runs the way that keeps its ends nearest the scan ports'
  # buffers.
  set order [tree_order $old $band]
  set entry $::scan_location([lindex $old 0])
  set box [[$tail_reader getInst] getBBox]
  set exit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set reversed [lreverse $order]
  set forward_cost [expr {[distance $entry $::scan_location([lindex $order 0])] + [distance $::scan_location([lindex $order end]) $exit]}]
  set reverse_cost [expr {[distance $entry $::scan_location([lindex $reversed 0])] + [distance $::scan_location([lindex $reversed end]) $exit]}]
  if {$reverse_cost < $forward_cost} {
    set order $reversed
  }

  # As at stitching, the last flop that is neither a first stage nor in the
  # pclk domain moves to the end.
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    set inst [$block findInst [lindex $order $i]]
    if {![first_stage $inst] && ![pclk_domain $inst]} {
      break
    }
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  if {[llength $order] != [llength $old] || [lsort $order] ne [lsort $old]} {
    error "chain $k lost or gained flops in its new order"
  }
  lappend lengths [llength $order]

  array unset previous
  set previous([lindex $old 0]) ""
  foreach a [lrange $old 0 end-1] b [lrange $old 1 end] {
    set previous($b) $a
  }
  set in_net [[[$block findInst [lindex $old 0]] findITerm SI] getNet]

  # Each flop whose predecessor changes reads the new one's QN directly.
  # Repair buffers again what needs it.
  set want ""
  foreach name $order {
    if {$previous($name) ne $want} {
      set si [[$block findInst $name] findITerm SI]
      lappend dropped_nets [[$si getNet] getName]
      $si disconnect
      if {$want eq ""} {
        $si connect $in_net
      } else {
        $si connect [output_net $block [$block findInst $want] QN]
      }
      incr rewired
    }
    set want $name
  }
  if {[lindex $order end] ne $old_last} {
    lappend dropped_nets [[$tail_reader getNet] getName]
    $tail_reader disconnect
    $tail_reader connect [output_net $block [$block findInst [lindex $order end]] QN]
  }

  set before [dict create leaf 0 parent 0 branch 0 apart 0]
  set after $before
  foreach a [lrange $old 0 end-1] b [lrange $old 1 end] {
    dict incr before [link_kind $a $b]
  }
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    dict incr after [link_kind $a $b]
  }
  set wire_before [chain_length $old]
  set wire_after [chain_length $order]
  foreach kind {leaf parent branch apart} {
    dict incr totals before_$kind [dict get $before $kind]
    dict incr totals after_$kind [dict get $after $kind]
  }
  dict incr totals wire_before $wire_before
  dict incr totals wire_after $wire_after
  puts $report [format "%-6d %6d %22s %22s %16s" $k [llength $order] \
    [join [dict values $before] /] [join [dict values $after] /] \
    "[expr {$wire_before / [ord::microns_to_dbu 1]}]/[expr {$wire_after / [ord::microns_to_dbu 1]}]"]
}

# ============================================================================
# Repeaters left without readers
# ============================================================================

set removed 0
while {[llength $dropped_nets]} {
  set name [lindex $dropped_nets end]
  set dropped_nets [lrange $dropped_nets 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $readers]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend dropped_nets [$input getName]
  }
}

set micron [ord::microns_to_dbu 1]
set summary [format "scan reorder: %d chains, lengths %s, %d inputs rewired, %d repeaters removed" \
  $chains [lsort -integer -unique $lengths] $rewired $removed]
append summary [format "\nlinks on one leaf %d -> %d, under one buffer %d -> %d, one gate %d -> %d, apart %d -> %d" \
  [dict get $totals before_leaf] [dict get $totals after_leaf] \
  [dict get $totals before_parent] [dict get $totals after_parent] \
  [dict get $totals before_branch] [dict get $totals after_branch] \
  [dict get $totals before_apart] [dict get $totals after_apart]]
append summary [format "\nchain wire (flop to flop) %d um -> %d um" \
  [expr {[dict get $totals wire_before] / $micron}] [expr {[dict get $totals wire_after] / $micron}]]
puts $report $summary
close $report
puts $summary
