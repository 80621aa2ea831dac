.. ============================================================================
.. hold-2.0.rst        Hold buffers of the release 2.0 layout
.. ============================================================================

======================================
Hold buffers of the release 2.0 layout
======================================

The first layout of the frozen 2.0 netlist (commit 59e49ed) ends with
1,133 hold buffers, against 294 in release 1.1. The pose store's 109
buffers of release 1.1 are gone (``runs/hold-pose-store.rst``), and the
others grew. The counts by class come from ``scripts/count_hold_buffers.py``
on the final DEF.

==========  ============  ============  =====================  ======================
Class       Release 1.1   2.0, 59e49ed  2.0 trial (section 3)  2.0, f3cec02 (section 5)
==========  ============  ============  =====================  ======================
Scan        39            82            12                     42
Memory      111           5             0                      62
Crossing    10            302           2                      86
Functional  134           744           34                     402
Total       294           1,133         48                     592
==========  ============  ============  =====================  ======================

1 Where they are
================

Most of the buffers lie on three groups of registers: the ingress's fill
buffer (205 at the registers, about 380 on its paths with those on the port
nets), the BIST report registers on both sides of the crossing (289 on the
pclk-side copy ``bist_copy``, counted as crossing, and 175 on the core-side
``bist_report``), and the pose accumulator's request and stage registers
(123).

The routed layout was timed again in OpenROAD with its SPEF at FF, in the
flow's constraints, with every hold buffer set to zero delay. Of the 1,133
buffers, 641 sit on paths that keep at least 10 ps of hold slack without
them, 320 on paths between 0 and 10 ps, which serve only the flow's margin,
and 172 on paths that fail, 142 of these on the fill buffer.

2 Causes
========

The fill buffer loads straight from the observation port through one gate,
where release 1.1 had at least +32.9 ps on every path from that port. The
constraints set a minimum input delay of 0 on the stream ports, while the
specification's port limits give 0.05 ns of external delay at least in
func, capture and bist. With 0 the port paths fail by up to 9.4 ps at FF,
and with 0.05 ns none of the 323 fill endpoints is under the margin. This
record first took the buffers for an artefact of the constraint, but the
limits give the same ports a minimum of 0 in shift, where these paths are
timed as well, so the buffers are needed (section 5).

The other groups come from the repair after global routing. Its wire
estimate puts every register's clock 20 to 37 ps later than the routed tree
at FF, and by different amounts on different branches (the gated BIST
registers 16.5 ps, ``bist_copy`` 37.0 ps, the pose accumulator's stage
registers 38.0 ps). In release 1.1 the same estimate stayed within 5 ps of
its mean for every group. The repair then pads to the flow's 10 ps margin on
top of the 8 ps uncertainty: 571 of its 899 buffers went in after the worst
slack was already positive. The APB tree is now four levels deep
(181.5 to 184.0 ps at the tree stage, against three levels and 101 to 104 ps
in release 1.1), because the test clock multiplexer lies below the APB
registers rather than among them, which makes the estimate of that branch
the worst.

3 Trial of the fix
==================

A trial layout of the same netlist, in a separate build, set the minimum
input delay of ``obs_tdata``, ``obs_tvalid``, ``obs_tlast`` and
``inc_tready`` to 50 ps, the specification's limit, set the hold margin of
the repairs before routing to -1 ps, and kept the ECO stage's aim of 10 ps
on the extracted layout. It ended with 48 hold buffers, a worst setup
slack of +23.4 ps and a worst hold slack of +2.4 ps in the flow's view,
and no end for the ECO stage to repair. This trial was not taken through
the sign-off command, so its hold slack at FF in every mode is not known.
Its global routing ended with 10 overflowing edges, which an earlier
version of this record and the run table gave as 0; the run table is
corrected.

4 Clock spread
==============

The own clock check fails on both layouts: the core_clk spread is
104.4 ps on 59e49ed (173.2 ps at the pose store's macro clock, which the
store-clock change of the floorplan made the earliest pin, to 277.6 ps at
a lane-schedule register) and 110.0 ps on the trial, against 100 ps. The
clock arrivals of all 21,301 pins that the check counts on 59e49ed were
read at SS in the functional constraints: the core's flip-flops lie
between about 250 and 278 ps (17,182 of them between 260 and 270 ps), the
pixel buffer's macros between 231 and 243 ps, the pose store's two macros
at 198 ps and the 579 APB flip-flops at about 203 ps. The check reads the
early arrival at the earliest pin and the late arrival at the latest, with
the derates: 173.2 ps at the pose store, and 201.3 ps at the next pin, a
pixel-buffer macro. The spread was therefore set by the pose store alone.

