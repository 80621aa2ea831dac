.. ============================================================================
.. integration.rst     Integration notes for the chip team
.. ============================================================================

================================
Malappuram-BAS Integration Notes
================================

1 Design
========

Malappuram-BAS (block ``bas``) is the dense bundle-adjustment solver of the
visual SLAM accelerator. It is delivered as one hard block in ASAP7, built
flat with its 20 SRAM macros inside. The core runs at 900 MHz and the APB
registers on their own 100 MHz clock. Each Gauss-Newton iteration takes the
observations of up to 768 source pixels over up to eight keyframes on the
west edge and returns the pose and depth increments on the east edge. The
ports, stream formats, registers and port budgets are defined in the
Malappuram-BAS Interface Datasheet, and the scan chains, BIST and test time
in the Malappuram-BAS DFT Map.

Every figure below names the run that measured it. Figures that rest on the
macros' typical-only timing view or on the stated macro power are estimates.
These notes describe release 2.1 at commit 5941208, whose figures come
from its release run, ``make signoff``, ``make handoff`` and ``make
patterns`` on the layout built in a clean checkout. Release 2.1 corrects
the status logic of the APB registers (Malappuram-BAS Interface Datasheet,
section 5.2) and keeps the outline, pins, supply straps and abstract of
release 2.0. Its LEF is byte for byte that of release 2.0, and the
netlist, GDS, SPEF and timing models are new. The notes of release 2.0
stand at commit e1aa043, and those of release 1.1 at commit 19b4589.


2 Outline and pins
==================

2.1 Outline
-----------

The outline of releases 2.0 and 2.1 is fixed. It is smaller than that of
releases 1.0 and 1.1 (406.62 x 165.24 um, 67,189.9 um2), which a chip that
integrated them must change. Its figures are given in the next table,
from the final layout of release 2.1.

.. table:: Outline

   ==========================  ================================================
   Item                        Value
   ==========================  ================================================
   Die                         377.19 x 153.63 um (57,947.7 um2), origin (0, 0)
   Core                        372.87 x 149.31 um, from (2.16, 2.16)
   Signal routing              M1 to M7
   Supply mesh                 M8 and M9, with the supply pins
   ==========================  ================================================

The pixel-buffer banks 0 and 1 stand along the north edge, their columns
alternating by pair, with the pose store at the east end of that row, and
bank 2 stands in the middle of the south edge, each macro with a 1.5 um
halo. The abstract obstructs every layer it uses over the whole outline.

2.2 Signal pins
---------------

The 386 signal pins are placed by interface on three edges, as listed in the
next table. Positions are counted from the die origin, and the ranges give
the first and last pin centre of each group in the final layouts of
releases 2.0 and 2.1, which place every pin alike. Every pin keeps the
edge, layer and order along its edge of releases 1.0 and 1.1, spread over
the ranges of the new outline from the pin map (``flow/pin_map.txt``), so
the order of the chip's wiring to the block stays, while the positions
change from release 1.1. The abstract of the hand-off gives the
exact positions. Pins on M4 are 0.084 um deep and 0.024 um wide, and pins
on M5 the reverse. The north edge has no pins.

.. table:: Signal pins by edge and layer

   ======  =====  ================================================  ====  ======================
   Edge    Layer  Ports                                             Pins  Range
   ======  =====  ================================================  ====  ======================
   West    M4     ``obs_tdata[127:0]``, ``obs_tvalid``,             131   y 12.828 to 99.900 um
                  ``obs_tlast``, ``obs_tready``
   East    M4     ``inc_tdata[127:0]``, ``inc_tvalid``,             131   y 4.236 to 62.460 um
                  ``inc_tlast``, ``inc_tready``
   South   M5     ``paddr``, ``psel``, ``penable``, ``pwrite``,     82    x 108.732 to 116.508 um
                  ``pwdata``, ``prdata``, ``pready``, ``pslverr``,
                  ``irq``
   South   M5     ``core_clk``, ``rst_n``, ``pclk``, ``presetn``    4     x 184.908 to 192.492 um
   South   M5     ``test_mode``, ``scan_en``, ``scan_in[15:0]``,    38    x 260.556 to 373.020 um
                  ``scan_out[15:0]``, ``bist_mode``,
                  ``bist_start``, ``bist_done``, ``bist_fail``
   ======  =====  ================================================  ====  ======================

