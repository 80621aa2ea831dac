.. ============================================================================
.. review-bench.rst    Review testbench for open findings and mutants
.. ============================================================================

==============================================
Review testbench for open findings and mutants
==============================================

The locked testbench and its cases cannot change for release 2.0, so three
findings of the Malappuram-BAS Design Review (rows 29, 38 and 39) had no
run, and six mutants of the last sign-off run survived. A second testbench,
``bas_review_tb`` in ``tests/review/``, now drives the block with the locked
bench's APB master, stream source, stream sink and macro models, on cases
that ``tests/review/gen_review_cases.py`` writes from the reference model.
The sign-off configuration runs it as an ``[[extra_bench]]``, which counts
for coverage and mutants but not at a release. The base is commit e1aa043.
The RTL, the model, the locked bench and its cases are unchanged.

1 Runs
======

Every run passes on the RTL. The figures below are from the coverage check
of the sign-off command (``signoff run signoff/bas.toml --only coverage -j 4``),
whose build carries line coverage, so its wall times are upper bounds.

=======================  ==========  ==========  =========  =====================
Run                      Iterations  Simulated   Wall time  Result
=======================  ==========  ==========  =========  =====================
fixed_row_inf            1           10 us       0.16 s     BENCH PASS
sink_stop                2           76 us       1.08 s     BENCH PASS
all_free                 1           64 us       1.03 s     BENCH PASS
gradient_inf             1           9 us        0.15 s     BENCH PASS
dropped_weights          2           59 us       0.65 s     BENCH PASS
dropped_pairs            17          110 us      1.28 s     BENCH PASS
Total                    24                      4.35 s
=======================  ==========  ==========  =========  =====================

Row 29, case B (``fixed_row_inf``) ends with NONFINITE set, all pose beats
+0 and every depth increment equal to the model's with dx = 0. The
generator also solves the same store with the fixed rows dropped, which is
what the plan's depth pass would have used, and stops unless x[6..11] come
out finite and nonzero. They do, so this case tells the two apart.

Row 38 (``sink_stop``) holds inc_tready low right after the eighth pose beat
for 40 cycles and then, in a second iteration, for 400. A beat was offered
in every one of those cycles and all 108 beats of each iteration arrived
bit for bit and in order. The RTL assertion ``a_no_overrun`` is not compiled
in the sign-off build, so an overrun would show only as a lost or repeated
beat.

Row 39 (``all_free``) runs 256 pixels over eight free keyframes:

    iteration cycles with every keyframe free: 57141 (limit 60000)

That leaves 2,859 cycles below the limit.

2 Mutants
=========

Each mutant was reproduced on a copy of ``rtl/`` in the build folder, with
the one change of the sign-off's mutant list, and the review bench was
built from that copy with the simulator and options of the sign-off's bench
build. The table gives the result with and without the mutant.

======  ===================================  ========================  ===========  ==============
Mutant  Change                               Run                       RTL          Mutant
======  ===================================  ========================  ===========  ==============
31      b_inf of the pose accumulator's      gradient_inf              BENCH PASS   43 errors
        adder 0 stuck at 0
91      live bit of the second weight pair   dropped_pairs             BENCH PASS   76 errors
        kept when its group is dropped
13      bit 0 of the -0 addend inverted      all six                   BENCH PASS   BENCH PASS
25      BIST clock gate test enable at 1     all six                   BENCH PASS   BENCH PASS
93      solution not cleared at the solve    all six                   BENCH PASS   BENCH PASS
        start
98      reset of the stage valid bits lost   all six                   BENCH PASS   BENCH PASS
======  ===================================  ========================  ===========  ==============

The first failing lines with mutant 31 were:

    BENCH FAIL gradient_inf: increment beat 1 differs
      expected pose beat 1: last 0 dx[7..4] = 00000000 00000000 00000000 00000000
      got      pose beat 1: last 0 dx[7..4] = bd0735df bd1ae5ba 00000000 00000000

and with mutant 91:

    BENCH FAIL dropped_pairs/iter0: increment beat 1 differs

Mutant 91 first looked covered by ``dropped_weights``, which fails when the
drop of both pairs is removed. The sign-off's mutant removes only the drop
of the second pair, and the first mutant run below left it alive, so
``dropped_pairs`` was added. It fails at source pauses of 26 to 32 cycles
out of the sweep from 16 to 48.

