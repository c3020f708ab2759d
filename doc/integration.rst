.. ==========================================================================
.. integration.rst
.. Notes for the chip integrator of antigua_rsmp
.. ==========================================================================

========================
Antigua-RSMP integration
========================

1. Block
========

``antigua_rsmp`` is one flat hard block for the row between the ADC
interface (west) and the FFT engine (east). Its ports, registers and
timing budgets are given in the interface document (*Antigua-RSMP
interface*), and its function in the specification (*Antigua-RSMP
chirp-linearization resampler*). Figures in this document come from run
R16 unless stated.

The block's outline and layers are given below.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
Die                      4441.76 x 1126.08 um (5,001,777 um2)
Core                     4421.52 x 1104.32 um, 10.12 um in from the
                         west and east edges, 10.88 um from the north
                         and south edges
Signal layers            met1 to met4, pins on met2 (north and south)
                         and met3 (west and east)
Supply layer             met5, horizontal straps VDD and VSS
Macros                   10 x sky130_sram_1kbyte_1rw1r_32x256_8
=======================  ==============================================

2. Pins
=======

The pins are grouped by edge below. Positions are pin centres from the
die's south-west corner.

=======  =================================================  ======================
Edge     Ports                                              Span
=======  =================================================  ======================
west     clk_oct, clk_lid                                   y 560.7 to 566.1 um
west     adc_ref, adc_beat0, adc_beat1, adc_sweep_start     y 557.9 to 703.5 um
east     out_clk, out_data, out_valid, out_sweep_end        y 464.1 to 563.4 um
north    hclk, hsel, haddr, htrans, hwrite, hsize, hwdata,  x 1666.3 to 1742.7 um
         hready, hreadyout, hrdata, hresp
north    hburst, hprot, haddr[0], haddr[1], htrans[0]       x 2.1 to 10.4 um
         (not read by the block)
south    rst_n, hresetn, scan_clk, scan_mode, scan_en,      x 1723.4 to 1742.7 um
         scan_out, scan_in[5]
south    scan_in[0] to scan_in[4]                           x 2.1 to 5.8 um
=======  =================================================  ======================

3. Power
========

VDD and VSS are the met5 straps, 3.2 um wide on a 27.2 um pitch, which
run the full width of the block. The chip's straps must join them on
met5, at both ends of each strap or along it. With 6 mW in each macro
and the workload's activity in the logic, the block's own static drop
is 0.52% of the supply on each rail, fed at the strap ends (run R16).
The limit of 3% applies to the drop at the cells, so the chip grid's
drop up to the strap ends must stay within the share that remains,
about 2.48% of the supply.

4. Clocks
=========

``clk_oct`` and ``clk_lid`` enter on the west edge next to each other,
and the block's glitch-free mux drives clk_core from one of them, chosen
by CTRL.MODE. ``out_clk`` leaves on the east edge and is clk_core
forwarded. ``hclk`` is independent of both, and ``scan_clk`` is used
only in scan mode. Both source clocks must run while a mode switch is
in progress and at power-on, and at other times the idle one may stop,
high or low. In both test modes ``clk_oct`` and ``clk_lid`` must be held
low, so that the clock mux's own flops stand still and no functional leg
holds clk_core high.

The forwarded clock's timing from the hand-off views is given below, in
ns, with the SDC's buf_4 drivers and 10 fF loads (run R16). out_clk's
edges count from the source clock pin, its fall from the falling source
edge. The first and last change of the 34 east outputs count from the
out_clk rise at its pin.

=======  ======  ========  =======  =======  =======  =======  ======
Mode     Corner  Source    out_clk  out_clk  First    Last     Window
                           rise     fall     change   change
