=====================================
Cells by unit and structure, RTL 1.1
=====================================

The RTL of release 1.1 was synthesised with the boundary of every unit
kept, to give the baseline against which each change of the area recovery
is measured. The run was made at commit 0bd7993, whose RTL, file list,
constraints and synthesis settings are those of commit 19b4589 (no
difference under ``rtl/``, ``constraints/``, ``design.json`` or the
synthesis settings). Synthesis ran at the slow corner with the flow
constraints, the libraries, dont-use list, register policy and design rules
of the flat synthesis, and each unit kept in place: no logic and no
constant crosses a unit's ports, and every instance is built with the
timing of the whole design. The netlist is written with its hierarchy, and
``scripts/unit_cells.py`` counts it with the definitions in
``scripts/unit_structures.toml``.

The commands below were run in the work tree of commit 0bd7993 with the
new files and an empty build folder, and ``make units`` again in a fresh
clone with the same files (42 s, the same netlist byte for byte). The flat
synthesis gave the released count again.

====================================================  ===========  ==========================
Command                                               Duration     Result
====================================================  ===========  ==========================
``make THREADS=4 units``                              41 s         136,522 cells, 27,353 FF
``make BUILD=build/flow THREADS=4 synth``             35 s         128,693 cells, 27,211 FF
====================================================  ===========  ==========================

Keeping the boundaries costs 7,829 cells (6.1%) and 142 flip-flops. The
extra flip-flops are equal or constant registers that the flat build joins
or drops across unit ports (84 in the back-substitution, 23 in the Schur
unit, 20 in the weight unit, 13 in the pixel buffer, 2 in the ingress). The
synthesis estimate misses the clock by 20 ps with the boundaries kept and by
87 ps flat.

1 Cells by unit
===============

The following table gives each unit's own cells, without the kept units
below it. The six lanes, eighteen pixel-buffer wrappers, two pose-store
wrappers and four BIST controllers are summed.

=====================================  =========  =========  ===========
Unit                                   Instances  Cells      Flip-flops
=====================================  =========  =========  ===========
bas_cholesky                           1          37,818     8,160
bas_lane_sched (own logic)             1          18,619     2,324
bas_backsub                            1          17,875     4,015
bas_lane                               6          11,996     1,812
bas_ingress (own logic)                1          8,542      2,289
bas_schur                              1          6,909      1,316
bas_pose_acc                           1          6,835      1,546
bas_egress                             1          6,437      1,600
bas_sram_256x64                        18         5,047      1,152
bas_weight_exp                         1          4,706      929
bas_bist_ctrl                          4          4,015      456
bas_apb                                1          3,242      980
bas_pixbuf (own logic)                 1          2,652      433
bas_sram_256x128                       2          1,078      256
bas_ctrl                               1          375        69
bas_pose_store (own logic)             1          335        10
bas (top: clock gates, mux, resets)    1          41         6
Total, boundaries kept                            136,522    27,353
Flat synthesis of the same RTL                    128,693    27,211
=====================================  =========  =========  ===========

Each lane takes 1,976 to 2,030 cells and 302 flip-flops, and each
pixel-buffer wrapper 280 or 281 cells with 64 flip-flops. The lane term
table is a package of constants, so its logic is counted in
``bas_lane_sched``.

2 Baselines of the planned changes
==================================

The following table maps the planned changes onto the units and onto the
structures measured inside them. Cells include the flip-flops. The planned
figures are the estimates of the plan, which these counts replace.

======================================================  =======================  ======  ======  =======
Structure                                               Unit (unit cells)        FF      Cells   Plan
======================================================  =======================  ======  ======  =======
Cholesky column                                         bas_cholesky (37,818)    1,536   4,845
Cholesky inverse diagonal                               bas_cholesky             1,536   5,383   -5,500
Cholesky solution with its three read ports             bas_cholesky             1,536   7,332   -2,500
Cholesky fetch buffer (two rows)                        bas_cholesky             536     3,160
Back-substitution adders (six FP32, ``pair_late``)      bas_backsub (17,875)     936     7,159   -4,500
Back-substitution BF16 solution copy (``dxb``)          bas_backsub              768     3,501
Egress pose-beat selection from ``dx``                  bas_egress (6,437)       0       661     -1,500
Lane A and B operand multiplexers, six lanes            bas_lane_sched           0       8,096   -6,000
                                                        (18,619)
