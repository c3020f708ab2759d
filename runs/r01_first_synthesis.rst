.. ==========================================================================
.. r01_first_synthesis.rst
.. First synthesis of the full RTL, TAPS chosen
.. ==========================================================================

===================================
R01 First synthesis and TAPS choice
===================================

1. Run
======

The full RTL (commit 43e2c2b, all units) was synthesized at the slow
corner (ss, 1.60 V, 100 C) with the oct-mode constraints, at each accepted
value of TAPS, by ``make synth`` with TAPS set on the command line. The
synthesis log's summary line for eight taps reads::

    21588 cells, 5094 of them registers, area 2167627.8; the clock of
    12.50 ns is met with 0.18 ns to spare, by an estimate of the layout

The area figure includes the ten macros.

2. Results
==========

The cell counts are given below, with the interpolator's share from its
unit synthesis.

======  ======  =========  ===================  ====================
TAPS    Cells   Registers  Interpolator cells   Setup estimate, ss
======  ======  =========  ===================  ====================
8       21,588  5,094      14,046               met, 0.18 ns spare
7       20,342  5,068      12,445               met
6       18,596  4,776      10,634               met
======  ======  =========  ===================  ====================

3. Decision
===========

TAPS is set to 8, the value nearest 38,000 cells. Every accepted value
lands far below the specification's figure of about 38,000, by 43% at
eight taps. No logic was added or removed to move the count. The unit
estimates of the plan (32,000) were high for the FIR, CORDIC and
interpolator, which synthesis maps to fewer cells than a gate count of
adders suggests.

The smaller netlist changes the outline. At 45% utilization the core is
(0.26 + 1.907) / 0.45, about 4.82 mm2, so the central channel is lower
than planned. The outline is derived in the specification, section 6.1.

4. Not checked
==============

The count is taken from the synthesis log only. Placed cell area, repair
buffers and scan flops are not in it.
