.. ============================================================================
.. interface.rst       Ports, stream formats and registers of bas
.. ============================================================================

====================================
Malappuram-BAS Interface Datasheet
====================================

1 Overview
==========

The block ``bas`` takes observations of one Gauss-Newton iteration on a
128-bit AXI4-Stream, solves the damped pose system with each pixel's depth
folded in, and returns pose and depth increments on a second 128-bit
AXI4-Stream. Software configures the iteration, starts it and runs the memory
BIST over APB on its own clock. Everything a testbench needs to check the
block from its ports is given here. The arithmetic that produces each
increment is defined in the Malappuram-BAS Specification, sections 4 to 7.

2 Ports
=======

The ports are listed below by interface. Directions are seen from the block.

.. table:: Port list

   ===============  ===  =====  ========  =========  ===============================================
   Port             Dir  Width  Clock     In reset   Function
   ===============  ===  =====  ========  =========  ===============================================
   core_clk         in   1                           Core clock, 900 MHz
   rst_n            in   1      async                Core reset, active low
   pclk             in   1                           APB clock, 100 MHz, asynchronous to core_clk
   presetn          in   1      async                APB reset, active low
   obs_tdata        in   128    core_clk             Observation beat
   obs_tvalid       in   1      core_clk             Observation beat valid
   obs_tlast        in   1      core_clk             Last beat of a pixel group
   obs_tready       out  1      core_clk  0          Observation beat accepted
   inc_tdata        out  128    core_clk  undefined  Increment beat
   inc_tvalid       out  1      core_clk  0          Increment beat valid
   inc_tlast        out  1      core_clk  0          Last beat of the iteration
   inc_tready       in   1      core_clk             Increment beat taken
   paddr            in   12     pclk                 APB byte address, word aligned
   psel             in   1      pclk                 APB select
   penable          in   1      pclk                 APB access phase
   pwrite           in   1      pclk                 APB write
   pwdata           in   32     pclk                 APB write data
   prdata           out  32     pclk      0          APB read data
   pready           out  1      pclk      0          APB ready
   pslverr          out  1      pclk      0          APB error
   irq              out  1      pclk      0          Interrupt, level, active high
   test_mode        in   1      static               Scan test mode
   scan_en          in   1      core_clk             Scan shift enable
   scan_in          in   16     core_clk             Scan chain inputs
   scan_out         out  16     core_clk  undefined  Scan chain outputs
   bist_mode        in   1      static               Memory BIST select
   bist_start       in   1      async                Memory BIST start, rising edge
   bist_done        out  1      core_clk  0          Memory BIST finished
   bist_fail        out  1      core_clk  0          Memory BIST found a failing macro
   ===============  ===  =====  ========  =========  ===============================================

An output's value in reset is the value it takes while the reset of its
domain is applied (``rst_n`` for core_clk, ``presetn`` for pclk), reached by
the third edge of its clock after the reset pin falls. ``inc_tdata`` has no
defined value while ``inc_tvalid`` is low. Outside scan, ``scan_out[k]`` is the buffered
output of the last flip-flop of chain ``k`` and has no defined value.

The timing budgets at the ports are given in the next table. A budget is
the external delay, counted from the mean clock arrival at the port
registers, and the inputs and outputs of one interface share it. Inputs are
timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with a 10 fF load.

.. table:: Port budgets

   ======================================  ======  ========  ==============================================
   Ports                                   Edge    Clock     External delay
   ======================================  ======  ========  ==============================================
   obs_*                                   West    core_clk  500 ps
   inc_*                                   East    core_clk  550 ps
   APB, irq                                South   pclk      4 ns (40% of the period)
   test_mode, scan_*, bist_mode,           South   core_clk  40% of the period
   bist_done, bist_fail
   rst_n, presetn, bist_start              South   none      Asynchronous. One core_clk period to the first
                                                             synchroniser stage. In the scan modes rst_n
                                                             and presetn take 40% of the period on core_clk.
   ======================================  ======  ========  ==============================================

3 Observation stream
====================