=======  ======  ========  =======  =======  =======  =======  ======
oct      ss      clk_oct   2.697    3.099    1.275    1.681    0.406
oct      tt      clk_oct   1.544    1.719    0.675    0.884    0.210
oct      ff      clk_oct   1.048    1.128    0.438    0.575    0.137
lidar    ss      clk_lid   2.674    3.054    1.275    1.681    0.406
lidar    tt      clk_lid   1.533    1.694    0.675    0.884    0.210
lidar    ff      clk_lid   1.041    1.111    0.438    0.575    0.137
shift    ss      scan_clk  3.923    4.180    1.275    1.681    0.406
shift    tt      scan_clk  2.243    2.340    0.675    0.884    0.210
shift    ff      scan_clk  1.514    1.552    0.438    0.575    0.137
=======  ======  ========  =======  =======  =======  =======  ======

Capture gives the shift figures.

The same figures stand in the Liberty models as arcs from the source
clock to out_clk and from out_clk to the outputs. The outputs settle
well within 45% of the period and change within the 1.0 ns window. Note
that out_clk falls up to 0.4 ns later than its rise plus half a period
at ss, which narrows the low phase that the FFT engine sees. The FFT
engine should capture on the falling edge of ``out_clk`` or later.

5. Resets
=========

``rst_n`` resets the core and is asynchronous. It must stay low for at
least two hclk cycles, so that the AHB side sees every core reset.
``hresetn`` resets the AHB slave. It must be released synchronously to
hclk, as AHB requires, and its recovery and removal are timed from the
port like the AHB inputs. A transfer in the first hclk cycle after its
release is accepted.

At power-on both resets must be low together for at least 100 ns with
both source clocks running, because that is what resets the clock mux
to OCT mode. The resets may then be released in either order. A reset
of one domain alone never touches the mux.

6. ADC and AHB timing
=====================

The ADC interface launches its data on the rising edge of the active
source clock, and its output delay of 0 to 5.0 ns (OCT) or 0 to 8.0 ns
(lidar) counts from the source clock pin. The block's constraints time
the ADC inputs both from that pin, with the clock tree propagated, and
from the mean register clock, so hold is met against the pin at every
corner.

The AHB inputs and outputs have 12.5 ns each way at 25 ns, counted from
the mean arrival of hclk at the slave's registers. ``hresetn`` is timed
as an AHB input.

7. Test
=======

Scan mode (``scan_mode`` = 1) clocks every register from ``scan_clk`` at
up to 25 MHz through six chains of 843 flops, ``scan_in[k]`` to
``scan_out[k]``. ``scan_en`` = 1 shifts and ``scan_en`` = 0 captures.
Both resets must be held high in both test modes, because in scan mode
each domain's reset comes straight from its pin. The asynchronous reset
network, the reset synchronizers and their scan-mode bypass are therefore
not tested by scan, and the bypass is timed in no mode. The clock mux's own
flops, the synchronizers' first stages and the spare flops are outside
the chains, and the memories are not tested by scan.

Shift and capture are both sign-off modes at 40 ns. In capture the hclk
and core trees form one clock, and every functional path between them
is timed for setup and hold. The tester drives inputs and strobes
outputs with a 16 ns budget against scan_clk. Because the port budgets
count from the mean clock arrival inside the block, the tester must hold
``scan_in`` and the other inputs for about 3.6 ns after the
``scan_clk`` pin edge at ss.

8. Spare cells
==============

The layout holds 279 spare cells for metal-only changes, in 31 clusters
on a lattice over the standard-cell area, each with
its own tie cell holding the inputs low. Every output is open, and the
spare flops are clocked by nothing and stand outside the chains.

=========================  =====  =======  =================================
Cell                       Each   Total    Note
=========================  =====  =======  =================================
sky130_fd_sc_hd__nand2_2   2      62
sky130_fd_sc_hd__nor2_2    2      62
sky130_fd_sc_hd__inv_2     2      62
sky130_fd_sc_hd__mux2_2    1      31
sky130_fd_sc_hd__sdfxtp_1  1      31       scan flop
sky130_fd_sc_hd__sdfrtp_1  1      31       scan flop with reset
sky130_fd_sc_hd__conb_1    1      31       tie, LO to every input
=========================  =====  =======  =================================

The clusters stand at the points below (x, y in um from the die's
south-west corner, before legalization moves each cell to a nearby
site). Cell names are ``spare_N_KIND_M`` and ``spare_N_tie``.

