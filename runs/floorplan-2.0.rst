.. ============================================================================
.. floorplan-2.0.rst   Floorplan of release 2.0 at global route
.. ============================================================================

===========================================
Floorplan of release 2.0 at global route
===========================================

Release 1.1 ended global routing with 61 overflowing tracks at the first
route and 35 at the end, most at bank 0's east edge, where bank 0's read
data crossed its own east column on M6 to reach the shared logic in the
gap between banks 0 and 1 (``runs/grt-overflow.rst``). The floorplan of
release 2.0 closes that gap and gives the pixel buffer's data paths places
of their own:

* The north row runs unbroken from the west end of the pixel buffer to the
  pose store at the east edge, with the pairs of banks 0 and 1 alternating,
  so that the same columns of both banks, which take the same bits of the
  written word, stand side by side. The width left over lies at the west
  end. Bank 2 stays in the middle of the south row. No rows are shut in
  between memories on any edge, and the rows between the north row's
  halos and the core's edge are removed.
* Each pair's read-data registers, test multiplexers and write
  multiplexers lie at the mouth of its channel (southward from the north
  row, northward from bank 2), and the pixel buffer's own registers with
  the bank select in the centre band, halfway between the north and south
  mouths. Sections 1 to 3 used one box a pair wide for them. With the 2.0
  netlist each pair of columns has a select box of its own (section 4).
  The members are found from the named registers and memories
  (``flow/memory_regions.tcl``).
* The outline is sized from the netlist at 53% and 2.5:1 until the RTL is
  frozen, and ``DIE_OUTLINE`` then fixes it. The pins keep their edges and
  their order along each edge from release 1.1, spread over the ranges of
  the new outline (``flow/pin_map.txt``).
* The pose store's leaf buffers take their input one tree level higher
  (``runs/hold-pose-store.rst``).

1 Runs
======

All runs used the netlist of release 1.1 (128,673 cells) and ran from the
floorplan to the end of global routing on four threads. The overflow is
given in tracks at the first route and at the end, and the slack is the
worst setup slack and total negative slack of the placement in the flow's
constraints. The first table is in the released outline (core 402.3 x
160.9 um, 52.7% of cells, taps and memories).

=====  =================================================  ============  ====================
Run    Floorplan                                          Overflow      Placement slack,
                                                                        WNS and TNS (ps)
=====  =================================================  ============  ====================
1.1    released                                           61 / 35       -196.3, -2,834
A      one north row, banks in order, mouth regions,      46 / 43       -298.7, -6,177
       select box under the mouths
B      A, rows above the north row removed, select box    63 / 41       -47.5, -1,263
       in the centre band
C      B, tall box holding the writer's pixel word too    122 / 112     -479.7, -11,816
D      B, box two pairs wide and 6 um tall                102 / 102     not timed
E      B, pairs of banks 0 and 1 alternating              24 / 12       -35.3, -151
F      E, store clock edit, same placement                19 / 11       as E
G      F, rows at the core's side removed (final)         18 / 16       -64.5, -1,079
=====  =================================================  ============  ====================

The second table is in the planned outline (die 383.346 x 156.33 um,
59,928 um2, core 379.0 x 152.0 um). This netlist is about 20% larger than
the 2.0 target, so the core is sized for 59.2% and placed at 64.2%, and the
floorplan check fails on the sized utilisation alone.

=====  ===========================  ============  ====================
Run    Floorplan                    Overflow      Placement slack
=====  ===========================  ============  ====================
E      as E above                   11 / 8        -94.3, -2,704
G      final                        27 / 14       -52.7, -2,705
=====  ===========================  ============  ====================

The remarks below go with the runs:

* In A the placer filled the rows left between the pose store's halo and
  the core's edge with cells of the pose accumulator's adders, far from the
  rest of them, which gave the worst placement slack. From B on, rows that
  the strips between the north row's halos and the core's edge cover are
  removed with their end caps.
* In B the overflow split between the band below the north row and the
  west face of the select box. In A, with the box right under the mouths,
  it lay in the band below the meeting of banks 0 and 1. Along that band
  each written bit joined column c of bank 0 to column c of bank 1, 139 um
  apart, so every one of the 384 bits crossed it.
* C moved the writer's registers (the 374 that feed only the three banks'
  write multiplexers) into the box. Their inputs from the lane schedule
  crossed the box's west face beside the bank select's outputs, and the
  lane schedule's paths to them set the worst slack.
* E halved the overflow of B. The write data now reach both north banks of
  a column within one pair pitch.
