=====================================
First synthesis at six lanes
=====================================

The complete RTL was synthesised once at LANES = 6 with the unit boundaries
kept, to count cells by unit and to settle the lane count. The RTL was the
snapshot from which the first placement was made (``runs/place-66873c7.rst``),
synthesised at the slow corner with the functional constraints.

1 Cells by unit
===============

The count came to 135,897 cells with the boundaries kept (133,351 flat),
27,245 of them registers. The table below lists the units.

=====================================================  ========  ========
Unit                                                   Cells     Plan
=====================================================  ========  ========
bas_cholesky                                           36,391
bas_backsub                                            16,823    12,500
                                                                 (both)
bas_lane_sched (own logic)                             18,641
6 x bas_lane                                           14,051    18,500
                                                                 (both)
bas_ingress with bas_weight_exp                        11,791    6,500
18 + 2 macro wrappers                                  8,922
4 x bas_bist_ctrl                                      3,991     8,000
                                                                 (both)
bas_schur                                              6,572
bas_pose_acc                                           5,617     8,500
                                                                 (both)
bas_egress                                             6,472
bas_apb                                                3,298
bas_pixbuf, bas_pose_store, bas_ctrl, top              3,328     2,500
Total                                                  135,897   56,500
=====================================================  ========  ========

2 Diagnosis
===========

The count is 2.7 times the estimate of about 50,000. The Cholesky unit holds
the inverse diagonal, the current column, the solution and a two-row fetch
buffer in flip-flops (8,160 registers), where the plan assumed it would
stream from the pose store. The lane schedule's operand multiplexers select
among 35 to 99 sources of 16 bits for every lane, and the back-substitution
keeps its own adder tree and the pixel words in flight for its 32-cycle
path. No function was cut or padded to move the figure.

3 Lane count
============

LANES takes 4, 6 or 8, and the value nearest 50,000 cells among those that
keep the 256-pixel iteration within 60,000 cycles is chosen. Four lanes
cost 192 cycles a pixel, so the accumulation alone takes 49,152 cycles, and
with the solve of about 19,500 cycles the iteration passes 60,000. Six and
eight lanes both meet the budget, and six has fewer cells, so LANES stays
at 6. Eight lanes were not synthesised. The workload run at six lanes
measures 57,681 cycles (commit 3a3dc0e).

4 Not checked
=============

Four and eight lanes were not synthesised, so their cell counts are not
measured. The figures above are synthesis counts before scan, placement
buffers and the clock tree.