=======  ========  =======  =======  ========  =======  =======  ========  =======  =======  ========  =======
Cluster         x        y  Cluster         x        y  Cluster         x        y  Cluster         x        y
=======  ========  =======  =======  ========  =======  =======  ========  =======  =======  ========  =======
      0     120.7    121.3        1     341.7    121.3        2     783.9    121.3        3    1226.0    121.3
      4    1447.1    121.3        5     120.7    342.2        6     562.8    342.2        7     783.9    342.2
      8    1226.0    342.2        9    1668.2    342.2       10     120.7    563.0       11     562.8    563.0
     12    1005.0    563.0       13    1226.0    563.0       14    1668.2    563.0       15    2110.3    563.0
     16    2331.4    563.0       17    2773.6    563.0       18    3215.7    563.0       19    3436.8    563.0
     20    3878.9    563.0       21    4321.1    563.0       22     120.7    783.9       23     562.8    783.9
     24    1005.0    783.9       25    1226.0    783.9       26    1668.2    783.9       27     341.7   1004.8
     28     562.8   1004.8       29    1005.0   1004.8       30    1447.1   1004.8
=======  ========  =======  =======  ========  =======  =======  ========  =======  =======  ========  =======

9. Hand-off views
=================

``make views`` builds the views below into ``build/views/`` from the
final layout and the sign-off run of that layout. They are built from
committed files and never committed.

=======  ==========================================  ==============================================
View     File                                        Contents
=======  ==========================================  ==============================================
GDS      gds/antigua_rsmp.gds                        The merged layout, macros included, pins also
                                                     on the drawing datatype
LEF      lef/antigua_rsmp.lef                        Signal pins on met2 and met3, VDD and VSS as
                                                     the met5 straps, obstructions on met1 to met4
Liberty  lib/antigua_rsmp_MODE_CORNER.lib            One timing model for each mode (oct, lidar,
                                                     shift, capture) and corner (ss, tt, ff)
Netlist  verilog/antigua_rsmp.v                      The final netlist with its antenna diodes,
                                                     without tap, fill and decap cells
SPEF     spef/antigua_rsmp_CORNER.spef               The sign-off's own extraction at ss, tt and ff
SDC      sdc/antigua_rsmp_MODE_CORNER.sdc            Standalone constraints of each mode and
                                                     corner, every delay a number, nothing sourced
=======  ==========================================  ==============================================

Each standalone SDC is written from the mode's constraints on the final
layout. Port delays count from a reference register near the mean clock
arrival, which differs between corners, so each corner has its own file.
The comment of every exception is carried over.

Each view is checked by make. The standalone SDC, netlist, LEF and SPEF
of each mode and corner are read in a fresh timing session with only the
kit's libraries, and every endpoint's slack must equal the layout's
within 0.5 ps and the worst slack the sign-off's within 5 ps. The LEF's
pins must match the netlist's ports. Each Liberty model is read back
under a wrapper of the netlist, its forwarded clock figures must agree
with flat timing within 5 ps, and a faster corner's clock-to-output must
lie below a slower one's. The mode is set by CTRL.MODE, so no pin selects
the clock mux's leg and each mode has its own model. The models must be
timed with propagated clocks at the chip, because their arcs start at
the clock pins. Their setup and hold arcs carry the block's 5% derate,
and their delay arcs do not.

10. Release 1.1
===============

Release 1.1 adds STATUS.SWITCHED (bit 10, W1C), a sticky flag that is set
when the clock mux reports the requested mode after a switch. Its
register and its cases are given in the interface document. For the chip
nothing changes at the block's edge: ports, pins, outline, LEF, supply
grid and every port budget stay as in release 1.0, and the LEF of release
1.1 is checked equal to release 1.0's. The GDS, netlist, SPEF, Liberty and
standalone SDC change, and all of them are built again by ``make
views-switched`` into ``build/switched/views/`` and read back as for
release 1.0.

