.. ==========================================================================
.. specification.rst
.. Antigua-RSMP resampler specification and plan
.. ==========================================================================

==========================================
Antigua-RSMP chirp-linearization resampler
==========================================

1. Design
=========

Antigua-RSMP resamples the two beat channels of a swept-source OCT or FMCW
lidar receiver onto uniform steps of the reference interferometer's phase.
It is one flat sky130hd block, ``antigua_rsmp``, with ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The sample clock is 80 MHz in
OCT mode and 50 MHz in lidar mode. The block takes one input set in every
clk_core cycle and emits at most one output pair per cycle, without
backpressure.

The block is flat. Its 21,300 synthesized cells (section 6.1) and ten
macros are placed and routed in minutes, and a partition would only add boundary budgets to the two hardest
paths, the memory gather and the clock insertion. Flat timing across levels
and a split of the IR-drop limit therefore do not arise.

The ports, registers and the outcome of every collision between requests
are given in the interface document (*Antigua-RSMP interface*). This
document gives the function, exactly enough for the reference model in
``model/``, and the implementation plan.

2. Data path
============

2.1 Units and latency
---------------------

The units follow the data from west to east. The table gives each unit's
latency in clk_core cycles, from its input register to its output register.

=================  ===============  =======  ===============================================
Unit               Module           Latency  Function
=================  ===============  =======  ===============================================
Capture            rsmp_capture     2        ADC pin registers and a second stage
Hilbert FIR        rsmp_hilbert     18       31-tap Hilbert FIR, 15 samples of look-ahead
CORDIC             rsmp_cordic      18       Vectoring arctangent, 16 iterations
Unwrap and search  rsmp_search      10       Unwrapped phase, target loop, fraction divider
Beat history       rsmp_history     (2)      Eight history banks and their addressing
Interpolator       rsmp_interp      9        Coefficient fetch, multiply, sum, round
Output             rsmp_output      1        Output registers and sweep closing
AHB slave          rsmp_ahb         n/a      Registers, coefficient port, crossings
Clock and reset    rsmp_clkmux,     n/a      Three-leg clock mux, reset synchronizers
                   rsmp_rstsync
=================  ===============  =======  ===============================================

The history read runs inside the interpolator's nine cycles. A reference
sample therefore reaches the ``out_data`` pins as part of an output pair
after at most 2 + 18 + 18 + 10 + 9 + 1 = 58 cycles, against the
specification's limit of 64. The Hilbert latency of 18 holds 15 cycles
of look-ahead, since the analytic signal of sample s needs sample s + 15.
The pair of a crossing found at sample n (index n - 1), and the close
made by a start at sample n, leave in the cycle after the 57th clk_core
edge after the edge that captured sample n.

2.2 Sample numbering
--------------------

Samples are numbered s = 0, 1, 2 and so on in the order in which they are
captured. Only s modulo 2,048 is kept in hardware, and its count may start
at any value after a reset, since only differences between indices matter. A sample is the set
(``adc_ref``, ``adc_beat0``, ``adc_beat1``, ``adc_sweep_start``) at one
rising edge of the active source clock. All ADC words are 14-bit two's
complement.

2.3 Analytic signal
-------------------

The Hilbert FIR has 31 taps. Its even taps are zero and its odd taps are
antisymmetric, so eight constants define it. They are a Blackman-windowed
ideal transformer, 2/(pi m), scaled by 4,096 and rounded.

=====  ====  ====  ====  ====  ====  ====  ====  ====
m      1     3     5     7     9     11    13    15
c(m)   2567  753   348   165   72    26    7     1
=====  ====  ====  ====  ====  ====  ====  ====  ====

With r(s) the reference sample, the analytic signal of sample s is::

    acc(s) = sum over m of c(m) * (r(s - m) - r(s + m))      exact integer
    Q(s)   = floor((acc(s) + 2048) / 4096)                   16-bit signed
    I(s)   = r(s)                                           sign-extended to 16 bits

The sum of the constants is 3,939, so Q(s) stays within plus or minus
15,755 and needs no saturation. The pass band is flat within 0.03% from
0.1 to 0.4 of the sample rate. The reference fringe must lie in that band.

2.4 Phase
---------

The CORDIC works on 18-bit two's complement x and y and a 16-bit angle z,
in units of 2^-16 turn, which wraps. It starts with x = I(s) and y = Q(s).
If x is negative, x and y are negated and z starts at 32,768 (half a turn),
else z starts at 0. Then, for i = 0 to 15::

    if y >= 0:  x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + A(i)
    else:       x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - A(i)

Here >>> is an arithmetic right shift, and both updates use the old x and
y. The angle constants are atan(2^-i) in 2^-16 turn, rounded.

====  ====  ====  ====  ====  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==
i     0     1     2     3     4    5    6    7    8   9   10  11  12  13  14  15
A(i)  8192  4836  2555  1297  651  326  163  81   41  20  10  5   3   1   1   0
====  ====  ====  ====  ====  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==

The wrapped phase phi(s) is the final z. The CORDIC gain of 1.647 keeps x
and y below 2^17. The CORDIC has no guard bits, so its angle error is about
5 LSB at a fringe amplitude of 8,000 and grows as the amplitude falls. The
reference fringe should therefore stay above a quarter of full scale.

2.5 Unwrap and sweep origin
---------------------------

A sweep starts at a sample s0 whose ``adc_sweep_start`` is set and whose
flag is accepted (section 2.8). The unwrapped phase is 32-bit two's
complement and starts at zero on the marked sample::

    p(s0) = 0
    d(n)  = phi(n) - phi(n - 1), taken modulo 2^16 as a signed 16-bit number
    p(n)  = p(n - 1) + d(n)                     for n > s0, modulo 2^32

Software must keep START + POINTS x STEP below 2^31, so that no target
wraps. A real fringe in the pass band gives a rising phase, but d(n) may
be negative, for example where an offset larger than the fringe makes
the phase swing back, and p(n) may then fall below zero.

2.6 Target search
-----------------

The search holds the next target T and the one after it, T + STEP. At the
start sample, T = START and the output count is zero. For every later
sample n of the sweep it tests the interval from n - 1 to n::

    crossing  = p(n) >= T                       (signed 32-bit compare)
    overrun   = crossing and p(n) >= T + STEP and the count after it is below POINTS

On a crossing the search emits a crossing event with index n - 1 and the
fraction below, increments the count and moves T to T + STEP. Because
START is at least zero and p(s0) is zero, a target equal to p(s0), START =
0 included, is found in the first interval with fraction 0. In every later
interval the invariant p(n - 1) < T holds, so at most one target can be
emitted a sample. A second target in the same interval is an overrun. The
crossing of T is still emitted, the sweep is then closed and the sticky
STATUS.OVERRUN is set, so that no output is placed at a wrong position.

The fraction uses N = T - p(n - 1) and D = p(n) - p(n - 1). On a crossing
0 <= N <= D < 2^15. The 6-bit fraction f is the quotient of a restoring
division::

    r = N
    for i = 5 down to 0:
        r = 2 r
        if r >= D:  f[i] = 1  and  r = r - D
        else:       f[i] = 0

This gives floor(64 N / D) for N < D, and 63 for N = D, D = 0 included.
The output position is n - 1 + (f + 0.5) / 64.

2.7 Sweep end
-------------

A sweep ends normally with its POINTS-th crossing, whose output pair
carries ``out_sweep_end``. A POINTS value of 0 stands for 65,536. A sweep
that closes with fewer pairs is closed by a cycle with ``out_sweep_end``
set and ``out_valid`` clear, so the FFT engine sees exactly one end for
every sweep that was opened. The one exception is a sweep cut by a core
reset before its first pair (section 4.4). These events close a sweep
short:

* an overrun (the close follows the overrun's pair by one cycle),
* an accepted sweep start while a sweep is open (the close takes the start
  sample's cycle, since the new sweep's first interval ends one sample later),
* a stop by CTRL.EN = 0,
* a completed mode switch,
* a core reset (the output stage sends the close once the reset ends; see
  section 4.4).

When an overrun's close falls on the slot of an accepted start, that one
close ends the old sweep and the new sweep opens.

2.8 Sweep start acceptance
--------------------------

A sweep-start flag on sample s0 is accepted when all of these hold at the
search:

* the core is enabled, as seen through CTRL.EN's synchronizer,
* at least 32 samples have been captured since the last core reset release,
  completed mode switch or rising enable, counting s0 as the 33rd or later,
  and s0 itself was captured after that event,
* the core holds settings, or a settings transfer is pending (section 5.2).

Otherwise the flag is ignored. The 32 samples fill the FIR's delay line
and the history window with data of the current mode. In hardware the
search counts cycles since the event and accepts a flag once 70 cycles
(2 of capture, 36 of phase latency and 32 samples) have passed. Counted
at the pins, the first flag that can be accepted is on the 37th clk_core
edge after ``rst_n`` rises, and on the 33rd to 35th sample after CTRL
takes EN = 1, since the enable passes a synchronizer. After a mode
switch it is on the 36th edge of the new leg after a switch to lidar and
on the 35th after a switch to OCT, counting the new leg's edges at
``out_clk`` from its first. The active mode rises with the lidar leg's
first edge but falls at the ``clk_oct`` edge before the OCT leg's first
edge, so the core sees a switch to OCT one edge sooner. Both directions
keep more than the 32 samples of the new mode.

2.9 Interpolation
-----------------

A crossing event with index s and fraction f forms each output channel c
from the eight beat samples s - 3 to s + 4, which are taps j = 0 to 7::

    acc(c)  = sum over j of k(set, f, j) * x(c, s - 3 + j)       exact integer
    y(c)    = saturate16(floor((acc(c) + 8192) / 16384))

The coefficients k are 16-bit two's complement with 14 fraction bits. The
samples x are the 14-bit beat samples. saturate16 limits to -32,768 and
32,767. The output word is ``out_data = {y(1), y(0)}``, beat 0 in bits 15
to 0.

The kernels are symmetric, k(set, f, j) = k(set, 63 - f, 7 - j), so only
taps 0 to 3 are stored (section 3.2). TAPS, a parameter of the top, may be
6, 7 or 8. With fewer than 8 taps, only taps j0 to j0 + TAPS - 1 are used,
where j0 = 4 - ceil(TAPS / 2), and the stored layout is unchanged. The
design is built with TAPS = 8.

3. Memories
===========

3.1 Macros
----------

The ten macros are the kit's dual-port 256 x 32 SRAM (479.78 um by
397.5 um). Port 0 reads and writes, port 1 only reads. Both ports are
clocked by clk_core. An address is registered at a rising edge and read
data appears after the following falling edge, so it has half a cycle to
reach its capturing register at the next rising edge. The kit gives a
typical view only, so every memory timing figure is an estimate and is
derated by 10%.

=====================  ==============================  ===================================
Instances              Port 0                          Port 1
=====================  ==============================  ===================================
u_hist_bank0 to 7      write of the newest sample      read of one window sample
u_coef_ram0, 1         read at {set, f}, host access   read at {set, 63 - f}
=====================  ==============================  ===================================

Every macro stands behind the wrapper ``rsmp_sram``. Its write mask is
always all ones.

3.2 History banks
-----------------

