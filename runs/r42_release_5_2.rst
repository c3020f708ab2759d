.. ==========================================================================
.. r42_release_5_2.rst
.. Releases 5.2 to 1.0 from clean checkouts
.. ==========================================================================

=======================================================================
R42 Releases 5.2, 5.0, 4.0, 3.0, 2.0, 1.1 and 1.0, from clean checkouts
=======================================================================

1. Release run
==============

Commit bd9a7c3 ("Release 5.2") was cloned three times beside the locked
files, each clone with an empty HOME, an empty ``build/`` and neither
PDK_ROOT nor FLOW_HOME in the environment, and the three ran side by
side on the machine's 15 cores. Each make got ``SIGNOFF_ARGS=--release``.
Release 5.2's sign-off ran in the clone that had built release 5.0, so
``make signoff-events`` found release 5.0's final layout in place for its
frozen check. Release 5.1's metal-only ECO is outside the build from
this commit on and was not run.

=========  ===================================================  ==========
Clone      Commands, one after the other                        Time
=========  ===================================================  ==========
first      ``make signoff``, ``make views``, ``make              52 min
           signoff-switched``, ``make views-switched``
second     ``make signoff-compact``, ``make views-compact``,    67 min
           ``make signoff-fast``, ``make views-fast``,
           ``make signoff-lowpower``, ``make views-lowpower``
third      ``make signoff-altmem``, ``make views-altmem``,      59 min
           ``make signoff-events``, ``make views-events``
=========  ===================================================  ==========

Every make ended with status 0. The last lines of the seven sign-offs
read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_lowpower: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_altmem: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_events: 31 passed; not applicable: rebuilt, levels, faults

The release bars applied to all seven: nothing in signoff/pending, the
lock compared, and every figure within the record's tolerance of
``runs/signoff.csv`` (18 of 18 items at each level).

2. Figures
==========

The main figures of each level, from its ``report.json``, equal those
of its closure run: R16 for release 1.0, R19 for 1.1, R22 for 2.0, R26
for 3.0, R31 for 4.0, R35 for 5.0 and R41 for 5.2.

=========  ==================  ==========  ==========  ===========
Release    Level               Setup (ns)  Hold (ns)   Power (mW)
=========  ==================  ==========  ==========  ===========
1.0        antigua_rsmp        +0.491      +0.057      126.60
1.1        ..._switched        +0.491      +0.058      126.60
2.0        ..._compact         +0.386      +0.052      124.64
3.0        ..._fast            +0.172      +0.051      140.67
4.0        ..._lowpower        +0.208      +0.052      101.52
5.0        ..._altmem          +0.303      +0.049      107.86
5.2        ..._events          +0.356      +0.076      108.60
=========  ==================  ==========  ==========  ===========

The project's own checks of release 5.2 in the third clone gave what R41
gave: the scan shift of the final netlist (``6 passed, 0 failed``, and
``5 passed, 1 failed`` with a chain broken), the four-state reset of
both netlists (``7 passed, 0 failed`` each, both reset cuts seen), the
floorplan check at release 5.0's bounds (``88 passed, 0 failed``), the
level's bench on release 5.1's RTL (each of the four checks failing
there) and the power table, which in this clone also stood beside
release 5.0's sign-off: 108.603 mW against 107.862 mW, +0.741 mW.

3. Views
========

Every view set was built and read back against its own sign-off run,
and each comparison of its Liberty models with the sign-off gave ``12
modes and corners within tolerance``. Release 5.2's LEF has release
5.0's outline and its 193 pins (``compare_lef: outline 2570.94 x
1226.72 um and 193 pins equal``); it is not byte-equal to release 5.0's,
since it is written from a new layout. Release 1.1's LEF equals release
1.0's, and releases 3.0 and 4.0 give release 2.0's outline and pins.
