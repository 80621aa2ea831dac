==========================================
Placement with the flow constraints
==========================================

Synthesis and every repair now read ``constraints/bas_flow.sdc``, which
leaves test_mode, scan_en and bist_mode free. Both clocks then reach the APB
registers through the test clock mux, the reset bypasses stay open, and the
APB ports carry core_clk's budget. The RTL was that of commit 8d68f35.
Sign-off reads the four mode files, in which capture now holds bist_mode
at 0.

1 Diagnosis
===========

With the functional constraints alone, capture missed by about 900 ps
before repair. The APB ports, budgeted at 40% of 1.111 ns in capture, ran
through APB logic that synthesis and repair had built for pclk, and
bist_mode, free in capture, fanned out to every BIST multiplexer of the
memory wrappers.

2 Result
========

The figures below were read by OpenROAD from the placed DEF
(``flow/report_timing.tcl``), slow corner for setup and fast corner for
hold, with the constraint files as they stand now (the reset exception of
section 3 included).

=========  ==========  ===========  ==========
Mode       Setup WNS   Setup TNS    Hold WNS
=========  ==========  ===========  ==========
flow       -77.3 ps    -4.43 ns     +7.8 ps
func       -77.3 ps    -4.10 ns     +7.8 ps
shift      +778.2 ps   0            +7.8 ps
capture    -77.3 ps    -4.39 ns     +7.8 ps
bist       -77.3 ps    -4.10 ns     +9.5 ps
=========  ==========  ===========  ==========

The worst endpoints in every at-speed mode are the same RTL paths:
``u_egress.dep_space[5]`` (-77.3 ps) and the CORDIC stages
``u_ingress.u_weight_exp.g_iteration[*].x_in`` (-67.6 ps). Capture no
longer adds misses of its own.

Synthesis gave 129,891 cells (27,256 registers), and the core came to
399.3 x 159.8 um.

3 Reset pins in capture
=======================

The layout tool's timer showed, on the same placement, capture at -239.4 ps
on ``rst_n`` to ``obs_tready``, -177.3 ps to ``inc_tvalid`` and -27.4 ps
from ``presetn`` to ``pready``. In test mode these paths run from the reset
pin through the open bypass to the port gates, with 137 ps left between the
two port budgets. The tester holds the reset pins steady from launch to
capture, so ``set_false_path -from {rst_n presetn} -to [all_outputs]`` was
added to capture and to the flow constraints, with that reason. Outside test
the bypasses are closed and the paths do not exist.

4 Timer
=======

The layout tool's timer reported func at -130.4 ps on
``u_lane_sched.u_schur.u_recip.u_product.s1_low[35]``, where the flow
constraints gave +25.3 ps on the same endpoint. With the cells, loads and
slews of the path unchanged, the cell delays were larger in func, and the
case analysis on scan_en alone caused it. OpenROAD gives +30.1 ps on that
path in both files. Stage timing is therefore read by OpenROAD from the
DEF.

5 Not checked
=============

No clock tree, no routing and no sign-off timing were run on this
placement. The early sign-off run (``--early``), started before the reset
exception was added, passed its five groups (lock, placement, exceptions,
constrained, sdc) with SIGNOFF PARTIAL.
