.. ==========================================================================
.. r11_mutant_survivors_seed7.rst
.. Survivors of the seed 7 mutant draw and their answers
.. ==========================================================================

=============================================
R11 Survivors of the second mutant draw
=============================================

1. Run
======

The sign-off's mutant check was run with the second draw of R06
(``signoff run signoff/antigua_rsmp.toml --only lock,design,bench,mutants
--seed 7 -j 4``) on the bench of commit 308f9b4, and again with the tests
of this record. Both runs drew the same mutants. The survivors were 0,
13, 18, 26 and 93, as in the probe of R06. The default draw was then run
with coverage (``--only lock,design,bench,coverage,mutants -j 4``). The
lock check passed in every run.

The mutant list corrects two readings of R06. Mutant 0 does not swap two
bits. It makes CORDIC iteration 12 add y >>> 12 to the x of the previous
sample whenever y is not negative. Mutant 26 loads RAM 1's port-0
register on a host read of RAM 0, where 108 of the default draw loads it
on a host write.

2. Results
==========

The caught mutants before and after are given below.

=======================  =============  ==============  ==================
Draw                     All modules    Control logic   Survivors
=======================  =============  ==============  ==================
Seed 7, before           26 of 30       19 of 20        0, 13, 18, 26, 93
Seed 7, after            27 of 30       20 of 20        13, 18, 26
Default, after           30 of 30       18 of 20        104, 108
=======================  =============  ==============  ==================

Each survivor of the seed 7 draw was answered as follows.

======  ===============================================  =======================================
No.     Mutant                                           Answer
======  ===============================================  =======================================
0       CORDIC iteration 12 adds to the previous x       caught by run falling, new case
13      u_capture.beat1_sample has no reset              changes no output, see section 3
18      core_free returns one cycle after each start     not answered, see section 4
26      RAM 1 port-0 register loads on a RAM 0 read      changes no output while scan_en is 0,
                                                         see section 3
93      Lidar leg's count wraps instead of holding       caught by run switch
======  ===============================================  =======================================

Under mutant 0 a sample whose y is not negative at iteration 12 takes
the previous sample's x. Where the two differ in x >>> 13, y at iteration
14 moves by one, and a change of its sign, which selects A(14) = 1, puts
phi(s) 2 LSB off. Every earlier case has a reference of 6,000, where x
stays near 9,880 and x >>> 13 is 1 for every sample, so no case saw it.
The falling run now goes on with a new case, amplitude, whose reference
of 4,972 holds x near 8,192. There the phase is off on 256 of 2,208
samples in the model of the mutant, and the bench reported 7 of the
1,440 pairs wrong::

    sweep 48 record 38 of 180: got valid 1 end 0 data 0x01e6f4df,
    expected valid 1 end 0 data 0x01ebf4da

Mutant 93 lets the lidar leg hand the clock back only at every fourth of
its edges. The switch run now counts the clk_lid edges that reach out_clk
after the hclk edge that writes CTRL.MODE = 0, with the lidar leg open for
much longer than four edges. The specification takes the request through
the open leg's two-stage synchronizer and then closes the gate (section
4.2), which allows three edges. The design gave three at every request.
The count is taken at the mid-sweep switch, at the reversal from lidar and
at four more requests one hclk cycle apart in phase. The mutant failed
three of them::

    6 clk_lid edges on out_clk after the request for OCT mode, expected 3 at most

3. Mutants that change no output
================================

Mutant 13 lets beat1_sample load beat1_pin during a core reset instead of
clearing. beat1_pin is cleared by the same reset, so both are zero after
the first clk_core edge within the reset. They differ only up to that
edge, and after the release only when no edge fell within the reset. That
needs scan_mode = 1, where the core reset comes straight from rst_n, and
a pulse shorter than the interface allows. beat1_sample feeds only the
history write, which the reset blocks, so the one stale word is written
as sample 0 after the release. No sweep start is accepted in the first
32 samples and no event crosses a reset, so the first read window is
samples 29 to 36. A window that wraps past index 2,047 reads sample 2,048,
which has overwritten sample 0 at least 36 cycles before.