The change is made on the release 1.0 layout. Fourteen cells (four flops
and ten gates) are placed in free sites within 30 um of the AHB logic,
around x 1612 to 1642 um and y 1033 to 1047 um, where fill cells are
taken out and put back. No released cell moves, and only the nets that
the change touches are routed again. The table compares the two
releases (runs R16 and R19).

========================================  ==============  ==============
Figure                                    Release 1.0     Release 1.1
========================================  ==============  ==============
Cells added, removed, moved, resized      n/a             14, 0, 0, 0
Nets routed again                         n/a             31
Setup, oct at ss                          +0.491 ns       +0.491 ns
Setup, lidar at ss                        +4.900 ns       +4.900 ns
Hold, worst (oct and lidar at ff)         +0.057 ns       +0.058 ns
Hold, shift and capture at ff             +0.069 ns       +0.069 ns
clk_core insertion, skew, output window   unchanged       unchanged
Static IR drop                            0.52%           0.52%
Power, oct workload                       126.60 mW       126.60 mW
========================================  ==============  ==============

The new flops have no scan and stand outside the six chains, so the flag,
its MODE_ACT history and its two-bit count are not covered by scan test.
Every spare cell of section 8 is still free.

11. Release 2.0, compact derivative
===================================

Release 2.0 is ``antigua_rsmp`` with the function of release 1.1 on a
shorter outline of the same height, for a chip that gives the resampler
a row about 3.1 mm long instead of 4.4 mm. Its outline is its own and not
the statement's (the specification, section 10). Figures in this section
come from run R22 unless stated.

For the chip, the following stay as in release 1.1: the port list and
its order, every register and its reset value, the modes, the clocks and
their budgets at the pins, the reset order, the scan protocol, the edge
of each port, the signal and supply layers, and the strap width and
pitch. The following change: the outline, every pin position, the LEF,
GDS, netlist, SPEF, Liberty and standalone SDC, and the spare cells.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
Die                      3084.30 x 1126.08 um (3,473,169 um2)
Core                     3064.06 x 1104.32 um, 10.12 um in from the
                         west and east edges, 10.88 um from the north
                         and south edges
Signal layers            met1 to met4, pins on met2 (north and south)
                         and met3 (west and east)
Supply layer             met5, horizontal straps VDD and VSS
Macros                   10 x sky130_sram_1kbyte_1rw1r_32x256_8
=======================  ==============================================

The pins of the derivative are grouped by edge below, as pin centres from
the die's south-west corner. The west and east spans equal release 1.x's,
because the height is unchanged. The AHB pins and the south pins lie at
the west end of their edges, above and below the slave.

=======  =================================================  ======================
Edge     Ports                                              Span
=======  =================================================  ======================
west     clk_oct, clk_lid                                   y 560.7 to 566.1 um
west     adc_ref, adc_beat0, adc_beat1, adc_sweep_start     y 413.8 to 587.9 um
east     out_clk, out_data, out_valid, out_sweep_end        y 464.1 to 563.4 um
north    hclk, hsel, haddr, htrans, hwrite, hsize, hwdata,  x 308.4 to 384.8 um
         hready, hreadyout, hrdata, hresp
north    hburst, hprot, haddr[0], haddr[1], htrans[0]       x 2.1 to 10.4 um
         (not read by the block)
south    rst_n, hresetn, scan_clk, scan_mode, scan_en,      x 355.4 to 384.8 um
         scan_out, scan_in[4], scan_in[5]
south    scan_in[0] to scan_in[3]                           x 2.1 to 4.8 um
=======  =================================================  ======================

The met5 straps run the full width of the derivative, 3.2 um wide on the
27.2 um pitch of release 1.x and at the same heights. The sign-off feeds
them at both ends, at x = 11.72 and 3072.58 um, the derivative's own core
edges. With 6 mW in each macro the block's own static drop is 0.33% on
each rail (0.52% in release 1.x), so the chip grid may take up to 2.67%
of the supply up to the strap ends.

The forwarded clock and the east outputs keep their budgets. The figures
below come from the derivative's hand-off views, in ns, as in section 4
(run R22): out_clk's edges from the source clock pin, and the east
outputs from the out_clk rise at its pin.

