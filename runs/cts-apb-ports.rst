==================================================
Clock tree with the flow constraints, APB ports
==================================================

The placement of the RTL working tree just before commit 3a3dc0e (the
adder, CORDIC and egress fixes without the pose accumulator's register) was
carried through the clock tree with ``constraints/bas_flow.sdc`` as it then
stood. It was the first clock tree under the flow constraints, in which
both clocks reach the APB registers.

1 Failing paths
===============

The repair after the tree, read from its own table in the stage log, ended
as shown in the following table.

=================  ============  ==========  =========  =============
Step               Setup WNS     Setup TNS   Endpoints  Worst endpoint
=================  ============  ==========  =========  =============
before repair      -425.5 ps     -161.5 ns   2,160      ``u_apb.pivot_threshold[16]``
after repair       -274.1 ps     -35.7 ns    880        ``u_apb.prdata[2]``
=================  ============  ==========  =========  =============

OpenROAD, reading the DEF of the tree, listed ``pwdata[17]`` to
``u_apb.prdata[*]`` first. Hold after repair was +3.4 ps, below the margin
of 10 ps, with 3,746 hold buffers.

2 Diagnosis
===========

In the flow constraints the APB ports and presetn carry core_clk's
budgets, and the APB registers are clocked by pclk as well as by core_clk.
Between core_clk and pclk every path keeps the crossing bound of 1.111 ns,
which ignores clock latency at the capture end but not the port delay,
which counts from core_clk's mean arrival after the tree. A port path into
a pclk copy of an APB register was so held to about 1.1 ns less the tree's
latency and the port budget. No mode has that path: func times these ports
on pclk at 4 ns, the scan modes time them on core_clk, and the core_clk
copies of the same registers stay timed in the flow.

3 Fix
=====

``constraints/bas_flow.sdc`` cuts the APB ports and presetn to pclk, and
pclk to the APB outputs, with that reason. The mode files are unchanged.
The next tree (``runs/grt-3a3dc0e.rst``) closed setup after repair.

4 Not checked
=============

No mode file was timed on this tree, and no global route was run on it.
