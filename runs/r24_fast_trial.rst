.. ==========================================================================
.. r24_fast_trial.rst
.. First placed trial of the 100 MHz grade, by path class
.. ==========================================================================

=============================================
R24 100 MHz grade: first trial by path class
=============================================

1. Run
======

Release 1.1's sources, unchanged, were synthesized against the grade's
constraints (``constraints/fast/oct.sdc``: clk_oct at 10.0 ns, 0.30 ns
setup uncertainty, ADC inputs at 4.0 ns) and laid out on release 2.0's
core with the grade's settings (``flow/fast.mk``), with scan flops, clock
gates, 5% OCV and the uncertainty in. The run went on to routing and to
the sign-off's extraction and timing of that base layout, without the ECO
stage, so that each class was seen with extracted parasitics too. The
floorplan log gives the starting utilization of the given core::

    Outline: given core width, starting utilization 65.13%
    Outline: core 3064.06 x 1104.32 um, die 3084.30 x 1126.08 um, 2.77 to one

Synthesis at 10 ns gave 23,607 cells (21,620 at 12.5 ns for release 2.0)
and 264,636 um2 of standard cells (260,487 um2), with 5,099 registers in
both. The synthesis tool builds every sum from the clock, small where
there is time and wide where there is none, so the multipliers' final
adders, the pair tree, the CORDIC iterations and the search loops came out
as carry networks sized for 10 ns rather than as the ripple chains of
12.5 ns (R15).

2. Paths by class
=================

The table gives the worst setup slack of each class in oct at ss, in ns,
from ``flow/report_classes.tcl`` after placement (ideal clocks) and after
the clock tree and its repair (propagated clocks, placement estimate),
and from the sign-off's timing of the routed trial. The target update is
the one-cycle compare of the target loop, and the next target its adder.

================  =========  ==========  ========  =====================================================
Class             Placement  Clock tree  Routed    Worst path after the clock tree
================  =========  ==========  ========  =====================================================
ADC inputs        +4.552     +0.390      +0.478    adc_beat0[13] to u_capture.beat0_pin[13]
Memory read       +3.071     +2.659      -         bank 5 dout1[16] to u_history.bank_rdata[176]
Gate enables      +5.441     +4.508      -         host_addr[8] to the coefficient port gate
Multipliers       +0.235     +0.468      +0.411    bank 2 ch 1 sum_q[0] to low_q[15]
Products          +0.344     +0.476      +0.411    bank 5 coefficient[11] to ch 1 sum_q[19]
Pair tree         +0.433     +0.460      +0.414    bank 1 ch 1 low_q[0] to pair 0 low_q[16]
CORDIC            +0.182     +0.487      -         u_cordic.y[9][17] to y[10][17]
Hilbert FIR       +0.489     +0.476      +0.471    window[16][0] to difference[1][12]
Target update     +1.895     +2.438      -         target[2] to target[8] (enable)
Next target       +0.892     +0.505      -         full_take to target_next[31]
Unwrap            +1.130     +0.730      -         delta[1] to low_sum[15]
Rounding          +1.616     +1.574      -         total_low[1][15] to y_data[27]
East outputs      +2.677     +2.110      -         out_data[20]
================  =========  ==========  ========  =====================================================

A dash in the routed column means that the class has no path among the
ten worst of the sign-off's report (``make fast-paths`` on the trial), all
of which lie between +0.411 and +0.478 ns. The trial signed off in every
mode and corner for slack, electrical rules, constraints and clocks
(``signoff run ... --only slack,electrical,sdc,clocks,constrained -D
variant=fast``: 84 of 84 slack items passed). The worst hold was +0.055 ns
in oct at ff, on scan inputs of the core side.

3. Outcome
==========

No class missed. The worst setup after the clock tree, +0.390 ns, is
within 5% of the period on the side that passes, so no class calls for a
faster adder or a register stage, and release 1.1's RTL is kept as it is
for the grade. The latency stays at 58 cycles. Two classes still need
work of their own:

* The ADC inputs met setup only because the flow's hold repair happened
  to leave less padding than at 12.5 ns. Their padding is designed
  instead (R25).
* The capture registers of the worst multiplier and pair-tree paths sit
  on gated branches that arrive 0.1 to 0.4 ns before the launching ones
  (launch 3.269 ns, capture 2.911 ns on the worst path), which is the
  skew that R15 found at 80 MHz.

The clock-gate enables are not close: the interpolator's gates see their
enables from registers on the free branches, and the worst gate enable
path, which lies in the AHB coefficient port, has +4.5 ns.
