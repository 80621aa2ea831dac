.. ============================================================================
.. release-1.1.rst     Release 1.1 of commit 19b4589
.. ============================================================================

=============================
Release 1.1 of commit 19b4589
=============================

Release 1.1 is commit 19b4589. It changes the pclk-side status logic so
that STATUS never reads BUSY and DONE both clear while a started run is
going on or being reported (review row 25), and it keeps the abstract of
release 1.0: the same outline, floorplan script, macro placement, pin map
and supply pins. Release 1.0 is commit 5dfda35 and builds from that commit.

The commit was cloned into a new folder, ``build/`` was linked to an empty
cache folder, and three commands were run in that checkout with the work
tree clean:

=============================================================================  ===============  ===========  ======
Command                                                                        Start and end    Duration     Result
=============================================================================  ===============  ===========  ======
``make THREADS=8 signoff``                                                     00:10 to 02:10   2 h 0 min    exit 0
``signoff run signoff/bas.toml --release -j 8 --out build/signoff-release``    02:00 to 03:17   77 min       exit 0
``make THREADS=8 handoff``                                                     02:14 to 02:16   2 min        exit 0
=============================================================================  ===============  ===========  ======

The release run started while ``make signoff`` was in its last own checks
(clock, floorplan and worst paths), and ``make handoff`` once ``make signoff`` had
ended, while the release run went on, since both only read the final
database. The final DEF and netlist of this build have the same MD5 sums
(``998470c8`` and ``d7cdf20a``) as the build from which the record was
written. The test command of the README, run by ``.ci/run`` with an empty
HOME in a third clean checkout of the same commit, passed in 31 minutes
(01:30 to 02:01).

1 The change
============

BUSY and BIST_BUSY read clear one or two pclk cycles before DONE or
BIST_DONE rose wherever the bit rested on the core's busy level alone:
after an APB reset alone in mid-run, after a START refused during an
iteration (whose answer clears the request that holds BUSY), and in a BIST
run from the ``bist_start`` pin. The core's level falls one core cycle
before its report request rises (two for BIST), and the two cross in one
synchroniser, so they can reach the pclk domain one edge apart, and the
report is taken one cycle later still.

The rule now stands in the Interface Datasheet, section 5.2, with the
outcome of every case in which requests meet, and in the specification,
section 3. The testbench was changed first: every run that ends an
iteration or a BIST run reads STATUS in every APB transfer slot (one read
every second pclk cycle) from the last increment beat or the BIST start
until the report, and fails on any read that breaks the rule. On the RTL
of release 1.0 it failed two runs (``signoff run --only bench`` with the
new testbench)::

    BENCH FAIL iterations: STATUS 0x00000100 at pclk cycle 15467 (t=154662.72 ns): BUSY and DONE both clear before DONE
    BENCH FAIL iterations: STATUS 0x00000100 at pclk cycle 16510 (t=165092.72 ns): BUSY and DONE both clear before DONE
    BENCH FAIL resets_apb: STATUS 0x00000000 at pclk cycle 1029 (t=10282.72 ns): BUSY and DONE both clear after presetn, but STATUS 0x00000002 at pclk cycle 1031 (t=10302.72 ns) shows the run went on
    BENCH FAIL resets_apb: STATUS 0x00000000 at pclk cycle 7796 (t=77952.72 ns): BIST_BUSY and BIST_DONE both clear before BIST_DONE
    BENCH FAIL resets_apb: STATUS 0x00000000 at pclk cycle 14051 (t=140502.72 ns): BUSY and DONE both clear before DONE
    BENCH FAIL resets_apb: 43 errors

The ten other runs passed, and so did every earlier check of the two
failing runs. The same runs failed with the same lines in the simulator's
own four-state run.

The fix keeps a three-sample history of each synchronised busy level in the
pclk domain and holds the bit for the two cycles after the level falls,
until the report is seen, once the level has been high for two samples.
BUSY then falls in the cycle in which DONE rises. The two-sample condition
keeps the one-core-cycle busy pulse of a refused ``bist_start`` edge from
being stretched, and a core reset still clears the bit at once. With it
all twelve runs pass, the STATUS check included.

The change adds six pclk flip-flops. Synthesis gives the counts below,
which also moved elsewhere, since synthesis restructures the whole netlist.

=============================  ==============  ==============
Figure                         Release 1.0     Release 1.1
=============================  ==============  ==============
Cells after synthesis          129,405         128,693
Flip-flops                     27,205          27,211
Cells, sign-off size check     129,385         128,673
=============================  ==============  ==============

2 Changes that keep the abstract
================================

