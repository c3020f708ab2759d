.. ==========================================================================
.. r38_revision_signoff.rst
.. Closure sign-off of release 5.1
.. ==========================================================================

========================================
R38 Closure sign-off of release 5.1
========================================

1. Runs
=======

The ECO layout of arrangement A2 (R37) was signed off three times in
the working tree, the last time on the files of commit f675f0b::

    signoff run signoff/antigua_rsmp_revision.toml -j 8 --out build/signoff/antigua_rsmp_revision
    signoff run signoff/antigua_rsmp_revision.toml -j 8 --record --out build/signoff/antigua_rsmp_revision

The first run passed every check but the record, which had no row for
the new level yet::

    SIGNOFF FAIL antigua_rsmp_revision (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

It counted 41 nets rerouted, which became the level's bound (the goal
had stood at 100 until then). The second run, with ``--record``, found
no GDS::

    ERROR drc          0 of 1 items passed, 19 s
            error run: files.gds: there is no file build/flow/results/sky130hd/antigua_rsmp/revision/6_final.gds

An edit of ``tools/revision.mk`` had changed the ECO's content stamp, so
``make revision-image``, which asked only for the DEF, ran the ECO again
and left the layout without its GDS. The rerun gave a database and a
DEF of the same sizes as before, and the checks now ask for the GDS too
(commit f675f0b). ``make revision`` wrote the GDS, and the third run
gave::

    PASS  frozen       7 of 7 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 701 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS antigua_rsmp_revision: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are the rows of ``runs/signoff.csv`` (commit d746796). The
project's own checks ran on the same layout with the third run's
parasitics::

    make revision-clock revision-checks revision-power revision-ahb-paths

2. Project checks
=================

=========================================  ================================================
Check                                      Result
=========================================  ================================================
Clock report, oct and lidar at ss, tt, ff  Every figure equal to release 5.0's (insertion
                                           3.154 ns, legs 0.012 ns, skew 0.478 ns, window
                                           0.621 ns at ss)
Scan shift of the ECO netlist              6 passed, 0 failed; a copy with one flop
                                           bypassed: 5 passed, 1 failed
Four-state reset, synthesized and final    7 passed, 0 failed each; the cuts of the
                                           sweep-open flag's and of SWITCHED's reset seen
                                           failing
Floorplan check at release 5.0's bounds    90 passed, 0 failed; 14 spares used, outside
                                           the chains; 30 of 30 clusters with unused cells;
                                           farthest control cell 103.3 um from one
Release 5.0's netlist against the RTL      6 passed (R37)
Power table against release 5.0            107.867 mW against 107.862 mW; clock tree
                                           +0.003, registers +0.002, logic +0.001 mW
=========================================  ================================================

The select's own reset cannot be cut visibly in the four-state check,
because the select clears at the first idle hclk edge after reset; the
ahb_reset run checks hrdata at zero on every hclk edge while hresetn is
low instead.

3. Before and after
===================

Release 5.0's figures are those of its sign-off rebuilt in this working
tree before the change (R37), equal to R35's.

==============================================  ===============  ===============
Figure                                          Release 5.0      Release 5.1
==============================================  ===============  ===============
Cells added, removed, moved, resized            n/a              0, 0, 0, 0
Spare cells used, clusters 4, 12, 0             0                8, 1, 5
Nets routed again                               n/a              41 (30 + 11)
Setup at ss, oct / lidar / shift / capture      +0.303 / +4.902  +0.303 / +4.761
                                                / +15.795 ns     / +15.795 ns
Hold at ff, oct and lidar / shift and capture   +0.071 / +0.049  +0.059 / +0.036
                                                ns               ns
AHB outputs at ss, setup / at ff, hold          +7.290 / +0.373  +7.279 / +0.373
                                                ns               ns
hrdata[0], [8], [10] at ss, setup / ff, hold    +7.959 / +0.391  +7.461 / +0.500
                                                ns               ns
AHB inputs at ff, hold (oct)                    +0.071 ns        +0.059 ns
hclk insertion at ss, earliest to latest        3.72 to 4.20 ns  3.72 to 4.20 ns
hclk skew at ss / ff                            0.48 / 0.17 ns   0.48 / 0.17 ns
hclk mean register arrival at ss (port budget)  3.949 ns         3.952 ns
Power, sustained OCT workload                   107.862 mW       107.867 mW
Static IR drop                                  0.15%            0.15%
Wire length                                     1,773,236 um     1,774,340 um
DRC, LVS                                        0, clean         0, clean
==============================================  ===============  ===============

The lidar setup fell on the path from haddr[7] through the page term
into ``u_ahb.state[0]``: the page term's inv_1 took the new nand2 as a
third load, which added 0.072 ns to it and 0.045 ns to the o21ai after
it. The hold fell on haddr[10] into ``u_ahb.coef_addr_q[8]``, which is
clocked from the hclk leaf that the select joined; its clock pins
arrive about 13 ps later. Lines of the worst hold paths at ff::

    shift, release 5.0    4.957e-11  haddr[10] -> u_ahb.coef_addr_q[8]$_DFFE_PP_/D
    shift, release 5.1    3.572e-11  haddr[10] -> u_ahb.coef_addr_q[8]$_DFFE_PP_/D

Both stay inside their limits, so no repair followed. Moving the select
to another leaf would delay that leaf's sinks in the same way, and the
data_sel leaf keeps the select's clock pin beside the other port
registers', whose arrival the sign-off's clocks check holds to their
mean.

4. Lockup latch and CI
======================

The chain-5 lockup latch stands between the hclk and clk_core trees, and
the select joined an hclk leaf, so its paths in shift were read on both
layouts (``make revision-ahb-paths``, the second time with
``REVISION_PATHS_SIGNOFF`` at release 5.0's sign-off run). Their slacks
are equal at ss and ff, and their arrivals within 1 ps. At ff::

    min  scan_lockup_5_0/D (sky130_fd_sc_hd__dlxtn_1)    1.360    1.601    0.241 (MET)
    min  u_ahb.u_core.u_request_sync.sync_q[1]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)    1.312   21.460   20.148 (MET)

``.ci/run`` ran on a clean clone of commit d746796 with an empty HOME and
gave ``45 passed, 0 failed`` and exit 0 in 828 s. Release 5.1's group
(patched sources, then bench, coverage and mutants under the sign-off on
three threads) took 519 s beside the function checks of releases 3.0,
4.0 and 5.0 (512, 511 and 501 s). A few single-threaded timing reports
of this record ran beside it.

``make views-revision`` built the hand-off views of the level from the
layout of commit cf758ba's files (the ECO run again after an edit of its
recipes, with the same database and DEF sizes) and read them back
against this sign-off run::

    views_compare: 12 modes and corners within tolerance
    views-revision: the LEF equals release 5.0's

5. Not checked
==============

Mutants were drawn by the sign-off's own rule, and none of the draw fell
on the new select; 48 were caught, 5 proved equivalent and 104 and 108
survived, as in every release. The kit's density rules were not run.
