==============================================
Placement of the first full netlist (66873c7)
==============================================

The RTL of commit 66873c7 was synthesised and placed with the functional
constraints (``constraints/bas_func.sdc``) read by synthesis and by every
repair. This run set the floorplan that later runs keep, and showed that the
remaining setup misses lie in the RTL and not in the floorplan.

1 Result
========

The figures below come from the layout tool's timer
(``flow/report_timing.tcl`` as it then stood) on the placed database, slow
corner for setup and fast corner for hold, functional constraints.

=========================  ==================
Figure                     Value
=========================  ==================
Cells after synthesis      133,331
Cell area after synthesis  18,546 um2
Core                       400.5 x 160.1 um
Setup WNS / TNS            -67.2 ps / -771 ps
Hold WNS                   +8.7 ps
Trial global route         371 overflowing gcell edges (M4 155, M6 151)
=========================  ==================

2 Failing paths
===============

The worst endpoints at placement are listed in the following table.

=============================================================  ========
Endpoint                                                       Slack
=============================================================  ========
``u_pose_acc.g_adder[0].u_add.s1_shift[0]``                    -67.2 ps
``u_pose_acc.g_adder[0].u_add.s1_shift[3]``                    -58.0 ps
``u_ingress.u_weight_exp.g_iteration[13].x_in[21]``            -46.2 ps
``u_ingress.u_weight_exp.g_iteration[13].x_in[17]``            -43.5 ps
=============================================================  ========

The first two lie in the alignment shift of the FP32 adder and the next in
the CORDIC iteration of the weight exponential. Both are logic depth in the
RTL, which placement repair cannot remove, so the fix was handed to the RTL
(``bas_fp32_add.sv``, ``bas_weight_exp.sv``, and the free-entry count in
``bas_egress.sv``).

3 Not checked
=============

The scan and BIST modes were not reported in this run. Timed in capture
mode, the same flow missed by about 900 ps before repair, since only the
functional mode was repaired. That led to the flow constraints of
``runs/place-flow-sdc.rst``. No timing of this run was read by OpenROAD.