=======  ======  ========  =======  =======  =======  =======  ======
Mode     Corner  Source    out_clk  out_clk  First    Last     Window
                           rise     fall     change   change
=======  ======  ========  =======  =======  =======  =======  ======
oct      ss      clk_oct   2.461    2.894    1.464    1.804    0.341
oct      tt      clk_oct   1.385    1.588    0.773    0.956    0.183
oct      ff      clk_oct   0.929    1.035    0.501    0.613    0.112
lidar    ss      clk_lid   2.436    2.847    1.464    1.804    0.341
lidar    tt      clk_lid   1.373    1.562    0.773    0.956    0.183
lidar    ff      clk_lid   0.923    1.018    0.501    0.613    0.112
shift    ss      scan_clk  3.385    3.749    1.464    1.804    0.341
shift    tt      scan_clk  1.905    2.075    0.773    0.956    0.183
shift    ff      scan_clk  1.280    1.368    0.501    0.613    0.112
=======  ======  ========  =======  =======  =======  =======  ======

Capture gives the shift figures. out_clk reaches its pin about 0.24 ns
earlier than in release 1.x at ss, and its fall still lags its rise plus
half a period, by up to 0.43 ns at ss.

Scan covers the four registers of STATUS.SWITCHED in the derivative, so
its six chains hold 843 or 844 flops each (5,063 in all), four more than
release 1.x. The 270 spare cells stand in 27 clusters of ten, each
cluster with the cells of section 8 and a sky130_fd_sc_hd__buf_8 for new
nets between clusters. Nine clusters stand over the AHB slave and its
core-side registers, so that each of their registers and the gate that
drives it lies within 150 um of a cluster, and the other 18 on a lattice
over the rest of the standard-cell area. The spares report of the
floorplan check gives the distance of each control register to its
nearest cluster.

``make views-compact`` builds the views of section 9 for the derivative
into ``build/compact/views/`` and reads them back against the
derivative's own sign-off run in the same way.

12. Release 3.0, 100 MHz OCT grade
==================================

Release 3.0 is ``antigua_rsmp`` timed with a 10.0 ns clk_oct in OCT mode
(100 MHz) on release 2.0's outline, for a receiver whose swept source
needs a faster ADC clock. A chip that holds release 2.0 takes the grade
in the same slot. Figures in this section come from run R26 unless
stated.

For the chip, the following stay as in release 2.0: the outline and the
die, every pin's layer, shape and position and the pin order, the supply
straps and their feed points, the port list, every register and its
reset value, the modes and their selection, the lidar clock and its
budgets, the AHB timing at 25 ns, the scan protocol and timing, and the
reset order. The LEF's outline and pins are checked equal to release
2.0's by ``make views-fast``. The following change: the clk_oct
frequency, the ADC and east output budgets in OCT mode, out_clk's phases,
and the GDS, LEF obstructions, netlist, SPEF, Liberty and standalone SDC.

The OCT budgets follow the statement's rules at 10 ns. They are given
below beside release 2.0's.

=========================================  ===========  ===========
Figure in OCT mode                         Release 2.0  Release 3.0
=========================================  ===========  ===========
clk_oct period                             12.5 ns      10.0 ns
ADC output delay allowed, from the pin     0 to 5.0 ns  0 to 4.0 ns
East outputs settled after out_clk         5.625 ns     4.5 ns
East output window                         1.0 ns       1.0 ns
Shortest mux-output phase, acceptance      6.25 ns      5.0 ns
=========================================  ===========  ===========

The acceptance figure is the grade's own. The statement asks for no phase
at the mux output shorter than 6.25 ns, half of 80 MHz, and every
ordinary phase of a 10 ns clock is 5.0 ns. The grade is accepted at half
its faster source's period, in a netlist simulation at 10 ns that
switches modes both ways mid-sweep.

