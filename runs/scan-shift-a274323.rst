=====================================
Scan shift through every chain
=====================================

``scripts/scan_shift.py`` writes a netlist from a placed DEF, traces each
chain from ``scan_in[k]`` to ``scan_out[k]``, and shifts a seeded random
pattern through all 16 chains in test mode with scan_en high, expecting
each output to repeat its input after exactly the chain's length with the
chain's inversion parity.

1 Findings and fixes
====================

On the placements before commit a274323 the trace stopped at once::

    SCAN FAIL scan net scan_out[0] has 2 drivers: _241776_ assign

The stitch had moved the port off its tie-low net, but the net kept the
port's name because synthesis shares the tie with other constant loads, so
any netlist written from the layout shorted the port to the tie. The stitch
now renames that net (``scan_tie_<k>``).

In a zero-delay simulation of the renamed netlist chain 11, which crosses
between flip-flops on the free clock and flip-flops behind clock gates many
times, came out 1693 cycles long instead of 1703: a flip-flop behind a gate
took its neighbour's new value in the same step. The simulation copy of the
netlist now gives each scan flip-flop a 10 ps clock-to-output delay, as a
real cell has.

2 Result
========

On a placement of commit a274323 (``make place``, 4 threads)::

    SCAN PASS 16 chains, 28056 flops, lengths 1753 to 1754, 2010 shift cycles

A copy of the netlist with one scan input of chain 5 disconnected failed
with ``SCAN FAIL chain 5 has 0 successors after 849 flops``.

3 Not checked
=============

The routed layout of afd8e97 was not yet simulated when this record was
written. Capture and shift timing through the chains rest on the sign-off
slack check of that layout.
