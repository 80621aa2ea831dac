.. ============================================================================
.. integration.rst     Integration notes for the chip team
.. ============================================================================

====================================
Malappuram-BAS Integration Notes
====================================

1 Design
========

Malappuram-BAS (block ``bas``) is the dense bundle-adjustment solver of the
visual SLAM accelerator. It is delivered as one hard block, implemented flat
in ASAP7 with its 20 SRAM macros inside. The core runs at 900 MHz, and the
APB registers run on their own 100 MHz clock. Each Gauss-Newton iteration
takes the observations of up to 768 source pixels over up to eight keyframes
on the west edge and returns the pose and depth increments on the east edge.
The ports, stream formats and registers are defined in the Malappuram-BAS
Interface Datasheet, and the arithmetic, floorplan and clocking in the
Malappuram-BAS Specification.

Figures marked "to be measured" come from testbench and sign-off runs that
are still to be made.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two functional clocks, listed in the next table.

.. table:: Clocks

   ========  =========  ============  ==================================================
   Clock     Frequency  Period        Use
   ========  =========  ============  ==================================================
   core_clk  900 MHz    1.111 ns      Datapath, macros, BIST, every flip-flop in test
   pclk      100 MHz    10 ns         APB registers, outside test mode
   ========  =========  ============  ==================================================

The two clocks may come from unrelated sources. Both must run whenever a
register access, an iteration, a BIST run or a reset is in progress, because
every crossing between them is a handshake that both sides complete, and each
reset is also synchronised into the other domain. The block is timed with an
uncertainty of 30 ps for setup and 8 ps for hold on both clocks and 5% OCV
derates, at the SS corner (0.63 V, 100 C) and for hold also at FF.

2.2 Resets
----------

Both resets are active low and asynchronous at the pins. Inside, each passes a
two-stage synchroniser of its own clock for assertion and release, and the
registered result resets the logic and gates the ports of its domain. The
minimum lengths are given in the following table.

.. table:: Resets

   ========  ==========  ==========================================================
   Reset     Domain      Minimum low time, with both clocks running
   ========  ==========  ==========================================================
   rst_n     core_clk    5 pclk periods (50 ns, 45 core_clk cycles)
   presetn   pclk        5 pclk periods (50 ns, 45 core_clk cycles)
   ========  ==========  ==========================================================

At power-up both resets are held low for at least 50 ns after both clocks
have started, and they may then be released in either order. The first APB
access may follow in the pclk cycle after presetn is released. START is
written only after STATUS.CORE_IN_RESET reads 0. While that bit is set, a
write of START or BIST_START ends with PSLVERR. A START written after the
core reset has begun but before CORE_IN_RESET rises is dropped and reported
by STATUS.START_DROPPED and IRQ_STATUS bit 2.

Either reset may later be asserted alone. A core reset abandons the iteration
or BIST run in progress and raises no interrupt for it, so software that
resets the core starts the iteration again once CORE_IN_RESET has fallen. An
APB reset alone lets a running iteration finish, and the iteration is
reported as usual when it ends after the reset has been released. IRQ_ENABLE
is then 0 again and must be rewritten. The complete rules are given in the
Malappuram-BAS Interface Datasheet, section 7.

In test mode both synchronisers are bypassed and the reset pins reset the
registers directly, so the tester drives ``rst_n`` and ``presetn`` as inputs
timed on core_clk.

3 Stream interfaces
===================

The interfaces, their edges and their budgets are listed in the next table.
A budget is the external delay, counted from the mean clock arrival at the
port registers, and the inputs and outputs of one interface share it. Inputs
are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with a 10 fF load.

.. table:: Interfaces and budgets

   ==========================  =====  ========  ===================  ====
   Interface                   Edge   Clock     External delay       Pins
   ==========================  =====  ========  ===================  ====
   Observations (obs_*)        West   core_clk  500 ps               131
   Increments (inc_*)          East   core_clk  550 ps               131
   APB and irq                 South  pclk      4 ns                 82
   Scan and BIST               South  core_clk  40% of the period    38
   Clocks and resets           South  none      asynchronous resets  4
   ==========================  =====  ========  ===================  ====

