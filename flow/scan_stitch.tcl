# ============================================================================
# scan_stitch.tcl     Stitch the scan chains by placement region
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set columns 4
set rows [expr {$chains / $columns}]

# ============================================================================
# Scan flops by place
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops"
}

proc share {items parts index} {
  set count [llength $items]
  set first [expr {($count * $index) / $parts}]
  set last [expr {($count * ($index + 1)) / $parts - 1}]
  return [lrange $items $first $last]
}

# Columns west to east, then rows south to north within each column, with
# equal counts, so that chain lengths differ by one flop at most.
set regions {}
set by_x [lsort -integer -index 1 $flops]
for {set c 0} {$c < $columns} {incr c} {
  set first [expr {($total * $c * $rows) / $chains}]
  set last [expr {($total * ($c + 1) * $rows) / $chains - 1}]
  set column [lsort -integer -index 2 [lrange $by_x $first $last]]
  for {set r 0} {$r < $rows} {incr r} {
    lappend regions [share $column $rows $r]
  }
}

# ============================================================================
# Order within a region
# ============================================================================

# A snake through bands of 10 um keeps the links short.
set band [ord::microns_to_dbu 10]
proc snake {region band} {
  set keyed {}
  foreach flop $region {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  return [lmap flop $sorted { lindex $flop 0 }]
}

# The last flop of a chain drives scan_out, which functional mode times
# against core_clk. A synchroniser's first stage would carry its unsettled
# value there, and a flop clocked through the test clock mux (the pclk
# domain) would make a crossing, so the last flop that is neither moves to
# the end.
proc first_stage {inst} {
  regexp {(^|[./])meta(\\?\[|$|\$)} [$inst getName]
}

proc pclk_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getName] eq "u_pclk_mux.u_and_or"} {
      return 1
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc settle_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![first_stage $inst] && ![pclk_domain $inst]} {
      break
    }
  }
  return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
}

# ============================================================================
# Links
# ============================================================================

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set scan_enable [port_net $block scan_en]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set chain [snake [lindex $regions $k] $band]
  set chain [settle_end $chain]
  lappend lengths [llength $chain]

  # scan_in to the first flop
  [[lindex $chain 0] findITerm SI] connect [port_net $block "scan_in\[$k\]"]

  # each flop's QN to the next SI
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [lindex $chain [expr {$i - 1}]]
    [[lindex $chain $i] findITerm SI] connect [output_net $block $previous QN]
  }

  # The last QN reaches scan_out through a buffer. The port leaves the net
  # of the tie cell that held it low, and the tie goes once nothing reads it.
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set out_net [odb::dbNet_create $block "scan_chain_out_$k"]
  $bterm connect $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $readers] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    } else {
      # Synthesis shares the tie with other constant loads. The net would
      # keep the port's name, and a netlist written from the layout would
      # then short the port to the tie.
      $tie_net rename "scan_tie_$k"
    }
  }
  set last [lindex $chain end]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$out_buffer findITerm A] connect [output_net $block $last QN]
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation {*}[centre [list $last]]
  $out_buffer setPlacementStatus PLACED

  # scan_en reaches each chain through its own buffer, which repair then
  # extends into a tree.
  set enable_net [odb::dbNet_create $block "scan_en_chain_$k"]
  set enable_buffer [odb::dbInst_create $block $buffer "scan_en_buffer_$k"]
  [$enable_buffer findITerm A] connect $scan_enable
  [$enable_buffer findITerm Y] connect $enable_net
  foreach flop $chain {
    set se [$flop findITerm SE]
    $se disconnect
    $se connect $enable_net
  }
  $enable_buffer setLocation {*}[centre $chain]
  $enable_buffer setPlacementStatus PLACED
}
puts "scan chains: $chains, lengths [lsort -integer -unique $lengths]"
