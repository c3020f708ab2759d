.. ==========================================================================
.. r16_closure_signoff.rst
.. Sign-off with capture, spares and the ECO stage
.. ==========================================================================

===================================================
R16 Sign-off in four modes, from a clean checkout
===================================================

1. Runs
=======

``make signoff SIGNOFF_ARGS=--record`` ran twice from a clean clone with
an empty HOME and an empty ``build/``: synthesis, placement with the
spare cells, the layout to GDS, the sign-off's extraction of the base
layout, the timing ECO, the whole sign-off of the ECO's layout in oct,
lidar, shift and capture at ss, tt and ff, then the project's clock
report, shift simulation, four-state reset simulation and floorplan
check.

The first run, of commit 1c404f3, gave SIGNOFF PASS, but the floorplan
check failed one item::

    FAIL  scan_en through a buffer tree  (499 buffers and inverters,
          largest fanout 34, 1 cells on the port net)

Rebuffering in timing-driven placement, which the new setup margin
woke, had hung u_interp.host_capture's SCE on the scan_en port net
beside the tree's first inverter. The placement check, run on the same
placement, also found the spare cells' supply pins open until a later
stage joined them, and their tied clock pins unclocked.
Commit 7fee03d buffers scan_en at its pin whenever another cell sits on
the port net, and joins the spares to the supplies when they are placed.

The second run, of commit 7fee03d, took 33 minutes. Its sign-off ends::

    SIGNOFF PASS antigua_rsmp: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The clone stands apart from the locked limits, so the lock check had
nothing to compare there. The clock report was written for both
modes at all three corners within every limit (a report over a limit
stops the make). The shift simulation passed all six chains (``6
passed, 0 failed``) and failed its broken copy (``scan-sim: broken chain
seen``). The reset simulation passed 7 of 7 on the synthesized and the
final netlist and failed its cut copy, and the floorplan check passed
78 of 78. The figures went to runs/signoff.csv.

``make views`` then built the hand-off views of that layout in the same
clone and read each back. Every endpoint of every mode and corner had
the layout's slack, and the worst slack lay within 3.3 ps of the
sign-off's::

    views_compare: 12 modes and corners within tolerance
    PASS: every mode and corner within tolerance

2. Results
==========

The table compares the figures with those of the first sign-off (R10).

=====================================  ====================  ====================
Figure                                 R10                   R16
=====================================  ====================  ====================
Setup, oct, ss                         +0.264 ns             +0.491 ns
Setup, lidar, ss                       +4.775 ns             +4.900 ns
Setup, shift and capture, ss           +16.035 ns            +16.175 ns
Hold, oct and lidar, ff                +0.119 ns             +0.057 ns
Hold, shift, ff                        +0.016 ns             +0.069 ns
Hold, capture, ff                      not timed             +0.069 ns
Port skew, worst                       0.175 ns              0.196 ns
Clock-pin slew at tt                   121.8 ps              112.3 ps
clk_core latest sink, oct, ss          3.291 ns              3.247 ns
clk_core skew, ss                      0.357 ns              0.469 ns
Legs, ss                               0.024 ns              0.023 ns
Output window, ss                      0.300 ns              0.406 ns
Static IR drop                         0.53%                 0.52%
Power on the workload                  126.3 mW              126.6 mW
Cell area                              345,483 um2           351,392 um2
Utilization, placed                    47.1%                 47.2%
DRC markers, router violations         0, 0                  0, 0
Spare cells                            none                  279 in 31 clusters
=====================================  ====================  ====================

The ECO stage found capture and shift hold at ff at -0.059 ns with the
sign-off's parasitics, swapped one hclk delay cell from clkdlybuf4s50 to
clkdlybuf4s25 (hold into hclk -0.044 to +0.117 ns, out of hclk +0.257
to +0.112 ns), met every scene at its 0.05 ns margin without a hold
cell and rerouted two nets.

The setup gain in oct comes from the repair's setup margin (R15). Hold
in oct and lidar is lower because the repair after the tree now keeps a
0.05 ns margin, where it kept 0.15 ns, and the ECO stage leaves what
meets its own 0.05 ns. Skew and the output window rose with the new
repair and are within their limits. The sign-off's tt clock slew, the
IR drop and the power moved by less than 1%.

3. Not checked
==============

Memory timing rests on the SRAM's typical view and is an estimate. The
kit's density rules were not run. The shift simulation runs on the
placed netlist, before the tree and the ECO.
