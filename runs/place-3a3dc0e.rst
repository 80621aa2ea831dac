=====================================
Placement of the RTL fixes (3a3dc0e)
=====================================

Commit 3a3dc0e shortens the three RTL paths that missed in
``runs/place-66873c7.rst``: the adder forms both exponent differences in
parallel, the CORDIC of the weight exponential runs one iteration a stage,
the egress takes its free-entry count from registers, and the pose
accumulator registers the store word before its adders. The design was
synthesised and placed from an empty folder by ``make ci-flow``, with the
flow constraints (without the APB port cut of ``runs/cts-apb-ports.rst``,
which came later).

1 Result
========

The figures below were read by OpenROAD from the placed DEF
(``flow/report_timing.tcl``), slow corner for setup and fast corner for
hold, with the constraint files as they stand now.

=========  ==========  ===========  ==========
Mode       Setup WNS   Setup TNS    Hold WNS
=========  ==========  ===========  ==========
flow       -46.0 ps    -1.28 ns     +1.6 ps
func       -40.5 ps    -0.25 ns     +1.6 ps
shift      +783.3 ps   0            +1.6 ps
capture    -46.0 ps    -1.20 ns     +1.6 ps
bist       -40.5 ps    -0.25 ns     +1.6 ps
=========  ==========  ===========  ==========

The following table compares the functional mode with the placement of
8d68f35 under the same constraints and timer.

==========================  ================  ================
Figure                      8d68f35           3a3dc0e
==========================  ================  ================
func setup WNS              -77.3 ps          -40.5 ps
func setup TNS              -4.10 ns          -0.25 ns
capture setup WNS           -77.3 ps          -46.0 ps
Cells after synthesis       129,871           133,993
Cell area after synthesis   18,358 um2        18,869 um2
Core                        399.3 x 159.8 um  402.4 x 160.9 um
==========================  ================  ================

2 Remaining paths
=================

In func the worst endpoints are ``u_pose_acc.g_adder[0].u_add.s2_sum[26]``
(-40.5 ps) and the CORDIC stages ``g_iteration[7].x_in[21]`` (-33.9 ps).
Capture adds ``u_lane_sched.row[144]`` (-46.0 ps) and ``u_apb.prdata[1]``
(-39.8 ps). These are within what the repair after the clock tree closed
(``runs/grt-3a3dc0e.rst``).

3 Checks
========

In the same ``make ci-flow`` run the stage check found no unconstrained
endpoint, no constraint that names nothing, a legal placement and both
supplies connected. The floorplan and scan check passed (16 chains of 1,753
to 1,754 flops), the SLVT share was 5.0%, the early sign-off run gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passed, and the equivalence check of the placed netlist against the RTL,
with scan_en and test_mode at 0, ended EQUIVALENT. The run took 17.7
minutes on 4 threads.

4 Not checked
=============

The hold figures are at placement, before any hold repair. The check
reported one input without a delay (test_mode, free and static in the
flow) and 573 APB registers with two clocks, as the flow constraints
intend.
