.. ============================================================================
.. atpg-responses.rst  Expected scan responses of the stuck-at patterns
.. ============================================================================

================================================
Expected scan responses of the stuck-at patterns
================================================

The pattern generator wrote the load values of its patterns but no
expected responses, so a tester could not judge a device. It now writes
the good-machine values of every kept pattern (``captures.txt``, in the
column order of ``capture_columns.txt``), and
``scripts/atpg/write_responses.py`` turns them, with the scan view of the
final DEF, into the load and unload streams of the 16 chains and the 184
output strobes of each pattern (``responses.txt``). The streams take the
inverting links of the chains into account. ``make patterns`` writes the
file and checks it. The file format is given in the Malappuram-BAS DFT
Map, section 3.

1 Protocol
==========

Each pattern is one load of all chains, the pattern's primary inputs, one
capture edge with ``scan_en`` low, and an unload that overlaps the next
load. The outputs are strobed after the load and before the capture edge,
which is where the generator's model observes them. One capture edge is
the protocol that the generator's fault coverage assumes. The scan
testbench still gives a launch and a capture edge by default, for the
shift and capture check of ``make signoff``, and takes ``+captures=1``
and ``+inputs=HEX`` for a stuck-at pattern.

2 Runs
======

The generator was first run by hand on the routed netlist of release 2.0
(commit e1aa043) with the new output, into a folder of its own, in 610 s
on four threads. Its pattern files equal the release run's byte for byte
(``patterns.txt`` MD5 f465a7a2, ``pattern_inputs.txt`` 09523906). The
check applied patterns 0 and 2,892 to the routed netlist in simulation,
and a further run nine more patterns (1, 271, 272, 500, 1,000, 1,500,
2,000, 2,500 and 2,891, some with ``rst_n`` or ``presetn`` low), and every
stream and strobe equalled the file bit for bit.

``make THREADS=8 patterns`` was then run in the working build of main at
commit 20f8f7f with these changes. It rebuilt the layout, whose final
DEF has the MD5 sum of release 2.0 (fe9ee721), and printed::

    CELLS PASS 261 cell outputs agree with the Liberty functions
    RESPONSES written: responses.txt, 2893 patterns, 16 chains of 1331 cycles, 184 outputs
    CAPTURE MATCH PASS 3 loads, 21281 flops each, 0 differences; 2 pattern loads equal their written load, unload and strobe responses bit for bit

The pattern files again equal the release run's, and ``responses.txt``
has the MD5 sum of the run by hand (8b654580).

The check was seen to fail on bad inputs:

=====================================  ==============================================================================
Bad input                              Line seen
=====================================  ==============================================================================
One unload bit flipped in a copy       ``CAPTURE MATCH FAIL ... first: load1_0 chain 5 unload bit 100 simulated 0 response 1``
One strobe bit flipped                 ``CAPTURE MATCH FAIL ... first: load0_last output inc_tdata[125] simulated 0 response 1``
Response file missing                  ``CAPTURE MATCH FAIL missing input ...``
Scan view without one flip-flop        ``RESPONSES FAIL scan view holds 21280 flip-flops, the generator 21281, ...``
=====================================  ==============================================================================

3 Not done
==========

Only eleven of the 2,893 patterns were simulated against their responses.
The others rest on the same writer. The macro outputs are taken as 0, as in
generation, and are not marked unknown. The outputs are given before the
capture edge only. No tester format such as STIL is written, and
transition faults are not targeted. The response file is about 125 MB a
run and stays in the build folder.
