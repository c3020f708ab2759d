.. ==========================================================================
.. r31_lowpower_signoff.rst
.. Closure sign-off of the power grade
.. ==========================================================================

=======================================
R31 Power grade: closure sign-off
=======================================

1. Run
======

``make signoff-lowpower`` ran from the working tree with the files of
commit a64df3e: the patched sources, synthesis, layout with the port
gates, downsizing and clkbuf_8 leaves, the base extraction, the timing
ECO, the sign-off and the project's checks. The sign-off failed only
``record``, because the level had no row in ``runs/signoff.csv`` yet, and
the floorplan check failed one chain::

    FAIL  chain 2 from scan_in to scan_out  (0 successors after u_search.u_divider.g_step[0].g_inner.divisor_q[9]$_DFF_P_)

The scan shift simulation of the same netlist passed all six chains, so
the chain was whole. Slew repair had put a double buffer (bufbuf_8,
``load_slew7083``) on the divider register's output, which carries the
chain to its next flop, and the check followed only buffers, inverters
and delay cells. It now follows bufbuf too, and passed 85 of 85. The
sign-off was then run again on the same layout with ``--record``:

    SIGNOFF PASS antigua_rsmp_lowpower: 30 passed; not applicable: rebuilt, levels, faults, record

The power goal passed with 101.52 mW on the sustained OCT workload at
10 ns. The ECO stage's own report, with the sign-off's parasitics of the
base layout, found setup +0.210 ns in oct at ss and hold +0.012 ns in
shift at ff before its repair, and +0.038 ns after it, by its estimate on
the 23 changed nets; the sign-off's hold is +0.052 ns.

2. Against release 3.0
======================

The table gives the grade's figures beside release 3.0's (R26, equal in
R27). Timing is at ss unless stated, and each class's worst path is taken
in oct from ``make lowpower-paths`` on the sign-off layout.

==============================================  ===============  ===============
Figure                                          Release 3.0      Release 4.0
==============================================  ===============  ===============
Power, sustained OCT workload                   140.7 mW         101.5 mW
Power, macro clock pins                         38.36 mW         6.25 mW
Power, clock tree and gates                     10.60 mW         9.13 mW
Power, registers                                17.32 mW         15.22 mW
Power, logic                                    14.21 mW         10.74 mW
Setup, oct                                      +0.172 ns        +0.208 ns
Setup, lidar                                    +5.874 ns        +5.780 ns
Setup, shift and capture                        +15.822 ns       +16.531 ns
Hold, oct and lidar at ff                       +0.064 ns        +0.064 ns
Hold, shift and capture at ff                   +0.051 ns        +0.052 ns
Class: ADC inputs                               +0.172 ns        +0.208 ns
Class: multipliers' final adders                +0.489 ns        +0.355 ns
Class: products                                 +0.813 ns        +0.388 ns
Class: pair tree                                +0.508 ns        +0.348 ns
Class: CORDIC                                   +0.829 ns        +0.505 ns
Class: Hilbert FIR                              +0.540 ns        +0.349 ns
Class: target update                            +2.929 ns        +1.976 ns
Class: next target                              +1.330 ns        +0.429 ns
Class: unwrap                                   +1.202 ns        +0.698 ns
Class: memory read half cycle                   +2.693 ns        +2.365 ns
Class: clock-gate enables                       +4.992 ns        +1.346 ns
ADC hold at ss, tt, ff                          +1.238, +0.733,  +0.974, +0.611,
                                                +0.445 ns        +0.375 ns
Hold into macro select, address, data at ff     +0.297 ns        +0.260 ns
Synthesized cells (sign-off's count)            23,597           23,582
Standard-cell area, final                       358,664 um2      348,478 um2
Utilization, floorplan and final                65.1%, 67.6%     65.1%, 67.3%
Wire length                                     1.803 m          1.816 m
clk_core insertion, oct and lidar               3.209, 3.190 ns  3.241, 3.221 ns
out_clk at its port, oct                        2.500 ns         2.500 ns
Macro clock pins, oct                           2.75 to 3.04 ns  2.93 to 3.21 ns
Legs                                            0.019 ns         0.020 ns
Skew                                            0.497 ns         0.452 ns
East outputs, last change and window            1.599, 0.355 ns  1.933, 0.370 ns
Static IR drop                                  0.37%            0.25%
DRC, LVS                                        0, clean         0, clean
Spares, clusters, farthest control cell         290, 29, 129.6   300, 30, 128.1 um
==============================================  ===============  ===============

The power falls by 39.1 mW (28%), 32.1 mW of it at the macro clock
pins. The downsizing took the classes of logic from about 0.5 to 0.8 ns
down to 0.35 to 0.5 ns, as meant, and the worst setup is still an ADC
input. The clock-gate enables lost most of their margin: the worst is
now a port gate's, whose clock pin arrives 0.4 ns early by design and
whose enable includes the core reset's fanout tree (21 cells deep), at
+1.346 ns. The macro pins arrive 0.17 ns later than in release 3.0,
within the window of the other sinks, which took 0.33 ns from the memory
read class and left insertion 0.26 ns inside its limit.

3. Clock report
===============

The project's clock report on the final layout with the sign-off's
parasitics passed every limit in oct and lidar at ss, tt and ff. It lists
the twenty gated macro pins: at ss in oct each gate's clock pin arrives
0.33 to 0.44 ns before its macro pin, and the macro pins lie 0.04 to
0.32 ns above the mean of the free sinks. The slowest clock-pin slew at
tt is 0.100 ns.

4. Gates, macro inputs and ADC window
=====================================

``make lowpower-paths`` also runs the gate report on the sign-off layout
and parasitics, one corner a session. The worst of each column is given
below, in ns; the report lists every macro.

======  =========  =========  ===============  ======================
Corner  ADC setup  ADC hold   Gate enables     Macro inputs, hold
======  =========  =========  ===============  ======================
ss      +0.208     +0.974     +1.346 setup     +0.719 (din, bank 4)
tt      +2.548     +0.611     +5.362 setup     +0.384 (addr, bank 6)
ff      +3.615     +0.375     +6.912 setup     +0.260 (addr, bank 6)
======  =========  =========  ===============  ======================

Every gate's enable holds at least +0.420 ns at ff. Against release
3.0's, the ADC window gained 0.036 ns of setup at ss and gave 0.070 ns of
hold at ff, and it stays inside both limits at every corner.

5. Not checked
==============

The SRAM's timing rests on its typical view, as in every release. The
kit's density rules were not run. The power is the sign-off's estimate
from the workload's activity on the final netlist, with the macro view's
clock-pin energy and the statement's fixed 6 mW per macro.
