.. ==========================================================================
.. r07_signoff_pass.rst
.. Whole sign-off of the integrated layout
.. ==========================================================================

=====================================
R07 Whole sign-off, integrated layout
=====================================

1. Run
======

``make layout`` rebuilt the layout from the committed files of commit
06cfc55 (synthesis of commit e45f6af's RTL, stitched chains, the
inverter-trunk tree with the hclk balance, multi-mode repair), in about
5 minutes. The whole sign-off then ran in all three modes at ss, tt and
ff, with ``--record``, in about 37 minutes. Its last line reads::

    SIGNOFF PASS antigua_rsmp: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

2. Results
==========

The figures of this run are given below. Memory paths rest on the SRAM's
typical view and are estimates.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup, oct, ss                         +0.283 ns
Setup, lidar, ss                       +4.693 ns
Setup, shift, ss                       +15.962 ns
Hold, every mode, ff                   +0.069 ns
Port skew, worst                       0.317 ns
Clock-pin slew at tt                   121.9 ps
DRC markers, router violations         0, 0
LVS, antenna, grid, routing            pass
Static IR drop, 6 mW a macro           0.53% (9.5 mV)
Power on the workload                  126.3 mW (90.8 mW macros)
Utilization, placed                    47.1%
Placed cells, synthesized cells        27,434, 21,329
Die area                               5,001,777 um2
Coverage, lines and branches           99.6%, 99.0%
Mutants, all and control               100%, 90%
=====================================  ===============================

Against R05 the hold misses in lidar and shift, the shift port skew and
the scan_en slew are gone (R05 gave -2.112, -2.849, 3.153 ns and 130
pins over).

3. Not covered by the sign-off
==============================

The project's own clock report on this layout misses the insertion limit
at ss by 61 ps (R08). The scan shift simulation and the four-state reset
simulation run on netlists of this flow (``make scan-sim``,
``make xcheck``). The design is therefore not signed off, and the miss
stands in ``signoff/pending``.
