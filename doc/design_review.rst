.. ============================================================================
.. design_review.rst   Review findings, fixes and their tests
.. ============================================================================

=============================
Malappuram-BAS Design Review
=============================

1 Findings
==========

The plan of Malappuram-BAS was reviewed by working concrete cases through it
and recomputing its budgets. Rows 1 to 8 below are the findings of the design
review of the plan, rows 9 to 14 those of a second review of the plan, and
row 15 a fault found while the RTL was written. A finding is serious when it
gives wrong results, a hang or a missed target, and minor when it only
narrows a margin or a check.

The findings are listed in the following table. Testbench runs are named by
their ``+test`` value, and model cases by their folder under ``tests/cases/``.

.. table:: Findings

   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | No.  | Failing case                                 | Severity | Fix                                          | Covered by                       |
   +======+==============================================+==========+==============================================+==================================+
   | 1    | A reset of the core alone clears its copy of | Serious  | Every crossing is a level handshake. A       | resets_core and resets_apb runs  |
   |      | a START that was already taken, while the    |          | receiver takes its last-seen copy from the   | (a reset at 33 offsets across    |
   |      | APB side still holds the request, so an      |          | synchronised request when its reset is       | the START handshake). Resets     |
   |      | iteration that nobody requested starts at    |          | released, and a request pending at either    | within the done and BIST         |
   |      | release. A START written just before a core  |          | reset is dropped and reported                | handshakes are planned.          |
   |      | reset is answered OKAY and lost.             |          | (STATUS.START_DROPPED, IRQ_STATUS bit 2).    |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 2    | A pixel whose weights flush to zero, or      | Serious  | The fold and the back-substitution use C +   | degenerate run                   |
   |      | whose depth Jacobian is zero, has C = 0. Its |          | DEPTH_DAMPING, which must be a positive      | (degenerate_pixels case), bit    |
   |      | reciprocal is infinite, and NaN reaches      |          | normal value.                                | for bit against the model        |
   |      | every block of its poses and every           |          |                                              |                                  |
   |      | increment.                                   |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 3    | With keyframe 7 unobserved and no Levenberg  | Serious  | A pivot that is not finite, not above +0 or  | degenerate run (pivot_unobserved |
   |      | damping its pivots are zero, and with every  |          | not above PIVOT_THRESHOLD gets an inverse of | and pivot_gauge cases), limits   |
   |      | keyframe free the gauge freedom leaves       |          | +0, which is selected rather than            | run (window_one_kf case)         |
   |      | pivots of rounding size and either sign. The |          | multiplied. PIVOT_COUNT counts those of free |                                  |
   |      | reciprocal square root then spreads NaN into |          | unknowns.                                    |                                  |
   |      | every increment.                             |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 4    | rst_n falls just after an edge while a beat  | Serious  | Assertion and release of each reset are      | resets_core run (rst_n during    |
   |      | is offered. obs_tready stays high until the  |          | synchronised, and one registered reset       | observation and increment        |
   |      | next edge, so the source retires a beat that |          | drives both the logic and the port gates     | transfers, with every retired    |
   |      | the ingress drops. pready and inc_tvalid     |          | (obs_tready, inc_tvalid, pready).            | beat counted), resets_apb run    |
   |      | fail in the same way.                        |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 5    | At the estimated 3,000 cells a lane, four    | Serious  | LANES is the value of 4, 6 or 8 nearest      | workload run (iteration_cycles,  |
   |      | lanes come nearest 50,000 cells, but at 192  |          | 50,000 cells among those that keep the       | at most 60,000). The cell count  |
   |      | cycles a pixel the 256-pixel iteration takes |          | iteration within 60,000 cycles. That rules   | of the first synthesis at each   |
   |      | about 61,950 cycles against 60,000.          |          | out four, and LANES is 6.                    | candidate is planned.            |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 6    | Two read-modify-writes of one pose-store     | Serious  | A read stalls while its word lies anywhere   | hazard case in the backpressure  |
   |      | word issued a cycle apart both read the old  |          | between its read issue and the macro's       | and iterations runs, bit for bit |
   |      | word, because the first update is still in   |          | capture of its write.                        | against the model                |
   |      | the macro read when the second is compared.  |          |                                              |                                  |
   |      | The second write loses the first term.       |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 7    | The macros' Liberty has one typical          | Minor    | Both macro types take a 10% cell derate in   | Sign-off constraint check in the |
   |      | condition only, so constraints with 5%       |          | every mode, and every slack or latency that  | func, shift, capture and bist    |
   |      | derates everywhere fail the sign-off rule    |          | rests on them is marked as an estimate.      | modes                            |
   |      | for instances without slow and fast views.   |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 8    | At eight lanes a 96-cycle slot offers 192    | Minor    | Six lanes use 186 of 256 macro cycles a      | workload run (iteration_cycles)  |
   |      | macro cycles, and a pixel's blocks with the  |          | slot. Eight lanes would be taken only with   |                                  |
   |      | previous fold need about 186 of them,        |          | the block and fold terms of one word merged  |                                  |
   |      | leaving six for conflicts and stalls.        |          | into one read-modify-write.                  |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 9    | A residual of 2^127 with a Jacobian entry of | Serious  | If any gradient entry, store entry read, v,  | overflow run (overflow case,     |
   |      | 2 overflows the gradient. Every pivot        |          | U, y or x value is not finite, every pose    | three iterations)                |
   |      | passes, yet the substitutions give infinite  |          | increment is sent as +0 and STATUS.NONFINITE |                                  |
   |      | and NaN increments.                          |          | is set. Zero inverses are selected, and a    |                                  |
   |      |                                              |          | depth increment that is not finite is sent   |                                  |
   |      |                                              |          | as +0 with ZEROED set.                       |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 10   | A core reset too short for the pclk domain   | Serious  | Each reset is also synchronised into the     | resets_core and resets_apb runs  |
   |      | to see clears the core side of a START       |          | other domain, where it clears and reports    | (50 ns resets at 33 offsets      |
   |      | handshake, and the pending request then      |          | the pending requests. Both resets must be    | after START, and both resets     |
   |      | waits for an answer forever.                 |          | held low for at least 5 pclk periods (50     | together)                        |
   |      |                                              |          | ns).                                         |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 11   | With one valid bit per pose block, the first | Serious  | The pose store is cleared at every START,    | iterations run (two_iterations   |
   |      | add into a block marks all of it valid, so   |          | before the first observation is accepted, so | case), overflow run (third       |
   |      | its other entries return the sums of an      |          | every first add reads +0.                    | iteration after two non-finite   |
   |      | earlier iteration.                           |          |                                              | ones)                            |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 12   | With the clock gates' test enable taken from | Minor    | The test enable comes from scan_en. The      | Capture-mode timing at sign-off. |
   |      | test_mode, every gate is open throughout     |          | gates are open in shift and follow their     | The scan shift simulation        |
   |      | scan, so a functional enable stuck off       |          | enables in capture, where those enables are  | through every chain is planned.  |
   |      | cannot be detected.                          |          | timed.                                       |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 13   | With asynchronous assertion, a reset changes | Serious  | Assertion is synchronised as well as         | resets_core and resets_apb runs  |
   |      | the handshake outputs at any point of the    |          | release, and one registered reset drives the | (resets at sub-cycle offsets     |
   |      | cycle, also just before a clock edge, where  |          | logic and the port gates of its domain.      | during transfers), reset-pin     |
   |      | the partner may see a transfer that the      |          |                                              | timing in every mode             |
   |      | block never made.                            |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 14   | The plan gave no way to start BIST over APB, | Serious  | CONTROL.BIST_MODE and CONTROL.BIST_START are | bist run (pins, then APB),       |
   |      | although APB is required to run it.          |          | synchronised into the core and combined with | bist_fault run (a stuck bit in   |
   |      |                                              |          | the bist_mode and bist_start pins. A BIST    | one macro), iterations run       |
   |      |                                              |          | start during an iteration is refused.        | (BIST_START refused while busy)  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
   | 15   | The 8-bit iteration number in a pixel word's | Serious  | The pixel buffer is cleared at every START.  | small case run after another     |
   |      | tag restarts at a core reset and wraps after |          |                                              | case across a core reset         |
   |      | 256 starts, and BIST leaves patterns in the  |          |                                              | (planned)                        |
   |      | tags, so a word from an earlier iteration    |          |                                              |                                  |
   |      | can look valid and give a stale depth        |          |                                              |                                  |
   |      | increment with OBSERVED set.                 |          |                                              |                                  |
   +------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+

2 Checked and found sound
=========================

The design review of the plan also checked the following and found them
sound: the 128-bit observation beat and the 384-bit pixel word, the bank
mapping (pixel 767 at address 255 of bank 2), the four-cycle pixel-buffer
operand path against 5, the increment path against 36, BIST at 5,120 cycles
against 12,000, 64 mW of macro power, 16 chains of about 750 flip-flops, pin
counts of 131, 131 and 124 on the west, east and south edges, and seven macro
pairs along the north edge.
