.. ============================================================================
.. release-2.1.rst     Release 2.1 of commit 5941208
.. ============================================================================

=============================
Release 2.1 of commit 5941208
=============================

Release 2.1 is commit 5941208. It mends two rules of the STATUS register
that release 2.0 broke (Malappuram-BAS Interface Datasheet, section 5.2),
in the APB registers only, and keeps the function, ports, registers,
outline, floorplan, pins and flow scripts of release 2.0. The cause, the
mend and the review runs that show it are recorded in
``runs/status-meet.rst``. The layout was made by a new run of the whole
flow on the mended RTL. No earlier layout was changed by an ECO script or
a patch, so none is kept, and the flow's own ECO stage ran as usual.
Release 2.0 is commit e1aa043, and releases 1.1 and 1.0 are commits
19b4589 and 5dfda35.

Commit fa5756f, which holds the mended RTL, was cloned into a new folder,
``build/`` was linked to an empty cache folder, and ``make signoff`` was
run there with the work tree clean, on 27 December 2026 (times in UTC). The
flow took 5 minutes from synthesis to GDS, the sign-off command 61 minutes,
the BIST configuration 19 minutes and the own checks 13 minutes. The
sign-off run wrote the record, which commit 5941208 adds with the review
testbench's fault plusargs and document changes, none of them an input of
the layout. The release run then ran in a second clean checkout of
5941208 on that build, and the hand-off, patterns and pictures in the
first checkout after a fast-forward to 5941208, in which every stage stamp
of the flow still matched, so no stage was rebuilt.

=====================================================================================  ===============  ===========  ======
Command                                                                                Start and end    Duration     Result
=====================================================================================  ===============  ===========  ======
``make THREADS=8 signoff SIGNOFF_ARGS=--record`` (commit fa5756f)                      04:13 to 05:51   1 h 38 min   exit 0
``signoff run signoff/bas.toml --release -j 8 --out build/signoff-release``            05:28 to 06:29   61 min       exit 0
``make THREADS=8 handoff``                                                             05:53 to 05:55   2 min        exit 0
``make THREADS=8 patterns``                                                            05:55 to 06:07   12 min       exit 0
``make THREADS=8 picture unit-picture congestion-picture``                             06:02 to 06:03   1 min        exit 0
``make compare-abstract REFERENCE=DIR``                                                06:06            under 1 min  exit 0
``.ci/run`` with an empty HOME, third clean checkout of fa5756f                        04:14 to 04:39   25 min       exit 0
``.ci/run`` with an empty HOME, clean checkout of c806a31                              06:32 to 06:57   24 min       exit 0
=====================================================================================  ===============  ===========  ======

DIR is the hand-off of release 2.0, built by ``make handoff`` in a clean
checkout of commit e1aa043 for this comparison. The synthesised netlist,
the final DEF and the final netlist of this build have the MD5 sums
``a07c0954``, ``b1a44096`` and ``2c69f831``.

1 Targets, release 2.0 against release 2.1
==========================================

Each figure of release 2.0 comes from its release run and ``make signoff``
at commit e1aa043 (``runs/release-2.0.rst``), and each figure of release
2.1 from ``make signoff`` at fa5756f and the release run at 5941208. The
hold buffers come from ``scripts/count_hold_buffers.py`` on each final DEF.

