.. ==========================================================================
.. r27_release_3_0.rst
.. Releases 3.0, 2.0, 1.1 and 1.0 from clean checkouts
.. ==========================================================================

==========================================================
R27 Releases 3.0, 2.0, 1.1 and 1.0, from clean checkouts
==========================================================

1. Run
======

Commit 58871da ("Release 3.0", tag release-3.0) was cloned twice beside
the locked files, each clone with an empty HOME, an empty ``build/`` and
neither PDK_ROOT nor FLOW_HOME in the environment. The two clones ran
side by side on the machine's 15 cores. Releases 2.0 and 3.0 went into
one clone, because the grade's sign-off compares it with release 2.0's
final layout and views.

=========  ===================================================  ==========
Clone      Commands, one after the other                        Time
=========  ===================================================  ==========
first      ``make signoff SIGNOFF_ARGS=--release``,             64 min
           ``make views``, ``make signoff-switched
           SIGNOFF_ARGS=--release``, ``make views-switched``
second     ``make signoff-compact SIGNOFF_ARGS=--release``,     53 min
           ``make views-compact``, ``make signoff-fast
           SIGNOFF_ARGS=--release``, ``make views-fast``
=========  ===================================================  ==========

Every make ended with status 0. The last lines of the four sign-offs
read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults

    SIGNOFF PASS antigua_rsmp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 283 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_fast: 31 passed; not applicable: rebuilt, levels, faults

The release bars applied to all four: nothing in signoff/pending, the
lock compared (the grade's locked limits among the 26 files), and every
figure within the record's tolerance of runs/signoff.csv (release 1.0
from R16, release 1.1 from R19, release 2.0 from R22, release 3.0 from
R26).

2. Figures
==========

Every sign-off figure of releases 1.0, 1.1 and 2.0 equals that of their
earlier release run (R23), the simulation wall time aside. Every figure
of release 3.0 equals R26 but one: the share of control mutants caught
rose from 85% to 90%, because the grade's testbench now catches mutant
110 (R25).

The project's checks passed for all four. For release 3.0: the clock
report in oct and lidar at ss, tt and ff, the shift simulation of the
final netlist (``6 passed, 0 failed``, and ``5 passed, 1 failed`` on the
copy with a flop bypassed), the four-state reset simulation on the
synthesized and final netlists (``xcheck: 7 passed, 0 failed`` each,
with ``status read: unknown at 662.50 ns`` when the flag's reset is cut)
and the floorplan check at the grade's level (85 passed, the farthest
control cell 129.6 um from its cluster). Each view set read back within
tolerance (``views_compare: 12 modes and corners within tolerance``),
release 3.0's LEF gave release 2.0's outline and pins::

    compare_lef: outline 3084.3 x 1126.08 um and 193 pins equal to build/compact/views/lef/antigua_rsmp.lef

and release 1.1's LEF equalled release 1.0's (``views-switched: the LEF
equals release 1.0's``).

3. Not checked
==============

The kit's density rules were not run, memory timing rests on the SRAM's
typical view, and the grade's acceptance at 5.0 ns and the statement's
at 6.25 ns are both judged by zero-delay netlist simulation, which does
not show the mux's duty distortion at ss.
