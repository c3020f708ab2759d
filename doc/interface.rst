.. ==========================================================================
.. interface.rst
.. Ports, registers and access rules of antigua_rsmp
.. ==========================================================================

======================
Antigua-RSMP interface
======================

1. Ports
========

1.1 Port list
-------------

The block's ports are listed below by interface. All are plain CMOS
signals at 1.8 V. Each is driven or loaded through a buffer at the pin.

=================  =====  =====  ========  ================================================
Port               Dir    Width  Clock     Description
=================  =====  =====  ========  ================================================
clk_oct            in     1      n/a       80 MHz sample clock, OCT mode
clk_lid            in     1      n/a       50 MHz sample clock, lidar mode
adc_ref            in     14     active    Reference interferometer sample
adc_beat0          in     14     active    Beat channel 0 sample
adc_beat1          in     14     active    Beat channel 1 sample
adc_sweep_start    in     1      active    Marks the first sample of a sweep
out_clk            out    1      n/a       clk_core, forwarded to the FFT engine
out_data           out    32     out_clk   Output pair, beat 0 in bits 15 to 0
out_valid          out    1      out_clk   out_data holds a pair
out_sweep_end      out    1      out_clk   Last cycle of a sweep
hclk               in     1      n/a       40 MHz AHB clock
hsel               in     1      hclk      Slave select
haddr              in     12     hclk      Byte address
htrans             in     2      hclk      Transfer type
hwrite             in     1      hclk      Write
hsize              in     3      hclk      Transfer size, must be 2 (word)
hburst             in     3      hclk      Not used
hprot              in     4      hclk      Not used
hwdata             in     32     hclk      Write data
hready             in     1      hclk      Bus ready
hreadyout          out    1      hclk      Slave ready
hrdata             out    32     hclk      Read data
hresp              out    1      hclk      ERROR when set
rst_n              in     1      async     Core reset, active low
hresetn            in     1      hclk      AHB reset, active low, released on hclk
scan_clk           in     1      n/a       25 MHz shift clock
scan_mode          in     1      static    Scan mode, selects scan_clk everywhere
scan_en            in     1      scan_clk  Shift enable
scan_in            in     6      scan_clk  Chain inputs
scan_out           out    6      scan_clk  Chain outputs, low until chains are stitched
=================  =====  =====  ========  ================================================

"active" is the source clock of the active mode, ``clk_oct`` or
``clk_lid``. ``rst_n`` must stay low for at least two hclk cycles, so that
the AHB side sees every core reset. At power-on both resets must stay low
together for at least 100 ns with both source clocks running, so that the
clock mux's flops, which have no reset, settle before the core's reset
synchronizer is released. Until then ``out_clk`` may have short phases.
Both source clocks must also run during a mode switch. At other times
the idle source clock may stop, high or low. In both test modes
``clk_oct`` and ``clk_lid`` must be held low, so that the clock mux's own
flops stand still and no functional leg holds clk_core high.

1.2 Port timing
---------------

The budgets below are the specification's. Input and output delays count
from the mean clock arrival at the port registers, except the east outputs,
which count from the ``out_clk`` pin. The ADC inputs are also timed from
the source clock pin, with the tree propagated, because the ADC interface
counts its delay from that pin.

====================  ======  ===================================================
Ports                 Mode    Budget
====================  ======  ===================================================
adc_*                 oct     input delay 0 to 5.0 ns, from clk_oct
adc_*                 lidar   input delay 0 to 8.0 ns, from clk_lid
h*                    both    input and output delay 0 to 12.5 ns, from hclk
out_data, out_valid,  oct     valid from 0 to 5.625 ns after the out_clk edge
out_sweep_end
out_*                 lidar   valid from 0 to 9.0 ns after the out_clk edge
out_*                 both    all 34 bits change within a 1.0 ns window
scan_*                shift   input and output delay 16 ns, from scan_clk
====================  ======  ===================================================

The FFT engine captures the output bits on the falling edge of ``out_clk``
or later, after 45% of the period.