An observation is four beats. A pixel group is one or two observations of the
same source pixel, and ``obs_tlast`` is set on the last beat of the group, so
on beat 3 or on beat 7. BF16 value ``k`` of a beat is held in bits
``[16k+15:16k]``. Beat 0 carries the header and the scalar terms, as shown in
the following table.

.. table:: Beat 0 of an observation

   ==========  ============================================================
   Bits        Field
   ==========  ============================================================
   [9:0]       Pixel index p, 0 to 767
   [12:10]     Source keyframe s
   [15:13]     Target keyframe t
   [16]        LAST, the group ends the iteration's observations
   [31:17]     Reserved, ignored
   [47:32]     Residual of row 0, r0 (BF16)
   [63:48]     Residual of row 1, r1 (BF16)
   [79:64]     Log confidence of row 0, l0 (BF16)
   [95:80]     Log confidence of row 1, l1 (BF16)
   [111:96]    Depth Jacobian of row 0, d0 (BF16)
   [127:112]   Depth Jacobian of row 1, d1 (BF16)
   ==========  ============================================================

Beats 1 to 3 carry 24 BF16 values in this order: source Jacobian row 0 (six
values), source row 1, target row 0 and target row 1. Value ``n`` is held in
beat ``1 + n/8`` at position ``n mod 8``.

3.1 Acceptance
--------------

Observations are accepted while an iteration is accumulating. ``obs_tready``
is low between iterations, while the two group buffers are full, and while
the core is in reset. The LAST flag is read from the first observation of a
group and ends the accumulation after that group, whether the group is kept
or dropped.

3.2 Malformed groups
--------------------

A malformed group is dropped whole. It is counted in GROUP_COUNT, takes no
slot and writes no pixel word. A group is malformed when any of the
following holds:

* ``obs_tlast`` is set on a beat other than 3 or 7, or is not set on beat 7
* the two observations differ in pixel index or source keyframe
* the pixel index is not below NPIX
* the source or a target keyframe is not below NKF
* a target keyframe equals the source keyframe
* the two target keyframes are equal
* the pixel index is not above the pixel index of the previous accepted group
  of the iteration

A group ends at the beat with ``obs_tlast`` or at its eighth beat, whichever
comes first, and the next beat starts a new group. An ``obs_tlast`` on beat 0
therefore gives a malformed group of one beat, and a missing ``obs_tlast`` at
beat 7 a malformed group of eight beats. The malformed count saturates at
1023.

4 Increment stream
==================

When the solve has finished, the block sends the pose increments first and
then one beat for every pixel index from 0 to NPIX-1. There are
``ceil(6 NKF / 4)`` pose beats. Pose beat ``i`` holds the FP32 increments
``dx[4i]`` to ``dx[4i+3]``, with ``dx[4i]`` in bits ``[31:0]``. Unknown ``j``
is entry ``j mod 6`` of keyframe ``j / 6``, and entries at or beyond
``6 NKF`` are zero. The depth beat of pixel ``p`` is laid out as follows.

.. table:: Depth beat

   ==========  ============================================================
   Bits        Field
   ==========  ============================================================
   [31:0]      Depth increment (FP32)
   [41:32]     Pixel index p
   [47:42]     Zero
   [48]        OBSERVED, the pixel had an accepted group in this iteration
   [49]        ZEROED, a non-finite result was replaced by +0
   [127:50]    Zero
   ==========  ============================================================

``inc_tlast`` is set on the depth beat of pixel NPIX-1. A beat is held
unchanged while ``inc_tvalid`` is high and ``inc_tready`` is low. The
increment of an unobserved pixel is +0 with OBSERVED clear. When the solve
found a non-finite value, every pose increment is +0 and STATUS.NONFINITE is
set. The depth beats then use the zero pose increments.

With ``inc_tready`` held high, every depth beat leaves the block at most 36
core_clk cycles after its pixel word is read from the pixel buffer.

5 Registers
===========

The registers sit in the pclk domain at the byte addresses below. Unused
bits read as zero, and writes to read-only registers are ignored.

