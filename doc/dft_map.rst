.. ============================================================================
.. dft_map.rst         Scan chains, BIST controller and test time
.. ============================================================================

=======================
Malappuram-BAS DFT Map
=======================

1 Scan chains
=============

Every flip-flop of ``bas`` is a scan flip-flop (SDFH) on one of 16 chains,
21,282 in all. The chains are stitched by placement region. The
scan flip-flops are split into four columns of equal count from west to
east, and each column into four regions of equal count from south to north,
so chain lengths differ by one flip-flop at most. After the clock tree is
built, each chain is ordered again by clock gate, tree buffer and leaf,
keeping its flip-flops, so that neighbours in a chain share a branch of the
tree and the shift paths need few hold buffers. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]`` and lies in column ``k / 4``, region
``k mod 4`` counted from the south. The chains are listed in the following
table from the final layout of release 2.1 (scan view of ``make handoff``
of the release at commit 5941208), with the units that hold at least a
tenth of their flip-flops. The lane schedule includes the lanes, and the Schur unit is
listed apart from it.

.. table:: Chains by region

   =====  ========  ======  ==================================================  ==========
   Chain  Column    Region  Main contents                                       Flip-flops
   =====  ========  ======  ==================================================  ==========
   0      West      0       Ingress                                             1,330
   1      West      1       Ingress, lane schedule, Schur unit,                 1,330
                            back-substitution
   2      West      2       Lane schedule, Schur unit, back-substitution        1,330
   3      West      3       Lane schedule, ingress, Schur unit                  1,330
   4      Centre W  0       Lane schedule, ingress                              1,330
   5      Centre W  1       Lane schedule, Cholesky unit, back-substitution     1,330
   6      Centre W  2       Lane schedule, back-substitution, Cholesky unit     1,330
   7      Centre W  3       Lane schedule, pixel-buffer wrappers,               1,331
                            back-substitution, APB registers
   8      Centre E  0       Cholesky unit, pixel-buffer wrappers                1,330
   9      Centre E  1       Cholesky unit                                       1,330
   10     Centre E  2       APB registers, pose accumulator, lane schedule,     1,330
                            back-substitution, pixel buffer
   11     Centre E  3       APB registers, pixel-buffer wrappers,               1,330
                            back-substitution
   12     East      0       Cholesky unit, egress                               1,330
   13     East      1       Cholesky unit, egress                               1,330
   14     East      2       Cholesky unit, egress, pose-store wrappers          1,330
   15     East      3       Pose accumulator, Cholesky unit, back-substitution  1,331
   =====  ========  ======  ==================================================  ==========

The column and region boundaries follow the flip-flop counts rather than the
units, so a unit near a boundary is spread over neighbouring chains. The
kit's scan flip-flop has only an inverted output, so every link inverts and
a chain of odd length inverts from ``scan_in`` to ``scan_out``. The last
flip-flop drives ``scan_out`` through a buffer. No chain ends on the first
stage of a synchroniser or on a flip-flop of the pclk domain. In both scan modes the pclk domain is clocked from
core_clk, and the clock gates are open while ``scan_en`` is high.

2 Memory BIST
=============

One March C- controller (``u_bist``) tests all 20 macros in parallel. They
share its address and write pattern, of which the 256 x 64 macros take the
low half, and each is compared on its own. The macros are listed in the
following table.

.. table:: Macros of the BIST controller

   ====================  ======  =========  =========================================  ========
   Memory                Macros  Type       Instances                                  Bits m
   ====================  ======  =========  =========================================  ========
   Pixel-buffer bank 0   6       256 x 64   ``u_pixbuf.u_bank0_col0`` to ``_col5``     0 to 5
   Pixel-buffer bank 1   6       256 x 64   ``u_pixbuf.u_bank1_col0`` to ``_col5``     6 to 11
   Pixel-buffer bank 2   6       256 x 64   ``u_pixbuf.u_bank2_col0`` to ``_col5``     12 to 17
   Pose store            2       256 x 128  ``u_pose_store.u_store0``, ``u_store1``    18, 19
   ====================  ======  =========  =========================================  ========

The controller runs the six March C- elements (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0), ten operations per word, first on a solid
background and then on a checkerboard (bit ``i`` of word ``a`` is
``i[0] xor a[0]``). One operation takes one core_clk cycle, so the 256 words
of a macro take 5,120 operation cycles. The ``bist`` run of the testbench
measures 5,130 cycles from the ``bist_start`` edge to ``bist_done``
(``make signoff`` of release 2.1 at commit fa5756f), which is 5.70 us at 900 MHz against the
limit of 12,000 cycles. The extra ten cycles are the start synchroniser and
the read and compare pipeline. Each macro has its own bit in BIST_PASS and
BIST_FAILED and its own first failing address in BIST_ADDR_m. In test mode
the read-data register of every wrapper observes the macro's inputs instead
of its output, so a BIST run in test mode reports every macro failed.

