.. ==========================================================================
.. r05_first_signoff.rst
.. First whole sign-off on a routed layout
.. ==========================================================================

==============================
R05 First whole sign-off
==============================

1. Run
======

The first routed layout (the flow's stock clock tree of R03, netlist of
R01 before commit e45f6af) was streamed to GDS and taken through the
whole sign-off in all three modes at ss, tt and ff. The run took about
40 minutes, most of it in DRC (2,412 s) and LVS (1,493 s). Its summary
reads::

    SIGNOFF FAIL antigua_rsmp (not signed off): 23 passed; failed: gatesim,
    rtl, slack, clocks, electrical, sdc, record

2. Results
==========

The layout checks all passed. The table gives the main figures.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
DRC markers, router violations         0, 0
LVS, antenna, grid, routing            pass
Static IR drop, 6 mW a macro           0.52% (9.4 mV)
Power on the workload                  125.7 mW (90.8 mW macros)
Setup, oct, ss                         +0.253 ns
Hold, oct, ff                          +0.109 ns
Setup, lidar, ss                       +4.531 ns
Hold, lidar, ss                        -2.112 ns (one endpoint)
Hold, shift, ss                        -2.849 ns (239 endpoints)
Port skew, shift, ss                   3.153 ns (limit 1.2 ns)
Coverage, lines and branches           99.6%, 97.9%
Mutants, all and control               93.3%, 80.0%
=====================================  ==============================

3. Failures and causes
======================

The failing items and their causes are listed below.

* gatesim and rtl: core_reset failed on both netlists and one register
  (``u_ahb.u_core.short_toggle``) differed from the RTL, because the
  netlist predated the fix that counts the bare end after a core reset as
  a short sweep. Synthesis was rerun after this run.
* slack, hold in lidar: ``u_clkmux.mux_lid_active`` into
  ``u_ahb.u_core.u_mode_sync.meta_q``. The mux flop runs on clk_lid from
  the pin while the synchronizer sits on the clk_core tree, which is
  clk_lid in this mode, and the flow repairs hold only with the oct
  constraints.
* slack, hold and removal in shift, and clocks, port skew in shift: the
  hclk registers get scan_clk at about 2.3 ns through the hclk mux and the
  core registers at about 5.5 ns through the clock mux and the core tree,
  so hclk-to-core paths, the AHB outputs and the reset synchronizers miss.
* electrical: slew up to 1.12 ns against the SDC's 0.75 ns on 130 SCE
  pins of the scan_en tree, which the flow never repairs because the
  functional constraints hold scan_en constant, and no buffer between the
  hclk port and the hclk mux.
* sdc: no budget for the scan ports in oct and lidar. The configuration
  gave them one after this run (R04).
* record: no row in runs/signoff.csv yet.

4. Next
=======

The hclk tree is balanced to the core tree so that shift holds, hold is
repaired in every mode, the scan_en tree is repaired against the slew
limit, and the hclk port gets a buffer, all in one run on the new clock
tree.
