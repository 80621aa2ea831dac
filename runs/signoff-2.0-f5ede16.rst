.. ============================================================================
.. signoff-2.0-f5ede16.rst   Sign-off of the release 2.0 layout at f5ede16
.. ============================================================================

=====================================================
Sign-off of the release 2.0 layout at f5ede16
=====================================================

Commit f5ede16 raises the ECO stage's hold floor from 5 to 8 ps and its aim
from 10 to 12 ps (``runs/hold-2.0.rst``, section 5). The layout was built
with ``make THREADS=8 final`` in the working build of main; up to routing
it is the layout of f3cec02 (``runs/signoff-2.0-f3cec02.rst``), and the ECO
stage added 343 hold buffers where that one added 212. The steps of ``make
signoff`` were then run one by one rather than through the make target,
since a comment of ``flow/config.mk`` had changed after the layout was
built and the stage stamps would have rebuilt it: the sign-off command with
``--record`` (61 min), the power and IR checks of
``signoff/bas_bist.toml``, and the project's scan, SLVT, clock, floorplan
and worst-path checks, with the same commands as the make target. The
latency and four-state checks read only the RTL and the testbench, which
did not change since f3cec02, and were not run again. This is not a clean
checkout and not the release run.

.. code-block:: text

   SIGNOFF PASS bas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL bas-bist (not signed off): 2 passed; power 141.65 mW, IR drop 1.56% (10.9 mV)
   SCAN PASS 16 chains, 21281 flops, lengths 1330 to 1331, 1587 shift cycles at 10 ns
   CAPTURE PASS 16 chains unloaded at lengths 1330 to 1331 after one launch and capture at 1.111 ns, resets and scan_en steady, 10628 of 21281 captured bits differ from a plain shift, 0 unknown
   pass  SLVT share 7.6% within 25.0%
   pass  core_clk: 21301 registers, insertion 200.8 to 278.4 ps, spread 77.6 ps (limits 400 and 100 ps)
   pass  pclk: 579 registers, insertion 172.7 to 209.3 ps, spread 36.6 ps (limits 400 and 100 ps)
   floorplan and scan targets met
   PATHS PASS
   CELLS PASS 261 cell outputs agree with the Liberty functions
   CAPTURE MATCH PASS 3 loads, 21281 flops each, 0 differences
   Pattern count P after compaction             2893

The pattern generator ran with the commands of ``make patterns`` on the
final netlist: 2,893 patterns, 84.05% fault coverage, 99.99% test coverage,
38.52 ms of shift at 10 ns.

The record check wrote the figures to ``runs/signoff.csv``; against the
record of f3cec02, hold moved from 0.004327 to 0.009795 ns, cell area from
16,476.9 to 16,484.5 um2, power from 150.436 to 150.44 mW and wire length
from 1.08411e+06 to 1.08419e+06 um. Setup stayed at +28.4 ps.

===========================================  ==============  ==============  ==============
Figure                                       Release 1.1     2.0, f3cec02    2.0, f5ede16
===========================================  ==============  ==============  ==============
Cell area                                    21,541 um2      16,477 um2      16,484 um2
Setup, func, capture and bist, SS            +44.1 ps        +28.4 ps        +28.4 ps
Hold, every mode, FF                         +9.3 ps         +4.3 ps         +9.8 ps
Power, workload                              157.6 mW        150.4 mW        150.4 mW
IR drop, workload                            1.57%           1.53%           1.53%
IR drop, every macro in BIST                 1.60%           1.56%           1.56%
Hold buffers                                 294             592             723
Stuck-at patterns                            4,232           3,006           2,893
Coverage, lines and branches                 99.4%, 98.6%    99.3%, 98.9%    99.3%, 98.9%
Mutants, all and control                     26/30, 16/20    27/30, 17/20    27/30, 17/20
===========================================  ==============  ==============  ==============

The worst hold ends in the project's worst-path report are +10.2 ps, in the
Schur unit's reciprocal seed line and on a Cholesky row-buffer scan link.

