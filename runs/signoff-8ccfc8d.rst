=============================================
Whole sign-off run on the frozen layout
=============================================

The frozen RTL (commit 7d86782, with the crossing entries of 8ccfc8d) was
rebuilt by ``make final`` from the committed files into ``build/flow`` in
about six minutes on eight threads, and the sign-off command was run on it
whole, with ``--record``. The run took 68 minutes on eight cores. Its
verdict lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    6 of 6 items passed, 91 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  crossings    23 of 23 items passed, 413 s
    PASS  equiv        6 of 6 items passed, 845 s
    PASS  macros       11 of 11 items passed, 932 s
    PASS  lvs          7 of 7 items passed, 1655 s
    PASS  power        4 of 4 items passed, 1656 s
    PASS  parasitics   3 of 3 items passed, 2215 s
    PASS  electrical   25 of 25 items passed, 2215 s
    PASS  slack        72 of 72 items passed, 2230 s
    PASS  corners      17 of 17 items passed, 2231 s
    PASS  rtl          7 of 7 items passed, 2548 s
    PASS  ir           2 of 2 items passed, 2631 s
    PASS  gatesim      24 of 24 items passed, 2908 s
    PASS  drc          3 of 3 items passed, 3486 s
    PASS  routing      6 of 6 items passed, 3774 s
    OPEN  mutants      1 of 2 items passed, 3899 s
    PASS  exceptions   3 of 3 items passed, 4063 s
    PASS  clocks       26 of 26 items passed, 4065 s
    PASS  constrained  33 of 33 items passed, 4065 s
    PASS  sdc          43 of 43 items passed, 4065 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bas (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the mutant bar: 25 of 30 caught against 26, with the
five survivors listed in ``signoff/pending``.

1 Figures
=========

The main figures of the report are listed below. Figures that rest on the
macros' typical-only Liberty or on the stated macro power are estimates.

=====================================  ===================
Figure                                 Value
=====================================  ===================
Setup slack, worst mode and corner     +29.9 ps
Hold slack, worst mode and corner      +9.1 ps
Clock latency                          264 ps
Clock skew                             24 ps
Port skew                              12.8 ps
Clock-pin slew                         32.6 ps
Power of the workload run              158.8 mW
Macro power                            115.1 mW
Static IR drop                         1.59% (11.1 mV)
DRC markers beyond a stock block       0
Router violations                      0
Core                                   402.3 x 160.92 um
Die                                    406.62 x 165.24 um
Utilisation (cells, taps, macros)      58.9%
Cells after synthesis                  133,890
Placed cells                           150,281
Line and branch coverage               99.4% and 98.6%
Mutants caught, all and control        25 of 30, 17 of 20
=====================================  ===================

2 Not checked
=============

The IR drop was taken with the workload's activity, not with every macro in
BIST. Gate-level simulation ran without cell delays. The utilisation of
58.9% is that of the routed layout, after scan, the clock tree, repair
buffers and taps; the core was sized for 53% from synthesis.
