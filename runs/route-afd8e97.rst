============================================
Congestion, clock tree and routing (afd8e97)
============================================

The global route of ``runs/grt-3a3dc0e.rst`` overflowed on 716 gcell edges,
and the tree after it needed 7,474 hold buffers. The causes were found on
that global route, each fix was judged at global route on its own run, and
the fixed flow was carried through detailed routing and the final stage.
The last run used the RTL of commit afd8e97 with the flow changes below in
the working tree.

1 Causes
========

The congestion map of the global route, with the placed cell density beside
it, showed three kinds of overflow:

* Two thirds of the horizontal overflow lay on the gcell columns of the M5
  straps, in the dense band below the north row. The supply via stacks from
  M2 to M5 under each strap take M4 tracks, and that band was packed to the
  placement density of 0.60 while the corners of the core stayed empty.
* The channels between facing memories held up to 51% of their rows in
  logic that is not connected to the memories (Cholesky adders in the
  channel of bank 1, columns 4 and 5), so the memory pins, the channel
  cells and their nets crowded the channel mouths. The pose store channel
  and bank 1's first channel overflowed.
* 5,532 of the 7,474 hold buffers sat on scan shift paths and 1,672 on
  data inputs, and only 34 behind memory outputs. The tree spent 176 ps of
  skew on setup, so neighbouring flops of a chain were clocked far apart.

With a netlist made from the present constraints, a fourth cause came up:
the APB registers behind the test clock mux got their tree after the main
tree, and were clocked about 130 ps ahead of the mean arrival, from which
the port budgets count. The APB port paths of the capture mode lost that
time (-50 ps at ``u_apb.prdata[1]``). The flow constraints also timed
scan_en, scan_in and bist_mode into the pclk copies of the APB registers,
a path that no mode has, and failed there by the tree's latency.

2 Fixes
=======

The following fixes are in the flow:

=================================  ==========================================
File                               Fix
=================================  ==========================================
``flow/floorplan.py``              Soft placement blockages over the ten
                                   channels between facing memories
``flow/config.mk``                 Placement density 0.55
``constraints/bas_flow.sdc``       scan_en, scan_in and bist_mode cut to pclk
``tools/flow.mk``                  Tree skew bounded to 55 ps, and the
                                   placer's cell swelling aimed at 90% of
                                   route capacity
``flow/pre_cts.tcl``,              APB tree built ahead of the main tree, so
``flow/post_cts.tcl``              that the main tree counts its latency
``flow/pre_grt.tcl``               Global-route reserve of 25% on M2 and M3,
                                   15% on M4 to M7
``Makefile``                       The final stage writes 6_final.def and
                                   6_final.gds
=================================  ==========================================

3 Runs at global route
======================

Each run below adds one fix to the one before. The figures are the layout
tool's, after the repair at global route, flow constraints, slow corner for
setup and fast corner for hold. Overflow is in tracks after the last
repair. The over-full share is the part of the die that the global router
rates above what detailed routing can fill. Runs 1 to 6 used the netlist of
commit 3121197, whose constraints already held the APB port cut.

===  ============================  ========  =========  ===========  ==============  ===========
Run  Added fix                     Overflow  Over-full  Setup WNS    Hold buffers    Design area
                                                        (failing)    (tree + route)
===  ============================  ========  =========  ===========  ==============  ===========
0    baseline (grt-3a3dc0e)        652       1.7%       +22.6 ps     4,334 + 3,140   38,554 um2
1    channel blockages             684       1.7%       -44.0 (585)  3,448 + 3,468   38,561 um2
2    density 0.55                  457       1.4%       -81.1 (818)  4,988 + 4,121   38,969 um2
3    test inputs cut to pclk       449       1.2%       -40.8 (66)   5,107 + 3,830   38,700 um2
4    tree skew 55 ps               380       1.1%       -48.4 (16)   3,903 + 3,921   38,580 um2
5    APB tree first, M4-M7 at 15%  48        2.7%       +11.9 ps     2,477 + 2,914   38,378 um2
6    placer aim 90%                33        0.9%       +14.3 ps     2,104 + 3,795   38,489 um2
===  ============================  ========  =========  ===========  ==============  ===========

In runs 1 and 2 about 380 of the failing endpoints were scan_en into the
pclk copies of the APB registers. Run 1 emptied the pose store channel and
bank 1's channel of overflow. In run 4 the ten worst endpoints were APB port
paths of the capture mode. Run 5 clocked the registers within 72 ps of each
other by the timer, derates included (100 ps in run 4), at a mean arrival of
272 ps (469 ps in run 4). Routed without timing, run 5's placement
overflowed by 310 tracks with 25% on every layer and by 38 with 15% on M4
to M7, while its over-full share rose from 1.0% to 2.7%. The overflow
left after run 6 lies at bank 0, column 5 (its pin edge and the corner to
the middle gap) and in one strap column below bank 1, one track each.

4 Routed result
===============

The same flow was then run from synthesis on commit afd8e97 (133,553 cells
after synthesis), through detailed routing and the final stage. The figures
below are the layout tool's, flow constraints.

==================================  ===================================
Figure                              Value
==================================  ===================================
Global-route overflow               80 tracks on 80 edges, 0.9% over-full
Setup WNS at global route           +9.4 ps
Hold WNS at global route            +10.5 ps
Hold buffers                        5,042 (1,983 tree, 3,059 route)
Detailed-route violations           0
Final setup WNS, extracted          +22.6 ps (TNS 0), period 1,088 ps
Final hold WNS, extracted           +8.2 ps
Design area                         38,296 um2 (59%)
==================================  ===================================

The sign-off run of the routed DEF with the groups slack, electrical,
placement and routing passed all four (SIGNOFF PARTIAL, 107 items). Its
figures are listed in the following table, the worst over the four modes.

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup slack, SS                     +33.0 ps (func, capture and bist)
Setup slack, shift, SS              +877 ps
Hold slack, FF                      +6.8 ps (func, bist), +7.2 ps (shift,
                                    capture)
Router violations, opens, shorts    0
Signal wire length                  1.48 m, 1,723,663 vias
==================================  ===================================

The routed DEF and GDS are ``results/asap7/bas/base/6_final.def`` and
``6_final.gds`` in the build folder. The memories have no layout of their
own and stay empty in the GDS.

5 Not checked
=============

Global routing still ended with 80 one-track overflows (33 in run 6), all
on edges with free tracks. Detailed routing cleared them, but the zero
overflow that was set as the entry to detailed routing was not reached.
They lie where bank 0's memory nets cross the east edge of column 5, over
which only M6 is free, to logic placed in the middle gap of the north row.
Paths through the memories rest on their typical-only views. IR drop, DRC
by the deck, LVS, power, the scan shift simulation and the equivalence of
the routed netlist were not run. The memories' clock pins were left on the main tree, since
only 34 hold buffers sat behind memory outputs.
