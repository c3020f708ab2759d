.. ==========================================================================
.. r28_power_table.rst
.. Where release 3.0's power goes, and its macro clock pins
.. ==========================================================================

==============================================
R28 Power grade: release 3.0's power by group
==============================================

1. Source
=========

The power report of release 3.0 is the one of the release run R27
(commit 58871da, ``make signoff-fast SIGNOFF_ARGS=--release``), with the
sign-off's extracted parasitics at tt and the sustained OCT workload at
10 ns. ``scripts/power_groups.py`` groups the sign-off's instance report
(``power/instances.tsv``) and splits each macro's Liberty power between
its two clock pins by their transition rates in the workload's activity.
The instance report sums to 80.669 mW, and the fixed 6 mW of each macro
brings it to the sign-off's 140.669 mW exactly.

2. Groups
=========

The table below gives release 3.0's power by group. Every one of the
twenty macro ports is clocked on every cycle, so each costs the same
1.918 mW, selected or not.

======================================  ======  ========
Group                                   Count   mW
======================================  ======  ========
Macros, fixed share (6 mW each)         10      60.000
Macro clock pins, history (16 ports)            30.686
Macro clock pins, coefficients (4)               7.672
Macro switching and leakage             10       0.181
Clock tree buffers, inverters, delays   571     10.314
Clock mux cells                         2        0.024
Clock gates                             40       0.265
Registers, Hilbert                      805      4.837
Registers, CORDIC                       784      4.267
Registers, search                       536      2.687
Registers, history read                 224      1.172
Registers, interpolator                 2262     2.680
Registers, capture                      97       0.624
Registers, output, AHB, mux, resets     450      1.054
Logic, synthesized                      18610    7.637
Logic, repair and port buffers          5228     6.274
Logic, ADC input delay cells            258      0.296
Total                                           140.669
======================================  ======  ========

The plan's figures group a few cells differently: it counts the enable
flops of the search and AHB units (1.01 mW) with logic, the macros'
switching and leakage with their clock pins, and the clock cells on data
paths (ADC padding and hold buffers, 0.375 mW) with the clock tree. The
totals agree.

3. Macro clock pins
===================

The gate that release 4.0 puts ahead of each macro port must not move
the macro pin. The arrivals of release 3.0's macro clock pins in oct, by
the clock report on the final layout with the sign-off's parasitics
(mean of early and late), are listed below in ns, beside the earliest,
mean and latest sink of clk_core.

==========================  ======  ======  ======  ======  ======  ======
Macro                       ss clk0 ss clk1 tt clk0 tt clk1 ff clk0 ff clk1
==========================  ======  ======  ======  ======  ======  ======
u_hist_bank0                2.968   3.015   1.631   1.658   1.086   1.103
u_hist_bank1                3.024   3.017   1.664   1.657   1.107   1.100
u_hist_bank2                2.762   2.879   1.554   1.617   1.042   1.084
u_hist_bank3                2.886   2.772   1.622   1.562   1.087   1.047
u_hist_bank4                2.932   3.010   1.613   1.653   1.073   1.099
u_hist_bank5                3.016   3.021   1.657   1.659   1.101   1.101
u_hist_bank6                2.826   2.874   1.587   1.616   1.061   1.083
u_hist_bank7                2.880   2.747   1.620   1.549   1.086   1.038
u_coef_ram0                 3.024   2.758   1.662   1.552   1.104   1.040
u_coef_ram1                 3.035   2.822   1.666   1.584   1.106   1.059
earliest sink               2.711           1.514           1.009
mean sink                   2.869           1.596           1.063
latest sink                 3.209           1.783           1.179
==========================  ======  ======  ======  ======  ======  ======

A gate of 0.32 to 0.45 ns at ss placed on top of these arrivals would
put the latest macro pin near 3.5 ns and the skew near 0.8 ns, so each
gate's clock pin must arrive earlier than the free sinks by the gate's
own delay.

4. What the gates can recover
=============================

On the workload a history bank is written one cycle in eight and every
other port is selected in 18.8% of the cycles (the read valid). Clocked
on those cycles alone, the twenty ports would cost about 6.2 mW in place
of 38.4 mW. The history read registers (1.17 mW) are clocked in 18.8% of
the cycles too.
