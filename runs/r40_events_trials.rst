.. ==========================================================================
.. r40_events_trials.rst
.. Release 5.2 bench checks and layout trials
.. ==========================================================================

===================================================
R40 Release 5.2 bench checks and layout trials
===================================================

1. Faults and bench checks
==========================

Releases 1.0 to 5.1 share the RTL of the close events and of the output
stage, and break four rules of the interface document and the
specification at the rated clocks:

- Each close flipped a toggle on clk_core, and hclk set OVERRUN or SHORT
  from the XOR of two samples of it, so two closes within an hclk period
  cancelled.
- The core reset cleared the toggles, the hclk synchronizer and its
  previous-value flops, so a close still crossing was dropped, and the
  bare end's one-cycle marker could be cleared before the toggle took
  it. The XOR of two flops that the core reset clears at unrelated
  moments also fed a flag reset only by hresetn, a reset-domain crossing
  that could set OVERRUN or SHORT falsely or go metastable.
- The sweep-open flag cleared one edge after the bare end, through
  ``out_sweep_end``, which the core reset cleared at once, so a second
  reset in the bare end's cycle made the block send the end again.
- The core reset cleared the east outputs at any point of the cycle, and
  the sweep-open flag had already counted that cycle as sent.

``eco/events.patch`` mends them (specification, section 15). The bench
checks were written from the documents, on a steady reference tone with
sweep starts set by hand, and were run on release 5.1's RTL and on the
patched RTL at ``+period_ns=10`` (the overrun run switches to 12.5 ns for
its first twelve trials)::

    make events-bench events-bench-released

=====================================  =======================================  ==============
Check                                  Release 5.1                              Release 5.2
=====================================  =======================================  ==============
Closes in consecutive cycles, 12.5 ns  SHORT lost in 6 of 12 trials             pass
Overrun closes two cycles apart        both flags lost in 10 of 36 trials       pass
Overrun close behind a short close     pass                                     pass
Core reset after the bare end          SHORT lost at 1.3, 1.8, 2.3, 2.8 cycles  pass
Second reset in the bare end's cycle   two bare ends at 0.55 and 0.8            pass
Reset 0.15 or 0.4 after an edge        16 failures (nothing captured, 79-pair   pass
                                       frames, bare end after a first pair
                                       missing)
=====================================  =======================================  ==============

The first function run of the level (lock, design, bench, coverage and
mutants) passed, with mutant 97 surviving: the pending OVERRUN bit
stuck, so that an overrun close that came while a handshake was under
way was lost. No check had an overrun close behind a short close that
was still crossing, so the third form of the first check was added (a
sweep that reaches no target before the next start closes it, and a
second sweep whose first two targets fall in one interval three samples
later). With that mutant in the RTL the new form fails in 12 of 12
trials, and the second function run gave 49 caught, 4 equivalent and
mutant 109 surviving, the OCT leg's hand-back count that changes no
output (R06). The twelve runs take 2.5 s together.

``make events-bench-released`` was seen failing once on a bad input:
run with the patched RTL's bench in place of release 5.1's, it reported
each of the four checks as passing and exited 1.

Case 2 (c) of the faults, the reset-domain crossing, has no simulation.
Its mend rests on the scheme: no hclk register on the path takes the
core reset, and the flags are set from two hclk registers reset by
hresetn alone (specification, section 15.2). The sign-off's crossings
check found no reset crossing into hclk other than the synchronized
core reset into the STATUS.CORE_RESET synchronizer (R41).

2. Layout trials
================

Release 5.2 is laid out afresh by release 5.0's scripts on release 5.0's
floorplan. The netlist has 24,267 cells (release 5.0: 24,428), and
synthesis estimated 0.04 ns of setup slack at 10 ns against 0.26 ns.

==  ===========================================  ==============================================
No  Change                                       Result
==  ===========================================  ==============================================
1   release 5.0's settings                       spare step stopped: no free point within
                                                 100 um of core_rdata[16] at 544.9, 849.4 um,
                                                 123 um inside the first north history macro;
                                                 224 cells over macros, 17 of them control cells
2   control cells over a macro taken at its      stopped again at 770.7, 825.5 um, in the soft
    halo's edge (not kept)                       blocked channel beside the macro
3   cells legalized before the lattice, aim      stopped: legalized, the register stands in the
    125 um (not kept)                            channel 114 um above the central channel's rows
4   cells over a macro moved to the nearest      spares placed (13 control clusters within
    free point (``flow/place_events.tcl``)       100 um); global route overflowed one gcell edge
                                                 by one track at the east channel's mouth
                                                 (2511.6 to 2518.5, 496.8 to 503.7 um)
5   each moved cell to the free side nearest     no overflow, routed with no violation; tree
    its nets                                     stage: oct ss +0.241 ns, ff hold +0.057 ns
6   scan_en nets of more than 64 loads split     one edge one track over the reserve, routed
                                                 with no violation (``GRT_OVER_RESERVE``)
==  ===========================================  ==============================================

In trial 4 the cells over the last south macro had gone into the east
channel (x 2521 to 2527 um), and the nets of the interpolator's output
adders, whose other ends stand in the central channel, ran up through
the mouth (capacity 13, usage 14). In trial 5, 355 cells moved, at most
467.5 um, and release 2.0's placement, which supplies the pins, was
rebuilt with the same content.

The timing ECO of trial 5 swapped one hclk delay cell to balance hold in
shift and capture at ff (into hclk 0.021 to 0.070 ns) and routed its net
again. The incremental global route crossed one gcell edge at the first
north macro's west feed bars (372.6 to 379.5, 759.0 to 765.9 um) one
track over the reserve, with free tracks, and the stage stopped. With
``ECO_OVER_RESERVE`` the detailed router decided, with no violation. The
change of ``flow/events.mk`` rebuilt the layout from the floorplan with
the same result, and the ECO ended at::

    eco: final      oct_ss       setup   0.364 ns  hold   0.444 ns
    eco: final      oct_ff       setup   3.512 ns  hold   0.068 ns
    eco: final      shift_ff     setup  17.712 ns  hold   0.059 ns

CI's floorplan check of the placed DEF then failed on trial 5's
placement: one scan_en net, driven by an inverter that timing-driven
placement's rebuffering had left, reached 73 SCE pins against the
check's 64 (the routed layout had split it later, to a largest fanout of
24). In trial 6 ``flow/place_events.tcl`` splits every net of the
scan_en tree with more than 64 loads behind a buf_4 for each group of
neighbouring loads (two groups). The placed check passed (88 of 88), and
the east channel's mouth then went one track over the reserve on one
gcell edge again (capacity 12, usage 13), beside the last south macro's
feed bars. With ``GRT_OVER_RESERVE`` at 1 the detailed router decided,
with no violation, and the ECO ended at::

    eco: final      oct_ss       setup   0.360 ns  hold   0.417 ns
    eco: final      oct_ff       setup   3.504 ns  hold   0.074 ns
    eco: final      shift_ff     setup  17.783 ns  hold   0.074 ns

Trials 1 to 6 ran in the working tree; the files of trials 4, 5 and 6 are
those of commits a390c0d, 2d8d199 and d373d8d, and the ECO settings
those of commits 32300ee and 49bad07.
