.. ==========================================================================
.. r17_release.rst
.. Release 1.0 sign-off from a clean checkout
.. ==========================================================================

======================================
R17 Release 1.0, from a clean checkout
======================================

1. Run
======

Commit 803210a ("Release 1.0") was cloned beside the locked limits, with
an empty HOME and an empty ``build/``, and ``make signoff
SIGNOFF_ARGS=--release`` then ``make views -j3`` ran in the clone. The
two took 31 minutes together (real time), on the machine's 15 cores
with other work beside them. The sign-off applied the release bars:
nothing in signoff/pending, the lock compared, and every figure within
the record's tolerance of runs/signoff.csv. Its last lines read::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_samples_per_cycle=1 bench_cycles=9333 synth_cells=21329
    die_area_um2=5.0018e+06 core_area_um2=4.8828e+06 cell_area_um2=3.5139e+05
    wire_length_um=1.976e+06 power_mw=126.6 period_ns=12.5
    setup_slack_ns=0.49101 hold_slack_ns=0.057009 ...
    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The project's checks then passed: the clock report in both modes at
ss, tt and ff, the shift simulation through all six chains (``6 passed,
0 failed``, with its broken copy failing), the reset simulation on the
synthesized and final netlists (``xcheck: 7 passed, 0 failed`` each,
with the cut copy failing) and the floorplan check (``78 passed, 0
failed``). ``make`` ended with status 0 for both targets, and the views
check ends::

    views_compare: 12 modes and corners within tolerance
    PASS: every mode and corner within tolerance

2. Results
==========

Every figure of the sign-off equals that of R16, which the README's
table carries, so the layout rebuilt exactly from the committed files.
The table compares the main ones.

=====================================  ================  ================
Figure                                 README (R16)      R17
=====================================  ================  ================
Setup, oct, ss                         +0.491 ns         +0.491 ns
Hold, worst mode and corner            +0.057 ns         +0.057 ns
Die area                               5,001,777 um2     5,001,777 um2
Cell area                              351,392 um2       351,392 um2
Wire length                            1.976 m           1.976 m
Power on the workload                  126.6 mW          126.6 mW
Synthesized cells                      21,329            21,329
Throughput                             1.0               1.0
=====================================  ================  ================

The ECO stage made the same single swap of an hclk delay cell and
rerouted the same two nets as in R16.

3. Not checked
==============

Memory timing rests on the SRAM's typical view and is an estimate. The
kit's density rules were not run. The shift simulation runs on the
placed netlist, and the views check runs in the layout tool that wrote
the views. CI, which runs on every landing, does not repeat this run.