Sample s is written to bank s mod 8 at address floor(s / 8) mod 256, so
the banks hold the last 2,048 samples. Each word holds both beat channels,
beat 0 sign-extended in bits 15 to 0 and beat 1 in bits 31 to 16. A crossing
with index s reads the eight samples s - 3 to s + 4, one from each bank.
Bank b returns tap j = (b - s + 3) mod 8 and keeps its data local, feeding
its own multiplier pair. The eight coefficients are rotated by the same
amount instead, so only 128 coefficient bits cross the macro field.

The read of sample s + 4 happens at least 36 cycles after it was written,
and the write pointer is then at least 40 samples ahead of every read, so
no bank reads and writes one address in a cycle.

3.3 Coefficient RAMs
--------------------

Word {set, f} (set in address bits 7 and 6) of RAM 0 holds taps 0 and 1
of phase f, tap 0 in bits 15 to 0. RAM 1 holds taps 2 and 3 the same way.
Port 0 reads {set, f} and returns taps 0 to 3. Port 1 reads {set, 63 - f},
and by symmetry its RAM 0 word gives taps 7 and 6 and its RAM 1 word taps
5 and 4. Both ports' data are registered beside the RAMs and broadcast to
the banks in the next full cycle, because port 0 faces the outer channel
and its data would otherwise travel about 2.2 mm in half a cycle.

4. Clocks, modes and resets
===========================

4.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period and
hold uncertainty is 50 ps in every mode.

==========  ======================  =========  ==================  =============
Clock       Source                  Period     Setup uncertainty   Modes
==========  ======================  =========  ==================  =============
clk_oct     port, west              12.5 ns    0.375 ns            oct, lidar
clk_lid     port, west              20.0 ns    0.600 ns            oct, lidar
hclk        port, north             25.0 ns    0.750 ns            oct, lidar
scan_clk    port, south             40.0 ns    1.200 ns            shift, capture
out_clk     output port, generated  as master  as master           all
==========  ======================  =========  ==================  =============

clk_core is the output net of ``rsmp_clkmux``, not a constraint clock. It
clocks the whole data path, the ten macros, the core side of every
crossing and the output registers, and is driven out east on ``out_clk``.

4.2 Clock mux
-------------

The mux has three legs, ``clk_oct``, ``clk_lid`` and ``scan_clk``, each
with one clock-gate cell, and a three-input OR combines them. Only these
two cells stand between a source pin and the clock tree.

The mode request is CTRL.MODE. The mux takes a new request only when no
switch is in progress, and a switch runs in this order:

1. The open leg's enable, on a two-stage synchronizer in its own clock,
   falls while that clock is low. The gate closes.
2. The closed state reaches the new leg's synchronizer, which opens the new
   gate while the new clock is low.
3. The active mode changes, and the core sees it through a two-stage
   synchronizer on clk_core.

No high or low phase at the mux output is therefore shorter than 6.25 ns.
Both source clocks must run during a switch. A request that reverses a
switch in progress waits for it to end, then starts a switch of its own.
A newly opened leg stays open for four rising edges before it acts on
another request, so that the core always sees the switch. Once that is
past, at most three edges of the open leg's clock reach the mux output
after a request arrives at the leg (two synchronizer stages and the edge
that closes the gate).

The mux state is reset only by power-on, when ``rst_n`` and ``hresetn`` are
low together. That reset is synchronized into each leg and acts as a
request for OCT mode, which runs through the same close-then-open order.
A reset of one domain alone never touches the mux. ``scan_mode`` closes
both functional legs and opens the scan leg. A second clock mux gives the
hclk registers ``scan_clk`` while ``scan_mode`` is set.

4.3 Modes
---------

The four sign-off modes share one layout.

=======  =====================================  =========================
Mode     Case analysis                          Clocks timed
=======  =====================================  =========================
oct      scan_mode = 0, scan_en = 0, MODE = 0   clk_oct, hclk, out_clk
lidar    scan_mode = 0, scan_en = 0, MODE = 1   clk_lid, hclk, out_clk
shift    scan_mode = 1, scan_en = 1, rst_n = 1  scan_clk on every register
         and hresetn = 1
capture  scan_mode = 1, scan_en = 0, rst_n = 1  scan_clk on every register
         and hresetn = 1
=======  =====================================  =========================

In capture the block runs its normal function on ``scan_clk`` for one
pulse, the hclk registers included. The hclk and clk_core trees then form
one clock, so every functional path between them, the synchronizers and
the memories is timed for setup and hold at 40 ns. The tester holds
``clk_oct``, ``clk_lid`` and ``hclk`` low in both test modes, so the clock
mux's own registers stand still.

4.4 Resets
----------

``rst_n`` resets the clk_core domain. It is asserted asynchronously and
released through a two-stage synchronizer on clk_core. ``hresetn`` resets
the hclk domain. The system releases it synchronously to hclk, as AHB
requires, so it is used directly, and its recovery and removal are timed
from the port. In scan mode each domain's reset comes from its pin through
a mux after the synchronizer, so shifting never resets a domain.

A core reset alone keeps the register file and the applied settings.
During it the ADC inputs are ignored and a coefficient access gets
ERROR. The settings last applied are reloaded as section 5.2 describes.

The output registers take the core reset at an ``out_clk`` edge, so the
east outputs change only at ``out_clk`` edges and a cycle that has been
launched stays on them until the next edge. ``out_valid`` and
``out_sweep_end`` are low from the first or the second ``out_clk`` edge
after ``rst_n`` falls until the reset ends. The interface document,
section 4, row "rst_n alone in any mode", gives which edge takes the
reset and what the outputs can show in the one cycle in which the
registers can disagree. A sweep-open flag in the output stage, which
only power-on clears, follows the output registers one edge later and so
records whether the FFT engine has received a pair of a sweep without
its end. A sweep that had sent no pair when the reset came sends
nothing, and the FFT engine never saw it begin. If the flag is set when
the core reset ends, the output stage sends one bare ``out_sweep_end``
in the first cycle after the reset, and that cycle clears the flag at
the next edge, even if another core reset follows. Power-on, both resets
low together, clears the output registers at once.

An AHB reset alone returns CTRL and the other registers to their reset
values, which stops the resampler and requests OCT mode. The core side of
every crossing returns to idle by itself.

5. Control
==========

5.1 Enable and stop
-------------------

CTRL.EN reaches the core through a two-stage synchronizer. When it falls,
the search closes the open sweep in the next cycle and accepts no more
flags. Once the close and every output ahead of it have passed the
coefficient read, the core reports itself stopped, and STATUS.STOPPED is
set through a synchronizer. Coefficient accesses are accepted only while
STOPPED is set, because port 0 of each coefficient RAM is then idle.

5.2 Settings transfer
---------------------

STEP, START, POINTS and CTRL.SET are written freely. A write of
CTRL.APPLY = 1 copies them into an applied set on hclk and raises a
four-phase request to the core. The applied set stays stable until the
core has taken it. The core takes it at the next accepted sweep start, and
that sweep and every later one use the new settings, so two writes can
never straddle a sweep start. STATUS.APPLY_PENDING shows the request.

After a core reset the hclk side raises the request again with the
applied set, so the core never runs on settings that software cannot
read back. APPLY_PENDING then reads 1 until the first accepted sweep
start takes the reloaded set, and an APPLY in that time gets ERROR. An
AHB reset in that time drops the reload, and the core then accepts no
sweep start until the next APPLY. An AHB reset alone clears the
registers but leaves the core's settings and the applied set as they
were, and a core reset after it reloads nothing until the next APPLY.
Until the first APPLY after power-on the core holds no settings and
accepts no sweep start.

5.3 Mode switch
---------------

When the core sees a completed switch, the search closes the open sweep
and restarts the count of section 2.8. Outputs already past the search
are still sent. The bench and the model compare every sweep from the
first full one after the switch.

From release 1.1, STATUS.SWITCHED tells firmware that a switch it asked
for has ended, even if the next one followed before STATUS was read. It
is set one hclk cycle after the synchronized MODE_ACT changes to CTRL.MODE,
and only from the third hclk cycle after ``hresetn`` rises, because the
synchronizer reads zero before that. The interface document gives the
bit and the cases in which requests meet. The flag, its MODE_ACT history
and a two-bit count of the cycles after ``hresetn`` are four registers on
hclk, added to the release 1.0 layout as section 6.6 describes.

6. Floorplan
============

6.1 Size and outline
--------------------

The planned size is the measured one. The specification first estimated
about 38,000 instances, and the plan's unit estimates added up to 32,000.
The frozen RTL synthesizes to the counts below at each accepted TAPS,
from the synthesis log of run R14. The sign-off's own count of the same
netlist at eight taps is 21,329 (figure synth_cells).

======  ======  =========
TAPS    Cells   Registers
======  ======  =========
8       21,339  5,095
7       20,389  5,069
6       18,647  4,777
======  ======  =========

TAPS is 8, the value nearest the original estimate. No logic was added
or removed to approach it. The sign-off's size setting is 44,000 cells,
about twice the measured size, and it bars a synthesized netlist over 1.5
times that setting.


Utilization is taken as standard-cell plus macro area over the core area
at the floorplan stage, as CORE_UTILIZATION defines it. The placeable-area
reading, cells over the core less the macros, gives a core only 0.89 mm
tall at 45% and four to one, which leaves two macro rows under 100 um for
the 384-bit gather and the clock.

The outline is computed by the floorplan script from the synthesized
netlist, with each flop counted at its scan twin's area. The table gives
the plan's estimate and the figures of the synthesized netlist at eight
taps.

===============================  ==============  ===================
Quantity                         Plan, 38,000    Netlist, 21,588
===============================  ==============  ===================
Standard-cell area               0.456 mm2       0.292 mm2
Macro area (10 x 0.1907 mm2)     1.907 mm2       1.907 mm2
Core at 45%                      5.25 mm2        4.888 mm2
Core at 4 : 1                    4.58 x 1.15 mm  4421.52 x 1104.32 um
Die, with a 10 um margin         n/a             4441.76 x 1126.08 um
Die area                         n/a             5,001,777 um2
===============================  ==============  ===================

The core width is snapped to the 0.46 um site and its height to the
2.72 um row. The smaller netlist lowers the central channel from the
planned 250 to 290 um to 223.5 um. The RTL is frozen, and this outline
is the one that joins the sign-off goals as die_area_um2.

6.2 Macro field
---------------

The macros form two rows of five at the east end, with the coefficient
RAMs in the middle column::

    north row (FS):   bank0  bank1  coef0  bank2  bank3
    central channel:  multiplier pairs, rotation, adder tree, output stage
    south row (N):    bank4  bank5  coef1  bank6  bank7

Each macro turns port 1 toward the central channel. Port 0 faces an outer
channel of 40 um between the row and the core edge, which carries the
write bus and the port-0 clock branches. Columns are 60 um apart, and the
last column stands at least 50 um from the east core edge. The field is
about 2.64 mm long, and the front end fills the 1.9 mm to its west.

6.3 Pins
--------

=========  ================================================
Edge       Ports
=========  ================================================
west       clk_oct, clk_lid, adc_*
east       out_clk, out_data, out_valid, out_sweep_end
north      hclk, h* (AHB)
south      rst_n, hresetn, scan_*
=========  ================================================

6.4 Layers and grid
-------------------

