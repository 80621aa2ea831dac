.. ============================================================================
.. signoff-62ca0db.rst Closure: make signoff from an empty build folder
.. ============================================================================

====================================================
Closure: make signoff from an empty build folder
====================================================

Commit 62ca0db was cloned into a new folder, ``build/`` was linked to an
empty cache folder, and ``make THREADS=8 SIGNOFF_ARGS=--record signoff``
was run once. It built the layout from the RTL to GDS through the ECO
stage, ran the sign-off command on ``signoff/bas.toml`` (with ``--record``,
since the main figures had moved), the power and IR checks of
``signoff/bas_bist.toml``, and the project's own checks. It took
1 hour 43 minutes on eight threads (12:34 to 14:17), and ended with
``make signoff: every step passed`` and exit status 0.

1 Verdicts
==========

The verdict lines of the sign-off command were::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  crossings    20 of 20 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 670 s
    PASS  macros       11 of 11 items passed, 1151 s
    PASS  power        4 of 4 items passed, 1820 s
    PASS  parasitics   3 of 3 items passed, 1998 s
    PASS  electrical   25 of 25 items passed, 1999 s
    PASS  slack        72 of 72 items passed, 2016 s
    PASS  corners      17 of 17 items passed, 2016 s
    PASS  ir           2 of 2 items passed, 2561 s
    PASS  rtl          7 of 7 items passed, 2755 s
    PASS  gatesim      24 of 24 items passed, 3092 s
    PASS  drc          3 of 3 items passed, 3414 s
    PASS  routing      6 of 6 items passed, 3714 s
    PASS  mutants      2 of 2 items passed, 4006 s
    PASS  exceptions   3 of 3 items passed, 4062 s
    PASS  constrained  33 of 33 items passed, 4065 s
    PASS  clocks       26 of 26 items passed, 4066 s
    PASS  sdc          43 of 43 items passed, 4066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power and IR checks with every macro in BIST gave::

    PASS  power        4 of 4 items passed, 793 s
    PASS  ir           2 of 2 items passed, 1097 s
    SIGNOFF PARTIAL bas-bist (not signed off): 2 passed; not run: (every other check)

The project's own checks printed::

    LATENCY PASS operand 4 (limit 5), increment 33 (limit 36)
    XCHECK PASS 3201 control output samples known in 600 core_clk cycles, STATUS 00000000
    SCAN PASS 16 chains, 27205 flops, lengths 1700 to 1701, 1957 shift cycles at 10 ns
    CAPTURE PASS 16 chains unloaded at lengths 1700 to 1701 after one launch and capture at 1.111 ns, resets and scan_en steady, 13762 of 27205 captured bits differ from a plain shift, 0 unknown
    pass  SLVT share 6.7% within 25.0%
    pass  core_clk: 27225 registers, insertion 206.9 to 288.6 ps, spread 81.7 ps (limits 400 and 100 ps)
    pass  pclk: 573 registers, insertion 158.7 to 196.4 ps, spread 37.7 ps (limits 400 and 100 ps)
    floorplan and scan targets met
    PATHS PASS

2 Excerpts
==========

Slack, the worst of every mode and corner, from the report::

    setup, SS:  func +37.2 ps   capture +37.2 ps   bist +37.2 ps   shift +906.7 ps
    hold,  FF:  func +10.6 ps   capture +10.6 ps   bist +10.6 ps   shift +10.6 ps
    hold,  SS:  every mode +28.3 ps
    clock skew 23.1 ps, port skew 12.2 ps, clock-pin slew 27.2 ps

