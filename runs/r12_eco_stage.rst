.. ==========================================================================
.. r12_eco_stage.rst
.. Timing ECO on the routed layout
.. ==========================================================================

====================================
R12 Timing ECO on the routed layout
====================================

1. Cause and fix
================

The repair after the tree times every mode with the flow's placement
estimate. That estimate read shift-mode input hold at ff about 0.1 ns
better than the sign-off's extraction (R09, R10), and the hold margin of
that repair was raised to 0.15 ns at every endpoint.

A timing ECO now runs on the routed layout with the sign-off's own
parasitics (``make eco``). It reads the final database of the base
variant and the SPEF of each corner from a timing sign-off run of that
layout, and times oct, lidar, shift and capture at ss, tt and ff in one
session. The hclk delay cells are first swapped between delay flavours
until hold into and out of the hclk registers is balanced at ff. Setup
and hold are then repaired in every scene to a margin of 0.05 ns, and an
endpoint that the repair leaves under it gets a delay cell. Only new and
resized cells are legalized, and only nets whose pins changed or moved
are rerouted. The layout is refilled and written as the flow variant
``eco``, from which the flow's own finishing stages write the final
database, DEF, netlist and GDS.

The margin covers the changed nets, which the repair times by estimate,
and the router's moves of wires beside them. After the reroute the stage
judges the changed nets by the flow's estimate and all others by the
sign-off SPEF. The flow's estimate of every net is printed too, but it
misread hold at ff by 0.1 ns in both directions in these runs and is not
used as a check.

The stage stops on a missing SPEF, a SPEF older than the layout or not
of this layout, a constraint that matches nothing, a scene that times no
path, a miss after the repair or after the reroute, global route
overflow, router violations and antenna violations. Each stop but those
for overflow, router violations and antennas was seen once on a bad
input. The router closed every route it was given, even when held to
its first pass.

2. Runs
=======

Run A took the base layout with the flow settings of commit 308f9b4
(hold margin 0.15 ns after the tree). A timing sign-off of the base
variant gave the parasitics, ``make eco`` ran on them in about
1.5 minutes on 4 threads, and the ``eco`` variant then got a timing
sign-off, the checks placement, macros, grid, routing and antenna, and
DRC and LVS (21 minutes).

Run B shows the ECO in place of the raised margin. The tree stage and
all after it were run again in a work folder of its own, from the same
placement and commit 308f9b4's flow files, with a hold margin of
0.05 ns after the tree. Its timing sign-off missed hold::

    fail hold/shift/ff_n40C_1v95: -0.047457 ns (at least 0), hwdata[23]
    to u_ahb.host_wdata[23]$_DFFE_PP_/D; 81 of 10807 endpoints miss

The ECO on that layout and the same sign-off checks followed. The table
gives what the ECO changed in each run.

===========================  =============  =============
Figure                       Run A          Run B
===========================  =============  =============
hclk delay cells swapped     1 of 3         1 of 3
Hold buffers, resized cells  0, 0           0, 0
Delay cells                  0              0
Nets rerouted                2              2
Router violations            0              0
Sign-off checks passed       13 of 13       13 of 13
DRC, LVS                     pass, pass     not run
===========================  =============  =============

In both runs the swap of one hclk delay cell (clkdlybuf4s50_1 to
clkdlybuf4s25_1) left no endpoint under the margin. Before the swap was
part of the stage, run B took 42 hold buffers and 10 resized cells and
rerouted 104 nets, and its sign-off passed the same 13 checks with hold
at +0.061 ns. The delay cell step ran only in a trial copy of the stage
without the repair's hold step, where it put 131 delay cells into the
layout of run B and left hold at +0.054 ns by the sign-off's parasitics.

Two runs of ``make eco`` on the layout of run A gave the same database,
DEF and netlist. Their GDS files differ only in the time stamps of the
library and its cells.

3. Results
==========

The tables give the worst slack in ns of each mode at ss and ff, by the
flow's placement estimate and by the sign-off's extraction, before and
after the ECO. The ECO column is the stage's own figure after the
reroute, by the estimate on the changed nets and the sign-off's
parasitics elsewhere. Setup in run A is given below.

