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