The mux and the tree delay out_clk's fall more than its rise at ss, so
the phases that the FFT engine sees are not equal. The table gives
out_clk at its pin from the hand-off views, in ns: rise and fall from the
source clock pin (the fall from the falling source edge), and the high
and low phases that follow at the source's 50% duty cycle.

=======  ======  ========  =======  =======  ======  ======
Mode     Corner  Source    Rise     Fall     High    Low
=======  ======  ========  =======  =======  ======  ======
oct      ss      clk_oct   2.500    2.934    5.434   4.566
oct      tt      clk_oct   1.410    1.613    5.203   4.797
oct      ff      clk_oct   0.949    1.053    5.104   4.896
lidar    ss      clk_lid   2.482    2.891    10.409  9.591
lidar    ff      clk_lid   0.945    1.038    10.093  9.907
=======  ======  ========  =======  =======  ======  ======

The low phase of out_clk in OCT mode is therefore 4.57 ns at ss, and an
FFT engine that uses both edges must accept it. The east outputs change
from 1.244 to 1.599 ns after the out_clk rise at its pin at ss (window
0.355 ns), well within 4.5 ns, so capture on the falling edge or later
keeps its margin.

The ADC interface must launch its data within 0 to 4.0 ns of the source
clock edge at the pin. Inside the block each ADC input passes a fixed
delay chain of about 4.2 ns at ss before its capture register, which
holds the data against the clock tree's insertion at every corner (the
specification, section 11.4), so the chip must not add its own hold
buffers on these nets.

With 6 mW in each macro the block's own static drop is 0.37% on each
rail at 10 ns, so the chip grid may take up to 2.63% of the supply up to
the strap ends, 0.04 points less than for release 2.0. The power of the
sustained OCT workload at 10 ns is 140.7 mW (124.6 mW at 12.5 ns).

``make views-fast`` builds the views of section 9 for the grade into
``build/fast/views/``, reads them back against the grade's own sign-off
run, and compares the LEF's outline and pins with release 2.0's.

13. Release 4.0, power grade
============================

Release 4.0 is the 100 MHz grade of release 3.0 with its macro ports and
idle registers clock-gated, for a chip that needs the resampler's power
down. A chip that holds release 2.0 or 3.0 takes it in the same slot.
Figures in this section come from run R31 unless stated.

For the chip, everything stays as in release 3.0: the outline and the
die, every pin's layer, shape and position and the pin order, the supply
straps and their feed points, the port list, every register and its
reset value, the modes and their selection, the clock frequencies and
every port budget, the 5.0 ns acceptance figure of the mux output, the
scan protocol and timing, and the reset order. The LEF's outline and
pins are checked equal to release 2.0's by ``make views-lowpower``. What
changes is the power and every view: the GDS, LEF obstructions, netlist,
SPEF, Liberty and standalone SDC.

The power of the sustained OCT workload at 10 ns is given below beside
release 3.0's, by the sign-off's power check (tt, extracted parasitics)
with each macro taken at the statement's fixed 6 mW on top of its view.

=====================================  ===========  ===========
Group                                  Release 3.0  Release 4.0
=====================================  ===========  ===========
Macros, fixed share                    60.0 mW      60.0 mW
Macro clock pins                       38.4 mW      6.3 mW
Clock tree and gates                   10.6 mW      9.1 mW
Registers                              17.3 mW      15.2 mW
Logic                                  14.2 mW      10.7 mW
Macro switching and leakage            0.2 mW       0.2 mW
Total                                  140.7 mW     101.5 mW
=====================================  ===========  ===========

A macro port is now clocked only in the cycles in which it is selected,
so the block's power follows the workload more closely than before. On
a workload that selects the ports more often the macro clock pins cost
up to the 38.4 mW of release 3.0, 1.92 mW a port at 100% of the cycles.

With 6 mW in each macro the block's own static drop is 0.25% on each
rail, so the chip grid may take up to 2.75% of the supply up to the strap
ends. out_clk leaves the block at 2.500 ns after clk_oct at ss in OCT
mode, as in release 3.0, and the east outputs change from 1.563 to
1.933 ns after it (window 0.370 ns), within 4.5 ns.

