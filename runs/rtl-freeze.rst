==========
RTL freeze
==========

The RTL is frozen at commit 7d86782. The last changes before the freeze
each came from a report or a failing check: the three placement paths of
``runs/place-66873c7.rst`` (commit 3a3dc0e), the Cholesky token written by
two processes, found by the simulator (74d553d), and the busy level that
the crossings check found entering a synchroniser without a register
(7d86782, ``runs/signoff-afd8e97.rst``). From here every RTL change needs a
reason from a report, a review or a failing test.

The frozen netlist gives the outline below, at 53% utilisation (standard
cells, taps and macros over the core) and 2.5 to 1. The layout figures are
those of the sign-off run of ``runs/signoff-8ccfc8d.rst``.

===================================  ===========================
Figure                               Value
===================================  ===========================
Standard-cell area after synthesis   18,869 um2 (3a3dc0e)
Macro area                           15,449 um2
Core                                 402.3 x 160.92 um
Die                                  406.62 x 165.24 um
Utilisation once routed              58.9%
===================================  ===========================

Coverage at the freeze is 99.4% of lines and 98.6% of branches
(``runs/signoff-8ccfc8d.rst``).
