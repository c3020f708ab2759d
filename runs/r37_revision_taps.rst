.. ==========================================================================
.. r37_revision_taps.rst
.. Taps, spare arrangements and equivalence of release 5.1
.. ==========================================================================

=======================================================
R37 Taps and spare arrangements of the REVISION change
=======================================================

1. Run
======

Release 5.1 builds REVISION from spare cells of release 5.0's final
layout (the specification, section 14). Release 5.0 was rebuilt in this
working tree by ``make signoff-altmem`` (SIGNOFF PASS, 31 passed, with
release 5.0's figures: 107.862 mW, setup +0.303 ns in oct at ss, hold
+0.049 ns at ff), and its final netlist and DEF gave the tap table.
Then the ECO stage ran twice on that layout::

    make revision-taps
    make revision-start
    make revision

The first arrangement (A1) ran from the working tree before commit
92ca276; the second (A2) is the arrangement of that commit. Each run of
the stage took about four minutes on four threads, most of it in the
detailed router and the extraction of three corners.

2. Tap table
============

``scripts/revision_taps.py`` evaluates the cones of release 5.0's final
netlist over haddr[11:2], hsel, htrans[1], hready and the three bus
state registers, and keeps a net as a tap only where it equals the
wanted term in all eight state codes. Each wanted term was found once:
load (hready in BusIdle or Error2) as _17098_, transfer as _16727_ and
its buffered copy net4682, and page (haddr[10:5] = 0) as _17092_. No net
holds haddr[11] or haddr[3:2] with page, so the decode of 0x014 is built
from page and the four buffered address bits. Lines of the table::

    load       _17098_   _37059_/Y        inv_1     453.3 1206.3  4  4 at 37 um, 12 at 67 um, 0 at 218 um
    transfer   net4682   rebuffer4681/X   buf_4     455.4 1209.0 12  4 at 42 um, 12 at 68 um, 0 at 223 um
    page       _17092_   _37053_/Y        inv_1     427.6 1211.8  2  4 at 17 um, 12 at 98 um, 0 at 198 um
    haddr[11]  net588    input587/X       buf_2     447.6 1211.8  5  4 at 37 um, 12 at 78 um, 0 at 218 um
    read       net638    _23472_/Y        nand3_1   317.9 1165.5  1  0 at 42 um, 4 at 139 um, 15 at 150 um
    read       net668    _23514_/X        a221o_1   307.3 1176.4  1  0 at 42 um, 9 at 135 um, 4 at 139 um
    read       net639    _23522_/X        a221o_1   306.4 1181.8  1  0 at 47 um, 9 at 128 um, 4 at 134 um
    port       hrdata[10] output638/X     buf_2     331.7 1200.9  0  0 at 91 um, 4 at 101 um, 9 at 140 um
    clk        clknet_leaf_16__00705_     clkbuf_8  392.1 1203.6  5  4 at 43 um, 12 at 126 um, 0 at 154 um

Cluster 4 (427.1, 1195.4 um) lies within 45 um of every address and bus
term, and cluster 0 (300.6, 1141.0 um) within 47 um of the three read
mux outputs and 71 to 91 um of their output buffers. The two are 181 um
apart, so the select reaches cluster 0 through cluster 4's buf_8.
Cluster 12 (512.2, 1198.2 um) is the next one that holds a mux2.

3. Arrangements
===============

Both arrangements put the decode, the select and its load mux in
cluster 4, the hold term in cluster 12 and the ORs in cluster 0, and
differ in the drive of the branch to cluster 12. The stage estimates
each new branch before routing, and after routing it checks antennas
and the slew and load limits of every pin of the changed nets at every
mode and corner.

