.. ==========================================================================
.. runs.rst
.. Table of implementation runs
.. ==========================================================================

=================
Antigua-RSMP runs
=================

Every run that decided something is listed below with its record. Timing
is at ss, 1.60 V, 100 C in oct mode unless stated. A dash means the stage
did not produce the figure.

=====  =========  ==============  =========  ========  =========  =========  =====  ==========  =====================
Run    Commit     Stage reached   WNS (ns)   TNS (ns)  Hold (ns)  Overflow   DRC    Area (um2)  Record
=====  =========  ==============  =========  ========  =========  =========  =====  ==========  =====================
R01    43e2c2b    synthesis       +0.18 est  0         -          -          -      2,167,628   r01_first_synthesis
R02    9c24c46    placement       +0.507     0         -          52 edges   -      -           r02_first_placement
R03    9c24c46    clock tree      -          -         -          -          -      -           r03_clock_tree_trial
R04    47025c3    placement       +0.473     0         -          -          -      -           r04_scan_placement
R05    47025c3*   sign-off        +0.253     0         -2.849     0          0      5,001,777   r05_first_signoff
R06    c9a3747    bench           -          -         -          -          -      -           r06_mutant_survivors
R07    06cfc55    sign-off        +0.283     0         +0.069     0          0      5,001,777   r07_signoff_pass
R08    06cfc55    clock report    +0.283     0         +0.069     0          0      5,001,777   r08_insertion_attempts
R09    088d450    sign-off        +0.285     0         -0.001     0          0      5,001,777   r09_single_width_trunk
R10    83ea6f2    sign-off        +0.264     0         +0.016     0          0      5,001,777   r10_signoff_clean_checkout
R11    c91293e    bench           -          -         -          -          -      -           r11_mutant_survivors_seed7
R12    626f7c8*   ECO, timing     +0.264     0         +0.117     0          0      5,001,777   r12_eco_stage
R13    c32e4fc    views           +0.264     0         +0.016     -          -      -           r13_handoff_views
R14    9219ff9    timing          +0.264     0         +0.016     0          -      5,001,777   r14_capture_mode
R15    7fee03d    timing report   +0.491     0         +0.057     -          -      -           r15_worst_paths
R16    7fee03d    sign-off        +0.491     0         +0.057     0          0      5,001,777   r16_closure_signoff
R17    803210a    release         +0.491     0         +0.057     0          0      5,001,777   r17_release
R18    fd62b39*   ECO, spares     +0.491     0         +0.058     0          -      5,001,777   r18_switched_metal
R19    fd62b39*   sign-off 1.1    +0.491     0         +0.058     0          0      5,001,777   r19_switched_signoff
R20    3d5b2c5    release 1.1     +0.491     0         +0.058     0          0      5,001,777   r20_release_1_1
R21    344b5bc*   routing 2.0     +0.415     0         +0.061     1 to 0     0      3,473,169   r21_compact_placement
R22    480c8ba    sign-off 2.0    +0.386     0         +0.052     0          0      3,473,169   r22_compact_signoff
R23    1035c8c    release 2.0     +0.386     0         +0.052     0          0      3,473,169   r23_release_2_0
R24    c9af28b    timing 3.0      +0.411     0         +0.055     0          -      3,473,169   r24_fast_trial
R25    7b4cac6*   sign-off 3.0    +0.172     0         +0.051     0          0      3,473,169   r25_fast_padding
R26    dd9e3f4    sign-off 3.0    +0.172     0         +0.051     0          0      3,473,169   r26_fast_signoff
R27    58871da    release 3.0     +0.172     0         +0.051     0          0      3,473,169   r27_release_3_0
R28    eef745a    power table     +0.172     0         +0.051     -          -      3,473,169   r28_power_table
R29    479d494*   tree trial 4.0  +0.138 est 0         +0.052 est 0          -      3,473,169   r29_lowpower_trial
R30    255fff0*   levers 4.0      +0.150 est 0         +0.052 est 2 to 0     -      3,473,169   r30_lowpower_levers
R31    a64df3e    sign-off 4.0    +0.208     0         +0.052     0          0      3,473,169   r31_lowpower_signoff
R32    0b10e3d    release 4.0     +0.208     0         +0.052     0          0      3,473,169   r32_release_4_0
R33    0eff768    views 5.0       -          -         -          -          -      -           r33_altmem_views
R34    52ad34e*   tree trial 5.0  +0.152 est 0         +0.043 est 11 to 0    -      3,153,824   r34_altmem_trial
R35    eacc230    sign-off 5.0    +0.303     0         +0.049     0          0      3,153,824   r35_altmem_signoff
R36    4a9a697    release 5.0     +0.303     0         +0.049     0          0      3,153,824   r36_release_5_0
R37    92ca276*   ECO, spares     +0.379 est 0         +0.047 est 0          0      3,153,824   r37_revision_taps
R38    f675f0b*   sign-off 5.1    +0.303     0         +0.036     0          0      3,153,824   r38_revision_signoff
R39    5d9182f    release 5.1     +0.303     0         +0.036     0          0      3,153,824   r39_release_5_1
R40    d373d8d*   trials 5.2      +0.241 est 0         +0.057 est 1 to 0     0      3,153,824   r40_events_trials
R41    d373d8d    sign-off 5.2    +0.356     0         +0.076     0          0      3,153,824   r41_events_signoff
R42    bd9a7c3    release 5.2     +0.356     0         +0.076     0          0      3,153,824   r42_release_5_2
=====  =========  ==============  =========  ========  =========  =========  =====  ==========  =====================

