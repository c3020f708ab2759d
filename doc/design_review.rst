.. ==========================================================================
.. design_review.rst
.. Review findings against the plan, with their fixes
.. ==========================================================================

==========================
Antigua-RSMP design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding was worked through as a
concrete failing case. A second reading of the plan added R17 to R22. The
table gives each case, its severity, the fix that the specification now
carries and the test or run that covers it. Testbench runs are named by
their plusargs (``test=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CTRL.EN cleared and a kernel word loaded at once. The enable was
       sampled only at a sweep start, so port 0 of a coefficient RAM was
       still read and the load corrupted an output or waited a sweep.
     - serious
     - EN = 0 stops the core within a few cycles and closes the sweep.
       The core sets STOPPED, and coefficient accesses get ERROR while it
       is clear.
     - ``test=registers``
   * - R2
     - At six taps the window falls on any six of eight banks, so
       bank-local pairs need all sixteen multipliers.
     - moderate
     - Eight taps keep bank-local pairs with rotated coefficients. Six or
       seven taps give each multiplier a bank selector. The first
       synthesis sets TAPS.
     - First synthesis, cell counts at 6, 7 and 8 taps in runs/
   * - R3
     - An overrun at output 600 of 1,024, or a sweep start before POINTS
       outputs, stopped a sweep without ``out_sweep_end``.
     - moderate
     - Every short sweep is closed by ``out_sweep_end`` without
       ``out_valid``.
     - ``test=overrun``
   * - R4
     - CTRL.MODE written to lidar and 40 ns later back to OCT, or
       hresetn during the switch. Both legs opened and clk_core had a
       0.75 ns low phase.
     - serious
     - The mux takes a new request only when no switch is in progress.
       STATUS shows the requested and the active mode.
     - ``test=switch`` on RTL and on the netlist, with the out_clk phase
       monitor
   * - R5
     - ``rst_n`` alone in lidar mode forced the clk_oct leg open while
       clk_lid was high, giving a 1.0 ns low phase.
     - serious
     - Only power-on resets the mux. A reset of one domain never
       touches it.
     - ``test=core_reset`` with the phase monitor
   * - R6
     - hresetn released and a transfer started at once. A release
       synchronizer kept the slave in reset, so two transfers completed
       with no effect.
     - serious
     - hresetn is released synchronously by the system and used
       directly, with recovery and removal timed from the port.
     - ``test=ahb_reset`` and ``test=core_reset``
   * - R7
     - During shift the second stage of a reset synchronizer is a scan
       flop, and the first 0 through it resets the domain.
     - serious
     - In scan mode each domain's reset comes from its pin through a mux
       after the synchronizer.
     - Scan shift simulation through every chain
   * - R8
     - STEP and START written one hclk cycle apart with a sweep start
       between them. A sweep ran with the new step and the old start.
     - moderate
     - Settings go to an applied set by CTRL.APPLY and are taken at the
       next accepted sweep start.
     - ``test=apply``
   * - R9
     - The clock mux's select synchronizers run on source clocks that
       shift mode does not define, yet were in the chains.
     - moderate
     - The mux's own flops stay out of the chains and are listed.
     - Scan shift simulation and the chain report
   * - R10
     - The 6.25 ns phase limit leaves no room for duty distortion. An
       sdlclkp_4 gives a 6.14 ns high phase at ss.
     - moderate
     - The acceptance check is the zero-delay netlist simulation at
       ``out_clk``. Distortion is held by the pulse-width checks and by
       clock cells with matched rise and fall.
     - Gate-level ``test=switch``, sign-off pulse-width slack
   * - R11
     - A sweep start just after reset reads FIR taps and history never
       written in this mode.
     - moderate
     - Sweep starts are ignored until 32 samples have been captured since
       a reset release, a switch or an enable.
     - ``test=warmup``
   * - R12
     - Insertion from clk_oct to out_clk through a gate, an OR, a scan
       mux and a 4.5 mm spine was about 4.6 ns against 3.5 ns.
     - serious
     - scan_clk is the mux's third leg, and the spine is clkbuf_16 on
       double-width met3 at 1.5 mm spacing, 3.25 ns in all.
     - Clock-tree trial on the placed design, then the insertion script at
       every corner
   * - R13
     - The half-cycle read uses the memory's 25 C typical view. A sibling
       memory's 100 C view would not fit 5.875 ns.
     - serious
     - No change to the memory organization. Every memory figure is an
       estimate, read data is captured within 200 um, and the falling-edge
       lag is budgeted.
     - Half-cycle slack of every port at ss in the run records, as
       estimates
   * - R14
     - Port 0 of each coefficient RAM faces the outer channel, so its data
       travels about 2.2 mm.
     - moderate
     - Both ports' data are registered beside the RAMs and broadcast in a
       full cycle.
     - Placed timing of the broadcast paths at ss
   * - R15
     - The unit estimates added up to 32,000 cells, not 38,000, so the
       outline and channel heights disagreed.
     - moderate
     - Outline stated at both sizes, with the central channel's height as
       the margin.
     - First synthesis count and the outline in the specification
   * - R16
     - Macros flush with the core edge removed the outer channels for the
       write bus and the port-0 clocks.
     - moderate
     - Both rows stand 40 um inside the core edge, with at least 50 um at
       the east end.
     - Floorplan check in CI
   * - R17
     - The unwrapped phase had no origin. Zeroed at the start sample with
       START = 0, the test p(n-1) < T never held, and no pair was sent.
     - serious
     - p(s0) = 0 at the accepted start sample, START is at least zero, and
       the crossing test is p(n) >= T, so a target equal to p(s0) is found
       in the first interval with fraction 0.
     - ``test=warmup`` (start0 case)
   * - R18
     - A core reset while an accepted coefficient access waited for
       clk_core left hreadyout low until hresetn.
     - serious
     - A waiting access ends with ERROR when the core resets, and both
       sides return to idle before another access.
     - ``test=core_reset``
   * - R19
     - The ADC owner counts the input delay from the clk_oct pin. Against
       the pin, capture registers clocked 3 ns later fail hold, while the
       mean-arrival budget hides it.
     - serious
     - The ADC inputs are also constrained from the source clock pins with
       the tree propagated. Data inputs get delay until both references
       pass at every corner.
     - Sign-off timing (input hold and setup in oct and lidar)
   * - R20
     - After a core reset alone the active settings were zero while the
       register file kept STEP, so every later sweep overran.
     - serious
     - The last applied set is kept on hclk and reloaded through the
       handshake after a core reset, before any sweep start is accepted.
     - ``test=core_reset``
   * - R21
     - A core reset after 300 of 1,024 pairs cleared the record of the
       open sweep, so the FFT engine saw 1,324 pairs before one end.
     - moderate
     - A sweep-open flag cleared only by power-on makes the output stage
       send one bare ``out_sweep_end`` after the core reset.
     - ``test=core_reset``
   * - R22
     - Both resets asserted in lidar mode sent the mux straight to its
       reset state, cutting a 1 ns low phase onto out_clk.
     - serious
     - Power-on is synchronized into each leg and acts as an OCT request
       through the close-then-open order.
     - ``test=power_on`` with the phase monitor

2. Release 1.1
==============

Release 1.1 adds STATUS.SWITCHED as a change of the release 1.0 layout.
The cases below were found for that change before the ECO was built. Each names its fix and the test or run that covers it. The
testbench runs take the patched RTL in CI and the ECO netlist in the
variant's sign-off.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The mux samples CTRL.MODE as a level, so a request written back,
       even one hclk cycle later, can make it leave and return. A flag set
       on every change of MODE_ACT would report the round trip twice.
     - moderate
     - SWITCHED is set only when MODE_ACT changes to CTRL.MODE, so a round
       trip sets it once, at the return. The interface document lists the
       outcome among the requests that meet.
     - ``test=switched`` (write-back in steady state, just after a return,
       and a reversal mid-switch)
   * - E2
     - After a short ``hresetn`` in lidar mode with CTRL.MODE = 1 written
       in the first cycle after it, the synchronizer's two zero reads look
       like a finished switch. After a long ``hresetn`` the return to OCT
       ends inside the reset.
     - serious
     - A two-bit count holds the MODE_ACT history off until the third
       hclk cycle after ``hresetn`` rises. A switch that ends earlier, or
       during the reset, sets nothing.
     - ``test=switched`` (short and long ``hresetn``)
   * - E3
     - A long new net to one small gate breaks the antenna rule, and a
       metal-only change can add no diode.
     - serious
     - The ECO stage stops on any antenna violation and never repairs
       one. The metal-only attempts routed clean of antenna faults but
       broke the slew limit (section 6.6 of the specification), and the
       base-layer change that replaced them keeps every new net beside
       its taps.
     - The ECO stage's antenna stop, and the sign-off's antenna check on
       the variant
   * - E4
     - Cell pins are on li1, so every rerouted pin takes a new contact.
       Cutting every tie of a spare flop would leave its scan pins
       floating.
     - moderate
     - The frozen layers are via4 and met5, so that new contacts and
       their li1 enclosures are allowed. In the metal-only attempts only
       the pins that took a new net left the tie net, and the scan pins
       of a used flop stayed tied low. The base-layer change uses flops
       without scan pins.
     - The sign-off's frozen and structure checks on the variant, and the
       floorplan check of the spares

3. Release 2.0
==============

Release 2.0 puts the function of release 1.1 on a shorter outline of the
same height. The plan for it was reviewed before the derivative's layout
was built. Three of the four cases were confirmed and fixed, and the
fourth (C2) was measured and does not arise.

.. list-table:: Release 2.0 findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At the fixed core height of 1104.32 um, 45% starting utilization
       gives release 1.0's outline again, and a 65% core of 3064 um is
       2.77 to one, outside the floorplan check's 3.6 to 4.2. Widening
       that range would pass releases 1.0 and 1.1 at any aspect down to
       the new floor.
     - serious
     - The derivative's outline is its own target. Releases 1.0 and 1.1
       keep 45% and 3.6 to 4.2, and the floorplan check takes its bounds
       by level (``--level release`` or ``--level compact``).
     - Floorplan check on each level, and CI's check that the
       derivative's placed DEF fails release 1.x's bounds (run R21)
   * - C2
     - The die goal of 3,475,000 um2 came from release 1.0's netlist. The
       patched RTL synthesizes to more cells, which could put the 65%
       die over the goal.
     - moderate, not confirmed
     - None needed. The floorplan script measures 292,392 um2 of
       standard cells at scan-twin area and 1,907,126 um2 of macros, for
       a die of 3084.30 x 1126.08 um (3,473,169 um2).
     - The sign-off's die-area goal on ``antigua_rsmp_compact``, and the
       floorplan log of run R21
   * - C3
     - The shared sign-off file fed VDD and VSS at x = 11.72 and
       4430.04 um. The derivative's die ends at x = 3084.30 um, so half
       the feed points lie outside it, and leaving them out would feed
       every strap along its whole length and flatter the drop.
     - moderate
     - Feed points are per level, at each level's own core edges:
       x = 11.72 and 4430.04 um for releases 1.0 and 1.1, x = 11.72 and
       3072.58 um for the derivative.
     - The sign-off's IR check on each level, with the feed points in
       the run record (R22)
   * - C4
     - The metal-only attempts of release 1.1 failed on branches from
       weak drivers to clusters 120 to 450 um away. A strong buffer in
       the far cluster does not shorten such a branch, and a reach of
       150 um in a straight line still allows 212 um of routed branch.
     - moderate
     - Every control register and the logic gate that drives its D or
       DE pin has a cluster within 150 um Manhattan. Each cluster holds a
       buf_8 for new nets between clusters.
     - The spares report of the floorplan check, which fails beyond
       150 um (runs R21 and R22)

4. Release 3.0
==============

Release 3.0 times OCT at 100 MHz on release 2.0's outline. The plan for
it was reviewed before the grade's first synthesis. Four serious faults
were confirmed by reading the constraints, the sign-off configurations
and the floorplan script, and the plan was fixed for each.

.. list-table:: Release 3.0 findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 2.0's worst oct path is an ADC input, +0.386 ns at 12.5 ns
       with a 5.0 ns budget. At 10 ns, 4.0 ns and 0.30 ns of uncertainty
       the same padding gives -1.04 ns. The padding must exceed the
       capture clock's insertion (about 3.4 ns at ss and 1.3 ns at ff)
       and stay under about 5.3 ns at ss, and the flow's hold repair made
       it about 6.7 ns. No adder or register stage applies to a path from
       a pin.
     - serious
     - The ADC inputs are a path class of their own. Each input gets a
       fixed chain of clkdlybuf4s50_1 cells, whose ss to ff ratio (2.56)
       tracks the clock tree's (2.60), inserted after the floorplan and
       kept from the flow's repairs.
     - ADC setup at ss and hold at ss, tt and ff at the first placed
       trial (R24, R25) and in the grade's sign-off (R26), with the
       window per corner in R25
   * - F2
     - The compact flow sizes the core at 65% of its netlist, so added
       cells move the width: 54 um2 more moves it by a site and fails
       the frozen outline, 1,044 um2 more fails the die goal. Pinning the
       die instead fails the floorplan check's 65% setting.
     - serious
     - The grade takes release 2.0's die and core as given
       (``CORE_WIDTH`` and ``CORE_HEIGHT``) and reports the starting
       utilization that follows. The floorplan check gains the level
       ``fast``: die and core equal to release 2.0's, starting
       utilization within 65% to 70%.
     - The floorplan check at the grade's level, which fails on release
       1.0's DEF (R24 and CI), and the sign-off's frozen outline and
       die-area goal (R26)
   * - F3
     - The statement's acceptance asks for no mux-output phase under
       6.25 ns. Every ordinary phase of a 10 ns clk_oct is 5.0 ns, so the
       grade would fail that check in every cycle.
     - serious
     - The grade's acceptance figure is its own, 5.0 ns, half its faster
       source's period, and its documents say so. The grade's testbench
       patch takes the figure from the OCT period. Releases 1.x and 2.0
       keep 6.25 ns through the frozen testbench.
     - The mode-switch run at 10 ns on the RTL and on both netlists in
       the grade's sign-off (R26), and the frozen testbench in the
       release run of releases 1.x and 2.0 (R27)
   * - F4
     - The shared mode table reads constraints that create clk_oct at
       12.5 ns, longer than the grade's limit of 10 ns, and the shared
       scan-port budget of 5.0 ns in oct fails against 4.0 ns. Included
       sign-off files cannot override each other.
     - serious
     - The grade has its own mode table and constraints
       (``constraints/fast``) with clk_oct at 10 ns in oct and lidar and
       scan-port budgets of 4.0 ns in oct. The files of releases 1.x and
       2.0 stay as released.
     - The sdc check of the grade's sign-off (R26), and the release run
       of releases 1.x and 2.0 with their files unchanged (R27)

Four risks were taken into the plan without a failing case. The
one-cycle loops and the CORDIC iterations might need faster adders. The
clock-gate enables on the early gate-line branches lose about 1 ns to
insertion. The ADC budget assumes that the faster ADC's output delay
scales to 40% of its period. The zero-delay netlist simulation does not
show the mux's duty distortion at ss. The first trial (R24) found every
path class within its period, with the gate enables at +4.5 ns, so no
RTL change followed. The duty distortion is measured by the clock report
and given in the integration notes.

5. Release 4.0
==============

Release 4.0 cuts the 100 MHz grade's power on the same outline, pins and
timing. Two reviewers read its plan and the draft limits of its level
before design work, recomputed the power estimate from the SRAM view's
clock-pin energy and the workload's select rates (about 107.9 mW against
the 110 mW goal) and found it sound. Both reported the first two faults
below. The faults were confirmed by reading the interpolator's RTL and
the trunk script, and the plan was fixed for each.