Weight unit CORDIC iterations 1 to 14, ``power_line``   bas_weight_exp (4,706)   630     2,963   -4,000
======================================================  =======================  ======  ======  =======

The three arrays of the Cholesky unit and its fetch buffer hold 20,704
cells, 55% of the unit. Of the solution's cells, 2,237 are its load side
and 3,559 its read side, and 1,536 of the latter are the inverters that
turn each flip-flop's inverted output into ``dx``. Those inverters also
feed the three read multiplexers, so a single read port leaves them in
place. The inverse diagonal has one 48-way read in the RTL
(``inverse_back``, read by ``back_i``), and the scaled rows use the
``inverse_j`` register, which the reciprocal square root loads.

The six adders of the back-substitution count as follows, each with its
140 flip-flops. These rows share the cells between neighbouring adders, so
they add up to more than the 7,159 cells of the whole tree, which also
holds ``pair_late`` (96 flip-flops).

=======================  ========
Adder                    Cells
=======================  ========
``g_pair[0].u_pair``     1,176
``g_pair[1].u_pair``     1,169
``g_pair[2].u_pair``     1,193
``u_half``               1,209
``u_total``              1,231
``u_diff``               1,234
=======================  ========

The lane operand multiplexers feed the ``op_a`` and ``op_b`` ports of each
lane, with the back-substitution bypass. The table below gives them by
lane. The 73 cells of the A-and-B row that no single operand owns are
mostly the orientation select, which both operands of a lane read.

=======  ===========  ===========
Lane     A operand    B operand
=======  ===========  ===========
0        806          626
1        840          481
2        787          554
3        828          478
4        869          470
5        848          436
All      4,978        3,045
=======  ===========  ===========

3 Attribution
=============

A structure is named in ``scripts/unit_structures.toml`` by anchors, which
are register names, port bits of its unit or pins of a kept instance, and
by selects, which are the registers that steer its reads (indices, state
and issue conditions, never a data word). It is counted in three parts:

- its registers;
- the load side, each combinational cell all of whose readers are anchors
  or cells already counted, taken to a fixed point, which holds write
  multiplexers, load enables, the hold multiplexer of every bit (the
  flip-flops have no enable pin) and decoders that serve only the
  structure;
- the read side, each combinational cell whose transitive fan-in reaches
  at least one anchor and otherwise only selects and constants.

Cells shared with other logic are counted in no structure, so a decoder
that serves two arrays, or the last level of a multiplexer that also picks
another data word, is left out. The egress row stops at 131 cells that
merge the pose beat with the depth FIFO into ``out_data``, and the column
read at 35 cells that merge it with the fetched row. The read side can
also take a few cells of the logic behind it that read the structure
alone, such as 36 cells of the multiplier that reads only ``u_diff``.
The adder structure counts the tree's own input logic from ``lane_sum``,
and the CORDIC rows leave out the range reduction, ``x_final`` and the
output rounding. A cell counted by two structures is reported by the
script: 16 cells lie in both the column and the fetch buffer, and the
per-lane and A-and-B operand rows overlap by their definition.

4 Not checked
=============

The counts are synthesis cells before scan insertion, layout buffering and
the clock tree. Structures were measured only with the boundaries kept,
since the combinational cells of the flat netlist carry no unit name, so a
structure's share of the 7,829 cells that the boundaries add is not known.
The selects were chosen from the RTL and checked by listing, for each
structure, the sources that end its read side. A select list that misses a
control register leaves the cells behind it uncounted.

The script was run once on each bad input below, and each run ended with
exit 1:

- a missing netlist (``netlist .../none.v is missing or empty``)
- the netlist cut after 9 MB (``netlist .../truncated.v is unparsable:
  netlist ends inside a statement``)
- the flat netlist (``unit not in the netlist: bas_ingress bas_weight_exp
  ...``)
- a definition whose column pattern read ``columns`` (``structure column:
  pattern columns\[\d+\]\[\d+\] matches nothing in bas_cholesky``)
- a unit list with ``bas_term_table`` added (``unit not in the netlist:
  bas_term_table``)
