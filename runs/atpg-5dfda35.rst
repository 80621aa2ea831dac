.. ============================================================================
.. atpg-5dfda35.rst    Stuck-at pattern count of the final netlist
.. ============================================================================

============================================
Stuck-at pattern count of the final netlist
============================================

The DFT map gives the scan test time as a formula of the pattern count,
and the count had not been measured. ABC's functional test generator
(``&fftest``) had stopped at its 20-minute bound on a full-scan model of
the routed netlist without a pattern set, because its miter of 1.8 million
nodes was too large for its search. The project now has its own generator,
``scripts/atpg/atpg.cpp``, run by ``make patterns`` on the final netlist
of release 1.0 (commit 5dfda35, whose layout equals that of 62ca0db).

1 Method
========

The model is one capture cycle of full scan with ``test_mode`` at 1 and
``scan_en`` and ``bist_mode`` at 0. The flip-flop states are pseudo
inputs, the next states and primary outputs are observed, the macro
outputs are 0 and the clock buffers and the test clock mux are left out.
A flip-flop behind a clock gate keeps its state unless the gate's enable
or test enable is 1.
Stuck-at faults sit on every cell output and every fanout branch. A 64-bit
parallel-pattern fault simulator runs random blocks until two blocks in a
row each find fewer than 1,000 new faults. Each fault left then gets a SAT
miter on its cone (Z3's C++ interface). Every test found is merged into
one of 64 open patterns, filled at random, cross-checked in the simulator
against its target fault, and simulated against every fault still open.
Backward and forward compaction and a final re-simulation of the whole set
follow.

The first version let four threads take faults as they came, so ``P``
moved by up to 4% from run to run (4,075, 4,228 and 4,223). The SAT step
now works in batches of 2,048 faults dealt to four lanes, each with its own
solver, open patterns and seeded fill, and the patterns of a batch are
simulated in lane order at its end. The solver is bounded by resource
units (12 million, about 2 s) rather than by time. Two whole runs with four
threads then wrote byte-identical pattern files (SHA-256 ``a5a17bc3f423``,
first model). With the final model a whole run with two threads (1,388 s)
wrote the same pattern file as the runs with four.

2 Capture check and the clock gates
===================================

``scripts/atpg/check_capture.py`` loads all 16 chains of the routed
netlist in the scan testbench, runs the launch and capture edges at
1.111 ns and unloads, as the scan check does. It then compares every
captured flip-flop with the generator's prediction for the same two edges
and the testbench's input values. Three loads are compared: random bits,
the first pattern and the last.

The first model gave 8,354 differences over the three loads. It clocked
every flip-flop at capture, but the three clock gates take their test
enable from ``scan_en``, which is 0 at capture (design review, the row on
the gates' test enable), so 17,976 flip-flops behind ``u_lanes_gate``
(9,360), ``u_cholesky_gate`` (8,160) and ``u_bist_gate`` (456) hold unless
their functional enable is 1. A first repair still gave 10,043
differences, because the inverters between the control unit's enable
registers and the gates' ENA pins had been taken for clock-network cells,
which made each enable a constant 0. With both mended the check reads::

    CAPTURE MATCH PASS 3 loads, 27205 flops each, 0 differences

It fails with 22,182 differences when one cell's function is inverted in
the prediction (``--corrupt-cell AO32x1_ASAP7_75t_R``), and with the 8,354
differences again under ``--ignore-clock-gates``. Random macro outputs
(``--macro-unknown``) changed no captured flip-flop in any of the loads.

3 Results
=========

``make patterns`` ran the generator as committed with this record on the
final netlist of release 1.0, in 710 s on four threads, and the capture
check passed. Its pattern file equals, byte for byte, that of an earlier
run of the same model and options (SHA-256 ``1e05ba274de8``). The run gave
the following figures.

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
Cells modelled, logic and flip-flops        114,065 and 27,205
Flip-flops behind clock gates               17,976
Pseudo inputs and outputs                   27,402 and 27,389
Faults                                      1,050,734
Detected by random patterns                 729,023
Detected by SAT-generated patterns          155,533
Untestable, behind test-mode constants      34,354
Untestable, no observable path              57,870 (54,274 on scan-in pins)
Untestable, proven redundant                73,823
Aborted at the resource limit               131
Fault coverage                              84.18%
Test coverage                               99.99%
Patterns ``P``                              4,023 (290 random, 3,733 deterministic)
==========================================  ========================================

Of the redundant faults, 69,976 lie on an input pin that synthesis joined
to another input of the same cell (AO32, OA332, AO332 and OA331 cells with
two inputs on one net), so a stuck value on one of the pair changes
nothing. Scan-in pin faults are found by the chain test, not by capture.
With ``P`` = 4,023 and the longest chain of 1,701 flip-flops the scan test
takes 68.45 ms of shift at 10 ns, plus 4,023 capture windows.

The settings of the merge and of the random phase decided ``P``, as the
following runs show. All but the last used the first model, which clocked
every flip-flop.

================================================  =====  ======
Settings                                          P      Time
================================================  =====  ======
Merge into 8 open patterns, random stop at 64     7,949  438 s
Merge into 64 open patterns                       4,946  501 s
Random stop at 1,000 new faults                   4,228  551 s
Each SAT test shrunk to its essential inputs      4,285  725 s
Deterministic batches and resource limit          4,169  783 s
Clock gates modelled                              4,023  803 s
================================================  =====  ======

Shrinking the tests did not lower ``P`` and was dropped.

4 Checks of the generator
=========================

Every SAT-generated test must detect its target fault in the simulator, or
the run exits with status 3. With one cell's function corrupted on purpose
(``--corrupt-cell NAND2x1_ASAP7_75t_R``) 300 tests failed that check and
the run exited 3. ``scripts/atpg/check_cells.py`` reads the Liberty
functions again on its own and compares all 256 modelled cell outputs with
the generator's tables. It passes on the tables of this run and fails on a
table with one row flipped. An unknown cell, an unparsed netlist line, a
missing netlist and the run-time bound each end the run with a failure.

5 Not checked
=============

Only three loads were simulated, with ``rst_n`` and ``presetn`` at 1 and
the other inputs at the testbench's values, so the patterns' own input
values and the primary outputs were not compared, and the faulty machine
was not simulated. No expected responses for a tester are written.
Transition faults were not generated. The resource units belong to the
installed Z3 (4.13.3), so another version can give other patterns.
