.. ==========================================================================
.. r36_release_5_0.rst
.. Releases 5.0, 4.0, 3.0, 2.0, 1.1 and 1.0 from clean checkouts
.. ==========================================================================

======================================================================
R36 Releases 5.0, 4.0, 3.0, 2.0, 1.1 and 1.0, from clean checkouts
======================================================================

1. First attempt: the frozen start as the flow's database
==========================================================

R35 left release 5.0's frozen check open: read as a DEF, release 2.0's
final layout got only this level's LEFs, which lack release 2.0's macro,
and the check stopped (ODB-0092). The sign-off's frozen check also takes
a database as its start, and a database carries its own views, so the
level's ``frozen.start`` was set to release 2.0's final database from
the flow and the ``tool:`` row was taken out (commit a1f1298). Three
clean clones of those files ran the six levels side by side. Releases 1.0, 1.1, 2.0 and 3.0
gave SIGNOFF PASS, and release 5.0 gave::

    ERROR frozen       0 of 1 items passed, 405 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    SIGNOFF FAIL antigua_rsmp_altmem (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The flow's layout tool writes a newer database schema than the
sign-off's OpenROAD reads. Every other check of release 5.0 passed, the
record check included (18 of 18: its figures equal R35's). The clones'
runs of release 4.0 were stopped, and those files were not released.

``make altmem-frozen-start`` now has the sign-off's own OpenROAD read
release 2.0's final DEF with the kit's technology, cell and macro LEFs
and write it as a database (``flow/frozen_start.tcl``; 171,947
instances and 193 ports), and the level's ``frozen.start`` names it.
With the layout of that clone, ``signoff run --only frozen`` gave::

    PASS  frozen       2 of 2 items passed, 68 s
            pass ports: 0 changes
            pass pin_order: 0 changes

2. Release run
==============

Commit 4a9a697 ("Release 5.0") was cloned three times beside the locked
files, each clone with an empty HOME, an empty ``build/`` and neither
PDK_ROOT nor FLOW_HOME in the environment, and the three ran side by
side on the machine's 15 cores. Release 5.0's sign-off builds release
2.0's final layout in its own clone, since its frozen check compares
with it.

=========  ===================================================  ==========
Clone      Commands, one after the other                        Time
=========  ===================================================  ==========
first      ``make signoff SIGNOFF_ARGS=--release``,             71 min
           ``make views``, ``make signoff-switched
           SIGNOFF_ARGS=--release``, ``make views-switched``
second     ``make signoff-compact SIGNOFF_ARGS=--release``,     79 min
           ``make views-compact``, ``make signoff-fast
           SIGNOFF_ARGS=--release``, ``make views-fast``,
           ``make signoff-lowpower SIGNOFF_ARGS=--release``,
           ``make views-lowpower``
third      ``make signoff-altmem SIGNOFF_ARGS=--release``,      42 min
           ``make views-altmem``
=========  ===================================================  ==========

Every make ended with status 0, but for one step of the second clone.
Its first ``make signoff-lowpower`` stopped with ``SIGNOFF ERROR:
.../signoff/antigua_rsmp_lowpower holds files that signoff did not
write; give another --out``: a sign-off process of the first attempt's
stopped clone had outlived it and, with its build folder's link
resolved to the same path, wrote crash reports into the new folder two
minutes into the run. That folder was removed, and ``make
signoff-lowpower SIGNOFF_ARGS=--release`` and ``make views-lowpower``
ran again in the same clone, on the layout stages that the first try
had built (24 and 1 min, status 0).

The last lines of the six sign-offs read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_lowpower: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_altmem: 31 passed; not applicable: rebuilt, levels, faults

The release bars applied to all six: nothing in signoff/pending, the
lock compared, and every figure within the record's tolerance of
runs/signoff.csv. Release 5.0's checks, with their times in the run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       2 of 2 items passed, 798 s
    PASS  power        5 of 5 items passed, 851 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  lvs          10 of 10 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=24418 die_area_um2=3.1538e+06 ... power_mw=107.86 period_ns=10 setup_slack_ns=0.30255 hold_slack_ns=0.048674 ...
    SIGNOFF PASS antigua_rsmp_altmem: 31 passed; not applicable: rebuilt, levels, faults

3. Figures
==========

Every figure of release 5.0 equals R35's: 107.86 mW on the sustained OCT
workload, setup +0.303 ns in oct at ss, hold +0.049 ns, die 3,153,824
um2, 24,418 synthesized cells, skew 0.478 ns with the macro clock pins.
Every sign-off figure of releases 1.0 to 4.0 equals that of the release
run R32 (setup and hold in ns, power in mW):

=======  =======  =====  ======
Release  Setup    Hold   Power
=======  =======  =====  ======
1.0      +0.491   0.057  126.6
1.1      +0.491   0.058  126.6
2.0      +0.386   0.052  124.64
3.0      +0.172   0.051  140.67
4.0      +0.208   0.052  101.52
=======  =======  =====  ======

so the shared files that release 5.0 changed (the Makefile,
``flow/eco.tcl``, ``flow/macros.tcl``, ``flow/spares.tcl``, the
floorplan, LEF and power-table scripts, and the synthesis, scan, layout,
views and equivalence settings under ``tools/``, whose changes act only
where a level's settings ask for them) left them as released. Their
project checks passed as in R32: the shift simulations (``6 passed, 0
failed``, and a broken chain failing for releases 1.0, 2.0, 3.0 and
4.0, whose recipes run one),
the four-state reset simulations (``xcheck: 7 passed, 0 failed`` on
each netlist) and the floorplan checks (80, 81, 83, 85 and 85 passed).

The project's checks of release 5.0 passed: the views check of the
derived SRAM views (``views check: 22 passed, 0 failed``, and ``17
passed, 5 failed`` on the LEF with one pin dropped), the clock report in
oct and lidar at ss, tt and ff, the shift simulation of the final
netlist (``6 passed, 0 failed``, and ``5 passed, 1 failed`` on the copy
with a flop bypassed), the four-state reset simulation of the
synthesized and final netlists (``xcheck: 7 passed, 0 failed`` each,
with ``status read: unknown at 662.50 ns`` when the flag's reset is
cut), the floorplan check at the level's bounds (88 passed, the farthest
control cell 103.3 um from its cluster) and the power table beside
release 4.0's (groups summing to 107.862 mW, the sign-off's figure).
Release 5.0's view set read back within tolerance (``views_compare: 12
modes and corners within tolerance``), and its LEF gave the level's
outline with release 2.0's pins::

    compare_lef: outline 2570.94 x 1226.72 um and 193 pins (45 west, 94 north, 35 east, 17 south) in the sides and order of build/compact/views/lef/antigua_rsmp.lef