* The overflow of every run is one track on an edge with free tracks
  beside it. At the end of G, 9 of the 16 edges lie in the band below the
  north row at x 89 to 148 um, 4 at the select box's west face (x 191 to
  202 um) and 3 below bank 0's column 3. None lies over a memory, and the
  congestion map shows route demand over the north row only in the lowest
  tracks of a few memories, most over the westmost one. In the planned outline 12 of the 14
  lie on one line at x 169 um, y 56 to 75 um, west of the select box, where
  its outputs and bank 0's read data meet the lanes' traffic.

2 Pictures
==========

Pictures of the final runs, from ``make congestion-picture`` (route demand
over the tracks left after the flow's reserve, with the edges that still
overflow at the end of global routing marked) and from the placement:

=====================  ===================================  ===================================
Outline                Congestion                           Placement
=====================  ===================================  ===================================
Released               ``trial1_congestion.png``            ``trial1_layout.png``,
                                                            ``trial1_place_units.png``
Planned                ``trial2_congestion.png``            ``trial2_layout.png``,
                                                            ``trial2_place_units.png``
=====================  ===================================  ===================================

3 What failed or went unchecked
===============================

* No run reached zero overflow. Runs E, F and G share the floorplan but
  for the store clock edit and the removed rows, and their end counts (12,
  11 and 16) show how much a new placement draw moves the figure.
* Each floorplan was placed once, with the placer's default seed.
* Detailed routing, the ECO stage and sign-off were not run, and the
  mode files were not timed, only the flow's constraints.
* The region sizes come from cell areas of the netlist of release 1.1. The
  2.0 netlist keeps the pixel buffer and the wrappers, but the pose store's
  port select changes with the new Cholesky writes.
* Section 11 of the specification still describes the released plan.

4 Runs with the 2.0 netlist
===========================

These runs used the 2.0 netlist (103,806 cells of 14,893 um2 and 20 memories)
in the outline that the floorplan script sizes from it at 53% and 2.5:1
(die 383.616 x 156.330 um, core 379.296 x 152.010 um). Each ran from the
floorplan to the end of global routing on six threads, in about three and
a half minutes. The layer reserve stayed at 25% on M2 and M3 and 15% on M4
to M7.

4.1 Cause
---------

Global routing of the committed floorplan left 12 gcell edges over their
capacity by one track each (6 on M2, 6 on M4, all horizontal), and 3 of
them after the repairs, where detailed routing starts. Nine of the 12 lay
in the centre band west of the select box and under its south-west
corner, at x 131 to 181 um and y 63 to 76 um. Most of them lie in gcells
that hold an M5 strap, where the supply via stacks down to M2 take part of
the horizontal tracks. The others lay below the pose store at (331.7,
50.7) um among Cholesky cells, and at the mouths of bank 2's pair 0 and
bank 0's pair 0. A typical entry of the congestion report reads:

.. code-block:: text

   violation type: Horizontal congestion
      comment: capacity:22 usage:23 congestion:1
      bbox = (142.5000, 68.4000) - (143.0700, 68.9700) on Layer -

The routes were counted where they cross the line x = 160 um between the
mouths of bank 2 and of the north row (y 52 to 105 um). Of the 1,530 nets
that cross it, 323 are outputs of the transport register
(``u_pixbuf.rd_data``, 371 bits after synthesis), and 313 are driven by
the wrappers of banks 0, 1 and 2, most of them read data on the way to
the select box. The transport register feeds 1,486 pins of the lanes, the
Schur unit and the back-substitution, with their median at x = 72 um,
about 120 um west of the box. In the rows at y 66 to 71 um its nets held
up to 80 of the about 140 route segments that cross the line in each
2.3 um of height. The rows above y 75 um carried about a quarter less.

The single select box thus gathered all 1,152 read bits of the three
banks in the middle of the band, drawing the north row's bits along the
band from pairs up to 100 um away, and sent the 384-bit word west through
its 12 um tall west face, where it met the lane schedule's traffic and the
APB registers, which the placer puts beside the box. The reserve is not
the cause, because each overflowing edge held one track more than its
share where the band carried this demand, and the edges beside them had
free tracks.

The read path has slack to spare for moving this logic. In the flow's
constraints at global routing the paths into the transport register have
at least +392 ps and those out of it at least +144 ps (run 1).

4.2 Fix
-------

Bit 64c to 64c+63 of the word selects among column c of banks 0, 1 and 2,
and the columns 2p and 2p+1 of all three banks belong to pair p. Each pair
of columns now has a select box of its own, centred on its three memory
pairs and halfway down from the north row's mouths to bank 2's, so its
read data come in from north and south alone, and only its share of the
word runs west. The middle box also holds the control registers (bank
address, bank select, clear) and the fan-out to several pairs. The
regions script gives each member the pair of the wrappers whose read data
reach it, passing through the inverters that also feed the self-test,
and otherwise the pair of all its loads. The boxes are listed in the next
table.