.. table:: Register map

   =======  ================  ======  ============  ========================================================
   Address  Name              Access  Reset         Fields
   =======  ================  ======  ============  ========================================================
   0x000    ID                RO      0x0BA5_0100   Block identifier
   0x004    CONTROL           RW      0x0000_0000   [0] START, write 1 to start an iteration, reads 0.
                                                    [1] BIST_START, write 1 to start BIST, reads 0.
                                                    [8] BIST_MODE, selects BIST on every macro together
                                                    with the ``bist_mode`` pin.
   0x008    STATUS            RO      0x0000_0000   [0] BUSY, [1] DONE, [2] BIST_BUSY, [3] BIST_DONE,
                                                    [4] BIST_FAIL, [5] NONFINITE, [6] START_DROPPED,
                                                    [7] CORE_IN_RESET, [8] START_REFUSED
   0x00C    WINDOW            RW      0x0100_0108   [3:0] NKF, 1 to 8 (8). [15:8] FIXED (0x01).
                                                    [25:16] NPIX, 1 to 768 (256).
   0x010    LM_DAMPING        RW      0x0000_0000   FP32 Levenberg damping added to free diagonals
   0x014    DEPTH_DAMPING     RW      0x3A83_126F   FP32 e added to every depth Hessian, a positive
                                                    normal value (1e-3)
   0x018    PIVOT_THRESHOLD   RW      0x3586_37BD   FP32 bound that a pivot must exceed (1e-6)
   0x01C    IRQ_STATUS        W1C     0x0000_0000   [0] iteration done, [1] BIST done, [2] request
                                                    dropped or refused
   0x020    IRQ_ENABLE        RW      0x0000_0000   [2:0] same bits as IRQ_STATUS
   0x024    PIVOT_COUNT       RO      0x0000_0000   [5:0] pivots of free unknowns replaced by zero
   0x028    GROUP_COUNT       RO      0x0000_0000   [9:0] accepted groups, [25:16] malformed groups
   0x02C    ITER_CYCLES       RO      0x0000_0000   core_clk cycles from the first observation beat
                                                    taken by handshake, also one of a group that is
                                                    then dropped, to the last increment beat, both
                                                    counted, saturating at 0xFFFF_FFFF
   0x040    BIST_PASS         RO      0x0000_0000   [19:0] macro m was tested and passed
   0x044    BIST_FAILED       RO      0x0000_0000   [19:0] macro m failed
   0x080    BIST_ADDR_m       RO      0x0000_0000   At 0x080 + 4m, m = 0 to 19. [7:0] first failing
                                                    address of macro m, [31] macro m failed. [7:0]
                                                    reads 0 for a macro that passed.
   =======  ================  ======  ============  ========================================================

Every register is reset by ``presetn`` alone. PIVOT_COUNT, GROUP_COUNT and
ITER_CYCLES hold the results of the last finished iteration, and BIST_PASS,
BIST_FAILED and BIST_ADDR_m those of the last finished BIST run.

Macro ``m`` is column ``m mod 6`` of pixel-buffer bank ``m / 6`` for m below
18, and pose-store macro ``m - 18`` for 18 and 19. ``irq`` is registered and
is high, one pclk cycle later, while any bit is set in both IRQ_STATUS and
IRQ_ENABLE.

STATUS bits 6 and 8 are sticky and are cleared by writing 1 to IRQ_STATUS
bit 2. BIST_FAIL is set when BIST_FAILED is not zero. CORE_IN_RESET is the
core reset synchronised into the pclk domain. BUSY, DONE, BIST_BUSY and
BIST_DONE follow section 5.2.
The results of an iteration (STATUS bits 1 and 5, PIVOT_COUNT, GROUP_COUNT,
ITER_CYCLES) are copied into the pclk domain together when it ends, so a
read never mixes two iterations.

A write to WINDOW with NKF outside 1 to 8 or NPIX outside 1 to 768, and a
write to DEPTH_DAMPING of a value that is not a positive normal FP32 number,
ends with PSLVERR and leaves the register unchanged. Every other value,
including FIXED bits at or above NKF, is accepted, and LM_DAMPING and
PIVOT_THRESHOLD take any FP32 value.

5.1 Transfers
-------------