Each view set of releases 1.0 to 4.0 read back within tolerance
(``views_compare: 12 modes and corners within tolerance``), release
1.1's LEF equalled release 1.0's, and releases 3.0's and 4.0's LEFs gave
release 2.0's outline and pins (``compare_lef: outline 3084.3 x 1126.08
um and 193 pins equal to build/compact/views/lef/antigua_rsmp.lef``).

4. CI
=====

``.ci/run`` ran twice on a clean clone with an empty HOME, each time
with ``43 passed, 0 failed`` and exit 0. On commit 4a9a697 it took 25
min 23 s of wall time, the first 11 minutes beside the second clone's
sign-off of release 4.0 on 8 threads. On commit 4ac1645, whose files
differ from the release's only in the records and documents, it ran
alone on the machine and took 20 min 26 s. The longest steps there were
the bench runs under the sign-off of releases 3.0, 4.0 and 5.0 at 10 ns
(807, 804 and 800 s, side by side) and release 1.1's (538 s); release
5.0's steps (views check, patched sources, bench, gate fault,
synthesis, equivalence, placement, placed equivalence, early sign-off
check and floorplan checks) took 1,219 s of step time in all, most of
it beside the other levels' steps.

5. Not checked
==============

The kit's density rules were not run. Every memory figure rests on the
SRAMs' views at nominal voltage and temperature: releases 1.0 to 4.0 on
the first SRAM's typical view, release 5.0 on the second SRAM's three
process views, the slow one scaled.
