.. ============================================================================
.. hold-pose-store.rst  Hold buffers on the pose store's write data
.. ============================================================================

===========================================
Hold buffers on the pose store's write data
===========================================

Release 1.1 ended with 111 hold buffers on memory inputs, 109 of them on
the write data of the two pose-store memories (69 on ``u_store0``, 40 on
``u_store1``), where release 1.0 had none. Each is one BUFx2 between the
port select and a ``wd_in`` pin. The figures below come from the final
databases of both releases (DEF and SPEF, FF corner, flow constraints,
propagated clocks), from the databases after the clock tree timed with the
layout tool's own placement estimates, which is what its hold repair saw,
and from ``scripts/count_hold_buffers.py``.

1 Cause
=======

Every one of the 256 write-data pins is worst from a register of
``u_cholesky.store_wdata`` through the store's port select (OA331 and an
inverter). The memory's Liberty gives a hold time of 50 ps on every input,
flat over slew and the same in both corners, since the memories have a
typical view only. With the 8 ps hold uncertainty, about 7 ps of common
clock path given back and the flow's hold margin of 10 ps, the write path
must take 61 ps plus the lateness of the memory's clock behind its
writers. The path takes 65 to 131 ps from the writer's clock pin, so a
late memory clock is what pushes it under the margin.

In release 1.1 the tree delivers the store's clock after that of its
writers, by 13 ps on the final layout and 20 ps at the clock tree stage,
against 3 ps and 7 ps in release 1.0:

=====================================================  ==============  ==============
Figure (FF corner)                                     Release 1.0     Release 1.1
=====================================================  ==============  ==============
Store clock pins, final layout                         155.1 ps        158.0, 158.2 ps
Writer clock pins, final layout (mean)                 151.8 ps        144.9 ps
Store behind writers, final layout                     3.3 ps          13.3 ps
Store behind writers, after the tree (mean)            7.5 ps          20.0 ps
Write path, writer clock pin to ``wd_in``              78 to 121 ps    65 to 131 ps
Worst hold slack without hold buffers, after the tree  +20.8 ps        -5.4 ps
Pins under the 10 ps margin, after the tree            0               33
Worst hold slack without hold buffers, final layout    +27.5 ps        +5.7 ps
Hold buffers on the store's write data                 0               109
=====================================================  ==============  ==============

The hold repair after the tree padded exactly those 33 pins. The repair
after global routing added the other 76. Its setup pass resized 25,598
cells, and between the tree and the final layout 77 of the store's OA331
port selects went from LVT to RVT and 22 of its inverters to SLVT, which
took the margin from the paths beside them. On the final wires none of the 256 paths would fail hold without the
buffers (the worst, +5.7 ps, is under the margin only), so the buffers cost
area and wire but no timing is at stake.

The lateness is the tree's own spread, not skew spent on purpose. The tree
is bounded at 55 ps of skew and reports a spread of 28.6 ps at the
register pins on the 2.0 floorplan (87.2 ps by the timer over all ways and
edges). The store sits at the end of a long branch, in the north-east
corner far from the clock pin in bank 2's channel, behind a leaf buffer of
its own, while its writers hang behind the Cholesky unit's clock gate.
Trees built with a limit on skew spent on purpose, or with useful skew
allowed, came out identical to the default one, with the store 29.1 ps
behind its writers.

2 Fix
=====

The fix belongs at the store's clock arrival: the store's two clock pins
should be reached no later than the registers that write them. Their
inputs have setup slack to spare on the final layout of release 1.1
(``wd_in`` +77 ps, ``addr_in`` +110 ps, ``we_in`` +180 ps, ``ce_in`` +195 ps
at SS), and their outputs gain.

``flow/store_clock.tcl``, run in ``flow/post_cts.tcl`` after the chains are
re-ordered and before the repair, leaves the leaf buffer of each store
memory beside the memory and connects its input one level higher in the
tree, which takes one buffer out of the store's branch. On the tree of
release 1.1, timed with the layout tool's estimates (FF corner):

=======================================  ==============  ==============
Figure                                   Tree of 1.1     Edited
=======================================  ==============  ==============
Store clock pins                         171.8, 172.2    157.1, 157.4
Writer clock pins (mean)                 152.0           152.0
Worst write-data hold slack, unpadded    -5.4 ps         +9.4 ps
Pins under the 10 ps margin              33              1
=======================================  ==============  ==============

Two other ways were tried and dropped. Moving each memory's clock pin to
the net ahead of its own leaf buffer made the store's clock 100 ps later
on placement estimates, since the leaf buffer stood at the memory and its
driver far off. Asking the tree builder for a latency of -25 ps on the
store's clock pins, which it builds as skew, cut the store's hold buffers
from 59 to 5 in the flow, but with a latency on any pin the builder stops
timing the tree::

    [INFO CTS-0922] No skew on purpose: latencies set on pins or ports hide the tree from the timer.

The main tree then no longer waited for the APB tree, and the hold buffers
between the two grew from 25 to 321. A longer write path (driver
placement) would only trade the store's setup for hold, which is what the
buffers do, and a tighter skew bound acts on every register.

3 Hold buffers by class
=======================

The hold buffers after global routing were counted by class with
``scripts/count_hold_buffers.py``. Release 1.1 is its final layout, whose
count equals that after its global routing. The other columns are the 2.0
floorplan in the released outline with the netlist of release 1.1, on one
placement, without and with the tree edit, and with the latency request.

=============  ===========  ===========  ===========  ===========
Class          Release 1.1  2.0, as      2.0, store   2.0, -25 ps
                            built        edited       latency
=============  ===========  ===========  ===========  ===========
Scan shift     39           45           61           68
Memory inputs  111          59           0            12
Crossings      10           25           22           321
Functional     134          302          255          310
All            294          431          338          711
=============  ===========  ===========  ===========  ===========

With the edit no hold buffer is left on the store's write data. Global
routing of the same placement ended with 11 overflowing tracks against 12
without it. The final runs of the 2.0 floorplan, in the released and the
planned outline, had no hold buffer on a memory input either (295 and 366
hold buffers in all).

4 What was not checked
======================

* Detailed routing, the ECO stage and sign-off were not run on the 2.0
  floorplan, so the hold buffers of a final 2.0 layout are not known; the
  counts above are after global routing.
* Each tree was built once. The trees with and without the latency differ
  everywhere, so one draw cannot separate the store's shift from the
  change of the whole tree.