Signals route on met1 to met4. The grid is met1 rails, met4 vertical
straps and met5 horizontal straps, which are the block's supply pins and
meet the chip straps. The met5 straps cross the macros and drop to their
met4 rings. Static IR drop must stay under 3% on each rail with 6 mW in
each macro, fed at the met5 straps.

6.5 Spare cells
---------------

Spare cells are placed for later metal-only changes, about one for every
hundred logic cells. After global placement the floorplan script lays a
square lattice over the core, drops the points that fall within 15 um of
a macro's halo or a placement blockage, and places a cluster at each
remaining point. A cluster holds the cells below, with every input tied
low by its own tie cell and every output left open.

=========================  =====  ==============================
Cell                       Count  Use
=========================  =====  ==============================
sky130_fd_sc_hd__nand2_2   2      gating and decoding
sky130_fd_sc_hd__nor2_2    2      gating and decoding
sky130_fd_sc_hd__inv_2     2      polarity
sky130_fd_sc_hd__mux2_2    1      select
sky130_fd_sc_hd__sdfxtp_1  1      register
sky130_fd_sc_hd__sdfrtp_1  1      register with reset
sky130_fd_sc_hd__conb_1    1      tie
=========================  =====  ==============================

The gates are held against repair. The spare flops are left free, because
the clock tree builder stops on a held flop. They are clocked by nothing
and stand outside the scan chains.

6.6 Release 1.1 change
----------------------

Release 1.1 adds STATUS.SWITCHED (section 5.3) to the release 1.0 layout
without touching any released cell. The flag needs four registers on hclk
and ten gates:

==================  ===========================  ========================================
Register            Cell                         Function
==================  ===========================  ========================================
flag                sky130_fd_sc_hd__dfrtp_1     STATUS.SWITCHED, cleared by ``hresetn``
MODE_ACT history    sky130_fd_sc_hd__dfxtp_1     MODE_ACT of the last cycle, inverted
arm count, 2 bits   sky130_fd_sc_hd__dfrtp_1     0, 1, 2, then 3 after ``hresetn``
==================  ===========================  ========================================

A metal-only change was tried first. The spare clusters nearest the AHB
logic lie 180 to 450 um from the registers and gates that the flag must
tap, and those taps are driven by small cells (a flop's Q, an and3_2 with
eight loads, an a221o_1). Every arrangement of the spares that fitted the
cells of three or four clusters left one of these nets over the 0.75 ns
slew limit at ss. The change is therefore made in the base layers: the
fourteen cells above are placed in free sites within 30 um of the taps,
where fill cells are taken out and put back around them. No other cell
moves, the pins and outline are unchanged, and the supply grid on via4
and met5 is not touched. The new registers have no scan and stand outside
the chains, so the flag and its count are not covered by scan test. The
spare cells all remain free for later changes.

7. Clock tree
=============

The mux sits at the west edge between the ``clk_oct`` and ``clk_lid``
pins, and every clk_core sink must be reached within 3.5 ns at ss, 1.60 V
and 100 C, the out_clk port and the memory clock pins included. The legs
must match within 0.3 ns and all sinks within 0.6 ns. The tree builder's
own H-tree spent nine clkbuf levels of 0.37 to 0.58 ns each and reached
the east sinks at 4.86 ns, so the tree is built by the flow's scripts in
four parts:

* a trunk of three clkinv_16 along the core's center line, at x = 20,
  1,750 and 3,400 um, on met3 and met4 with double spacing at single
  width, since the trunk's wire resistance is negligible and a wider wire
  only adds load,
* a tap for each 400 um slice of the die, with two or three levels of
  clkbuf below it built by the tree builder (clusters of 20 sinks within
  300 um, 0.13 ns slew),
* two gate lines of clkinv_16 for the 37 interpolator clock gates, each
  gate (sdlclkp_4) placed at the median of its registers and driving an
  inverter branch of its own,
* delay cells that bring early branches into a 0.4 ns window below the
  latest sink.

The gate lines run 13.6 um off the trunk, so that the trunk's wide wires
leave met3 tracks for them in the central channel. The hclk tree gets
delay cells after its mux, so that in shift mode, where scan_clk drives
both trees, its mean arrival lies within 0.1 ns of the core tree's by
the placement estimate. The ECO stage then swaps these cells between
delay flavours of one footprint until hold into the hclk registers and
out of them have equal margin at ff with the sign-off's parasitics
(section 9). In the functional modes this only delays hclk, whose port
budgets count from its own mean arrival (about 4.2 ns at ss). The scan leg has a
buffer at the scan_clk pin, a repeater and a buffer beside its gate,
because its pin lies at the south edge, far from the mux. The two-cell
rule of section 4.2 holds for the clk_oct and clk_lid legs.

The measured budget at ss differs from the plan's. The table gives both.

=============================  ========  =========================
Part                           Plan      Measured, ss
=============================  ========  =========================
Port, leg gate and OR3         0.5 ns    0.75 ns
Trunk, per mm                  0.41 ns   about 0.3 ns
Branches and leaves            0.9 ns    1.1 ns (gated branches)
Latest sink                    3.25 ns   3.29 ns routed, extracted
=============================  ========  =========================

Clock cells are inverters and buffers with matched rise and fall, because
the falling edge times every memory read. The mux's or3_4 is the
exception. It delays the falling edge by about 0.5 ns more than the
rising one at ss, which shortens each memory read's half cycle by as
much and is counted in the timing.

8. Test
=======

Six scan chains within 10% of each other cover every register but the
synchronizers' first stages and the clock mux's own flops, which run on
the source clocks. Lockup latches stand where a chain crosses between the
clk_core and hclk trees, and no chain ends on a synchronizer's first stage.
Flops are swapped after the floorplan and stitched by location after the
first global placement. The memories and the spare flops are outside the
chains. Until the chains are stitched, ``scan_out`` is driven low.

Capture (section 4.3) is timed as a sign-off mode of its own. In capture
the hclk and core trees form one clock, so the delay cells after the hclk
mux are set to centre the hclk registers between the core registers that
launch into them and those that capture from them. The flow places them
by its estimate, and the ECO stage adjusts them with extracted
parasitics (section 7).

9. Timing closure
=================

Timing is repaired in two places. The flow repairs setup and hold after
the clock tree in every scene of all four modes at ss and ff, by its
placement estimate. The ECO stage then reads the routed database and the
sign-off's own extracted parasitics of it at ss, tt and ff, centres the
hclk tree (section 7), repairs what still misses, moves only new and
resized cells, reroutes the nets whose pins changed, refills and writes
the final layout. The margins that remain are given below.

======================  =======  ==============================================
Margin                  Value    Reason
======================  =======  ==============================================
Flow, setup             0.3 ns   upsizes the last full adders of the
                                 multipliers' ripple chains, which the
                                 estimate reads within 0.1 ns of extraction
Flow, hold              0.05 ns  keeps the estimate's hold misses few. The
                                 estimate reads hold in shift and capture at
                                 ff up to 0.13 ns better than extraction,
                                 which the ECO stage closes
ECO, setup and hold     0.05 ns  covers only the nets that the ECO adds or
                                 reroutes, which it times by estimate
======================  =======  ==============================================

10. Compact derivative
======================

10.1 Purpose
------------

Release 1.0's outline leaves the west 1.5 mm of the strip nearly empty,
because the front end holds about a third of the 0.29 mm2 of standard
cells and the ten macros take 1.907 mm2. Release 2.0, the level
``antigua_rsmp_compact``, puts the function of release 1.1 on a shorter
outline of the same height, for a chip that can give the resampler a
shorter row. Its RTL is the frozen RTL with the release 1.1 patch, and
its ports, registers, modes, clocks and port budgets are those of release
1.1. Its LEF differs, so it is a new hard block.

The derivative's outline is its own target and not the statement's. At
the fixed row height, 45% starting utilization gives exactly release
1.0's outline, so no shorter block can meet 45% or four to one. Releases
1.0 and 1.1 remain the statement's deliverable and keep 45% and four to
one. Every other target of the statement holds for the derivative
unchanged.

10.2 Outline
------------

The floorplan script of release 1.0 sizes the core from the synthesized
netlist with each flop at its scan twin's area. The derivative keeps the
core height of release 1.0 and takes its width from 65% utilization of
its own netlist, the patched RTL. The table compares the two outlines.

=============================  ======================  ======================
Quantity                       Release 1.0             Release 2.0
=============================  ======================  ======================
Standard-cell area             292,063 um2             292,392 um2
Macro area                     1,907,126 um2           1,907,126 um2
Starting utilization           45%                     65%
Core                           4421.52 x 1104.32 um    3064.06 x 1104.32 um
Sites by rows                  9,612 by 406            6,661 by 406
Die, with the same margins     4441.76 x 1126.08 um    3084.30 x 1126.08 um
Die area                       5,001,777 um2           3,473,169 um2
Aspect ratio of the core       4.00 to one             2.77 to one
=============================  ======================  ======================

The die is 31% smaller, and its area is the locked goal die_area_um2 of
the derivative's level (at most 3,475,000 um2).

10.3 Macro field and front end
------------------------------

The macro field is that of release 1.0 (section 6.2), placed by the same
script from the east core edge. The first column stands at x = 384.10 um,
the last ends 50.14 um from the east core edge, the central channel is
223.5 um high and the outer channels 44.9 um (north) and 40.9 um (south).
The column channels stay at 60 um, since the field's routing is unchanged
and no run has shown room to narrow them.

The front end takes the west 374 um of the core and the west ends of the
three channels: capture, Hilbert FIR, CORDIC, unwrap and search, the AHB
slave, the clock mux and the reset synchronizers, about 0.1 mm2 of cells
in 0.45 mm2. The interpolator, rotation, adder tree and output stage stay
in the central channel as in release 1.0.

The halos and the soft blockages between columns are those of release
1.0. Two more soft blockages, 40 um deep and reaching 20 um to either
side of each row's edge, keep logic out of the west corners of the
central channel, where the applied STEP and START registers first packed
in and overflowed a routing cell (run R21).

10.4 Pins
---------

The edges are those of section 6.3. The AHB pins move with the AHB logic
into the west part of the north edge, above the slave, and the reset and
scan pins into the west part of the south edge. The pin spans are given
in the integration notes.

10.5 Clock tree
---------------

The tree has the four parts of section 7, placed for a core 3.06 mm long.
The trunk has two clkinv_16 on the centre line, at x = 20 um beside the
mux and at x = 1,550 um, so that its two segments are 1.53 and 1.52 mm
long. Release 1.0 needed three inverters for 4.42 mm, with segments of
1.73, 1.65 and 1.03 mm. Each 400 um slice has its tap, and the taps on
the second segment are buffers, because two inverters leave that segment
in phase. The two gate lines start at x = 393 um, about 9 um inside the
field's west edge as in release 1.0, and run 2.6 mm east, the length of
the field, fed from the first segment.

Before balancing, the latest branches are the gated registers at the
east end of the gate lines, as in release 1.0, and the gate lines are as
long as before. The derivative therefore saves only part of the first
segment's delay to the start of the gate lines and the third trunk
stage, and its insertion is expected within about 0.1 ns of release
1.0's 3.25 ns at ss, with every other branch delayed into the 0.4 ns
window below it. The
placement estimate gave 3.30 ns for the latest sink (3.39 ns in release
1.0). The measured figures are given in section 10.8.

