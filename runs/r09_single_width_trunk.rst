.. ==========================================================================
.. r09_single_width_trunk.rst
.. Single-width trunk, from a clean checkout
.. ==========================================================================

==========================================
R09 Single-width trunk, clean-checkout run
==========================================

1. Cause and fix
================

In R08 the routed tree missed the insertion limit by 61 ps. The trunk's
second and third inverters drove about 0.4 and 0.2 pF and took 0.77 and
0.65 ns, and the trunk ran at double width. At 0.16 ohm/um a 1.7 mm met3
segment has under 0.3 kohm, so the wider wire bought no speed and only
added capacitance. The trunk now keeps double spacing at single width
(commit f0825f4).

2. Run
======

``make signoff`` ran from a clean checkout of commit 088d450:
synthesis, the layout to GDS, the whole sign-off with ``--record``, and
the project's own clock report, shift and reset simulations.

3. Results
==========

The clock figures at ss on the routed layout with extracted parasitics
are given below, in ns.

=====================  ==========  ==========
Figure                 R08         R09
=====================  ==========  ==========
Latest sink, oct       3.561       3.303
Latest sink, lidar     3.538       3.279
out_clk port, oct      3.022       2.764
Skew                   0.472       0.367
Output window          0.299       0.302
=====================  ==========  ==========

Every clock target now passes at ss, tt and ff in both modes. The
sign-off passed every check but one item::

    FAIL  slack        65 of 66 items passed
      fail hold/shift/ff_n40C_1v95: -0.001116 ns (at least 0), hwdata[30]
      to u_ahb.host_wdata[30]$_DFFE_PP_/D; 1 of 10807 endpoints miss

The faster core tree moved the hclk balance, and the flow's estimate had
read this path at the 0.100 ns margin that it repairs to. Run R10 raises
the margin.