.. list-table:: Release 4.0 findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan gated coefficient port 0 by host access alone, as a write
       port. Port 0 is read at every event for taps 0 to 3 (its select is
       the event valid or a host access), so with the gate shut on an
       event the macro sees no edge, dout0 keeps the last host word and
       every output pair mismatches the model.
     - serious
     - Every port's gate is enabled by exactly the select that the SRAM
       wrapper receives (``p0_en``, ``p1_en``), and ``csb`` stays the
       inverse of the same select.
     - The twelve bench runs on the RTL and on both netlists at 10 ns,
       the workload among them (R29 on the RTL, R31 in the sign-off's
       bench and gatesim)
   * - P2
     - The trunk script of release 2.0 takes every cell with a gated
       clock output on clk_core as a gate-line gate, swaps it to the
       line's cell and moves it to a line next to the trunk. The twenty
       port gates would leave their macros, and the clk0 pins on the
       outer edges would hang on gated nets about 0.5 mm long on lines
       that already set the latest sink.
     - serious
     - The trunk script puts on the gate lines only the gates whose
       clock reaches registers. A gate that drives only macro clock pins
       stays where the port-gate script placed it, beside its pin, and
       hangs on a tap of its own beside its slice's tap on the trunk.
       Releases 1.0 to 3.0 have no such gate and take the same path as
       before.
     - Gate positions and gated net lengths in the placement log, the
       clock report's list of gated macro pins (R29, R31), and the
       release run of releases 1.0 to 3.0 (R32)
   * - P3
     - Balanced like the macro pin it replaced, the gate's clock pin would
       put the gate's delay (0.32 to 0.45 ns at ss) on the macro pin.
       Release 3.0 leaves 0.29 ns to the insertion limit and 0.10 ns of
       skew margin, and its macro pins arrive at 2.75 to 3.04 ns against
       an earliest sink at 2.71 ns, so the skew would reach about
       0.78 ns.
     - serious
     - The port gates' taps are not given to the tree builder, so the
       gates start early, and the balance step delays each port tap
       until the macro pins behind it arrive in the window of the other
       sinks. The gate's clock pin then arrives earlier than the sinks by
       the gate's own delay. Release 3.0's macro pin arrivals are listed
       in R28.
     - Clock report at ss, tt and ff on the tree trial (R29) and on the
       final layout (R31): insertion, legs and skew with the gated macro
       pins
   * - P4
     - A gate on the east output registers would make 32 of the 34 port
       registers at least 0.3 ns later than out_valid and out_sweep_end,
       against the port-register skew and the 1.0 ns output window.
     - minor
     - The east output registers stay on the free tree.
     - Output window in the clock report and the sign-off's clock checks
       (R31)

