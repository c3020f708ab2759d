.. ==========================================================================
.. r13_handoff_views.rst
.. Standalone hand-off views and their read-back
.. ==========================================================================

==============================================
R13 Standalone hand-off views and read-back
==============================================

1. Cause and fix
================

The hand-off SDC files were copies of the mode constraints, which source
each other and the sign-off's helper script, so they could not be read
outside the project. ``make views`` now reads each mode's SDC on the
final database with the clock tree built and the corner's parasitics,
and writes it back with write_sdc. Every delay is a number and nothing
is sourced. The comment above each exception (case analysis, false
paths, max delays, multicycle paths) and above the SRAM derate is set
above the written command, and runs of path exceptions keep the order of
the mode files. Comments on port delays are not carried, and a note at
the head of each file states where the port delays count from.

Port delays count from a reference register nearest the mean clock
arrival, and that register differs between corners. The ss file's
clk_oct reference sits 12.0 ps before the mean at tt and 22.9 ps before
it at ff, so one file is written for each mode and corner (12 in all).

The layout tool's own extraction, with the kit's via resistances as at
sign-off, gave 381.4 pF of net capacitance at ss against 350.5 pF in
the sign-off's parasitics, and 73 ps less setup slack in oct at ss
(149 ps in shift). The hand-off SPEF is therefore the
sign-off run's own, and the report of that run must name the layout's
DEF by its digest. The hand-off netlist keeps the 44 antenna diodes,
whose pins the SPEF names, and leaves out tap, fill and decap cells.

write_timing_model gives out_clk a combinational arc from the mode's
source clock (clk_oct in oct, clk_lid in lidar, scan_clk in shift and
capture), an early one with ``sdf_cond`` and a late one, and marks
out_clk as a clock. Timing models are now written for capture too.

2. Run
======

``make views`` ran with ``VIEWS_THREADS=1 -j3`` on the base layout
(DEF digest 65984305bdec) and a timing-only sign-off of that layout,
named by ``VIEWS_RESULTS`` and ``VIEWS_SIGNOFF``, in 49 s. The read-back
times the standalone SDC, hand-off netlist, abstract and SPEF in a fresh
session with the kit's Liberty of the corner, the SRAM's typical
Liberty and the kit's LEFs. It stops where check_setup or the slack of
any endpoint differs from the layout's (within 0.5 ps), where the
abstract and the netlist disagree on a port, and where the worst slack
differs from the sign-off's by more than 5 ps. The report ends::

    PASS: every mode and corner within tolerance

3. Results
==========

The worst slack of the read-back is compared with the sign-off's below,
in ns. Every endpoint of all 12 sessions (12,095 in oct and lidar,
11,270 in shift and capture) had the layout's slack to 0.1 ps. OpenSTA
3.1.0, given the same views, read every figure within 0.5 ps of the
sign-off's.

=======  ======  ========  ========  ========  ========
Mode     Corner  Setup     Sign-off  Hold      Sign-off
=======  ======  ========  ========  ========  ========
oct      ss      0.2639    0.2644    0.4037    0.4004
oct      tt      3.6867    3.6873    0.2250    0.2233
oct      ff      4.6159    4.6160    0.1194    0.1194
lidar    ss      4.7743    4.7747    0.4037    0.4004
lidar    tt      7.4139    7.4140    0.2250    0.2233
lidar    ff      7.7659    7.7660    0.1194    0.1194
shift    ss      16.0343   16.0348   0.2767    0.2760
shift    tt      17.6859   17.6851   0.0629    0.0625
shift    ff      17.9457   17.9456   0.0159    0.0158
capture  ss      16.0343   16.0348   0.2767    0.2760
capture  tt      17.6859   17.6851   0.0629    0.0625
capture  ff      17.9457   17.9456   0.0159    0.0158
=======  ======  ========  ========  ========  ========

The forwarded clock from flat timing of the views is given below, in ns,
with the SDC's buf_4 drivers and 10 fF loads. The out_clk edges count
from the source clock pin, the fall from the falling source edge. The
first and last change of the 34 east outputs count from the out_clk
rise at its pin, on both data edges, as the mean of early and late. The
models' arcs gave every figure within 2.3 ps.

=======  ======  ========  ===========  ===========  ======  ======  ======
Mode     Corner  Source    out_clk      out_clk      First   Last    Window
                           rise         fall         change  change
=======  ======  ========  ===========  ===========  ======  ======  ======
oct      ss      clk_oct   2.716        3.115        1.481   1.781   0.300
oct      tt      clk_oct   1.550        1.721        0.784   0.908   0.123
oct      ff      clk_oct   1.051        1.127        0.509   0.582   0.073
lidar    ss      clk_lid   2.692        3.070        1.481   1.781   0.300
lidar    tt      clk_lid   1.538        1.695        0.784   0.908   0.123
lidar    ff      clk_lid   1.044        1.111        0.509   0.582   0.073
shift    ss      scan_clk  3.926        4.184        1.481   1.781   0.300
shift    tt      scan_clk  2.242        2.337        0.784   0.908   0.123
shift    ff      scan_clk  1.512        1.548        0.509   0.582   0.073
=======  ======  ========  ===========  ===========  ======  ======  ======

Capture gives the shift figures. Note that out_clk falls up to 0.40 ns
later than its rise plus half a period at ss, which narrows the low
phase that the FFT engine sees.

Each check was run once on a bad input and stopped, as listed below.

=============================================  ==========================================================
Bad input                                      Message
=============================================  ==========================================================
hwdata[5] input delay 12.5 to 12.6 ns, oct ss  1 endpoint slacks of oct at ss_100C_1v60 differ from the
                                               layout's
Sign-off hold figure of oct ss 10 ps higher    hold slack of oct at ss_100C_1v60 is 0.4037 ns, -6.7 ps
                                               from the sign-off's 0.4104 ns
No sign-off report                             no sign-off report in the named folder
Sign-off of another DEF                        the report does not judge the layout's 6_final.def
rst_n false path without its comment           no comment for set_false_path of functional.sdc:147
Abstract without the pin hwrite                hwrite is not in the abstract
out_clk rise arcs 20 ps later, oct ss model    out_clk rise of oct ss_100C_1v60 from the model is
                                               2.7375 ns, 21.9 ps from flat timing
=============================================  ==========================================================

4. Not checked
==============

The read-back runs in the tool that wrote the files. OpenSTA 3.1.0 read
the views of all 12 modes and corners, and three of the models (oct ss,
lidar ff, capture tt) with the same figures, by hand only. The models
leave out path exceptions given with -to (the ``out_*`` multicycles and the
hresetn max delay), so their setup and hold arcs may be tighter than
flat timing. Only the forwarded clock and the corner order of the
models were compared. The GDS is a copy of the flow's, and the abstract
was checked only against the netlist's ports. Memory timing rests on
the SRAM's typical view.
