.. ==========================================================================
.. r18_switched_metal.rst
.. Metal-only attempts at STATUS.SWITCHED
.. ==========================================================================

=========================================
R18 Metal-only attempts at STATUS.SWITCHED
=========================================

1. Cause and finding
====================

Release 1.1 adds STATUS.SWITCHED, which needs four registers and about a
dozen gates on hclk. A metal-only change was tried first on the release
1.0 layout of commit 803210a (the R17 layout), with the spare clusters
nearest the AHB logic. The flag must tap seven nets of the released logic
(MODE_ACT after its synchronizer, CTRL.MODE and its inverse, the STATUS
read select, the register write strobe, hwdata[10] after its input buffer
and the old hrdata[10] logic), and the nearest clusters stand 120 to
450 um from them:

=======  ==================  ======================================
Cluster  Position (um)       Distance to the taps
=======  ==================  ======================================
30       1450.4, 1003.7      120 to 270 um, the nearest
26       1673.9, 783.4       230 to 370 um
14       1669.8, 563.0       480 um and more
25, 24   1229, 783; 1010     450 um and more
=======  ==================  ======================================

A cluster holds one mux2, two each of nand2, nor2 and inv, and one flop
with and one without reset, so the flag needs three or four clusters.
Three of the taps are driven by small cells: MODE_ACT by a sdfrtp_1, the
read select by an and3_2 that already has eight loads, and the old
hrdata[10] logic by an a221o_1. A branch of 200 to 300 um on any of them
takes its slew to the 0.75 ns limit at ss, and nets between clusters
break it unless a strong cell drives them.

2. Runs
=======

Each attempt ran the ECO stage on the R17 layout in about two minutes on
4 threads. M1 ran before the stage checked slew, and was judged by a
sign-off run without the function group. M2 and M3 timed the changed nets
with the platform's nominal RC rules, M4 with the kit's rules of each
corner (max at ss). M1 to M3 ran from the working tree before commit
fd62b39; M4 is the metal style of that commit (``make switched
SWITCHED_STYLE=metal SWITCHED_VARIANT=switched_metal``).

=====  ==============================================  =====================================================
Run    Arrangement                                     Result at ss, oct
=====  ==============================================  =====================================================
M1     flag, history, set and clear decode in 30;      sign-off electrical: 9 pins over 0.75 ns, worst
       next state and read in 26; count in 26 and 14   1.136 ns (count output from a nor2 over 435 um), flag
                                                       Q 0.911 ns, STATUS write strobe 0.753 ns
M2     strong drivers on every net between clusters;   stage stop, 68 violations: read select 0.977 ns
       write strobe from its two inputs                (branches to 30 and 26), MODE_ACT 0.835 ns
M3     M2 with the history kept inverted, so that      stage stop, 64 violations: read select 0.975 ns,
       MODE_ACT has two loads on the new side          MODE_ACT 0.805 ns
M4     read and clear in 26 only, count in 25 and 24   stage stop, 106 violations: read select 0.753 ns,
       beside the flag cluster 30                      old hrdata[10] 0.758 ns, MODE_ACT 0.763 ns, hresetn
                                                       branch to three far flops 0.858 ns
=====  ==============================================  =====================================================

Lines from the limits report of M4::

    oct_ss _00768_
    spare_26_mux2_6/S                       0.750    0.753   -0.003 (VIOLATED)
    oct_ss net404
    spare_26_mux2_6/A0                      0.750    0.758   -0.008 (VIOLATED)
    oct_ss net5586
    spare_30_sdffr_8/RESET_B                0.750    0.860   -0.110 (VIOLATED)

M4 would have used 23 spares, which its spares report lists: all nine
cells of cluster 30, seven gates of cluster 26, and three and four cells
of clusters 24 and 25 (their reset flops among them). It would have left
56 nand2, 58 nor2, 56 inv, 28 mux2, 30 sdfxtp and 28 sdfrtp. Since no
attempt was kept, every one of the 279 spares is still free.

Setup and hold were met with room in every attempt (worst setup +0.491 ns
in oct at ss, hold +0.058 ns at ff, as in release 1.0), and the stage
found no antenna violation after routing in any of them, since the router
cured three to five on the global routes by moving wire to another layer.
The spare flops stayed out of the chains: only the pins that took a new
net left the tie net.

3. Outcome
==========

No arrangement within the cells of the clusters near the taps kept every
net under the slew limit. Each fix for one net needed another inverter or
mux in the clusters nearest the taps, whose cells were already taken. The
change was therefore made in the base layers (R19), with fourteen new
cells beside the taps. A denser lattice of spares near the AHB logic, or
spare buffers, would let a later change stay in metal.

Not checked: M2 to M4 were judged by the stage alone, not by the
sign-off, and M1 to M3 were not kept as commits.
