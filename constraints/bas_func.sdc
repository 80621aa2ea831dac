# ============================================================================
# bas_func.sdc        Functional mode
# ============================================================================

set core_period 1111
set apb_clock   pclk
source [file join [file dirname [info script]] bas_clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# Scan test off: the APB registers run on pclk and the reset synchronisers
# are in the path.
set_case_analysis 0 [get_ports test_mode]

# No scan shift outside test.
set_case_analysis 0 [get_ports scan_en]

# Memories on their functional inputs (the APB BIST_MODE bit is still timed).
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] bas_interfaces.sdc]
