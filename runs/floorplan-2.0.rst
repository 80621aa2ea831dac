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
  the bank select in a box a pair wide in the centre band, halfway between
  the north and south mouths. The members are found from the named
  registers and memories (``flow/memory_regions.tcl``).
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
