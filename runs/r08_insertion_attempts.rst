.. ==========================================================================
.. r08_insertion_attempts.rst
.. clk_core insertion on the routed layout against 3.5 ns
.. ==========================================================================

===========================================
R08 clk_core insertion on the routed layout
===========================================

1. Run
======

The project's clock report (``make clock-final``) was run on the routed
layout of R07 with the sign-off's extracted parasitics of each corner, in
oct and lidar mode. Two further trees were built in a scratch work folder
from the same netlist and judged the same way.

2. Results
==========

The routed layout meets every clock target but the insertion at ss, which
it misses by 61 ps in oct mode and 38 ps in lidar mode. The report's
lines for oct at ss read::

    latest sink                                       3.561      3.500  FAIL
    out_clk port                                      3.022      3.500  pass
    skew, latest less earliest                        0.472      0.600  pass
    out_ window                                       0.299      1.000  pass

The figures at each corner are given below, in ns.

======  ======  ========  ======  =======  =====  =====  ===========
Mode    Corner  Earliest  Latest  out_clk  Skew   Legs   Window     
======  ======  ========  ======  =======  =====  =====  ===========
oct     ss      3.090     3.561   3.022    0.472  n/a    0.299
oct     tt      1.723     2.102   1.791    0.379  n/a    0.123
oct     ff      1.169     1.462   1.256    0.292  n/a    0.074
lidar   ss      3.066     3.538   2.998    0.472  0.024  0.299
lidar   tt      1.711     2.090   1.779    0.379  0.012  0.123
lidar   ff      1.162     1.455   1.248    0.293  0.007  0.074
======  ======  ========  ======  =======  =====  =====  ===========

Clock-pin slew at tt is 0.122 ns against 0.150 ns. The last output bit
settles 1.79 ns after the out_clk edge at ss, against 5.625 ns.

3. Attempts
===========

The attempts on the insertion limit are given below, latest sink at ss
in oct mode.

===  =================================================  ==============  ========
No.  Tree                                               Stage judged    Latest
===  =================================================  ==============  ========
1    Tree builder's H-tree, clkbuf_4 to 16 (R03)        clock tree      4.857
2    Inverter trunk at 20, 1,750 and 3,400 um, slice    clock tree      3.229
     taps, gate lines, balancing (this layout)          routed          3.561
3    As 2, with the 15 single-load buffers of the tap   routed          3.606
     trees removed
4    As 2, with a four-stage trunk at 20, 1,150, 2,300  clock tree      3.621
     and 3,450 um
===  =================================================  ==============  ========

4. Diagnosis
============

The routed tree is about 0.33 ns later than the clock-tree stage's
estimate, because the clock nets are routed longer than their Steiner
estimates and the trunk's second and third stages each drive about
0.4 pF and 0.2 pF at a 0.41 ns input slew, taking 0.77 and 0.65 ns. The
latest sinks are the history read registers and the output registers at
the east end, four levels below their tap. Removing the single-load
levels (attempt 3) moved the latest sink to the output registers without
lowering it, because the balance step then delayed the early branches.
A fourth trunk stage (attempt 4) added a stage delay that its lighter
loads did not win back, and its global route overflowed one edge.

A fifth attempt kept the trunk at single width with double spacing,
since its wire resistance is negligible and the double width only added
load. It meets the limit on the routed layout (3.291 ns, R10).
