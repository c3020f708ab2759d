.. ==========================================================================
.. r33_altmem_views.rst
.. Derived views of the second SRAM for release 5.0
.. ==========================================================================

==================================================
R33 Derived views of sram_1rw1r_32_256_8_sky130
==================================================

1. Run
======

Release 5.0 uses the kit's sram_1rw1r_32_256_8_sky130, whose files
cannot be used as shipped. Its LEF names the metal layers m1 to m4,
carries about 440,000 obstruction shapes and no met4 obstruction, and is
smaller than its GDS. Its Liberty has a wmask1 bus that the LEF and the
model lack, and 0.04 ns pin limits. ``flow/altmem_views.py`` derives the
run-time views from the kit's files, and ``scripts/check_altmem_views.py``
checks them. Both were run on the kit in ``/opt/pdk`` into the
experiment folder, with::

    python3 flow/altmem_views.py build/altmem_views/views
    python3 scripts/check_altmem_views.py --views build/altmem_views/views
    python3 scripts/compare_sram_views.py --views build/altmem_views/views

The generator took 24 s and the check 23 s, most of it in reading and
merging the GDS layers. The build now makes the views with ``make
altmem-views`` and checks them with ``make altmem-views-check``. The
figures below are those of the views as committed, after the two changes
that the first layout trials asked for (section 7).

2. Delay ratio of the slow view
===============================

The kit gives the SRAM's SS view at 1.8 V and 25 C only, where the
library's slow corner is ss at 1.60 V and 100 C. The slow view therefore
takes the SS tables times the clock buffers' own ratio of ss (1.60 V,
100 C) to tt (1.80 V, 25 C) delay. Each ratio below is from cell_rise or
cell_fall from A, interpolated in both libraries at 0.1 ns input slew
and at the middle load of the tt table (its fourth of seven), because
the ss tables have other indices.

=====================  =========  ========  ======  ======  =====
Cell                   Arc        Load pF   tt ns   ss ns   Ratio
=====================  =========  ========  ======  ======  =====
clkbuf_16              cell_rise  0.02767   0.1530  0.2463  1.610
clkbuf_16              cell_fall  0.02767   0.1788  0.2810  1.571
clkbuf_8               cell_rise  0.02132   0.1544  0.2524  1.635
clkbuf_8               cell_fall  0.02132   0.1730  0.2743  1.586
clkbuf_4               cell_rise  0.01608   0.1677  0.2788  1.662
clkbuf_4               cell_fall  0.01608   0.1798  0.2882  1.603
clkinv_16              cell_rise  0.03427   0.0755  0.0962  1.275
clkinv_16              cell_fall  0.03427   0.0679  0.1007  1.484
clkinv_8               cell_rise  0.02628   0.0777  0.1003  1.291
clkinv_8               cell_fall  0.02628   0.0690  0.1049  1.520
=====================  =========  ========  ======  ======  =====

The largest ratio, 1.662, is taken, since the slow view serves the setup
checks and a larger access time and setup time are pessimistic there.
The mean is 1.524. Both are below the factor of about two that was
expected. The generator writes the table and the ratio to ``ratio.txt``,
and the check reads the ratio back from it.

3. Liberty views
================

Each of the three views drops the wmask1 bus with its type use, pins and
arcs, and the 0.04 ns limits on addr0, wmask0 and addr1 (three a view,
the fourth went with wmask1). The library is named after its role
(``sram_1rw1r_32_256_8_sky130_slow_lib`` and so on) and the cell keeps
its name. Units are the kit's.

=======  ==========================  ==========================================
Role     Kit file                    Change beyond the common ones
=======  ==========================  ==========================================
typical  ..._TT_1p8V_25C.lib         none
fast     ..._FF_1p8V_25C.lib         none
slow     ..._SS_1p8V_25C.lib         tables times 1.662, as listed below
=======  ==========================  ==========================================