=============================================  ========================  ==================  ==================
Figure                                         Target                    Release 2.0         Release 2.1
=============================================  ========================  ==================  ==================
Cells after synthesis (flat, six lanes)        at most 106,000           95,089              96,045
Cells, sign-off size check                     none stated               95,069              96,025
Flip-flops                                     none stated               21,281              21,282
Standard-cell area, final layout               none stated               16,484 um2          16,463 um2
Die                                            at most 60,000 um2        377.19 x 153.63 um  377.19 x 153.63 um
Setup, func, capture and bist, SS              met                       +28.4 ps            +44.1 ps
Setup, shift at 100 MHz, SS                    met                       +934.1 ps           +976.8 ps
Hold, every mode, FF                           met                       +9.8 ps             +9.1 ps
Power, workload                                none stated               150.4 mW            149.3 mW
Power, every macro in BIST                     none stated               141.7 mW            140.9 mW
Static IR drop, workload                       within 2%                 1.53% (10.7 mV)     1.59% (11.2 mV)
Static IR drop, every macro in BIST            within 2%                 1.56% (10.9 mV)     1.61% (11.3 mV)
Iteration, 256 pixels, eight keyframes         at most 60,000 cycles     56,901              56,901
Read address to lane operand                   at most 5 cycles          4                   4
Pixel-buffer read to depth increment           at most 36 cycles         36                  36
Memory BIST of all 20 macros                   at most 12,000 cycles     5,130               5,130
Stuck-at patterns                              none stated               2,893               3,012
Scan shift time at 10 ns                       none stated               38.52 ms            40.10 ms
Scan chains                                    16, within 5%             1,330 to 1,331      1,330 to 1,331
SLVT share                                     at most 25%               7.6%                6.5%
Clock spread, core_clk (own check)             at most 100 ps            77.6 ps             83.8 ps
Global-route overflow                          0                         0                   1
DRC and LVS                                    no error beyond stock     0 and 7 of 7        0 and 7 of 7
Coverage, lines and branches                   90%                       99.3%, 98.9%        99.3%, 98.9%
Mutants, all and control, locked bench         26 of 30, 14 of 20        27, 17              27, 17
=============================================  ========================  ==================  ==================

The worst setup path of release 2.1 is in the Cholesky unit's lane 1
multiplier (``u_cholesky.g_lane[1].u_mul``), from the partial products to
the product register, at +44.1 ps. The next are the same stage of the
Cholesky unit's adder 0 (+46.3 ps) and of the pose accumulator's adder 1
(+46.5 ps). The Schur damping adder, the worst path of release 2.0, is not
among the fifteen paths of the sign-off command's setup report. The worst hold end is a read-data register of pixel
buffer bank 1, column 5, fed from its neighbour bit (+9.1 ps). The
project's worst-path report reads the multiplier path at +38.6 ps with the
flow's parasitics. IR drop and power rest on the stated macro power, and
every slack through a macro on its typical-only view, so they are
estimates.

The hold buffers of both final layouts were counted by class.

=====================  ===========  ===========
Class                  Release 2.0  Release 2.1
=====================  ===========  ===========
Scan shift             77           74
Memory inputs          79           57
Crossings              96           18
Functional             471          514
All                    723          663
=====================  ===========  ===========

Global routing ended with one track over the adjusted capacity on one
horizontal M2 edge, at (196.65, 103.17) to (197.22, 103.74) um, just
below the north row of pixel-buffer macros, after five extra iterations
that brought the first routes' overflow of 28,769 tracks down::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Total          7476560       1834785           24.54%             1 /  0 /  1

The edge has free tracks, since M2 keeps 25% of its capacity in reserve
for pin access, and detailed routing ended with no violation. Release 2.0
ended global routing with no overflow. The netlist of release 2.1 placed
differently, and the spot lies in the channel mouths that the floorplan
already shapes (``runs/floorplan-2.0.rst``). No change was tried, because
it would need a new layout and sign-off, and the aim of no overflow before
detailed routing is missed by this one track. ``runs/congestion-2.1.png``
shows the demand with the edge marked.

2 Verdicts
==========

``make signoff`` ran the sign-off command on ``signoff/bas.toml`` with
``--record`` (28 passed, and the record check wrote the 15 figures of
``runs/signoff.csv`` rather than comparing them), then the power and IR
checks with every macro in BIST and the project's own checks::

    SIGNOFF PASS bas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL bas-bist (not signed off): 2 passed; not run: (every other check)
    LATENCY PASS operand 4 (limit 5), increment 36 (limit 36)
    XCHECK PASS 3201 control output samples known in 600 core_clk cycles, STATUS 00000000
    SCAN PASS 16 chains, 21282 flops, lengths 1330 to 1331, 1587 shift cycles at 10 ns
    CAPTURE PASS 16 chains unloaded at lengths 1330 to 1331 after one launch and capture at 1.111 ns, resets and scan_en steady, 10717 of 21282 captured bits differ from a plain shift, 0 unknown
    pass  SLVT share 6.5% within 25.0%
    pass  core_clk: 21302 registers, insertion 192.6 to 276.4 ps, spread 83.8 ps (limits 400 and 100 ps)
    pass  pclk: 580 registers, insertion 148.8 to 184.3 ps, spread 35.5 ps (limits 400 and 100 ps)
    floorplan and scan targets met
    PATHS PASS
    make signoff: every step passed

