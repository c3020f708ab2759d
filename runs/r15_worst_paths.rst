.. ==========================================================================
.. r15_worst_paths.rst
.. Ten worst setup and hold paths and their causes
.. ==========================================================================

==================================
R15 Worst paths and their margins
==================================

1. Run
======

``make paths`` tabulated the ten worst setup and hold paths of every
mode at ss and ff from the layout and extracted parasitics of a sign-off
run, once on the layout of the first sign-off (R10, commit 83ea6f2) and
once on the final layout (R16). Logic depth counts the cell arcs of the
data path, and the wire share is the part of the data path's delay spent
in nets. Clock arrivals are those of the launching and the capturing
register, with the derates of the check.

2. Setup in oct at ss, before
=============================

The ten worst setup paths of R10 are given below, in ns.

======  =====  =====  ======  =======  ============  ===============================================
Slack   Depth  Wire   Launch  Capture  Class         Path
======  =====  =====  ======  =======  ============  ===============================================
0.264   15     0%     3.254   2.974    multiplier    bank 7 ch 0 carry_q[1] to low_q[14]
0.282   15     0%     3.130   2.937    multiplier    bank 4 ch 0 carry_q[1] to low_q[14]
0.307   18     0%     3.418   2.857    interpolator  bank 7 ch 0 low_q[0] to pair 3 low_q[16]
0.349   17     0%     3.418   2.857    interpolator  bank 7 ch 0 low_q[0] to pair 3 low_q[15]
0.349   15     0%     3.167   2.891    multiplier    bank 0 ch 0 carry_q[1] to low_q[14]
0.391   17     0%     3.281   2.981    interpolator  bank 4 ch 0 low_q[0] to pair 2 low_q[15]
0.401   18     0%     3.281   2.981    interpolator  bank 4 ch 0 low_q[0] to pair 2 low_q[16]
0.413   18     0%     3.390   2.999    interpolator  bank 2 ch 0 high_q[1] to pair 1 high_q[14]
0.423   15     0%     3.149   2.941    multiplier    bank 4 ch 1 carry_q[16] to high_q[14]
0.424   16     0%     3.418   2.857    interpolator  bank 7 ch 0 low_q[0] to pair 3 low_q[14]
======  =====  =====  ======  =======  ============  ===============================================

Every one lies in the interpolator's arithmetic. The multiplier paths
run from the carry-save register of a 14 x 16 product through the final
ripple adder of its low half, twelve full adders in a row (about 0.75 ns
each at ss), and the interpolator paths from a product half through the
first adder of the pair tree. Wires take no part of the delay, so no
detour or misplaced register is involved. Two causes lay in the layout:

* The last two full adders of the worst chain were fa_1 (0.90 and
  1.03 ns), left unsized because the repair after the tree had no setup
  margin and the path met timing. Twelve of the 134 full adders on the ten
  paths were fa_1.
* The launching registers sit on the gated multiplier branches, the
  latest in the tree, and the capturing registers on free branches at
  the foot of the balance window, so every path loses 0.2 to 0.56 ns to
  skew. The balance is set by the placement estimate, which put these
  branches within 0.4 ns of each other.

The repair after the tree now keeps a setup margin of 0.3 ns, which
sized every adder of the multiplier chains among the final ten worst
paths to fa_2. The pair-tree paths still end in two fa_1, which the
flow's estimate reads above the margin. A narrower balance window of 0.2 ns was tried for
the skew (R14, T1) and added 79 delay cells for no gain, because the
estimate, not the window, misplaced the branches. What would move these
paths further is a faster final adder in the multiplier, which is an
RTL change, or a useful-skew step on the gated branches with extracted
parasitics.

3. Hold, before
===============

The ten worst hold paths of R10 over every mode and corner were all in
capture and shift at ff, in ns.

======  =====  ======  =======  ============  ===========================================
Slack   Depth  Launch  Capture  Class         Path
======  =====  ======  =======  ============  ===========================================
0.016   0      1.586   1.779    crossing      u_core.short_toggle to u_event_sync.meta_q[0]
0.019   0      1.587   1.780    crossing      u_core.overrun_toggle to u_event_sync.meta_q[1]
0.023   0      1.593   1.777    crossing      u_search.core_stopped to u_status_sync.meta_q[2]
0.026   0      1.586   1.778    crossing      u_core.coef_ack to u_handshake_sync.meta_q[1]
0.048   4      0.000   1.780    AHB port      hwrite to reg_write_q
0.050   2      0.000   1.780    AHB port      haddr[4] to coef_addr_q[2]
0.050   0      1.586   1.778    crossing      u_core.core_free to u_handshake_sync.meta_q[2]
0.054   3      0.000   1.779    scan          scan_in[5] to u_event_sync.sync_q[0] (SCD)
0.057   2      0.000   1.779    AHB port      hwdata[18] to host_wdata[18]
0.057   3      0.000   1.781    AHB port      hwdata[11] to points[11]
======  =====  ======  =======  ============  ===========================================

