.. ==========================================================================
.. r14_capture_mode.rst
.. Capture timed as a fourth mode, hclk tree centred
.. ==========================================================================

==========================================
R14 Capture mode and the hclk tree's place
==========================================

1. Cause
========

In scan mode every register runs on scan_clk, so a capture pulse
(``scan_mode`` = 1, ``scan_en`` = 0) times every functional path between
the hclk and clk_core trees as one clock. Until now only shift was a
sign-off mode. ``constraints/capture.sdc`` adds capture at 40 ns with the
shift mode's clock and port limits, and the repair after the tree times
it too.

The synthesis counts of the specification, section 6.1, come from this
run's synthesis of the frozen RTL (``make synth`` with SYNTH_TAPS at 8, 7
and 6): 21,339, 20,389 and 18,647 cells.

2. Runs
=======

Each layout below was timed by ``signoff run --only timing`` with the
sign-off's extracted parasitics, and its worst paths listed by
``make paths``.

==========  =========  ==================================================
Layout      Commit     Change
==========  =========  ==================================================
R10         83ea6f2    layout of the first sign-off, capture not timed
T1          trial      balance window 0.2 ns, hclk tree matched to the
                       core registers that the timer's fan-in and
                       fan-out reach from it
T2          trial      balance window 0.4 ns, hclk tree centred between
                       the core registers that launch into it and those
                       that capture from it, by the placement estimate
Base        6c00c23    spares, capture in the repair, setup margin
                       0.3 ns, hclk tree as in R10
Final       see R16    Base, then the ECO stage, whose first step centres
                       the hclk tree with the sign-off's parasitics
==========  =========  ==================================================

3. Results
==========

Capture passed setup and hold at ss, tt and ff on the R10 layout. Its
worst paths at ff are the core's toggles and handshake flags into the
first stages of the hclk synchronizers, the same paths that bind shift,
because a synchronizer's first stage is a plain flop with its functional
input live in both test modes::

    0.016  crossing  u_ahb.u_core.short_toggle/Q -> u_ahb.u_event_sync.meta_q[0]/D
    0.019  crossing  u_ahb.u_core.overrun_toggle/Q -> u_ahb.u_event_sync.meta_q[1]/D
    0.023  crossing  u_search.core_stopped/Q -> u_ahb.u_status_sync.meta_q[2]/D
    0.048  AHB port  hwrite -> u_ahb.reg_write_q/D

The worst hold in each direction between the trees, in capture at ff, is
given below in ns.

==========  ==========  ==========  ===========================
Layout      Into hclk   Out of      hclk mean less core
                        hclk        partners' mean, ff
==========  ==========  ==========  ===========================
R10         +0.016      +0.26       +0.04
T1          +0.012      n/a         +0.15
T2          +0.012      n/a         +0.15
Base        -0.003      +0.279      n/a
==========  ==========  ==========  ===========================

Hold into hclk is short by the hclk tree's lateness plus 0.17 ns of the
5% derate on two separate 1.7 ns trees, which is the same in both
directions. The paths out of hclk carry more logic, so the
margins are balanced with the hclk tree somewhat ahead of the mean of
its partners, not level with it.

T1 found only 11 partners through the timer's fan-in and fan-out, far
fewer than the netlist holds, and the cause was not looked into. T2
found them by walking the netlist (39 launchers, 246 capturers), and the
flow's
placement estimate then read the hclk tree level with them, but
extraction put it 0.15 ns late at ff and 0.27 ns late at ss. The
estimate misreads the core registers beside the slave by up to 0.4 ns at
ss against the sign-off's extraction, in the direction opposite to its
error on the hclk tree. Neither trial was kept, and T1's narrower balance
window added 79 delay cells for no setup gain (+0.269 against +0.264 ns)
while port skew rose from 0.175 to 0.373 ns.

4. Fix
======

The tree stage keeps its estimate-based delay cells, and the ECO stage
(``flow/eco_hclk.tcl``) centres the hclk tree with the sign-off's
parasitics. It swaps the hclk delay cells between the clkdlybuf4s15, s18,
s25 and s50 flavours, which share one footprint and pin shapes, one swap
at a time, keeping the swap that raises the smaller of the two margins
most. On the base layout one swap (s50 to s25) moved the margins from
-0.003 and +0.279 ns to +0.159 and +0.133 ns, and the worst capture hold
at ff to +0.113 ns, before any hold cell. Hold cells then close what is
left, in the same stage.

5. Not checked
==============

The trials were timed only. The swap was judged at ss and ff, not tt.
