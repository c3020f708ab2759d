.. ==========================================================================
.. r19_switched_signoff.rst
.. Release 1.1 ECO and its sign-off
.. ==========================================================================

=================================
R19 Release 1.1 ECO and sign-off
=================================

1. Change
=========

After the metal-only attempts (R18), STATUS.SWITCHED was added in the
base layers of the release 1.0 layout. The ECO stage (``make switched``,
style base) takes the fill cells out within 30 um of the middle of the
AHB taps (311 cells), creates fourteen cells there, legalizes them with
every other cell locked, and fills the gaps again (291 fill cells). The
new flops join the nearest leaf of the hclk tree and the nearest hresetn
branch. Only the 24 nets that the change touches are routed again; the
router also moved wires of seven neighbours, so the sign-off counts 31.

=========================  ===========================  =========================
Cell                       Type                         Function
=========================  ===========================  =========================
switched_flag_reg          dfrtp_1                      STATUS.SWITCHED
switched_history_reg       dfxtp_1                      MODE_ACT of the last cycle,
                                                        inverted
switched_arm_low_reg       dfrtp_1                      arm count, bit 0
switched_arm_high_reg      dfrtp_1                      arm count, bit 1
switched_mode_act_gate     inv_1                        history input
switched_change_gate       xnor2_1                      MODE_ACT changed
switched_requested_gate    xnor2_1                      MODE_ACT equals CTRL.MODE
switched_set_gate          and4_1                       set
switched_clear_gate        and3_1                       W1C clear of bit 10
switched_keep_gate         and2b_1                      flag kept
switched_next_gate         or2_1                        set wins over the clear
switched_read_mux          mux2_1                       hrdata[10] for STATUS
switched_low_next_gate     or2b_1                       count, bit 0
switched_high_next_gate    or2_1                        count, bit 1
=========================  ===========================  =========================

The patched RTL (``eco/switched.patch``) carries the same registers, so
that the sign-off's equivalence and RTL checks compare them one to one.
The patch also adds the SWITCHED cases to the testbench's ``switch`` run,
because the sign-off takes at most twelve testbench runs.

2. Run
======

``make signoff-switched SIGNOFF_ARGS=--record`` ran in the working tree
of commit fd62b39 with the patch and configuration that the release 1.1
commit holds, on the release 1.0 layout that ``make signoff`` had rebuilt
(SIGNOFF PASS for antigua_rsmp, 30 passed, in a shell without PDK_ROOT
and FLOW_HOME). The ECO stage took about two minutes on 4 threads, and
the sign-off 30 minutes, most of it DRC::

    PASS  frozen       7 of 7 items passed, 379 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS antigua_rsmp_switched: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks on the variant passed: the clock report (every
figure equal to release 1.0's), the shift simulation through the ECO
netlist (6 passed, 0 failed), the four-state reset simulation of the
patched synthesis and the ECO netlist (7 passed each), with the flag's
reset cut (``status read: unknown at 662.50 ns``), and the floorplan
check with the four new flops named outside the chains (80 passed).

======================================  ==============  ==============
Figure                                  Release 1.0     Release 1.1
======================================  ==============  ==============
Setup, oct at ss                        +0.491 ns       +0.491 ns
Setup, lidar at ss                      +4.900 ns       +4.900 ns
Hold, oct and lidar at ff               +0.057 ns       +0.058 ns
Hold, shift and capture at ff           +0.069 ns       +0.069 ns
Cells added, removed, moved, resized    n/a             14, 0, 0, 0
Nets routed again                       n/a             31
Cell area                               351,392 um2     351,562 um2
Static IR drop                          0.52%           0.52%
Power, oct workload                     126.60 mW       126.60 mW
Synthesized cells                       21,329          21,610
Mutants, draw of 56                     see R16         48 caught, 5 equal,
                                                        1 set aside, 2 survive
======================================  ==============  ==============

The two surviving mutants are those of release 1.0 (104 and 108, set
against the clock mux and a coefficient port). Three mutants of the draw
fell on the new logic, and the ``switch`` and ``ahb_reset`` runs caught
them. The testbench cases were also seen to fail on the release 1.0 RTL
and on eleven hand mutations of the new logic (an arm count one cycle
early or late, a set on any change of MODE_ACT, a clear that wins, no
W1C, a history that is not sampled, a compare against last cycle's
CTRL.MODE, a set one cycle late, no clear by hresetn, a clear decoded
on bit 9 and a clear on any address).

The ECO stage's own timing read lidar setup at ss 0.09 ns and shift setup
0.07 ns under the sign-off's, and hold within 1 ps.

3. Shown once
=============

The release 1.0 final netlist was compared with the patched RTL and its
synthesis (sign-off checks rtl and equiv with ``-D variant=eco``). Both
failed where they should and nowhere else::

    FAIL  equiv        5 of 6 items passed, 90 s
            fail outputs: 1 of 69 outputs differ from the synthesised netlist: hrdata[10]
            fail outputs: 1 of 69 outputs differ from the RTL: hrdata[10]

The rtl check also left 73 registers undecided, since its random runs
then differ at an output.

Not checked: the new flops are outside the scan chains, so no scan test
covers them. Memory timing rests on the SRAM's typical view as before.