Every access takes two pclk cycles (setup and access phase) with ``pready``
high in the access phase. A transfer that is in progress when ``presetn``
is released is answered one cycle later, with ``pready`` low in the first
pclk cycle after the release. ``pslverr`` is set in the access phase of the
following accesses, which change no register and return 0 on a read:

* an access to an address not in the register map
* a write to CONTROL with START or BIST_START set while STATUS.CORE_IN_RESET
  is set, which leaves BIST_MODE unchanged as well
* a write to WINDOW or DEPTH_DAMPING of a value outside its range

A START that reaches the core while it is in reset, before CORE_IN_RESET has
risen, ends with OKAY and is dropped (section 7).

5.2 BUSY and DONE
-----------------

BUSY is set from the pclk cycle after a write of START ends with OKAY until
DONE is set, and falls in the pclk cycle in which DONE rises. A STATUS read
therefore never returns BUSY and DONE both clear while an iteration that was
started runs or is being reported, and never returns both set. Software can
poll until BUSY falls and then read DONE. DONE is set when the report of an
iteration reaches the pclk domain, together with IRQ_STATUS bit 0 and the
result registers, and is cleared by the next START write, also by one that
is then refused, except by a write that ends in the cycle in which DONE
rises. BIST_BUSY and BIST_DONE follow the same rule for a BIST run started
over APB by BIST_START, with IRQ_STATUS bit 1.

BUSY falls without DONE only where no report can come. The outcome of each
such case, and of the cases where a run meets another request or a reset, is
given in the following table. A pclk cycle in the table is counted from the
rising edge of pclk at which the named bit changes.

.. table:: BUSY and DONE when requests meet

   ====================================  ==================================================================
   Case                                  BUSY and DONE
   ====================================  ==================================================================
   START taken                           BUSY set from the cycle after the write, falls as DONE rises.
   START during BIST                     Refused. BUSY set from the cycle after the write, falls in the
                                         cycle in which START_REFUSED is set. DONE, cleared by the write,
                                         stays clear. BIST_BUSY stays set and BIST_DONE clear until the
                                         BIST run ends, then BIST_BUSY falls as BIST_DONE rises.
   START while the report of the last    Refused. BUSY set from the cycle after the write. The report sets
   iteration is still passing to the     DONE, and START_REFUSED is set in the same cycle or one cycle
   pclk domain                           apart. BUSY falls in the cycle in which one of them is set. A
                                         write that ends in the cycle in which DONE rises leaves DONE set
                                         and BUSY clear.
   START written before the previous     Refused at the write. BUSY and DONE unchanged.
   request was answered, that is, whose
   write ends within five pclk cycles
   after the earlier START or
   BIST_START write
   START during an iteration             Refused. BUSY stays set and DONE clear until the running
                                         iteration ends, then BUSY falls as DONE rises.
   START dropped, core in reset          BUSY falls in the cycle in which START_DROPPED is set. DONE stays
                                         clear. A START or BIST_START written while BUSY or BIST_BUSY is
                                         set follows the row ``rst_n`` alone during a run instead, so its
                                         BUSY or BIST_BUSY bit can fall before START_DROPPED is set.
   ``rst_n`` alone during a run          The run is abandoned. BUSY or BIST_BUSY falls no later than one
                                         cycle after CORE_IN_RESET rises. DONE or BIST_DONE stays clear.
   ``presetn`` alone during a run        STATUS returns to its reset value. After the release, BUSY or
                                         BIST_BUSY rests on the core's own busy level, so it reads set
                                         while the run goes on and falls as DONE or BIST_DONE rises. A
                                         report lost in the reset (section 7) leaves DONE clear, and BUSY
                                         then falls within four cycles of the release.
   BIST_START during an iteration        Refused. BIST_BUSY set from the cycle after the write, falls in
                                         the cycle in which START_REFUSED is set, and BIST_DONE stays
                                         clear. BUSY and DONE are undisturbed.
   ``bist_start`` edge during an         Refused. BIST_BUSY can read set for one cycle, and BIST_DONE is
   iteration                             unchanged. BUSY and DONE are undisturbed.
   BIST run from the ``bist_start`` pin  BIST_BUSY rests on the core's busy level and falls in the cycle in
                                         which the run's report arrives. BIST_DONE is set in that cycle,
                                         or stays set from an earlier run, so BIST_BUSY and BIST_DONE can
                                         both read set during such a run.
   ====================================  ==================================================================

