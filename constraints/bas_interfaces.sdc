# ============================================================================
# bas_interfaces.sdc  Port drivers, loads and budgets
# ============================================================================

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Where both
# clocks reach the APB registers (the flow), the APB ports take core_clk's
# budget, which is the tighter one and covers pclk's.
source /opt/signoff/sdc.tcl
set apb_port_clock [expr {"core_clk" in $apb_clock ? "core_clk" : "pclk"}]
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival $apb_port_clock]

# In shift the 40% share of the slow clock exceeds the stream budgets, and
# the larger one binds.
set core_share [expr {0.4 * $core_period}]
set apb_share  [expr {0.4 * [get_property [get_clocks $apb_port_clock] period]}]
set obs_budget [expr {max(500.0, $core_share)}]
set inc_budget [expr {max(550.0, $core_share)}]

# ============================================================================
# Observation stream
# ============================================================================

set obs_inputs [get_ports {obs_tdata[*] obs_tvalid obs_tlast}]
set_input_delay  {*}$core_outside -max $obs_budget $obs_inputs
set_input_delay  {*}$core_outside -min 0           $obs_inputs
set_output_delay {*}$core_outside -max $obs_budget [get_ports obs_tready]
set_output_delay {*}$core_outside -min 0           [get_ports obs_tready]

# ============================================================================
# Increment stream
# ============================================================================

set inc_outputs [get_ports {inc_tdata[*] inc_tvalid inc_tlast}]
set_input_delay  {*}$core_outside -max $inc_budget [get_ports inc_tready]
set_input_delay  {*}$core_outside -min 0           [get_ports inc_tready]
set_output_delay {*}$core_outside -max $inc_budget $inc_outputs
set_output_delay {*}$core_outside -min 0           $inc_outputs

# ============================================================================
# APB
# ============================================================================

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$apb_outside -max $apb_share $apb_inputs
set_input_delay  {*}$apb_outside -min 0          $apb_inputs
set_output_delay {*}$apb_outside -max $apb_share $apb_outputs
set_output_delay {*}$apb_outside -min 0          $apb_outputs

# ============================================================================
# Scan and BIST
# ============================================================================

set test_inputs [get_ports {scan_en scan_in[*] bist_mode}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay  {*}$core_outside -max $core_share $test_inputs
set_input_delay  {*}$core_outside -min 0           $test_inputs
set_output_delay {*}$core_outside -max $core_share $test_outputs
set_output_delay {*}$core_outside -min 0           $test_outputs

# bist_start passes a two-stage synchroniser. One core_clk period bounds its
# wire to the first stage, and hold has no meaning for an asynchronous pin.
# Its delay names the clock alone: a reference pin would add the tree's
# latency to a bound that ignores it.
set_input_delay 0 -clock core_clk [get_ports bist_start]
set_max_delay 1111 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# ============================================================================
# Resets
# ============================================================================

# rst_n and presetn are asynchronous and pass their domain's two-stage
# synchroniser: one core_clk period bounds the wire to the first stage, and
# hold has no meaning. Their delays name the clock alone, as for bist_start.
# Outside test, case analysis on test_mode closes the reset bypasses, so the
# first stage is the pins' only endpoint. In the scan modes, and in the flow
# where test_mode is free, the synchronisers are bypassed and the pins reset
# the registers directly, so they are timed as inputs on core_clk.
set reset_inputs [get_ports {rst_n presetn}]
if {$apb_clock eq "pclk"} {
  set_input_delay 0 -clock core_clk [get_ports rst_n]
  set_input_delay 0 -clock pclk     [get_ports presetn]
  set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs
} else {
  set_input_delay {*}$core_outside -max $core_share $reset_inputs
  set_input_delay {*}$core_outside -min 0           $reset_inputs
}