The area of R01 is the synthesized cell and macro area, and that of R05
the die. R05 used that commit's files with routing hooks that had not
yet landed, and R12 ran the ECO stage of that commit on a base layout of
commit 308f9b4's flow files. R14 also timed two trial layouts, which its
record describes. From R14 on, every timing figure covers all four
modes. Utilization at placement was 45.7% of a 4,882,000 um2 core.

R18 to R20 are release 1.1 runs on the release 1.0 layout, and their
figures are the variant's. R18 and R19 ran from the working tree on top
of commit fd62b39, R19 with the files that the release 1.1 commit holds.
R20 ran in a clean clone of commit 3d5b2c5 and also rebuilt and signed
off release 1.0.
R18 was judged by the ECO stage, which stopped on the slew limit, so it
has no DRC figure.

R21 to R23 are release 2.0 runs, on the compact outline. R21 ran from
the working tree before commit 344b5bc, whose files hold its last
attempt; its timing is the flow's estimate after the clock tree, and its
overflow is that of the first and the last routing attempt. R22 ran in a
clean clone of commit 480c8ba. R23 ran in two clean clones of commit
1035c8c and also rebuilt and signed off releases 1.0 and 1.1.

R24 to R26 are release 3.0 runs, with clk_oct at 10 ns in oct. R24 timed
the base layout of release 1.1's sources synthesized at 10 ns, without
the ECO stage; its hold is that of oct at ff. R25 ran from the working
tree at commit 7b4cac6 and covers the padding trial, the first full
sign-off (which failed frozen on the pins) and the run of variant fastq.
R26 ran in a clean clone of commit dd9e3f4. R27 ran in two clean clones
of commit 58871da and also rebuilt and signed off releases 1.0, 1.1 and
2.0.

R28 to R31 are release 4.0 runs, the power grade at 10 ns. R28 groups the
power report of R27's release 3.0 sign-off and takes its timing figures.
R29 and R30 ran from the working tree. R29 ran before commit 479d494,
whose files differ from its own only in the downsizing step, which R29
left out (its tree stage called the repair's own recovery, which
resized nothing). R30 ran between commits 479d494 and 255fff0, whose
files hold its last attempt. Their timing is the flow's placement
estimate after the clock tree, oct at ss for setup and oct at ff for
hold, and R30's overflow is that of the first routing after the
downsizing and of the routing with the wider corner blockage.
R31 ran from the working tree with the files of commit a64df3e, and its
sign-off was run a second time on the same layout with ``--record``. R32
ran in two clean clones of commit 0b10e3d and also rebuilt and signed
off releases 1.0, 1.1, 2.0 and 3.0.

R33 to R35 are release 5.0 runs, on the second SRAM and the level's own
outline. R33 derived and checked the macro's views. R34 ran from the
working tree before commit 52ad34e, whose files hold its seventh trial;
its overflow is that of the second and the seventh trial, and its timing
the tree stage's estimate. R35 is the sign-off of the layout of commit
eacc230's files, whose verdict was SIGNOFF OPEN on the frozen check
alone. R36 ran in three clean clones of commit 4a9a697 and also rebuilt
and signed off releases 1.0, 1.1, 2.0, 3.0 and 4.0; it also records a
first attempt in clones of an earlier commit, whose frozen check failed.

R37 and R38 are release 5.1 runs, on release 5.0's final layout rebuilt
in the working tree. R37 ran the ECO stage twice, the first time from
the working tree before commit 92ca276; its timing is the stage's own,
with the changed nets' extraction merged into release 5.0's sign-off
parasitics, and its DRC the router's. R38 is the sign-off of the layout
of commit f675f0b's files; its hold is that of shift and capture at ff,
+0.059 ns in oct and lidar. R39 ran in three clean clones of commit
5d9182f and also rebuilt and signed off releases 1.0, 1.1, 2.0, 3.0, 4.0
and 5.0.

R40 and R41 are release 5.2 runs, laid out afresh on release 5.0's
floorplan in the working tree. R40 holds the bench checks on release
5.1's and the patched RTL and six layout trials, the first three of
which stopped at the spare step; its timing is the tree stage's estimate
of trial 5, and its overflow that of trials 4 and 5. R41 is the sign-off
of the layout of commit d373d8d's files; its hold is the smallest over
the modes at ff. R42 ran in three clean
clones of commit bd9a7c3 and also rebuilt and signed off releases 1.0,
1.1, 2.0, 3.0, 4.0 and 5.0; release 5.1's metal-only ECO is outside the
build from that commit on.
