.. ==========================================================================
.. r25_fast_padding.rst
.. ADC padding, frozen pins and first full sign-off of the grade
.. ==========================================================================

=====================================================
R25 100 MHz grade: ADC padding and first sign-off
=====================================================

1. ADC padding
==============

The delay from each ADC pin to its capture register must outlast the
capture clock's insertion at every corner and stay under about 5.3 ns at
ss. The candidate cells were timed from the kit's Liberty, each driving a
copy of itself and 3 fF of wire. Their delay ratio from ss to ff is given
below beside that of the clock tree's cells.

====================  ======  ======  ======  =====
Cell                  ss ns   tt ns   ff ns   ss/ff
====================  ======  ======  ======  =====
clkdlybuf4s50_1       0.797   0.468   0.311   2.56
clkdlybuf4s18_1       0.387   0.210   0.140   2.76
clkbuf_2              0.183   0.100   0.067   2.75
clkdlybuf4s25_1       0.504   0.265   0.174   2.90
dlygate4sd3_1         1.134   0.564   0.382   2.97
dlymetal6s6s_1        0.63    -       -       3.14
clkbuf_16 (tree)      -       -       -       2.43
clkinv_16 (trunk)     -       -       -       2.31
sdlclkp_4 (gates)     -       -       -       2.76
====================  ======  ======  ======  =====

The capture registers' insertion scaled by 2.60 from ss to ff in the
placed trial, and clkdlybuf4s50_1 is the only cell near it with matched
rise and fall. Five of them and a clkdlybuf4s18_1 give about 4.2 ns at
ss. A chain ending in clkbuf_2 instead gave +0.41 ns of setup but only
+0.17 ns of hold at ff after the clock tree, so the longer one was kept.
The trial after the clock tree (placement estimate, each corner in a
session of its own) gave the window of the specification, section 11.4,
with ADC setup at ss +0.303 ns and hold at ff +0.294 ns. The flow's hold
repair added no cell on these nets.

2. Frozen pins
==============

The first full run with the padding (variant fastr) passed every check of
the sign-off but frozen::

    fail pins: 139 changes: adc_beat0[0] (was met3 0.0 455.79 0.8 456.09, is met3 0.0 451.71 0.8 452.01), ...
    fail pin_order: 93 changes: ...

The flow places the pins again after global placement, inside the edge
regions of ``flow/pins.tcl``, and follows the netlist, so the padding
moved the ADC pins and the rest followed. The grade's footprint script
(``flow/pins_given.tcl``) now copies every signal pin from release 2.0's
placed DEF and fixes it, so that the placer leaves it. The grade's placed
DEF then holds release 2.0's pins exactly, and frozen passed 4 of 4.

3. Full sign-off
================

The next run (variant fastq, the grade's settings as committed in
63287a5 with the ADC chain of section 1) gave 30 passed checks and one
error, the record, because ``runs/signoff.csv`` had no row for the level
yet::

    PASS  frozen       4 of 4 items passed, 324 s
    PASS  slack        84 of 84 items passed, 835 s
    PASS  drc          3 of 3 items passed, 1410 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL antigua_rsmp_fast (not signed off): 30 passed; failed: record

Its worst setup in oct at ss, +0.172 ns, was an ADC input. The capture
registers came out 0.3 ns earlier than in the trial, at 2.59 ns, while
the tree's latest sink stayed at 3.21 ns, so the window moved toward
setup. The window on the routed layout, from the sign-off's parasitics,
is given below in ns.

======  ===========  ==========
Corner  ADC setup    ADC hold
======  ===========  ==========
ss      +0.172       +1.238
tt      +2.536       +0.733
ff      +3.611       +0.445
======  ===========  ==========

A chain ending in clkbuf_2 would centre this window (about +0.37 ns
each side), but the run with it (variant fastb) stopped in placement,
because the spare script found no free point within 125 um of a control
cell at (536.8, 803.5) in the north outer channel. The committed chain
was kept, and the stop is listed as a weakness of the spare script: a
small change of the netlist can move a control cell where no cluster
fits.

4. Gated branches
=================

The balance step of the ECO stage (``flow/eco_gates.tcl``) was first run
on the R24 layout. It delayed one of 37 interpolator branches (bank 4
partial products, a clkbuf_2 ahead of its gate), and the worst oct setup
at ss went from +0.409 to +0.413 ns. The worst interpolator path then
ended on the tree's latest branch (pair 1, launch side 0.138 ns), so no
cell could move it further. On the fastq layout the step measured every
branch with the sign-off's parasitics and delayed none: the worst path
that an interpolator branch captures had +0.489 ns, and its gate shares
the gate line's clock net with 17 other gates. The clock report now lists
every gate's branch against the mean of the free sinks.

5. Spares reach
===============

On the first final DEF the floorplan check failed::

    FAIL  every control register and decode output within 150 um of a spare cluster
          (328 registers, 151 decode outputs, farthest 199.9 um (rebuffer1660 to cluster 7), 3 beyond)

The three cells were inverters that timing repair had put in pairs ahead
of AHB registers (rebuffer1660, an inv_2 ahead of ``u_ahb.coef_rdata[8]``),
so they carry a decode output without being one, as the repair buffers
that the check already leaves out. The check now leaves out inverters
that the repair names itself. The grade then passes with the farthest
control cell 129.6 um from a cluster, and release 1.0's DEF still fails.

6. Mutants
==========

At 10 ns the testbench left three control mutants alive. Mutants 104 and
108 also survive at 12.5 ns and change no output (R06). Mutant 110
(``apply_raise`` without ``~apply_ack_seen``) raises a new APPLY request
while the old acknowledge is still seen. It is caught at 12.5 ns by an
APPLY train of the ``apply`` test, and at 10 ns no train reached the
window. The bars passed (30 of 30 and 17 of 20), and the mutant was
answered with a better test.

The acknowledge falls at the core two clk_core edges after the request,
counted from the first core edge after the hclk edge that drops the
request. Against hclk (25 ns) that gap is 0.6 or 5.6 ns at 10 ns,
depending on the phase, and the slave then sees the acknowledge for two
or three hclk cycles. Only the three-cycle case lets the mutant's early
request be seen. The ``apply`` test's sweep starts lie 5,000 ns apart at
10 ns, a whole number of 50 ns patterns, so every train of the run fell
at the two-cycle phase. The grade's bench now streams the case twice,
the second pass enabled an odd number of hclk cycles after the first, and
checks that each pass had an APPLY accepted in the first free hclk cycle
and that the passes lie at both phases.

With the mutant built by hand, the ``apply`` run fails at both periods::

    BENCH FAIL 148215.40 ns  APPLY train at 1540: 2 writes accepted, expected one    (10 ns, pass 2)
    BENCH FAIL 124315.40 ns  APPLY train at 2040: 2 writes accepted, expected one    (12.5 ns)

The sign-off's function checks, rerun with the new patch on the fastq
layout (``--only lock,design,bench,coverage,mutants,gatesim``), passed
with mutants 104 and 108 as the only survivors (30 of 30, 18 of 20), and
every run passed on the synthesized and the final netlist at 10 ns. The
coverage check stands in for the window, which cannot be seen at the
ports, and holds only for periods that repeat against hclk every 50 ns.