BUSY is built from the request of the START write, held until the iteration's
report arrives, and from the core's busy level, synchronised into the pclk
domain. That level falls one core cycle before the report is sent (two for
BIST), so the two can arrive one pclk cycle apart. BUSY therefore stays set
for up to two pclk cycles after the level falls, until the report has
arrived.

The crossings show within the following bounds:

* DONE or BIST_DONE rises within four pclk cycles after the last increment
  beat or the rise of ``bist_done``.
* START_REFUSED or START_DROPPED is set within four pclk cycles after the
  write or the ``bist_start`` edge.
* CORE_IN_RESET follows ``rst_n`` within four pclk cycles, outside test mode.
* ``obs_tready`` rises at most 268 core_clk cycles after the START write
  ends.

6 Requests that meet
====================

The outcomes below apply when two requests meet on one register, buffer or
resource. The last column names the run of the testbench, or of the review
testbench, that checks the outcome. Where no run checks it, the outcome
follows from the RTL alone.

.. table:: Outcome of concurrent requests

   ===============================================  ======================================================  ============
   Case                                             Outcome                                                 Run
   ===============================================  ======================================================  ============
   APB access while the core is in reset            A write of START or BIST_START ends with PSLVERR once   resets_core
                                                    STATUS.CORE_IN_RESET is set. One that reaches the core
                                                    before that bit rises ends with OKAY and is dropped
                                                    (section 7). Every other access proceeds as usual.
   START during a BIST run                          Refused. No iteration starts, STATUS.START_REFUSED and  none
                                                    IRQ_STATUS bit 2 are set, and the BIST run goes on and
                                                    is reported.
   BIST_START or a ``bist_start`` edge during an    Refused in the same way, and the iteration goes on      iterations
   iteration                                        undisturbed. BIST never runs during an iteration.
   START during an iteration                        Refused in the same way, and the iteration goes on      iterations
                                                    undisturbed.
   START or BIST_START while the result of the      Refused in the same way.                                report_meet
   last iteration or BIST run is still passing to
   the pclk domain
   START or BIST_START before the previous START    Refused in the same way, and the previous request goes  none
   or BIST_START has been answered, that is, whose  on.
   write ends within five pclk cycles after the
   earlier START or BIST_START write
   START and BIST_START in one write                The iteration starts and the BIST start is refused.     none
   START and a ``bist_start`` edge                  The one that reaches the sequencer first wins and the   none
                                                    other is refused. In the same core_clk cycle the START
                                                    wins. The order in which they reach it is free,
                                                    because each passes its own synchroniser.
   WINDOW, LM_DAMPING, DEPTH_DAMPING or             The write takes effect in the register at once. The     resets_apb
   PIVOT_THRESHOLD written during an iteration      running iteration keeps the copy taken in the cycle of
                                                    its START write.
   BIST_MODE or ``bist_mode`` set during an         Not allowed. The macros' inputs switch to BIST at       none
   iteration                                        once, so the iteration's results are undefined.
   ``inc_tready`` low                               The beat is held, and back-substitution reads no pixel  backpressure
                                                    word for which the 16-entry increment buffer has no
                                                    free entry.
   ``obs_tvalid`` gaps                              Allowed between any two beats. The slot schedule        backpressure
                                                    waits.
   IRQ_STATUS write of 1 in the cycle an event      The event wins, and the bit stays set.                  none
   sets the same bit
   STATUS and the result registers read while an    A read returns the registers as they stood in the       every run
   iteration or BIST run ends                       setup phase of the transfer. The results of a run are
                                                    copied in one cycle, so a read never mixes two runs.
   ===============================================  ======================================================  ============

The ``resets_apb`` run changes every configuration register during an
iteration by an APB reset rather than by a write, and checks that the
iteration's increments are those of the configuration written before its
START.