The crossing paths run from core registers straight into the first
stage of an hclk synchronizer, which is a plain flop with its functional
input live in both test modes. The hclk tree reached these registers
0.19 ns after the core registers at ff, of which 0.17 ns is the 5%
derate on two separate trees of 1.7 ns. The AHB port paths count from
the mean scan_clk arrival at the port registers, which the late hclk
registers also follow. The cause is the hclk tree's place against the
core, and R14 moves it with the sign-off's parasitics. The worst hold in
oct and lidar was +0.119 ns (u_capture.beat0_pin[5] to beat0_sample[5],
a register-to-register step in the capture unit).

4. After
========

The ten worst setup paths of the final layout (R16) in oct at ss are
given below, in ns.

======  =====  =====  ======  =======  ============  ===============================================
Slack   Depth  Wire   Launch  Capture  Class         Path
======  =====  =====  ======  =======  ============  ===============================================
0.491   17     0%     3.244   2.768    interpolator  bank 7 ch 0 low_q[0] to pair 3 low_q[15]
0.500   18     0%     3.244   2.768    interpolator  bank 7 ch 0 low_q[0] to pair 3 low_q[16]
0.520   15     0%     3.044   2.731    multiplier    bank 1 ch 0 sum_q[1] to low_q[14]
0.553   15     0%     3.072   2.758    multiplier    bank 1 ch 1 sum_q[0] to low_q[14]
0.565   15     0%     2.994   2.684    multiplier    bank 2 ch 1 carry_q[0] to low_q[14]
0.574   15     0%     3.031   2.743    multiplier    bank 4 ch 0 sum_q[0] to low_q[14]
0.579   15     0%     3.181   2.933    multiplier    bank 7 ch 0 carry_q[1] to low_q[14]
0.586   18     0%     3.142   2.728    interpolator  bank 5 ch 0 low_q[0] to pair 2 low_q[16]
0.591   17     0%     3.142   2.728    interpolator  bank 5 ch 0 low_q[0] to pair 2 low_q[15]
0.599   16     0%     3.244   2.768    interpolator  bank 7 ch 0 low_q[0] to pair 3 low_q[14]
======  =====  =====  ======  =======  ============  ===============================================

The same classes remain, 0.23 ns better, and the skew from the gated
branches (0.3 to 0.48 ns) is now the largest single term.

The ten worst hold paths of the final layout are AHB input paths in oct
and lidar at ff, in ns. Capture and shift have +0.069 ns at ff.

======  =====  ======  =======  ============  ===========================================
Slack   Depth  Launch  Capture  Class         Path
======  =====  ======  =======  ============  ===========================================
0.057   1      0.000   1.520    AHB port      hwdata[5] to host_wdata[5]
0.060   1      0.000   1.521    AHB port      hwdata[7] to host_wdata[7]
0.064   2      0.000   1.520    AHB port      hwdata[5] to points[5]
0.065   1      0.000   1.523    AHB port      hwdata[13] to host_wdata[13]
0.066   2      0.000   1.520    AHB port      hwdata[7] to start[7]
0.066   1      0.000   1.521    AHB port      hwdata[4] to host_wdata[4]
0.066   2      0.000   1.520    AHB port      hwdata[5] to start[5]
0.068   1      0.000   1.520    AHB port      hwdata[6] to host_wdata[6]
0.068   1      0.000   1.520    AHB port      hwdata[28] to host_wdata[28]
0.068   2      0.000   1.520    AHB port      hwdata[7] to points[7]
======  =====  ======  =======  ============  ===========================================

These count from the AHB budget's minimum input delay of 0 at the mean
hclk arrival, and the repair and the ECO leave them at their 0.05 ns
margin. A larger margin would need more hold cells on the bus inputs,
which the budget does not call for.

5. Not checked
==============

The memory paths rest on the SRAM's typical view. Paths were listed at
ss and ff, not tt.
