.. ==========================================================================
.. r41_events_signoff.rst
.. Closure sign-off of release 5.2
.. ==========================================================================

===================================
R41 Closure sign-off of release 5.2
===================================

1. Runs
=======

Release 5.2's layout was signed off three times in the working tree::

    signoff run signoff/antigua_rsmp_events.toml -j 8 --out build/signoff/antigua_rsmp_events
    signoff run signoff/antigua_rsmp_events.toml -j 8 --record --out build/signoff/antigua_rsmp_events

The first run, on trial 5's layout (R40, commit 32300ee), failed the slew
limit and the record, which had no row for the new level yet::

    FAIL  electrical   33 of 37 items passed, 628 s
            fail slew/oct/ss_100C_1v60: 29 pins over; worst u_ahb.coef_rdata[17]$_DFFE_PP_/SCE 1.097 ns (at most 0.75)
    SIGNOFF FAIL antigua_rsmp_events (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

The 29 pins hang on three scan_en nets, each driven by a small inverter
from placement's repair (1.097, 1.013 and 0.800 ns). The layout tool's
timer gives a net that case analysis holds constant no slew (0.015 ns at
the same pin with the same parasitics), so the ECO's repair passed them
by. With scan_en set free in oct for the repair (commit 49bad07), the
ECO found the three violations and resized their drivers. The second
run, with ``--record``, passed (30 passed: setup +0.364 ns, hold
+0.056 ns, power 108.43 mW, commit 4cc8b9b).

CI on a clean clone of commit 2aefae8 then failed one step of 53: the
floorplan check of the placed DEF found a scan_en net of 73 loads
against 64 (R40, trial 6). The layout was built again with the split
and one gcell edge allowed over the reserve (commit d373d8d), and the
third run, with ``--record``, gave::

    PASS  frozen       4 of 4 items passed, 235 s
    PASS  electrical   37 of 37 items passed, 514 s
    PASS  drc          3 of 3 items passed, 906 s
    SIGNOFF PASS antigua_rsmp_events: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are the rows of ``runs/signoff.csv`` (commit 726f5d3). The
crossings check (16 of 16) listed the handshake's request and
acknowledge as synchronizer crossings and the event bits as qualified
ones, with no reset crossing into hclk beyond the synchronized core
reset into the STATUS.CORE_RESET synchronizer. The project's own checks
ran on the same layout with the third run's parasitics::

    make events-clock events-checks events-power events-ahb-paths events-paths

2. Project checks
=================

=========================================  ================================================
Check                                      Result
=========================================  ================================================
Clock report, oct and lidar at ss, tt, ff  insertion 3.288 (oct) and 3.281 ns (lidar), legs
                                           0.007 ns, skew 0.367 ns, out_clk 2.250 ns, last
                                           east change 1.938 ns, window 0.277 ns at ss
Scan shift of the final netlist            6 passed, 0 failed (chains of 845, 845, 845,
                                           844, 844, 844); a copy with one flop bypassed:
                                           5 passed, 1 failed
Four-state reset, synthesized and final    7 passed, 0 failed each; the cuts of the
                                           sweep-open flag's and of SWITCHED's reset seen
                                           failing
Floorplan check at release 5.0's bounds    88 passed, 0 failed; 300 spares in 30
                                           clusters, farthest control register 100.1 um;
                                           scan_en tree largest fanout 23
Bench on release 5.1's RTL                 each of the four checks fails there
Power table                                108.603 mW: macros 72.596, clock network
                                           9.649, registers 15.286, logic 11.072 mW
AHB ports and hclk tree                    outputs at ss +6.977 ns, inputs' hold at ff
                                           +0.086 ns, hclk 3.71 to 4.17 ns at ss
Chain 5 lockup latch in shift              hold into D +0.298 ns at ff
=========================================  ================================================

3. Before and after
===================

=======================================  ============  ============  ============
Figure                                   Release 5.0   Release 5.1   Release 5.2
=======================================  ============  ============  ============
Setup at ss, oct                         +0.303 ns     +0.303 ns     +0.356 ns
Setup at ss, lidar                       +4.902 ns     +4.761 ns     +6.057 ns
Hold at ff, oct and lidar                +0.071 ns     +0.059 ns     +0.076 ns
Hold at ff, shift and capture            +0.049 ns     +0.036 ns     +0.076 ns
Power (limit 110 mW)                     107.862 mW    107.867 mW    108.603 mW
IR drop (limit 3%)                       0.15%         0.15%         0.16%
clk_core skew at ss (limit 0.6 ns)       0.478 ns      0.478 ns      0.367 ns
=======================================  ============  ============  ============

Release 5.0's and 5.1's figures are those of R35 and R38; release 5.0's
sign-off and clock report were not run again in this working tree, and
its power table was not set beside release 5.2's. The kit's density
rules were not run.