The store's leaf buffers skipped a buffer that drives a long branch, about
80 ps at SS. With ``BUFx2_ASAP7_75t_R`` inserted ahead of the store's leaf
buffer on the routed 59e49ed layout, the timer gave +18 ps early and
+21 ps late for one such buffer. ``flow/store_clock.tcl`` now puts two of
them ahead of each store leaf buffer, so that the store is clocked with
the pixel buffer's memories and still about 25 ps before its write-data
registers.

5 The changes and their layouts
===============================

Three changes were tried together on main, and one of them was taken back:

* The stream ports' minimum input delay was set to 50 ps, the lower limit
  of the stream ports in func, capture and bist. The sign-off command's
  sdc check then failed it in shift, where the limits give every input a
  minimum of at most 0 (``input_delay/shift``: 131 ports, "min at most
  0"). In shift the functional paths are timed too, with ``scan_en``
  free, so the ingress's fill registers must meet hold with the stream
  inputs changing at the clock, and the flow, which builds the paths of
  all four modes together, must repair them. The change was reverted, and
  section 2's reading of the fill-register buffers as an artefact was
  wrong for shift mode.
* The repairs before routing use a hold margin of -1 ps, and the ECO
  stage repairs the ends under 5 ps on extracted wires and aims them at
  10 ps (``BAS_ECO_HOLD_FLOOR`` and ``BAS_ECO_HOLD_AIM`` in
  ``flow/config.mk``).
* The store clock change of section 4.

The layouts are listed in the next table, with the flow's view at the ECO
stage (before its repair, and after it where it repaired) and the own
clock check. All were built with ``make THREADS=8 final`` in the working
build of main.

==========================================  ========  ===========  ================  ========  ==========
Layout                                      Overflow  Setup        Hold              Hold      Spread
                                            (edges)                                  buffers   (own check)
==========================================  ========  ===========  ================  ========  ==========
59e49ed, released flow settings             0         +20.5 ps     +9.8 ps           1,133     104.4 ps
50 ps minimum, margin and store (c374637)   20        +22.8 ps     +2.9 to +7.7 ps   250       91.2 ps
the same with a second screen (cabe612)     0         +22.1 ps     +5.3 ps           28        86.5 ps
minimum 0 again, second screen kept         2         +40.4 ps     -3.5 to +7.1 ps   not kept  not read
minimum 0, no second screen (f3cec02)       0         +18.3 ps     +3.7 to +6.6 ps   592       77.6 ps
ECO floor 8 ps, no second screen (f5ede16)  0         +18.3 ps     +3.7 to +10.2 ps  723       77.6 ps
==========================================  ========  ===========  ================  ========  ==========

The second screen (``runs/floorplan-2.0.rst``, section 6) served only the
placement that the 50 ps minimum gave, and was removed with it. The sign-off
command's slack and electrical checks on the layout of cabe612 gave setup
+29.7 ps and hold +3.6 ps, with the sdc check failing as above, and on the
layout of f3cec02 setup +28.4 ps and hold +4.3 ps, the worst hold end a
scan link between two pixel-buffer read registers. The ECO stage's floor
was then raised from 5 to 8 ps and its aim from 10 to 12 ps (f5ede16): the
same layout up to routing took 343 buffers in the ECO stage instead of
212, and the sign-off command read hold +9.8 ps at FF, with setup
unchanged. The hold buffers of the final layout (f5ede16) by class are scan
77, memory 79, crossing 96 and functional 471, 723 in all.

The store's input and output paths were read on the layout of cabe612
with the routed SPEF at SS in the functional constraints, with
``report_checks`` to and from the two store macros, as review row 40 asks:
the worst input is ``wd_in[7]`` of ``u_store1`` from
``u_cholesky.store_ce[1]`` at +335.7 ps, and the worst output path
+749.0 ps. They were not read again on the final layout, whose store clock
is built the same way; the sign-off run times them in every mode.
