.. ==========================================================================
.. r34_altmem_trial.rst
.. Supply feed and first layout trials of release 5.0
.. ==========================================================================

=====================================================
R34 Release 5.0: supply feed and first layout trials
=====================================================

1. Sources, synthesis and floorplan
===================================

``make altmem-synth`` synthesized the patched sources (``eco/altmem.patch``)
at 10 ns against the derived slow view of the new SRAM. The first attempt
stopped on the kit's bus types (R33, section 7). With those turned, and
with the level's own constraints (``constraints/altmem``, release 4.0's set
without the old macro's typical-view derate, whose ``get_lib_cells`` found
no cell and failed the placement check), synthesis gave 24,428 cells and
5,100 registers, against 23,582 cells for release 4.0. The difference is
buffering and sizing for the slower memory views and for the slew limit
of the SDC, which the earlier attempt had not read past the failing line.

The floorplan came out as planned::

    Outline: given core width, starting utilization 64.59%
    Outline: core 2550.70 x 1204.96 um, die 2570.94 x 1226.72 um, 2.12 to one
    pins_moved: 94 north, 17 south, 45 west, 35 east pins from .../compact/3_place.def, west and east raised by 50.32 um
    macros: u_history.u_hist_bank0.u_macro         383.640   726.660 MX
    macros: u_history.u_hist_bank4.u_macro         383.640    57.360 R0

2. Supply feed
==============

The feed was proved on the full floorplan rather than on a layout of one
macro, because the repository holds no reduced design. The grid stage
drew the bars and extensions of every macro::

    macro_feed: 10 macros, 1170 line ends each, 11700 via3 and 1320 via4, 20 blockages removed

The first attempt stopped on its own count of the bar blockages, which
expected four a macro where the grid script makes two (one a side edge);
the count was mended. The placement check of the flow
(``check_power_grid`` on each supply net) then gave::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

so every macro supply shape reaches the met5 straps through the bars. A
look at the first macro's west edge showed the core's met4 strap at x =
375.71 to 377.31 um running beside the VSS bar (378.44 to 380.04 um) at
1.13 um, the VDD bar at 380.84 to 382.44 um, and the met5 straps crossing
the macro, 17 of VDD and 16 of VSS over the first south macro. The
sign-off's grid, IR drop and LVS judged the feed on the first routed
layout, in the closure run R35. The line ends fed became 1149 a macro
after the views' openings were widened (section 3).

3. Routing trials
=================

Each trial ran ``make altmem-layout`` from the stage that changed, with
the default six threads of the flow.

==========  ==========================================  ============================================
Trial       Change                                      Result at global routing
==========  ==========================================  ============================================
1           views of R33, openings 0.3 um               stopped: DRT-0073, 762 macro pins have no
                                                        access point
2           openings 0.45 um, extensions 0.1 um         11 gcell edges overflow by 1 to 3 tracks
3           soft blockages at the east channel's        1 edge overflows by one track (capacity 28,
            inner corners and the first column's        usage 29), at 2560 to 2571 um, 504 to
            outer corners                               511 um
4           hard blockages at the east corners          stopped: taps fixed under the blockage
                                                        (DPL-0033)
5           soft corners, met2 reserve 0 in the east    6 edges overflow, the margin's capacity
            die margin                                  fell from 28 to 11
6           soft corners, east output buffers placed    1 edge, the margin still crossed by
            beside their pins after placement           out_data: detailed placement moved the
                                                        buffers back below the pins
7           as 6, buffers fixed there                   no overflow
==========  ==========================================  ============================================

The pin access of trial 1 was repeated on one macro placed alone in the
layout tool: 16 of 121 signal pins had an access point with 0.3 um
openings and all 121, in both orientations, with 0.45 um (R33).

The overflow of trials 2 to 6 sat where the east channel meets the
central channel above the last south macro (about 2511 to 2571 um and
497 to 511 um). The nets there were the out_data port nets, the read
data of history bank 7 and the macro's csb1 and addr1 wires, which leave
its east edge at its outer end and its top (review item M6). Placement
had put all 35 east output buffers at 481 to 509 um, below the first
output pin at 514.3 um, and every out_data wire ran down the die margin
past the pins to reach them::

    out_data[0] pin y 518.35 -> output672 sky130_fd_sc_hd__buf_1 2559.44 505.92 PLACED

``flow/port_buffers.tcl`` moves each of them into the row of its pin
beside the core edge after global placement and fixes it there. The
region adjustment of trial 5 was taken out again. The column channels,
with the feed bars on both sides and the addr wires of M6 along them,
did not overflow in any trial.

4. Tree stage of trial 7
========================

``make altmem-trial-report`` on the tree stage's database (placement
estimate, ss, oct) gave every class met. Release 4.0's figures are those
of its final layout (R31), so the comparison is a guide.

==============  ===============  ===============
Class           Release 4.0      Trial 7
==============  ===============  ===============
ADC inputs      +0.208           +0.233
multiplier      +0.355           +0.152
products        +0.388           +0.153
pair tree       +0.348           +0.154
CORDIC          +0.505           +0.178
Hilbert         +0.349           +0.155
target update   +1.976           +1.990
next target     +0.429           +0.219
unwrap          +0.698           +1.155
memory read     +2.365           +1.465
gate enables    +1.346           +1.661
==============  ===============  ===============

The memory read half cycle lost 0.90 ns to the scaled slow view, as the
specification expects. The power recovery downsizes every class to about
0.15 ns, as in release 4.0's trial. The ADC window and the hold into the
macros at each corner were:

======  ==========  ========  ==================================
Corner  ADC setup   ADC hold  Least hold into csb, addr, din
======  ==========  ========  ==================================
ss      +0.233      +1.028    +0.459 (bank 4 addr)
tt      +2.480      +0.601    +0.227 (bank 4 addr)
ff      +3.580      +0.334    +0.148 (bank 4 addr)
======  ==========  ========  ==================================

The ADC window kept both margins, so the padding chain of release 3.0
was not resized. The macro clock pins arrived at 3.09 to 3.25 ns at ss.

5. Not checked here
===================

The timing above is the placement estimate of the tree stage. The
sign-off's figures of the routed layout, its grid, IR drop, DRC and LVS
and the power table are in R35.