10.6 Spare cells
----------------

Every cluster holds the nine cells of section 6.5 and one buf_8, which
drives new nets between clusters. The clusters over the control logic
come first. The control logic is every register of the AHB slave
(``u_ahb``, its core-side half included) and the logic gate that drives
each one's D or DE pin. Clusters are placed one at a time on a 20 um grid
of free points, each where it reaches the most control cells still
uncovered, until every control cell lies within 125 um (Manhattan) of
one. The 25 um left to the limit of 150 um covers legalization. A square
lattice with the same reach took 22 of the 27 clusters, because the
coefficient read registers run 0.9 mm along the central channel. The
rest of the clusters stand on the lattice of section 6.5 over the
standard-cell area, away from the control clusters.

With 26,565 logic cells at placement the derivative has 27 clusters of
ten cells (270 spares, 1.02%), 9 of them over the control logic. The
floorplan check lists the distance of every control register and decode
output to its nearest cluster and fails beyond 150 um.

10.7 Test
---------

The chains are those of section 8, six of 843 or 844 flops. The four
registers of STATUS.SWITCHED are ordinary scan flops in the derivative,
so, unlike in release 1.1, scan test covers the flag.

10.8 Measured clock figures
---------------------------

The table gives the derivative's clock figures at ss beside release
1.0's, from the project's clock report on each final layout with the
sign-off's parasitics (runs R16 and R22). The latest sinks of the
derivative are the search registers of the front end, which the balance
cells hold in the window of the gated branches.

=============================================  ============  ============
Figure at ss, oct                              Release 1.0   Release 2.0
=============================================  ============  ============
Latest sink from clk_oct (limit 3.5 ns)        3.247 ns      3.217 ns
Latest sink from clk_lid (limit 3.5 ns)        3.224 ns      3.192 ns
out_clk port                                   2.697 ns      2.461 ns
Legs, largest difference (limit 0.3 ns)        0.023 ns      0.026 ns
Skew, memory clock pins included (0.6 ns)      0.469 ns      0.430 ns
East outputs, last change (limit 5.625 ns)     1.681 ns      1.804 ns
East outputs, window (limit 1.0 ns)            0.406 ns      0.340 ns
=============================================  ============  ============

11. 100 MHz OCT grade
=====================

11.1 Purpose
------------

Swept sources with a faster ADC clock need a faster resampler. Release
3.0, the level ``antigua_rsmp_fast``, times OCT mode at 100 MHz on
release 2.0's die, pins and supply feed, so a chip that holds release 2.0
takes the grade in the same slot. Its function is that of release 1.1:
the same registers, ports, modes and output stream, and the same latency.

The grade departs from the statement in one figure of its own. The
statement's acceptance asks for no phase at the mux output shorter than
6.25 ns, which is half of 80 MHz. At a 10 ns clk_oct every ordinary OCT
phase is 5.0 ns, so the grade's acceptance figure is 5.0 ns, half its
faster source's period, in a netlist simulation at 10 ns that switches
modes both ways mid-sweep. Releases 1.x and 2.0 keep 6.25 ns through the
frozen testbench. Every other target of the statement holds for the
grade, and its outline is release 2.0's (section 10).

11.2 Clocks and budgets
-----------------------

The statement's rules give the grade's budgets from its periods, as
below. Lidar, hclk and scan keep their periods and budgets. The clock
targets are absolute and do not change.

=====================================  ==========  ============  ============
Figure                                 Rule        Oct           Lidar
=====================================  ==========  ============  ============
clk_oct, clk_core and out_clk period   target      10.0 ns       20.0 ns
Setup uncertainty                      3%          0.30 ns       0.60 ns
Hold uncertainty                       fixed       0.05 ns       0.05 ns
ADC input delay                        40%         4.0 ns        8.0 ns
East outputs settled after out_clk     45%         4.5 ns        9.0 ns
East output window                     fixed       1.0 ns        1.0 ns
Scan ports outside shift               ADC budget  4.0 ns        8.0 ns
AHB inputs and outputs                 at 25 ns    12.5 ns       12.5 ns
clk_core insertion, either source      fixed       3.5 ns        3.5 ns
Legs, skew                             fixed       0.3, 0.6 ns   0.3, 0.6 ns
=====================================  ==========  ============  ============

clk_oct runs at 10 ns in lidar mode too, as the idle leg of the mux. The
grade's constraints are ``constraints/fast``, whose oct and lidar files
create clk_oct at 10 ns and whose shift and capture files are release
2.0's.

11.3 Logic and latency
----------------------

The grade's RTL is release 1.1's. Synthesis at 10 ns builds each sum,
product and compare for the clock, with wide carry networks where a path
is short of time, so the interpolator's final adders, the pair tree, the
CORDIC iterations and the one-cycle loops of the search, which were
ripple chains at 12.5 ns, come out fast enough. The first trial (run R24)
found every path class within its period after placement and after the
clock tree, the worst an ADC input at +0.390 ns and the worst internal
path a product register at +0.468 ns, so no class called for a faster
adder or a register stage. The target update is still one 32-bit compare
and the selection of the next target in one cycle, and no exception was
added. The reference-to-output latency stays at 58 cycles, and the
testbench measures the close of a sweep 57 cycles after the next start
is captured, against the limit of 64.

Synthesis at 10 ns gives 23,607 cells (23,597 by the sign-off's count)
and 264,636 um2 of standard cells, against 21,620 cells and 260,487 um2
at 12.5 ns. The 5,099 registers are the same.

11.4 ADC input padding
----------------------

The ADC inputs are timed against the mean register clock with the 4.0 ns
budget and from the source pin with a minimum delay of 0, so the delay
from a pin to its capture register must exceed the capture clock's
insertion at every corner for hold, and stay below the period less the
budget, the uncertainty and the register's setup for setup:

    insertion x 1.05 + 0.05 ns + hold  <  delay x 0.95
    delay x 1.05  <  10.0 - 4.0 - 0.30 - setup (about 5.3 ns at ss)

Each of the 43 inputs therefore reaches its register through a fixed
chain of five clkdlybuf4s50_1 and one clkdlybuf4s18_1, about 4.2 ns at
ss. The cell was chosen because its delay scales from ss to ff by 2.56,
close to the clock tree's 2.60, so the chain follows the insertion from
corner to corner. The chain is inserted after the floorplan
(``flow/adc_padding.tcl``), placed by global placement between the pin
and its register, and kept from port buffering and hold repair by
dont_touch. Its first cell drives the port net. The window of the first
placed trial (run R25) is given below, in ns, with the placement
estimate after the clock tree, the minimum delay early-derated and the
maximum late-derated.

======  ===============  ===============  ===========  ==========
Corner  Pin to register  Capture clock    ADC setup    ADC hold
======  ===============  ===============  ===========  ==========
ss      3.666 to 4.691   2.864 to 3.178   +0.303       +0.926
tt      2.139 to 2.744   1.613 to 1.794   +2.588       +0.540
ff      1.412 to 1.832   1.101 to 1.228   +3.594       +0.294
======  ===============  ===============  ===========  ==========

On the routed layout the capture registers came out about 0.3 ns
earlier in the tree, so the window moved toward setup. With the
sign-off's parasitics (run R26) the ADC setup is +0.172 ns at ss, and
the hold +1.238 ns at ss, +0.733 ns at tt and +0.445 ns at ff.

11.5 Outline and floorplan
--------------------------

The grade keeps release 2.0's core of 3064.06 x 1104.32 um and die of
3084.30 x 1126.08 um as given (``CORE_WIDTH`` and ``CORE_HEIGHT``). Sizing
the core at 65% of the grade's own netlist would move the width by a
site for every 54 um2 of added cells and fail the frozen outline. The
starting utilization then follows from the netlist: 296,541 um2 of
standard cells at scan-twin area and 1,907,126 um2 of macros fill the
core to 65.13%. The floorplan check at the level ``fast`` holds the die
and core to release 2.0's and the starting utilization to 65% to 70%.

The macro field, the front end of 374 um, the central channel, the soft
blockages, the pins and the supply feed points are those of release 2.0,
placed by the same scripts. The column channels stay at 60 um. The
grade's 2,000 extra cells went into the front end and the central
channel, which the placement picture shows with free rows left at the
front end's west edge, and the final global route of every grade run
ended without overflow, so no run called for narrower channels.

11.6 Clock tree
---------------

The tree is release 2.0's (section 10.5), with the same trunk, taps, gate
lines and balance cells. In the first trial (run R24) the capture
registers of the worst multiplier and pair-tree paths sat on gated
branches that arrived 0.1 to 0.4 ns before the registers that launch
into them, which is the loss that run R15 found at 80 MHz.

The timing ECO therefore balances the interpolator's gated branches with
the sign-off's extracted parasitics (``ECO_GATE_BALANCE``). For each
clock gate it takes the worst setup at ss of the paths that its branch
captures from outside and of those that it launches to outside. A branch
whose capture side is under 0.5 ns and whose launch side has more gets a
buffer ahead of its gate's clock pin, sized to split the two, if every
scene keeps its setup, hold stays at the ECO's margin and the branch
stays under the tree's latest sink, so that insertion and skew cannot
grow. A gate that shares its clock net with the rest of its gate line is
left alone, because a buffer there would move every gate on the line. On
the trial layout the step delayed one branch and the worst path then
ended on the latest branch. On the grade's final layout it found no
branch to move (run R25), because the worst path that a gated branch
captures has +0.489 ns and its gate shares the gate line's net. The
clock report lists every gate's branch against the mean of the free
sinks, so the balance can be read on every layout.

11.7 Test
---------

The chains are those of section 10.7, six of 843 or 844 flops, the four
registers of STATUS.SWITCHED included. The grade's testbench is release
1.1's with one patch (``eco/fast.patch``). It takes the shortest allowed
phase at the mux output as half of the OCT period, 5.0 ns at 10 ns and
6.25 ns at 12.5 ns, and runs at ``+period_ns=10``. Its ``apply`` run
streams twice, the second pass enabled an odd number of hclk cycles
after the first, so that the APPLY trains reach the window in which a
new APPLY must wait for the previous handshake to close at both clock
phases (run R25). At 10 ns the sweep starts of one pass all fall at the
same phase of clk_oct against hclk, and at one of the two phases the
acknowledge has already been seen low when a train's APPLY is queued.
A coverage check fails the run if the accepted writes of a pass do not
fill three neighbouring hclk cycles or if the passes are not an odd
number of cycles apart.

11.8 Measured figures
---------------------

The table gives the grade's figures at ss beside release 2.0's, from the
project's clock report and the sign-off on each final layout (runs R22
and R26).

=============================================  ============  ============
Figure at ss                                   Release 2.0   Release 3.0
=============================================  ============  ============
clk_oct period                                 12.5 ns       10.0 ns
Setup in oct                                   +0.386 ns     +0.172 ns
Worst setup path                               ADC input     ADC input
Latest sink from clk_oct (limit 3.5 ns)        3.217 ns      3.209 ns
Latest sink from clk_lid (limit 3.5 ns)        3.192 ns      3.190 ns
out_clk port                                   2.461 ns      2.500 ns
Legs, largest difference (limit 0.3 ns)        0.026 ns      0.019 ns
Skew, memory clock pins included (0.6 ns)      0.430 ns      0.497 ns
East outputs, last change                      1.804 ns      1.599 ns
East outputs, window (limit 1.0 ns)            0.340 ns      0.355 ns
=============================================  ============  ============

