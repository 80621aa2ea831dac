=====================================
Scan chain order by clock-tree leaf
=====================================

The chains are stitched after the first global placement, in 16 regions of
equal flop count with a snake through bands of 10 um inside each. The clock
tree is built later, so neighbours in a chain often hang on different
branches of it, and hold repair then pads the shift paths between them. The
flow now orders each chain again after the tree and ahead of the timing
repair that follows it. The runs below start from the placement of the
frozen RTL (commit 8ccfc8d) in the main build folder, with 4 threads.
Before is that folder's routed layout, which a rerun with 4 threads
reproduced bit for bit.

1 Cause
=======

The chains were traced through the clock tree of that layout. Each link
between two neighbours was sorted by the nearest point of the tree that
both flops share: one leaf net, one buffer above two leaves, one clock gate,
or nothing below the root (the free clock against a gated branch, or the
APB branch behind the test clock mux). The hold buffers of the routed
layout were then counted on the scan input of each link's second flop, as
the following table shows.

=========================  =======  ====================  ============
Link shares                Links    Links with buffers    Buffers
=========================  =======  ====================  ============
one leaf                   17,784   46                    46
one buffer above leaves    5,111    23                    23
one clock gate             2,191    467                   580
nothing below the root     2,955    2,129                 3,113
=========================  =======  ====================  ============

Three quarters of the links that crossed between the free clock and one of
the three gated branches (lanes, Cholesky, BIST) needed hold buffers, and
a fifth of those within one gated branch. Links within one leaf almost
never did.

2 Fix
=====

``flow/scan_reorder.tcl`` runs in the tree stage's hook, after the tree
and before the setup and hold repair. Each chain keeps its flops, so it
stays in its region and all 16 keep their lengths of 1,753 and 1,754
flops. Within a chain the flops are grouped by clock gate, then by the
buffer above their leaf, then by leaf, and each level is ordered by a snake
through bands of 10 um over the group centres. The chain runs the way that
keeps its first flop nearest the old first one and its last flop nearest
the scan output buffer. A synchroniser's first stage never ends a chain,
as in the stitch. Each relinked scan input reads its new neighbour's QN
directly, so every link still inverts and the scan outputs keep their
buffers. Buffers and inverters that repair had put on the old links and
that now drive nothing are removed (97 of them).

The stage writes ``reports/.../4_scan_reorder.rpt``. Its summary::

    scan reorder: 16 chains, lengths 1753 1754, 25470 inputs rewired, 97 repeaters removed
    links on one leaf 17784 -> 27021, under one buffer 5111 -> 824, one gate 2191 -> 169, apart 2955 -> 27
    chain wire (flop to flop) 79205 um -> 80994 um

3 Result
========

The flow was run from the tree stage through the ECO and final stages
(``make final``) with the new order, and compared with the layout routed
without it. Hold buffers are counted by ``scripts/count_hold_buffers.py``
on each final DEF, by the pins that each buffer drives. The table gives the
counts and the layout figures.

===================================  ================  ================
Figure                               Before            After
===================================  ================  ================
Hold buffers, tree stage             1,906             75
Hold buffers, global route stage     2,178             363
Hold buffers on scan shift paths     3,778             108
Hold buffers on memory inputs        81                89
Hold buffers on clock crossings      27                23
Hold buffers, functional             198               218
Hold buffers in all                  4,084             438
Setup WNS after the tree repair      +5.8 ps           +8.8 ps
Setup WNS at global route            +14.0 ps          +14.4 ps
Design area                          38,126 um2        37,817 um2
Routed wire length                   1.439 m           1.467 m
Detailed-route violations            0                 0
===================================  ================  ================

Of the 108 scan buffers left, 73 sit on links within one leaf. Before its
repair the tree stage started from a worse setup case with the new links
(-191 ps against -101 ps), and the repair resized 70,870 cells against
48,132, at no cost in area.

Slack of each mode was read with OpenROAD from the final DEF and the flow's
extracted SPEF, one session for each mode and corner, with the mode's
constraints and propagated clocks. The following table lists the worst
setup slack at SS and hold slack at FF. No endpoint fails in any mode.

========  ================  ================  ================  ================
Mode      Setup SS before   Setup SS after    Hold FF before    Hold FF after
========  ================  ================  ================  ================
func      +24.2 ps          +22.6 ps          +9.5 ps           +11.1 ps
shift     +863.5 ps         +886.4 ps         +9.5 ps           +11.1 ps
capture   +24.2 ps          +22.6 ps          +9.5 ps           +11.1 ps
bist      +24.2 ps          +22.6 ps          +9.5 ps           +11.1 ps
========  ================  ================  ================  ================

Shift is timed at its 10 ns period. Its worst hold endpoints after the
change are scan inputs at +11.1 to +12.1 ps.

4 Scan shift
============

The scan shift simulation of the project (``make check-scan``, as
committed) traced and shifted all chains of the final DEF::

    SCAN PASS 16 chains, 28057 flops, lengths 1753 to 1754, 2010 shift cycles

It took 54 minutes, 29 of them to compile the netlist.

5 Not checked
=============

The sign-off command was not run on this layout, since its configuration
names the layout of the main build folder. The slack above comes from the
flow's extraction, not from the sign-off command's own. The floorplan
check passes the chain count and lengths, and fails the placed utilisation
on both layouts alike, because it counts the filler cells of a final DEF.
Capture-mode paths through the relinked flops rest on static timing only.
The equivalence of the routed netlist was not checked. With the new order
the repairs after the tree and at global route rebuilt 902 and 223 cones of
logic, where the layout before had none rebuilt, so that check will take
longer.