========  ==================  ==============  =====  =============================
Box       x (um)              y (um)          Cells  Cell area (um2), density
========  ==================  ==============  =====  =============================
Pair 0    111.888 - 123.444   72.09 - 84.51   277    68.1 in 143.5 (47%)
Pair 1    184.302 - 204.930   72.09 - 84.51   651    121.2 in 256.2 (47%)
Pair 2    265.950 - 277.506   72.09 - 84.51   249    60.2 in 143.5 (42%)
========  ==================  ==============  =====  =============================

With the three boxes alone, a second placement draw (placer seed 2) still
left one M2 edge at (174.4, 71.8) um, 10 um west of the middle box, among
short nets of the APB registers and the words of the middle and east boxes.
The middle three fifths of the band between the west and middle boxes
(x 123.4 to 184.3 um, y 62.4 to 94.2 um) are therefore screened by a
placement blockage of 80% maximum density. The placer fills such an area
to that share of its own target density, so at 45% the cells there stood
at 0.23, and at 80% at 0.42 to 0.44, against 0.53 to 0.56 in the same
area without the screen (run 2 on both seeds). The placement check counts
the taps under such a blockage as faults, so
``flow/pre_detail_place.tcl`` removes it before the cells are legalised.

After the fix 1,148 nets cross the line x = 160 um, 170 of them from the
transport register, and the paths into and out of it keep at least
+251 ps and +140 ps.

Global routing writes no congestion report when no edge overflows, so the
reports of the last run stayed behind, and the picture of run 2 first
marked 14 edges of run 1. The global-route step now deletes them before it
routes, and the picture script marks no edge when there is no report.

4.3 Runs
--------

The next table gives each run. The overflow is the number of gcell edges
over their capacity at the end of the first global route and at the end of
the step, after the repairs, where detailed routing starts. The first
routes column gives the overflow in tracks before the router's extra
rounds. The slack is the setup worst slack and total negative slack of the
global-route report in the flow's constraints, and the hold buffers are
those that the repair inserted at global routing.

=======  ==========================================  ==========  ========  ===========  =======
Run      Floorplan                                   First       Overflow  WNS, TNS     Hold
                                                     routes      (edges)   (ps)         buffers
=======  ==========================================  ==========  ========  ===========  =======
0        as committed, one select box a pair wide    30,017      12 / 3    +25.2, 0     388
0, s2    run 0, placer seed 2                        40,193      37 / 27   +13.6, 0     398
1        box half a pair wide and 23.5 um tall       32,032      25 / 14   +10.3, 0     347
2        one select box for each pair of columns     23,858      0 / 0     +13.0, 0     350
2, s2    run 2, placer seed 2                        27,858      1 / 1     +17.4, 0     354
3        run 2 with the density screen (final)       29,561      0 / 0     +25.0, 0     372
3, s2    run 3, placer seed 2                        23,434      0 / 0     +18.3, 0     450
=======  ==========================================  ==========  ========  ===========  =======

The remarks below go with the runs:

* Run 0 reproduces the committed result exactly, on six threads as on
  eight. The netlist that synthesis writes on six threads is the same file.
* Run 1 kept one box for the whole word and gave its west face twice the
  height. The placer moved Cholesky cells and the APB registers into the
  band below the box, the route segments that cross x = 160 um in the band
  rose from 2,400 to 2,680, and the placer's own slack estimate fell from
  -14 to -372 ps. It was not kept.
* Against run 0 on each seed, the final floorplan ends at zero overflow
  and keeps the slack, with +25.0 against +25.2 ps on seed 1 and +18.3
  against +13.6 ps on seed 2.
* In run 3 the fullest area, at (350.0, 61.6) um, needs 101% of what
  detailed routing can fill, and in run 3 with seed 2 the one at
  (329.5, 50.2) um needs 103%. Both lie at the pose store's mouth and
  below it, outside the band, and no edge there overflows.

The seed was given to the placer as ``-random_seed 2`` through
``PLACE_ROUTABILITY`` on the make command line, which the stage stamps do
not see, so the done marks of placement, clock tree and global routing
were removed before these runs.

4.4 Pictures
------------

The pictures from ``make congestion-picture`` and of the placement by unit
are listed in the next table.