The skew is 0.07 ns wider than release 2.0's, because the Hilbert FIR's
registers in the front end come out 0.1 ns below the balance window with
extracted parasitics (earliest sink 2.711 ns against a window from
2.809 ns).

12. Power grade
===============

12.1 Purpose
------------

A chip that takes the 100 MHz grade spends 140.7 mW on the resampler on
the sustained OCT workload, and most of it on cycles that do no work.
Release 4.0, the level ``antigua_rsmp_lowpower``, cuts that power on
release 3.0's outline, pins and timing. The goal is at most 110.0 mW on
the sign-off's workload at 10 ns, the release's own target. Function,
registers, ports, modes, latency and output stream are release 3.0's,
bit for bit, and every other target of release 3.0 holds unchanged.

12.2 Where the power goes
-------------------------

The sign-off's power of release 3.0 is grouped below by its instance
report (run R28). The macro's view charges 9.59 pJ on each edge of a
port's clock whatever the port's select, so each of the twenty ports
costs 1.92 mW at 10 ns. Every port was clocked every cycle, though on
the workload a history bank is written one cycle in eight and every
other port is selected in 18.8% of the cycles.

======================================  ===========
Group, release 3.0                      mW
======================================  ===========
Macros, fixed share (6 mW each)         60.000
Macro clock pins, 20 ports              38.358
Clock tree and gates                    10.603
Registers                               17.321
Logic                                   14.207
Macro switching and leakage             0.181
Total                                   140.669
======================================  ===========

12.3 Gates and their enables
----------------------------

The gates below are added by ``eco/power.patch``. Each is the wrapper's
latch-based gate (sdlclkp), so its enable is held through the high phase.
Every enable is a register or a decode of registers from the cycle
before, and ``scan_en`` opens every gate. No register changes its value
on a cycle on which release 3.0 uses it.

=================================  =======  ==========================================
Registers or port                  Gates    Enable
=================================  =======  ==========================================
Macro port 0 (clk0), each macro    10       The port's select as the wrapper
                                            receives it (``p0_en``): the bank's write
                                            decode, or for a coefficient RAM the event
                                            valid or a host access
Macro port 1 (clk1), each macro    10       ``p1_en``: the history read valid, or the
                                            event valid
History read words, each bank      8        The read valid of the cycle before
Search sweep settings (80 bits)    1        The settings' load (``full_take``)
Search point count (16 bits)       1        A sweep start or an emitted target
Divider stages (183 bits)          6        The stage's own valid bit
=================================  =======  ==========================================

The history write decode includes the synchronized core reset, which is
a register's output but asserts asynchronously, so a reset can close a
write gate in mid-cycle, as it deasserted the same select in release
3.0. The coefficient port 0 select includes the host address's bank bit,
an hclk register that holds through a host request.

A history word is read at edge k and captured at edge k + 1, and the
multipliers load it only at edge k + 2 with the event's valid, so a word
held on the other cycles is never used. The coefficient registers beside
the RAMs, the interpolator's pipeline and the east output registers keep
their gates or free clocks of release 3.0. The east registers stay on
the free tree, because a gate would make 32 of the 34 port registers
later than out_valid and out_sweep_end and widen the output window.
Hilbert, CORDIC and capture registers take a new sample every cycle.

12.4 Clock tree
---------------

The tree is release 3.0's (sections 10.5 and 11.6) with one change for
the port gates. Each gate is placed by ``flow/port_gates.tcl`` in the
first free site beside its macro's clock pin, 14 to 20 um away: clk0 in
the outer channel, clk1 at the central channel's edge. The gate is
swapped to sdlclkp_2, which keeps the macro pin's slew within 0.15 ns at
tt.

The trunk script puts on the gate lines only the gates whose clock
reaches registers. A gate that drives only macro pins stays beside its
macro and hangs on a tap of its own (``clk_port_tap_N``) beside its
slice's tap on the trunk. The tree builder is not given these nets, so
the gate's clock pin starts earlier than the registers of the slice.
The balance step then delays each port tap until the macro pins behind
it arrive in the window of the other sinks. The gate's clock pin thus
arrives earlier than the free sinks by the gate's own delay (0.33 to
0.44 ns at ss on the final layout), and each macro pin lands among the
other sinks, as release 3.0's did (section 12.7).

12.5 Power recovery and tree buffers
------------------------------------

After the tree stage's repair, ``flow/power_recovery.tcl`` tries every
cell of logic and every register whose paths keep more than 0.15 ns of
setup slack in oct at ss one size down, most slack first, and keeps the
smaller size only if those paths still meet 0.15 ns and the cell's output
slew stays within 0.5 ns. Clock cells, gates, port cells, the ADC
padding and dont_touch cells keep their sizes. The tree builder uses
clkbuf_4 and clkbuf_8 only, where release 3.0 took clkbuf_16 for its
leaves.

12.6 Test
---------

The bench is release 3.0's with one addition in the same patch: the
bench's own model of the SRAM (``tb/rsmp_tb_sram.sv``) behaves as the
kit's and counts every rising edge of each macro clock. Once both resets
have been released and while ``scan_en`` is low, an edge at a port whose
select is inactive fails the run at once, and each run prints the edge
counts and fails if no edge was counted. A gate that opens when its port
is not selected changes no output and only power, so this is what
catches it. The sign-off uses the model on the RTL and on both netlists.
The check fails every run on release 3.0's RTL and on a copy with one
gate enabled by a constant 1 (run R29). A gate that stays shut too often
is caught by the output stream.

12.7 Measured figures
---------------------

The table gives the grade's figures beside release 3.0's, from the
sign-off and the project's clock report on each final layout (runs R26
and R31). Power is the sign-off's, on the sustained OCT workload at
10 ns, with each macro at the statement's fixed 6 mW on top of its view.

=============================================  ============  ============
Figure                                         Release 3.0   Release 4.0
=============================================  ============  ============
Power, sustained OCT workload (goal 110 mW)    140.7 mW      101.5 mW
Macro clock pins                               38.4 mW       6.3 mW
Setup in oct at ss                             +0.172 ns     +0.208 ns
Worst setup path                               ADC input     ADC input
Hold at ff, all modes                          +0.051 ns     +0.052 ns
Latest sink from clk_oct (limit 3.5 ns)        3.209 ns      3.241 ns
Latest sink from clk_lid (limit 3.5 ns)        3.190 ns      3.221 ns
Macro clock pins from clk_oct                  2.75 to 3.04  2.93 to 3.21
Legs, largest difference (limit 0.3 ns)        0.019 ns      0.020 ns
Skew, memory clock pins included (0.6 ns)      0.497 ns      0.452 ns
East outputs, last change (limit 4.5 ns)       1.599 ns      1.933 ns
East outputs, window (limit 1.0 ns)            0.355 ns      0.370 ns
Static IR drop (limit 3%)                      0.37%         0.25%
=============================================  ============  ============

Of the 39.1 mW saved, 32.1 mW are the macro ports, 1.5 mW the clock
network, 2.1 mW the registers (mostly the history read words and the
search unit) and 3.5 mW the logic, which toggles less behind the held
registers. The downsizing gave about 0.4 mW and the smaller leaf buffers
about 0.2 mW (run R30). The worst
clock-gate enable is a port gate's, +1.346 ns at ss, because the gate's
clock pin arrives early by design and the history write decode includes
the core reset.

13. Second SRAM
===============

13.1 Purpose
------------

Release 5.0, the level ``antigua_rsmp_altmem``, is the power grade of
release 4.0 built on the kit's other dual-port 256 x 32 SRAM,
``sram_1rw1r_32_256_8_sky130``, on an outline of its own. The new macro
is 11.6% smaller than ``sky130_sram_1kbyte_1rw1r_32x256_8`` and taller
than it is wide, so the block becomes 100.64 um taller and 513.36 um
shorter, and its die 9.2% smaller than releases 2.0 to 4.0. Function,
registers, ports, modes, latency and output stream are release 4.0's,
bit for bit. The RTL changes in one place, the macro that the SRAM
wrapper ``rsmp_sram`` instantiates.

The level's locked limits are those of release 4.0, the 110 mW power
goal at 10 ns included, with the new macro at the statement's fixed
6 mW and a die of at most 3,200,000 um2. The ports and the order of the
pins along each edge are frozen against release 2.0's final layout, and
the outline and the pin shapes are the level's own.

The new macro costs 19.03 pJ on each selected clock edge, against
9.59 pJ, so a port clocked in every cycle would cost about 3.8 mW at
10 ns instead of 1.92 mW. The port gates of release 4.0 keep that cost
to the cycles in which a port is selected. Scaled by the clock energy,
release 4.0's 6.3 mW on the macro clock pins becomes about 12.5 mW, and
the workload about 107.7 mW, within the goal.

13.2 The macro and its views
----------------------------

The new macro works as the old one (section 3.1). Port 0 reads and
writes, port 1 only reads, an address is registered at a rising edge and
the read word is timed from the following falling edge. The table
compares the two macros.

===========================  ====================================  ====================================
Figure                       sky130_sram_1kbyte_1rw1r_32x256_8     sram_1rw1r_32_256_8_sky130
===========================  ====================================  ====================================
Size in the kit's LEF        479.78 x 397.5 um                     376.48 x 446.235 um
Size taken for layout        479.78 x 397.5 um                     377.10 x 447.14 um (GDS extent)
Area, ten macros             1,907,126 um2                         1,686,165 um2
Timing views                 typical only                          SS, TT and FF at 1.8 V and 25 C,
                                                                   TT at other supplies and
                                                                   temperatures
Supply                       met4 rings                            met3 lines and met4 stripes, 0.38 um
                                                                   wide at 0.68 um pitch
Clock energy, selected edge  9.59 pJ                               19.03 pJ
===========================  ====================================  ====================================

The 121 signal pins lie on met4 at the south and north edges and on met3
at the west and east edges. Port 0 has its pins on the south edge with
clk0 14 um from its west end, and port 1 on the north edge with clk1 at
x = 363 um, in the macro's own coordinates. Seven address bits of each
port come out on a side edge, addr0[1:7] at y = 385 to 428 um on the
west edge and addr1[1:7] at y = 99 to 142 um on the east edge.

The kit's files cannot be used as shipped. The LEF names the metal
layers m1 to m4, is smaller than the GDS and has no met4 obstruction,
and the Liberty has a wmask1 bus that the LEF and the model lack, pin
limits of 0.04 ns and bus types counted from bit 0, which synthesis
refuses. ``flow/altmem_views.py`` derives the run-time views from the
kit's LEF, GDS and Liberty at build time, ahead of synthesis (run R33).
The changes are listed below.

================  ==================================  ==============================================
View              Kit                                 Derived
================  ==================================  ==============================================
LEF layers        m1 to m4                            met1 to met4, as the technology LEF names them
LEF SIZE          376.48 x 446.235 um                 377.10 x 447.14 um, the GDS extent measured
                                                      at build time
LEF obstruction   no met4                             li1 and met1 to met4 over the whole extent,
                                                      with openings for pins and fed supply lines