3 Scan test time
================

Scan shifts at 100 MHz (10 ns) and captures at 900 MHz (1.111 ns). The
longest chain holds ``L`` = 1,331 flip-flops, so one pattern is
loaded in ``L x 10 ns`` = 13.31 us. With the unload of each pattern
overlapped with the load of the next, ``P`` patterns take

   ``T(P) = (P + 1) x L x 10 ns + P x t_c``

where ``t_c`` is the tester's capture window of one pattern, at least one
core_clk period plus the turnarounds of ``scan_en``.

The pattern count was measured on the routed netlist of release 2.1
(``make patterns`` of the release at commit 5941208) by the project's own
stuck-at pattern generator. It
models one capture cycle of full scan, with ``test_mode`` at 1 and
``scan_en`` and ``bist_mode`` at 0. Every flip-flop state is a pseudo
input and every next state a pseudo output, and the macro outputs are held
at 0. Because the clock gates take their test enable from ``scan_en``, the
13,413 flip-flops behind them capture only where the gate's functional
enable is 1. Random patterns come first, then one SAT-generated test for
each fault that is left, merged into shared patterns and compacted. Three
loads simulated through the chains of the routed netlist captured exactly
the values that the generator predicts. The results are given in the
following table.

.. table:: Stuck-at patterns of the final netlist

   ===========================================  ==============
   Figure                                       Value
   ===========================================  ==============
   Faults (cell outputs and fanout branches)    770,210
   Detected                                     647,739
   Untestable                                   122,433
   Aborted at the solver's resource limit       38
   Fault coverage                               84.10%
   Test coverage (untestable faults excluded)   99.99%
   Patterns ``P``                               3,012
   ===========================================  ==============

Of the untestable faults, 42,378 lie on the scan-in pins, which the chain
test covers instead, 27,962 lie behind the test-mode constants, 1,858 more
have no observable path, and 50,235 were proven redundant by the solver.
With ``P`` = 3,012 the scan test takes ``T(P)`` = 40.10 ms plus 3,012
capture windows, against 2,893 patterns and 38.52 ms in release 2.0 and
4,232 patterns and 72.00 ms in release 1.1, whose chains held 1,701
flip-flops.

The expected responses are written with the patterns (``responses.txt``),
from the generator's good-machine simulation and the scan view.
Each pattern is applied as one load of all 16 chains, the pattern's primary
inputs, one capture edge with ``scan_en`` low, and an unload that overlaps
the next load. The streams take the inversions of the chains into account,
because the scan flip-flop has only a QN output. The lines of one pattern
are listed in the following table.

.. table:: Lines of a pattern in the response file

   ==============  ==========================================================
   Line            Content
   ==============  ==========================================================
   ``load k``      ``L`` bits driven on ``scan_in[k]``, one per shift cycle in
                   time order. A chain shorter than ``L`` takes 0 first.
   ``unload k``    ``L`` bits expected on ``scan_out[k]``, the first strobed
                   after the capture edge. X marks the cycles beyond a chain
                   shorter than ``L``.
   ``strobe``      The 184 primary outputs, strobed after the load with the
                   pattern's inputs applied and before the capture edge
   ==============  ==========================================================

The macro outputs are taken as 0 in the responses, as in generation. The
capture check applies the first and the last pattern to the routed netlist
in this way, and the simulated streams and outputs must equal the file bit
for bit. Transition faults are not targeted, and no tester format (such as
STIL) is written.

4 Test-mode pin rules
=====================

The tester drives the pins in scan test as listed in the following table.
The same rules hold for capture at speed.

.. table:: Pins in scan test

   ======================  ================================================================
   Pin                     Rule
   ======================  ================================================================
   ``test_mode``           1 throughout scan test. It changes only while ``rst_n`` and
                           ``presetn`` are both held low.
   ``scan_en``             1 to shift, 0 to capture. Shift runs core_clk at 10 ns.
   ``scan_in[15:0]``       Input of chain k on bit k, timed on core_clk
   ``scan_out[15:0]``      Output of chain k on bit k, timed on core_clk
   ``bist_mode``           0 in shift and capture
   ``bist_start``          0 in shift and capture
   ``rst_n``, ``presetn``  Reset the registers of their domain directly, timed on core_clk.
                           Held steady from launch to capture, and no output is strobed
                           between launch and capture. The capture-mode constraints leave
                           the paths from these pins through the open reset bypasses
                           untimed on this rule, and the capture run of the scan check
                           asserts it.
   ``core_clk``            10 ns in shift, 1.111 ns from launch to capture
   ``pclk``                Ignored in test mode, and may toggle
   ======================  ================================================================
