.. ==========================================================================
.. r10_signoff_clean_checkout.rst
.. Signed-off run from a clean checkout
.. ==========================================================================

========================================
R10 Signed-off run from a clean checkout
========================================

1. Cause and fix
================

R09 missed shift-mode hold at ff by 1 ps on one endpoint, where the
flow's estimate had read the 0.100 ns repair margin. The hold margin of
the repair after the tree was raised to 0.15 ns (commit 83ea6f2).

2. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 83ea6f2 with an empty HOME: synthesis, the layout to GDS, the
whole sign-off in oct, lidar and shift at ss, tt and ff, then the
project's clock report, shift simulation and four-state reset
simulation. The floorplan check ran after ``make place``, which the
recipe now calls. The sign-off's last line reads::

    SIGNOFF PASS antigua_rsmp: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

3. Results
==========

The sign-off's figures are given below.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup, oct / lidar / shift, ss         +0.264 / +4.775 / +16.035 ns
Hold, worst mode and corner            +0.016 ns
Port skew, worst                       0.175 ns
Clock-pin slew at tt                   121.8 ps
DRC markers, router violations         0, 0
LVS, antenna, grid, routing            pass
Static IR drop, 6 mW a macro           0.53%
Power on the workload                  126.3 mW (90.8 mW macros)
Utilization, placed                    47.1%
Coverage, lines and branches           99.6%, 99.0%
Mutants, all and control               100%, 90%
=====================================  ===============================

The project's clock report on the routed layout, with the sign-off's
extracted parasitics, gives the figures below, in ns.

======  ======  ======  =======  =====  =====  ======
Mode    Corner  Latest  out_clk  Skew   Legs   Window
======  ======  ======  =======  =====  =====  ======
oct     ss      3.291   2.716    0.357  n/a    0.300
oct     tt      1.850   1.550    0.235  n/a    0.124
oct     ff      1.250   1.051    0.171  n/a    0.073
lidar   ss      3.267   2.692    0.357  0.024  0.300
lidar   tt      1.838   1.538    0.235  0.012  0.123
lidar   ff      1.243   1.044    0.171  0.007  0.073
======  ======  ======  =======  =====  =====  ======

The limits are 3.5 ns insertion, 0.3 ns between the legs, 0.6 ns skew
and a 1.0 ns output window. Clock-pin slew at tt is 0.122 ns against
0.150 ns. The shift simulation passed all six chains and failed its
broken-chain copy as it should, the reset simulation passed 7 of 7 on
the synthesized and the final netlist and failed its cut copy, and the
floorplan check passed 75 items.

4. Not checked
==============

Memory timing rests on the SRAM's typical view and is an estimate. The
kit's density rules were not run. Capture mode is simulated at RTL (run
scan) but not timed.
