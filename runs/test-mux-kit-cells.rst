.. ============================================================================
.. test-mux-kit-cells.rst Test clock mux and reset bypasses from kit cells
.. ============================================================================

=================================================
Test clock mux and reset bypasses from kit cells
=================================================

The test clock mux (``bas_clock_mux``) and the reset bypasses of both reset
synchronisers (``bas_reset_sync``) were written as generic RTL. Synthesis
built each with a redundant consensus term, through which case analysis on
test_mode neither stopped the unselected clock nor closed the bypass. The
constraints therefore searched the netlist for the cells that both clock
ports reach (``set_sense -stop_propagation``) and for the bypass pins that a
reset port reaches (``set_disable_timing``), and the clock tree step looked
for the one cell that reads both clock ports.

1 Fix
=====

Commit c1739fa builds the mux from an INVx1 and an AO22x1 (``u_select_invert``,
``u_and_or``) and each bypass from two INVx1 and an AO22x1 (``u_reset_invert``,
``u_test_invert``, ``u_bypass``), instantiated in the wrappers. Synthesis
and the layout flow keep them under their names (dont-touch), so case
analysis on test_mode acts on the kit cells' own functions in every tool.
The search procedure and its uses were deleted from the constraints, and
``flow/pre_cts.tcl`` finds the mux as ``u_pclk_mux.u_and_or``.

2 Results
=========

The case analysis was read on the synthesised netlist and on the placed
DEF, in OpenROAD and in the layout tool, with the func and capture
constraints. The next table lists what each mode saw.

===============================================  ===================  ======================
Figure                                           func                 capture
===============================================  ===================  ======================
Clock at the mux output                          pclk only            core_clk only
Registers reached by core_clk                    27,225, none of the  all 27,225 and the 573
                                                 573 APB registers    APB registers
Paths from rst_n or presetn through the bypass   none                 present
===============================================  ===================  ======================

In func each reset pin's only register endpoint is the first stage of its
synchroniser. On the netlist of the previous commit with the new
constraints, both clocks reached the 573 APB registers and rst_n reached
registers through the bypass, so the reading can fail.

The placed netlist was proved equal to the RTL (equivalence of the placed
netlist, 38 s), the early sign-off run on the placed DEF passed the sdc,
constrained and exceptions checks, and the testbench passed all twelve
runs. Placement slack in the mode files did not change in a way that
traces to these cells. Their share of the whole sign-off run is in the
release record.
