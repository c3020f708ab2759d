.. ==========================================================================
.. r04_scan_placement.rst
.. Placement with the six scan chains stitched
.. ==========================================================================

==================================
R04 Placement with stitched chains
==================================

1. Run
======

The netlist of R01 was placed again by ``make place`` with the chains
stitched after the first global placement (commit 47025c3), then held to
the placement checks (``make place-check``), the floorplan check and the
sign-off's early check on the placed DEF.

2. Results
==========

The chain report gives six equal chains::

    scan flops                     5058
    on the hclk tree                269
    lockup latches                    1
    flops outside the chains         36
    length spread                   0.0 %

The figures before and after stitching are given below.

===========================================  ============  ============
Figure                                       R02           R04
===========================================  ============  ============
Worst setup, oct, ideal clock, ss            +0.507 ns     +0.473 ns
Worst setup, lidar                           +6.870 ns     +8.073 ns
Worst setup, hclk                            +7.236 ns     +6.286 ns
Placed cells                                 26,764        26,812
Utilization, cells and macros over core      45.7%         45.7%
Floorplan check                              62 passed     75 passed
===========================================  ============  ============

Each chain holds 843 flops and runs along the die from the front end to
the macro field, with 13 to 15 mm of estimated chain wire. The 269 hclk
flops head chain 5, which passes to the core tree through the lockup
latch ``scan_lockup_5_0``. The 36 flops outside the chains are the clock
mux's own and the synchronizers' first stages. The scan_en net got a
buffer tree of 503 cells, 14 levels deep.

3. Failures found and fixed
===========================

The first placement check on the stitched design failed::

    FAIL  supply pin scan_in_buffer_0/VGND is not connected

The port buffers and the lockup latch were created after the grid had
joined every cell to the rails. The stitch now runs global_connect, and
the check is clean in oct and lidar.

The early sign-off check then failed ``sdc`` on the scan ports in oct
and lidar (no budget for them in the limits), and passed once the
configuration gave them the ADC budget of each mode. Its last verdict
was SIGNOFF PARTIAL with lock, sdc, constrained, exceptions and
placement passing.

4. Not checked
==============

Shift-mode hold after the clock tree misses by up to 3.2 ns at ss on
paths off the chains (hclk registers into the core, coefficient RAM port
0 and AHB outputs), because the hclk and clk_core trees differ by about
3.5 ns in shift mode and the flow repairs only the oct constraints. The
chains themselves meet hold. Capture mode is neither simulated nor
timed.
