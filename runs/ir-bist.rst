==========================================
Power and IR drop with every macro in BIST
==========================================

The specification (section 11, Floorplan) bounds the static drop to 2% of
the supply on each rail, at full load and with every macro in BIST. The
sign-off power and IR checks take their activity from one bench run, which
for ``signoff/bas.toml`` is the workload run. ``signoff/bas_bist.toml``
names the bench's BIST run (``+test=bist``) instead. It includes
``signoff/bas.toml`` whole, with its files, modes, macros and locked limits,
and sets only its own name (``bas-bist``, a variant of bas, so the pending
rows of bas cover it) and ``[power] workload``. Nothing is copied, so the
two configurations cannot drift apart, and a key that the variant tried to
set again is refused::

    SIGNOFF ERROR: build/h4/override.toml: files.def is already set, to another value, by an included file
    SIGNOFF ERROR: build/h4/loosen.toml: limits.ir_drop_pct is already set, to another value, by an included file

Both were run with ``--only power,ir -j 4`` on the routed layout of the
frozen RTL in ``build/flow`` (the layout of the record "Whole sign-off run
on the frozen layout"), one after the other::

    signoff run signoff/bas_bist.toml --only power,ir -j 4 --out build/h4/bist-ir
    signoff run signoff/bas.toml      --only power,ir -j 4 --out build/h4/workload-ir

1 Results
=========

The BIST run took 17 minutes and the workload run 19. Both pass::

    drop/VDD pass 1.6041 % (at most 2), 11.2 mV at u_pixbuf.u_bank1_col2.u_macro (274.904, 139.968)
    drop/VSS pass 1.5539 % (at most 2), 10.9 mV at u_pixbuf.u_bank1_col2.u_macro (274.904, 139.584)

The figures of both reports are compared in the next table. The BIST
window row counts activity only from the rise of bist_start to the rise of
bist_done of the first BIST in the run (180 to 5877 ns, taken from an RTL
run of the same bench), through a configuration in the build folder that
adds ``from_ns`` and ``to_ns`` to ``signoff/bas_bist.toml``.

==============================  ============  ============  ============
Figure                          Workload      BIST run      BIST window
==============================  ============  ============  ============
Activity window                 65,543 ns     30,833 ns     5,697 ns
Total power                     158.80 mW     147.12 mW     141.27 mW
Macro power                     115.07 mW     115.65 mW     115.99 mW
Internal power                  78.99 mW      69.14 mW      63.22 mW
Switching power                 13.03 mW      11.19 mW      11.23 mW
Clock power                     11.27 mW      7.83 mW       5.48 mW
Sequential power                25.01 mW      17.04 mW      11.46 mW
Combinational power             7.45 mW       6.61 mW       8.35 mW
Leakage power                   2.79 mW       2.80 mW       2.83 mW
VDD drop                        1.588%        1.604%        1.616%
VSS drop                        1.541%        1.554%        1.566%
Worst drop                      11.1 mV       11.2 mV       11.3 mV
==============================  ============  ============  ============

The macros set the drop. Their power is the stated 3 mW and 5 mW for each
macro accessed every cycle plus their Liberty figures, so it hardly moves
with activity, while the logic draws less in BIST than in the workload.
The worst points in ``ir/VDD.voltage.csv`` of the BIST run are the supply
pins of the pixel-buffer macros at the row's top edge::

    u_pixbuf.u_bank1_col2.u_macro  VDD  M1  274.904  139.968  0.688771
    u_pixbuf.u_bank0_col2.u_macro  VDD  M1   58.472  139.968  0.688946
    u_pixbuf.u_bank1_col1.u_macro  VDD  M1  255.032  139.968  0.689066

The worst standard cell is the clock buffer clkbuf_4_10__f_core_clk at
(285.228, 148.770), at 0.691201 V (8.8 mV).

2 Not checked
=============

The BIST run of the bench also holds a functional case and the test-mode
case, so its average is not BIST alone. The window row covers the first
BIST only, with times read from the RTL run. The bench prints no time for
the start and end of BIST, so the window can't yet be named by figure in
the committed configuration. The macro power rests on the stated figures
and the macros' typical Liberty, so every drop here is an estimate. Current
density was not judged. Only power and ir were run with the BIST
configuration.