Three risks were taken into the plan without a failing case: hold at ff
into the macros' select, address and data pins when their clocks move,
the ADC window on a fresh layout, and a mutant that forces a port's gate
on, which changes only power. The first two are tabulated at the tree
trial and on the final layout (R29, R31). For the third, the bench's own
SRAM model counts the edges of every macro clock and fails on an edge at
a port that is not selected, which a copy of the RTL with one gate forced
on showed (R29).

6. Release 5.0
==============

Release 5.0 moves the power grade onto the kit's second SRAM, on an
outline of its own. The review read the requirements, the plan (the
specification, section 13) and the kit's views of both macros. It
recomputed the outline, 3,143,000 um2 with the kit's macro size and
about 3,154,000 um2 with the GDS's extent against the goal of
3,200,000 um2, and the power estimate, 107.7 mW against 110 mW, and
found both sound, so the draft limits of the level needed no change.
Three serious faults were confirmed by reading the new macro's LEF and
GDS, the technology LEF's via rules and the pin script, and the plan was
fixed for each.

.. list-table:: Release 5.0 findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan fed each macro from met5 straps dropped onto its met4
       stripes. These are 0.38 um wide, vdd and gnd alternating at a
       0.68 um pitch (gnd from 0.00 to 0.38 um, vdd from 0.68 to
       1.06 um). A via4 (0.8 um cut, 0.19 um enclosure) needs a met4 pad
       of 1.18 um, which covers both neighbours, so no via fits and every
       supply pin of the macro stays open. The flow's supply check, the
       sign-off's grid check, IR drop and LVS fail.
     - serious
     - The macro is fed through its met3 supply lines that end on its
       west and east edges. Beside each side edge stands a met4 bar for
       each net, the far net's lines are extended on met3 under the near
       bar, each line takes a via3 on its bar, and the met5 straps drop
       onto the bars. The plan asked for a proof on one macro first. It
       was taken on the grid check of the full floorplan, and on the
       sign-off's grid, IR drop and LVS of the first full layout.
     - The flow's grid check (check_power_grid on VDD and VSS), and the
       sign-off's grid, IR drop and LVS
   * - M2
     - The derived LEF blocked routing only inside the kit's outline
       (376.48 x 446.235 um). The GDS draws gnd on met3 beyond it
       (x 354.28 to 356.02 um and 376.04 to 377.10 um, y 446.235 to
       447.14 um), on the edge that faces the central channel. A met3
       route on the first track above the LEF's edge overlaps it by about
       0.6 um, a short. The halo keeps out cells, not routes.
     - serious
     - The LEF covers the GDS's whole extent (377.10 x 447.14 um) on
       every layer drawn outside the outline, and the views check
       compares the extent of the obstructions with the GDS's on each
       layer. The outline arithmetic uses the GDS's extent.
     - The views check, seen failing on a view with one pin dropped
       (R33), and the sign-off's DRC and LVS
   * - M3
     - The sign-off's ``[frozen]`` table holds the pin order against
       release 2.0. Release 2.0's pin script gives each group of pins a
       range of its edge and
       lets the pin placer choose the slots by wire length, so the new
       macro columns and the port gates would reorder the 94 north and
       45 west pins and fail the pin order. The same script looks up
       the macro by the old master's name.
     - serious
     - The pins are taken by script from release 2.0's placed DEF and
       fixed. North and south pins keep their x, and west and east pins
       move up by half the added height. The scripts find the macro
       master by query.
     - The sign-off's frozen ports and pin order, and the floorplan
       check's pin sides
   * - M4
     - Scaling the slow view's constraint tables by about two turns its
       hold of -0.052 ns into -0.104 ns, which is more optimistic.
     - minor
     - Delay, transition and setup tables are scaled, hold tables are
       not.
     - The views check's spot check of the derived views, and hold at ff
       into the macros in the class and gate reports
   * - M5
     - With 442 rows the macro script's snapping gives a central channel
       of 223.07 um, not 223.5 um, and 443 rows give about 230 um, with
       the kit's macro height.
     - minor
     - The floorplan check takes the channel that the macro script's rule
       gives, measured at 222.16 um with 443 rows and the GDS's extent.
     - The floorplan check at the level ``altmem``
   * - M6
     - addr0[1:7] sit at y 385 to 428 um on the macro's west edge and
       addr1[1:7] at y 99 to 142 um on its east edge, while the other
       ends of these nets lie as they did for the old macro. About ten
       wires a macro then run 300 to 400 um along each column channel.
     - minor
     - The pin positions are stated in the specification (section 13.2),
       and the wiring is judged at the first global route.
     - Global route overflow and the memory input classes at the first
       trial