The clock and reset pins enter through the channel between the middle pair
of bank 2, and the test pins lie east of bank 2.

2.3 Supply pins
---------------

The supply pins are the straps of the mesh on M9 and M8, listed in the next
table from the final layout of release 2.1. The pitch, width and first
centres are those of release 1.1, and the new outline holds fewer straps.
The M9 straps run north to south from y 2.151 to 151.479 um. The M8 straps
run west to east, from x 4.976 to 372.720 um for VDD and from x 3.888 to
374.160 um for VSS. The abstract carries both layers as pins, so that the
chip grid can join the block on either.

.. table:: Supply pins

   ====  =====  ======  ======  =======  ============================================
   Net   Layer  Straps  Width   Pitch    Strap centres
   ====  =====  ======  ======  =======  ============================================
   VDD   M9     17      1.6 um  21.6 um  x = 9.36 + 21.6 n um, n = 0 to 16
   VSS   M9     18      1.6 um  21.6 um  x = 6.16 + 21.6 n um, n = 0 to 17
   VDD   M8     7       1.6 um  21.6 um  y = 9.36 + 21.6 n um, n = 0 to 6
   VSS   M8     7       1.6 um  21.6 um  y = 6.16 + 21.6 n um, n = 0 to 6
   ====  =====  ======  ======  =======  ============================================

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

The block has two functional clocks, listed in the next table.

.. table:: Clocks

   ========  =========  ========  ===================================================
   Clock     Frequency  Period    Use
   ========  =========  ========  ===================================================
   core_clk  900 MHz    1.111 ns  Datapath, macros, BIST, and every flip-flop in test
   pclk      100 MHz    10 ns     APB registers outside test mode
   ========  =========  ========  ===================================================

The two clocks may come from unrelated sources. Both must run whenever a
register access, an iteration, a BIST run or a reset is in progress, because
every crossing between them is a handshake that both sides complete. Both
are timed with 30 ps of setup and 8 ps of hold uncertainty and 5% derates on
cells and nets, at SS (0.63 V, 100 C) and for hold also at FF. The insertion
delay from the pin to the flip-flops and memories is 193 to 276 ps for
core_clk and 149 to 184 ps for pclk, at SS with the extracted parasitics of
the final layout of release 2.1 (``scripts/check_clock.py``, early and late
arrivals with the derates).

3.2 Modes
---------

The block is signed off in four modes, each with its own constraint file,
as listed in the next table. The hand-off holds each mode as one standalone
file (``bas_func.sdc``, ``bas_shift.sdc``, ``bas_capture.sdc`` and
``bas_bist.sdc``) resolved on the final netlist, with nothing sourced from
elsewhere.

.. table:: Modes

   =======  ========  ===============  ===========================================  ==============================
   Mode     core_clk  APB registers    Pins held                                    Constraints
   =======  ========  ===============  ===========================================  ==============================
   func     1.111 ns  pclk, 10 ns      test_mode 0, scan_en 0, bist_mode 0          ``constraints/bas_func.sdc``
   shift    10 ns     core_clk         test_mode 1, scan_en free                    ``constraints/bas_shift.sdc``
   capture  1.111 ns  core_clk         test_mode 1, scan_en 0, bist_mode 0          ``constraints/bas_capture.sdc``
   bist     1.111 ns  pclk, 10 ns      test_mode 0, scan_en 0, bist_mode 1          ``constraints/bas_bist.sdc``
   =======  ========  ===============  ===========================================  ==============================

Crossings between core_clk and pclk are bounded by one core_clk period
(1.111 ns) with the clock latency ignored, and have no hold check. The same
bound applies from ``bist_start``, ``rst_n`` and ``presetn`` to their first
synchroniser stage outside test. ``constraints/bas_flow.sdc`` serves the
layout flow only, with the test pins free.

