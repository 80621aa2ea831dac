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
review of the plan, rows 9 to 14 those of a second review of the plan,
row 15 a fault found while the RTL was written, and rows 16 to 25 the
findings of a reading of the first routed layout, its sign-off run and its
documents. Row 25 is fixed in release 1.1. Rows 26 to 28 are the findings of a first reading of the area-recovery plan of release 2.0, rows 29 to 36 those of a second reading of the changed plan by a reviewer given only the requirements and the plan, and rows 37 to 40 those of a reading of the later changes (sections 14.2, 14.5 and 14.8 of the specification) in the same way. Rows 41 and 42 are faults of the status logic found in release 2.0 after its release and fixed in release 2.1. A finding is serious when it
gives wrong results, a hang or a missed target, and minor when it only
narrows a margin or a check.

The findings are listed in the following table. Testbench runs are named by
their ``+test`` value, and model cases by their folder under ``tests/cases/``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset of the core alone clears its copy of a START that was already taken, while the APB side still holds the request, so an iteration that nobody requested starts at release. A START written just before a core reset is answered OKAY and lost.
     - Serious
     - Every crossing is a level handshake. A receiver takes its last-seen copy from the synchronised request when its reset is released, and a request pending at either reset is dropped and reported (STATUS.START_DROPPED, IRQ_STATUS bit 2).
     - resets_core and resets_apb runs: a reset at every offset across the START handshake, in the done handshake and during a BIST run and its done handshake
   * - 2
     - A pixel whose weights flush to zero, or whose depth Jacobian is zero, has C = 0. Its reciprocal is infinite, and NaN reaches every block of its poses and every increment.
     - Serious
     - The fold and the back-substitution use C + DEPTH_DAMPING, which must be a positive normal value.
     - degenerate run (degenerate_pixels case), bit for bit against the model
   * - 3
     - With keyframe 7 unobserved and no Levenberg damping its pivots are zero, and with every keyframe free the gauge freedom leaves pivots of rounding size and either sign. The reciprocal square root then spreads NaN into every increment.
     - Serious
     - A pivot that is not finite, not above +0 or not above PIVOT_THRESHOLD gets an inverse of +0, which is selected rather than multiplied. PIVOT_COUNT counts those of free unknowns.
     - degenerate run (pivot_unobserved and pivot_gauge cases), limits run (window_one_kf case)
   * - 4
     - rst_n falls just after an edge while a beat is offered. obs_tready stays high until the next edge, so the source retires a beat that the ingress drops. pready and inc_tvalid fail in the same way.
     - Serious
     - Assertion and release of each reset are synchronised, and one registered reset drives both the logic and the port gates (obs_tready, inc_tvalid, pready).
     - resets_core run (rst_n during observation and increment transfers, with every retired beat counted), resets_apb run
   * - 5
     - At the estimated 3,000 cells a lane, four lanes come nearest 50,000 cells, but at 192 cycles a pixel the 256-pixel iteration takes about 61,950 cycles against 60,000.
     - Serious
     - LANES is the value of 4, 6 or 8 nearest 50,000 cells among those that keep the iteration within 60,000 cycles. That rules out four, and LANES is 6.
     - workload run (iteration_cycles at most 60,000). The first synthesis at six lanes gave 133,351 cells (runs record of the first placement)
   * - 6
     - Two read-modify-writes of one pose-store word issued a cycle apart both read the old word, because the first update is still in the macro read when the second is compared. The second write loses the first term.
     - Serious
     - A read stalls while its word lies anywhere between its read issue and the macro's capture of its write.
     - hazard case in the backpressure and iterations runs, bit for bit against the model
   * - 7
     - The macros' Liberty has one typical condition only, so constraints with 5% derates everywhere fail the sign-off rule for instances without slow and fast views.
     - Minor
     - Both macro types take a 10% cell derate in every mode, and every slack or latency that rests on them is marked as an estimate.
     - Sign-off constraint check in the func, shift, capture and bist modes
   * - 8
     - At eight lanes a 96-cycle slot offers 192 macro cycles, and a pixel's blocks with the previous fold need about 186 of them, leaving six for conflicts and stalls.
     - Minor
     - Six lanes use 186 of 256 macro cycles a slot. Eight lanes would be taken only with the block and fold terms of one word merged into one read-modify-write.
     - workload run (iteration_cycles)
   * - 9
     - A residual of 2^127 with a Jacobian entry of 2 overflows the gradient. Every pivot passes, yet the substitutions give infinite and NaN increments.
     - Serious
     - If any gradient entry, store entry read, v, U, y or x value is not finite, every pose increment is sent as +0 and STATUS.NONFINITE is set. Zero inverses are selected, and a depth increment that is not finite is sent as +0 with ZEROED set.
     - overflow run (overflow case, three iterations)
   * - 10
     - A core reset too short for the pclk domain to see clears the core side of a START handshake, and the pending request then waits for an answer forever.
     - Serious
     - Each reset is also synchronised into the other domain, where it clears and reports the pending requests. Both resets must be held low for at least 5 pclk periods (50 ns).
     - resets_core and resets_apb runs (50 ns resets at 33 offsets after START, and both resets together)
   * - 11
     - With one valid bit per pose block, the first add into a block marks all of it valid, so its other entries return the sums of an earlier iteration.
     - Serious
     - The pose store is cleared at every START, before the first observation is accepted, so every first add reads +0.
     - iterations run (two_iterations case), overflow run (third iteration after two non-finite ones)
   * - 12
     - With the clock gates' test enable taken from test_mode, every gate is open throughout scan, so a functional enable stuck off cannot be detected.
     - Minor
     - The test enable comes from scan_en. The gates are open in shift and follow their enables in capture, where those enables are timed.
     - Capture-mode timing at sign-off (slack check of the routed layout), and the scan shift simulation through every chain (scripts/scan_shift.py)
   * - 13
     - With asynchronous assertion, a reset changes the handshake outputs at any point of the cycle, also just before a clock edge, where the partner may see a transfer that the block never made.
     - Serious
     - Assertion is synchronised as well as release, and one registered reset drives the logic and the port gates of its domain.
     - resets_core and resets_apb runs (resets at sub-cycle offsets during transfers), reset-pin timing in every mode
   * - 14
     - The plan gave no way to start BIST over APB, although APB is required to run it.
     - Serious
     - CONTROL.BIST_MODE and CONTROL.BIST_START are synchronised into the core and combined with the bist_mode and bist_start pins. A BIST start during an iteration is refused.
     - bist run (pins, then APB), bist_fault run (a stuck bit in one macro), iterations run (BIST_START refused while busy)
   * - 15
     - The 8-bit iteration number in a pixel word's tag restarts at a core reset and wraps after 256 starts, and BIST leaves patterns in the tags, so a word from an earlier iteration can look valid and give a stale depth increment with OBSERVED set.
     - Serious
     - The pixel buffer is cleared at every START.
     - resets_core run: a core reset after the window_fixed case, then the small case, whose pixel 5 must come back with OBSERVED clear
   * - 16
     - The lane keeps four accumulator slot registers and a read path from them, which the term table never uses because it spaces every sum of a chain by exactly the adder latency. They cost flip-flops, area and scan length on every lane, and a mutant on the read path cannot reach a port.
     - Minor
     - The slot registers, their read path and the slot field are removed. The lane asserts that a product that is not the first of its sum meets the running sum of its chain at the adder output.
     - Every testbench run (the lane's spacing assertion) and the mutant check of the sign-off run (runs/mutants-c1739fa.rst)
   * - 17
     - Hold repair padded the scan shift paths, about three quarters of 5,042 hold buffers, because the chains were stitched at global placement and neighbours in a chain sat on different branches of the clock tree.
     - Minor
     - After the clock tree, each chain is re-ordered by tree leaf and gated branch, with its flip-flops and its region unchanged.
     - Hold buffers counted by class on the final layout by scripts/count_hold_buffers.py (runs/scan-reorder.rst and the release record), scan shift simulation and shift-mode slack of the sign-off run
   * - 18
     - The test clock mux and the reset bypasses were generic RTL, so synthesis added a redundant term. Case analysis on test_mode then neither stopped the unselected clock nor closed the bypass, and the constraints had to search the netlist for the cells.
     - Minor
     - Each is built from named kit cells inside its wrapper and kept through synthesis. Case analysis on test_mode stops the clock and closes the bypass, and the constraints name no cell.
     - Equivalence of the placed netlist, the sdc, clocks and slack checks of the sign-off run in every mode, and the scan shift simulation
   * - 19
     - Capture mode cuts the paths from rst_n and presetn through the open reset bypasses to the outputs on a tester rule that nothing checked.
     - Minor
     - The capture run of the scan testbench asserts that both reset pins and scan_en are steady from the launch edge to the capture edge. The rule stands in the DFT map and the integration notes.
     - Capture run of the scan shift simulation, seen to fail with a reset pin toggled between launch and capture
   * - 20
     - Static IR drop was measured with the workload only, although the specification also requires it with every macro in BIST.
     - Minor
     - A second sign-off configuration names the bench's bist run as its power workload, with the same locked limits.
     - Power and IR checks of signoff/bas_bist.toml in make signoff (runs/ir-bist.rst and the release record)
   * - 21
     - The scan shift simulation had run only on a placement, never on the routed netlist with its clock tree, hold buffers and fill.
     - Minor
     - The simulation reads the routed layout, shifts through all 16 chains, and is seen to fail on a cut chain.
     - Scan check of make signoff on the final layout, seen to fail with --cut-chain (runs/scan-shift-routed.rst)
   * - 22
     - Global route left about 70 single-track overflows at bank 0 column 5 and in the middle gap of the north row, so detailed routing started from overflow.
     - Minor
     - Open. The cause is bank 0's read data crossing column 5 to the logic in the middle gap, on M6 tracks that the gap's edge limits. Ten floorplan trials judged at global route moved the overflow or cost setup slack, and none reached zero in every placement. Detailed routing ends with no violation.
     - runs/grt-overflow.rst (open)
   * - 23
     - The flow had no stage after detailed routing to mend what remained, so the last violations could only be fixed by a new route.
     - Minor
     - A scripted ECO stage reads the routed database, repairs setup, hold, slew and capacitance with incremental routing, and writes the final database. Its record says what it changed.
     - ECO stage of make, its report in every build, and runs/eco.rst (seen to fail on cut wires)
   * - 24
     - The floorplan derived the die from each netlist, so the outline that integration plans around moved with every synthesis.
     - Minor
     - The floorplan takes the frozen die and core as given, and the die area is a locked goal.
     - goals check of the sign-off run (die area), scripts/check_floorplan.py
   * - 25
     - STATUS can read BUSY and DONE both clear for one or two pclk cycles at the end of an iteration or a BIST run, wherever BUSY rests on the core's busy level alone: after an APB reset alone in mid-run, after a START refused during an iteration, and in a BIST run from the pin. That level falls one core cycle before the report is sent (two for BIST), and the two can reach the pclk domain one edge apart. Software that polls until BUSY falls and then reads DONE can take a finished iteration for an abandoned one.
     - Minor
     - Fixed in release 1.1. BUSY and BIST_BUSY hold for two pclk cycles after the core's level falls, until the report has arrived, once the level has been seen high for two cycles (Interface Datasheet, section 5.2). Six pclk flip-flops are added.
     - The STATUS check of the testbench in every run that ends an iteration or a BIST run. It failed on the RTL of release 1.0 in iterations and resets_apb and passes on release 1.1 (runs/release-1.1.rst)
   * - 26
     - The first cell budget of release 2.0 counted 8,160 flip-flops in the Cholesky arrays, where the column, inverse diagonal and solution hold 4,608 and each fetch-buffer entry 268 bits, and removed only the inverse diagonal. Writing the twelve solution words into the store at the end of the solve needs the 12-way, 128-bit selection that it removed from the egress, because the macro has no write mask. It added 1,920 flip-flops of per-bank transport and write-data registers without budgeting them, and assumed flat synthesis 3% below the count with boundaries kept where the first synthesis gave 1.9%. Rebuilt from these, the plan came to about 107,000 cells against its target of 100,000, and the die to about 59,900 um2 against 58,000.
     - Serious
     - The budget is rebuilt change by change from the structures removed and added (specification, section 14.2). The back substitution writes the solution words through one staging register as it produces them. The bank registers are not duplicated, and the bank select and transport register move to the centre band instead. The target is 106,000 cells and a die of at most 60,000 um2.
     - Synthesis with unit boundaries kept after each change, recorded against its budget line (make units), and the size and goals checks of the release 2.0 sign-off run
   * - 27
     - Source keyframe 3 with targets 1 and 5 needs the swapped orientation for observation 0 and the normal one for observation 1. With orientation applied at load, the source pose's operands sit at position 6 in one observation's rows and at position 0 in the other's, so entry (0,0) of block (3,3), one FP32 sum of four products across both observations, still needs a select by orientation. Splitting that sum by observation changes its rounding and the expected beats. The source pose's gradient and cross terms fail the same way.
     - Serious
     - The orientation stays selected per lane, and the lane schedule saves cells by taking each lane's products from a fixed subset of the sources (specification, section 14.2).
     - workload and limits runs, whose cases hold both orientations of each pair, bit for bit
   * - 28
     - A CORDIC loop of one register stage adds a variable shifter of 1 to 13 on 22 bits, a constant table and a load select to a stage that already missed by 33.9 ps at one iteration a stage, and held the worst sign-off path of release 1.0 at +37 ps. At two cycles an iteration without interleaving, four weights take 136 cycles against the slot of 128, which adds about 2,048 cycles and passes 60,000.
     - Serious
     - The loop is two register stages deep, and the two weights of each observation, which arrive together in beat 0, are interleaved through it, so four weights take about 88 cycles.
     - Placed timing of the weight unit at the slow corner before the RTL freeze, and the workload run's iteration_cycles figure
   * - 29
     - The plan moved the non-finite guard to the egress, so only the pose beats were zeroed, while the depth pass read the raw solution. With NKF = 2, keyframe 0 fixed and one pixel with weight 1 and J[0] = 2^64, entry (0,0) of the store is infinite in a fixed row and NONFINITE is set, but x[6..11] stay finite. Release 1.1 computes every depth increment with dx = 0, the plan with those x, so every pixel that sees keyframe 1 gets different bits and no flag.
     - Serious
     - The solution flip-flops are still zeroed when the solve is not finite, so the depth pass reads what it read in release 1.1, and the egress zeroes the pose beats read from the store (specification, section 14.3).
     - overflow run (a gradient overflow, the plan's case A), and the fixed_row_inf run of the review testbench (case B), which is not counted at a release
   * - 30
     - The cell goal of 106,000 rested on a flat count 2.6% below the count with boundaries kept, a factor the plan did not derive, with no margin, and the cells that each change adds were not netted. With the ratio of release 1.0's counts the plan came to about 109,800.
     - Serious
     - The baseline is measured on release 1.1 with the ratio of its flat and kept counts, each change's figure is net of what it adds, and a margin of 3% below the goal is held before the RTL freeze (specification, sections 14.1 and 14.2).
     - make units after each change, against its budget line, and the synth_cells goal of the sign-off run
   * - 31
     - The die limit rested on 0.141 um2 a cell with about 0.5% margin. At 0.1427 um2 a cell, or 107,288 cells at 0.141, the outline of 53% passes 60,000 um2.
     - Serious
     - The outline is sized from the measured cell area of the frozen netlist, and the freeze record states the margin (specification, section 14.5).
     - die_area_um2 goal of the sign-off run and the record of the RTL freeze
   * - 32
     - The inverses are produced one at a time into words that hold four, and the store writes whole words. A plain write of inv[1] destroys inv[0]. A word written only when full leaves inv[4m] reading the +0 of the clear when the scaled row needs it, so U[4m][*] is silently zero. A read-modify-write adds about 200 to 250 cycles on the chain of reciprocal square roots. The forward substitution's use of the inverse was not counted.
     - Serious
     - The scaled row and the forward substitution take each inverse from the register that the reciprocal square root loads. Each inverse takes a word of its own, written in the cycle after its pivot is decided, and only the back substitution reads it from the store (specification, section 14.3).
     - workload, limits (one keyframe, odd NKF) and pivot runs, bit for bit
   * - 33
     - The increments are produced in descending order, and for an odd NKF the first word is half full. After a run with NKF = 8 and then NKF = 1, the staging register would still hold x2 and x3 of the first run, and the egress would send them in the lanes of unknowns 6 and 7 where release 1.1 sends +0. The increments had no words in the map, and nothing ordered the egress's first read after the macro captured the last write.
     - Serious
     - The increments take their own words (317 + 2w), the egress reads only after the last write, and it sends +0 for the entries at and above 6 NKF of the last beat, so an entry of an earlier iteration is never sent (specification, section 14.3).
     - iterations run (two iterations back to back) and the limits run's one-keyframe case, bit for bit
   * - 34
     - Six adds of a pixel on two adders over three cycles fill them exactly. With each add three cycles after the previous one, every add of every pixel falls on the same cycle of three, and the pixels in flight collide. If the new operand selection needs its own register, five hops add five cycles and the increment path reaches edge 39 against 36.
     - Minor
     - The review's offsets of 0, 3, 7, 10, 14 and 17 cycles collide on an adder for every arrival pattern of the lane sums, which come in frames of three pixels one cycle apart. The schedule of section 8 of the specification is fixed by frame, and ends at edge 36 with one register between the lanes and adder 0 (specification, section 14.4). The margin on this path is zero.
     - latency assertion and check (pixel-buffer read to increment), backpressure run
   * - 35
     - The new term table changes the order in which terms reach the pose accumulator, so the stall count of release 1.1 need not hold, and 1,282 cycles of margin is about a quarter of it. The first group's weights now take about 88 cycles, not in the budget. The flush line of 200 cycles could not hold two flush slots of 128.
     - Minor
     - The workload run measures the iteration after each change, the first group's wait is in the budget, and a change that leaves less than 500 cycles of margin is reworked (specification, section 14.6).
     - workload run, FIGURE iteration_cycles, after each change
   * - 36
     - Removing mostly non-critical cells raises the SLVT share by up to the ratio of the counts, 1.21, and the adders' new operand selection lies on the Cholesky chain.
     - Minor
     - None needed. Release 1.1 has 9.6% SLVT, so the share stays near 11.7% against 25% (specification, section 14.7).
     - SLVT check of make signoff on the release 2.0 layout
   * - 37
     - The plan said that the reciprocal square root runs its steps on lane 0. The lanes multiply BF16 only, so a product such as y1 t1 for a pivot of 2.0 could not reach the FP32 result of release 1.1 (13 units in the last place away), and every increment would change.
     - Serious as written
     - The text named the wrong unit. The steps run on the first of the Cholesky unit's own two FP32 multiply-add pipelines, which are idle between pivots, with the product rounded to FP32 before the subtraction from 3/2, as before. The specification and the RTL comments now say so (specification, section 14.8).
     - All runs bit for bit, including pivot_gauge and pivot_unobserved, and the unit test of the reciprocal square root (33,081 vectors)
   * - 38
     - The depth buffer's sizing counted 12 reads in flight, where 13 are committed at the start of a frame, and left out pose beats waiting in the buffer. As an issue rule the count would let 17 beats into 16 entries when the sink stops after the eighth pose beat.
     - Minor
     - The issue rule is a credit count: a read issues only while the reads in flight are fewer than the free entries, and an assertion (a_no_overrun) checks that no beat meets a full buffer. The sizing sentence now says about 13 at full rate (specification, section 14.2).
     - backpressure run with the assertion enabled (latency check build), and the sink_stop run of the review testbench, in which the sink stops after the eighth pose beat for 40 and 400 cycles
   * - 39
     - The iteration budget of section 14.6 did not carry the cycles that the changes of section 14.8 add: six a free pivot for the reciprocal square root, one for the hand-off, and up to 1,224 multiplier issues for the A rows. On paper the sum passes 60,000.
     - Minor
     - The workload run measures every change, 56,901 cycles with all of them, and that figure replaces the sum (specification, section 14.8). A workload with no fixed keyframe is not among the locked cases, so the review testbench runs one.
     - workload run, FIGURE iteration_cycles, and the all_free run of the review testbench (256 pixels, every keyframe free, 57,141 cycles), which is not counted at a release
   * - 40
     - Clocking the pose store one tree level earlier shifts it by a delay that grows at the slow corner, so its input paths lose setup margin there, while its write data now come from the merge window without a register and entries 2 and 3 from the Cholesky unit's adders.
     - Minor
     - The store's input paths are read at SS in func and bist in the sign-off run of the 2.0 layout, and the clock change is kept only if they keep positive slack.
     - sign-off slack check, store input paths in the worst-path report of the 2.0 layout
   * - 41
     - A START or BIST_START write that ends at the pclk edge at which the report of the last run sets DONE (or BIST_DONE) also sets BUSY (or BIST_BUSY), because the write has priority over the report in the running bit. STATUS reads both set for about three reads, until the core's refusal returns (0x003, BIST 0x00E).
     - Minor
     - Fixed in release 2.1. The write sets the running bit only when no report arrives in the same cycle, so DONE stays set and BUSY clear, and the request is refused (Interface Datasheet, section 5.2).
     - report_meet of the review testbench, which writes in each pclk cycle around the report's edge. It failed on the RTL of release 2.0 and passes on release 2.1 (runs/status-meet.rst)
   * - 42
     - A START or BIST_START whose request reaches the core in reset, written before CORE_IN_RESET rose, lets BUSY fall as CORE_IN_RESET rises, two or three cycles before the drop is answered and START_DROPPED is set (0x081, 0x080, 0x0C0). A poll then finds BUSY clear with neither DONE nor START_DROPPED.
     - Minor
     - Fixed in release 2.1. A core reset clears the running bit at once, except while the request of a write made with nothing running is unanswered. That bit then falls with START_DROPPED, and a run abandoned by the reset still lets BUSY fall within a cycle of CORE_IN_RESET. One pclk flip-flop is added.
     - reset_meet of the review testbench, which writes in each pclk cycle around the fall of rst_n, with an idle core and during a run. It failed on the RTL of release 2.0 and passes on release 2.1 (runs/status-meet.rst)

2 Checked and found sound
=========================

The design review of the plan also checked the following and found them
sound: the 128-bit observation beat and the 384-bit pixel word, the bank
mapping (pixel 767 at address 255 of bank 2), the four-cycle pixel-buffer
operand path against 5, the increment path against 36, BIST at 5,120 cycles
against 12,000, 64 mW of macro power, 16 chains of about 750 flip-flops, pin
counts of 131, 131 and 124 on the west, east and south edges, and seven macro
pairs along the north edge.