Four risks were taken into the plan without a failing case. The kit's
typical view at 100 C (access 5.9 to 7.8 ns, 1.44 pJ an edge) was taken
as a fault of the characterization and is not used, and the comparison
of the views is recorded (R33). The kit's model drives dout to X at the
sampling edge, so the bench's model holds the word to the falling edge.
The shorter trunk moves the ADC window, which is tabulated at ss, tt and
ff. Whether the sign-off's frozen check can read release 2.0's DEF, whose
macro master this level does not load, is found at the first sign-off.

7. Release 5.1
==============

Release 5.1 adds the read-only REVISION register to release 5.0 as a
metal-only change of its final layout. The review read the
requirements, the plan (the specification, section 14) and the released
project in two independent passes. Each worked the bus cases of
REVISION through the slave's states (reset, idle, wait states, the
CtrlCheck and CoefWait stalls, ERROR, a mode switch, a core reset) and
found the function sound once the new select copies the load, clear and
hold of ``data_sel``, and each found V1. Every fault was confirmed by
reading the slave's RTL, the testbench's registers run, the flow's fill
settings and the timing ECO's fill handling, and the plan was fixed for
each. The level takes release 5.0's locked limits unchanged.

.. list-table:: Release 5.1 findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - REVISION took a data_sel code (3'b111) and a priority read mux.
       The released D logic of the data_sel flops still loads RegNone
       for 0x014, so the sign-off's register-by-register proof fails on
       data_sel[2:0]. An ORed netlist gives hrdata[1] = 1 where a
       priority mux gives 0. A spare flop without a hold also differs: a
       byte read of 0x014 goes to Error1, where the RTL holds the select
       and the netlist clears it, so Error2 drives 0x501 against 0x000.
     - serious
     - A one-bit select beside data_sel, reset by hresetn, loads the
       decode of 0x014 on a transfer in BusIdle or Error2, clears on
       hready otherwise and holds in every other state. data_sel loads
       RegNone for 0x014, and hrdata is the released mux ORed with the
       select at bits 0, 8 and 10. The RTL is written as the spare cells
       build it.
     - The sign-off's equivalence of the ECO netlist to the patched RTL,
       and the byte-size and halfword cases of the registers run on the
       RTL and both netlists (R38)
   * - V2
     - Release 5.0 draws metal fill on met1 to met5. New met1 to met4
       wires laid into it short to fill and break spacing in the routing
       check and DRC. The timing ECO's handling removes filler cells and
       redraws met5 fill, which breaks the base layers and the held met5.
     - serious
     - The ECO stage takes the fill off met1 to met4 only, before the
       reroute, and draws it again there afterwards. Filler cells and
       met5 fill stay in place. The integration notes list the met1 to
       met4 fill among the changed masks.
     - The sign-off's routing, DRC, LVS and frozen base layers with via4
       and met5 held (R38)
   * - V3
     - The registers run writes all ones to each reserved address, 0x014
       among them, and expects zero. On release 5.1 it reads 0x00000501
       and fails on the RTL and both netlists, and with it the mutant
       run.
     - serious
     - The patch moves that entry to 0x01C and expects 0x0000_0501 at
       0x014.
     - The bench on the RTL and both netlists (R37, R38)
   * - V4
     - A bound on nets_rerouted at the nets that the change needs is
       exceeded by neighbours that the router moves. Release 1.1 changed
       24 nets and the sign-off counted 31.
     - minor
     - The goal is bounded by the first full run's count, neighbours
       included, and the bound is stated.
     - The level's goals (R38)
   * - V5
     - The sign-off allows twelve bench runs and release 5.0 uses all
       twelve, so a run of its own for REVISION fails the design check.
     - minor
     - REVISION's cases go into the registers, ahb_reset, core_reset,
       switch and lidar runs.
     - The sign-off's design and bench checks (R38)
   * - V6
     - The requirements ask for each reset in mid-traffic and an access
       in the first cycle after each reset ends. The case list had
       neither hresetn asserted in a REVISION data phase nor a read in
       the first cycle after rst_n, so a mutant that loses the select's
       reset would survive.
     - minor
     - Both cases are added, with hrdata checked zero on each hclk edge
       while hresetn is low.
     - The ahb_reset and core_reset runs, and mutants on the patched RTL
       (R37, R38)
   * - V7
     - Release 5.0's netlist against the patched RTL also differs in the
       select register that it lacks, not at three outputs only.
     - minor
     - The failing equivalence is expected at hrdata[0], hrdata[8],
       hrdata[10] and the unmatched select.
     - ``make revision-released-equivalence`` (R37)

The review took these risks into the plan with no failing case. Hold in
shift and capture is +0.049 ns at ff and no released cell may be
resized, so a miss on the new paths is mended by the choice of leaf,
tap or cluster, or a spare buffer as delay. The new register drives
hrdata and is held as a port register with its clock-pin slew. The
lattice's reach is measured for the slave's registers and not for the
read mux outputs and port buffers, so every tap and its nearest clusters
are listed before the first run. The decode nets named in the plan may
not survive synthesis. An inter-cluster net on a strong buffer that ends
on one small gate needs the 250 um antenna bound. The select's reset cut
is not observable by the four-state check. A decode without haddr[11] is
caught by a read of 0x814. CI already took 20 min 26 s.
