.. ============================================================================
.. release-1.0.rst     Release 1.0 of commit 5dfda35
.. ============================================================================

=============================
Release 1.0 of commit 5dfda35
=============================

Release 1.0 is commit 5dfda35. The commit was cloned into a new folder,
``build/`` was linked to an empty cache folder, and three commands were run
in that checkout, one after the other, with the work tree clean:

=============================================================================  ===============  ===========  ======
Command                                                                        Start and end    Duration     Result
=============================================================================  ===============  ===========  ======
``make THREADS=8 signoff``                                                     14:46 to 16:27   1 h 40 min   exit 0
``signoff run signoff/bas.toml --release -j 8 --out build/signoff-release``    16:27 to 17:32   65 min       exit 0
``make THREADS=8 handoff``                                                     16:28 to 16:31   2 min        exit 0
=============================================================================  ===============  ===========  ======

The hand-off target started once ``make signoff`` had ended, while the
release run went on, since it only reads the final database. The layout is
the one signed off at commit 62ca0db (``runs/signoff-62ca0db.rst``): the
final DEF and netlist of this build have the same MD5 sums as that build's
(``07d0cd92`` and ``c788ee30``). The test command of the README, run by
``.ci/run`` with an empty HOME in a third clean checkout of the same
commit, passed in 28 minutes.

1 Verdicts
==========

The release run printed these verdict lines. The report marks the run as a
release, and no check was left unrun::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  crossings    20 of 20 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  macros       11 of 11 items passed, 1252 s
    PASS  power        4 of 4 items passed, 1604 s
    PASS  lvs          7 of 7 items passed, 1655 s
    PASS  ir           2 of 2 items passed, 1880 s
    PASS  parasitics   3 of 3 items passed, 2038 s
    PASS  electrical   25 of 25 items passed, 2038 s
    PASS  slack        72 of 72 items passed, 2054 s
    PASS  corners      17 of 17 items passed, 2054 s
    PASS  gatesim      24 of 24 items passed, 3171 s
    PASS  drc          3 of 3 items passed, 3260 s
    PASS  routing      6 of 6 items passed, 3465 s
    PASS  rtl          7 of 7 items passed, 3572 s
    PASS  mutants      2 of 2 items passed, 3779 s
    PASS  exceptions   3 of 3 items passed, 3871 s
    PASS  constrained  33 of 33 items passed, 3872 s
    PASS  clocks       26 of 26 items passed, 3872 s
    PASS  sdc          43 of 43 items passed, 3872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 17 figures with ``runs/signoff.csv``, which
the run of commit 62ca0db wrote, and each was equal to it.

``make signoff`` ran the same command without ``--release`` (29 passed,
the same figures), then the power and IR checks of
``signoff/bas_bist.toml`` and the project's own checks::

    PASS  power        4 of 4 items passed, 783 s
    PASS  ir           2 of 2 items passed, 1108 s
    SIGNOFF PARTIAL bas-bist (not signed off): 2 passed; not run: (every other check)
    LATENCY PASS operand 4 (limit 5), increment 33 (limit 36)
    XCHECK PASS 3201 control output samples known in 600 core_clk cycles, STATUS 00000000
    SCAN PASS 16 chains, 27205 flops, lengths 1700 to 1701, 1957 shift cycles at 10 ns
    CAPTURE PASS 16 chains unloaded at lengths 1700 to 1701 after one launch and capture at 1.111 ns, resets and scan_en steady, 13762 of 27205 captured bits differ from a plain shift, 0 unknown
    pass  SLVT share 6.7% within 25.0%
    pass  core_clk: 27225 registers, insertion 206.9 to 288.6 ps, spread 81.7 ps (limits 400 and 100 ps)
    pass  pclk: 573 registers, insertion 158.7 to 196.4 ps, spread 37.7 ps (limits 400 and 100 ps)
    floorplan and scan targets met
    PATHS PASS
    make signoff: every step passed

2 Excerpts of the release run
=============================

Timing, IR drop and power from the release run's report::

    setup/func/SS        0.037175 ns   u_ingress.u_weight_exp.s4_carry[9] to s5_angle[20]
    hold, worst at FF    0.010615 ns   scan shift link in the Schur reciprocal
    port_skew core_clk   0.012116 ns   (at most 0.05555), 0 of 2172 port registers over
    clock pin slew       27.159 ps     (at most 60), 0 of 27205 pins over
    drop/VDD             1.5897 %      (at most 2), 11.1 mV at u_pixbuf.u_bank0_col2.u_macro
    drop/VSS             1.543 %       (at most 2), 10.8 mV at u_pixbuf.u_bank0_col2.u_macro
    power total          159.1 mW      on the run test=workload, mode func, corner TT
    routing              0 violations, 0 of 147109 signal nets open, 0 nets above M7
    lvs                  0 of 147111 nets open, 0 shorts

