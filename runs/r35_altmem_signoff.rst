.. ==========================================================================
.. r35_altmem_signoff.rst
.. Closure sign-off of release 5.0
.. ==========================================================================

======================================
R35 Release 5.0: closure sign-off
======================================

1. Runs
=======

The steps of ``make signoff-altmem`` ran from the working tree, each
after the commit that holds its files: the layout of trial 7 (R34), the
base extraction, the timing ECO and the whole sign-off. The first
sign-off failed three checks::

    FAIL  electrical   33 of 37 items passed
            fail slew/oct/ss_100C_1v60: 19 pins over; worst u_interp.g_banked.g_bank[4]...carry_q[12]$_DFF_P_/SCE 1.088 ns (at most 0.75)
    ERROR frozen       0 of 1 items passed
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (sky130_sram_1kbyte_1rw1r_32x256_8) ...
    ERROR record       0 of 1 items passed

The slew misses sat on two scan_en nets in the central channel, each
driven by a small inverter up to 200 um from its loads (``rebuffer989``,
an inv_1 at 798 um, 326 um, with ten loads up to 522 um). The ECO now
repairs slew and load with the sign-off's parasitics before timing, where
a level sets ``ECO_REPAIR_DESIGN``: one cell resized and two buffers
added. The frozen check reads release 2.0's final DEF with this level's
views only, which lack release 2.0's macro, and stops; the configuration
has no key for the start layout's own views. It stands in
``signoff/pending`` as a ``tool:`` row, and ``make altmem-frozen``
(``scripts/compare_pins.py``) stands in for it. The record check needs
the level's first ``--record``.

CI's floorplan check of the placed layout then found a decode output
175 um from its spare cluster (the and2_4 that joins the clock mux's
mode flags for the STATUS synchronizer, moved 50 um by legalization past
the spare script's 125 um aim). The spare clusters over the control
logic now aim at 100 um (103.3 um at the most in the placed and the
final layout). The new placement overflowed one gcell edge by a track at
the first north macro's outer corner (capacity 6, usage 7), also with the
front end kept 40 um clear of it, because the feed bars take most of
met4 there; the level's global routing keeps 0.20 of met2 in reserve
instead of 0.25 (``flow/route_altmem.tcl``), and routed without overflow.

The sign-off of that layout, with ``--record``, gave::

    SIGNOFF OPEN antigua_rsmp_altmem (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

and the project's checks passed: the clock report at ss, tt and ff in
oct and lidar, the scan shift (six chains of 844, a broken chain
failing), the four-state reset of both netlists (both cut resets seen),
the floorplan check at the level's bounds (88 passed) and the pin check
standing in for frozen::

    PASS  same ports  (191 ports)
    PASS  north pin order  (94 pins)
    PASS  west pin order  (45 pins)
    compare_pins: 7 passed, 0 failed
    altmem-frozen: swapped pins seen, FAIL  west pin order  (differs at pin 6: adc_ref[1] where the reference has adc_ref[0])

The scan and reset benches set a VERBOSE parameter that only the old
macro's model declares, and stopped on it, so the level's netlist
simulations read a run-time copy of the kit's model with the parameter
added.

2. Against release 4.0
======================

The table gives the level's figures beside release 4.0's (R31). Timing
is at ss unless stated and rests on the derived views of the SRAM, which
are estimates of the kit's process corners at nominal voltage and
temperature. Each class's worst path is from ``make altmem-paths`` on the
sign-off layout.

==============================================  ===============  ===============
Figure                                          Release 4.0      Release 5.0
==============================================  ===============  ===============
Power, sustained OCT workload (goal 110 mW)     101.5 mW         107.9 mW
Power, fixed macro share                        60.00 mW         60.00 mW
Power, macro clock pins                         6.25 mW          12.41 mW
Power, clock tree and gates                     9.13 mW          9.03 mW
Power, registers                                15.22 mW         15.27 mW
Power, logic                                    10.74 mW         10.98 mW
Setup, oct                                      +0.208 ns        +0.303 ns
Setup, lidar                                    +5.780 ns        +4.902 ns
Setup, shift and capture                        +16.531 ns       +15.795 ns
Hold, oct and lidar at ff                       +0.064 ns        +0.071 ns
Hold, shift and capture at ff                   +0.052 ns        +0.049 ns
Class: ADC inputs                               +0.208 ns        +0.303 ns
Class: multipliers                              +0.355 ns        +0.488 ns
Class: products                                 +0.388 ns        +0.518 ns
Class: pair tree                                +0.348 ns        +0.380 ns
Class: CORDIC                                   +0.505 ns        +0.535 ns
Class: Hilbert                                  +0.349 ns        +0.500 ns
Class: target update                            +1.976 ns        +1.928 ns
Class: next target                              +0.429 ns        +0.603 ns
Class: unwrap                                   +0.698 ns        +1.238 ns
Class: memory read                              +2.365 ns        +1.610 ns
Class: gate enables                             +1.346 ns        +2.193 ns
Synthesized cells                               23,582           24,418
Standard-cell area                              348,478 um2      349,558 um2
Utilization at the floorplan                    65.1%            64.6%
Die                                             3084.30 x        2570.94 x
                                                1126.08 um       1226.72 um
Die area (goal 3,200,000 um2)                   3,473,169 um2    3,153,824 um2
Core                                            3064.06 x        2550.70 x
                                                1104.32 um       1204.96 um
Wire length                                     1.816 m          1.773 m
clk_core insertion, oct and lidar               3.241, 3.221 ns  3.154, 3.142 ns
out_clk at its pin, oct                         2.500 ns         2.227 ns
Legs                                            0.020 ns         0.012 ns
Skew, macro clock pins included                 0.452 ns         0.478 ns
Macro clock pins                                2.93 to 3.21 ns  2.97 to 3.11 ns
East outputs, last change after out_clk         1.933 ns         2.271 ns
East outputs, window                            0.370 ns         0.621 ns
Static IR drop                                  0.25%            0.15%
DRC, LVS                                        0, clean         0, clean
Spares, farthest control cell                   300, 128.1 um    300, 103.3 um
==============================================  ===============  ===============

The macro clock pins cost 12.41 mW against 6.25 mW, because the typical
view charges 19.03 pJ a selected edge against 9.59 pJ; the rest moved by
under 0.3 mW a group. The memory read class lost 0.76 ns to the scaled
slow view (access 0.82 to 1.09 ns from the falling edge against 0.34 to
0.48 ns), as the specification expected. The output window grew from
0.370 to 0.621 ns, inside its 1.0 ns limit: the output registers sit at
the central channel's east end 60 to 110 um from their pins, where the
port buffers are now fixed beside the pins. The IR drop fell because
each macro is fed on both side edges through about 1150 vias.

The ADC window and the hold into the macros' inputs were, per corner:

======  ==========  ========  ==================================
Corner  ADC setup   ADC hold  Least hold into csb, addr, din
======  ==========  ========  ==================================
ss      +0.303      +1.047    +0.573 (bank 4 addr)
tt      +2.597      +0.654    +0.313 (bank 4 addr)
ff      +3.645      +0.399    +0.208 (bank 4 addr)
======  ==========  ========  ==================================

3. Not checked
==============

The frozen check of the sign-off did not run (section 1), and the pin
check stands in for it. The SRAM's figures rest on the kit's views at
1.8 V and 25 C, the slow one scaled by the cells' ratio, and the kit's
density rules were not run.
