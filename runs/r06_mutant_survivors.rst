.. ==========================================================================
.. r06_mutant_survivors.rst
.. Surviving mutants and the tests that answer them
.. ==========================================================================

======================================
R06 Surviving mutants and better tests
======================================

1. Run
======

The sign-off's mutant check (``--only lock,design,bench,mutants``, the
default draw) was run on the ten-run bench, then on the twelve-run bench
of commit c9a3747. A second draw (``--seed 7``) was run once as a probe.

2. Results
==========

The table gives the caught mutants before and after the new tests.

=====================  =============  ==============  ==========================
Bench                  All modules    Control logic   Survivors
=====================  =============  ==============  ==========================
Ten runs               28 of 30       16 of 20        16, 19, 103, 104, 108, 110
Twelve runs            30 of 30       18 of 20        104, 108
Twelve runs, seed 7    26 of 30       19 of 20        0, 13, 18, 26, 93
=====================  =============  ==============  ==========================

The survivors of the default draw were answered as follows.

======  =========================================  ===================================
No.     Mutant                                     Answer
======  =========================================  ===================================
19      unwrap high-half borrow inverted           caught by run falling
16      core power-on bypass stuck in scan mode    caught by run scan
103     waiting coefficient write turned to read   caught by runs registers and scan
110     queued APPLY raised a second time          caught by run apply
104     OCT leg's hand-back count stuck at 3       changes no output, see below
108     RAM 1 port-0 register loads on a write     changes no output, see below
======  =========================================  ===================================

3. Mutants that change no output
================================

Mutant 104 lets the OCT leg hand the clock back before its count of four
edges. A lidar-to-OCT switch cannot hand back before the lidar leg's pass
flag has returned through its synchronizer, at least 65 ns after the OCT
leg opens, while the count ends after 37.5 ns. After power-on, a new
lidar request reaches the OCT leg only after five OCT edges. The out_clk
traces of the mutant and the design were equal over 40 power-on release
phases and 60 reversal patterns.

Mutant 108 also loads the RAM 1 port-0 register on a host write. That
register is loaded again one cycle before every use, by an event or by a
host read, so the extra load is always overwritten.

4. Not answered
===============

The five survivors of the probe draw were read but not answered. Mutant
0 swaps two CORDIC bits that differ by at most one LSB of an
intermediate, 13 removes the reset of a beat sample that no accepted
sweep reads, 18 repeats a coefficient access, 26 is of the same kind as
108, and 93 lets the lidar leg's count wrap, which only slows a switch.