Mutant 26 loads RAM 1's port-0 register in the capture cycle of a host
read of RAM 0, from a port that read nothing. The register has two
readers. An event's coefficient broadcast takes it one cycle after the
event's own load, and host_rdata takes it one cycle after the load of a
host read of RAM 1. On a write, host_rdata keeps the last read's data.
Every use therefore follows a load that the mutant leaves as it is. This
holds while scan_en is 0. With scan_en high every clock gate opens and
host_rdata loads in every cycle, so a RAM 1 write after a RAM 0 read can
show the extra value on hrdata in the last cycle of its data phase, where
AHB defines no read data. The sign-off holds scan_en at 0 and sets aside
a mutant that shows only when a clock gate's test pin rises, but its
proof did not decide this one.

Both were simulated beside a copy of the RTL with the change applied
(``python3 tests/mutants/equal_trace.py``), fed the same inputs, with all
75 output bits compared 1 ps after every change. Six seeds run the
functional clocks and two run capture mode, with core resets shorter than
a scan_clk period. The stimulus covers power-on, sweeps on a chirped
reference, mode switches and reversals, core and AHB resets, stops with
coefficient traffic and accesses cut by either reset. The results of the
eight seeds are given below.

==============================  =====  ======  ==========  ===============  ==========
Change                          Pairs  Reads   Short       Register         Port
                                               resets      differed         mismatches
==============================  =====  ======  ==========  ===============  ==========
Mutant 13                       6,747  207     16          94 times         0
Mutant 26                       6,747  207     16          55 times         0
Mutant 26, scan_en pulsed       6,842  259     16          75 times         262, hrdata
Mutant 18                       6,747  207     16          25,887 times     75, see 4
Beat 1 offset by one LSB        6,747  207     16          127,493 times    7,794
RAM 1 port-0 load on read lost  6,747  207     16          98 times         7,553
==============================  =====  ======  ==========  ===============  ==========

The last two rows are changes that do alter outputs. Run with an
expectation of equal traces, the first of them fails::

    FAIL  beat1_sample_offset: expected equal, 1724 port mismatches

4. Not answered
===============

Mutant 18 sets core_free again in the cycle after every start, so the
core repeats a coefficient access every second cycle while it sees the
request. The repeats use the held address, data and direction, the first
acknowledge comes in the same cycle as in the design, and the repeats end
within four cycles of the request's fall, before the hclk side can hand
over a new access. A port shows it only after an AHB reset drops an access
before its first acknowledge. The design then completes the access, while
the mutant returns to idle at once, so the next coefficient access gets
fewer wait states. In the equal-trace runs every mismatch followed such a
cut access, each was in hreadyout or in hrdata during a wait state, and
all read data was equal. The interface document fixes no number of wait
states and requires only that the core side returns to idle after an AHB
reset, which the mutant does. No test can catch it without a rule that
the specification does not give.

5. Figures
==========

The figures of the runs before and after are given below.

===============================  ====================  ====================
Figure                           Before                After
===============================  ====================  ====================
Seed 7, all and control          86.7%, 95%            90%, 100%
Default, all and control         100%, 90%             100%, 90%
Coverage, lines and branches     99.6%, 99.0%          99.6%, 99.0%
Workload cycles, samples/cycle   9,333, 1.0            9,333, 1.0
Bench simulation, twelve runs    3.4 s                 3.3 s
===============================  ====================  ====================

The default draw was not run before the change, so its figures before
are those of R06 and R10. The bench times are the sum of the twelve runs'
wall times in the seed 7 runs, on a loaded machine. The falling run grew
by about 0.1 s.

6. Not checked
==============

The gate-level runs of the bench were not repeated with the new tests.
The equal-trace runs are two-state simulations from a start of zeros and
show equal traces for the stimulus given, not for every input. They do
not toggle scan_mode within a run, and they pulse scan_en only in the row
marked so.
