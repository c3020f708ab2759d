.. ==========================================================================
.. r32_release_4_0.rst
.. Releases 4.0, 3.0, 2.0, 1.1 and 1.0 from clean checkouts
.. ==========================================================================

=================================================================
R32 Releases 4.0, 3.0, 2.0, 1.1 and 1.0, from clean checkouts
=================================================================

1. Run
======

Commit 0b10e3d ("Release 4.0", tag release-4.0) was cloned twice beside
the locked files, each clone with an empty HOME, an empty ``build/`` and
neither PDK_ROOT nor FLOW_HOME in the environment. The two clones ran
side by side on the machine's 15 cores. Releases 2.0, 3.0 and 4.0 went
into one clone, because the grades' sign-offs compare them with release
2.0's final layout and views.

=========  ===================================================  ==========
Clone      Commands, one after the other                        Time
=========  ===================================================  ==========
first      ``make signoff SIGNOFF_ARGS=--release``,             62 min
           ``make views``, ``make signoff-switched
           SIGNOFF_ARGS=--release``, ``make views-switched``
second     ``make signoff-compact SIGNOFF_ARGS=--release``,     74 min
           ``make views-compact``, ``make signoff-fast
           SIGNOFF_ARGS=--release``, ``make views-fast``,
           ``make signoff-lowpower SIGNOFF_ARGS=--release``,
           ``make views-lowpower``
=========  ===================================================  ==========

Every make ended with status 0. The last lines of the five sign-offs
read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_fast: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 1 s
    PASS  power        5 of 5 items passed, 497 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_lowpower: 31 passed; not applicable: rebuilt, levels, faults

The release bars applied to all five: nothing in signoff/pending, the
lock compared, and every figure within the record's tolerance of
runs/signoff.csv (release 4.0 from R31).

2. Figures
==========

Every sign-off figure of releases 1.0, 1.1, 2.0 and 3.0 equals that of
the release run R27, the simulation wall time aside, so the shared
scripts that release 4.0 changed (the trunk script, the clock report,
the floorplan check and the layout recipes) left them as released.
Every figure of release 4.0 equals R31, the simulation wall time aside:
101.52 mW on the sustained OCT workload, setup +0.208 ns in oct at ss,
hold +0.052 ns.

The project's checks passed for all five. For release 4.0: the clock
report in oct and lidar at ss, tt and ff with the twenty gated macro
pins, the shift simulation of the final netlist (``6 passed, 0 failed``,
and ``5 passed, 1 failed`` on the copy with a flop bypassed), the
four-state reset simulation on the synthesized and final netlists
(``xcheck: 7 passed, 0 failed`` each, with ``status read: unknown at
662.50 ns`` when the flag's reset is cut), the floorplan check at the
grade's level (85 passed, the farthest control cell 128.1 um from its
cluster) and the power table beside release 3.0's (101.524 against
140.669 mW, groups summing to the sign-off's figure). Each view set read
back within tolerance (``views_compare: 12 modes and corners within
tolerance``), releases 3.0's and 4.0's LEFs gave release 2.0's outline
and pins::

    compare_lef: outline 3084.3 x 1126.08 um and 193 pins equal to build/compact/views/lef/antigua_rsmp.lef

and release 1.1's LEF equalled release 1.0's (``views-switched: the LEF
equals release 1.0's``).

3. Not checked
==============

The kit's density rules were not run, and every memory figure rests on
the SRAM's typical view, as in every release.
