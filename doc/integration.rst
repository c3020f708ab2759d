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
chirp-linearization resampler*).

The table gives the block's physical figures from the current layout.

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Die                      4441.76 x 1126.08 um
Core                     4421.52 x 1104.32 um, 10.12 and 10.88 um in
Signal layers            met1 to met4
Supply layer             met5, horizontal straps VDD and VSS
Macros                   10 x sky130_sram_1kbyte_1rw1r_32x256_8
=======================  ==========================================

2. Hand-off views
=================

``make views`` builds the views below into ``build/views/`` from the
final layout of ``make layout``. They are built from committed files and
never committed.

==============  ==============================================  ==============================================
View            File                                            Contents
==============  ==============================================  ==============================================
GDS             gds/antigua_rsmp.gds                            The merged layout, macros included, pins also
                                                                on the drawing datatype
LEF             lef/antigua_rsmp.lef                            Signal pins on met2 and met3, VDD and VSS as
                                                                the met5 straps, obstructions on met1 to met4
Liberty         lib/antigua_rsmp_MODE_CORNER.lib                One timing model for each mode (oct, lidar,
                                                                shift) and corner (ss, tt, ff)
Netlist         verilog/antigua_rsmp.v                          The final netlist without physical-only cells
SPEF            spef/antigua_rsmp_CORNER.spef                   Extracted with the kit's max, nom and min
                                                                rules for ss, tt and ff
SDC             sdc/                                            The mode constraints and the files they source
==============  ==============================================  ==============================================

The mode is set by CTRL.MODE, so no pin selects the clock mux's leg and
each functional mode has its own model. The models must be timed with
propagated clocks at the chip, because their arcs start at the clock
pins. Their setup and hold arcs already carry the block's 5% derate,
while their delay arcs do not. Each model is checked by reading it back
in a fresh timing session, and agreed with flat timing of the layout
within 6 ps at ss and ff.

3. Power
========

VDD and VSS are the met5 straps, which run the full width of the block.
The chip's straps must join them on met5, at both ends of each strap or
along it. The static drop inside the block is held to 3% of the supply
with 6 mW in each macro, fed at the strap ends. A drop in the chip grid
adds to it, so the chip's own budget must leave room for the block's.

4. Clocks
=========

``clk_oct`` and ``clk_lid`` enter on the west edge next to each other, and
the block's mux drives clk_core from one of them. ``out_clk`` leaves on
the east edge and is clk_core forwarded. Its insertion from either source
pin is at most 3.5 ns at ss, and the 34 east outputs change within a
1.0 ns window and settle by 45% of the period after the ``out_clk`` edge
at the pin. The FFT engine should capture on the falling edge of
``out_clk`` or later.

Both source clocks must run while a mode switch is in progress. During
scan they must be held low or keep running. ``hclk`` is independent of
both, and ``scan_clk`` is used only in scan mode.

5. Resets
=========

``rst_n`` is asynchronous and must stay low for at least two hclk cycles.
``hresetn`` must be released synchronously to hclk, as AHB requires, and
its recovery and removal are timed from the port like the AHB inputs.
Power-on is both resets low together, which also resets the clock mux
to OCT mode.

6. ADC interface timing
=======================

The ADC interface launches its data on the rising edge of the active
source clock, and its output delay of 0 to 5.0 ns (OCT) or 0 to 8.0 ns
(lidar) counts from the source clock pin. The block's constraints time
the ADC inputs both from that pin, with the clock tree propagated, and
from the mean register clock, so hold is met against the pin at every
corner.

7. Test
=======

Scan mode (``scan_mode`` = 1) clocks every register from ``scan_clk`` at
up to 25 MHz through six chains of 843 flops, ``scan_in[k]`` to
``scan_out[k]``, with ``scan_en`` = 1 for shift. Both resets must be held
high while shifting, because in scan mode each domain's reset comes
straight from its pin. The clock mux's own flops and the synchronizers'
first stages are outside the chains, and the memories are not tested by
scan. The shift model asks the tester to hold ``scan_in`` for about
4.1 ns after the ``scan_clk`` pin edge at ss, because the shift budget
counts from the mean clock arrival inside the block.