Two flow changes were needed before the new netlist gave the released
abstract and a clean sign-off.

The IO placer chose each pin's slot within its edge range from the
placement, so the first layout of the new netlist moved pins on the east
and south edges (``inc_tdata``, ``core_clk`` and ``bist_mode`` among
them). ``flow/pin_map.tcl``, generated by ``scripts/pin_map.py`` from the
final DEF of release 1.0, now fixes every signal pin at its released
centre, layer and size ahead of the IO placer, which then has nothing left
to place.

The reorder of the scan chains after the clock tree ended chain 7 on
``u_apb.bist_copy[50]``, a pclk flip-flop, and the crossings check failed::

    FAIL  crossings    18 of 20 items passed, 434 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.bist_copy[50] (pclk) to scan_out[7] (core_clk).

Stitching and reordering now move the last flip-flop that is neither a
synchroniser's first stage nor clocked through the test clock mux to the
end of its chain. The crossings check then passed, 20 of 20.

3 Targets, release 1.0 against release 1.1
==========================================

Each figure of release 1.0 comes from its release run and ``make
signoff`` at commit 5dfda35 (``runs/release-1.0.rst``), and each figure of
release 1.1 from the release run and ``make signoff`` at commit 19b4589,
except the pattern counts, which come from ``make patterns`` on each
release's final netlist (``runs/atpg-5dfda35.rst`` and this build).

=============================================  ========================  ==================  ==================
Target                                         Specification             Release 1.0         Release 1.1
=============================================  ========================  ==================  ==================
core_clk setup, SS, every mode but shift       1.111 ns met              +37.2 ps            +44.1 ps
Hold at FF, every mode                         met                       +10.6 ps            +9.3 ps
Scan shift at 100 MHz, setup                   met                       +906.7 ps           +938.3 ps
Iteration, 256 pixels, eight keyframes         at most 60,000 cycles     57,681              57,681
Memory BIST of all 20 macros                   at most 12,000 cycles     5,130               5,130
Read address to lane operand                   at most 5 cycles          4                   4
Pixel-buffer read to depth increment           at most 36 cycles         33                  32
Die area                                       at most 67,200 um2        67,190 um2          67,190 um2
Scan chains                                    16, within 5%             1,700 to 1,701      1,700 to 1,701
SLVT share                                     at most 25%               6.7%                9.6%
Static IR drop, workload                       within 2%                 1.59%               1.57%
Static IR drop, every macro in BIST            within 2%                 1.60%               1.60%
DRC and LVS                                    no error beyond stock     0 and 7 of 7        0 and 7 of 7
Power, workload and BIST                       none stated               159.1, 148.2 mW     157.6, 147.2 mW
Size after synthesis                           about 50,000 cells        129,385             128,673
Coverage, lines and branches                   90%                       99.4%, 98.6%        99.4%, 98.6%
Mutants, all and control                       26 of 30, 14 of 20        26, 16              26, 16
Stuck-at patterns                              none stated               4,023               4,232
Scan shift time at 10 ns                       none stated               68.45 ms            72.00 ms
=============================================  ========================  ==================  ==================

The worst setup path of release 1.1 is in the pose accumulator's adder
(``u_pose_acc.g_adder[2].u_add``), and the worst hold path a scan shift
link in the Cholesky unit's reciprocal square root. The latency to the east
edge is 32 cycles in the own latency check of this build against 33 at 1.0,
because the back-pressure run now meets a different stretch of its random
``inc_tready`` pattern. IR drop and power rest on the stated macro power,
and every slack through a macro on its typical-only view, so they are
estimates.

4 Verdicts
==========

``make signoff`` ran the sign-off command on ``signoff/bas.toml`` (29
passed, the record check compared all 17 figures with ``runs/signoff.csv``
and found each equal), then the checks with every macro in BIST and the
project's own checks::

    SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL bas-bist (not signed off): 2 passed; not run: (every other check)
    LATENCY PASS operand 4 (limit 5), increment 32 (limit 36)
    XCHECK PASS 3201 control output samples known in 600 core_clk cycles, STATUS 00000000
    SCAN PASS 16 chains, 27211 flops, lengths 1700 to 1701, 1957 shift cycles at 10 ns
    CAPTURE PASS 16 chains unloaded at lengths 1700 to 1701 after one launch and capture at 1.111 ns, resets and scan_en steady, 13650 of 27211 captured bits differ from a plain shift, 0 unknown
    pass  SLVT share 9.6% within 25.0%
    pass  core_clk: 27231 registers, insertion 209.5 to 285.2 ps, spread 75.7 ps (limits 400 and 100 ps)
    pass  pclk: 579 registers, insertion 157.5 to 190.7 ps, spread 33.2 ps (limits 400 and 100 ps)
    floorplan and scan targets met
    PATHS PASS
    make signoff: every step passed

