.. ==========================================================================
.. r23_release_2_0.rst
.. Releases 2.0, 1.1 and 1.0 from clean checkouts
.. ==========================================================================

=====================================================
R23 Releases 2.0, 1.1 and 1.0, from clean checkouts
=====================================================

1. Run
======

Commit 1035c8c ("Release 2.0", tag release-2.0) was cloned twice beside
the locked files, each clone with an empty HOME, an empty ``build/`` and
neither PDK_ROOT nor FLOW_HOME in the environment. The two clones ran
side by side on the machine's 15 cores, because release 2.0 shares no
build folder with releases 1.0 and 1.1 but the patched sources, which
``make signoff-switched`` rebuilds.

=========  ===============================================  ==========
Clone      Commands, one after the other                    Time
=========  ===============================================  ==========
first      ``make signoff SIGNOFF_ARGS=--release``,         68 min
           ``make views``, ``make signoff-switched
           SIGNOFF_ARGS=--release``, ``make views-switched``
second     ``make signoff-compact SIGNOFF_ARGS=--release``,  28 min
           ``make views-compact``
=========  ===============================================  ==========

Every make ended with status 0. The last lines of the three sign-offs
read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 363 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars applied to all three: nothing in signoff/pending, the
lock compared (the derivative's locked limits and the release 1.1 patch
among the 25 files), and every figure within the record's tolerance of
runs/signoff.csv (release 1.0 from R16, release 1.1 from R19, release
2.0 from R22).

The project's checks passed for all three. For release 2.0: the clock
report in oct and lidar at ss, tt and ff, the shift simulation of the
final netlist (``6 passed, 0 failed``, and ``5 passed, 1 failed`` on the
copy with a flop bypassed), the four-state reset simulation on the
synthesized and final netlists (``xcheck: 7 passed, 0 failed`` each,
with ``status read: unknown at 662.50 ns`` when the flag's reset is cut)
and the floorplan check at the compact level (83 passed, the farthest
control register 122.6 um from its cluster). For releases 1.0 and 1.1 the
same checks passed as in R20. Each view set read back within tolerance
(``views_compare: 12 modes and corners within tolerance``), and
``views-switched: the LEF equals release 1.0's``. The floorplan check
has one item more than in R20 (the flow's CORE_UTILIZATION against the
level's), so it passed 80 items for release 1.0 and 81 for release 1.1.

2. Results
==========

Every figure of the three sign-off reports equals that of the same
release built before the release commit (the rebuilds of releases 1.0
and 1.1 on the working tree and R22), the simulation's wall time aside,
and the recorded figures equal those of R16, R19 and R22.

======================================  ==============  ==============  ==============
Figure                                  Release 1.0     Release 1.1     Release 2.0
======================================  ==============  ==============  ==============
Setup, oct at ss                        +0.491 ns       +0.491 ns       +0.386 ns
Hold, worst                             +0.057 ns       +0.058 ns       +0.052 ns
Static IR drop                          0.52%           0.52%           0.33%
Power, oct workload                     126.60 mW       126.60 mW       124.64 mW
Wire length                             1,975,995 um    1,976,545 um        1,754,803 um
Die area                                5,001,777 um2   5,001,777 um2   3,473,169 um2
======================================  ==============  ==============  ==============

Not checked in this run: CI ran separately on commit 4f23ca1, whose
files differ from the release commit only in the README and the runs
table (``16 passed, 0 failed``, 607 s, on a clean clone with an empty
HOME). The kit's density rules were not run, and memory timing rests on
the SRAM's typical view.
