.. ==========================================================================
.. r03_clock_tree_trial.rst
.. Clock-tree trial on the placed design against 3.5 ns
.. ==========================================================================

==========================
R03 Clock-tree trial at ss
==========================

1. Run
======

The placed design of R02 got a clk_core tree from the flow's tree builder
(clkbuf_4, 8 and 16), after which each mux leg gate was moved back onto
its port net. Insertion was measured at ss from each source pin to all
4,815 clk_core sinks and to the ``out_clk`` port.

2. Results
==========

The figures miss the insertion limit in both modes.

=======================  ============  ============  ======
Figure                   oct           lidar         Limit
=======================  ============  ============  ======
Earliest sink            4.481 ns      4.542 ns
Mean sink                4.636 ns      4.696 ns
Latest sink              4.857 ns      4.917 ns      3.5 ns
out_clk port             5.077 ns      5.138 ns      3.5 ns
Skew                     0.375 ns      0.375 ns      0.6 ns
Leg difference           0.060 ns                    0.3 ns
=======================  ============  ============  ======

The path to the ``out_valid`` register shows where the time goes::

    0.416  u_clkmux.u_oct_gate/GCLK   (dlclkp_2)
    0.670  u_clkmux.u_clock_or/X      (or3_4)
    1.123  clkbuf_0_net446/X          (clkbuf_16)
    1.707  clkbuf_2_0_0_net446/X      (clkbuf_16)
    ...    six more clkbuf levels
    4.784  u_output.out_valid/CLK

3. Diagnosis
============

The mux costs 0.67 ns, close to its 0.5 ns budget. The rest is nine
buffer levels of 0.37 to 0.58 ns each, because the tree builder lays an
H-tree over a four-to-one die and repeats the root wire. The wire itself
is cheap on met3, so the tree needs fewer levels, not less length. A
hand-built spine of clkbuf_16 every 1.4 mm took 0.80 ns a stage, worse
than planned, since each stage also drove its branches.

Before the leg repair the two legs differed by 1.8 ns, because the tree
builder had buffered the clk_lid port net ahead of its gate.

4. Next
=======

The tree is redesigned as a driven trunk with taps and shallow local
trees, judged by the project's own insertion report at every corner.