7 Resets
========

Both resets are active low and may be asserted and released at any time.
Each is synchronised, assertion and release, by two flip-flops of its own
clock, and the same registered reset drives the logic and the port gates.
``obs_tready`` and ``inc_tvalid`` are therefore low in every cycle in which
the core logic is in reset, and ``pready`` is low in every cycle in which the
APB logic is in reset. Both clocks must run while a reset is asserted.

A reset must be held low for at least the minimum length given in the
Malappuram-BAS Integration Notes, section 3.3. That length covers the
two-stage synchronisers of both clocks and the copy of each reset that is
synchronised into the other domain, so every pending crossing is cleared on
both sides.

.. table:: Reset of one domain alone

   ===================  ==================================================================
   Reset                Effect
   ===================  ==================================================================
   rst_n alone          The iteration or BIST run in progress is abandoned without a
                        report. BUSY or BIST_BUSY falls, DONE stays clear and no interrupt
                        is raised, so software starts the iteration again. Observation and
                        increment streams stop at once, and a beat in flight is lost on
                        both sides. The memories keep their contents, and the next START
                        clears the pose store. The APB registers keep their values. A
                        START or BIST_START that reaches the core while it is in reset is
                        dropped, and STATUS.START_DROPPED and IRQ_STATUS bit 2 are set.
                        STATUS.CORE_IN_RESET is high while the core is in reset. The
                        results of the last finished iteration stay readable.
   presetn alone        The APB registers return to their reset values, and an iteration
                        or BIST run in progress in the core continues with the
                        configuration copied at its START. Its increments are sent as
                        usual. When it ends after the reset has been released, its results
                        reach the registers and set DONE or BIST_DONE and the IRQ_STATUS
                        bit as usual, while a report that is passing to the pclk domain
                        during the reset is lost. A START whose request had not reached
                        the core is lost without effect. A BIST run started with
                        CONTROL.BIST_MODE loses its macro selection when that bit
                        resets, so its results are not valid.
   both                 The block returns to its reset state.
   ===================  ==================================================================

After a reset ends, the first APB access and the first observation beat may
follow in the next cycle of their clocks. A receiver of a crossing takes its
last-seen copy of the request from the synchronised input when its reset is
released, so a reset of one side neither replays nor invents a request.

8 Test and BIST pins
====================

``test_mode`` high selects scan test. The pclk domain is then clocked from
core_clk, both reset synchronisers pass the reset pins straight through, and
every scan flip-flop shifts and captures on core_clk. ``scan_en`` high shifts
the 16 chains from ``scan_in`` to ``scan_out``. Clock gates are open while
``scan_en`` is high and follow their functional enables in capture. The
chains invert, because the kit's scan flip-flop has only an inverted output.

``bist_mode`` or CONTROL.BIST_MODE selects the BIST inputs on every macro,
and must stay set until the run has finished. BIST_MODE may be set in the
same write as BIST_START. A rising edge on ``bist_start`` (after its
two-stage synchroniser) or a write of BIST_START starts the BIST controller,
which tests all 20 macros together. A ``bist_start`` held high across the
release of the core reset starts nothing. ``bist_done`` rises when the
controller has finished and stays high until the next start. ``bist_fail`` rises as soon as
a macro fails and stays high until the next start, so it is final when
``bist_done`` is high.

The controller and its macros, the March C- test and the run time
are given in the Malappuram-BAS DFT Map, section 2. BIST_ADDR_m holds the
address of macro ``m``'s first failing read in test order. A refused
``bist_start`` edge sets STATUS.START_REFUSED and IRQ_STATUS bit 2 like a
refused APB request.

In test mode ``test_mode`` changes only while both resets are held. APB
inputs are then sampled and APB outputs driven on core_clk, pclk is ignored,
and a reset pin acts at the next core_clk edge. The read-data register of
every macro wrapper captures the write data with its low ten bits XORed with
``{we, ce, addr}`` instead of the macro's output, so a BIST run in test mode
reports every macro failed. The tester's rules for the test pins are given
in the Malappuram-BAS DFT Map, section 4.