The observation source sends pixel groups of one or two observations in
increasing pixel order and sets LAST in the header of the last group.
``obs_tready`` is high only while an iteration accumulates and one of the two
group buffers is free. It rises after START once the pose store has been
cleared, which takes 256 core_clk cycles. Gaps in ``obs_tvalid`` are allowed
between any two beats. Each accepted group takes one slot of 128 core_clk
cycles on the lanes, so a source that keeps the lanes busy delivers one group
every 128 cycles on average.

The increment stream carries ``ceil(6 NKF / 4)`` pose beats and then one beat
for each pixel, with ``inc_tlast`` on the last. While ``inc_tready`` is high,
each depth beat leaves the block at most 36 core_clk cycles after its pixel
word is read, the latency on which the map writer's schedule rests. A low
``inc_tready`` holds the beat and stops the reads of pixel words once the
32-entry increment buffer is full, so the bound applies only while the sink
keeps ``inc_tready`` high. The measured latency is to be measured.

A 256-pixel iteration over eight keyframes must finish within 60,000
core_clk cycles from the first accepted observation beat to the last
increment beat. ITER_CYCLES reports the figure of every iteration. The
measured figure of the sustained workload is to be measured.

4 Register programming
======================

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

The configuration is copied into the core when START is taken, so the
registers of the next iteration may be written while one runs. A START is
refused while an iteration or BIST run is in progress, while the result of
the last one is still being passed to the pclk domain, and while the previous
START or BIST_START has not been answered. A refused START starts nothing and
sets STATUS.START_REFUSED and IRQ_STATUS bit 2.

WINDOW accepts NKF from 1 to 8 and NPIX from 1 to 768, and DEPTH_DAMPING
accepts positive normal FP32 values only. A write outside these ranges ends
with PSLVERR and leaves the register unchanged.

The results are read as follows. STATUS.NONFINITE means that the solve met a
value that is not finite and every pose increment was sent as zero. A
non-zero PIVOT_COUNT means that unknowns of free keyframes were held at zero
because their pivots did not pass PIVOT_THRESHOLD, which usually calls for
more Levenberg damping or another fixed keyframe. The malformed count in
GROUP_COUNT [25:16] shows groups that the source sent against the stream
rules. Their pixels get a zero increment with OBSERVED clear.

5 Memory BIST
=============

Four controllers test the 20 macros in parallel with March C-, as listed in
the Malappuram-BAS DFT Map. A run is started from the pins or over APB. The
pin sequence is given in the next table.

.. table:: BIST from the pins

   ====  ================================================================
   Step  Action
   ====  ================================================================
   1     Set ``bist_mode`` high and hold it for the whole run
   2     Raise ``bist_start`` (asynchronous, the rising edge starts BIST)
   3     Wait for ``bist_done`` high
   4     Read ``bist_fail``, high when any macro failed
   5     Read BIST_PASS, BIST_FAILED and BIST_ADDR_m over APB if needed
   6     Set ``bist_mode`` and ``bist_start`` low
   ====  ================================================================

Over APB, CONTROL is written with 0x100 (BIST_MODE) and then with 0x102
(BIST_MODE and BIST_START), or with 0x102 alone. The end of the run sets
STATUS.BIST_DONE and IRQ_STATUS bit 1. STATUS.BIST_FAIL, BIST_PASS,
BIST_FAILED and the 20 BIST_ADDR_m registers then give the result of each
macro, and CONTROL is written with 0 to leave BIST mode.

BIST is refused while an iteration runs, and BIST_MODE or ``bist_mode`` must
not be set during an iteration, because they switch every macro input to
BIST at once. A ``bist_start`` pin held high across a reset release starts
nothing. BIST overwrites every macro, so the contents of the pixel buffer and
the pose store are lost. A run takes 5,120 operation cycles plus a few cycles
of start and compare pipeline, against 12,000. The measured figure is to be
measured.

