=====================
Clock tree trial
=====================

A netlist synthesised from the RTL just before commit 66873c7 (132,496
cells) was carried through the clock tree, to try the tree of the test clock
mux (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``) and the port budgets that
are read again once the tree exists. All constraints were the functional
ones.

1 Result
========

The figures below are the layout tool's estimates from placement
parasitics, slow corner for setup and fast corner for hold.

==================  ===========  ===========
Figure              Placed       Clock tree
==================  ===========  ===========
Setup WNS           -12.5 ps     +19.6 ps
Setup TNS           -95.7 ps     0
Hold WNS            +8.5 ps      +10.0 ps
Design area         37,037 um2   37,298 um2
==================  ===========  ===========

The worst setup endpoint after the tree is
``u_cholesky.u_rsqrt.u_mul.s2_product[47]``. The worst hold endpoints are
scan inputs (``SI``) of the Cholesky multipliers, at the hold margin of
10 ps, so the repair placed them exactly at its target.

2 Decision
==========

The mux tree and the second reading of the constraints work, so both hooks
stay in the flow. In this run a placed miss of 12.5 ps closed in the repair
after the tree.

3 Not checked
=============

Only the functional mode was timed. No global route was run on the tree,
the scan modes were not timed, and no figure was read by OpenROAD or by the
sign-off command.