The BIST configuration gave 140.9 mW and an IR drop of 1.61% on VDD
(11.3 mV) and 1.56% on VSS. In the sign-off run of ``make signoff`` the
extra bench, with ``report_meet`` and ``reset_meet``, counted for
coverage (99.3% of lines, 98.9% of branches) and mutants (28 of 30, with
3 proved equivalent, and 18 of 20 in control). The release run, which counts the locked testbench
alone, gave 27 of 30 and 17 of 20, compared all 17 record figures with
``runs/signoff.csv`` and found each equal, and printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  bench        16 of 16 items passed, 221 s
    PASS  crossings    20 of 20 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 508 s
    PASS  lvs          7 of 7 items passed, 543 s
    PASS  parasitics   3 of 3 items passed, 1224 s
    PASS  electrical   25 of 25 items passed, 1224 s
    PASS  slack        72 of 72 items passed, 1241 s
    PASS  corners      17 of 17 items passed, 1242 s
    PASS  macros       11 of 11 items passed, 1458 s
    PASS  power        4 of 4 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 2366 s
    PASS  rtl          7 of 7 items passed, 2596 s
    PASS  routing      6 of 6 items passed, 2944 s
    PASS  exceptions   3 of 3 items passed, 3060 s
    PASS  constrained  33 of 33 items passed, 3062 s
    PASS  clocks       26 of 26 items passed, 3063 s
    PASS  sdc          43 of 43 items passed, 3063 s
    PASS  drc          3 of 3 items passed, 3436 s
    PASS  gatesim      24 of 24 items passed, 3560 s
    PASS  mutants      2 of 2 items passed, 3670 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Scan patterns
===============

``make patterns`` ran the pattern generator on the final netlist in 658 s
on four threads and checked its model and prediction::

    CELLS PASS 255 cell outputs agree with the Liberty functions
    CAPTURE MATCH PASS 3 loads, 21282 flops each, 0 differences; 2 pattern loads equal their written load, unload and strobe responses bit for bit
    Pattern count P after compaction             3012
    Fault coverage                             84.10%
    Test coverage                              99.99%

Of the 770,210 faults, 647,739 are detected, 122,433 are untestable and 38
were left at the solver's resource limit. With the longest chain of 1,331
flip-flops the patterns take 40.10 ms of shift at 10 ns, plus 3,012
capture windows (Malappuram-BAS DFT Map, section 3).

4 Abstract and timing views
===========================

``make compare-abstract REFERENCE=DIR``, with DIR the hand-off of release
2.0, compared the views of this release::

    LEF supply pin VDD: 24 shapes on M8, M9
    LEF supply pin VSS: 25 shapes on M8, M9
    LEF: 386 signal pins and 2 supply pins compared, 0 differences
    ABSTRACT COMPARE PASS pins, layers and rectangles equal, the same arcs; arc values as listed

The LEF has the SHA-256 of release 2.0's (``c4387a37434b``), so a chip that
integrated release 2.0 keeps its abstract and takes the new netlist, GDS,
SPEF and timing models. Both Liberty views have the same arcs. The next
table gives the largest changes of the slow view, each group's worst value
at the smallest input slew and 46.08 fF, in ps.

=============================  ===========  ===========  ==========
Group and arc                  Release 2.0  Release 2.1  Change
=============================  ===========  ===========  ==========
pslverr clock to output        750.7        549.3        -201.4
penable setup                  337.8        258.7        -79.1
prdata clock to output         815.1        739.8        -75.4
obs_tdata setup                212.3        276.3        +63.9
inc_tdata clock to output      651.3        603.5        -47.9
obs_tvalid hold                81.5         125.7        +44.2
irq clock to output            609.9        575.8        -34.1
pwrite hold                    4.5          -18.2        -22.7
=============================  ===========  ===========  ==========

