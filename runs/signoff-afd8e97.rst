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

3 Not checked
=============

This run left out the function, logic, power, IR-drop and deck groups, the
clock-tree check, the constraint checks of the whole run and the goals. The
memory paths rest on a typical-only timing view and are estimates.