2. Output stream
================

Every cycle of ``out_clk`` carries one of these patterns.

=========  =============  ===============================================
out_valid  out_sweep_end  Meaning
=========  =============  ===============================================
0          0              No output
1          0              An output pair of the open sweep
1          1              The last pair of a sweep with POINTS pairs
0          1              A sweep closed short, with no pair in this cycle
=========  =============  ===============================================

``out_data`` is zero in every cycle without a pair, except in the one
cycle that a core reset can leave mixed (section 4, row "rst_n alone in
any mode"). Pairs of a sweep appear in the order of their targets. Gaps
between pairs are normal, since one pair is sent for each target
crossed. Every sweep that sent a pair ends with exactly one
``out_sweep_end``. A sweep that was accepted and sent no pair is closed
the same way.

3. Registers
============

3.1 Map
-------

The slave decodes ``haddr[11:0]``. Every transfer must be a word
(``hsize`` = 2), or it gets ERROR. ``hburst`` and ``hprot`` are ignored.
Register accesses have zero wait states, except a write to CTRL while
APPLY_PENDING is set or right after an APPLY write, which takes one wait
state so that the slave can answer ERROR once ``hwdata`` is known.
Coefficient accesses take wait states, and their ERROR also comes after
one or more wait states.

===========  =========  ======  ======================================
Address      Name       Access  Description
===========  =========  ======  ======================================
0x000        CTRL       RW      Enable, mode, coefficient set, apply
0x004        STATUS     RO/W1C  State and sticky flags
0x008        STEP       RW      Target step, bits 30 to 0
0x00C        START      RW      First target, bits 30 to 0
0x010        POINTS     RW      Pairs per sweep, bits 15 to 0
0x014        REVISION   RO      Release number, 0x0000_0502 (release 5.2)
0x018-0x7FC  n/a        RAZ/WI  Reads zero, writes ignored, OKAY
0x800-0xBFC  COEF0      RW      Coefficient RAM 0, 256 words
0xC00-0xFFC  COEF1      RW      Coefficient RAM 1, 256 words
===========  =========  ======  ======================================

CTRL, STEP, START and POINTS reset to zero with ``hresetn``. STATUS
shows state and sticky flags, which the core sets. Bits that the tables
below do not list read zero and ignore writes.

3.2 CTRL
--------

======  ======  =============================================================
Bits    Name    Description
======  ======  =============================================================
0       EN      1 runs the resampler, 0 stops it and closes the open sweep
1       MODE    Requested mode, 0 for OCT and 1 for lidar
3:2     SET     Coefficient set for the next applied settings
8       APPLY   Write 1 to apply STEP, START, POINTS and the SET of this write. Reads 0
======  ======  =============================================================

A write with APPLY = 1 while STATUS.APPLY_PENDING is set gets ERROR and
changes nothing. The core accepts no sweep start until settings have been
applied once since power-on.

3.3 STATUS
----------

======  ==============  ======  =====================================================
Bits    Name            Access  Description
======  ==============  ======  =====================================================
0       STOPPED         RO      The core is stopped and its pipeline is empty
1       MODE_REQ        RO      CTRL.MODE
2       MODE_ACT        RO      Active mode of the clock mux
3       APPLY_PENDING   RO      A settings transfer waits for the core
4       CORE_RESET      RO      The core is in reset, as seen on hclk
8       OVERRUN         W1C     A sweep was closed by an overrun
9       SHORT           W1C     A sweep was closed short, for any reason
10      SWITCHED        W1C     A mode switch ended at the requested mode (release 1.1)
======  ==============  ======  =====================================================

A switch is in progress while MODE_REQ and MODE_ACT differ. STOPPED,
CORE_RESET and MODE_ACT come through synchronizers and read zero for two
hclk cycles after hresetn rises. A read shows STATUS as it stands in the
read's data phase.

OVERRUN and SHORT are set for every close of their kind, however close
together the closes come, and stay set until a write of 1 to bit 8 or 9
clears them. They are set when the close leaves the search, ahead of the
interpolator, so a core reset before the close reaches the pins may
leave them set. A close reaches STATUS through a handshake about three
hclk cycles after it leaves the search, or after the close ahead of it
has crossed. A core reset does not stop a close that is crossing.
hresetn clears OVERRUN and SHORT, as it clears SWITCHED, and rst_n alone
does not. A close that is crossing when hresetn falls, or that the AHB
reset's stop makes, sets its flag once hresetn has risen, so an AHB
reset with a sweep open leaves SHORT set after it.

SWITCHED (from release 1.1) is sticky, so that firmware that polls
STATUS sees a switch that ended between two reads, even if another
followed. It is set in the hclk cycle after MODE_ACT, as STATUS reads it,
changes to the value of CTRL.MODE, that is, when the clock mux reports
the requested mode active after having run the other. A change of
MODE_ACT away from CTRL.MODE sets nothing. The MODE_ACT history counts
only from the third hclk cycle after hresetn rises: cycles 0 and 1 (the
cycle in which hresetn rises and the next) read MODE_ACT as zero through
its synchronizer, and a change of MODE_ACT between cycles 1 and 2 sets
nothing. The first change that can set the flag is the one between
cycles 2 and 3, which sets it in cycle 4. A switch that ends during
hresetn or within those cycles therefore sets nothing. A write of 1 to
bit 10 clears the flag, unless it is set in the same cycle, in which
case it stays set, as OVERRUN and SHORT do. hresetn clears it; rst_n
alone does not touch it, nor the mux.

3.4 REVISION
------------

REVISION (from release 5.1) names the release, so that firmware that runs
on several releases of the block can tell them apart. It is read-only,
and a write is ignored and answered OKAY with no wait state. Release 5.2
reads 0x0000_0502 and release 5.1 reads 0x0000_0501. Releases 1.0 to 5.0
read zero at 0x014, which firmware takes as release 5.0 or earlier.

======  ======  ======  ============================================
Bits    Name    Value   Description
======  ======  ======  ============================================
7:0     MINOR   2       Minor release number
15:8    MAJOR   5       Major release number
31:16   n/a     0       Reads zero
======  ======  ======  ============================================

A read has no wait state, as at every register, and a transfer of
another size than a word gets ERROR. hrdata reads zero while hresetn is
low, and rst_n alone does not touch REVISION.

3.5 STEP, START and POINTS
--------------------------

STEP and START are in units of 2^-16 turn of the reference phase. Bit 31
of each reads zero. POINTS is the number of pairs in a full sweep, and 0
stands for 65,536. All three take effect through CTRL.APPLY.

3.6 Coefficient window
----------------------

The word at 0x800 + 4 w, for w = 0 to 511, is word w mod 256 of RAM
floor(w / 256). Word {set, f} of RAM 0 holds taps 0 (bits 15 to 0) and 1
of phase f of coefficient set ``set``. RAM 1 holds taps 2 and 3. A
coefficient is 16-bit two's complement with 14 fraction bits. Accesses take
wait states while the request crosses to clk_core and back.

4. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one address
or resource.

==========================================  ===========================================================
Case                                        Outcome
==========================================  ===========================================================
Coefficient access while STOPPED is clear   ERROR, nothing read or written
Coefficient access during a core reset      ERROR, until STATUS.CORE_RESET reads 0
Core reset while a coefficient access       The access ends with ERROR, unless the core answered it
waits                                       before the slave saw the reset, in which case it completes
                                            OKAY. A write that ends with ERROR may or may not have
                                            reached the RAM. Both sides of the handshake return to
                                            idle before another access is accepted
AHB reset while a coefficient access        The access is dropped. A write in flight may or may not
waits                                       reach the RAM. The core side returns to idle
CTRL.EN = 0 while a sweep is open           The sweep is closed by a bare out_sweep_end, then STOPPED
                                            is set once the pipeline is empty
CTRL.APPLY near a sweep start               The order is free. Either that sweep or the next one takes
                                            all new settings, never a mix
CTRL.APPLY while APPLY_PENDING is set       ERROR, nothing changes
STEP, START, POINTS or SET written while    Allowed. The pending transfer keeps the values of its
APPLY_PENDING is set                        APPLY write
CTRL.MODE written during a switch           The new request waits until the switch ends, then starts
                                            a switch of its own if it differs
CTRL.MODE written and written back          The mux samples MODE as a level, so a request held even
(release 1.1)                               for one hclk cycle can make it leave and return. Each leg
                                            of the round trip closes the sweep as a switch does, and
                                            SWITCHED is set once, at the return
CTRL.MODE reversed during a switch          The switch ends at the old request, which sets nothing;
(release 1.1)                               the switch back then sets SWITCHED once, at its end
SWITCHED set and cleared in one cycle       Stays set
hresetn during a switch                     MODE returns to OCT, which waits like a written request
                                            (release 1.1) SWITCHED is cleared; the return to OCT sets
                                            it if it ends in cycle 3 or later after hresetn rises, and
                                            not if it ends earlier or during hresetn
rst_n alone in any mode                     The clock mux is not touched. The output registers take the
                                            core reset at out_clk edges, so the outputs change only at
                                            an edge, and they are low from the first or the second
                                            out_clk edge after rst_n falls until the reset ends. The
                                            fall reaches the output registers through the reset
                                            synchronizer's asynchronous clear, with no timed relation
                                            to out_clk: its delay is bounded only by rst_n's maximum
                                            delay, one clk_core period. A fall that arrives before the
                                            setup window of an edge is taken at that edge. One that
                                            arrives within it is taken by each output register at that
                                            edge or at the next, so in the one cycle after that edge
                                            out_valid, out_sweep_end and each bit of out_data can show
                                            either the cycle's value or the reset's. A bare
                                            out_sweep_end follows the reset if the outputs had sent
                                            pairs of a sweep without its end. The count of ends (the
                                            specification, section 2.7) holds in either case, since the
                                            sweep-open flag follows the registers
rst_n just after an out_clk edge that       The cycle stays on the outputs until the next edge, so the
sends a pair or a close                     FFT engine captures it. No bare out_sweep_end follows the
                                            reset if that cycle carried the sweep's end, and one does
                                            if it carried a pair without the end
rst_n in the cycle of the bare              The bare end is sent once, whichever half of the cycle
out_sweep_end after a core reset            rst_n falls in, and none follows the second reset
Closes of sweeps in consecutive cycles      Each sets its flags
rst_n while a close crosses to hclk         The close sets its flags
rst_n and hresetn together                  Power-on. The mux moves to OCT without a short phase
Sweep start in the first 32 samples after   Ignored
a reset, switch or enable
Sweep start while a sweep is open           The open sweep is closed in that cycle, and the new sweep
                                            opens
Two targets in one sample interval          The first is sent, the sweep is closed and OVERRUN is set
AHB access in the first cycle after         Accepted and completed normally for registers. A
hresetn rises                               coefficient access waits until the slave sees the core
                                            side, then gets OKAY if the core has stopped and ERROR
                                            otherwise
AHB access in the first cycle after         Registers work. A coefficient access gets ERROR until
rst_n rises                                 CORE_RESET reads 0, two clk_core and at most three hclk
                                            cycles after the core's synchronizer releases
REVISION read cut by hresetn in its data    hrdata reads zero while hresetn is low. A REVISION read
phase (release 5.1)                         in the first cycle after hresetn rises reads the release
                                            number
REVISION read during a core reset or a      Reads the release number with no wait state
mode switch (release 5.1)
REVISION written (release 5.1)              Ignored, OKAY with no wait state
REVISION read right after a coefficient     Reads the release number. The coefficient read's data carries
read, or the reverse (release 5.1)          no REVISION bit
==========================================  ===========================================================
