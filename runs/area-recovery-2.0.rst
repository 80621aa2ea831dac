.. ============================================================================
.. area-recovery-2.0.rst   RTL changes of release 2.0 against their budgets
.. ============================================================================

=====================================
Area recovery of release 2.0, the RTL
=====================================

Release 2.0 keeps the function of release 1.1 and must synthesise to at
most 106,000 cells at six lanes, with a die of at most 60,000 um2. The plan
and its cell budget are in the specification, section 14. Each change was
made alone on the RTL of the one before, and after each the locked
testbench ran all twelve runs, the synthesis with unit boundaries kept
(``make units``) was read against the change's budget line, and the
changed unit was checked for 900 MHz in the synthesis estimate. The
baseline is the release 1.1 RTL: 136,522 cells with boundaries kept and
128,693 flat (``runs/synth-units-1.1.rst``).

1 Changes against their budget lines
====================================

The following table gives each change in the order in which it landed on
main, with its budget line and the measured change of the units that it
touches, with boundaries kept. A count of one unit moves by up to about
1,000 cells between syntheses of the same RTL, because the synthesis
trades the slack left on its paths for area, so the figures of one change
are good to about that much. The totals at the foot are single runs on
main.

=========================================  ========  ========  ============================================
Change                                     Budget    Measured  Why it differs
=========================================  ========  ========  ============================================
Weight unit, iterative CORDIC loop         -4,000    -2,472    The 20 pipelined stages held 2,963 cells,
                                                               so even removing them all could not reach
                                                               the line. The range reduction stays.
Back-substitution on the Cholesky unit's   -4,500    -5,232    The six adders go (-5,998), their operand
two adders                                                     selection is added (+766 in the Cholesky
                                                               unit, of which +164 at the adders).
Inverse diagonal in the pose store         -5,500    -5,610
Solution through one port                  -2,500    -1,379    The read side held 3,559 cells, and 1,536
                                                               of them are the inverters behind the
                                                               flip-flops, which stay.
Egress reads pose beats from the store     -1,500    -670      The 12-way selection held 661 cells.
Lane schedule, fixed source subsets        -6,000    -4,234    Each lane must read the weighted rows of
                                                               its entry rows and the Jacobian and cross
                                                               terms of its columns, at least 55 sources
                                                               a lane. The generator reached 66 (398 in
                                                               all, against 704).
BF16 solution copy replaced by a read      -3,300    -3,561    Added after the six above left 109,129
of one keyframe a cycle                                        flat. Measured in the back-substitution;
                                                               the Cholesky unit's change is within the
                                                               noise.
Egress depth buffer of 16 entries          -2,500    -2,537    Added with the row above.
=========================================  ========  ========  ============================================

2 Totals
========

The table below gives the count of main after each group of changes, with
boundaries kept and flat. The flat counts come from the synthesis of the
layout flow (``make synth``), the others from ``make units``.

==========================================================  ==========  ==========  ===========
RTL                                                         Kept        Flat        Flip-flops
                                                                                    (flat)
==========================================================  ==========  ==========  ===========
Release 1.1 (baseline)                                      136,522     128,693     27,211
Weight unit                                                 134,864
Weight unit, back-substitution, Cholesky and egress         122,411
The six planned changes                                     115,932     109,129     23,903
The eight changes                                           110,716     103,826     22,522
==========================================================  ==========  ==========  ===========

The six planned changes missed the goal of 106,000 by 3,129 cells, so two
further removals were taken from the baseline record: the back-substitution's
BF16 copy of the solution (3,542 cells) and half of the egress's depth
buffer, which was sized for 32 entries where at most 12 reads are in flight.
With them the flat count is 103,826, 2.1% below the goal, short of the
margin of 3% that the plan asks for.

The outline is sized from the standard-cell area. The flat netlist of the
eight changes holds 14,893 um2 of standard cells by their LEF sizes (0.1435
um2 a cell). With about 240 um2 of taps and 15,449 um2 of macros at 53%,
the core comes to about 57,700 um2, and at 2.5 to 1 with the margins of the
released floorplan the die to about 60,000 um2, exactly the limit. More
area is therefore taken out before the RTL freeze.

3 Function and timing after each change
=======================================

Every change passed all twelve runs of the locked testbench, bit for bit.
The figures of the runs on main are listed below.

==========================================================  ================  =========  ========  =========  ============
RTL on main                                                 iteration_cycles  bist       Latency   Coverage   Mutants
                                                                              cycles     op / inc  lines /    all /
                                                                                                   branches   control
==========================================================  ================  =========  ========  =========  ============
Release 1.1                                                 57,681            5,130      4 / 32    99.4 /     26 of 30 /
                                                                                                   98.6       16 of 20
Weight unit                                                 57,724            5,130                99.4 /     pass
                                                                                                   98.6
Weight unit, back-substitution, Cholesky and egress         57,728            5,130      4 / 36    99.2 /     26 of 30 /
                                                                                                   98.6       17 of 20
The six planned changes                                     56,648            5,130      4 / 36    99.4 /     26 of 30 /
                                                                                                   98.8       17 of 20
The eight changes                                           56,648            5,130      4 / 36    99.3 /     26 of 30 /
                                                                                                   98.9       18 of 20
==========================================================  ================  =========  ========  =========  ============

The weight unit delays the first group of an iteration by about 43 cycles.
The new term table brings the iteration 1,080 cycles below release 1.1,
because the generator schedules the block terms with a model of the pose
accumulator's stalls. The increment path ends at edge 36, the limit, and
has no margin left. The smaller depth buffer slows the backpressure run
(hazard case +56 cycles, small case +42), where the sink holds the stream,
and leaves the workload unchanged.

In the synthesis estimate each new path closes at 900 MHz with margin: the
CORDIC loop at +165 ps (stage B to A), the borrowed adders' operand
registers at +249 to +350 ps, the solution's keyframe read at +211 to
+285 ps and the lane operand registers at +292 ps. The estimate of the
whole design misses the clock by 111 to 123 ps, against 87 ps for release
1.1, on paths in the ingress and the reset synchroniser that layout repairs.
Placed timing is in the record of the RTL freeze.

4 Not checked
=============

No equivalence check, gate-level simulation or layout was run on the
intermediate states. The surviving mutants of each run are listed in the
sign-off report; the testbench is locked for this release, so no test was
added for them. A rounding of ties away from zero in the keyframe read
passes the testbench. The split rounding of the read was proved equal to
the released rounding over all 2^32 inputs by a satisfiability check on
copies of the two functions, run by hand and not kept in the repository.
The proof is now kept as ``make prove-rounding``. It cuts the Cholesky
unit's elaborated RTL at the keyframe read and proves each of the six
depth increments equal to the BF16 rounding of the release 1.1 depth
pass, taken from that release's source, for all 2^32 values of its entry
(about 4 s). With ties rounded away from zero in a copy of the unit it
fails on the entry 0x3FC68000, which gives 0x3FC7 against 0x3FC6. It
covers the rounding alone: the keyframe select and its timing, the
zeroing of a solve that is not finite and the use of the increments are
left to the testbench.
