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

source [file join [file dirname [info script]] bas_interfaces.sdc]
