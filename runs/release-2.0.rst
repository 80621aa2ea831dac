.. ============================================================================
.. release-2.0.rst     Release 2.0 of commit e1aa043
.. ============================================================================

=============================
Release 2.0 of commit e1aa043
=============================

Release 2.0 is commit e1aa043. It is the area-recovered derivative of
release 1.1 that the specification plans in section 14: the same function,
ports, registers and targets, at most 106,000 synthesised cells and a die
of at most 60,000 um2. Its RTL is frozen at commit 73f4946
(``runs/rtl-freeze-2.0.rst``), after the fourteen changes of
``runs/area-recovery-2.0.rst``, and its floorplan, clock and hold work is
recorded in ``runs/floorplan-2.0.rst``, ``runs/hold-pose-store.rst`` and
``runs/hold-2.0.rst``. Release 1.1 is commit 19b4589 and release 1.0
commit 5dfda35, and both build from their commits.

The commit was cloned into a new folder, ``build/`` was linked to an empty
cache folder, and the commands below were run in that checkout with the
work tree clean, on 26 December 2026 (times in UTC). In ``make signoff``
the flow took 4 minutes from synthesis to GDS, the sign-off command 60
minutes, the BIST configuration 21 minutes and the own checks 13 minutes.

=============================================================================================  ===============  ===========  ======
Command                                                                                        Start and end    Duration     Result
=============================================================================================  ===============  ===========  ======
``make THREADS=8 signoff``                                                                     17:50 to 19:30   1 h 40 min   exit 0
``signoff run signoff/bas.toml --release -j 8 --out build/signoff-release``                    19:17 to 20:23   67 min       exit 0
``make THREADS=8 handoff``                                                                     19:30 to 19:32   2 min        exit 0
``make THREADS=8 patterns``                                                                    19:32 to 19:45   13 min       exit 0
``make compare-abstract REFERENCE=DIR COMPARE_ARGS=--new-outline``                             19:32            under 1 min  exit 0
``make THREADS=8 picture`` and ``make THREADS=8 unit-picture``                                 19:44            under 1 min  exit 0
=============================================================================================  ===============  ===========  ======

The release run started once ``make signoff`` had passed its sign-off and
BIST steps, while its own checks ran, and ``make handoff`` and ``make
patterns`` once ``make signoff`` had ended, while the release run went on,
since each of them only reads the final database. The synthesised
netlist, the final DEF and the final netlist of this build have the MD5
sums of the working build whose sign-off run wrote the record at commit
f5ede16 (``eda7e216``, ``fe9ee721`` and ``23f78e30``), so the layout is the
one described in ``runs/signoff-2.0-f5ede16.rst``. The test command of the
README, run by ``.ci/run`` with an empty HOME in a third clean checkout at
commit 8769a5f (this release with the review testbench of
``runs/review-bench.rst``), passed in 26 minutes (19:49 to 20:15).

1 Targets, release 1.1 against release 2.0
==========================================

Each figure of release 1.1 comes from its release run and ``make signoff``
at commit 19b4589 (``runs/release-1.1.rst``), and each figure of release
2.0 from the release run and ``make signoff`` at commit e1aa043. The
pattern counts come from ``make patterns`` on each release's final
netlist, and the hold buffers from ``scripts/count_hold_buffers.py`` on
each final DEF. Setup and hold are the worst slack of each mode in the
sign-off command's timing reports, at SS for setup and FF for hold.

