.. ============================================================================
.. status-meet.rst     STATUS when a request meets a report or a core reset
.. ============================================================================

====================================================
STATUS when a request meets a report or a core reset
====================================================

Release 2.0 (commit e1aa043) broke two rules of the Malappuram-BAS Interface
Datasheet, section 5.2, in the pclk-side status logic of ``bas_apb``. No
increment, count or result register was wrong. Two runs of the review
testbench were written first, on the RTL of release 2.0 (commit 15b339b),
and the RTL was then mended. The RTL is simulated with the project's
four-state simulator unless noted.

1 START or BIST_START as the report arrives
===========================================

A START write whose access phase ended at the pclk edge at which the
iteration's report set DONE also set the running bit, because the write's
set had priority over the report's clear in that bit, while the report had
priority over the write's clear of DONE. BUSY then read set together with
DONE until the core's refusal came back, about three pclk cycles later.
BIST_BUSY and BIST_DONE had the same structure.

``report_meet`` ends an iteration 14 times and, after the first 13,
writes START so that the write ends from 3 edges before to 3 edges after
the report's edge, which
``irq`` marks one edge later. It holds the last two increment beats back
with ``inc_tready`` and lets them go at a chosen edge. It then does the same
for BIST_START, timing each BIST run from its start. STATUS is read in every
transfer slot after each write. On the release 2.0 RTL:

.. code-block:: text

   BENCH FAIL report_meet: round 3: STATUS 0x003 at write+1, START write at report+0
   BENCH FAIL report_meet: round 3: STATUS 0x003 at write+3, START write at report+0
   START round 3: write at report+0, refused, STATUS 003 003 102 102 102 102 102 102 102 102 102 102
   BENCH FAIL report_meet: round 0: STATUS 0x00e at write+1, BIST_START write at report+0
   BIST_START round 0: write at report+0, refused, STATUS 00e 00e 10a 10a 10a 10a 10a 10a 10a 10a 10a 10a

In the BIST rounds DONE (bit 1) is still set from the iteration rounds, so
0x00E is BIST_BUSY and BIST_DONE with DONE. The write is refused in every
such round, because the core still holds the report's request.

2 START dropped in a core reset
===============================

A core reset cleared the running bit as soon as CORE_IN_RESET rose, also
while the START write's own request was still on its way to the core. The
core answers that request as dropped two or three pclk cycles later, so
BUSY fell before START_DROPPED was set, and a poll found BUSY clear with
neither DONE nor START_DROPPED.

``reset_meet`` writes START so that the write ends from 3 edges before to 4
edges after the first pclk edge after ``rst_n`` falls, with rst_n held for
60 ns, first with an idle core and then during a run, and again for
BIST_START. On the release 2.0 RTL:

.. code-block:: text

   BENCH FAIL reset_meet: offset 0: STATUS 0x080 at write+3, START write, BUSY clear before START_DROPPED
   START offset 0: dropped, STATUS 001 080 0c0 0c0 040 040 040 040 040 040 040 040 040
   BENCH FAIL reset_meet: offset 1: STATUS 0x080 at write+3, BIST_START write, BUSY clear before START_DROPPED
   BIST_START offset 1: dropped, STATUS 084 080 0c0 040 040 040 040 040 040 040 040 040 040

3 Mend
======

The running bit is set by a write only when no report arrives in the same
cycle. The report then wins, as the IRQ_STATUS rule of section 6 has it,
and DONE stays set while the core refuses the request.

A core reset clears the running bit at once, except while the request of a
write is unanswered and that write was made with BUSY and BIST_BUSY both
clear. Such a request is answered as dropped, which clears the bit in the
cycle in which START_DROPPED is set. One flip-flop, loaded with the write,
records that nothing was running. The plain rule, which keeps the bit for
any unanswered request, breaks the row "rst_n alone during a run" when a
START written during a run is still unanswered at the reset. The run
``reset_meet`` checks that case, and with the plain rule it failed:

.. code-block:: text

   BENCH FAIL reset_meet: offset 1: STATUS 0x081 at write+3, BUSY set after CORE_IN_RESET rose
   START during a run offset 1: dropped, STATUS 081 081 0c0 040 040 040 040 040 040 040 040 040 040

Datasheet section 5.2 states the outcome of a write that ends in the cycle
in which DONE rises, in the rule on DONE and in the table row.

4 Results
=========

The runs below were made on the mended RTL.

=============================================  =========  ===========
Run                                            Before     After
=============================================  =========  ===========
Review bench, report_meet                      20 errors  BENCH PASS
Review bench, reset_meet                       6 errors   BENCH PASS
Review bench, the six earlier runs             pass       BENCH PASS
Locked testbench, 12 runs                      pass       BENCH PASS
report_meet, reset_meet in Verilator           not run    BENCH PASS
=============================================  =========  ===========

The checks that a sweep met its edge were seen to fail on a moved sweep.
With ``+report_shift=8`` every START write ends after the report, and with
``+reset_shift=8`` every write ends with PSLVERR:

.. code-block:: text

   BENCH FAIL report_meet: no START write ended at the edge at which the report arrived
   BENCH FAIL reset_meet: no BIST_START write reached the core in reset

In ``report_meet`` the write met the report's edge in 2 of 13 START rounds
and 3 of 13 BIST_START rounds, and reads 0x002 then 0x102 (BIST 0x00A then
0x10A) there. The rounds before the edge read BUSY, then DONE, then DONE
with START_REFUSED. In ``reset_meet`` the writes at offsets 0 to 2 are
dropped and read 0x081 until START_DROPPED, then 0x0C0. Those at offsets
3 and 4 end with PSLVERR and change nothing.

The observation source of the locked testbench counts a beat as taken only
from the falling edge after it raises ``tvalid``. Started in the second half
of a core_clk cycle while ``obs_tready`` is already high, it sends beat 0
twice, and the group is dropped as malformed. The locked runs always start
it with ``obs_tready`` low. ``report_meet`` starts it just after a core_clk
edge.
