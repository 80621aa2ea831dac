===========================================
Sign-off checks on the routed layout
===========================================

The sign-off command was run on the routed layout of commit afd8e97
(``runs/route-afd8e97.rst``) with ``--only slack,electrical,placement,routing``.
It extracts the parasitics itself and reads each mode's SDC in its own
session for each corner. The report ended as follows::

    PASS  placement    4 of 4 items passed, 42 s
    PASS  electrical   25 of 25 items passed, 1291 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        72 of 72 items passed, 1295 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  routing      6 of 6 items passed, 1474 s
    SIGNOFF PARTIAL bas (not signed off): 4 passed

1 Slack by mode and corner
==========================

The worst slack of each mode and corner is listed below in ps.

=========  ===========  ===========  ===========  ==========  ==========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
=========  ===========  ===========  ===========  ==========  ==========  ==========
func       +33.0        +228.1       +293.0       +28.0       +16.7       +6.8
shift      +877.2       +958.9       +1005.2      +28.0       +16.7       +7.2
capture    +33.0        +205.4       +287.1       +28.0       +16.7       +7.2
bist       +33.0        +228.1       +293.0       +28.0       +16.7       +6.8
=========  ===========  ===========  ===========  ==========  ==========  ==========

2 Layout figures
================

The layout figures of the same report are given below.

====================================  =============
Figure                                Value
====================================  =============
Die area                              67,181 um2
Core area                             64,729 um2
Standard-cell area                    22,586 um2
Placed cells                          151,626
Signal wire length, M2 to M7          1,482,398 um
Router violations                     0
====================================  =============

3 Layout, power and decks
=========================

Two more runs on the same layout took the layout, power and deck groups and
the structure and crossing checks. Their verdict lines were::

    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  grid         7 of 7 items passed, 87 s
    FAIL  crossings    4 of 8 items passed, 188 s
    PASS  macros       11 of 11 items passed, 517 s
    PASS  parasitics   3 of 3 items passed, 1273 s
    PASS  corners      17 of 17 items passed, 1275 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  power        4 of 4 items passed, 999 s
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1816 s

The figures of the power and deck groups are listed below. Power and drop
rest on the stated macro power and are estimates.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Power of the workload run              159.2 mW
Macro power                            115.1 mW
Clock power                            11.6 mW
Leakage                                2.8 mW
Static IR drop                         1.57% (11.0 mV)
DRC markers beyond a stock block       0
=====================================  ==============

The crossings check had no entries yet. Once they were written, only one
crossing failed: the core busy level, a decode of the sequencer's state,
reached the APB synchroniser without a register. Commit 7d86782 registers
it.

4 Not checked
=============

These runs left out the function group (gate-level simulation included),
the equivalence and RTL checks, the clock-tree check and the constraint
checks of the whole run. The drop was taken with the workload's activity,
not with every macro in BIST. The memory paths rest on a typical-only timing
view and are estimates.