=============================================  ========================  ==================  ==================
Figure                                         Target                    Release 1.1         Release 2.0
=============================================  ========================  ==================  ==================
Cells after synthesis (flat, six lanes)        at most 106,000           128,693             95,089
Cells, sign-off size check                     none stated               128,673             95,069
Flip-flops                                     none stated               27,211              21,281
Standard-cell area, final layout               none stated               21,541 um2          16,484 um2
Die                                            at most 60,000 um2        406.62 x 165.24 um  377.19 x 153.63 um
Die area                                       at most 60,000 um2        67,190 um2          57,948 um2
Utilisation at the RTL freeze                  53%, about 2.5 to 1       52.3%               53.0%
Setup, func, SS                                met                       +44.1 ps            +28.4 ps
Setup, capture, SS                             met                       +44.1 ps            +28.4 ps
Setup, bist, SS                                met                       +44.1 ps            +28.4 ps
Setup, shift at 100 MHz, SS                    met                       +938.3 ps           +934.1 ps
Hold, func, capture, bist and shift, FF        met                       +9.3 ps             +9.8 ps
Power, workload                                none stated               157.6 mW            150.4 mW
Power, every macro in BIST                     none stated               147.2 mW            141.7 mW
Static IR drop, workload                       within 2%                 1.57%               1.53% (10.7 mV)
Static IR drop, every macro in BIST            within 2%                 1.60%               1.56% (10.9 mV)
Iteration, 256 pixels, eight keyframes         at most 60,000 cycles     57,681              56,901
Read address to lane operand                   at most 5 cycles          4                   4
Pixel-buffer read to depth increment           at most 36 cycles         32                  36
Memory BIST of all 20 macros                   at most 12,000 cycles     5,130               5,130
Stuck-at patterns                              none stated               4,232               2,893
Scan shift time at 10 ns                       none stated               72.00 ms            38.52 ms
Scan chains                                    16, within 5%             1,700 to 1,701      1,330 to 1,331
SLVT share                                     at most 25%               9.6%                7.6%
Clock spread, core_clk (own check)             at most 100 ps            75.7 ps             77.6 ps
Global-route overflow                          0                         61                  0
DRC and LVS                                    no error beyond stock     0 and 7 of 7        0 and 7 of 7
Coverage, lines and branches                   90%                       99.4%, 98.6%        99.3%, 98.9%
Mutants, all and control                       26 of 30, 14 of 20        26, 16              27, 17
=============================================  ========================  ==================  ==================

The worst setup path of release 2.0 is in the Schur unit's damping adder
(``u_lane_sched.u_schur.u_damp``), from the alignment shift to the sum, at
+28.4 ps, 15.7 ps less than in release 1.1 on a die 14% smaller. The next
are the same stage of the pose accumulator's adder 0 (+32.9 ps) and of the
Cholesky unit's adder 0 (+35.1 ps). The project's worst-path report reads
the damping path at +19.0 ps with the flow's parasitics. The worst hold
end is a Cholesky row-buffer register fed from the multiplier operand
``u_cholesky.mul_a`` (+9.8 ps). The increment latency reaches the limit of 36 cycles
under back-pressure, because the smaller egress buffer holds fewer beats
(``runs/area-recovery-2.0.rst``). IR drop and power rest on the stated
macro power, and every slack through a macro on its typical-only view, so
they are estimates.

The hold buffers of both final layouts were counted by class.

=====================  ===========  ===========
Class                  Release 1.1  Release 2.0
=====================  ===========  ===========
Scan shift             39           77
Memory inputs          111          79
Crossings              10           96
Functional             134          471
All                    294          723
=====================  ===========  ===========

The 109 pose-store buffers of release 1.1 came from the store's clock
arriving after its writers, and that cause was fixed in the clock tree,
which left 5 memory buffers on the first 2.0 layout
(``runs/hold-pose-store.rst``). The store was then the earliest clock pin
and alone set a core_clk spread of 104.4 ps against 100. Two delay buffers
ahead of its leaf buffers now clock it with the pixel buffer's memories,
about 25 ps before its writers (``runs/hold-2.0.rst``, section 4). With
the writers' clock-to-output that does not cover the macros' input hold
time of 50 ps (their Liberty view) and the 8 ps uncertainty on every path,
so all 79 memory buffers of release 2.0 are again on the store's inputs (40 on
``u_store0``, 39 on ``u_store1``). The spread limit and these buffers pull
against each other. The larger crossing and functional classes come from
the stream ports, whose minimum input delay is 0 in shift, so the
ingress's fill registers need delay, and from the ECO stage, which lifts
every end under 8 ps in the flow's view to 12 ps, so that sign-off keeps
the hold margin of release 1.1 (``runs/hold-2.0.rst``, sections 2 and 5).

2 Cells by unit
===============

The cells by unit come from synthesis with the unit boundaries kept
(``make units``) on the RTL of release 1.1 (``runs/synth-units-1.1.rst``)
and on the frozen RTL of release 2.0 (``runs/rtl-freeze-2.0.rst``). These
counts are larger than the flat ones, because the flat synthesis merges
logic across units.

======================================  ===========  ===========  ============
Unit                                    Release 1.1  Release 2.0  Flip-flops,
                                                                  release 2.0
