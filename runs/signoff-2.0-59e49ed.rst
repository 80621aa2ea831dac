.. ============================================================================
.. signoff-2.0-59e49ed.rst   First sign-off of the release 2.0 layout
.. ============================================================================

=====================================
First sign-off of the 2.0 layout
=====================================

The frozen RTL of release 2.0 was laid out in its frozen outline (die
377.19 x 153.63 um) with the floorplan of ``runs/floorplan-2.0.rst``, and
``make THREADS=8 signoff SIGNOFF_ARGS=--record`` was run on commit 59e49ed
in the working build. The flow from the floorplan to GDS took a few
minutes, the sign-off command about 50. Global routing ended with no
overflow, and detailed routing with no violation.

1 Sign-off command
==================

The run ended with 27 checks passed and one failed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row
           bas:goals:die_area_um2: remove the row
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bas (not signed off): 27 passed; failed: goals

The die goal was met (57,948 um2 against 60,000), so its pending row had to
go, and the record was written by ``--record`` rather than compared. Both
were committed in b632cdf, and ``signoff run --only
lock,size,placement,bench,goals`` then passed the goals (4 of 4). A whole
run at b632cdf is in section 4.

The figures of this run are compared with release 1.1 in the next table.

===========================================  ==============  ==============
Figure                                       Release 1.1     2.0, 59e49ed
===========================================  ==============  ==============
Cells after synthesis (sign-off count)       128,673         95,069
Placed cells                                 141,874         107,779
Cell area                                    21,541 um2      16,522 um2
Die                                          67,190 um2      57,948 um2
Utilisation once placed                      57.5%           57.8%
Setup, func, capture and bist, SS            +44.1 ps        +31.4 ps
Hold, every mode, FF                         +9.3 ps         +9.65 ps
Setup, shift, SS                             +938.3 ps       +940.0 ps
Power, workload                              157.6 mW        150.4 mW
Power, every macro in BIST                   147.2 mW        141.6 mW
IR drop, workload                            1.57%           1.53%
IR drop, every macro in BIST                 1.60%           1.56%
Global-route overflow                        61              0
Router violations                            0               0
Iteration, 256 pixels                        57,681          56,901
BIST                                         5,130           5,130
Coverage, lines and branches                 99.4%, 98.6%    99.3%, 98.9%
Mutants, all and control                     26/30, 16/20    27/30, 17/20
===========================================  ==============  ==============

The worst setup path at SS runs from an operand register of the Cholesky
unit's first multiply-add pipeline into its multiplier, and the worst hold
path at FF is a scan shift link in the same multiplier. Equivalence proved
all 21,281 registers and 168 outputs equal to the synthesised netlist, and
the gate-level runs passed from four start states.

2 Project checks
================

The project's own checks of ``make signoff`` gave the following results.

==============  ======  =====================================================
Check           Result  Figure
==============  ======  =====================================================
Latency         pass    operand 4 cycles (limit 5), increment 36 (limit 36)
Four-state      pass    3,201 control output samples known in 600 cycles
Scan shift      pass    16 chains of 1,330 to 1,331 flip-flops
Scan capture    pass    16 chains, resets and scan_en steady, 0 unknown
SLVT            pass    7.3% of 107,779 cells (limit 25%)
Clock           fail    core_clk spread 104.4 ps against 100 ps; insertion
                        173.2 to 277.6 ps (limit 400); pclk 36.8 ps spread
Floorplan       pass    floorplan and scan targets met
==============  ======  =====================================================

The clock check fails. The earliest core_clk pin is the pose store's
macro clock at 173.2 ps, which the store-clock change of the floorplan
moved ahead of its writers, and the latest a lane-schedule register at
277.6 ps. The row ``clock_spread`` in ``signoff/pending`` carries it.

``runs/layout-2.0.png`` showed the final layout of this run, drawn by
``make picture`` without wires, fill or taps, until it was replaced by the
layout of f3cec02 (``runs/signoff-2.0-f3cec02.rst``), whose floorplan is
the same: the north row runs unbroken from the
pixel buffer's west end to the pose store, with banks 0 and 1 alternating
by pair, and bank 2 stands in the middle of the south row.

3 Hold buffers
==============

The layout has 1,133 hold buffers against 294 in release 1.1: scan 82,
memory 5, crossing 302 and functional 744. The pose store's write data need
none now. The others, their causes and a trial that ends with 48 are in
``runs/hold-2.0.rst``.

4 Whole run at b632cdf
======================

With the die goal's row removed and the record renewed, ``signoff run
signoff/bas.toml -j 8 --out build/signoff-full`` was run at commit b632cdf
on the same layout, in the working build. It took 53 minutes and ended:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of section 1. This is the first SIGNOFF PASS of
the release 2.0 layout. It was not made from a clean checkout, the own
clock check still fails, and ``--release``, ``make handoff`` and ``make
patterns`` were not run, so release 2.0 is not made.

5 Not run or unchecked
======================

The hand-off views, the comparison of the abstract with release 1.1, the
scan patterns and the test time of the new netlist were not produced. The
surviving mutants (three of 30 and three of 20 in control, listed in the
report) got no better test, because the testbench is locked for this
release.
