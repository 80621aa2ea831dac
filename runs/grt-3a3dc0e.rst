=====================================
Clock tree and global route (3a3dc0e)
=====================================

The placement of ``runs/place-3a3dc0e.rst`` was carried through the clock
tree and global routing (``make cts grt``), with the flow constraints
including the APB port cut. The constraints were read again after the tree
(``flow/post_cts.tcl``), so the port budgets count from the tree's mean
arrival before the repair. Detailed routing was not started.

1 Clock tree
============

The main tree of core_clk reached 27,673 sinks with a latency of 172 to
347 ps (176 ps of skew, which the tree builder spends on timing), and the
test clock mux drives its own tree of 573 APB registers at 116 to 120 ps
behind the mux.

2 Result
========

The figures below are the layout tool's own, from its stage logs and
reports, in the flow constraints at both corners.

==========================  ===========  ===========  ============
Figure                      Tree         Tree after   Global route
                                         repair
==========================  ===========  ===========  ============
Setup WNS                   -238.3 ps    +9.6 ps      +22.7 ps
Setup TNS                   -131.3 ns    0            0
Setup endpoints failing     1,848        0            0
Hold WNS                    -45.9 ps     +10.0 ps     +10.1 ps
Hold buffers added                       4,334        3,140 more
Design area                              37,799 um2   38,554 um2
==========================  ===========  ===========  ============

The first column is the start of the repair after the tree, whose worst
setup endpoint was the scan enable of ``u_apb.bist_copy[5]``, an APB
register behind the test clock mux. Timing at global route uses
global-route parasitics, and the minimum periods reported there were
1,088 ps for core_clk and 607 ps for pclk.

Global routing left 716 overflowing gcell edges (716 tracks), on M4 (384),
M6 (248), M2 (77), M3 (6) and M5 (1). The tightest area, at (155.0, 109.4)
to (157.3, 111.7) um, needs 112% of what detailed routing can fill, and
1.7% of the die is above 100%.

3 Not checked
=============

The four mode files were not timed on the tree or the global route. The
OpenROAD reading of a DEF with placement parasitics gave clock latencies
far from the tree builder's on the earlier tree of
``runs/cts-apb-ports.rst`` (hold -84 ps on scan inputs where the layout
tool reported +3.4 ps), so it was not used after the tree. Detailed
routing, DRC, extraction and sign-off timing are still to be run, and the
overflow above must be brought down first. The 7,474 hold buffers repair
the scan shift paths, which the flow constraints time with scan_en free.
