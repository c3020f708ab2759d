.. ==========================================================================
.. r02_first_placement.rst
.. First placement of the full netlist, oct and lidar timing
.. ==========================================================================

========================
R02 First full placement
========================

1. Run
======

The netlist of R01 (21,588 cells, TAPS = 8) was placed by ``make place``
at commit 9c24c46, on six threads: floorplan in about 10 s, placement in
31 to 53 s. Scan flops were swapped in after the floorplan, the clock
gates are in, and timing is at ss, 1.60 V, 100 C with ideal clocks, 5%
derates, 10% on the SRAM and the setup uncertainty. The placement report
opens with::

    clk_oct          0.507 ns
    clk_lid          8.062 ns
    hclk             7.236 ns
    worst            0.507 ns
    total            0.000 ns

2. Results
==========

The placed figures are given below. The memory slacks rest on the
SRAM's typical view and are estimates.

===========================================  ====================
Figure                                       Value
===========================================  ====================
Worst setup, oct (bar -0.63 ns)              +0.507 ns
Worst setup, lidar                           +6.870 ns
Total negative slack, both modes             0
Bank port-1 half-cycle read, oct             4.03 to 5.02 ns (est.)
Coefficient port 0 and port 1, oct           4.56 to 4.73 ns (est.)
Coefficient broadcast, about 1.1 mm          7.27 ns
Utilization, cells and macros over core      45.7%
Placed cells                                 26,764
Global-route overflow estimate               52 edges
Static drop at placement, VDD and VSS        0.49% and 0.19%
===========================================  ====================

The worst paths are CORDIC iterations (the sign of y selects the add or
subtract of the next stage through a fanout of ten), one interpolator
multiplier stage and a Hilbert product. None is near the bar, so no RTL
change follows.

3. Notes
========

The 52 overflowing edges are all at the channel mouth west of the
coefficient column, at x of about 2.8 mm. Bank 3's read register landed
478 um from its macro, against the plan's 200 um. A fence that held the
read registers beside each port moved the worst oct slack from +0.44 to
-0.44 ns and raised overflow twenty-fold, so it was taken out. The read
still has over 4 ns of margin at ss.

The western 0.8 mm of the core holds almost no logic. The outline is set
by 45% utilization over cells and macros, and the front end packs against
the macro field, where its outputs go.

The drop figure is the flow's own analysis, fed along the met5 straps.
It is not the sign-off's, which had not run.
