.. ==========================================================================
.. r22_compact_signoff.rst
.. Release 2.0 sign-off from a clean checkout
.. ==========================================================================

======================================
R22 Release 2.0 sign-off, compact level
======================================

1. Run
======

``make signoff-compact SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 480c8ba beside the locked files, with an empty HOME and an empty
``build/``, followed by ``make views-compact``. It synthesized the
patched sources, laid out the derivative (R21's settings), extracted the
base layout, ran the timing ECO on the sign-off's parasitics, signed off
the ECO's layout and ran the project's own checks, all with status 0, in
23 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS antigua_rsmp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same layout, built from the working tree before that commit, had
failed only the record check, because runs/signoff.csv held no row for
the new level yet, and the floorplan check, which lost chain 5 at a
scan_in buffer that hold repair had made a delay cell and counted an
antenna diode on the scan_en port net. Commit 480c8ba taught the check
both cells, and this run passed it.

The ECO stage inserted no delay cell. It centred the hclk tree, which
raised hold in shift and capture at ff from +0.019 to +0.051 ns by its
own figures, and rerouted the 20 nets that it touched.

2. Supply feed points
=====================

The sign-off fed each met5 strap at both ends, at the derivative's own
core edges: VDD at x = 11.72 and 3072.58 um on its 40 straps (y = 38.08
to 1098.88 um, every 27.2 um), 80 points, and VSS at the same x on its
41 straps (y = 24.48 to 1112.48 um), 82 points. With 6 mW in each macro
and the workload's activity, the worst static drop is 6.03 mV, 0.33% of
1.60 V (limit 3%).

3. Release 2.0 against release 1.0
==================================

The table compares the derivative with release 1.0 as rebuilt by ``make
signoff`` in this session (every figure equal to R16). Power is that of
the oct workload at typical.

=============================================  ==============  ==============
Figure                                         Release 1.0     Release 2.0
=============================================  ==============  ==============
Die                                            4441.76 x       3084.30 x
                                               1126.08 um      1126.08 um
Die area                                       5,001,777 um2   3,473,169 um2
Utilization, final                             47.2%           67.2%
Placed cells                                   28,222          27,826
Wire length                                    1,975,995 um    1,754,803 um
Vias                                           221,547         217,187
Power, oct workload                            126.60 mW       124.64 mW
Clock power                                    9.24 mW         8.56 mW
clk_core insertion, oct / lidar, ss            3.247 / 3.224   3.217 / 3.192
out_clk at its pin, oct, ss                    2.697 ns        2.461 ns
Legs, largest difference, ss                   0.023 ns        0.026 ns
clk_core skew, ss                              0.469 ns        0.430 ns
East outputs, last change / window, ss         1.681 / 0.406   1.804 / 0.340
Setup, oct / lidar at ss                       +0.491 / +4.900 +0.386 / +4.664
Setup, shift and capture at ss                 +16.175 ns      +15.958 ns
Hold, oct and lidar at ff                      +0.057 ns       +0.060 ns
Hold, shift and capture at ff                  +0.069 ns       +0.052 ns
Static IR drop                                 0.52%           0.33%
DRC markers, router violations                 0, 0            0, 0
Spares                                         279 in 31       270 in 27
                                               clusters        clusters
Farthest control register from a cluster       416.9 um        122.6 um
Control cells beyond 150 um                    340             0
=============================================  ==============  ==============

The shorter strip cut the wire by 11%, nearly all of it on met1 and
met3, and the clock power with it. Setup in oct at ss lost 0.10 ns. The
worst path is now an ADC input, ``adc_beat1[2]`` to its capture register
(+0.386 ns), then the multipliers' ripple adders (+0.408 ns, against
+0.520 ns in release 1.0). The ADC inputs carry the hold padding that
the pin budget needs, and on this input the flow's hold repair after the
tree added a clkbuf_4 and a clkbuf_1 (0.41 ns at ss) to the four delay
cells that release 1.0 also has, where the same path had +0.810 ns. Both
figures meet the limits, so the padding was left as the flow placed it.
The hold figure of shift and capture at ff is the ECO stage's centring
of the hclk tree to its 0.05 ns margin.

4. Project checks
=================

The clock report passed at ss, tt and ff in oct and lidar. The shift
simulation of the final netlist gave ``6 passed, 0 failed`` and failed
on a copy with one flop bypassed (``5 passed, 1 failed``). The four-state
reset check passed 7 items on the synthesized and on the final netlist,
failed with the sweep-open flag's reset cut, and reported
``status read: unknown at 662.50 ns`` with the reset of STATUS.SWITCHED
cut. The floorplan check passed 83 items on the final DEF at the compact
level. The spares report's farthest entries are::

    u_ahb.host_addr[2]$_DFFE_PP_                     register        122.6  spare_2
    u_ahb.u_core.mode_prev$_DFF_P_                   register        122.5  spare_6
    u_ahb.coef_addr_q[0]$_DFFE_PP_                   register        121.2  spare_7

The views read back within 1.2 ps of the sign-off's worst slack in every
mode and corner, with every endpoint equal to the layout's.

5. Not checked
==============

Memory timing rests on the SRAM's typical view only, so every memory
figure is an estimate. The kit's density rules were not run. Narrower
column channels were not tried, since the field routed as in release 1.0
and no run showed spare room there.
