# ============================================================================
# handoff_readback.tcl  Read one hand-off view back into the layout tool
# ============================================================================

set view $::env(HANDOFF_VIEW)
set file $::env(HANDOFF_FILE)
set faults 0

proc fault {message} {
  puts "READBACK FAULT $message"
  incr ::faults
}

# Ports of a netlist's top module, as {direction range name}
proc netlist_ports {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set ports {}
  foreach {line direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $text] {
    lappend ports [list $direction [string trim $range] $name]
  }
  return $ports
}

# Port names bit by bit
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
        lappend bits "$name\[$i\]"
      }
    } else {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

proc compare {what expected found} {
  set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
  set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra]} {
    fault "$what: missing [lrange $missing 0 5], extra [lrange $extra 0 5]"
  }
}

proc physical_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      incr count
    }
  }
  return $count
}

proc read_libraries {} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
}

proc read_cell_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

# The logic netlist with the cells' timing views, for constraints and
# parasitics
proc link_logic {} {
  read_libraries
  read_verilog $::env(HANDOFF_NETLIST)
  link_design bas
}

if {![file readable $file] || [file size $file] == 0} {
  error "missing or empty view $file"
}

if {![regexp {^(netlist|logic|abstract_\w+|sdc_\w+|spef_\w+)$} $view]} {
  error "unknown view $view"
}

# ============================================================================
# Physical netlist: every cell, linked against the cells' LEFs
# ============================================================================

if {$view eq "netlist"} {
  read_libraries
  read_cell_lefs
  puts "READBACK BEGIN $file"
  read_verilog $file
  link_design bas
  set cells [llength [[ord::get_db_block] getInsts]]
  set physical [physical_cells]
  if {$physical == 0} {
    fault "no fill, decap or tap cells"
  }

  # Only cells without logic may lack a timing view.
  set logic {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      dict set logic [$master getName] 1
    }
  }
  foreach name [dict keys $logic] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      fault "logic cell $name has no timing view"
    }
  }
  foreach supply {VDD VSS} {
    if {[[ord::get_db_block] findBTerm $supply] eq "NULL"} {
      fault "no supply port $supply"
    }
  }
  puts "netlist cells $cells physical $physical"
}

# ============================================================================
# Logic netlist: every cell has a timing view
# ============================================================================

# The cells' LEFs are read as well, so that a cell without a timing view
# is warned of, by name.
if {$view eq "logic"} {
  read_libraries
  read_cell_lefs
  puts "READBACK BEGIN $file"
  read_verilog $file
  link_design bas
  set cells [llength [get_cells *]]
  set physical [physical_cells]
  if {$physical} {
    fault "$physical fill, decap or tap cells"
  }
  puts "netlist cells $cells physical $physical"
}

# ============================================================================
# Abstract and timing model: a top that holds the block
# ============================================================================

if {[string match abstract_* $view]} {
  read_lef $::env(TECH_LEF)
  puts "READBACK BEGIN $file $::env(HANDOFF_LIBERTY)"
  read_lef $file
  read_liberty $::env(HANDOFF_LIBERTY)

  set ports [netlist_ports $::env(HANDOFF_NETLIST)]
  set top [file join $::env(HANDOFF_WORK) bas_top_$view.v]
  set handle [open $top w]
  puts $handle "module bas_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $handle "  [join $port { }];"
  }
  puts $handle "  bas u_bas ([join [lmap port $ports { set name [lindex $port 2]; string cat ".$name" "($name)" }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design bas_top

  set master [[ord::get_db] findMaster bas]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    error "no block bas in $file"
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach layer {M8 M9} {
        if {$layer ni $layers} {
          fault "supply pin [$mterm getName] has no $layer shape"
        }
      }
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  compare "supply pins" {VDD VSS} [lsort $supplies]
  set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
      fault "no obstruction on $layer"
    }
  }

  set bits [port_bits $ports]
  compare "LEF pins against the netlist" $bits [lsort $signals]
  set library [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
  compare "Liberty pins against the netlist" $bits [lsort [lmap pin [get_lib_pins $library/bas/*] {get_name $pin}]]

  # Every output has an arc, and registers clock the block's ports
  foreach port $ports {
    lassign $port direction range name
    if {$direction ne "output"} continue
    foreach pin [get_pins u_bas/$name*] {
      if {[llength [get_timing_edges -to $pin]] == 0} {
        fault "no arc to [get_full_name $pin]"
      }
    }
  }
  set checks [llength [get_timing_edges -from [get_pins u_bas/core_clk]]]
  if {$checks == 0} {
    fault "no arc from core_clk"
  }
  puts "abstract [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
        [llength $signals] signal pins, obstructions on [join $obstructed { }],\
        [llength [get_timing_edges -of_objects [get_cells u_bas]]] arcs"
}

# ============================================================================
# Mode constraints on the logic netlist
# ============================================================================

if {[string match sdc_* $view]} {
  link_logic
  puts "READBACK BEGIN $file"

  # The file stands alone: no sourced file, no procedure, and no path,
  # into the repository, the tools or anywhere else.
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    foreach {pattern what} [list {^\s*source\M} "sources a file" {\mproc\M} "defines a procedure" \
                                 {(^|[\s\{\["'])/[A-Za-z]} "names an absolute path" \
                                 [string map {. \\.} $::env(HANDOFF_ROOT)] "names the repository"] {
      if {[regexp $pattern $line]} {
        fault "line $number $what: [string range $line 0 80]"
      }
    }
  }
  close $handle

  read_sdc $file
  puts "constraints: [llength [all_clocks]] clocks"
}

# ============================================================================
# Parasitics on the logic netlist
# ============================================================================

if {[string match spef_* $view]} {
  link_logic
  puts "READBACK BEGIN $file"
  read_spef $file

  # Outputs that drive nothing have no wire, and so no parasitics.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "annotation report unparsed: $report"
  }
  if {$partial} {
    fault "$partial drivers partly annotated"
  }
  set dangling 0
  foreach {line name} [regexp -all -inline -line {^ +(\S+)$} $report] {
    # An output pin that repair left without a net has no loads either. The
    # timer warns (STA-0106) on the net lookup of such a pin, which the
    # read-back's verdict allows for this view alone.
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    if {[llength $loads]} {
      fault "driver $name without parasitics has [llength $loads] loads"
    } else {
      incr dangling
    }
  }
  if {$dangling != $unannotated} {
    fault "$unannotated unannotated drivers, $dangling of them listed"
  }
  puts "parasitics: [llength [get_nets *]] nets, $dangling outputs without a load and without parasitics"
}

# ============================================================================
# Verdict
# ============================================================================

if {$faults} {
  puts "READBACK FAIL $view: $faults faults"
  exit 1
}
puts "READBACK PASS $view"