=====  ===============================================  ===================================================
Run    Arrangement                                      Result
=====  ===============================================  ===================================================
A1     13 spares. The hold mux in cluster 12 takes the  Routed with 0 violations, 0 antenna violations.
       released load term (_17098_, an inv_1 with four  Stage stop: 24 slew violations, all on _17098_,
       loads) on its select pin, 77 um away.            0.874 ns at ss against 0.75 ns on its six pins in
                                                        each of the four modes. Setup +0.379 ns (oct, ss),
                                                        hold +0.047 ns (oct, ff) and +0.053 ns (shift, ff)
                                                        in the stage's own timing.
A2     14 spares. A spare inv_2 of cluster 4, 24 um     Routed with 0 violations, 0 antenna violations,
       from the inv_1, takes the load term, and the     0 slew or load violations. Setup +0.379 ns (oct,
       hold mux's inputs are swapped (held = ~load ?    ss), hold +0.047 ns (oct, ff) and +0.053 ns
       select : 0).                                     (shift, ff); the select's D at least +0.135 ns of
                                                        hold (oct, ff).
=====  ===============================================  ===================================================

Lines from the limits report of A1::

    oct_ss _17098_
    _37063_/A2                              0.750    0.874   -0.124 (VIOLATED)
    spare_12_mux2_6/S                       0.750    0.874   -0.124 (VIOLATED)
    _37059_/Y                               0.750    0.874   -0.124 (VIOLATED)

The longest new branches of A2 (from the stage's branch report) are the
select on buf_8 to cluster 0 (230.1 um, against 250 um), the inverted
load term to cluster 12 (90.8 um), the hrdata[10] OR to its output
buffer (95.8 um) and the hold term back to cluster 4 (85.2 um), each
against 100 um from a small gate. The released tap with the longest
added branch is the hclk leaf (44.7 um to the select's clock pin).

The global router reported four to six gcell edges over the reserved
capacity beside the north pins (414 to 455 um, 1194 to 1208 um), each
with free tracks, where the released routes already fill the reserve.
The detailed router closed them with no violation in both runs, and the
stage now reports such edges instead of stopping on them.

4. Release 5.0's netlist against the patched RTL
================================================

``make revision-released-equivalence`` runs the equivalence of release
5.0's final netlist against the patched RTL and four variants of it,
because the checker stops at its first difference. It took 3 min 18 s::

    PASS  patched  exit 1, the designs differ at hrdata[0] in frame 3
    PASS  bit0     exit 1, the designs differ at hrdata[0] in frame 3
    PASS  bit8     exit 1, the designs differ at hrdata[8] in frame 3
    PASS  bit10    exit 1, the designs differ at hrdata[10] in frame 3
    PASS  none     exit 0, EQUIVALENT
    PASS  strict   exit 2, RTL registers without partner: u_ahb.revision_sel; netlist: scan_lockup_5_0

With the select ORed into no bit, release 5.0's netlist equals the RTL,
so the patch changes nothing but the three OR terms, and each of them
alone gives a difference at its own bit. In strict mode the select is
the only RTL register without a partner; the lockup latch of chain 5
has no RTL counterpart in any release. The same script run on the ECO
netlist instead (a bad input for this check) failed all six items, with
the patched RTL proved equal (``0 passed, 6 failed``).

5. Bench
========

``make revision-bench`` ran the twelve runs on the patched RTL at 10 ns,
all passing in 2.3 s of run time together. Three faulty copies of the
RTL were run by the bench, each in a scratch copy: the select not reset
by hresetn (caught by ahb_reset: ``hrdata 0x00000501 on hclk edge 0 of
the hresetn that cut a REVISION read, expected 0``), the decode without
haddr[11] (caught by registers at the read of 0x814), and the select
loading during a coefficient wait (caught by registers at the
coefficient read between two REVISION reads). With 0x014 still in the
hole list, the registers run failed on the patched RTL with ``RAZ/WI
hole: read 0x00000501 from 0x014``, the case of finding V3.

6. Not checked
==============

The stage's timing merges the changed nets' extraction into release
5.0's sign-off parasitics, so neighbours that the router moved keep
their old parasitics until the sign-off (R38). The faulty RTL copies of
section 5 were run once each and are not kept.
