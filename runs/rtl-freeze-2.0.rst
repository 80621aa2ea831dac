.. ============================================================================
.. rtl-freeze-2.0.rst  RTL freeze of release 2.0 and its outline
.. ============================================================================

==========================
RTL freeze of release 2.0
==========================

The RTL of release 2.0 is frozen at commit 73f4946. It holds the fourteen
area-recovery changes of the specification, sections 14.2 and 14.8, whose
counts are recorded in ``runs/area-recovery-2.0.rst``. The last commit
before the freeze changes only comments. From here every RTL change needs
a reason from a report, a review or a failing test.

1 Netlist
=========

The flat synthesis of the frozen RTL (``make synth``, slow corner, flow
constraints) and the synthesis with unit boundaries kept (``make units``)
give the counts below.

===================================  ==============  ==============
Figure                               Release 1.1     Release 2.0
===================================  ==============  ==============
Cells, flat                          128,693         95,089
Flip-flops, flat                     27,211          21,281
Cells, boundaries kept               136,522         102,546
Standard-cell area (LEF sizes)       18,432 um2      13,846 um2
===================================  ==============  ==============

The goal of the sign-off configuration is at most 106,000 cells.

The flat count is 10.3% below it. The units with boundaries kept
are listed in the next table.

======================================  ===========  ===========  ==========
Unit                                    Release 1.1  Release 2.0  Flip-flops
======================================  ===========  ===========  ==========
bas_cholesky                            37,818       28,263       5,956
bas_lane_sched (own logic)              18,619       14,318       2,288
bas_lane (six)                          11,996       12,049       1,812
bas_backsub                             17,875       8,250        2,155
bas_ingress (own logic)                 8,542        6,715        2,055
bas_schur                               6,909        6,889        1,316
bas_pose_acc                            6,835        4,648        1,266
bas_egress                              6,437        3,318        893
bas_sram_256x64 (eighteen)              5,047        5,059        1,152
bas_weight_exp                          4,706        1,879        477
bas_bist_ctrl                           4,015 (4)    3,332 (1)    279
bas_apb                                 3,242        3,221        980
bas_pixbuf (own logic)                  2,652        2,646        433
bas_sram_256x128 (two)                  1,078        1,078        256
bas_pose_store, bas_ctrl, top           751          881          85
Total                                   136,522      102,546      21,403
======================================  ===========  ===========  ==========

2 Outline
=========

The outline is sized by ``flow/floorplan.py`` from the frozen netlist at
53% utilisation (standard cells, taps and macros over the core) and 2.5
to 1, with the core margins of release 1.1, and then fixed in the Makefile
(``DIE_OUTLINE``).

===================================  ===========================
Figure                               Value
===================================  ===========================
Standard cells                       95,069 (13,845.8 um2)
Taps                                 208.1 um2
Macros                               15,449.3 um2
Utilisation                          53.0%
Core                                 372.87 x 149.31 um
Die                                  377.19 x 153.63 um
Die area                             57,947.7 um2, against 60,000
===================================  ===========================

The die is 3.4% below the limit, and 13.8% smaller than the 67,190 um2 of
release 1.1.

3 Function and timing at the freeze
===================================

On the frozen RTL the locked testbench passes all twelve runs bit for
bit, with 56,901 cycles for the 256-pixel iteration (release 1.1: 57,681)
and 5,130 for BIST. The latencies are 4 cycles from the pixel-buffer
read address to the lane operand (limit 5) and 36 from the pixel-buffer
read to the depth increment (limit 36). Coverage is 99.3% of lines and
98.9% of branches, and 27 of 30 mutants and 17 of 20 control mutants are
caught (bars 26 and 14).

The first layout of the frozen netlist in this outline, with the floorplan
of ``runs/floorplan-2.0.rst``, reached global routing with a worst setup
slack of +27.7 ps in the flow's constraints at the slow corner and 9
one-track overflows. The weight unit's two-stage CORDIC loop was timed
after the clock tree of that layout in the functional constraints at the
slow corner (``make timing TIMING_STAGE=cts``, placement parasitics): the
worst register of the loop (``z_in``) has +131.0 ps of setup slack, and
the worst endpoint of the weight unit +107.4 ps, where a one-stage loop
was expected to miss (review row 28).

4 Not checked at the freeze
===========================

Equivalence, gate-level simulation, crossings and the sign-off timing of
each mode were not run on the frozen netlist before this record; they
run in the sign-off of the 2.0 layout.
