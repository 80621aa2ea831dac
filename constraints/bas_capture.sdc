# ============================================================================
# bas_capture.sdc     Scan capture at speed
# ============================================================================

set core_period 1111
set apb_clock   core_clk
source [file join [file dirname [info script]] bas_clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# Scan test: the test clock mux feeds the APB registers from core_clk, and
# the resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Capture cycle: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# bist_mode is static and held low in capture, so the memories take their
# functional inputs. BIST at speed is timed in the bist mode.
set_case_analysis 0 [get_ports bist_mode]

# The tester holds rst_n and presetn steady from launch to capture and
# strobes no output in between, so their paths through the open reset
# bypasses to the port gates are not timed at speed.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]

source [file join [file dirname [info script]] bas_interfaces.sdc]