Power and static IR drop, with the workload and with the bench's BIST run
as activity (estimates, since the macro power is the specification's
stated figure and the macros' timing views are typical only)::

    figure               workload     BIST run
    power                159.06 mW    148.17 mW
    of it in the macros  115.07 mW    115.62 mW
    static drop          1.59%        1.60%
                         11.1 mV      11.2 mV

3 Classes of finding, before and after
=======================================

Each class was fixed at its cause, with its own record. The next table
compares the whole sign-off run of commit 8ccfc8d
(``runs/signoff-8ccfc8d.rst``) with this one.

==============================  ========================  ========================  ==========================
Class                           Run of 8ccfc8d            This run                  Record
==============================  ========================  ========================  ==========================
Mutants, all and control        25 of 30, 17 of 20        26 of 30, 16 of 20        mutants-c1739fa
Lane slot registers             852 flip-flops, no use    removed                   mutants-c1739fa
Cells after synthesis           133,890                   129,385                   mutants-c1739fa
Hold buffers in all             4,084                     354                       scan-reorder
Hold buffers, scan shift        3,778                     32                        scan-reorder
Hold buffers, memory inputs     81                        0                         scan-reorder
Hold buffers, crossing class    27                        56                        scan-reorder
Hold buffers, functional        198                       266                       scan-reorder
Test mux and reset bypass       searched by the SDC       kit cells                 test-mux-kit-cells
Capture reset rule              tester rule alone         asserted in capture       scan-shift-routed
IR drop, every macro in BIST    not run                   1.60%                     ir-bist, this run
Scan simulation                 placement of a274323      routed, with capture      scan-shift-routed
Global-route overflow           70                        48 (open)                 grt-overflow
ECO stage                       none                      ran, found nothing        eco
Setup, worst mode and corner    +29.9 ps                  +37.2 ps                  this run
Hold, worst mode and corner     +9.1 ps                   +10.6 ps                  this run
==============================  ========================  ========================  ==========================

The hold buffers are counted on the final DEF by
``scripts/count_hold_buffers.py`` from the pins that each buffer drives.
The crossing class counts buffers whose loads are APB registers, which
capture mode times on core_clk, and the synchroniser's first stages. The
chain order took the scan class from 3,778 to 32, and the ECO stage found
no end to repair (setup +24.3 ps and hold +10.8 ps with the flow's
extraction and constraints).

4 Worst paths
=============

``make worst-paths`` listed the ten worst setup paths at SS and hold paths
at FF of each mode, from the final DEF with the flow's extracted
parasitics, one session a mode and corner. Their classes are summarised
below.

=========  =====  =====================================================  ==============================================
Mode       Check  Classes of the ten worst paths                         Worst
=========  =====  =====================================================  ==============================================
func       setup  Cholesky 3, ingress 3, back-substitution 2, lane 2     +29.1 ps, lane loop (accumulator of lane 2)
capture    setup  as func                                                +29.1 ps
bist       setup  as func                                                +29.1 ps
shift      setup  port 10 (reset and bist_start pins, APB inputs)        +908.7 ps, bist_start to its synchroniser
all four   hold   scan shift links 9 (Cholesky, lane schedule,           +10.8 ps, Schur reciprocal seed line
                  back-substitution, ingress), scan_in port 1
=========  =====  =====================================================  ==============================================

No memory path and no crossing is among the worst ten of any mode. The
setup paths are the lane accumulator loop and the pipelined adders and
multipliers of the weight unit, the Cholesky unit and the
back-substitution, each within one stage. The hold paths are links of
the scan chains between flip-flops of one leaf, at 11 to 14 ps, and a
scan input. The worst-path figures come from the flow's extraction, which
read 8 ps below the sign-off command's setup slack of +37.2 ps.

5 Pictures
==========

The README's picture (``doc/layout.png``) is this layout, drawn by ``make
picture`` and reduced to 16 colours. ``runs/units.png`` is drawn by ``make
unit-picture`` and shades each cell by unit: registers by their names, and
other logic cells by the unit of most of the registers they drive.

6 Not checked and open
======================

Release 1.0 was not run. A release compares its figures with the
committed record, so the release run must follow the commit of the
record that this run wrote. Global route still ends with 48 one-track
overflows at bank 0's east edge (``runs/grt-overflow.rst``), and detailed
routing ends with no violation. The gate-level simulations ran without
cell delays. The captured values of the scan capture run are not
predicted, since no pattern generator finished on the block. Figures that
rest on the macros' typical-only views or stated power are estimates.

7 Runs before this one
======================

The first whole run of ``make signoff``, at commit 726a222, failed
crossings, equiv, rtl, power and ir. Re-linking a chain's end had moved a
repair buffer that also drove functional loads, so 140 registers' next
states differed from the synthesised netlist and the workload hung on the
final netlist. Commit 88e5465 moves only the scan branch, and the final
netlist was then proved equal to the RTL. The crossing entries for the
bypass's redundant term and for the scan modes matched nothing once the
mux and bypass were kit cells, and commit 62ca0db removed them (crossings
20 of 20 on the rebuilt layout). A run at 88e5465 was stopped once the
crossings failure showed. None of these runs left a result that this
record uses.