3.3 Resets
----------

Both resets are active low and asynchronous at the pins. Inside, each passes
a two-stage synchroniser of its own clock for assertion and release, and is
also synchronised into the other domain. The minimum lengths are given in the
next table.

.. table:: Resets

   ========  ========  ===========================================================
   Reset     Domain    Minimum low time, with both clocks running
   ========  ========  ===========================================================
   rst_n     core_clk  5 pclk periods (50 ns, 45 core_clk cycles)
   presetn   pclk      5 pclk periods (50 ns, 45 core_clk cycles)
   ========  ========  ===========================================================

At power-up both resets are held low for at least 50 ns after both clocks
have started, and may then be released in either order. The first APB access
may follow in the pclk cycle after the release of ``presetn``. START is
written only after STATUS.CORE_IN_RESET reads 0. Either reset may later be
asserted alone, with the outcomes given in the Malappuram-BAS Interface
Datasheet, section 7. In test mode both synchronisers are bypassed and the
reset pins act on the registers directly, timed on core_clk.

4 Tester access
===============

Every test pin in the south-east range of the south edge must reach the
tester from the chip pins, and ``rst_n``, ``presetn`` and ``core_clk`` must
be controllable by the tester in test mode. The rules for scan shift at
100 MHz, capture at speed, ``test_mode``, ``scan_en``, ``bist_mode`` and the
reset pins, which the tester holds steady from launch to capture, are given
in the Malappuram-BAS DFT Map, section 4. Capture mode and the layout flow
leave the paths from ``rst_n`` and ``presetn`` through the open reset
bypasses to the outputs untimed, on that rule. Memory BIST runs from the
pins alone (section 6). Scan test of the block takes 3,012 stuck-at
patterns, about 40.1 ms at a 10 ns shift clock (Malappuram-BAS DFT Map,
section 3).

5 Latency and throughput
========================

The measured latencies and the iteration time are given in the next table.
All are counted in core_clk cycles and checked by the RTL's assertions or
the testbench.

.. table:: Latency and throughput

   =================================================  ======  ===============  ====================================
   Figure                                             Limit   Measured         Run
   =================================================  ======  ===============  ====================================
   Pixel-buffer read address to lane operand          5       4                RTL assertion, workload run
   Pixel-buffer read to depth beat at the east edge   36      36               RTL assertion, workload and
                                                                               backpressure runs
   Iteration of 256 pixels over eight keyframes,      60,000  56,901           workload run, release run at
   first observation beat to last increment beat                               commit 5941208
   =================================================  ======  ===============  ====================================

The 36-cycle bound holds while ``inc_tready`` stays high. A low
``inc_tready`` holds the beat, and the pixel-word reads stop once the
16-entry increment buffer is full. ``obs_tready`` rises after START once the
pose store has been cleared (256 cycles, outside the iteration time). Each
accepted pixel group takes one slot of 128 cycles on the lanes, so a source
that keeps the lanes busy delivers one group every 128 cycles on average,
and a 768-pixel iteration takes correspondingly longer than the 256-pixel
figure.

6 Operation
===========

Registers are at byte addresses in the pclk domain. An iteration is run with
the accesses in the next table.

.. table:: Iteration sequence

   ====  =========================  =====================================================
   Step  Access                     Purpose
   ====  =========================  =====================================================
   1     Write WINDOW (0x00C)       NKF, FIXED keyframe mask and NPIX
   2     Write LM_DAMPING (0x010),  Damping values and pivot threshold, when they
         DEPTH_DAMPING (0x014),     change
         PIVOT_THRESHOLD (0x018)
   3     Write IRQ_ENABLE (0x020)   Bit 0 for the iteration-done interrupt, bit 2 for
                                    refused or dropped requests
   4     Write CONTROL (0x004)      0x1 (START)
   5     Streams                    Observations in, increments out
   6     Wait for ``irq``           IRQ_STATUS bit 0 is set at the end of the iteration
   7     Read STATUS (0x008)        DONE, NONFINITE, START_REFUSED, START_DROPPED
   8     Read PIVOT_COUNT (0x024),  Results of the iteration
         GROUP_COUNT (0x028),
         ITER_CYCLES (0x02C)
   9     Write IRQ_STATUS (0x01C)   1 to each bit to be cleared
   ====  =========================  =====================================================

