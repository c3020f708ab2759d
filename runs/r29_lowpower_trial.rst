.. ==========================================================================
.. r29_lowpower_trial.rst
.. First synthesis, placement and tree trial of the power grade
.. ==========================================================================

=================================================
R29 Power grade: first placed trial and its bench
=================================================

1. Sources and bench
====================

``eco/power.patch`` on release 3.0's sources (``make lowpower-src``) puts
one clock gate ahead of each of the twenty macro ports, enabled by the
port's own select, eight gates ahead of the history read registers,
enabled by the read valid of the cycle before, and gates on the search
unit's sweep settings, its point count and the six stages of the fraction
divider. The bench gains its own SRAM model, which behaves as the kit's
and counts every macro clock edge.

All twelve runs passed at ``+period_ns=10`` on the patched RTL. The
workload run counted 12,760 edges at the history write ports, 19,200 at
the history read ports and 4,928 and 4,800 at the coefficient ports, none
at a port that was not selected. The check was seen to fail twice, on
release 3.0's RTL, where every port is clocked every cycle, and on a copy
of the patched RTL with one port-1 gate enabled by a constant 1. Both
failed all twelve runs at the first judged edge::

    [225.00 ns] %Error: rsmp_tb_sram.sv:93: ... u_history.u_hist_bank0.u_macro: port 1 clocked with csb1 high at 225.00 ns

The sign-off's function checks on the patched sources
(``--only lock,design,bench,coverage,mutants``) passed lock, design,
bench and coverage. Lint gave the same 49 warnings as release 3.0's RTL.

2. Synthesis and placement
==========================

Synthesis at 10 ns gave 23,592 cells and 5,100 registers (release 3.0:
23,607 and 5,099), with 73 clock gates in place of 37. The synthesized
netlist is equivalent to the patched RTL (``make lowpower-equivalence``).
The port-gate script placed every gate in the first free site beside its
macro's clock pin, 14 to 20 um away, clk0 in the outer channel and clk1
at the central channel's edge.

3. Tree trial
=============

The trunk script found 53 gates with registers behind them and 20 port
gates, and hung the port gates on six taps of their own. The balance
step delayed five of them by 0.20 to 0.84 ns, so that the macro pins
land among the other sinks. The clock report on the tree stage's
database (placement estimate) gave, in oct at ss:

=========================================  ==============  ==============
Figure at ss, oct                          Release 3.0     This trial
=========================================  ==============  ==============
Earliest sink                              2.711 ns        2.758 ns
Latest sink (limit 3.5 ns)                 3.209 ns        3.195 ns
Skew, macro pins included (limit 0.6 ns)   0.497 ns        0.437 ns
Macro clock pins                           2.75 to 3.04    2.76 to 3.08
out_clk port                               2.500 ns        2.569 ns
East outputs, last change, window          1.599, 0.355    1.655, 0.315
=========================================  ==============  ==============

Release 3.0's figures are those of its final layout with extracted
parasitics (R28), so the comparison is a guide. The gate's own clock pin
arrives 0.34 to 0.43 ns before its macro pin. At ff the skew was
0.189 ns. At tt the report failed one limit::

    clock pin slew                                    0.159      0.150  FAIL
    The slowest is at u_interp.u_coef_ram0.u_macro/clk1.

The netlist's sdlclkp_1 drives that pin from the farthest site, 20 um
away. The port-gate script now swaps every port gate to sdlclkp_2
(``PORT_GATE_CELL``), which R31 shows within the limit.

4. Classes, gates, macro inputs and ADC window
==============================================

The class table of the tree stage (``make lowpower-trial-report``,
placement estimate, oct at ss) is given below beside R26's, which was
taken on release 3.0's final layout.

=========================  ============  ============
Class                      R26           This trial
=========================  ============  ============
ADC inputs                 +0.172 ns     +0.138 ns
Multipliers' final adders  +0.489 ns     +0.356 ns
Products                   +0.813 ns     +0.325 ns
Pair tree                  +0.508 ns     +0.388 ns
CORDIC                     +0.829 ns     +0.394 ns
Hilbert FIR                +0.540 ns     +0.389 ns
Target update              +2.929 ns     +2.387 ns
Next target                +1.330 ns     +0.414 ns
Unwrap                     +1.202 ns     +0.431 ns
Memory read half cycle     +2.693 ns     +2.614 ns
Clock-gate enables         +4.992 ns     +3.683 ns
=========================  ============  ============

The tree stage's repair aims at 0.45 ns by its estimate, so most classes
sit near that figure before routing. The worst gate enable is now a port
gate's (history bank 0 port 0, whose enable includes the core reset).
The same report at each corner gave the window and the hold into the
macros' inputs:

======  =========  =========  ===============  ===================
Corner  ADC setup  ADC hold   Gate enables     Macro inputs, hold
======  =========  =========  ===============  ===================
ss      +0.138     +0.872     +3.683 setup     +0.955 (din, bank 4)
tt      +2.526     +0.507     +6.460 setup     +0.545 (din, bank 4)
ff      +3.594     +0.271     +7.523 setup     +0.363 (addr, bank 6)
======  =========  =========  ===============  ===================

Hold into every macro's select, address and data pins keeps at least
0.36 ns at ff, where release 3.0's final layout kept 0.30 ns (the same
report on R27's sign-off layout and parasitics).
