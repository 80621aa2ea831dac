# ============================================================================
# bas_clocks.sdc      Clocks, derates and clock crossings
# ============================================================================

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# APB clock
# ============================================================================

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ============================================================================
# Test clock mux
# ============================================================================

# The cells that a port reaches through buffers and inverters alone, each
# with the input pins that it is reached at.
proc port_loads {port} {
  set found {}
  # A port's net carries the port's name in a flat layout.
  set nets [get_nets -quiet $port]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {[llength $lib_cell] && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        dict lappend found [get_full_name $cell] $pin
      }
    }
    set nets $next
  }
  return $found
}

# The test clock mux is built with a redundant term, through which case
# analysis on test_mode does not stop the unselected clock. That clock is
# stopped at the mux output, the one cell that both clock ports reach, so
# the APB registers see pclk outside test and core_clk in the scan modes.
# The flow leaves test_mode free and names both clocks, and neither stops.
if {[llength $apb_clock] == 1} {
  set core_loads [port_loads core_clk]
  set mux_outputs {}
  dict for {name pins} [port_loads pclk] {
    if {[dict exists $core_loads $name]} {
      lappend mux_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
    }
  }
  set unselected [expr {$apb_clock eq "pclk" ? "core_clk" : "pclk"}]
  if {[llength $mux_outputs]} {
    set_sense -type clock -stop_propagation -clocks [get_clocks $unselected] $mux_outputs
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Crossings between core_clk and pclk
# ============================================================================

# Every crossing is a held request or held data behind a two-stage
# synchroniser. One core_clk period bounds the skew between the bits of a word
# and keeps the synchroniser's settling time, and hold does not apply between
# asynchronous clocks.
if {"pclk" in $apb_clock} {
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
}