The configuration is copied at the START write, so the registers of the next
iteration may be written while one runs. Memory BIST is started from the pins
as listed in the next table, or over APB by writing CONTROL with 0x102
(BIST_MODE and BIST_START) and CONTROL with 0 after the run.

.. table:: BIST from the pins

   ====  ================================================================
   Step  Action
   ====  ================================================================
   1     Set ``bist_mode`` high and hold it for the whole run
   2     Raise ``bist_start`` (asynchronous, the rising edge starts BIST)
   3     Wait for ``bist_done`` high (run time in the DFT Map, section 2)
   4     Read ``bist_fail``, high when any macro failed
   5     Read BIST_PASS, BIST_FAILED and BIST_ADDR_m over APB if needed
   6     Set ``bist_mode`` and ``bist_start`` low
   ====  ================================================================

BIST is refused while an iteration runs, and ``bist_mode`` or BIST_MODE must
not be set during an iteration, because they switch every macro input to
BIST at once. BIST overwrites every macro, so the contents of the pixel
buffer and the pose store are lost.

7 Power and IR drop
===================

The power of the macros is not taken from a characterised model. The
specification states 3 mW for each 256x64 macro and 5 mW for each 256x128
macro accessed in every cycle, listed in the next table, and every power or
IR-drop figure that rests on it is an estimate.

.. table:: Macro power assumption

   ================  =====  =====  ======
   Macro             Count  Each   Total
   ================  =====  =====  ======
   fakeram_256x64    18     3 mW   54 mW
   fakeram_256x128   2      5 mW   10 mW
   All macros        20            64 mW
   ================  =====  =====  ======

The static drop must stay within 2% of the supply on each rail, with the
workload's activity and with every macro in BIST. It is measured in both
cases on the final layout, as given in the next table. The 2% is the block's
own share, and the drop of the chip grid adds to it.

.. table:: Power and static IR drop (estimates)

   ==========================================  ==========================
   Figure                                      Value
   ==========================================  ==========================
   Power of the workload run                   149.3 mW (release run at 5941208)
   Static IR drop, workload activity           1.59%, 11.2 mV (release run at 5941208)
   Static IR drop, all 20 macros in BIST       1.61%, 11.3 mV (BIST run of make signoff at fa5756f)
   ==========================================  ==========================

8 Size
======

Release 2.1 synthesises to 96,045 cells (21,282 of them flip-flops),
against 95,089 (21,281) in release 2.0, 128,693 (27,211) in release 1.1
and the planned estimate of about 50,000. The changes that removed the
cells of release 2.0 are listed in the specification, section 14, without
a change of function, ports or registers. Release 2.1 adds one flip-flop
and a few gates to the APB registers, and the rest of the difference is
the synthesis of an unchanged design coming out differently. The next
table gives the count by unit of release 2.0 from a synthesis with the
unit boundaries kept (``make units``, run rtl-freeze-2.0), which counts
102,546 cells where the flat synthesis counts 95,089, since the flat one
merges logic across units. The same synthesis of release 2.1 counts
102,314 cells, 3,124 of them and 981 flip-flops in the APB registers.