=======  ==================================  ==================================
Run      Congestion                          Placement
=======  ==================================  ==================================
0        ``grt20_run0_congestion.png``       ``grt20_run0_place_units.png``
0, s2    ``grt20_run0s2_congestion.png``
1        ``grt20_run1_congestion.png``
2        ``grt20_run2_congestion.png``
2, s2    ``grt20_run2s2_congestion.png``
3        ``grt20_run3_congestion.png``       ``grt20_run3_place_units.png``
3, s2    ``grt20_run3s2_congestion.png``
=======  ==================================  ==================================

4.5 What failed or went unchecked
---------------------------------

* Run 1, the taller single box, doubled the overflow, and run 2 still
  overflowed on one edge with the second seed. Only two placement draws
  of the final floorplan were run.
* Detailed routing, the ECO stage and sign-off were not run. The judgement
  here is the entry condition of detailed routing, zero overflow at the
  end of global routing, and the slack at global routing. The mode files
  were not timed, only the flow's constraints, and hold was judged by the
  repair's buffer count alone.
* The screen's 80% rests on how this placer fills a partial blockage. The
  figure must be measured again with another placer.
* The share of a pair's select box (0.55 um2 a bit) comes from the 2.0
  netlist, and the middle box takes the rest of the released 0.70 um2 a
  bit. A netlist with more control logic in the pixel buffer would fill
  the middle box more.
* The area next to the pose store stays near full (101 to 103%) and is the
  next place to watch.
* Section 11 of the specification still describes the released plan.
  Section 14.5 places the bank select and the transport register in the
  centre band, which the three boxes keep, and does not say how many
  boxes hold them.

5 Frozen netlist
================

The frozen netlist of release 2.0 (95,069 cells at the floorplan) was laid
out in the frozen outline (die 377.19 x 153.63 um) with the floorplan of
section 4. Global routing ended with no overflowing edge, tightest at
(120.8, 41.0) um with 103% of what detailed routing can fill, and a worst
setup slack of +15.5 ps in the flow's constraints. Detailed routing then
ended with no violation, and the final stage with +20.5 ps in the flow's
constraints (``make THREADS=8 final`` on commit a4b387b).

6 Second placement screen
=========================

With the stream ports' minimum input delay at 50 ps and the store-clock
change (``runs/hold-2.0.rst``, section 5), the same netlist and floorplan
ended global routing with 20 overflowing edges, all horizontal, all one
track over on an edge with free tracks, and the tightest area at
(106.0, 73.0) um with 106%. Of the 19 entries of the congestion report, 12
lie on the line x = 99.2 to 99.8 um between y 68 and 80 um, and the others
up to x 110 um: along the west side of the west select box (x 106.4 to
117.9 um, y 69.9 to 82.4 um). The cells there are the lanes' operand
multiplexers (``AO332x1``, ``OA222x2``) and their registers, with the
three pixel words that leave the select boxes westward for the lanes. The
hold trial of ``runs/hold-2.0.rst`` had 10 edges in the same place, and a
layout with the margin of 10 ps back but the other changes kept had 13, so
the overflow followed the placement that the new constraints gave, not the
hold margin. This area had been at 103% on the released placement.

The floorplan then screened a box of the west select box's width west
of it, in the same band as the first screen and at the same 80%. The next
table gives the runs to the end of global routing on eight threads.

====================================  =========  ===============  ==========  ==========
Layout                                Overflow   Tightest area    Setup WNS   Hold
                                      (edges)                     at GRT      buffers
====================================  =========  ===============  ==========  ==========
new constraints, one screen           23 / 20    106%             not read    39
hold margin 10, one screen            18 / 13    105%             not read    577
second screen one box wide (final)    0 / 0      100%             +17.7 ps    28
second screen two boxes wide          0 / 0      101%             +17.6 ps    370
====================================  =========  ===============  ==========  ==========

The overflow is given at the first route and at the end of the step. The
hold buffers are those inserted before routing. The layout with the
narrower screen was kept: it has the smaller tightest area and needs 28
buffers before routing, against 370 with two boxes (six threads, whose
synthesis gives the same netlist). The runs with two boxes and with the
10 ps margin went no further than global routing. Only one placement draw
of the final floorplan was run.

The stream minimum was taken back, because the limits give the stream
ports a minimum of 0 in shift (``runs/hold-2.0.rst``, section 5). With the
minimum at 0 and the second screen kept, global routing ended with two
overflowing edges at (180.1, 58.1) and (180.1, 61.0) um, just outside the
first screen's south-east corner, and with 1 when the 10 ps margin was
put back as well. Without the second screen it ended with none (1 at the
first route, none after the repairs), tightest at (122.0, 42.2) um with
102%, at the mouth of bank 2's west pair, and a setup slack of +16.5 ps at
global routing. The second screen was removed again (commit f3cec02).
