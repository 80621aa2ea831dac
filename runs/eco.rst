================================
ECO stage after detailed routing
================================

The flow's last repair of setup and hold runs at global route, on
estimated wires. The ECO stage (``flow/eco.tcl``, ``make eco``) now runs
between detailed routing and the final stage. It reads the routed and
filled database, extracts it with the flow's RC rules, and repairs only
what the extracted wires still fail: setup below the flow's setup margin,
hold below zero, and pins over their slew, capacitance or fanout limits.
Hold ends that it repairs are aimed at the flow's hold margin of 10 ps.

1 Operation
===========

When something fails, the stage removes the fillers, opens an incremental
global route, runs the repair (sizing and buffering of failing paths only,
with no cell moves), and legalises with every unchanged cell locked, so
that only new and resized cells move. It then deletes the wires of every
net whose pins changed or moved, closes the incremental global route,
routes in detail, fills and joins the supplies again. It compares all
cells before and after the repair to count what changed. When nothing
fails, it changes nothing and passes the database on.

In both cases it counts the router violations of the result and stops
with an error if there is one, before any database is written. Its output,
``5_4_eco.odb``, is copied to ``5_route.odb``, which the final stage
reads. The stage writes ``reports/.../5_4_eco.rpt``, with the timing of
the flow's constraints before and after (slow and fast corner together),
the cells added, resized, moved, reconnected and removed, the nets
rerouted and the router violations, and ``5_4_eco_drc.rpt``.

2 Runs
======

On the layout with the chains ordered by the tree
(``runs/scan-reorder.rst``) the stage found nothing to repair::

    before   setup WNS    19.40 ps, TNS       0.00 ps,     0 ends; hold WNS    11.10 ps, TNS       0.00 ps,     0 ends
    before   slew 0, capacitance 0, fanout 0 pins over their limits
    nothing to repair: no cell changed, no net rerouted
    router violations: 0

The layout routed before that change gave +24.16 ps and +9.50 ps, and
nothing to repair either.

To exercise the repair, a copy of the stage was run on the same database
with the setup aim raised to 25 ps and hold repaired below 12 ps. The
following table lists what it reported.

=================================  ==================================
Figure                             Value
=================================  ==================================
Cells added                        183 (hold buffers)
Cells resized                      9
Cells reconnected                  181
Nets rerouted                      400
Setup WNS before and after         +19.40 ps, +25.38 ps
Hold WNS before and after          +11.10 ps, +14.63 ps
Detailed-route iterations          7 (261 violations after the first)
Router and antenna violations      0 and 0
Time from extraction to the end    25 s
=================================  ==================================

A second copy deleted the wires of three routed nets after the detailed
route. The stage counted 3 violations, stopped with an error, and wrote
no database.

3 Run times
===========

The flow from the tree stage to the final stage was run with ``make``, a
stage at a time, with 4 threads. The following table gives the wall time
of each stage.

=============  ========
Stage          Time
=============  ========
cts            122 s
grt            31 s
route          24 s
eco            11 s
final          37 s
=============  ========

4 Not checked
=============

The repair branch has run only on the trial copies above, with raised
aims, and the slew and capacitance repair has not run at all, since no
layout so far breaks those limits. The timing of the stage is the flow's
extraction with both corners loaded in one session, not the sign-off
command's.
