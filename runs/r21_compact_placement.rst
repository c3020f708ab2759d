.. ==========================================================================
.. r21_compact_placement.rst
.. Release 2.0 outline, spare clusters and first routing
.. ==========================================================================

=================================================
R21 Compact derivative: outline, spares, routing
=================================================

1. Outline
==========

``make compact-place`` synthesized the patched sources into
``build/compact/synth`` and ran the floorplan with the derivative's
settings (``flow/compact.mk``: 65% and a fixed core height of 1104.32 um).
The floorplan log gives the plan's arithmetic exactly::

    Outline: cells 292392 um2, macros 1907126 um2, core 3383873 um2 at 65%
    Outline: core 3064.06 x 1104.32 um, die 3084.30 x 1126.08 um, 2.77 to one

The die is 3,473,169 um2, under the locked goal of 3,475,000 um2 (C2).
The macro script places the field from the east core edge as in release
1.0, so its first column lands at x = 384.10 um and the front end keeps
the west 374 um of the core. The floorplan check passed 83 items on the
placed DEF with ``--level compact`` (66.0% placed against 63 to 75%,
2.77 to one against 2.7 to 2.85) and failed it with ``--level release``,
which is the check of C1::

    FAIL  utilization of cells and macros over the core  (66.0% against 43 to 55%)
    FAIL  core aspect ratio  (2.77 to one against 3.6 to 4.2, core 3064.06 x 1104.32 um)
    78 passed, 2 failed

2. Spare clusters over the control logic
========================================

The control logic is every register under ``u_ahb`` (328, the hclk slave
and its core-side half) and the logic gate that drives each one's D or
DE pin (151). After global placement these lie in a box of 1174 x 593 um:
the slave itself sits at x 290 to 400 um under its pins, but the
coefficient read registers (``u_ahb.u_core.core_rdata``) run along the
central channel to x = 1200 um, next to the coefficient RAMs.

Four placement attempts decided how the clusters are laid out.

=======  ==========================================  ========================================
Try      Control clusters                            Result
=======  ==========================================  ========================================
1        square lattice, pitch made finer until      stopped by hand after 80 s without an
         every cell is within 110 um                 end: a control gate in the north outer
                                                     channel has no free lattice point
2        110 um lattice, nearest free point as       stopped: no free point within 110 um of
         fallback                                    the cell at (483.3, 1097.2)
3        110 um lattice, free points to 5 um of      22 of the 27 clusters over the control
         the edges and halos                         logic, 5 left for the rest of the core
4        greedy cover within 125 um                  9 clusters, farthest cell 123 um; 18 on
                                                     the lattice of release 1.0 elsewhere
=======  ==========================================  ========================================

Try 3 met the reach but left the interpolator's channel with a cluster
every 600 um, against about 440 um in release 1.0. Try 4 was kept: the
clusters go, one at a time, where they reach the most control cells still
uncovered, on a 20 um grid of free points. Every cluster holds ten cells,
the nine of release 1.0 and a buf_8, so the 27 clusters give 270 spares
for 26,565 logic cells (1.02%). On the placed DEF the farthest control
cell, a decode gate, lies 122.4 um from its cluster's centre, and the
floorplan check passed 83 items.

3. First routing
================

The placement estimate gave +0.00 ns of setup margin in oct at ss (worst
-0.005 ns, in the target search) and one overflowing routing-cell edge at
(350, 650), and the placement picture showed the front end packed against
the west end of the macro field. Global routing then stopped on one edge::

    violation type: Vertical congestion
      srcs: net:clknet_1_4__f_clk_tap_1 ... net:u_ahb.apply_start\[29\] net:u_ahb.apply_step\[23\] ...
      comment: capacity:14 usage:15 congestion:1
      bbox = (372.6000, 669.3000) - (379.5000, 676.2000) on Layer -

The cell is the west corner of the central channel at the north row's
bottom edge. The applied STEP and START registers (about 30 flops)
packed into that corner, between the slave and the search, and their
wires turned into the channel there. Release 1.0's long front end never
put logic there. The fix is a soft blockage 40 um deep and 20 um to
either side of each row edge at the channel's west end
(``MACRO_WEST_MOUTH`` in ``flow/compact.mk``, applied by
``flow/macros.tcl``), as the channel mouths between columns already had.

=============================  ==============  ==============
Figure                         Try 1           With corners
=============================  ==============  ==============
Overflowing edges, global      1               0
Setup after the tree, oct ss   +0.499 ns       +0.415 ns
Hold after the tree, worst     +0.051 ns       +0.061 ns
Latest clock sink, estimate    3.324 ns        3.296 ns
=============================  ==============  ==============

With the corners kept free the layout routed with no overflow and no
router or antenna violation, and the timing ECO then read the sign-off's
parasitics of it (run R22).

The placement picture of ``make compact-place`` draws the cell density
(here from the CI run of commit 4f23ca1, whose placement is this one).
The front end fills the west 374 um and the central channel, and the
notches at the channel's west corners are the new blockages.

.. image:: ../doc/images/antigua_rsmp_compact_density.png
   :alt: Placement density of release 2.0