Mutants 13, 25, 93 and 98 changed no output in any run. Mutant 13 was checked at
module level with Yosys's SAT solver: two copies of the FP32 adder, one
fed -0 and one 0x80000001 when the entry is disabled, with every other
input shared and free, give the same outputs for every input sequence of
five cycles from all-zero states (the pipeline has three stages and no
feedback, 6 min 15 s). With the addend held at the two values in every
cycle, k-induction proves it for all time at length 6 (16 s). The same
check with -2^-126 (0x80800000) in place of 0x80000001 finds a difference
in its base case. These proofs were run by hand and are not kept in the
repository. The other three are reasoned in the Malappuram-BAS Review
Testbench, section 3, and are not proved.

3 Sign-off checks
=================

``signoff run signoff/bas.toml --only mutants -j 4`` was run twice, before
and after ``dropped_pairs`` was added, with the draw unchanged. The second
run names ``bas_review_tb.test=gradient_inf`` for mutant 31 and
``bas_review_tb.test=dropped_pairs`` for mutant 91, and its log of mutant
91 fails the same four pauses as the copy in the build folder. The results
are listed below beside those of the last sign-off run, which had the same
RTL and the locked bench alone, and the bars of the sign-off configuration.

=====================  ============  =============  =============  ====
Draw                   Last run      First run      Second run     Bar
=====================  ============  =============  =============  ====
All modules            27 of 30      28 of 30       28 of 30       26
Control logic          17 of 20      17 of 20       18 of 20       14
Survivors              13 25 31      13 25          13 25
                       91 93 98      91 93 98       93 98
Time                                 734 s          729 s
=====================  ============  =============  =============  ====

Once committed (8769a5f), ``signoff run signoff/bas.toml --only
lock,design,bench,coverage,mutants -j 4`` passed every check on main, with
28 of 30 and 18 of 20 and the survivors 13, 25, 93 and 98 (895 s for
mutants).

The review bench adds no line or branch to coverage, which stays at
99.311% of lines (2,306 of 2,322) and 98.887% of branches (1,155 of 1,168).

4 Checks seen failing
=====================

Each check of the review bench was made to fail once, on a copy of the
cases under the build folder with one value changed, with a plusarg, or on
an RTL copy with a deliberate fault. The lines below are from those runs.

=============================  ===============================  =====================================================
Check                          Bad input                        Line seen
=============================  ===============================  =====================================================
Increment beat                 bit 0 of pixel 1's increment     increment beat 4 differs
STATUS.NONFINITE               status.hex says 0                STATUS 0x00000022, NONFINITE expected 0
PIVOT_COUNT, GROUP_COUNT       status.hex off by one            PIVOT_COUNT (0x024) read 0x00000000, expected
                                                                0x00000001
Observation beats taken        four beats more in config.hex    656 of 660 observation beats taken
Increment beats in time        LAST cleared in obs.hex          0 of 268 increment beats in 137760 cycles
Case present                   +cases of a missing folder       no case in build/no-such-folder/fixed_row_inf/iter0
Iteration cycles               +cycle_limit=50000               iteration took 57141 cycles
Beat offered while stopped     +stop_after=108 (after tlast)    no beat offered while the sink was stopped
Run name                       +test=no_such_run                unknown +test
Watchdog                       +period_ns=5                     watchdog at 250000 ns
ITER_CYCLES, irq               RTL copy: count from 9, irq 0    ITER_CYCLES 7014 against 7007 seen at the ports
START taken                    RTL copy: PSLVERR on START       START not taken
=============================  ===============================  =====================================================

5 Not done
==========

Mutants 13, 25, 93 and 98 still survive. Only mutant 13 has a proof, and
that at module level, while 25, 93 and 98 rest on reading the RTL. The
extra bench does not count at a release, where the locked bench alone
gives 90% and 85%. ``dropped_weights`` catches a variant that drops
neither pair but no drawn mutant.

The review bench runs at one clock period and one seed. Its stop of the
sink is the one the finding names, after the eighth pose beat, and other
stop points are not swept. The ``dropped_pairs`` window depends on the
weight unit's refill turn, so a change of that unit's timing can move it
out of the sweep, which the run would not notice. The gate-level
simulation of the sign-off command and the latency check build, which
compiles the RTL assertions, were not run with the review bench. The
local builds take the three kit cells from behavioural stand-ins written
for them in the build folder.