The release run printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    6 of 6 items passed, 104 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 482 s
    PASS  lvs          7 of 7 items passed, 779 s
    PASS  crossings    20 of 20 items passed, 1579 s
    PASS  macros       11 of 11 items passed, 1591 s
    PASS  power        4 of 4 items passed, 1854 s
    PASS  parasitics   3 of 3 items passed, 1956 s
    PASS  electrical   25 of 25 items passed, 1957 s
    PASS  slack        72 of 72 items passed, 1976 s
    PASS  corners      17 of 17 items passed, 1977 s
    PASS  rtl          7 of 7 items passed, 2609 s
    PASS  ir           2 of 2 items passed, 2672 s
    PASS  gatesim      24 of 24 items passed, 3850 s
    PASS  exceptions   3 of 3 items passed, 4158 s
    PASS  constrained  33 of 33 items passed, 4162 s
    PASS  clocks       26 of 26 items passed, 4163 s
    PASS  sdc          43 of 43 items passed, 4163 s
    PASS  routing      6 of 6 items passed, 4261 s
    PASS  drc          3 of 3 items passed, 4295 s
    PASS  mutants      2 of 2 items passed, 4594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs passed the bench with the new STATUS check in all twelve runs
(bench, 16 of 16 items), equivalence of the synthesised and routed
netlists with the RTL (equiv, 6 of 6), coverage (99.4% of lines, 98.6% of
branches), both mutant bars (26 of 30, with 4 proved equivalent, and 16 of
20 in control) and the crossings check (20 of 20).

5 Abstract and timing views
===========================

``make compare-abstract REFERENCE=DIR``, with DIR a hand-off of commit
5dfda35 rebuilt in a clean checkout (its final DEF and netlist have the
MD5 sums of release 1.0), compared the views of this release::

    LEF supply pin VDD: 27 shapes on M8, M9
    LEF supply pin VSS: 27 shapes on M8, M9
    LEF: 386 signal pins and 2 supply pins compared, 0 differences
    ABSTRACT COMPARE PASS pins, layers and rectangles equal, the same arcs; arc values as listed

Every signal pin has the name, direction, layer and rectangle of release
1.0, the supply pins have the same shapes on M8 and M9, and the
obstructions cover the same layers. The LEF file is the same byte for byte
(SHA-256 ``f7531bbb6f0f`` in both manifests).

Both Liberty views have the same arcs for every APB and stream port. Their
values changed, since the logic at the ports was placed, sized and routed
anew. The next table gives each group's worst value at the smallest input
slew and 46.08 fF, the middle load index of both views, in ps (slow view,
then fast view).

=============================  ==================  ==================  ==================
Group and arc                  Release 1.0         Release 1.1         Change
=============================  ==================  ==================  ==================
inc_tdata clock to output      632.5, 394.4        629.0, 363.3        -3.5, -31.2
inc_tvalid clock to output     731.1, 425.5        700.8, 410.0        -30.3, -15.5
inc_tlast clock to output      633.2, 355.4        621.4, 360.8        -11.8, +5.4
inc_tready setup               166.6, 81.7         163.5, 86.4         -3.1, +4.7
obs_tdata setup                191.8, 73.6         185.2, 89.7         -6.6, +16.1
obs_tdata hold                 145.7, 107.5        126.5, 88.0         -19.1, -19.5
obs_tvalid setup               176.8, 76.7         112.7, 43.9         -64.1, -32.8
obs_tready clock to output     755.3, 442.2        668.5, 424.1        -86.8, -18.1
paddr setup                    394.9, 220.4        390.1, 221.8        -4.8, +1.4
pwdata setup                   378.2, 213.6        379.7, 219.9        +1.4, +6.3
penable setup                  246.8, 138.6        282.3, 152.6        +35.6, +14.1
psel setup                     256.3, 135.9        276.3, 146.6        +19.9, +10.7
pwrite hold                    -20.4, -20.3        8.1, 7.5            +28.5, +27.8
prdata clock to output         705.9, 348.4        699.8, 349.1        -6.2, +0.7
pready clock to output         658.9, 360.0        584.0, 352.8        -74.8, -7.2
pslverr clock to output        571.2, 300.4        491.8, 281.4        -79.4, -19.0
irq clock to output            484.8, 267.8        480.3, 272.4        -4.5, +4.6
pclk minimum period            599.9, 322.3        680.5, 352.1        +80.6, +29.8
=============================  ==================  ==================  ==================