``make views-lowpower`` builds the views of section 9 for the grade into
``build/lowpower/views/``, reads them back against the grade's own
sign-off run, and compares the LEF's outline and pins with release 2.0's.

14. Release 5.0, second SRAM
============================

Release 5.0 is the power grade of release 4.0 built on the kit's second
dual-port 256 x 32 SRAM, ``sram_1rw1r_32_256_8_sky130``, on an outline of
its own. It needs a slot 513.36 um shorter and 100.64 um taller than
releases 2.0 to 4.0. Figures in this section come from the level's
floorplan and the macro's views. Figures that only the final layout gives
(power, timing, clock and IR drop) are in the README's table of targets
and results and in the record of run R35.

For the chip, the following stay as in release 4.0: the port list, each
port's edge, layer and pin shape, the order of the pins along each edge,
every register and its reset value, the modes and their selection, the
clock frequencies and every port budget, the 5.0 ns acceptance figure of
the mux output, the scan protocol and timing, the reset order, the
signal and supply layers, and the strap width and pitch. The ADC inputs
keep their delay chains, so the chip must still add no hold buffers on
them (section 12). The following change: the outline, the position of
every pin on the west, north and east edges, the macro, the number of
straps and their feed points, the power, and every view.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
Die                      2570.94 x 1226.72 um (3,153,824 um2)
Core                     2550.70 x 1204.96 um, 10.12 um in from the
                         west and east edges, 10.88 um from the north
                         and south edges
Signal layers            met1 to met4, pins on met2 (north and south)
                         and met3 (west and east)
Supply layer             met5, horizontal straps VDD and VSS
Macros                   10 x sram_1rw1r_32_256_8_sky130
=======================  ==============================================

The pins are release 2.0's, moved with the edges. North and south pins
keep their x, and the north pins stand on the new top edge. West and
east pins are raised by 50.32 um, half the added height, so they keep
their offsets from mid-height. The spans are given below as pin centres
from the die's south-west corner.

=======  =================================================  ======================
Edge     Ports                                              Span
=======  =================================================  ======================
west     clk_oct, clk_lid                                   y 611.0 to 616.4 um
west     adc_ref, adc_beat0, adc_beat1, adc_sweep_start     y 464.1 to 638.2 um
east     out_clk, out_data, out_valid, out_sweep_end        y 514.4 to 613.7 um
north    hclk, hsel, haddr, htrans, hwrite, hsize, hwdata,  x 308.4 to 384.8 um
         hready, hreadyout, hrdata, hresp
north    hburst, hprot, haddr[0], haddr[1], htrans[0]       x 2.1 to 10.4 um
         (not read by the block)
south    rst_n, hresetn, scan_clk, scan_mode, scan_en,      x 355.4 to 384.8 um
         scan_out, scan_in[4], scan_in[5]
south    scan_in[0] to scan_in[3]                           x 2.1 to 4.8 um
=======  =================================================  ======================

The met5 straps are 3.2 um wide on the 27.2 um pitch, at the heights
above the south edge that they have in release 2.0, with seven more
straps in the added height (44 VDD and 44 VSS). They run the full width
of the block, and the chip's straps must join them on met5, at both ends
of each strap or along it. The sign-off feeds them at x = 11.72 and
2559.22 um, the level's own core edges. The macro's own supply is joined
inside the block through met4 bars beside its side edges (the
specification, section 13.7), and asks nothing of the chip. The block's
own static drop, and with it the share of the 3% limit left to the chip
grid, is given in R35.

Each macro costs 19.03 pJ on a selected clock edge, about twice the
9.59 pJ of release 4.0's macro, so a macro port clocked in every cycle
costs about 3.8 mW at 10 ns instead of 1.92 mW. The port gates clock
each port only in the cycles in which it is selected, so the block's
power depends on the workload's select rates more than in release 4.0.
The power of the sustained OCT workload is given in the README's table
and in R35.