Every value stays inside the port budgets of the Interface Datasheet
(500 ps for the observation inputs, 550 ps for the increment outputs and
4 ns for APB), and the sign-off command timed every port against them in
every mode.

5 Hand-off views
================

``make handoff`` ended with ``HANDOFF PASS 13 views, 12 read-backs,
commit 5941208351a7, tree clean``. The manifest lists the views below
(SHA-256 shortened to twelve digits).

===================  ===============  ===========  ============  ==============================
View                 File             Bytes        SHA-256       Read-back
===================  ===============  ===========  ============  ==============================
GDS                  bas.gds          164,452,580  625435ae578a  gds
Netlist, every cell  bas.v            28,333,016   84cc965d53ca  netlist
Netlist, logic only  bas_logic.v      14,409,752   1cb4fe3acb9f  logic
LEF abstract         bas.lef          61,880       c4387a37434b  abstract_slow, abstract_fast
Liberty, slow        bas_slow.lib     1,021,719    232b0bcf55cb  abstract_slow
Liberty, fast        bas_fast.lib     1,049,151    6b56a426f4c0  abstract_fast
SPEF, slow           bas_slow.spef    170,968,073  7f7e05dce932  spef_slow
SPEF, fast           bas_fast.spef    170,968,172  18ac2868d9a1  spef_fast
SDC, func            bas_func.sdc     181,767      4eebe911b1f6  sdc_func
SDC, shift           bas_shift.sdc    187,586      647129030fce  sdc_shift
SDC, capture         bas_capture.sdc  194,585      4ef72624966f  sdc_capture
SDC, bist            bas_bist.sdc     181,767      84c99323b268  sdc_bist
Scan chains          bas_scan.json    1,648,484    c5a58f59021f  scan
===================  ===============  ===========  ============  ==============================

Every read-back passed. The GDS read back as a 377.19 x 153.63 um box at
the origin, the netlist with 270,399 cells (107,796 logic cells), and the
scan view with 16 chains of 21,282 flip-flops. The macros are abstract
views with empty cells in the GDS, and integration must replace them with
the memories' layouts.

6 Layout
========

.. image:: layout-2.1.png
   :alt: Final layout of release 2.1

The picture (``runs/layout-2.1.png``, also ``doc/layout.png``) is drawn by
``make picture`` from the final DEF of this build, without wires, fill or
taps. The macros and pins stand where release 2.0 has them.
``runs/units-2.1.png`` shades the cells by unit.

7 What failed or went unchecked
===============================

* A ``make handoff`` started with THREADS=4 in the release checkout, which
  shared the build folder, ran synthesis again at 05:51, while the release
  run was going on, before it was stopped within a minute. The stamps hold
  the thread count and the checkout's path, so that make saw new inputs.
  It rewrote the synthesised netlist and the synthesis database and no
  later stage (their files keep their times of 04:14 to 04:18). A
  synthesis with THREADS=8 in a separate folder gave the same netlist
  byte for byte (MD5 ``a07c0954``), so the release run read the same
  files. The stamps of synthesis and floorplan were put back, and the
  stage check in the first checkout then found every stage current. The
  2.0 hand-off build was stopped by the same command and restarted.
* Global routing ends with one track of overflow (section 1), against
  none in release 2.0.
* The increment path ends at edge 36, the limit, with no margin.
* Mutants 13, 25, 93 and 98 survive both benches, as in release 2.0
  (``runs/review-bench.rst``). A release counts the locked testbench
  alone, so the release run also lists 31 and 91, which the review
  testbench catches.
* The corner case of the new rule in which a START is written during a
  run and a core reset comes before its answer is run by ``reset_meet``
  on the RTL only, in the coverage and mutant runs of the sign-off command
  and in the project's four-state simulator. The bench and gate-level
  checks of the sign-off command run the locked testbench alone.
* The macros are abstract views with typical-only timing, so every slack
  through a macro, and the power and IR figures, are estimates.
* Only two patterns of the scan run were simulated against their written
  responses, and no transition faults are generated.