Antenna           none                                ANTENNAGATEAREA 0.06 on each of the 57 inputs
Liberty buses     wmask1 present, bits from 0         wmask1 removed, types count down from the
                                                      top bit as in the model and the LEF
Pin limits        max_transition 0.04 ns              removed (three a view), nets held to the
                                                      SDC's 0.75 ns
================  ==================================  ==============================================

The GDS draws met3 up to 0.9 um beyond the kit's outline, gnd shapes on
the edge that faces the central channel among it, so the obstruction covers
the GDS extent on every layer and the outline arithmetic of section 13.5
uses it. The obstruction is opened in two places. Each signal pin has a
corridor to its nearest edge, and on met3 a strip along the west edge
(x = 0 to 0.5 um) and the east edge (x = 375.9 to 377.10 um) is opened
over the supply lines that the block feeds (section 13.7). Each opening
keeps 0.45 um to the obstruction, because the router holds wires 0.4 um
from metal wider than 3 um, which is how it sees an obstruction. With
0.3 um, 762 macro pins had no access point in the first routing (R34),
and with 0.45 um every one of the 121 signal pins has one.

``make altmem-views-check`` runs ``scripts/check_altmem_views.py`` on the
derived views. It requires the LEF's layers to be known to the technology
LEF, its pins and directions to equal those of the three Liberty views
and the kit's model, the units to be the kit's, the obstructions and pin
shapes to cover the GDS's extent and metal on each layer, wmask1 and the
limits to be gone, the slow tables to be the SS tables times the ratio
of section 13.3 and the hold tables to be unscaled, every signal pin to
reach its edge through its corridor, and every fed line end to be a
supply shape of its net left open by the obstruction. The 22 checks
pass, and a copy of the LEF without addr0[3] fails five of them (R33).

13.3 Corners and the scaled slow view
-------------------------------------

The kit gives the new macro at 1.8 V and 25 C only, in its three process
corners, where the design's corners for the cells are ss at 1.60 V and
100 C, tt at 1.80 V and 25 C and ff at 1.95 V and -40 C. Each cell
corner reads the macro view below.

=======  ==================  ===============  ================================================
Role     Cells               Macro view       Change
=======  ==================  ===============  ================================================
slow     ss, 1.60 V, 100 C   SS, 1.8 V, 25 C  delay, transition, setup, pulse-width and
                                              minimum-period tables times 1.662
typical  tt, 1.80 V, 25 C    TT, 1.8 V, 25 C  none
fast     ff, 1.95 V, -40 C   FF, 1.8 V, 25 C  none
=======  ==================  ===============  ================================================

The factor is the ratio of ss to tt delay of the design's clock cells
(clkbuf_16, clkbuf_8, clkbuf_4, clkinv_16 and clkinv_8), from cell_rise
and cell_fall at 0.1 ns input slew and the tt table's middle load. The
ten ratios lie between 1.275 and 1.662, with a mean of 1.524. The largest
is taken, because the slow view serves setup, where a longer access and
setup time are pessimistic. Hold tables keep the kit's values
(-0.052 ns), because a negative hold scaled up becomes optimistic, and
the internal power is not scaled. The figures of each view are given
below (R33), the access from clk to dout over the tables, setup and hold
over addr, din and csb, and the energy of one clk0 edge.

==========================  ==============  =========  =========  ==============
View                        Access, ns      Setup, ns  Hold, ns   Clock edge, pJ
==========================  ==============  =========  =========  ==============
New macro, typical          0.449 to 0.595  0.165      -0.052     19.03
New macro, fast             0.404 to 0.535  0.165      -0.052     21.15
New macro, slow (derived)   0.821 to 1.087  0.274      -0.052     17.30
Old macro, typical only     0.339 to 0.484  0.103      -0.056     9.59
==========================  ==============  =========  =========  ==============

The kit's typical view at 100 C gives an access of 5.9 to 7.8 ns and
1.44 pJ an edge, 13 times slower and 13 times cheaper than at 25 C,
while 0 C moves both by 31%. That step is taken as a fault of the
characterization, and the view is not used. Every memory figure remains
an estimate of the kit's process corners at nominal voltage and
temperature. Because each corner now has its own view, the constraints
(``constraints/altmem``) are release 4.0's without the 10% derate that
the old macro's typical-only view carried.

13.4 Bench model and the port-gate run
--------------------------------------

The fourth patch, ``eco/altmem.patch``, is applied after the three of
release 4.0. In the RTL it changes only the macro that ``rsmp_sram``
instantiates. The bench's own SRAM model (``tb/rsmp_tb_sram.sv``) takes
the new macro's name and ports. It registers its inputs at the rising
edge, drives dout to X at the falling edge and the read word 3 ns later,
and still counts the edges of each port and fails on an edge at a port
that is not selected. The kit's model drives dout to X at the rising
edge, in the same time step in which the design samples the word read in
the cycle before, so the bench's model holds the word to the falling
edge, from which the Liberty times it. The netlist simulations of scan
and reset take the kit's model.

Release 4.0's bench never raised ``scan_en``, so no run checked that
``scan_en`` opens the port gates. The patch adds that check at the end of
the ``scan`` run, because the sign-off allows twelve bench runs and all
twelve are taken. The check holds the core reset, which shuts every
select, and then takes two steps.

1. ``scan_en`` is held low for two scan_clk edges, and no port may be
   clocked.
2. ``scan_en`` is held high for two edges, and each of the twenty port
   gates must pass an edge.

The run reports ``port gates opened by scan_en: 20 of 20``.
``make altmem-gate-fault`` (``tests/gates/test_enable_fault.py``) builds
the bench with the test enable of one gate tied low (``u_hist_bank5``,
port 1) and passes only if the scan run fails on that port alone, with
19 of 20 opened.

On the level's RTL at 10 ns the twelve bench runs pass, coverage is
99.63% of lines and 98.97% of branches, and the mutants give 30 of 30
and 18 of 20, the survivors being 104 and 108 as in every release (R06).

13.5 Outline and floorplan
--------------------------

The macro field is release 2.0's (sections 6.2 and 10.3): two rows of
five, the coefficient RAMs in the middle column, the north row FS and the
south row N, outer channels of at least 40 um by the macro script's rule,
column channels of at least 60 um and an east channel of at least 50 um.
The halos, soft blockages and west-corner blockages are release 4.0's.
The channel heights are kept rather than the die height, because the
central channel carries the 384-bit gather.

The macro script sets each row's top edge 0.8 um above a multiple of
6.9 um, at least 40 um from the core edge. With the core from
y = 10.88 um and a macro height of 447.14 um, 443 rows of 2.72 um give::

    core top    10.88 + 443 x 2.72                                  = 1215.84 um
    north top   floor((1215.84 - 40 - 0.8) / 6.9) x 6.9 + 0.8       = 1173.80 um
    south top   ceil((10.88 + 40 + 447.14 - 0.8) / 6.9) x 6.9 + 0.8 =  504.50 um
    central     1173.80 - 447.14 - 504.50                           =  222.16 um

With 442 rows the north row drops by one grid step and the channel is
215.26 um, so 443 is the fewest rows that keep it near release 2.0's
223.50 um.

The core width (``CORE_WIDTH``) adds release 2.0's front end of
375.16 um, five macros of 377.10 um, four column channels of 60 um and
the east channel of 50 um, 2550.66 um, and rounds it up to the 0.46 um
site to 2550.70 um. The macro script places the columns from the east
core edge, each on the site grid, so the east channel comes out at
50.24 um, the column channels at 60.36 um and the front end at 373.52 um.
The die keeps the margins of 10.12 um and 10.88 um. The table compares
the outline with release 2.0's.

==================================  ======================  ======================
Quantity                            Release 2.0             Release 5.0
==================================  ======================  ======================
Standard-cell area, scan-twin       292,392 um2             297,205 um2
Macro area                          1,907,126 um2           1,686,165 um2
Core                                3064.06 x 1104.32 um    2550.70 x 1204.96 um
Rows                                406                     443
Die                                 3084.30 x 1126.08 um    2570.94 x 1226.72 um
Die area                            3,473,169 um2           3,153,824 um2
Starting utilization                65.1%                   64.53%
Aspect ratio of the core            2.77 to one             2.12 to one
First column, x                     384.10 um               383.64 um
Central channel                     223.50 um               222.16 um
Outer channels, north and south     44.9 and 40.9 um        42.04 and 46.48 um
East channel                        50.14 um                50.24 um
==================================  ======================  ======================

The columns stand at x = 383.64, 821.10, 1258.56, 1696.02 and
2133.48 um, the north row at y = 726.66 um (top 1173.80 um) and the
south row at y = 57.36 um. The die area is 46,176 um2 under the goal of
3,200,000 um2.

13.6 Pins
---------

Every pin keeps its layer, shape, side and place in the order along its
edge. ``flow/pins_moved.tcl`` reads release 2.0's placed DEF and fixes
each pin before placement, as the table gives.

=====  =====  =====  ================================================
Edge   Pins   Layer  Position
=====  =====  =====  ================================================
north  94     met2   same x, on the new top edge
south  17     met2   same x
west   45     met3   raised by 50.32 um
east   35     met3   raised by 50.32 um, on the new east edge
=====  =====  =====  ================================================

50.32 um is half the added height, 74 met3 tracks, so the west and east
pins keep their offsets from mid-height, and clk_oct and clk_lid stay
beside each other at mid-height. The scripts of this level find the
macro master by query and not by the old master's name.

13.7 Supply connection of the macro
-----------------------------------

The core grid is release 1.0's (section 6.4): met1 rails, met4 straps
1.6 um wide at 54.28 um pitch and met5 straps 3.2 um wide at 27.2 um
pitch, which are the block's supply pins. The macro's vdd and gnd join
VDD and VSS by name (``flow/pdn_altmem.tcl``).

The met5 straps cannot drop onto the macro's met4 stripes. These are
0.38 um wide with vdd and gnd alternating at 0.68 um pitch, and a via4
needs a met4 pad of 1.18 um (0.8 um cut, 0.19 um enclosure), which covers
both neighbours. The macro is therefore fed through its met3 supply
lines that end on its west and east edges. Before the grid, a met4
blockage 5.5 um deep beside each side edge of every macro keeps the
core's met4 straps out of the halo. After the grid, ``flow/macro_feed.tcl``
removes these blockages and draws two met4 bars over the macro's full
height beside each side edge, as the table gives.

=====  ======  ====================  ==========================================
Bar    Width   From the macro edge   Joined to
=====  ======  ====================  ==========================================
VDD    1.6 um  1.2 to 2.8 um         vdd lines on met3, one via3 (M3M4_PR) each
VSS    1.6 um  3.6 to 5.2 um         gnd lines on met3 passing under the VDD
                                     bar, one via3 each
=====  ======  ====================  ==========================================

The fed line ends are listed by the view generator, 1,149 a macro (vdd
284 west and 290 east, gnd 285 west and 290 east). A line end is chosen
where nothing but the line's own metal lies within 0.3 um of it out to
the extent, away from the signal corridors. Each is extended on met3
from 0.1 um inside its end to its net's bar. Every met5 strap of a net
that crosses that net's bar gets two via4s (M4M5_PR) on it, 0.8 um above
and below the strap's centre. The placement check runs check_power_grid
on VDD and VSS and finds every shape connected. For the sign-off's IR
drop the straps are fed at the level's own core edges, x = 11.72 and
2559.22 um.

