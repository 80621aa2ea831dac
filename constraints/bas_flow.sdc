# ============================================================================
# bas_flow.sdc        Synthesis and repair, test pins free
# ============================================================================

set core_period 1111

# test_mode is free, so the test clock mux passes both clocks to the APB
# registers, and the APB logic is built for core_clk as scan capture needs.
set apb_clock {pclk core_clk}
source [file join [file dirname [info script]] bas_clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# No case analysis: test_mode, scan_en and bist_mode stay free, so that the
# paths of all four modes are built and repaired together, the shift paths
# get hold repair, and the reset bypasses stay open. Sign-off holds the pins
# in each mode's own file.

# As in capture, the tester holds rst_n and presetn steady from launch to
# capture and strobes no output in between, so their paths through the
# open reset bypasses to the port gates are not timed at speed. Outside
# test the bypasses are closed and these paths do not exist.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]

source [file join [file dirname [info script]] bas_interfaces.sdc]

# ============================================================================
# APB ports
# ============================================================================

# Here the APB ports and presetn carry core_clk's budgets. Towards the pclk
# copies of the APB registers they would be read as crossings that no mode
# has: func times these ports on pclk and the scan modes on core_clk, and the
# core_clk copies of the same registers are timed here.
set_false_path -from [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn}] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_ports {prdata[*] pready pslverr irq}]

# The test inputs reach the pclk copies in no mode either: func and bist
# hold scan_en and bist_mode, and the scan modes clock the APB registers
# from core_clk. Left in, these paths counted from core_clk's mean arrival
# and failed by the whole latency of the tree.
set_false_path -from [get_ports {scan_en scan_in[*] bist_mode}] -to [get_clocks pclk]
