=====================================
Scan shift and capture, routed layout
=====================================

``make check-scan`` writes a netlist from a placed or routed DEF, traces
the 16 chains from ``scan_in[k]`` to ``scan_out[k]``, and runs two tests of
``tests/scan/bas_scan_tb.sv`` on a copy of it. The shift test shifts a
seeded random pattern through every chain at 10 ns, with the resets
asserted, and expects each output to repeat its input after exactly the
chain's length with the chain's inversion. The capture test loads the
chains, drops scan_en, gives one launch and one capture edge 1.111 ns apart
with both resets released, and unloads while shifting in a second pattern.
The captured bits are not predicted. After the chain's length every
unloaded bit must be the flush pattern, known and not X. The testbench
fails the run if rst_n or presetn changes between the launch and the
capture edge, or scan_en leaves 0 there, because the capture constraints
leave the reset paths through the open bypasses untimed on that rule.

The layout is the routed layout of the frozen RTL in ``build/flow``
(``6_final.def``, the layout of the record "Whole sign-off run on the
frozen layout").

1 Findings and fixes
====================

The unchanged script ran on the routed DEF and passed::

    SCAN PASS 16 chains, 28057 flops, lengths 1753 to 1754, 2010 shift cycles

Fill, decap, tap and antenna cells are left out of the netlist by their
LEF class, so the 88,319 fill, 109,816 decap and 8,279 tap cells of the
routed DEF never reach the trace. The trace follows buffers and inverters,
so the hold and repair cells on the scan nets are walked through. In this
layout 3,531 of the 28,073 links pass through 4,181 buffers and 1,144
inverters.
Clock tree buffers add zero-delay steps to the clock, and the 10 ps clock
to output of each scan flip-flop in the simulated copy covers them as it
covers the clock gates.

What the routed netlist did break was the run time. Verilator needed 27
minutes and 11 GB to build the model and 19 minutes to run 2010 cycles.
``tools/checks.mk`` now passes the script a four-state simulator
(``--simulator``) that compiles and runs the same netlist from X in
seconds, and the check gained the capture test. Without that option the
script still builds with Verilator. For the same pattern the two
simulators gave the same scan_out in all 256 cycles after the chains
filled. The shift now runs at the shift mode's 10 ns. The chain lengths
are held to the specification's 5% of one another instead of one flop, so
that a layout stitched another way is still judged by the same rule.

The run before and after the change is compared in the next table.

==========================  ======================  ======================
Figure                      Before                  After
==========================  ======================  ======================
Simulator                   Verilator, two states   four states, from X
Tests                       shift at 1.111 ns       shift at 10 ns, capture
Wall time                   46 min                  21 s
Peak memory                 11 GB                   1.3 GB
==========================  ======================  ======================

2 Result
========

On ``build/flow/results/asap7/bas/base/6_final.def``, with
``CHECKS_DIR=build/h4/checks`` and three threads, in 21 s and 1.3 GB::

    SCAN PASS 16 chains, 28057 flops, lengths 1753 to 1754, 2010 shift cycles at 10 ns
    CAPTURE PASS 16 chains unloaded at lengths 1753 to 1754 after one launch and capture at 1.111 ns, resets and scan_en steady, 14009 of 28057 captured bits differ from a plain shift, 0 unknown

No flip-flop captured X, because the read-data registers in front of the
macros capture the folded write data in test mode.

Each check was seen to fail on a bad input, given through ``SCAN_ARGS``.
The results are listed in the next table.

=================================  ===================================================================================================
Bad input                          Result
=================================  ===================================================================================================
``--cut-chain 5``                  ``SCAN FAIL scan_out differs on chain 5 from cycle 1755 (scan_out 1, expected 0)``
``--cut-chain 5 --tests capture``  ``CAPTURE FAIL unload chain 5 at unload cycle 1757 (1 where the flush gives 0, chain length 1754)``
``--disturb rst_n``                ``CAPTURE FAIL rst_n 0 presetn 1 changed between launch and capture at 17565.278 ns (3 failures)``
``--disturb presetn``              ``CAPTURE FAIL rst_n 1 presetn 0 changed between launch and capture at 17565.278 ns (3 failures)``
``--disturb scan_en``              ``CAPTURE FAIL scan_en went 1 between launch and capture at 17565.278 ns (3 failures)``
=================================  ===================================================================================================

The cut ties low the scan input of the middle flip-flop of the chain in
the simulated copy only. A disturbed pin flips a quarter of the at-speed
period after the launch edge and is restored a tenth of it after the
capture edge, so the check on every change and the check at the capture
edge both fire::

    CAPTURE FAIL at the capture edge scan_en 0 rst_n 0 presetn 1

Each of these runs took 24 to 31 s.

3 Not checked
=============

The capture test was not completed with Verilator. A model of the same
netlist and testbench passed the shift test (40 minutes to build, 22 to
run), and its capture run was ended from outside twice, the second time
after 1168 of the 2011 unload cycles. Those 1168 cycles, all of them
captured bits, equal the four-state run bit for bit.

The capture test checks the protocol and the chains around one capture,
not the captured values, which would need a pattern generator. The
simulation has no cell delays, so shift and capture timing rest on the
sign-off slack check of the same layout.