.. table:: Cells by unit

   ======================================  ===========  ===========  ==========
   Unit                                    Release 1.1  Release 2.0  2.0 flops
   ======================================  ===========  ===========  ==========
   Cholesky unit                           37,818       28,263       5,956
   Lane schedule (own logic)               18,619       14,318       2,288
   Six lanes                               11,996       12,049       1,812
   Back-substitution                       17,875       8,250        2,155
   Ingress (own logic)                     8,542        6,715        2,055
   Schur unit                              6,909        6,889        1,316
   Pose accumulator                        6,835        4,648        1,266
   Egress                                  6,437        3,318        893
   Wrappers of the 18 256 x 64 macros      5,047        5,059        1,152
   Weight unit                             4,706        1,879        477
   BIST controllers                        4,015 (4)    3,332 (1)    279
   APB registers                           3,242        3,221        980
   Pixel buffer (own logic)                2,652        2,646        433
   Wrappers of the two 256 x 128 macros    1,078        1,078        256
   Pose store, sequencer, top              751          881          85
   Total                                   136,522      102,546      21,403
   ======================================  ===========  ===========  ==========

Six lanes are kept, because four lanes would take 49,152 cycles for the
accumulation alone and pass the 60,000-cycle iteration limit.

9 Macros and timing views
=========================

The 20 macros (18 ``fakeram_256x64`` and 2 ``fakeram_256x128``) come with a
typical-only Liberty view. They are therefore timed with a 10% derate (0.90
early, 1.10 late) against 5% for cells and nets, at every corner. Every slack
that passes through a macro, and the timing arcs of the block's own Liberty
views that pass through one, are estimates.

10 Hand-off views
=================

``make handoff`` writes the views of the final layout into
``build/handoff/``, each from the final database after the ECO stage, and
reads each one back once with a tool that uses it. The views are listed in
the next table.

.. table:: Hand-off views

   ==================  =========================================================
   View                Content
   ==================  =========================================================
   ``bas.gds``         Routed block with the standard cells merged in. The 20
                       memories are the kit's abstract views, not real arrays.
   ``bas.v``           Final netlist with every cell and the supply pins
   ``bas_logic.v``     Final netlist without fill, tap and decap cells, for
                       simulation and equivalence
   ``bas.lef``         Abstract with the signal pins, the supply pins on M8 and
                       M9, and obstructions by layer
   ``bas_slow.lib``    Timing model at SS, from extracted parasitics
   ``bas_fast.lib``    Timing model at FF, written in a session of its own
   ``bas_slow.spef``   Extracted parasitics, slow corner
   ``bas_fast.spef``   Extracted parasitics, fast corner (the kit has one set
                       of extraction rules, so both hold the same values)
   ``bas_MODE.sdc``    One standalone constraint file for each mode (section 3.2)
   ``bas_scan.json``   The 16 chains with their scan ports, lengths and order
   ``MANIFEST.rst``    Each view with its generator, checksum, commit and
                       read-back result
   ==================  =========================================================

The timing models cover the func mode and leave out exceptions that name
internal points. They are written from constraints without driving cells.
Those of release 2.1 have the arcs of release 2.0 with new values, because
the block was placed and routed anew. At 46 fF the slow model's largest
changes against release 2.0 are ``pslverr`` 201 ps and ``prdata`` 75 ps
earlier and the ``obs_tdata`` setup 64 ps longer (276 ps), all within the
budgets of the Interface Datasheet. The APB registers lie in the centre
band, so the APB outputs stay later than in release 1.1.

11 Known limits
===============

The following limits apply to the block as delivered.

* The macros have a typical timing view only, and their power is stated,
  not characterised. Slacks through the macros and the power and IR-drop
  figures are estimates.
* The 36-cycle increment latency holds only while ``inc_tready`` is high.
* The 60,000-cycle bound applies to 256 pixels.
* Observations must arrive in increasing pixel order. A group that breaks a
  stream rule is dropped and counted, and its pixel gets a zero increment.
* An iteration abandoned by a core reset is not reported, and must be
  started again.
* Iterations and BIST exclude each other, and BIST destroys the memory
  contents. An APB reset during a BIST run started over APB clears
  BIST_MODE, so the results of that run are not valid.
* The increment latency of release 2.1 is 36 cycles, the limit, with no
  cycle to spare.
* The stuck-at patterns (3,012) come from the project's own generator,
  which writes the expected scan streams and strobes but no tester format
  such as STIL, and no transition-fault patterns exist (Malappuram-BAS DFT
  Map, section 3).
