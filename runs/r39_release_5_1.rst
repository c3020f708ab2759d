.. ==========================================================================
.. r39_release_5_1.rst
.. Releases 5.1 to 1.0 from clean checkouts
.. ==========================================================================

=======================================================================
R39 Releases 5.1, 5.0, 4.0, 3.0, 2.0, 1.1 and 1.0, from clean checkouts
=======================================================================

1. Release run
==============

Commit 5d9182f ("Release 5.1") was cloned three times beside the locked
files, each clone with an empty HOME, an empty ``build/`` and neither
PDK_ROOT nor FLOW_HOME in the environment, and the three ran side by
side on the machine's 15 cores. Each make got ``SIGNOFF_ARGS=--release``.
Release 5.1's sign-off ran in the clone that had built release 5.0, so
``make signoff-revision`` found release 5.0's final layout newer than
its routed base and took it as it was.

=========  ===================================================  ==========
Clone      Commands, one after the other                        Time
=========  ===================================================  ==========
first      ``make signoff``, ``make views``, ``make              44 min
           signoff-switched``, ``make views-switched``
second     ``make signoff-compact``, ``make views-compact``,    61 min
           ``make signoff-fast``, ``make views-fast``,
           ``make signoff-lowpower``, ``make views-lowpower``
third      ``make signoff-altmem``, ``make views-altmem``,      48 min
           ``make signoff-revision``, ``make views-revision``
=========  ===================================================  ==========

Every make ended with status 0. The last lines of the seven sign-offs
read::

    SIGNOFF PASS antigua_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_switched: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_lowpower: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_altmem: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS antigua_rsmp_revision: 31 passed; not applicable: rebuilt, levels, faults

The release bars applied to all seven: nothing in signoff/pending, the
lock compared, and every figure within the record's tolerance of
``runs/signoff.csv`` (18 of 18 items at each level).

2. Figures
==========

The main figures of each level, from its ``report.json``, equal those
of its closure run: R16 for release 1.0, R19 for 1.1, R22 for 2.0, R26
for 3.0, R31 for 4.0, R35 for 5.0 and R38 for 5.1.

=========  ==================  ==========  ==========  ===========  =============
Release    Level               Setup (ns)  Hold (ns)   Power (mW)   Nets rerouted
=========  ==================  ==========  ==========  ===========  =============
1.0        antigua_rsmp        +0.491      +0.057      126.60       n/a
1.1        ..._switched        +0.491      +0.058      126.60       31
2.0        ..._compact         +0.386      +0.052      124.64       n/a
3.0        ..._fast            +0.172      +0.051      140.67       n/a
4.0        ..._lowpower        +0.208        +0.052        101.52         n/a
5.0        ..._altmem          +0.303      +0.049      107.86       n/a
5.1        ..._revision        +0.303      +0.036      107.87       41
=========  ==================  ==========  ==========  ===========  =============

The project's own checks of release 5.1 in the third clone gave what R38
gave: the clock report equal to release 5.0's, the scan shift of the
ECO netlist (``6 passed, 0 failed``, and ``5 passed, 1 failed`` with a
chain broken), the four-state reset of both netlists (``7 passed, 0
failed`` each, both reset cuts seen), the floorplan check at release
5.0's bounds (``90 passed, 0 failed``), release 5.0's netlist against
the patched RTL (``6 passed, 0 failed``) and the power table (107.867
mW beside release 5.0's 107.862 mW).

3. Views
========

Every view set was built and read back against its own sign-off run.
Each set's comparison of its Liberty models with the sign-off gave ``12
modes and corners within tolerance``. Release 1.1's LEF equalled release
1.0's, releases 3.0's and 4.0's gave release 2.0's outline and pins,
release 5.0's gave its own outline with release 2.0's pins in their
sides and order, and release 5.1's equalled release 5.0's::

    views-switched: the LEF equals release 1.0's
    compare_lef: outline 3084.3 x 1126.08 um and 193 pins equal to build/compact/views/lef/antigua_rsmp.lef
    compare_lef: outline 2570.94 x 1226.72 um and 193 pins (45 west, 94 north, 35 east, 17 south) in the sides and order of build/compact/views/lef/antigua_rsmp.lef
    views-revision: the LEF equals release 5.0's

4. Not checked
==============

The kit's density rules were not run. Every memory figure rests on the
SRAMs' views at nominal voltage and temperature, as in R36.