======================================  ===========  ===========  ============
bas_cholesky                            37,818       28,263       5,956
bas_lane_sched (own logic)              18,619       14,318       2,288
bas_lane (six)                          11,996       12,049       1,812
bas_backsub                             17,875       8,250        2,155
bas_ingress (own logic)                 8,542        6,715        2,055
bas_schur                               6,909        6,889        1,316
bas_pose_acc                            6,835        4,648        1,266
bas_egress                              6,437        3,318        893
bas_sram_256x64 (eighteen)              5,047        5,059        1,152
bas_weight_exp                          4,706        1,879        477
bas_bist_ctrl                           4,015 (4)    3,332 (1)    279
bas_apb                                 3,242        3,221        980
bas_pixbuf (own logic)                  2,652        2,646        433
bas_sram_256x128 (two)                  1,078        1,078        256
bas_pose_store, bas_ctrl, top           751          881          85
Total, boundaries kept                  136,522      102,546      21,403
Flat synthesis                          128,693      95,089       21,281
======================================  ===========  ===========  ============

3 Verdicts
==========

``make signoff`` ran the sign-off command on ``signoff/bas.toml`` (29
passed, and the record check compared all 17 figures with
``runs/signoff.csv`` and found each equal), then the power and IR checks
with every macro in BIST and the project's own checks::

    SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL bas-bist (not signed off): 2 passed; not run: (every other check)
    LATENCY PASS operand 4 (limit 5), increment 36 (limit 36)
    XCHECK PASS 3201 control output samples known in 600 core_clk cycles, STATUS 00000000
    SCAN PASS 16 chains, 21281 flops, lengths 1330 to 1331, 1587 shift cycles at 10 ns
    CAPTURE PASS 16 chains unloaded at lengths 1330 to 1331 after one launch and capture at 1.111 ns, resets and scan_en steady, 10628 of 21281 captured bits differ from a plain shift, 0 unknown
    pass  SLVT share 7.6% within 25.0%
    pass  core_clk: 21301 registers, insertion 200.8 to 278.4 ps, spread 77.6 ps (limits 400 and 100 ps)
    pass  pclk: 579 registers, insertion 172.7 to 209.3 ps, spread 36.6 ps (limits 400 and 100 ps)
    floorplan and scan targets met
    PATHS PASS
    make signoff: every step passed

The BIST configuration gave 141.7 mW and an IR drop of 1.56% on VDD
(10.9 mV) and 1.55% on VSS. The release run printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  bench        16 of 16 items passed, 396 s
    PASS  crossings    20 of 20 items passed, 512 s
    PASS  lvs          7 of 7 items passed, 673 s
    PASS  parasitics   3 of 3 items passed, 1619 s
    PASS  electrical   25 of 25 items passed, 1619 s
    PASS  slack        72 of 72 items passed, 1640 s
    PASS  corners      17 of 17 items passed, 1641 s
    PASS  power        4 of 4 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 2019 s
    PASS  macros       11 of 11 items passed, 2021 s
    PASS  coverage     3 of 3 items passed, 2029 s
    PASS  rtl          7 of 7 items passed, 2993 s
    PASS  routing      6 of 6 items passed, 3004 s
    PASS  exceptions   3 of 3 items passed, 3473 s
    PASS  constrained  33 of 33 items passed, 3477 s
    PASS  clocks       26 of 26 items passed, 3477 s
    PASS  sdc          43 of 43 items passed, 3478 s
    PASS  gatesim      24 of 24 items passed, 3644 s
    PASS  drc          3 of 3 items passed, 3802 s
    PASS  mutants      2 of 2 items passed, 3966 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs passed the twelve runs of the locked testbench (bench, 16 of 16
items), the equivalence of the synthesised and routed netlists with the
RTL (equiv, 6 of 6), coverage (99.3% of lines, 98.9% of branches), both
mutant bars (27 of 30, with 3 proved equivalent, and 17 of 20 in
control), the crossings check (20 of 20) and the four goals: synth_cells
95,069 against 106,000, die_area_um2 57,948 against 60,000,
bench_iteration_cycles 56,901 against 60,000 and bench_max_bist_cycles
5,130 against 12,000.

``make patterns`` ran the pattern generator on the final netlist in 752 s
on four threads and checked its model and prediction::

    CELLS PASS 261 cell outputs agree with the Liberty functions
    CAPTURE MATCH PASS 3 loads, 21281 flops each, 0 differences
    Pattern count P after compaction             2893
    Fault coverage                             84.05%
    Test coverage                              99.99%

Of the 769,412 faults, 646,659 are detected, 122,709 are untestable and 44
were left at the solver's resource limit. With the longest chain of 1,331
flip-flops the patterns take 38.52 ms of shift at 10 ns, plus 2,893
capture windows (Malappuram-BAS DFT Map, section 3).