In the slow view, cell_rise, cell_fall, rise_transition and
fall_transition of both read ports are scaled, as are the setup
constraints of the seven constrained pins and buses and the
min_pulse_width and minimum_period constraints of clk0 and clk1. The
hold constraints keep the kit's values (-0.052 ns), because a negative
hold scaled up becomes optimistic. The macro's internal power is not
scaled.

4. Corners of the kit's views
=============================

The table below compares every Liberty view of the new macro, the old
macro's only view and the derived slow view, from
``scripts/compare_sram_views.py``. Access is clk to dout over the
tables, setup and hold are over addr, din and csb, and the clock energy
is clk0's internal rise and fall power per edge. These figures are
estimates of the kit's characterization at its process corners, nominal
voltage and temperature, and were not measured on silicon.

=============================================  ==============  ========  =======  =============  ==========
View                                           Access ns       Setup ns  Hold ns  Clock pJ/edge  Leakage mW
=============================================  ==============  ========  =======  =============  ==========
sram_1rw1r_32_256_8_sky130 SS_1p8V_25C         0.494 to 0.654  0.165     -0.052   17.30          0.009512
sram_1rw1r_32_256_8_sky130 TT_1p8V_25C         0.449 to 0.595  0.165     -0.052   19.03          0.009512
sram_1rw1r_32_256_8_sky130 FF_1p8V_25C         0.404 to 0.535  0.165     -0.052   21.15          0.009512
sram_1rw1r_32_256_8_sky130 TT_1p8V_0C          0.343 to 0.455  0.165     -0.052   24.90          0.009512
sram_1rw1r_32_256_8_sky130 TT_1p8V_100C        5.919 to 7.834  0.165     -0.052   1.44           0.009512
sram_1rw1r_32_256_8_sky130 TT_1p7V_25C         0.476 to 0.630  0.165     -0.052   16.98          0.009512
sram_1rw1r_32_256_8_sky130 TT_1p9V_25C         0.426 to 0.563  0.165     -0.052   21.21          0.009512
sky130_sram_1kbyte_1rw1r_32x256_8 TT_1p8V_25C  0.339 to 0.484  0.103     -0.056   9.59           0.009516
sram_1rw1r_32_256_8_sky130 derived slow        0.821 to 1.087  0.274     -0.052   17.30          0.009512
=============================================  ==============  ========  =======  =============  ==========

The typical view at 100 C gives an access time 13.2 times that at 25 C
and 1/13.2 of its clock energy, while 0 C against 25 C moves both by
31%. Such a step is not physical, so the 100 C view is taken as a fault
of the characterization and is not used. Setup, hold and leakage are the
same in every view of the new macro, so the kit characterized them once.
Note that the slow view's clock energy is the SS view's, which is below
the typical view's.

5. Derived LEF
==============

The LEF keeps the macro name, CLASS BLOCK, the 121 signal pins with
their directions and every vdd and gnd shape (2797 and 2413, on met3 and
met4), with the layers named met1 to met4 as in the technology LEF. The
57 inputs carry ANTENNAGATEAREA 0.06. The outline is the GDS's whole
extent, measured when the views are built, SIZE 377.10 BY 447.14 at
origin 0 0, where the kit gives 376.48 BY 446.235. The file has 5629
rectangles (251 kB).

The signal pins sit at the edges as listed below.

=====  =====  ==========  ======  =======
Edge   Layer  Access      Inputs  Outputs
=====  =====  ==========  ======  =======
south  met4   vertical    38      32
north  met4   vertical    2       32
west   met3   horizontal  9       0
east   met3   horizontal  8       0
=====  =====  ==========  ======  =======

Every layer is blocked over the whole extent, except the openings shown
below. Each signal pin has a corridor from the pin to its nearest edge,
widened by 0.45 um on each side (merged where two meet, as din0 and dout0
of each bit do), and reaching no deeper than the pin, because the pin's
own wire continues inward in the GDS. No corridor holds GDS metal other
than the LEF's pin shapes.

