.. ==========================================================================
.. r20_release_1_1.rst
.. Release 1.1 and release 1.0 from a clean checkout
.. ==========================================================================

=======================================================
R20 Release 1.1 and release 1.0, from a clean checkout
=======================================================

1. Run
======

Commit 3d5b2c5 ("Release 1.1", tag release-1.1) was cloned beside the
locked files, with an empty HOME, an empty ``build/`` and neither
PDK_ROOT nor FLOW_HOME in the environment. In the clone, ``make signoff
SIGNOFF_ARGS=--release``, ``make views -j3``, ``make signoff-switched
SIGNOFF_ARGS=--release`` and ``make views-switched -j3`` ran one after
the other in 60 minutes, on the machine's 15 cores with a CI run beside
them for the first 15. Every make ended with status 0. The last lines of
the two sign-offs read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 468 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults

The release bars applied to both: nothing in signoff/pending, the lock
compared, and every figure within the record's tolerance of
runs/signoff.csv (release 1.0 from R16, release 1.1 from R19).

The project's checks passed for both: the clock report in both modes at
ss, tt and ff (release 1.1 equal to release 1.0 line for line), the
shift simulation through all six chains (``6 passed, 0 failed``), the
four-state reset simulation on the synthesized and final netlists
(``xcheck: 7 passed, 0 failed`` each, with the cut copies failing, for
release 1.1 also ``status read: unknown at 662.50 ns`` with the flag's
reset cut) and the floorplan check (79 and 80 passed). Both view sets
read back within tolerance (``views_compare: 12 modes and corners within
tolerance``), and ``views-switched: the LEF equals release 1.0's``.

2. Results
==========

Every figure equals the R16 record for release 1.0 and the R19 record
for release 1.1.

======================================  ==============  ==============
Figure                                  Release 1.0     Release 1.1
======================================  ==============  ==============
Setup, oct at ss                        +0.491 ns       +0.491 ns
Hold, worst                             +0.057 ns       +0.058 ns
Cells added, removed, moved, resized    n/a             14, 0, 0, 0
Nets routed again                       n/a             31
Static IR drop                          0.52%           0.52%
Power, oct workload                     126.60 mW       126.60 mW
Die area                                5,001,777 um2   5,001,777 um2
======================================  ==============  ==============

Not checked in this run: CI ran separately on the same commit (``10
passed, 0 failed``, 868 s). The kit's density rules were not run, and
memory timing rests on the SRAM's typical view.
