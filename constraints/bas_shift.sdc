# ============================================================================
# bas_shift.sdc       Scan shift at 100 MHz
# ============================================================================

set core_period 10000
set apb_clock   core_clk
source [file join [file dirname [info script]] bas_clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# Scan test: the test clock mux feeds the APB registers from core_clk, and
# the resets come straight from the pins. scan_en stays free, so the shift
# paths and the functional paths of the same cycle are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bas_interfaces.sdc]