=====  ==========  ===========================================================
Layer  Rectangles  Openings
=====  ==========  ===========================================================
li1    1           none
met1   1           none
met2   1           none
met3   92          17 pin corridors, supply line ends at the west and east
met4   75          72 pin corridors (104 pins)
=====  ==========  ===========================================================

On met3 the obstruction also leaves open a strip 0.5 um wide along the
west edge and from x 375.9 to 377.10 along the east edge, over the
supply line ends that the feed may extend. A line end is chosen only
when the GDS has nothing on met3 within 0.3 um of it, out to the extent,
but its own pin shape, and when it keeps 0.3 um from every signal
corridor. Its opening reaches 0.45 um above and below the line, and may
hold only pin shapes of the LEF. The chosen ends, written to ``feed_lines.txt`` as ``NET SIDE
YLOW YHIGH XEND`` (side west or east), are counted below. The check
requires each of them to be a pin shape of its net that lies outside
the obstruction for 0.3 um inward from its end, the overlap of the
feed's extension. The lines that were left out are
near the signal pins, near extra met3 shapes of the GDS at the west edge
(for example at y 84.7, 91.1 and 98.6, and an unlisted pin-like shape at
y 143.47), and near the gnd shapes beyond the kit's east edge at
y 438.6 and 445.1.

=====  ====  =====  ================
Net    West  East   Line end x (um)
=====  ====  =====  ================
vdd    284   290    0 and 376.42
gnd    285   290    0 and 376.42
=====  ====  =====  ================

6. Views check
==============

The check passed on the derived views::

    PASS obs met3: GDS (0.000 0.000) (377.100 447.140), OBS and pins (0.000 0.000) (377.100 447.140), 0.0000 um2 of GDS metal outside OBS and pins
    PASS obs met4: GDS (0.000 0.000) (376.420 446.385), OBS and pins (0.000 0.000) (377.100 447.140), 0.0000 um2 of GDS metal outside OBS and pins
    PASS pin access: 121 signal pins reach their edge
    PASS feed lines: gnd east 290, gnd west 285, vdd east 290, vdd west 284
    views check: 22 passed, 0 failed

A copy of the derived LEF without pin addr0[3], made in
``build/altmem_views/dropped/``, failed five checks and the script
exited with status 1::

    FAIL pins model/lef: missing addr0[3]
    FAIL pins typical/lef: extra addr0[3]
    FAIL pins fast/lef: extra addr0[3]
    FAIL pins slow/lef: extra addr0[3]
    FAIL obs met3: GDS (0.000 0.000) (377.100 447.140), OBS and pins (0.000 0.000) (377.100 447.140), 0.0900 um2 of GDS metal outside OBS and pins
    views check: 17 passed, 5 failed

The derived LEF and the three Liberty views were also read by the
layout tool together with the technology LEF, without an error (123
terminals, 175 obstruction rectangles).

7. Changes after the first trials
=================================

The kit's Liberty declares its three bus types from bit 0 up (``bit_from
: 0; bit_to : 31;``), where the model and the LEF count down from the top
bit. Synthesis refused every bus of the macro (``port 'din0' ... is not
as the library has it``), so the generator turns the three types to count
down, and stops unless it finds exactly three.

The openings were first widened by 0.3 um, the layer's spacing. The
router's pin access found no access point for 762 of the macro pins in
the first routing (R34): it holds a wire 0.4 um from metal wider than
3 um, which is how it sees an obstruction. With a margin of 0.45 um,
a one-macro placement of the LEF in the layout tool gave an access point
for every one of the 121 signal pins in both orientations (16 with the
0.3 um corridors). The supply line ends then keep their 0.3 um test for
other metal, and their openings take the wider margin.

8. Not checked
==============

The layout's use of these views is recorded in R34 and later runs. The
line ends were chosen from the GDS's
shapes and not from its nets, which the kit does not label on met3. The
ratio stands for the SRAM's own behaviour at ss, 1.60 V and 100 C, which
the kit does not give.
