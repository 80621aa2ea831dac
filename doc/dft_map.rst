.. ============================================================================
.. dft_map.rst         Scan chains, BIST controllers and test time
.. ============================================================================

=======================
Malappuram-BAS DFT Map
=======================

1 Scan chains
=============

The block has 16 scan chains of about 750 flip-flops each, stitched after
the first global placement. The scan flip-flops are split into four columns
of equal count from west to east, and each column into four regions of equal
count from south to north, so chain lengths differ by one flip-flop at most.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]`` and lies in column
``k / 4``, region ``k mod 4`` counted from the south. The chains by floorplan
region are listed in the following table.

.. table:: Chains by region

   ===============  ==========  ==============================================  ==============
   Chains           Region      Main contents                                   Flip-flops
   ===============  ==========  ==============================================  ==============
   0 to 3           West        Ingress, weight unit, observation ports         to be filled
   4, 8             South       APB registers, BIST controllers B0 to B3,       to be filled
                                test pins, logic around bank 2
   5 to 7, 9 to 11  Centre      Lanes, lane schedule, Schur unit, pixel         to be filled
                                buffer wrappers of banks 0 and 1
   12 to 15         East        Pose accumulator, pose store wrappers,          to be filled
                                Cholesky, back-substitution, egress
   ===============  ==========  ==============================================  ==============

The region boundaries follow the flip-flop counts rather than the unit
boundaries, so a unit near a boundary can lie in two regions. The flip-flop
counts are to be filled from the stitched netlist. Every link
inverts, because the kit's scan flip-flop has only an inverted output. No
chain ends on the first stage of a synchroniser. In both scan modes the
pclk domain is clocked from core_clk, and the clock gates are open during
shift.

2 Memory BIST
=============

Four March C- controllers run in parallel, one for each pixel-buffer bank and
one for the pose store. The macros of one controller share its address and
write data and are compared in parallel. The macros of each controller are
listed in the following table.

.. table:: Macros per BIST controller

   ==========  =====================  =======  ==========  ======================
   Controller  Memory                 Macros   Macro type  Result bits m
   ==========  =====================  =======  ==========  ======================
   B0          Pixel-buffer bank 0    6        256 x 64    0 to 5
   B1          Pixel-buffer bank 1    6        256 x 64    6 to 11
   B2          Pixel-buffer bank 2    6        256 x 64    12 to 17
   B3          Pose store             2        256 x 128   18 and 19
   ==========  =====================  =======  ==========  ======================

Macro ``m`` of a bank is column ``m mod 6`` of that bank, and macros 18 and 19
are pose-store macros 0 and 1. Each macro has its own bit in BIST_PASS and
BIST_FAILED and its own first failing address in BIST_ADDR_m.

3 Test time
===========

Each controller runs the six March C- elements (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0), ten operations per word, first on a solid
background and then on a checkerboard (bit ``i`` of word ``a`` is
``i[0] xor a[0]``). One operation takes one core_clk cycle, so a macro of
``N`` words needs ``2 x 10 x N = 20 N`` operation cycles, which is 5,120 for
``N = 256``, plus a few cycles of start and compare pipeline. The four
controllers run together, so this is also the test time of all 20 macros,
against 12,000 cycles. The cycle count measured by the testbench's ``bist``
run is to be measured.

Scan test shifts at 100 MHz (10 ns) and captures at speed. With ``L``
flip-flops in the longest chain and ``P`` patterns, the scan test time is
about ``L x P x 10 ns``, which is 7.5 us per pattern at the planned length of
750. The pattern count and the stitched chain length are to be measured.