4 Abstract and timing views
===========================

``make compare-abstract REFERENCE=DIR COMPARE_ARGS=--new-outline``, with
DIR the hand-off of release 1.1 built from a clean checkout of commit
19b4589, compared the views of this release::

    LEF size differs: (406.62, 165.24) against (377.19, 153.63)
    LEF east edge: 131 pins, from inc_tdata[83] at 4.236 to inc_tvalid at 62.460 um (old 4.236 to 74.028 um)
    LEF south edge: 124 pins, from pwrite at 108.732 to scan_in[13] at 373.020 um (old 123.372 to 402.444 um)
    LEF west edge: 131 pins, from obs_tdata[70] at 12.828 to obs_tready at 99.900 um (old 13.836 to 110.988 um)
    LEF supply pin VDD: 24 shapes on M8, M9
    LEF supply pin VSS: 25 shapes on M8, M9
    LEF: 386 signal pins and 2 supply pins compared, 0 differences
    ABSTRACT COMPARE PASS new outline: pins on the same edges, layers and order, the same arcs; arc values as listed

With the new outline, every signal pin keeps its edge, its layer and its
place in the order along the edge, and only the positions move. The supply
pins have 24 and 25 shapes on M8 and M9, against 27 each in release 1.1,
since the straps follow the smaller die. A chip that integrated release 1.1
must take the new LEF, Liberty, SPEF and GDS.

Both Liberty views have the same arcs for every APB and stream port. The
next table gives each group's worst value at the smallest input slew and
46.08 fF, the middle load index of both views, in ps (slow view, then fast
view).

=============================  ==================  ==================  ==================
Group and arc                  Release 1.1         Release 2.0         Change
=============================  ==================  ==================  ==================
inc_tdata clock to output      629.0, 363.3        651.3, 335.4        +22.3, -27.9
inc_tvalid clock to output     700.8, 410.0        727.5, 411.7        +26.6, +1.7
inc_tlast clock to output      621.4, 360.8        610.4, 320.2        -11.0, -40.6
inc_tready setup               163.5, 86.4         146.8, 74.1         -16.7, -12.3
obs_tdata setup                185.2, 89.7         212.3, 72.3         +27.2, -17.4
obs_tdata hold                 126.5, 88.0         145.9, 106.8        +19.3, +18.9
obs_tvalid setup               112.7, 43.9         160.4, 88.8         +47.8, +44.9
obs_tready clock to output     668.5, 424.1        741.3, 415.3        +72.8, -8.8
paddr setup                    390.1, 221.8        375.1, 220.2        -15.0, -1.7
pwdata setup                   379.7, 219.9        395.1, 217.6        +15.4, -2.2
penable setup                  282.3, 152.6        337.8, 179.8        +55.5, +27.2
psel setup                     276.3, 146.6        310.5, 155.0        +34.3, +8.4
pwrite hold                    8.1, 7.5            4.5, 4.0            -3.7, -3.5
prdata clock to output         699.8, 349.1        815.1, 393.2        +115.4, +44.1
pready clock to output         584.0, 352.8        664.8, 352.9        +80.8, +0.0
pslverr clock to output        491.8, 281.4        750.7, 377.6        +258.9, +96.2
irq clock to output            480.3, 272.4        609.9, 310.4        +129.6, +38.0
pclk minimum period            680.5, 352.1        786.3, 399.5        +105.8, +47.4
=============================  ==================  ==================  ==================

The APB outputs are the most changed: ``pslverr`` is 258.9 ps later in
the slow view, with a rise transition 249.9 ps longer, and ``prdata`` and
``irq`` are 115 and 130 ps later. The paths to ``pslverr``, ``prdata[17]``,
``irq`` and ``pready`` were read on the final layout with its SPEF at SS in
the func constraints (OpenROAD, ``report_checks -to`` each port). The APB
registers lie in the centre band below banks 0 and 1 (``runs/units-2.0.png``),
so the paths to their south-edge pins are long, and the last stage of ``pslverr`` and
``prdata[17]`` is a pair of INVx1 that timing repair put after the port's
buffer (``pslverr``: 610.8 ps at the port with the constraints' 10 fF, a
145 ps transition). A weak last stage makes the delay climb steeply with
the 46 fF of the table. The APB budget leaves 5.5 ns of slack on these
paths, so the repair was not revisited. The sign-off command times every port against the
budgets of the Malappuram-BAS Interface Datasheet (4 ns for APB, 500 and
550 ps for the streams) in every mode, and both runs passed.

