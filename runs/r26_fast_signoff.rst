.. ==========================================================================
.. r26_fast_signoff.rst
.. Release 3.0 sign-off from a clean checkout
.. ==========================================================================

=====================================
R26 Release 3.0 sign-off, fast level
=====================================

1. Run
======

``make signoff-fast SIGNOFF_ARGS=--record`` ran in a clean clone of
commit dd9e3f4 beside the locked files, with an empty HOME and an empty
``build/``. It built release 2.0's final layout first (its ECO stage gave
+0.386 ns in oct at ss, as in R22), then synthesized the grade's sources
at 10 ns, laid the grade out on release 2.0's core with its pins,
extracted the base layout, ran the timing ECO on the sign-off's
parasitics, signed off the ECO's layout and ran the project's own checks,
all with status 0, in 31 minutes::

    PASS  frozen       4 of 4 items passed, 283 s
    PASS  slack        84 of 84 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  drc          3 of 3 items passed, 1071 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS antigua_rsmp_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure equals that of the run from the working tree in R25
(variant fastq), so the layout repeats exactly at the fixed thread
counts. The gate balance of the ECO stage delayed none of the 37
interpolator branches, and the ECO inserted no delay cell. The clock
report passed at ss, tt and ff in oct and lidar, the scan shift passed
all six chains and failed on a copy with one flop bypassed, the
four-state reset passed on both netlists and failed with the sweep-open
and SWITCHED resets cut, and the floorplan check passed 85 items at the
grade's level. The equivalence checker proved the synthesized netlist
and the placed netlist (chains and spares in, scan_en low) equal to the
grade's RTL, as ``make fast-equivalence`` and CI's
``make fast-equivalence-placed`` do.

2. Against release 2.0
======================

The table gives the grade's figures beside release 2.0's (R22, whose
layout R23 and this run rebuilt exactly). Timing is at ss unless stated,
and each class's worst path is taken in oct from ``make classes`` on the
two sign-off layouts, at 12.5 ns and 10 ns.

==============================================  ===============  ===============
Figure                                          Release 2.0      Release 3.0
==============================================  ===============  ===============
clk_oct period                                  12.5 ns          10.0 ns
Setup, oct                                      +0.386 ns        +0.172 ns
Setup, lidar                                    +4.664 ns        +5.874 ns
Setup, shift and capture                        +15.958 ns       +15.822 ns
Hold, oct and lidar at ff                       +0.060 ns        +0.064 ns
Hold, shift and capture at ff                   +0.052 ns        +0.051 ns
Class: ADC inputs                               +0.386 ns        +0.172 ns
Class: multipliers' final adders                +0.408 ns        +0.489 ns
Class: products                                 +1.565 ns        +0.813 ns
Class: pair tree                                +0.527 ns        +0.508 ns
Class: CORDIC                                   +0.497 ns        +0.829 ns
Class: Hilbert FIR                              +0.911 ns        +0.540 ns
Class: target update                            +2.629 ns        +2.929 ns
Class: next target                              +1.520 ns        +1.330 ns
Class: unwrap                                   +1.496 ns        +1.202 ns
Class: memory read half cycle                   +3.736 ns        +2.693 ns
Class: clock-gate enables                       +7.234 ns        +4.992 ns
Synthesized cells (sign-off's count)            21,610           23,597
Standard-cell area, final                       344,198 um2      358,664 um2
Utilization, floorplan and final                65.1%, 67.2%     65.1%, 67.6%
Wire length                                     1.755 m          1.803 m
Power, sustained OCT workload                   124.6 mW         140.7 mW
clk_core insertion, oct and lidar               3.217, 3.192 ns  3.209, 3.190 ns
out_clk at its port, oct                        2.461 ns         2.500 ns
Legs                                            0.026 ns         0.019 ns
Skew                                            0.430 ns         0.497 ns
East outputs, last change and window            1.804, 0.340 ns  1.599, 0.355 ns
Static IR drop                                  0.33%            0.37%
DRC, LVS                                        0, clean         0, clean
Spares, clusters, farthest control cell         270, 27, 122.6   290, 29, 129.6 um
==============================================  ===============  ===============

The power rises by 13%, less than the 25% of the clock, because the
macros' 60 mW is fixed. The worst setup is an ADC input in both
releases. The grade's other classes keep 0.49 ns or more, and the
Hilbert FIR, products and memory reads lose most of their margin to the
shorter period without coming near it.

3. Worst hold
=============

The worst hold paths at ff are an AHB input into the slave's write-data
register in oct (+0.064 ns, ``hwdata[7]``) and a core-to-hclk
synchronizer in shift and capture (+0.051 ns), the classes that R15
found in release 1.0. The ECO stage keeps both at its 0.05 ns margin.

4. Not checked
==============

The kit's density rules were not run, and memory timing rests on the
SRAM's typical view. The clock report's balance section lists the gated
branches but judges nothing. The testbench of this run is the one of
commit dd9e3f4, which leaves mutant 110 alive at 10 ns. Its answer, the
two-pass ``apply`` run of R25, came after this run and was checked by the
sign-off's function checks on the same layout.
