.. ============================================================================
.. signoff-2.0-f3cec02.rst   Sign-off of the release 2.0 layout at f3cec02
.. ============================================================================

=========================================
Sign-off of the release 2.0 layout
=========================================

The layout of commit f3cec02 (``runs/hold-2.0.rst``, section 5) was built
with ``make THREADS=8 final`` in the working build of main, and
``make THREADS=8 signoff SIGNOFF_ARGS=--record`` then ran on it (83 min),
with the flow up to date. The commit checked out at the start of the run
was f3cec02; the commit that followed during the run changed only records.
This is not a clean checkout and not the release run.

1 Sign-off command
==================

The run ended with every step passed:

.. code-block:: text

   SIGNOFF PASS bas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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

The record check wrote the figures to ``runs/signoff.csv`` (``--record``)
and compared none; four of them moved against the record of b632cdf:
setup 0.031438 to 0.028448 ns, hold 0.00965 to 0.004327 ns, cell area
16,522.1 to 16,476.9 um2 and wire length 1.08407e+06 to 1.08411e+06 um.

2 Figures
=========

===========================================  ==============  ==============  ==============
Figure                                       Release 1.1     2.0, 59e49ed    2.0, f3cec02
===========================================  ==============  ==============  ==============
Cells after synthesis (sign-off count)       128,673         95,069          95,069
Placed cells                                 141,874         107,779         107,257
Cell area                                    21,541 um2      16,522 um2      16,477 um2
Utilisation once placed                      57.5%           57.8%           57.8%
Setup, func, capture and bist, SS            +44.1 ps        +31.4 ps        +28.4 ps
Hold, every mode, FF                         +9.3 ps         +9.65 ps        +4.3 ps
Setup, shift, SS                             +938.3 ps       +940.0 ps       +934.1 ps
Power, workload                              157.6 mW        150.4 mW        150.4 mW
Power, every macro in BIST                   147.2 mW        141.6 mW        141.7 mW
IR drop, workload                            1.57%           1.53%           1.53%
IR drop, every macro in BIST                 1.60%           1.56%           1.56%
Global-route overflow                        61              0               0
Hold buffers                                 294             1,133           592
Own clock check, core_clk spread             75.7 ps         104.4 ps FAIL   77.6 ps
SLVT share                                   9.6%            7.3%            7.6%
Iteration, 256 pixels                        57,681          56,901          56,901
BIST                                         5,130           5,130           5,130
Coverage, lines and branches                 99.4%, 98.6%    99.3%, 98.9%    99.3%, 98.9%
Mutants, all and control                     26/30, 16/20    27/30, 17/20    27/30, 17/20
===========================================  ==============  ==============  ==============

The worst setup path at SS is in the Schur unit's damping adder
(``u_lane_sched.u_schur.u_damp``, +19.0 ps in the project's worst-path
report, +28.4 ps in the sign-off command's), and the worst hold end at FF
the scan link between two pixel-buffer read registers
(``u_pixbuf.rd_data[150]`` to ``rd_data[206]``, +4.3 ps in the sign-off
command's view, +6.6 ps in the worst-path report). The hold margin is
smaller than release 1.1's +9.3 ps, because the repairs before routing no
longer pad to 10 ps on the wire estimate, and the ECO stage lifts only the
ends under 5 ps in the flow's view.

``runs/layout-2.0.png`` showed the final layout of this run, drawn by
``make picture`` without wires, fill or taps, until it was replaced by the
layout of release 2.0 (``runs/release-2.0.rst``), which differs from it
only by the buffers of the ECO stage.

3 Runs that did not count
=========================

* A first record run at 466a1dc was stopped: a picture made with
  ``THREADS=4`` during the run rebuilt the flow with four threads, since
  the stage stamps include the thread count, and replaced the layout that
  the run was reading. The layout was rebuilt with eight threads and the
  run started again.
* The second record run, at 75c1db8 on the layout of cabe612, ended with
  SIGNOFF FAIL: 27 passed and sdc failed on the stream minimum of 50 ps in
  shift (``runs/hold-2.0.rst``, section 5). It was stopped before the BIST
  and own checks, and its record was not kept.

4 Hand-off, patterns and abstract on the same layout
====================================================

``make THREADS=8 handoff``, ``make THREADS=8 patterns`` and ``make
compare-abstract REFERENCE=DIR COMPARE_ARGS=--new-outline`` ran on the same
layout in the working build, with DIR the hand-off of release 1.1 built
from a clean checkout of 19b4589. They are not the release's runs.

.. code-block:: text

   HANDOFF PASS 13 views, 12 read-backs, commit f3cec020c466, tree not clean (3 changed and 0 untracked files)
   CELLS PASS 261 cell outputs agree with the Liberty functions
   CAPTURE MATCH PASS 3 loads, 21281 flops each, 0 differences
   Pattern count P after compaction             3006
   Fault coverage                             84.06%
   Test coverage                              99.99%
   LEF size differs: (406.62, 165.24) against (377.19, 153.63)
   LEF east edge: 131 pins, from inc_tdata[83] at 4.236 to inc_tvalid at 62.460 um (old 4.236 to 74.028 um)
   LEF south edge: 124 pins, from pwrite at 108.732 to scan_in[13] at 373.020 um (old 123.372 to 402.444 um)
   LEF west edge: 131 pins, from obs_tdata[70] at 12.828 to obs_tready at 99.900 um (old 13.836 to 110.988 um)
   LEF supply pin VDD: 24 shapes on M8, M9
   LEF supply pin VSS: 25 shapes on M8, M9
   LEF: 386 signal pins and 2 supply pins compared, 0 differences
   ABSTRACT COMPARE PASS new outline: pins on the same edges, layers and order, the same arcs; arc values as listed

The hand-off tree was not clean because documents were being edited; the
layout inputs were those of f3cec02. The comparison's ``--new-outline``
mode was first seen to fail on the release 1.1 LEF with the rectangles of
``obs_tdata[0]`` and ``obs_tdata[5]`` swapped ("LEF west edge: order
differs", exit 1). The arc values of the two Liberty views changed with
the new layout and are listed by the comparison, not judged.