The macro's timing rests on the kit's SS, TT and FF views at 1.8 V and
25 C, the SS view scaled to the cells' ss delay (the specification,
section 13.3), so every memory figure is still an estimate. The Liberty
models of the block use the macro's view of each corner, and the
standalone SDC carries no derate of the macro's own.

``make views-altmem`` builds the views of section 9 for the level into
``build/altmem/views/``, each corner with its own view of the macro,
reads them back against the level's own sign-off run, and checks that
the LEF has the level's outline and release 2.0's pins, with their
names, directions, sides and order along each edge.

15. Release 5.1, REVISION
=========================

Release 5.1 adds the read-only REVISION register at 0x014, which reads
0x0000_0501 (the interface document, section 3.4), to release 5.0. The
change is made in metal alone on release 5.0's final layout, so a chip
that holds release 5.0 takes release 5.1 at its first metal revision
with no change to the slot, the wiring to the block or the base masks.

For the chip, the following stay as in release 5.0: the port list, each
port's edge, layer and pin shape, the order of the pins along each edge,
the outline, the LEF, every port budget and clock figure, the modes, the
scan protocol and the six chains, the reset order, the supply grid on
met5 with its feed points, and the power. Every cell keeps its place and
master, filler, tap and spare cells included. Only the layers below
change.

==========================  ==============================================
Masks                       Change
==========================  ==============================================
li1 and below               None
mcon, met1, via, met2,      Wires and vias of the 30 nets whose pins
via2, met3, via3, met4      changed and of neighbours that the router
                            moved, and the metal fill on met1 to met4,
                            drawn again over the whole block
via4, met5                  None, the supply straps and their fill included
==========================  ==============================================

The register is built from fourteen spare cells (the specification,
section 14.4). Its select flop is outside the scan chains, so REVISION's
select is not covered by scan test. The GDS, netlist, SPEF and the
Liberty of each mode and corner change and are built again by ``make
views-revision`` into ``build/revision/views/``, read back against the
level's own sign-off run. Its LEF is checked byte-equal to release
5.0's.

The figures of the change against release 5.0 (timing, clock, power,
IR drop) are in the README's table and in the record of run R38. The
block's own static drop, and with it the share of the 3% limit left to
the chip grid, is release 5.0's.

16. Release 5.2, close events and core reset
============================================

Release 5.2 is release 5.1's function with the crossing of the close
events and the output stage's handling of a core reset mended (the
specification, section 15), and reads REVISION as 0x0000_0502. It is laid
out afresh on release 5.0's floorplan, so every mask changes, and a chip
that holds release 5.0 or 5.1 takes it in the same slot.

For the chip, the following stay as in release 5.0: the port list, each
port's edge, layer and pin shape, the order of the pins along each edge,
the outline, every port budget, the modes, the scan protocol, the reset
order and the supply grid's feed points. The sign-off freezes the ports,
pins, pin order and outline against release 5.0's final layout, and
``make views-events`` checks the LEF's outline and pins against release
5.0's.

Three behaviours change at the ports. A core reset now clears
``out_valid``, ``out_sweep_end`` and ``out_data`` at the first or the
second ``out_clk`` edge after ``rst_n`` falls, not at once, so the east
outputs change only at ``out_clk`` edges; the interface document,
section 4, row "rst_n alone in any mode", gives which edge and the one
cycle that the reset can leave mixed. OVERRUN and SHORT are set for
every close, and a core reset no longer drops a close that is crossing
to hclk. An AHB reset with a sweep open now leaves SHORT set: the close
that its stop makes, and a close that is crossing when hresetn falls,
set their flags once hresetn has risen (the interface document, section
3.3), where release 5.1 could leave SHORT clear after such a reset.
Firmware that reads REVISION can tell release 5.2 from 5.1.

The GDS, netlist, SPEF and the Liberty of each mode and corner are built
by ``make views-events`` into ``build/events/views/``, read back against
the level's own sign-off run. The six chains, of 844 or 845 flops, hold
the REVISION select and every register of the new path but the first
stages of its two synchronizers. The figures against release 5.0
(timing, clock, power, IR drop) are in the README's table and in the
record of run R41.