=======  ======  ========  ========  ========  ========  ========
Mode     Corner  Flow      Sign-off  ECO       Flow      Sign-off
                 before    before              after     after
=======  ======  ========  ========  ========  ========  ========
oct      ss      +0.236    +0.264    +0.264    +0.236    +0.264
oct      ff      +4.585    +4.616    +4.616    +4.585    +4.616
lidar    ss      +4.677    +4.775    +4.776    +4.677    +4.775
lidar    ff      +7.735    +7.766    +7.766    +7.735    +7.766
shift    ss      +15.946   +16.035   +16.038   +15.946   +16.053
shift    ff      +17.955   +17.946   +17.946   +17.955   +17.946
capture  ss      +15.946   +16.035   +16.038   +15.946   +16.053
capture  ff      +17.955   +17.946   +17.946   +17.955   +17.946
=======  ======  ========  ========  ========  ========  ========

Hold in run A is given below.

=======  ======  ========  ========  ========  ========  ========
Mode     Corner  Flow      Sign-off  ECO       Flow      Sign-off
                 before    before              after     after
=======  ======  ========  ========  ========  ========  ========
oct      ss      +0.473    +0.400    +0.436    +0.505    +0.432
oct      ff      +0.140    +0.119    +0.119    +0.140    +0.119
lidar    ss      +0.473    +0.400    +0.436    +0.505    +0.432
lidar    ff      +0.140    +0.119    +0.119    +0.140    +0.119
shift    ss      +0.496    +0.276    +0.560    +0.510    +0.560
shift    ff      +0.140    +0.016    +0.115    -0.005    +0.117
capture  ss      +0.496    +0.276    +0.560    +0.510    +0.560
capture  ff      +0.140    +0.016    +0.115    -0.005    +0.117
=======  ======  ========  ========  ========  ========  ========

Hold in run B is given below. Setup in run B changed by at most
0.02 ns, and the worst is +0.281 ns in oct at ss before and after.

=======  ======  ========  ========  ========  ========  ========
Mode     Corner  Flow      Sign-off  ECO       Flow      Sign-off
                 before    before              after     after
=======  ======  ========  ========  ========  ========  ========
oct      ss      +0.358    +0.346    +0.380    +0.391    +0.379
oct      ff      +0.051    +0.038    +0.054    +0.067    +0.054
lidar    ss      +0.358    +0.346    +0.380    +0.391    +0.379
lidar    ff      +0.051    +0.038    +0.054    +0.067    +0.054
shift    ss      +0.393    +0.159    +0.380    +0.432    +0.380
shift    ff      +0.081    -0.047    +0.063    -0.034    +0.063
capture  ss      +0.393    +0.159    +0.380    +0.432    +0.380
capture  ff      +0.081    -0.047    +0.063    -0.034    +0.063
=======  ======  ========  ========  ========  ========  ========

The stage's own figures lie within 4 ps of the sign-off's for hold and
within 15 ps for setup, before and after the ECO. The flow's estimate
reads setup at ss 0.03 to 0.13 ns worse than the sign-off. At ff in
shift and capture it read hold about 0.12 ns better than the sign-off
before the swap and 0.10 to 0.12 ns worse after it, because the binding
path moved from the inputs into the hclk registers to the paths out of
them.

Run B shows that the repair after the tree can go back to a hold margin
of 0.05 ns with the ECO behind it.

4. Not checked
==============

The antenna round after detailed routing was not reached in these runs,
and the stops for overflow, router violations and antennas were never
seen to fail. In every run the repair warned that switching neighbours
could flip one net of the base layout ahead of a set or reset pin, a net
that the ECO did not touch. No sign-off check covers crosstalk, and this
was not followed up. The final netlist of the ``eco`` variant was not
simulated, proved equal to the synthesized one or checked for power and
IR drop.
DRC and LVS ran on run A only. They read the SRAMs as black boxes, and
the kit's density rules were not run.