The IR drop and power figures rest on the specification's stated macro
power, and every slack through a macro on its typical-only view, so they
are estimates.

3 Hand-off views
================

``make handoff`` ended with ``HANDOFF PASS 13 views, 12 read-backs,
commit 5dfda35e1433, tree clean``. The manifest that it wrote lists the
views below (SHA-256 shortened to twelve digits).

===================  ===============  ===========  ============  ==============================
View                 File             Bytes        SHA-256       Read-back
===================  ===============  ===========  ============  ==============================
GDS                  bas.gds          216,146,876  2746b5f9cab4  gds
Netlist, every cell  bas.v            36,990,520   3608f83f4838  netlist
Netlist, logic only  bas_logic.v      19,239,204   fcc2373971bb  logic
LEF abstract         bas.lef          62,079       f7531bbb6f0f  abstract_slow, abstract_fast
Liberty, slow        bas_slow.lib     938,105      42dadf678b3a  abstract_slow
Liberty, fast        bas_fast.lib     937,151      e3b3ac45df08  abstract_fast
SPEF, slow           bas_slow.spef    240,706,649  fa0f16907e50  spef_slow
SPEF, fast           bas_fast.spef    240,706,757  619d118f54e3  spef_fast
SDC, func            bas_func.sdc     165,139      1cdebab20fd7  sdc_func
SDC, shift           bas_shift.sdc    164,666      a1cd4a4a6dde  sdc_shift
SDC, capture         bas_capture.sdc  171,665      4fb2b07b1302  sdc_capture
SDC, bist            bas_bist.sdc     165,139      3a43b4123bc6  sdc_bist
Scan chains          bas_scan.json    2,111,584    33163172baad  scan
===================  ===============  ===========  ============  ==============================

Every read-back passed. The two timing models were written in sessions of
their own. Their clock-to-output on ``inc_tvalid`` reads 540 to 774 ps in
the slow model and 306 to 428 ps in the fast one, so the fast model does
not carry the slow delays. The macros are abstract views with empty cells
in the GDS, and integration must replace them with the memories' layouts.

4 Targets table
===============

The README's table of targets against results was taken from this
release run and the ``make signoff`` run before it. It holds the same
figures as the run of commit 62ca0db, since the layout is the same.

=============================================  ==========================  ===========================
Target                                         Specification               Release 1.0
=============================================  ==========================  ===========================
core_clk setup, SS, every mode but shift       1.111 ns met                +37.2 ps (estimate)
Hold at FF, every mode                         met                         +10.6 ps
Scan shift at 100 MHz                          met                         +906.7 ps setup
Iteration, 256 pixels, eight keyframes         at most 60,000 cycles       57,681
Memory BIST of all 20 macros                   at most 12,000 cycles       5,130
Read address to lane operand                   at most 5 cycles            4
Pixel-buffer read to depth increment           at most 36 cycles           33
Die area                                       at most 67,200 um2          67,190 um2
Scan chains                                    16, within 5%               1,700 to 1,701
SLVT share                                     at most 25%                 6.7%
Static IR drop, workload                       within 2%                   1.59% (estimate)
Static IR drop, every macro in BIST            within 2%                   1.60% (estimate)
DRC and LVS                                    no error beyond stock       0 and 7 of 7
Size                                           about 50,000 cells          129,385 cells
=============================================  ==========================  ===========================

5 Open at the release
=====================

The release run passes every bar that it applies, so nothing is open in
the sign-off command's verdict. These items stay open and are listed in
the README:

* Global route ends with 48 one-track overflows at bank 0's east edge,
  which ``signoff/pending`` lists as a project item
  (``runs/grt-overflow.rst``). Detailed routing ends with no violation.
* The block holds 129,385 cells against the estimate of about 50,000.
* STATUS can read BUSY and DONE both clear for one or two pclk cycles at
  the end of a run, which the interface datasheet documents and no
  testbench run checks.
* The gate-level simulations of the sign-off command ran without cell
  delays, and the captured values of the scan capture run are not compared
  with a pattern generator's expected responses.