13.8 Clock tree
---------------

The tree is release 4.0's (section 12.4) on the shorter core. The trunk
inverters stand at x = 20 and 1,290 um (``CTS_TRUNK_X``), so that the two
segments are 1.27 mm each, where releases 2.0 to 4.0 had them at 20 and
1,550 um on the 3.06 mm core. The gate lines start at x = 393 um, about
9 um inside the field's west edge as before, and run about 2.1 mm east,
the length of the field.

Each of the twenty port gates stands beside its macro's clock pin and
hangs on a tap of its own. clk0 faces the outer channel and clk1 the
central channel in both rows, since the north row is turned FS. The
balance step brings each macro pin into the window of the other sinks
as in release 4.0. The clock report lists every gated macro pin at ss,
tt and ff. The shorter trunk moves the capture clock of the ADC inputs,
whose padding chains are release 3.0's (section 11.4), so the ADC
window is tabulated at ss, tt and ff on the tree stage and the final
layout (``make altmem-trial-report``, ``make altmem-paths``).

13.9 Test
---------

The chains are release 4.0's, six of 844 flops. The scan shift and
four-state reset simulations of the netlists run as in earlier releases,
with a run-time copy of the kit's model of the new macro that declares
the VERBOSE parameter which their benches set. The floorplan check at the level
``altmem`` holds the die and core to the figures of section 13.5, the
die area to the goal, the starting utilization to 63% to 68% and the
aspect to 2.0 to 2.2 to one, and requires the central channel that the
macro script's rule gives for the core and the macro height. The
remaining rules are release 2.0's. The check gave 88 passed on the
first placed trial, and CI requires it to fail on release 2.0's placed
DEF.

The sign-off's frozen check compares the ports and the order of pins
along each edge with release 2.0's final layout. Read as a DEF, that
layout gets only this level's LEFs, which lack release 2.0's macro, and
the check stopped on it (R35); the flow's own database of it has a newer
schema than the sign-off's OpenROAD reads. ``make altmem-frozen-start``
therefore has the sign-off's OpenROAD read release 2.0's final DEF with
the kit's technology, cell and macro LEFs and write it as a database
(``flow/frozen_start.tcl``), which the check takes as its start. Nothing
in the layout changes: 171,947 instances and 193 ports are read and
written. A pin comparison of the project's own stood in for the check in
R35 and is removed.

13.10 Measured figures
----------------------

The closure run R35 gave the figures below, beside release 4.0's (R31),
and the release run R36, from a clean checkout, gave them again with
SIGNOFF PASS. Memory figures are estimates of the kit's process corners at nominal
voltage and temperature, the slow one scaled as section 13.3 says.

==============================================  ===============  ===============
Figure                                          Release 4.0      Release 5.0
==============================================  ===============  ===============
Power, sustained OCT workload (limit 110 mW)    101.5 mW         107.9 mW
Power, macro clock pins                         6.25 mW          12.41 mW
Setup at ss, oct                                +0.208 ns        +0.303 ns
Hold at ff, oct and lidar                       +0.064 ns        +0.071 ns
Hold at ff, shift and capture                   +0.052 ns        +0.049 ns
Memory read class at ss                         +2.365 ns        +1.610 ns
clk_core insertion at ss, oct (limit 3.5 ns)    3.241 ns         3.154 ns
Legs (limit 0.3 ns)                             0.020 ns         0.012 ns
Skew (limit 0.6 ns)                             0.452 ns         0.478 ns
East outputs, window (limit 1.0 ns)             0.370 ns         0.621 ns
Static IR drop (limit 3%)                       0.25%            0.15%
Die area (limit 3,200,000 um2 for 5.0)          3,473,169 um2    3,153,824 um2
==============================================  ===============  ===============


14. REVISION register
=====================

14.1 Purpose
------------

Release 5.1, the level ``antigua_rsmp_revision``, adds the read-only
REVISION register at 0x014 to release 5.0, so that firmware that runs on
several releases of the block can tell them apart. It reads 0x0000_0501,
MAJOR 5 and MINOR 1 (*Antigua-RSMP interface*, section 3.4). Every other
register, port, mode, latency, output and target is release 5.0's, and
the level includes release 5.0's locked limits unchanged.

The change is made in metal alone on release 5.0's final layout, as a
chip would take it at its first metal revision. Only spare cells of
release 5.0's lattice are connected, and only wires, vias and fill on
met1 to met4 change. Release 1.1 could not make such a change from
release 1.0's sparser lattice (R18). From release 2.0 on the lattice is
denser over the control logic (section 10.6), and in release 5.0 every
control register and decode output lies within 103.3 um of a cluster.

14.2 Function
-------------

The slave's three-bit ``data_sel`` keeps its seven codes and still loads
RegNone for 0x014, because its released decode cannot change in metal
and the sign-off proves the netlist against the RTL register by
register. A one-bit select ``revision_sel`` stands beside it, reset by
hresetn, and copies its load, clear and hold exactly. In BusIdle or
Error2 with hready high it loads the decode of 0x014 (haddr[11] low and
haddr[10:2] = 5) on a transfer and clears otherwise, and in every other
state it holds. hrdata is the released read mux ORed with the select at
bits 0, 8 and 10. A transfer of another size than a word therefore
holds the select through Error1 and Error2, as ``data_sel`` holds its
code. All inputs of the select are on hclk, so no crossing is added.

The change is the fifth patch, ``eco/revision.patch``, applied after the
four patches of releases 1.1 to 5.0 to a copy of the sources
(``build/revision/src``). The RTL is written as the spare cells build it,
so that the equivalence of the ECO netlist to the patched RTL is a
register-by-register proof.

14.3 Taps and spare clusters
----------------------------