The full comparison lists every group with its largest change over the
whole tables. The largest is the rise transition of ``inc_tdata[8]`` at
92 fF, 620 ps against 1,201 ps, where release 1.1 has a stronger output
driver. No clock-to-output grew by more than 9 ps and no setup
constraint by more than 36 ps (``penable``, slow view), against the 4 ns
APB budget and the 500 and 550 ps budgets of the stream ports, which the
sign-off run checks on the layout.

6 Hold buffers and global-route overflow
========================================

The hold buffers of the final layouts were counted by class with
``scripts/count_hold_buffers.py``.

=====================  ===========  ===========
Class                  Release 1.0  Release 1.1
=====================  ===========  ===========
Scan shift             32           39
Memory inputs          0            111
Crossings              56           10
Functional             266          134
All                    354          294
=====================  ===========  ===========

Of the 111 memory buffers, 109 lie on the write data of the two pose-store
macros (69 on ``u_store0``, 40 on ``u_store1``), where release 1.0 needed
none. The cause was not analysed. Hold at FF still passes in every mode
(+9.3 ps).

Global route of release 1.1 ends with 61 one-track overflows on 61 gcell
edges, against 48 at release 1.0. Of the 59 entries of the congestion
report, 49 lie at bank 0's east edge and in the band below it (x 130 to
141 um, y 100 to 146 um), the place described in ``runs/grt-overflow.rst``,
against 11 of 46 there at release 1.0. Detailed routing ends with no
violation, and the item stays in ``signoff/pending`` with the new figure.

7 Hand-off views
================

``make handoff`` ended with ``HANDOFF PASS 13 views, 12 read-backs,
commit 19b45890a5e6, tree clean``. The manifest lists the views below
(SHA-256 shortened to twelve digits).

===================  ===============  ===========  ============  ==============================
View                 File             Bytes        SHA-256       Read-back
===================  ===============  ===========  ============  ==============================
GDS                  bas.gds          220,784,846  35fa3269a7ac  gds
Netlist, every cell  bas.v            36,959,392   154544a40ff9  netlist
Netlist, logic only  bas_logic.v      19,210,535   6b63f8c484bc  logic
LEF abstract         bas.lef          62,079       f7531bbb6f0f  abstract_slow, abstract_fast
Liberty, slow        bas_slow.lib     949,297      4a9135a01fae  abstract_slow
Liberty, fast        bas_fast.lib     923,411      0e3619374cfe  abstract_fast
SPEF, slow           bas_slow.spef    241,290,012  8ee7a9406fe4  spef_slow
SPEF, fast           bas_fast.spef    241,290,059  2d43fde9af90  spef_fast
SDC, func            bas_func.sdc     168,879      a915497b9223  sdc_func
SDC, shift           bas_shift.sdc    170,014      5a31504faa7b  sdc_shift
SDC, capture         bas_capture.sdc  177,013      a6a2b8391b9c  sdc_capture
SDC, bist            bas_bist.sdc     168,879      906c7fc3fed7  sdc_bist
Scan chains          bas_scan.json    2,112,042    8696da0570f8  scan
===================  ===============  ===========  ============  ==============================

Every read-back passed. The two timing models were written in sessions of
their own. The macros are abstract views with empty cells in the GDS, and
integration must replace them with the memories' layouts.

8 What failed or went unchecked
===============================

* The first layout of the new netlist moved pins, and its sign-off run
  failed crossings on a chain that ended on a pclk flip-flop. Both were
  fixed in the flow before the release (section 2). Those two layouts were
  not kept.
* The STATUS check reads one value every second pclk cycle. A probe run
  with the 1.0 RTL showed gaps that fell between reads at 11 of the 47
  points of the reset sweep in resets_apb, at the first added small
  iteration of iterations, and at the pin-started BIST run of the bist run,
  which therefore passed on release 1.0. Every gap of two cycles was read.
  The exceptions for a START during BIST, a START while a report passes and
  a START before the previous request was answered are written into the
  check, but no run exercises them.
* The rule that BUSY falls in the very cycle in which START_REFUSED or
  START_DROPPED is set is checked only as "both clear is allowed once that
  bit reads set".
* Release 1.1 was built by the whole flow from committed files rather than
  as a script on the database of release 1.0. Its abstract is unchanged,
  but its placement, routing, SPEF and timing views are new, and a chip
  that integrated 1.0 must read the new Liberty and SPEF.
* The cause of the pose-store hold buffers and of the larger overflow at
  bank 0 was not analysed.
* No tester responses or transition-fault patterns are produced.
