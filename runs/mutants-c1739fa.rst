.. ============================================================================
.. mutants-c1739fa.rst Mutant check after the lane slot removal
.. ============================================================================

=========================================
Mutant check after the lane slot removal
=========================================

The lane's accumulator slot registers were removed at commit c1739fa, since
the term table spaces every sum of a chain by exactly the adder latency and
never reads them. The mutant check was then run twice with the unchanged
seed, ``signoff run signoff/bas.toml --only bench,coverage,mutants -j 6``,
about 16 minutes each. Both runs gave the same verdicts.

1 Size
======

The figures below come from synthesis of the committed RTL before and after
the change.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Cells                          133,910      129,405
Flip-flops                     28,057       27,205
Cell area                      33,994.6     33,610.3 um2
Flip-flops of the six lanes    2,652        1,812
=============================  ===========  ===========

Each lane lost 140 flip-flops: 128 slot registers and 12 slot bits of its
side pipeline.

2 Mutants
=========

The draw changes with the RTL, so the survivors are not those of the run
on 8ccfc8d. The counts are listed below.

=====================  ==========  ==========  ====
Draw                   8ccfc8d     c1739fa     Bar
=====================  ==========  ==========  ====
All modules            25 of 30    26 of 30    26
Control logic          17 of 20    16 of 20    14
=====================  ==========  ==========  ====

Each survivor was traced to its cause. None can reach a port from an input
sequence, so none got a new test. Every proof of them ended undecided at
its time-out, so these are reasons, not proofs.

=======================================  =================================================
Survivor                                 Why no input sequence reaches a port
=======================================  =================================================
bas_pose_acc.sv:68, constant bit 0       a -0 stand-in that every adder input reads as -0
bas_fp32_rsqrt.sv:148, in_sign stuck 1   the sign of a zero input, which the pivot check
                                         never passes
bas_egress.sv:88, reset value inverted   rewritten in the first cycle after reset, while
                                         nothing can be taken
bas_fp32_add.sv:85, s1_sub stuck 1       the adder of 1.5 - x only ever subtracts
bas_ingress.sv:229, lost reset           weight_done is cleared at beat 0 of every group
                                         before it is read
bas_cholesky.sv:734, lost clear          entry 5 of the solution, which every solve
                                         rewrites because NKF is at least 1
bas_pose_acc.sv:98, lost reset           stale store writes, which START clears before
                                         any read
bas_ctrl.sv:193, compare stuck 1         the ingress holds no group outside accumulate
                                         and flush
=======================================  =================================================

Line and branch coverage stayed at 99.4% and 98.6% (2,101 of 2,114 lines,
1,055 of 1,070 branches). patience stays at 4: the bars are met, and a
higher value multiplies every tool's time-out. A longer proof of the
survivors was not run.