6 Scan test
===========

``test_mode`` high selects scan test. The test clock multiplexer then clocks
the pclk domain from core_clk, so every scan flip-flop shifts and captures on
core_clk and pclk is not used. The test pins are used as listed in the next
table.

.. table:: Test pins in scan

   ===============  ===========================================================
   Pin              Use
   ===============  ===========================================================
   test_mode        1, static in both scan modes
   scan_en          1 to shift at 100 MHz, 0 to capture at 900 MHz
   scan_in[15:0]    Input of chain k on bit k
   scan_out[15:0]   Output of chain k on bit k
   rst_n, presetn   Direct resets of their domains, timed on core_clk
   bist_mode        0
   bist_start       0
   ===============  ===========================================================

The 16 chains hold about 750 flip-flops each, with lengths within 5% of one
another, and are stitched by placement region as shown in the
Malappuram-BAS DFT Map. The kit's scan flip-flop has an inverted output only,
so every link of a chain inverts, and the patterns take the inversion from
the stitched netlist. The clock gates are open while ``scan_en`` is high and
follow their functional enables in capture. In test mode the read-data
register of each macro wrapper captures the write data folded with the
address and controls, so the logic in front of each macro is observable and
the logic behind it controllable without the macro.

``scan_out`` is tied low in the RTL and is driven by the chains only in the
stitched netlist, so a chip-level RTL simulation sees it low.

7 Power
=======

The macro power assumed by the specification is given in the next table, for
a macro accessed in every cycle. It is not taken from a characterised model,
so every IR-drop figure that rests on it is an estimate.

.. table:: Macro power assumptions

   ================  =====  ===========  ======
   Macro             Count  Each         Total
   ================  =====  ===========  ======
   fakeram_256x64    18     3 mW         54 mW
   fakeram_256x128   2      5 mW         10 mW
   All macros        20                  64 mW
   ================  =====  ===========  ======

Cell power is to be measured, with the activity of the sustained workload on
the routed netlist. The supply pins are on the M8 and M9 mesh. The static
drop must stay within 2% of the supply on each rail, at full load and with
every macro in BIST, and the measured drop is to be measured. That 2% is the
block's own share, and the drop of the chip grid adds to it.

8 Hand-off views
================

``make handoff`` writes the hand-off views of the final routed block into
``build/handoff/``. The views are listed in the next table.

.. table:: Hand-off views

   ==========  ================================================================
   View        Content
   ==========  ================================================================
   GDS         Layout of the routed block with the standard cells merged in
   LEF         Abstract of the block with its signal and supply pins
   Liberty     Timing model of the block
   Netlist     Gate-level Verilog with the scan chains stitched
   SPEF        Extracted parasitics of the routed block
   SDC         One constraint file for each mode (func, shift, capture, bist)
   ==========  ================================================================

Timing in the Liberty model that passes through a macro rests on the macros'
typical-only Liberty with a 10% derate, and is an estimate.

9 Known limits
==============

The following limits apply to the block as delivered.

* The block is not signed off yet, and every figure marked "to be measured"
  is still open.
* The macros have a typical timing view only. Slacks and latencies that rest
  on them are estimates, and so are the IR-drop figures.
* The 36-cycle increment latency holds only while ``inc_tready`` is high.
* The 60,000-cycle bound applies to 256 pixels. Every accepted group costs
  128 cycles, so a 768-pixel iteration takes correspondingly longer.
* Observations must arrive in increasing pixel order. A group that breaks a
  stream rule is dropped and counted, and its pixel gets a zero increment.
* An iteration abandoned by a core reset is not reported, and must be
  started again.
* Iterations and BIST exclude each other, and BIST destroys the memory
  contents. An APB reset during a BIST run started over APB clears
  BIST_MODE, so the results of that run are not valid.
