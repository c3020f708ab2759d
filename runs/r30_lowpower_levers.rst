.. ==========================================================================
.. r30_lowpower_levers.rst
.. Power levers of the grade, each before and after
.. ==========================================================================

=====================================
R30 Power grade: the levers, one by one
=====================================

1. Gates
========

The first layout with the gates (R29's tree, routed without the timing
ECO, variant ``lowpower_gates``) was given to the sign-off's power check
alone (``--only power``), with the patched bench's workload on its
netlist and extracted parasitics. It gave 102.40 mW against release 3.0's
140.67 mW. The table groups both by ``scripts/power_groups.py``.

=======================================  ==========  ==========  ========
Group                                    R28 (3.0)   Gates       Change
=======================================  ==========  ==========  ========
Macros, fixed share                      60.000      60.000      0
Macro clock pins, history                30.686      4.795       -25.891
Macro clock pins, coefficients           7.672       1.459       -6.212
Macro switching and leakage              0.181       0.183       +0.002
Clock tree                               10.314      8.945       -1.369
Clock gates (37, then 73)                0.265       0.454       +0.189
Registers, search                        2.687       1.561       -1.126
Registers, history read                  1.172       0.228       -0.944
Registers, other units                   13.462      13.639      +0.177
Logic, synthesized                       7.637       5.777       -1.860
Logic, repair and port buffers           6.274       5.035       -1.239
Logic, ADC padding and mux cells         0.320       0.323       +0.003
Total                                    140.669     102.400     -38.269
=======================================  ==========  ==========  ========

The twenty ports now cost 6.25 mW, as the select rates predict (R28,
section 4). The clock tree lost 1.37 mW because its taps no longer drive
the macro pins, which the port gates now drive. The search unit's
registers and the logic behind them lost 3 mW, since the divider and the
count hold between events.

2. Power recovery
=================

The repair's own recovery (``repair_timing -recover_power 100``) resized
no cell on the tree stage's database. It aimed at 0.30 ns with a margin of
0.15 ns, found the ADC inputs at +0.170 ns, below that, and gave nothing
away. With the margin at 0 (aim 0.15 ns) and with the ADC inputs taken
out of view in a trial session (wns +0.325 ns), it still resized no cell.
``flow/power_recovery.tcl`` therefore downsizes by script: every cell of
logic, register included, whose paths keep more than 0.15 ns in oct at
ss is tried one size down, most slack first, and kept there only if its
paths still meet 0.15 ns and its output slew stays within 0.5 ns. Clock
cells, gates, port cells, the ADC padding and dont_touch cells are left.
On the tree stage's database it took three passes:

    power_recovery: pass 1, 5171 cells tried, 3183 downsized
    power_recovery: pass 2, 3579 cells tried, 314 downsized
    power_recovery: pass 3, 3497 cells tried, 22 downsized
    power_recovery: cell area 2275470 um2 before, 2268467 um2 after

The worst setup in oct at ss went from +0.170 to +0.150 ns, hold did not
move. To judge each lever at the same stage, the tree stage's database of
each variant was timed at tt with the placement estimate, the gates run's
workload activity and the sign-off's SRAM power view, without the fixed
60 mW:

=========================  ==========  ==========  ==========  ==========
Variant                    Registers   Logic       Clock       Total
=========================  ==========  ==========  ==========  ==========
Gates                      15.461      10.488      10.304      42.698
Gates, recovery            15.385      10.140      10.298      42.268
Gates, recovery, tree      15.396      10.199      10.091      42.131
=========================  ==========  ==========  ==========  ==========

The recovery gave 0.43 mW, most of it in logic. Little logic was left to
give: the repair had upsized 4,860 cells to its 0.45 ns aim, and most of
the rest is already at the smallest size.

3. Clock tree buffers
=====================

The tree builder's leaf buffers were clkbuf_16 in release 3.0 (157 of
them, 5.4 mW of its 10.3 mW of tree). With clkbuf_4 and clkbuf_8 alone
(``CTS_BUF_LIST``) the trial tree kept its skew (0.433 against 0.437 ns)
and its latest sink moved from 3.195 to 3.210 ns at ss. The tree's power
fell by 0.21 mW, and the total by 0.14 mW after the repair's other
moves. The gated branches (clkinv_16 roots, clkinv_8 leaves) carry the
latest sinks, 0.3 ns inside the insertion limit, and were left as they
are.

4. Routing
==========

The first routing after the recovery overflowed two gcell edges by one
track each::

    violation type: Vertical congestion
      srcs: ... net:clk_port_tap_1 ... net:u_ahb.coef_rdata\[21\] ...
      comment: capacity:13 usage:14 congestion:1
      bbox = (379.5000, 690.0000) - (386.4000, 696.9000)

Both lie at the west edge of the north row, 17 to 31 um above its
corner, just beyond the soft blockage of release 2.0 (20 um either side
of the row edge). The feed of the first column's outer port gates climbs
past the macro there through the AHB logic. The placer is now kept out
40 um either side of the row edges (``MACRO_WEST_MOUTH = 40 40``).
The layout of R31 routed with no overflow.