5 Hand-off views
================

``make handoff`` ended with ``HANDOFF PASS 13 views, 12 read-backs,
commit e1aa043cbd76, tree clean`` in 1 min 38 s. The manifest lists the
views below (SHA-256 shortened to twelve digits).

===================  ===============  ===========  ============  ==============================
View                 File             Bytes        SHA-256       Read-back
===================  ===============  ===========  ============  ==============================
GDS                  bas.gds          164,185,832  7dc3ec32991d  gds
Netlist, every cell  bas.v            28,359,068   1c57195d8266  netlist
Netlist, logic only  bas_logic.v      14,367,193   3b024b2de67a  logic
LEF abstract         bas.lef          61,880       c4387a37434b  abstract_slow, abstract_fast
Liberty, slow        bas_slow.lib     1,018,691    7aad3b3b2ec8  abstract_slow
Liberty, fast        bas_fast.lib     1,040,250    5d310620dcb3  abstract_fast
SPEF, slow           bas_slow.spef    171,814,905  52f22be1eddc  spef_slow
SPEF, fast           bas_fast.spef    171,815,005  c1946f726fcb  spef_fast
SDC, func            bas_func.sdc     167,091      d6fdfc046eae  sdc_func
SDC, shift           bas_shift.sdc    171,542      b11b994119de  sdc_shift
SDC, capture         bas_capture.sdc  178,541      9af21c55f492  sdc_capture
SDC, bist            bas_bist.sdc     167,091      4410ee52ee30  sdc_bist
Scan chains          bas_scan.json    1,648,422    31c389db8c6c  scan
===================  ===============  ===========  ============  ==============================

Every read-back passed. The GDS read back as a 377.19 x 153.63 um box at
the origin, the netlist with 271,213 cells (107,408 logic cells), and the
scan view with 16 chains of 21,281 flip-flops. The two timing models were
written in sessions of their own. The macros are abstract views with empty
cells in the GDS, and integration must replace them with the memories'
layouts.

6 Layout
========

.. image:: layout-2.0.png
   :alt: Final layout of release 2.0

The picture (``runs/layout-2.0.png``, also ``doc/layout.png``) is drawn by
``make picture`` from the final DEF of this build, without wires, fill or
taps. The north row holds banks 0 and 1 with their columns alternating by
pair and the pose store at its east end, bank 2 stands in the middle of the
south edge, and the three select boxes lie in the centre band.

7 What failed or went unchecked
===============================

Every command of the release passed at its first run, and no step was
run twice. The following were not checked, or are open.

* Hold at FF is met with +9.8 ps, but with 723 hold buffers against 294
  in release 1.1 (section 1). The 79 on the pose store's inputs are the
  price of the clock spread limit, and most of the others serve the
  stream ports in shift and the ECO stage's margin.
* The increment path ends at edge 36, the limit, with no margin, and the
  smaller egress buffer slows the backpressure run by up to 56 cycles.
* In the release run, which counts the locked testbench alone, six
  mutants survive: 13, 25 and 31 of the draw over all modules, and 91, 93
  and 98 of the control draw. The review testbench added after the release
  catches 31 and 91, but a release does not count it. The other four
  changed no output in any run, and only 13 has a proof, run by hand
  (``runs/review-bench.rst``).
* The APB outputs are later than in release 1.1 (section 4), because the
  APB registers lie in the centre band and two outputs end on INVx1 of a
  timing repair. They keep 5.5 ns of slack and were left as they are.
* The project's worst-path report reads setup about 9 ps below the
  sign-off command (+19.0 against +28.4 ps), since it times with the
  flow's parasitics. The sign-off figure is the one that counts.
* The pose store's input paths (review row 40) were read by hand on an
  earlier layout with the same store clock (``runs/hold-2.0.rst``), and on
  the release layout only by the sign-off command's timing of every path.
* The macros are abstract views with typical-only timing, so every slack
  through a macro, and the power and IR figures, are estimates. The kit
  has no LVS deck, so the lvs check traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The stuck-at patterns are counted, and three loads are checked in
  simulation against the generator's prediction, but the release wrote no
  tester responses (they are written since, ``runs/atpg-responses.rst``)
  and no transition faults are generated.
* The STATUS check of the locked testbench reads one value every second
  pclk cycle, so a one-cycle breach of the rule is seen at about half of
  the ends of a run (``runs/release-1.1.rst``).