The taps of the change are found by function in release 5.0's final
netlist (``scripts/revision_taps.py``). The script evaluates the logic
cones over the AHB inputs and the bus state registers and keeps the nets
that equal a wanted term in every state, the two unused state codes
included, because equivalence compares next-state functions without
reachability. The table lists the taps with their drivers and the
nearest clusters (Manhattan distance to the cluster's tie cell).

===========  ========================  ==========  =================  ================================
Term         Net and driver            Cell        Place (um)         Nearest clusters
===========  ========================  ==========  =================  ================================
load         _17098_, _37059_          inv_1       453.3, 1206.3      4 at 37 um, 12 at 67 um
transfer     net4682, rebuffer4681     buf_4       455.4, 1209.0      4 at 42 um, 12 at 68 um
page         _17092_, _37053_          inv_1       427.6, 1211.8      4 at 17 um, 12 at 98 um
haddr[2]     net589, input588          buf_2       437.9, 1206.3      4 at 22 um
haddr[3]     net590, input589          buf_2       439.3, 1214.5      4 at 31 um
haddr[4]     net591, input590          buf_2       439.8, 1211.8      4 at 29 um
haddr[11]    net588, input587          buf_2       447.6, 1211.8      4 at 37 um
read bit 0   net638, _23472_           nand3_1     317.9, 1165.5      0 at 42 um
read bit 8   net668, _23514_           a221o_1     307.3, 1176.4      0 at 42 um
read bit 10  net639, _23522_           a221o_1     306.4, 1181.8      0 at 47 um
hclk leaf    clknet_leaf_16__00705_    clkbuf_8    392.1, 1203.6      4 at 43 um
===========  ========================  ==========  =================  ================================

Here load is hready in BusIdle or Error2, transfer is a transfer taken
in those states, and page is haddr[10:5] = 0, all three from the
released decode of ``data_sel``. The output buffers of hrdata[0],
hrdata[8] and hrdata[10] stand at 314 to 336 um, 1182 to 1201 um, 71 to
91 um from cluster 0. The lattice's reach of 103.3 um was measured for
the slave's registers and their D and enable drivers only, and the read
mux outputs and the north output buffers turn out to lie within 47 and
91 um of cluster 0.

14.4 Spare cells used
---------------------

Fourteen spare cells of clusters 4, 12 and 0 build the change. The
decode and the select stand in cluster 4 beside the address terms, the
hold term in cluster 12, and the three ORs in cluster 0 beside the read
mux and its output buffers.

===========  ===============  ===============================================
Cluster      Cells            Function
===========  ===============  ===============================================
4            2 nand2_2        ~(transfer & page), ~(haddr[4] & haddr[2])
4            2 nor2_2         match = transfer & page & haddr[4] & haddr[2],
                              low = ~haddr[3] & ~haddr[11]
4            inv_2            ~load, which drives the branch to cluster 12
4            mux2_2           next = match ? low : held
4            sdfrtp_1         the select, on the data_sel clock leaf and the
                              nearest hresetn branch; scan pins stay tied
4            buf_8            the select to cluster 0, 230 um
12           mux2_2           held = ~load ? select : 0
0            2 nor2_2, 2      OR of the select into hrdata[0] and hrdata[8]
             inv_2
0            mux2_2           OR into hrdata[10], with the tie cell's high
                              output on A1
===========  ===============  ===============================================

match implies load, because a transfer is taken only with hready high in
BusIdle or Error2, so ``next`` loads the decode on a transfer, clears on
any other cycle with load high and holds otherwise. Only the pins that
take a new net leave their cluster's tie net. Every cluster keeps unused
cells, and every control cell stays within 103.3 um of a cluster with
unused cells.

14.5 Layout change
------------------

The ECO stage (``flow/revision.tcl``, run by ``make revision``) reads
release 5.0's final database and the sign-off's parasitics of it. It
connects the spares, checks each new branch before routing (at most
100 um from a small gate and 250 um from a cluster's buffer, estimated
as the Manhattan distance from the driver, or from the nearest old pin
of a released net), takes the fill off met1 to met4 and leaves filler
cells and met5 fill in place, removes the wires of the 30 nets whose
pins changed, and routes them again. It then checks antennas, draws the
met1 to met4 fill again, extracts the changed nets with the kit's RC
rules of each corner, merges them into release 5.0's sign-off parasitics
and times every mode at ss, tt and ff. A slew or load violation on a
changed net, an antenna violation, a routing violation or negative
slack stops the stage. It never adds, moves or resizes a cell and never
calls antenna repair or legalization.

No diode can be added and no cell resized, so the branch lengths decide
slew. The first arrangement fed the hold term in cluster 12 straight
from the released load term, an inv_1 with four loads, and its 77 um
branch took that net to 0.874 ns at ss against the 0.75 ns limit. The
second takes the load term through a spare inv_2 of cluster 4 (24 um
from the inv_1), and passes with no violation (R37).

14.6 Timing and test
--------------------

The select drives hrdata, so the sign-off holds it as a port register:
its clock pin must arrive within the port bound of the mean register
arrival, and its clock-pin slew is held to 150 ps at typical. It is
clocked from the same hclk leaf as ``data_sel``. Its new paths (haddr
with a 0 ns minimum input delay into the select, and the select through
the ORs to hrdata) are timed in every mode.

The select's scan pins stay on its cluster's tie net, so it is outside
the six chains, which stay release 5.0's (six of 844 flops), and the
scan shift simulation runs on the ECO netlist. The four-state reset
check runs on the synthesized and the final netlists of the level, with
the cut of STATUS.SWITCHED's reset seen failing as in release 5.0. A cut
of the select's own reset cannot be shown by that check, because the
select clears at the first idle hclk edge after reset, so the bench's
read of hrdata during hresetn stands for it (the ahb_reset run).

The bench runs of release 5.0 stay twelve. REVISION's cases are in the
registers, ahb_reset, core_reset, switch and lidar runs, and the hole
entry at 0x014 of the registers run moves to 0x01C. The equivalence of
release 5.0's netlist against the patched RTL must fail at hrdata[0],
hrdata[8] and hrdata[10] and in the select it lacks, and nowhere else
(``make revision-released-equivalence``).

14.7 Measured figures
---------------------

The closure run R38 gave the figures below, beside release 5.0's, which
the same working tree rebuilt and signed off again before the change
(R37), and the release run R39, from clean checkouts, gave them again
with SIGNOFF PASS. Memory figures are estimates, as in section 13.10.

==============================================  ===============  ===============
Figure                                          Release 5.0      Release 5.1
==============================================  ===============  ===============
Cells added, removed, moved, resized            n/a              0, 0, 0, 0
Spare cells used (clusters 4, 12, 0)            0                8, 1, 5
Nets routed again (bound 41)                    n/a              41
Setup at ss, oct                                +0.303 ns        +0.303 ns
Setup at ss, lidar                              +4.902 ns        +4.761 ns
Setup at ss, shift and capture                  +15.795 ns       +15.795 ns
Hold at ff, oct and lidar                       +0.071 ns        +0.059 ns
Hold at ff, shift and capture                   +0.049 ns        +0.036 ns
AHB outputs at ss, setup                        +7.290 ns        +7.279 ns
hrdata[0], [8], [10] at ss, setup               +7.959 ns        +7.461 ns
AHB outputs at ff, hold                         +0.373 ns        +0.373 ns
AHB inputs at ff, hold (oct)                    +0.071 ns        +0.059 ns
hclk insertion at ss, earliest to latest        3.72 to 4.20 ns  3.72 to 4.20 ns
hclk skew at ss and ff                          0.48, 0.17 ns    0.48, 0.17 ns
clk_core insertion, legs, skew at ss            3.154, 0.012,    unchanged
                                                0.478 ns
Power, sustained OCT workload (limit 110 mW)    107.862 mW       107.867 mW
Static IR drop (limit 3%)                       0.15%            0.15%
DRC, LVS                                        0, clean         0, clean
==============================================  ===============  ===============

The worst setup in lidar at ss is the same path in both releases, from
haddr[7] with the AHB input delay through the page term into the bus
state register ``state[0]``. The page term's inv_1 (_37053_) takes the
new nand2 as a third load, which adds 0.072 ns to it and 0.045 ns to the
o21ai after it, so the path lost 0.141 ns. The hold
that fell is that of haddr[10] into the coefficient address register
``coef_addr_q[8]``, which shares the select's hclk leaf. The new sink and
its 45 um branch delay that leaf's clock pins by about 13 ps, so the
path from the port, whose minimum input delay is 0 ns, lost as much.
It is the worst hold of the block in every mode, +0.036 ns at ff in
shift and capture, and needed no repair.

15. Close events and core reset
===============================

15.1 Purpose
------------

Release 5.2, the level ``antigua_rsmp_events``, is release 5.1's
function with the crossing of the close events and the output stage's
handling of a core reset made to keep every event. OVERRUN and SHORT are
set for every close, however close together the closes come and whichever
reset follows them, and the FFT engine sees exactly one end for every
sweep whose pairs it captured. REVISION reads 0x0000_0502. Every other
register, port, mode, latency and target is release 5.1's, and the level
includes release 5.0's locked limits unchanged.

The change adds and changes registers, so release 5.2 is laid out afresh
by release 5.0's scripts on release 5.0's floorplan, outline and pins. A
chip that holds release 5.0 or 5.1 takes it in the same slot. The change
is the sixth patch, ``eco/events.patch``, applied after
``eco/revision.patch`` to a copy of the sources (``build/events/src``).

15.2 Close events
-----------------

The search marks each close of a sweep with a one-cycle pulse, OVERRUN
for an overrun's close and SHORT for every short close, and the output
stage adds SHORT for the bare end after a core reset. On clk_core the
pulses set two pending bits. When no handshake is under way, the pending
bits and the pulses of that cycle are loaded into two event bits, the
pending bits clear, and a request rises. hclk sees the request through a
two-stage synchronizer, sets OVERRUN and SHORT from the event bits in the
cycle after, and raises its acknowledge. The core drops the request once
it sees the acknowledge, and starts the next handshake only after the
acknowledge has fallen again. The event bits hold while the request is
up, and hclk reads them only after the request has passed its
synchronizer. Closes that come during a handshake wait in the pending
bits, so none is lost at any rate of closes or ratio of the clocks. A
flag is set about three hclk cycles after its close leaves the search,
or after the handshake under way ends.

The table gives every register on the path with its clock and reset.

===================================  ========  ==========  ====================================
Register                             Clock     Reset       Function
===================================  ========  ==========  ====================================
u_ahb.u_core.overrun_pending         clk_core  power-on    OVERRUN close waiting
u_ahb.u_core.short_pending           clk_core  power-on    SHORT close waiting
u_ahb.u_core.event_req               clk_core  power-on    Request to hclk
u_ahb.u_core.event_overrun           clk_core  power-on    OVERRUN bit, held with the request
u_ahb.u_core.event_short             clk_core  power-on    SHORT bit, held with the request
u_ahb.u_core.u_event_ack_sync, 2     clk_core  power-on    Acknowledge synchronizer
u_ahb.u_event_sync, 2                hclk      hresetn     Request synchronizer
u_ahb.event_ack                      hclk      hresetn     Acknowledge, the request seen before
u_ahb.status_overrun                 hclk      hresetn     STATUS.OVERRUN
u_ahb.status_short                   hclk      hresetn     STATUS.SHORT
===================================  ========  ==========  ====================================

Power-on is the synchronized AND of both resets on clk_core, so a core
reset alone leaves the clk_core side of the path running, and a close
that is crossing when ``rst_n`` falls still sets its flag. No register
on hclk takes the core reset, so no register that feeds a flag is
cleared at a moment unrelated to hclk, and a flag is never set by a
reset. A flag is taken from the synchronized request and the
acknowledge, both on hclk and both reset by hresetn, which also clears
the flags. An AHB reset alone clears the hclk side and the flags, and
the core's side completes its handshake with the cleared acknowledge, so
a close that was crossing when hresetn fell sets its flag after hresetn
rises.

A core reset in the cycle of a close's pulse clears the search's event
register and the pipeline behind it together, so that close neither
sets a flag nor reaches the pins. The bare end after the reset then
closes the sweep and sets SHORT.

15.3 Output stage
-----------------

The output registers (``out_valid``, ``out_sweep_end``, ``out_data``, the
bare-end marker and the running flag) take the core reset synchronously,
at a rising edge of clk_core, and power-on asynchronously. The core reset
reaches them through the core reset synchronizer, whose output falls
with ``rst_n`` and rises on the second clk_core edge after ``rst_n``
rises, so the registers are held low for at least two edges. A cycle
that has been launched therefore stays on the east outputs until the
next edge, the FFT engine captures it whole on the falling edge, and the
east outputs change only at an ``out_clk`` edge.

The sweep-open flag is taken from the output registers at the next edge:
it sets when they hold a pair without the end and clears when they hold
an end. It counts exactly the cycles that left the block, so a reset
after a sweep's last pair or after a close sends no bare end, and a
reset after a sweep's first pair is followed by one. The bare end after
a reset clears the flag at the next edge whether or not another core
reset has begun, so it is never sent twice. The bare-end marker is a
register of its own, which holds for the whole cycle and is taken into
the close events at the next edge by the power-on-reset pending bit, so
its SHORT survives a reset in either half of that cycle.

A core reset whose fall reaches the output registers within the setup
window of an edge can be taken at that edge or the next, and the output
registers can then disagree for that one cycle (the interface document,
section 4, row "rst_n alone in any mode"). The sweep-open flag follows
what they hold.

15.4 Timing and test
--------------------

The constraints are release 5.0's, unchanged. The core reset reaches
the output registers' data inputs from the reset synchronizer's second
stage. Its rise starts at a clk_core edge and is timed as an ordinary
clk_core path in oct and lidar. Its fall comes from ``rst_n`` through
the synchronizer's asynchronous clear, and its timing is bounded only by
the maximum delay on ``rst_n``, one clk_core period, which gives the
window of section 15.3.
The two handshake synchronizers replace the two toggle synchronizers in
the existing bounds between clk_core and hclk.

Every new register is a scan flop in one of the six chains, except the
first stages of the two new synchronizers, which stay outside as every
synchronizer's first stage does. The REVISION select, which release 5.1
built from a spare cell outside the chains, is in a chain too, and the
chains hold 844 or 845 flops. The bench keeps its twelve runs. The closes in consecutive
cycles are checked in the overrun run, at clk_oct 12.5 ns and 10 ns
against hclk 25 ns, and the core resets around the bare end, a close, a
sweep's last pair and a sweep's first pair in the core_reset run.
``make events-bench-released`` runs the level's bench on release 5.1's
RTL, where each of these four checks must fail.

15.5 Measured figures
---------------------

The closure run R41 gave the figures below, beside release 5.0's (R35)
and release 5.1's (R38). Memory figures are estimates, as in section
13.10.

==============================================  ===============  ===============  ===============
Figure                                          Release 5.0      Release 5.1      Release 5.2
==============================================  ===============  ===============  ===============
Synthesized cells                               24,418           24,446           24,257
Setup at ss, oct                                +0.303 ns        +0.303 ns        +0.356 ns
Setup at ss, lidar                              +4.902 ns        +4.761 ns        +6.057 ns
Setup at ss, shift and capture                  +15.795 ns       +15.795 ns       +15.952 ns
Hold at ff, oct and lidar                       +0.071 ns        +0.059 ns        +0.076 ns
Hold at ff, shift and capture                   +0.049 ns        +0.036 ns        +0.076 ns
clk_core insertion at ss, oct and lidar         3.154, 3.142 ns  unchanged        3.288, 3.281 ns
Insertion legs matched                          0.012 ns         unchanged        0.007 ns
clk_core skew at ss                             0.478 ns         unchanged        0.367 ns
East outputs, last change and window at ss      2.271, 0.621 ns  unchanged        1.938, 0.277 ns
hclk insertion at ss, earliest to latest        3.72 to 4.20 ns  3.72 to 4.20 ns  3.71 to 4.17 ns
Power, sustained OCT workload (limit 110 mW)    107.862 mW       107.867 mW       108.603 mW
Static IR drop (limit 3%)                       0.15%            0.15%            0.16%
Spares, farthest control register               103.3 um         103.3 um         100.1 um
Scan chains                                     6 of 844         6 of 844         6 of 844 or 845
DRC, LVS                                        0, clean         0, clean         0, clean
==============================================  ===============  ===============  ===============

The worst setup in oct at ss is the ADC input adc_ref[8] into its
capture register, and the worst hold, the same path in every mode at
ff, runs from a history read register into the scan input of the next
flop of its chain, an interpolator register.
