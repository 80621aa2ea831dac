===========================================
Global-route overflow at bank 0's east edge
===========================================

The global route of the frozen layout ends with about 50 to 70 one-track
overflows at the east edge of bank 0, column 5, and in the band just below
it. Detailed routing has cleared them so far, but the entry to detailed
routing is zero overflow. This record gives the cause and the floorplan
changes that were judged at global route. None of them reached zero in
every run, so the floorplan keeps only the fixed outline.

All runs used the netlist of the RTL freeze (133,890 cells), the flow and
constraints of commit f020d57 and the fixed outline of 406.62 x 165.24 um
(core 402.3 x 160.92 um, 53.0% utilisation). Each ran from the floorplan to
the end of global routing on four threads, in four to six minutes.

1 Baseline
==========

The first global route of the baseline left 70 gcell edges over their
adjusted capacity by one track each, 9 on M2, 23 on M4 and 38 on M6, all
with free tracks beside them. The fullest area, at (137.9, 112.9) to
(140.2, 115.1) um, needs 108% of what detailed routing can fill, and 1.4%
of the die is above 100%. A typical entry of the congestion report reads:

.. code-block:: text

   violation type: Horizontal congestion
      comment: capacity:7 usage:8 congestion:1
      bbox = (139.6500, 119.1300) - (140.2200, 119.7000) on Layer -

The repair keeps 69 of them, and 49 remain after the timing repair, which
is where detailed routing starts. All are horizontal. They lie in four
places:

=====================================  ===============  ========  ==========
Place                                  x, y (um)        Tracks    Capacity
=====================================  ===============  ========  ==========
Over column 5, within 1.7 um of its    138.5-140.2,     28        7 (M6), 2
east edge                              118.6-145.9                and 5 at
                                                                  straps
Band below column 5's south-east       131.7-139.1,     28        15 to 24
corner                                 106.6-117.4
Bank 1, column 0, west edge and        219.5-236.6,     11        2 to 23
corner                                 111.7-145.4
Bottom corners of the middle gap       142.5-202.4,     3         13 to 21
                                       116.3-118.6
=====================================  ===============  ========  ==========

2 Cause
=======

Column 5 is placed plain, with its pins on the west edge facing the channel
to column 4, so no pin lies on its east edge. The memories obstruct M1 to
M4, which leaves M6 as the only horizontal layer over them, with a capacity
of 7 tracks for each gcell row. At the overflowing edges 8 routes cross.

Of the 395 nets that cross column 5 on M6, 287 are bank 0 memory nets: 155
from the channel of columns 2 and 3, 98 from that of columns 4 and 5 and 34
from that of columns 0 and 1. The other 108 are logic nets between the band
below column 5 and the gap. Of bank 0's 384 read bits, 232 go to cells in
the middle gap of the north row and 102 to the band below the gap. Its
write-data nets reach 210 pins in the gap and 48 in the band below it.
This is the read and
write data logic that banks 0 and 1 share, and it is placed between them.
Bank 2's data logic lies in the band below the gap too. The gap and the
band below it are closed in by bank 0, bank 1 and bank 2, so bank 0's side
reaches them only across one line at x = 141 um, which is 115 um long and
42 um of which only M6 crosses.

The overflow follows the number of routes that cross this line (x = 141.2,
y = 47.8 to 163.1 um). Runs with 2,394 and 2,780 crossing routes ended with
6 and 20 overflowing tracks at the first route, and runs with 3,040 to
3,390 ended with 54 to 118. The matching line on bank 1's side
(x = 218.9 um) carried 1,860 to 2,310. The band rows just below column 5
carried 23 to 27 tracks for each gcell row at x = 137.6 um, against 18 in
the rows lower down at the same x.

3 Runs at global route
======================

Each run below changes the baseline's floorplan script as listed. The
overflow is given at the first route and at the end of global routing, in
tracks. The slack is the setup worst slack of the layout tool's reports,
flow constraints, after detailed placement and at the end of global
routing.

===  =========================================  =========  ============  ==========
Run  Change                                     Overflow   Place slack   Global-route
                                                           (ps)          slack (ps)
===  =========================================  =========  ============  ==========
0    baseline                                   70 / 49    -71.5         +14.0
1    soft blockage over the middle gap          78 / 50    -95.5         +3.7
2    cell-free band of 4.32 um below banks      58 / 28    -54.1         +10.5
     0 and 1 (soft blockage)
3    run 2, and 2.16 um kept free inside both   87 / 47    -77.4         +14.4
     side edges of the gap
4    run 2 at 10.8 um                           20 / 5     -96.7         +0.3
5    run 4, continued below the gap             39 / 23    -85.3         +1.2
6    run 4, 5.4 um below bank 1                 54 / 41    -43.9         -7.4
7    bank 2 moved 18 um east                    73 / 55    -203.6        +11.2
8    runs 4 and 7                               45 / 41    -48.2         -6.5
9    memory grid with its own M6 straps at      67 / 39    -103.9        +14.4
     21.6 um, in place of the core's 5.4 um
10   run 4 below bank 0 only                    6 / 6      -87.4         +14.8
===  =========================================  =========  ============  ==========

The following remarks apply to the runs above:

* Run 1 moved the shared logic into the band (62% cell density below
  bank 1). The overflow moved to column 5's pin edge and the band below it.
* The depth of run 4's band, 10.8 um, is that of the overflowing band rows
  below column 5 in the baseline. It cleared the north row, and M6 over
  column 5 fell from 6.4 to 3.8 routes for each gcell row, but the overflow
  moved into the band below the gap.
* Run 7 opened the band at x = 141 um down to the south edge. Routes used
  it (738 crossed below y = 47.8 um), but those near column 5 did not
  change.
* Run 9 removed the core's M6 straps over the memories. The capacity over
  column 5 stayed at 7 tracks for each gcell row, so the straps are not
  what limits it.

Since one draw of the placer could not tell these changes apart, the
baseline and runs 4 and 10 were placed again with the placer's random seed
at 2 and 3, given on the command line alone. The results are listed below.

===  ======================  ======================  ======================
Run  Seed 1                  Seed 2                  Seed 3
===  ======================  ======================  ======================
0    70 / 49, +14.0 ps       69 / 54, +19.8 ps       118 / 69, +23.2 ps
4    20 / 5, +0.3 ps         54 / 36, -5.5 ps        not run
10   6 / 6, +14.8 ps         74 / 55, +0.6 ps        89 / 76, +0.4 ps
===  ======================  ======================  ======================

The seed moves the overflow by as much as the floorplan changes do. Run 4
lowered it in both of its draws, to 5 and 36 tracks at the end of global
routing, but cost 14 to 25 ps of setup slack, and run 10's first result did
not repeat.

4 Result
========

No floorplan change reached zero overflow, so none was kept. The
floorplan script holds only the fixed outline, and its output for the
frozen netlist is that of the RTL freeze, byte for byte. With the netlist
of commit 3f5d5e3 (129,385 cells, 18,475 um2) the same outline gives 52.4%
utilisation.

Overflow at zero needs fewer routes across bank 0's east edge or more
capacity there. The floorplan script cannot move the shared data logic,
since it has no names of its own after synthesis.

5 Not checked
=============

Detailed routing was not run on any of these layouts. The mode files were
not timed. In run 2 the floorplan check failed once, because timing repair
had put a clock inverter (CKINVDCx20) into scan chain 7, which the chain
tracer did not take for an inverter. Run 9 changes the supply grid over
the memories, and its IR drop was not analysed.
