# Antigua-RSMP

Antigua-RSMP is the chirp-linearization resampler of a swept-source OCT and
FMCW lidar receiver. It resamples two 14-bit beat channels onto uniform
steps of the reference interferometer's phase (Hilbert FIR, CORDIC, phase
unwrap and target search, then an 8-tap polyphase interpolator over eight
history banks) and emits one 32-bit output pair per target crossing. It is
one flat sky130hd block, `antigua_rsmp`, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, an 80 MHz (OCT) and a 50 MHz
(lidar) sample clock behind a glitch-free mux, an AHB-Lite slave on hclk
and scan on scan_clk. Release 3.0 is a grade of the same block with a
100 MHz OCT clock, release 4.0 the same grade with its power cut,
release 5.0 release 4.0 on the kit's second 256 x 32 SRAM,
`sram_1rw1r_32_256_8_sky130`, on an outline of its own, release 5.1
release 5.0 with a REVISION register added in metal alone, and release
5.2 release 5.1's function with the crossing of the close events and the
output stage's core reset mended, laid out afresh on release 5.0's
floorplan.

![Routed layout of release 5.2](doc/images/antigua_rsmp_events_routed.png)

**Status: release 5.2 (commit bd9a7c3, tag release-5.2), the close
events and the output stage mended, signed off.** Release 5.2, the
sign-off level `antigua_rsmp_events`, sets STATUS.OVERRUN and SHORT for
every close however close together the closes come and whichever reset
follows them, changes the east outputs only at out_clk edges, and gives
the FFT engine exactly one end for each sweep whose pairs it captured,
where releases 1.0 to 5.1 could lose or falsely set a flag and lose or
repeat a sweep's end around a core reset. REVISION reads 0x0000_0502.
The closure run R41 gave SIGNOFF PASS (30 passed: setup +0.356 ns in oct
at ss, hold +0.076 ns at ff, power 108.60 mW against 110 mW, DRC, LVS,
crossings, mutants, die area, grid and IR drop included, and ports,
pins, pin order and outline frozen against release 5.0's final layout).
Its release run R42, from clean checkouts with `--release`, gave SIGNOFF
PASS (31 passed, the record included) with the same figures, and SIGNOFF
PASS for releases 1.0, 1.1, 2.0, 3.0, 4.0 and 5.0 with their released
figures, and built and read back all seven view sets; release 5.2's LEF
has release 5.0's outline and pins.

**Release 5.1 (commit 5d9182f, tag release-5.1), the REVISION
register as a metal-only ECO on release 5.0, signed off.** Release 5.1, the sign-off level
`antigua_rsmp_revision`, adds the read-only REVISION register at 0x014
(0x0000_0501) to release 5.0 by connecting fourteen spare cells of
release 5.0's final layout and rerouting met1 to met4: no cell added,
removed, moved or resized, ports, pins, outline, LEF and the supply grid
on via4 and met5 unchanged. The closure run R38 gave SIGNOFF PASS (30
passed: setup +0.303 ns in oct at ss, hold +0.036 ns at ff, power
107.87 mW against 110 mW, 41 nets rerouted against the bound of 41,
DRC, LVS, frozen base layers, die area, grid and IR drop included).
Its release run R39, from clean checkouts with `--release`, gave SIGNOFF
PASS (31 passed, the record included) with the same figures, and
SIGNOFF PASS for releases 1.0, 1.1, 2.0, 3.0, 4.0 and 5.0 with their
released figures, and built and read back all seven view sets; release
5.1's LEF equals release 5.0's. The change's corner, with the
used spares filled, is
[doc/images/antigua_rsmp_revision_change.png](doc/images/antigua_rsmp_revision_change.png),
and its routed layout
[doc/images/antigua_rsmp_revision_routed.png](doc/images/antigua_rsmp_revision_routed.png).
Its ECO recipes run at its own commit, outside release 5.2's build.

**Release 5.0 (commit 4a9a697, tag release-5.0), the power grade on
the second SRAM, signed off.** Release 5.0, the sign-off level
`antigua_rsmp_altmem`, is release 4.0's function, ports and targets on
ten `sram_1rw1r_32_256_8_sky130` macros, timed at every corner with
views derived from the kit's, on a die of 2570.94 x 1226.72 um
(3,153,824 um2 against its goal of 3,200,000 um2). Its release run R36,
from a clean checkout with `--release`, gave SIGNOFF PASS (31 passed:
power 107.86 mW against 110 mW, setup +0.303 ns in oct at ss, hold
+0.049 ns at ff, die area, DRC, LVS, grid and IR drop included), with
the same figures as the closure run R35, and SIGNOFF PASS for releases
1.0, 1.1, 2.0, 3.0 and 4.0 with their released figures. Its frozen
check compares ports and pin order with release 2.0's final layout,
written as a database with its own views (`make altmem-frozen-start`),
since read as a DEF it lacked release 2.0's macro and stopped (R35).
Release 5.0's picture is
[doc/images/antigua_rsmp_altmem_routed.png](doc/images/antigua_rsmp_altmem_routed.png).

**Release 4.0 (commit 0b10e3d, tag release-4.0), the power grade,
signed off.** Release 4.0, the sign-off level
`antigua_rsmp_lowpower`, is the 100 MHz grade with each macro port's
clock gated by its own select and the history read registers and the
search unit's idle registers gated by their enables. On the sustained
OCT workload at 10 ns it spends 101.5 mW, against 140.7 mW for release
3.0 and its own goal of 110 mW, on release 3.0's outline, pins, timing
and function. The closure run R31 gave SIGNOFF PASS (30 passed, the
power goal included). The release run R32, from clean checkouts beside
the locked files with an empty HOME and an empty `build/`, gave SIGNOFF
PASS for release 4.0 (31 passed, with the release bars and the record)
and again for releases 3.0, 2.0, 1.1 and 1.0, with every figure equal
to their earlier runs, and built and read back all five view sets.
Release 4.0's picture is
[doc/images/antigua_rsmp_lowpower_routed.png](doc/images/antigua_rsmp_lowpower_routed.png).

**Release 3.0 (commit 58871da, tag release-3.0), the 100 MHz OCT grade,
signed off.** Release 3.0,
the sign-off level `antigua_rsmp_fast`, times OCT mode with a 10.0 ns
clk_oct on release 2.0's die, pins and supply feed, so a chip that holds
release 2.0 takes it in the same slot. Its function, registers and
latency are release 1.1's. Its OCT budgets follow the statement's rules
at 10 ns (ADC inputs 4.0 ns, east outputs settled 4.5 ns after out_clk),
and its acceptance figure for the shortest phase at the mux output is
its own, 5.0 ns, half of its faster source's period, where the statement
asks for 6.25 ns, half of 80 MHz. The closure run R26 gave SIGNOFF PASS
from a clean checkout. The release run R27, from clean checkouts beside
the locked files with an empty HOME and an empty `build/`, gave SIGNOFF
PASS for release 3.0 (31 passed, with the release bars and the record)
and again for releases 2.0, 1.1 and 1.0, which stay signed off and
buildable as released, and built and read back all four view sets.
Release 3.0's picture is
[doc/images/antigua_rsmp_fast_routed.png](doc/images/antigua_rsmp_fast_routed.png).

**Release 2.0 (commit 1035c8c, tag release-2.0), signed off.**
Its release run (R23), from clean checkouts beside the locked files with
an empty HOME and an empty `build/`, gave SIGNOFF PASS for release 2.0
(30 passed, with the release bars and the record) and again for
releases 1.1 and 1.0, which stay signed off and buildable as released,
and built and read back all three view sets. Release 2.0, the sign-off level `antigua_rsmp_compact`, puts
the function of release 1.1 on a shorter outline of the same height
(3084.30 x 1126.08 um, 31% less die area), for a chip that can give the
resampler a shorter row. Its outline, at 65% starting utilization and
2.77 to one, is its own target and not the statement's, which asks for
45% and about four to one. Releases 1.0 and 1.1 remain the statement's
deliverable and are still checked against it. Every other target of the
statement holds for release 2.0 unchanged. Release 2.0's picture is
[doc/images/antigua_rsmp_compact_routed.png](doc/images/antigua_rsmp_compact_routed.png),
and release 1.0's is
[doc/images/antigua_rsmp_routed.png](doc/images/antigua_rsmp_routed.png).

Release 1.1 (commit 3d5b2c5, tag release-1.1) adds STATUS.SWITCHED, a
sticky flag for a finished mode switch, as an ECO of the release 1.0
layout: fourteen new cells in free sites beside the AHB logic, no
released cell moved, resized or removed, and the pins, outline, LEF and
supply grid unchanged. A metal-only change from the spare cells was
tried first and broke the 0.75 ns slew limit (R18). Release 1.0 (commit
803210a, tag release-1.0) is the first signed-off layout. The RTL and
testbench of release 1.0 are frozen, and the release 1.1 changes to them
are one patch, `eco/switched.patch`, which release 2.0 also builds from.

## Targets and results

The table gives each target of the specification against the figures of
release 1.0 from run R16 (commit 7fee03d), of release 1.1 from run R19,
of release 2.0 from run R22, of release 3.0 from run R26, of release
4.0 from run R31 (commit a64df3e), of release 5.0 from run R35
(commit eacc230), of release 5.1 from run R38 and of release 5.2 from
run R41 (commit d373d8d), unless stated. The release runs R17, R20, R23,
R27, R32, R36, R39 and R42 gave every figure again, exactly (records in
`runs/`).
Timing is from the sign-off's extracted parasitics with 5% OCV and the
specification's uncertainty. Release 3.0's own targets are marked: its
OCT period and the OCT budgets that follow from it, its 5.0 ns
mux-output phase, and release 2.0's outline. Release 4.0 keeps every
target of release 3.0, and its power goal of 110 mW on the sustained
OCT workload is its own; the power of the other releases is given at
their own periods for comparison. Release 5.0 keeps every target of
release 4.0; its die-area goal of 3,200,000 um2, its outline, and the
scaling of the SRAM's slow view by the cells' ss to tt ratio are its
own. Release 5.1 keeps every target of release 5.0 on release 5.0's
layout, and its bound on the nets rerouted is its own.
Release 5.2 keeps every target of release 5.0, laid out afresh on its
floorplan, outline and pins.

| Target | Limit | Release 1.0 (R16) | Release 1.1 (R19) | Release 2.0 (R22) | Release 3.0 (R26) | Release 4.0 (R31) | Release 5.0 (R35) | Release 5.1 (R38) | Release 5.2 (R41) |
|---|---|---|---|---|---|---|---|---|---|
| Setup at ss, oct / lidar / shift / capture | 0 ns | +0.491 / +4.900 / +16.175 / +16.175 ns | +0.491 / +4.900 / +16.175 / +16.175 ns | +0.386 / +4.664 / +15.958 / +15.958 ns | +0.172 / +5.874 / +15.822 / +15.822 ns (oct at 10 ns) | +0.208 / +5.780 / +16.531 / +16.531 ns (oct at 10 ns) | +0.303 / +4.902 / +15.795 / +15.795 ns (oct at 10 ns) | +0.303 / +4.761 / +15.795 / +15.795 ns (oct at 10 ns) | +0.356 / +6.057 / +15.952 / +15.952 ns (oct at 10 ns) |
| Hold, oct and lidar at ff | 0 ns | +0.057 ns | +0.058 ns | +0.060 ns | +0.064 ns | +0.064 ns | +0.071 ns | +0.059 ns | +0.076 ns |
| Hold, shift and capture at ff | 0 ns | +0.069 ns | +0.069 ns | +0.052 ns | +0.051 ns | +0.052 ns | +0.049 ns | +0.036 ns | +0.076 ns |
| ADC inputs, from the mean clock and from the source pin | 5.0 ns oct, 8.0 ns lidar; release 3.0: 4.0 ns oct | met | met | met | met at 4.0 ns oct (own), 8.0 ns lidar | met at 4.0 ns oct, 8.0 ns lidar | met at 4.0 ns oct, 8.0 ns lidar | met at 4.0 ns oct, 8.0 ns lidar | met at 4.0 ns oct, 8.0 ns lidar |
| AHB inputs and outputs | 12.5 ns | met | met | met | met | met | met | met | met |
| East outputs settled after the out_clk edge, ss | 5.625 ns (oct), 9.0 ns (lidar); release 3.0: 4.5 ns (oct) | 1.681 ns | 1.681 ns | 1.804 ns | 1.599 ns (limit 4.5 ns oct, own) | 1.933 ns (limit 4.5 ns oct) | 2.271 ns (limit 4.5 ns oct) | 2.271 ns (limit 4.5 ns oct) | 1.938 ns (limit 4.5 ns oct) |
| Output window, 34 bits at the pin, ss | 1.0 ns | 0.406 ns | 0.406 ns | 0.340 ns | 0.355 ns | 0.370 ns | 0.621 ns | 0.621 ns | 0.277 ns |
| clk_core insertion from either source pin, ss | 3.5 ns | 3.247 ns oct, 3.224 ns lidar (out_clk 2.70 ns) | as release 1.0 | 3.217 ns oct, 3.192 ns lidar (out_clk 2.46 ns) | 3.209 ns oct, 3.190 ns lidar (out_clk 2.50 ns) | 3.241 ns oct, 3.221 ns lidar (out_clk 2.50 ns) | 3.154 ns oct, 3.142 ns lidar (out_clk 2.23 ns) | 3.154 ns oct, 3.142 ns lidar (out_clk 2.23 ns) | 3.288 ns oct, 3.281 ns lidar (out_clk 2.25 ns) |
| Insertion legs matched | 0.3 ns | 0.023 ns | 0.023 ns | 0.026 ns | 0.019 ns | 0.020 ns | 0.012 ns | 0.012 ns | 0.007 ns |
| clk_core skew, memory clock pins included, ss | 0.6 ns | 0.469 ns | 0.469 ns | 0.430 ns | 0.497 ns | 0.452 ns | 0.478 ns | 0.478 ns | 0.367 ns |
| Static IR drop, 6 mW a macro, fed at the level's own core edges | 3% a rail | 0.52% | 0.52% | 0.33% | 0.37% | 0.25% | 0.15% | 0.15% | 0.16% |
| Scan chains | 6, within 10% | 6 of 843 or 844 flops | as release 1.0, the 4 new flops outside | 6 of 843 or 844 flops, the 4 flag flops in | 6 of 843 or 844 flops, the 4 flag flops in | 6 of 844 flops | 6 of 844 flops | 6 of 844 flops, the REVISION select outside | 6 of 844 or 845 flops, the REVISION select in |
| Utilization at the floorplan | 45% (release 2.0: 65%, its own; release 3.0: 65% to 70%) | 45.7% (47.2% placed) | as release 1.0 | 65.1% (67.2% placed) | 65.1% on release 2.0's core (67.6% placed) | 65.1% on release 2.0's core (66.7% placed) | 64.6% (66.9% placed; own bounds 63% to 68%) | as release 5.0 | 64.7% (66.3% placed; release 5.0's bounds) |
| Core aspect ratio | about 4 to one (releases 2.0 and 3.0: their own) | 4.00 to one | as release 1.0 | 2.77 to one | 2.77 to one (release 2.0's) | 2.77 to one (release 2.0's) | 2.12 to one (own) | as release 5.0 | as release 5.0 |
| Die area | 5,002,000 um2 (releases 2.0 and 3.0: 3,475,000 um2) | 5,001,777 um2 | 5,001,777 um2 | 3,473,169 um2 | 3,473,169 um2 (release 2.0's outline) | 3,473,169 um2 (release 2.0's outline) | 3,153,824 um2 (own goal 3,200,000 um2) | 3,153,824 um2 (release 5.0's outline) | 3,153,824 um2 (release 5.0's outline) |
| Reference to output latency | 64 cycles | 58 cycles (by construction) | 58 cycles (by construction) | 58 cycles (by construction) | 58 cycles (by construction; bench: close 57 cycles after the next start) | 58 cycles (by construction) | 58 cycles (by construction) | 58 cycles (by construction) | 58 cycles (by construction) |
| Throughput, sustained workload | 1.0 sample a cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Shortest mux-output phase, mode-switch netlist simulation | 6.25 ns (release 3.0: 5.0 ns, its own) | met | met | met | met, 5.000 ns at 10 ns | met at 5.0 ns | met at 5.0 ns | met at 5.0 ns | met at 5.0 ns |
| Synthesized cells | at most 1.5 x 44,000 | 21,329 at TAPS = 8 | 21,610 at TAPS = 8 | 21,610 at TAPS = 8 | 23,597 at TAPS = 8, synthesized for 10 ns | 23,582 at TAPS = 8, synthesized for 10 ns | 24,418 at TAPS = 8, synthesized for 10 ns | 24,446 at TAPS = 8, the patched RTL; the layout is release 5.0's with 14 spares used | 24,257 at TAPS = 8, synthesized for 10 ns |
| Spare cells | about 1% | 279 (1.0%) in 31 clusters | 279, all free | 270 (1.0%) in 27 clusters, each control register within 122.6 um of one | 290 (1.0%) in 29 clusters, each control register within 129.6 um of one | 300 (0.98%) in 30 clusters, each control register within 128.1 um of one | 300 (0.97%) in 30 clusters, each control register within 103.3 um of one | 300 in 30 clusters, 14 used in clusters 4, 12 and 0, each control register within 103.3 um of a cluster with unused cells | 300 (0.98%) in 30 clusters, each control register within 100.1 um of one |
| Power, sustained OCT workload at the level's period | 110 mW (release 4.0, its own) | 126.6 mW | 126.6 mW | 124.6 mW | 140.7 mW | 101.5 mW | 107.9 mW | 107.9 mW | 108.6 mW |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean |

The synthesized cells of releases 1.1, 2.0 and 3.0 are those of the
patched RTL, synthesized at 12.5 ns for releases 1.1 and 2.0 and at
10 ns for release 3.0. The layout of release 1.1 is that of release 1.0
with fourteen cells added, and releases 2.0 and 3.0 are laid out afresh
from their netlists.
Memory timing rests on the SRAM's typical view only, so every memory
figure is an estimate. Release 5.0's memory figures rest on the second
SRAM's process-corner views at 1.8 V and 25 C, the slow one scaled, and
are estimates too.

## Use

Tools this project needs: the `signoff` command (the project's
sign-off), Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts, KLayout,
Python 3, the sky130A PDK with `sky130_sram_macros`, and the
implementation tools listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench, coverage and mutants under the sign-off for release 1.0, for release 1.1's sources and for releases 3.0's, 4.0's, 5.0's and 5.2's at 10 ns, synthesis and its equivalence, placement with its checks, equivalence of the placed netlist (chains and spares in, scan_en low), the early sign-off check and the floorplan check, the same for releases 2.0, 3.0, 4.0, 5.0 and 5.2, release 5.0's views check and gate fault, release 5.2's bench on release 5.1's RTL, and the floorplan checks that must fail on another level's outline |
| `make signoff` | Every result from the checkout to GDS: synthesis, layout, extraction of the base layout, the timing ECO, the whole sign-off of the ECO's layout, and the project's own clock report, scan shift and four-state reset simulations and floorplan check |
| `make views` | Hand-off views of the final layout (GDS, LEF, Liberty and standalone SDC for each mode and corner, netlist, SPEF), each read back against the sign-off; after `make signoff` |
| `make bench` | Every testbench run on the RTL |
| `make synth`, `make equivalence` | Synthesis at the slow corner and its equivalence to the RTL |
| `make equivalence-placed` | Equivalence of the placed netlist to the RTL in functional mode |
| `make place`, `make place-check`, `make cts`, `make layout` | Layout stages and their checks, to GDS |
| `make signoff-base`, `make eco` | Extraction of the base layout, and the timing ECO on it |
| `make clock-final` | Clock report on the final layout with extracted parasitics |
| `make scan-sim`, `make xcheck` | Shift through all six chains; no control output unknown after reset |
| `make paths` | The ten worst setup and hold paths of every mode, from a sign-off run |
| `make equal-trace` | Port traces of the design beside a mutated copy, for mutants that change no output |
| `make layout-image` | The routed picture of the final layout, as shown above |
| `make signoff-switched` | Release 1.1 after `make signoff`: the patched sources, their synthesis, the ECO on the release 1.0 layout, the variant's sign-off, its clock report, and its scan shift, four-state reset and floorplan checks |
| `make views-switched` | Hand-off views of release 1.1, read back as for release 1.0, and its LEF compared with release 1.0's; after `make views` and `make signoff-switched` |
| `make switched-src`, `make switched-bench`, `make switched-synth`, `make switched` | The patched copy of the sources in `build/switched/src`, its testbench, its synthesis, and the ECO alone (`SWITCHED_STYLE=metal` repeats the spare-cell attempt of R18) |
| `make switched-image` | The picture of the ECO's area with the new cells marked |
| `make signoff-compact` | Release 2.0 from the checkout to GDS: synthesis of the patched sources, layout on the compact outline, extraction, the timing ECO, the whole sign-off of `antigua_rsmp_compact`, its clock report, and its scan shift, four-state reset and floorplan checks |
| `make views-compact` | Hand-off views of release 2.0, read back against its own sign-off; after `make signoff-compact` |
| `make compact-synth`, `make compact-place`, `make compact-layout`, `make compact-base`, `make compact-eco` | The stages of release 2.0 alone, with the derivative's settings (`flow/compact.mk`) and folders |
| `make compact-early`, `make compact-equivalence-placed`, `make compact-floorplan` | The early sign-off check, the equivalence of the placed netlist and the floorplan check of release 2.0 (`FLOORPLAN_DEF=` another DEF) |
| `make compact-clock`, `make compact-checks`, `make compact-image` | Clock report, the project's own checks and the routed picture of release 2.0 |
| `make signoff-fast` | Release 3.0 from the checkout to GDS: release 2.0's final layout where it is missing, synthesis of the grade's sources at 10 ns, layout on release 2.0's outline with its pins, extraction, the timing ECO, the whole sign-off of `antigua_rsmp_fast`, its clock report, and its scan shift, four-state reset and floorplan checks |
| `make views-fast` | Hand-off views of release 3.0, read back against its own sign-off, and its LEF outline and pins compared with release 2.0's; after `make views-compact` and `make signoff-fast` |
| `make fast-src`, `make fast-bench`, `make fast-synth`, `make fast-place`, `make fast-layout`, `make fast-base`, `make fast-eco` | The stages of release 3.0 alone, with the grade's settings (`flow/fast.mk`), constraints (`constraints/fast`) and folders |
| `make fast-early`, `make fast-equivalence`, `make fast-equivalence-placed`, `make fast-floorplan` | The early sign-off check, the equivalence of the synthesized and the placed netlist, and the floorplan check at the grade's level |
| `make fast-clock`, `make fast-checks`, `make fast-paths`, `make fast-image` | Clock report, the project's own checks, the worst paths and path classes, and the routed picture of release 3.0 |
| `make signoff-lowpower` | Release 4.0 from the checkout to GDS: release 2.0's final layout where it is missing, the power patch on release 3.0's sources, their synthesis, layout on release 2.0's outline with its pins, extraction, the timing ECO, the whole sign-off of `antigua_rsmp_lowpower`, its clock report, its scan shift, four-state reset and floorplan checks, and its power table; release 2.0's final layout is written as a database with its own views for the frozen check (`make altmem-frozen-start`) beside release 3.0's |
| `make views-lowpower` | Hand-off views of release 4.0, read back against its own sign-off, and its LEF outline and pins compared with release 2.0's; after `make views-compact` and `make signoff-lowpower` |
| `make lowpower-src`, `make lowpower-bench`, `make lowpower-synth`, `make lowpower-place`, `make lowpower-cts`, `make lowpower-layout`, `make lowpower-base`, `make lowpower-eco` | The stages of release 4.0 alone, with the grade's settings (`flow/lowpower.mk`) and folders |
| `make lowpower-early`, `make lowpower-equivalence`, `make lowpower-equivalence-placed`, `make lowpower-floorplan` | The early sign-off check, the equivalence of the synthesized and the placed netlist, and the floorplan check at the grade's level |
| `make lowpower-trial-report`, `make lowpower-clock`, `make lowpower-checks`, `make lowpower-paths`, `make lowpower-power`, `make lowpower-image` | Class table, port gates, macro input hold and ADC window on the tree stage; clock report, the project's own checks, the worst paths, classes and gate report of the final layout (`make gated`), the power table, and the routed picture of release 4.0 |
| `make signoff-altmem` | Release 5.0 from the checkout to GDS: release 2.0's final layout where it is missing, the derived views of the second SRAM and their check, the memory patch on release 4.0's sources, their synthesis, layout on the level's own outline with release 2.0's pins moved with the edges, extraction, the timing ECO, the whole sign-off of `antigua_rsmp_altmem`, its clock report, its scan shift, four-state reset and floorplan checks, and its power table; release 2.0's final layout is written as a database with its own views for the frozen check (`make altmem-frozen-start`) |
| `make views-altmem` | Hand-off views of release 5.0, read back against its own sign-off with a view of the macro for each corner, and its LEF outline and pins' sides and order compared with release 2.0's; after `make signoff-altmem` |
| `make altmem-views`, `make altmem-views-check` | The run-time views of the second SRAM, and their check (which must fail on a LEF with one pin dropped) |
| `make altmem-src`, `make altmem-bench`, `make altmem-gate-fault`, `make altmem-synth`, `make altmem-place`, `make altmem-layout`, `make altmem-base`, `make altmem-eco` | The stages of release 5.0 alone, with the level's settings (`flow/altmem.mk`), constraints (`constraints/altmem`) and folders; the gate fault ties one port gate's test enable low and the scan run must fail |
| `make altmem-early`, `make altmem-equivalence`, `make altmem-equivalence-placed`, `make altmem-floorplan` | The early sign-off check, the equivalence of the synthesized and the placed netlist, and the floorplan check at the level's bounds |
| `make altmem-trial-report`, `make altmem-clock`, `make altmem-checks`, `make altmem-paths`, `make altmem-power`, `make altmem-image` | Class table, port gates, macro input hold and ADC window on the tree stage; clock report, the project's own checks, classes and gate report of the final layout at each corner, the power table, and the routed picture of release 5.0 |
| `make signoff-events` | Release 5.2: release 5.0's final layout where it is missing or older than its routed base, the REVISION and close-event patches on release 5.0's sources, their synthesis, layout on release 5.0's floorplan, outline and pins, extraction, the timing ECO, the whole sign-off of `antigua_rsmp_events`, its clock report, its scan shift, four-state reset and floorplan checks, the level's bench on release 5.1's RTL, and its power table |
| `make views-events` | Hand-off views of release 5.2, read back against its own sign-off with a view of the macro for each corner, and its LEF outline and pins compared with release 5.0's |
| `make events-src`, `make events-bench`, `make events-bench-released`, `make events-synth`, `make events-place`, `make events-layout`, `make events-base`, `make events-eco` | The patched sources in `build/events/src`, their testbench at 10 ns, the same bench on release 5.1's RTL (each of the four close and reset checks must fail there), and the stages of release 5.2 alone, with the level's settings (`flow/events.mk`) and folders |
| `make events-early`, `make events-equivalence`, `make events-equivalence-placed`, `make events-floorplan` | The early sign-off check, the equivalence of the synthesized and the placed netlist, and the floorplan check at release 5.0's bounds |
| `make events-clock`, `make events-checks`, `make events-paths`, `make events-ahb-paths`, `make events-power`, `make events-image` | Clock report, the project's own checks, classes and gate report, the AHB port paths, hclk tree and lockup latch, the power table, and the routed picture of release 5.2 |

`make ci` took 15 min 14 s on a clean clone of commit 045489e with an
empty HOME (52 passed, 0 failed), with release 5.2's group of nine steps
beside those of releases 1.0 to 5.0.

`build/` holds every result and may be a link to a folder elsewhere. A
stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: function, memories, clocks, modes, resets, floorplan, spare cells, clock tree and timing closure, the derivations of releases 2.0 and 3.0, release 4.0's power design, release 5.0's macro, views, outline and supply connection, release 5.1's REVISION register and metal-only change, and release 5.2's close events and output stage
- `doc/interface.rst`: ports, registers (REVISION from release 5.1) and the outcome of requests that meet, as in release 5.2
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them, with those of releases 1.1, 2.0, 3.0, 4.0, 5.0 and 5.1
- `doc/integration.rst`: outline, pins, power, clocks, resets, port timing, test, spares, hand-off views, the release 1.1 change, the release 2.0 outline, the release 3.0 grade, the release 4.0 power grade, release 5.0 on the second SRAM and release 5.1's masks for the chip
- `runs/runs.rst`: the table of runs and a record of each run that decided something

## Release 5.2

Release 5.2 builds from release 5.1's sources with a sixth patch,
`eco/events.patch`, applied after `eco/revision.patch` to a copy in
`build/events/src`. In the RTL, the closes of sweeps cross to hclk by a
four-phase handshake that carries an OVERRUN and a SHORT bit, with
pending bits for closes that come while one crosses. The clk_core side
of that path takes only the power-on reset and the hclk side only
hresetn, so no flag is taken from flops that a reset unrelated to hclk
clears. The output registers take the core reset at an out_clk edge, and
the sweep-open flag follows them one edge later, so the east outputs
change only at out_clk edges and the FFT engine sees exactly one end for
each sweep whose pairs it captured; a core reset whose fall reaches the
output registers within an edge's setup window can leave that one cycle
mixed (the interface document, section 4). REVISION reads 0x0000_0502.
Every other function, register, port and target is release 5.1's. The
bench keeps its twelve runs: the closes in consecutive cycles are
checked in the overrun run and the core resets around the output stage
in the core_reset run, and `make events-bench-released` shows each of
the four checks failing on release 5.1's RTL (R40).

The layout is built afresh by release 5.0's scripts on release 5.0's
floorplan, outline and pins, with the settings of `flow/events.mk`.
Cells that global placement leaves over a macro are moved out of the
blocked area, each to the side nearest the cells it connects to, before
the chains are stitched (`flow/place_events.tcl`), because the
legalizer put a control register in a channel beside a macro, beyond
the spare lattice's reach, and scan_en nets of more than 64 loads are
split there. One gcell edge at the east channel's mouth may go one
track over the global router's reserve, in routing and in the timing
ECO, and the detailed router's violation count decides. The ECO repairs
slew with scan_en set free in oct, since the timer gives a net held by
case analysis no slew (R40, R41).

Its sign-off configuration, `signoff/antigua_rsmp_events.toml`,
includes release 5.0's locked limits unchanged, names the handshake in
its crossings, and freezes ports, pins, pin order and outline against
release 5.0's final layout, so a chip that holds release 5.0 or 5.1
takes release 5.2 in the same slot. The specification, section 15,
gives the scheme with the clock and reset of every register on the
path, the output stage, timing and test, and the interface document,
sections 3.3 and 4, the flags and the outcomes of closes in consecutive
cycles and of core resets around the output stage.

Release 5.1's metal-only ECO (`tools/revision.mk`, `flow/revision.tcl`,
`flow/revision_netlist.tcl`, `scripts/revision_taps.py`, the
equivalence script of its finding V7 under `tools/` and
`signoff/antigua_rsmp_revision.toml`) stays in the tree outside the
build and CI, since release 5.2's layout does not need it. It runs at
commit 5d9182f (tag release-5.1), with `make signoff-revision`.

## Release 5.1

Release 5.1 builds from release 5.0's sources with a fifth patch,
`eco/revision.patch`, applied after the four others to a copy in
`build/revision/src`. It adds REVISION at 0x014 as a one-bit select
beside the slave's `data_sel`, which keeps its seven codes, with the same
load, clear and hold, ORed into hrdata[0], hrdata[8] and hrdata[10].
REVISION's bench cases sit in the registers, ahb_reset, core_reset,
switch and lidar runs, since all twelve runs were in use, and the
registers run's hole entry at 0x014 moves to 0x01C.

The layout is release 5.0's final layout with fourteen spare cells
connected: the decode of 0x014, the select and its load mux in cluster 4
beside the address terms, the hold term in cluster 12, and the three ORs
in cluster 0 beside the read mux and its output buffers.
`scripts/revision_taps.py` finds the taps by function in release 5.0's
netlist and lists their nearest clusters. The ECO stage
(`flow/revision.tcl`, `flow/revision_netlist.tcl`) checks each new
branch against its reach, takes met1 to met4 fill off, reroutes the
changed nets, checks antennas, draws the fill again, times every mode at
ss, tt and ff with release 5.0's sign-off parasitics, and stops on any
violation; it never adds, moves or resizes a cell. The first arrangement
broke the slew limit on the released load term (0.874 ns at ss), and a
spare inverter now drives that branch (R37).

Its sign-off configuration, `signoff/antigua_rsmp_revision.toml`,
includes release 5.0's locked limits unchanged and freezes ports, pins,
pin order, outline and base layers against release 5.0's final DEF, with
via4 and met5 held, and bounds cells added, removed, moved and resized at
0 and the nets rerouted at 41, the first full run's count. The
specification, section 14, describes the function, taps, spares and
layout change, the interface document, section 3.4, the register, the
integration notes, section 15, the masks that change, and the design
review, section 7, findings V1 to V7. Runs R37 (tap table, arrangements,
release 5.0's equivalence against the patched RTL), R38 (closure) and
R39 (release run, which also rebuilt and signed off releases 1.0 to 5.0)
are recorded in `runs/`.

## Release 5.0

Release 5.0 is release 4.0 on the kit's other dual-port 256 x 32 SRAM,
`sram_1rw1r_32_256_8_sky130`, which the kit gives with slow, typical and
fast process views, on an outline of its own. A fourth patch,
`eco/altmem.patch`, applied after the three others to a copy in
`build/altmem/src`, makes the SRAM wrapper instantiate the new macro;
nothing else in the RTL changes. The bench's SRAM model becomes the new
macro and holds read data to the falling edge, as the Liberty times it,
and the `scan` run now ends by raising `scan_en` with the core in reset
and requiring an edge at every one of the twenty macro ports
(`make altmem-gate-fault` shows it failing with one gate's test enable
tied low).

The kit's files are not usable as shipped, so `flow/altmem_views.py`
derives the run-time views at build time: a LEF with the technology's
layer names whose outline and obstructions cover the GDS's whole extent
(377.10 x 447.14 um), openings to every pin, and Liberty views without
the unused wmask1 bus, with buses counted down as the model has them.
The slow corner reads the slow-process view (1.8 V, 25 C) with its
delay, transition and setup tables scaled by 1.662, the largest ss to
tt delay ratio of the design's clock buffers, and its hold tables as
they are. `make altmem-views-check` holds the views to the technology
LEF, the kit's model and GDS, and fails on a LEF with one pin dropped
(R33).

The layout keeps release 2.0's macro field and front end with the new
macro's extent (core 2550.70 x 1204.96 um, die 2570.94 x 1226.72 um) and
release 2.0's pins, north and south at their x and west and east raised
by 50.32 um (`flow/pins_moved.tcl`). The macro's met4 supply stripes are
too narrow for a via from met5, so each macro is fed through the met3
lines that end on its side edges: two met4 bars beside each side edge,
the lines extended to them on met3 with a via3 each, and the core's met5
straps dropping onto the bars (`flow/pdn_altmem.tcl`,
`flow/macro_feed.tcl`). The output port buffers are fixed beside their
pins after placement (`flow/port_buffers.tcl`), the placer is kept out
of the east channel's inner corners and the first column's outer ones,
which the first routings overflowed, and global routing keeps 0.20 of
met2 in reserve (R34, R35). The clock tree, port gates, power recovery and ECO
are release 4.0's.

Its sign-off configuration, `signoff/antigua_rsmp_altmem.toml`, includes
the locked limits of its level (release 4.0's, the new macro's 6 mW and
a die area of at most 3,200,000 um2), uses release 4.0's constraints
without the old macro's typical-view derate (`constraints/altmem`), names
the three derived views by role, the kit's GDS and the bench's model,
and freezes ports and pin order against release 2.0's final layout. The
specification, section 13, derives the views, corners, outline, pins and
supply connection, the integration notes, section 14, give the chip what
changes and what does not, and the design review, section 6, gives
findings M1 to M6.
Runs R33 (the views and the comparison of every view of the macro), R34
(the supply feed and the layout trials), R35 (closure) and R36 (release
run) are recorded in `runs/`.

## Release 4.0

Release 4.0 builds from release 3.0's sources with a third patch,
`eco/power.patch`, applied after `eco/switched.patch` and
`eco/fast.patch` to a copy in `build/lowpower/src`. In the RTL, each
macro port's clock passes a gate of its own in the SRAM wrapper, enabled
by exactly the select that the port receives, and the history read
registers, the search unit's sweep settings and point count and the
divider's six stages are gated by their enables. Every enable is a
register or a decode of registers, `scan_en` opens every gate, and the
function, registers, latency and output stream are release 3.0's. The
bench gains its own SRAM model, which behaves as the kit's and fails on
a macro clock edge at a port that is not selected, so that a gate left
open is caught although it changes only power.

The grade's layout is built by the scripts of release 3.0 with the
settings of `flow/lowpower.mk` and release 3.0's constraints:

- Each port gate is placed beside its macro's clock pin
  (`flow/port_gates.tcl`) and swapped to sdlclkp_2 for the pin's slew.
- The trunk script puts on the gate lines only the gates that clock
  registers, and hangs the port gates on taps of their own, which the
  balance step delays until the macro pins arrive among the other sinks.
- After the tree stage's repair, cells with more than 0.15 ns of setup
  slack at ss are downsized by script (`flow/power_recovery.tcl`), and
  the tree builder uses clkbuf_4 and clkbuf_8 only.
- The placer is kept 40 um clear of the north and south rows' west
  corners, where the first routing overflowed by one track.

Its sign-off configuration, `signoff/antigua_rsmp_lowpower.toml`,
includes the locked limits of its level (release 3.0's and a power goal
of 110 mW), uses release 3.0's constraints, mode table and scan-port
budgets, names the bench's SRAM model for the macros, and freezes
ports, pins, pin order and outline against release 2.0's final layout.
`make lowpower-power` groups the sign-off's power report
(`scripts/power_groups.py`) beside release 3.0's. The specification,
section 12, describes the gates, their enables and the clock tree, the
integration notes, section 13, give the chip what changes (the power and
every view) and what does not, and the design review, section 5, gives
findings P1 to P4. Runs R28 (release 3.0's power by group), R29 (first
trial), R30 (the levers one by one), R31 (closure) and R32 (release run,
which also rebuilt and signed off releases 1.0 to 3.0) are recorded in
`runs/`.

## Release 3.0

Release 3.0 builds from release 1.1's sources with a second patch,
`eco/fast.patch`, applied after `eco/switched.patch` to a copy in
`build/fast/src`. The patch changes the testbench only: it takes the
shortest allowed mux-output phase from the OCT period, and streams the
`apply` run twice at both phases of clk_oct against hclk, so that at
10 ns its APPLY trains still reach the case that release 1.1's bench
reached at 12.5 ns (mutant 110, R25). The RTL is release 1.1's.
Synthesized for 10 ns, its sums and products come out as carry networks
fast enough for the period, and the first trial (R24) found every path
class met after placement and after the clock tree, so no RTL change was
made and the latency stays at 58 cycles.

The grade's layout is built by the scripts of release 2.0 with the
settings of `flow/fast.mk` and the constraints of `constraints/fast`:

- Release 2.0's die and core are taken as given (`CORE_WIDTH`,
  `CORE_HEIGHT`), which the netlist fills to 65.1%.
- Every signal pin is copied from release 2.0's placed DEF and fixed
  (`flow/pins_given.tcl`).
- Each ADC input reaches its capture register through a fixed chain of
  five clkdlybuf4s50_1 and one clkdlybuf4s18_1, about 4.2 ns at ss, whose
  delay scales between corners as the clock tree does, kept from the
  flow's repairs (`flow/adc_padding.tcl`).
- The timing ECO balances the interpolator's gated branches with the
  sign-off's parasitics (`flow/eco_gates.tcl`), and the clock report
  lists every branch.

Its sign-off configuration, `signoff/antigua_rsmp_fast.toml`, includes
the locked limits of its level, has its own mode table and scan-port
budgets at 10 ns, freezes ports, pins, pin order and outline against
release 2.0's final layout, and feeds the supply at release 2.0's
points. The specification, section 11, derives the budgets, the ADC
window and the clock figures, and the integration notes, section 12,
give the chip what changes (the OCT frequency and budgets, out_clk's
phases, every view) and what does not. Runs R24 (first trial by path
class), R25 (padding, pins and first sign-off), R26 (closure) and R27
(release run) are recorded in `runs/`.

## Release 2.0

Release 2.0 is laid out afresh from the synthesis of the patched sources
(`build/compact/synth`), by the scripts of release 1.0 with the settings
of `flow/compact.mk`: 65% and a fixed core height of 1104.32 um for the
outline, soft blockages at the west corners of the central channel, a
trunk of two inverters, and spare clusters placed first over the control
logic. The floorplan and spare scripts take these settings only where
they are given, so release 1.0's layout is rebuilt unchanged. The layout
stages write to their own flow variants (`compact`, `compact_eco`) and
stamps, and share no folder with release 1.x.

Its sign-off configuration, `signoff/antigua_rsmp_compact.toml`,
includes the locked limits of its level (those of release 1.0 with a
die-area goal of 3,475,000 um2), the modes, budgets and rules shared
with release 1.x, and supply feed points at its own core edges (x =
11.72 and 3072.58 um). Release 1.x's feed points moved unchanged into
`signoff/antigua_rsmp.power.toml`. The floorplan check takes its bounds
by level (`--level compact`: 65% and 2.7 to 2.85 to one), lists the
distance from every control register and decode output to its nearest
spare cluster in `build/compact/spares.rpt`, and fails beyond 150 um.

The specification, section 10, derives the outline, the macro field,
the clock trunk and the spare clusters, and the integration notes,
section 11, give the outline, pins and supply feed for the chip. Runs
R21 (outline, spares and first routing), R22 (closure sign-off from a
clean checkout) and R23 (release run) are recorded in `runs/`.

## Release 1.1

Release 1.1 adds STATUS.SWITCHED (interface document, section 3.3). The
RTL and testbench of release 1.0 are held by the locked files, so the
change to them (RTL, and the SWITCHED cases in the testbench's `switch`
run) is one patch, `eco/switched.patch`, which make applies to a copy in
`build/switched/src`. The variant's design JSON and sign-off
configuration are `designs/antigua_rsmp_switched.json` and
`signoff/antigua_rsmp_switched.toml`. The configuration includes the same
locked limits, freezes ports, pins, pin order, outline and placement
against the release 1.0 layout, with via4 and met5 unchanged, and sets
goals of 14 cells added and none removed, moved or resized.

![Release 1.1 change beside the AHB logic, new cells marked](doc/images/antigua_rsmp_switched_eco.png)

The picture (from `make switched-image`) shows 180 x 160 um around the
AHB logic, every cell as its outline with the wiring hidden and the
fourteen new cells filled. The ECO stage (`flow/switched.tcl`) runs on
the release 1.0 final database. It finds its taps by register and port
names, places the new cells in free sites within 30 um of them, joins
the new flops to the nearest hclk leaf and hresetn branch, reroutes only
the changed nets, stops on router, antenna, slew and load violations,
redraws the met1 to met4 fill, and times the four modes at ss, tt and ff
with the sign-off's parasitics of release 1.0 and the kit's RC rules on
the changed nets. The metal-only style of the same stage, from the spare
clusters, is recorded in R18: every arrangement broke the slew limit on
the weakly driven taps, so every spare cell is still free. The
specification, section 6.6, and the integration notes, section 10,
describe the change.

The release run R20 was `make signoff SIGNOFF_ARGS=--release`,
`make views`, `make signoff-switched SIGNOFF_ARGS=--release` and
`make views-switched` in a clean clone of commit 3d5b2c5, with an empty
HOME, an empty `build/` and no PDK_ROOT or FLOW_HOME in the environment.
All four ended with status 0 in 60 minutes, every figure equal to the
records of R16 and R19, and the LEF of release 1.1 equal to release
1.0's.

Release 1.0 is commit 803210a (tag release-1.0). Its release run (R17)
was `make signoff SIGNOFF_ARGS=--release` and `make views` from a clean
checkout with an empty HOME and an empty `build/`, and gave SIGNOFF PASS
(30 passed, the lock and the record included). `make signoff` still
rebuilds it unchanged.

## RTL freeze

The RTL is frozen at commit e45f6af: no run since has called for an RTL
change. At 45% utilization the frozen netlist gives a core of
4421.52 x 1104.32 um (4,882,773 um2) and a die of 4441.76 x 1126.08 um
(5,001,777 um2), derived in the specification, section 6.1.

## Open items

No item stands in `signoff/pending`. Release 5.0's frozen check, which
stopped in R35 on release 2.0's final DEF and stood there as a `tool:`
row, now reads release 2.0's final layout as a database with its own
views (R36). The
weaknesses below are known and written down in the records named.

- The four flops of release 1.1 have no scan and stand outside the
  chains, so scan test does not cover the flag (R19). In release 2.0
  they are in the chains.
- Release 2.0's outline departs from the statement's 45% and four to
  one on purpose, as its own locked target. Releases 1.0 and 1.1 are the
  statement's deliverable.
- The SWITCHED cases of the testbench rely on the bench's fixed clock
  phases to place a W1C clear in the very cycle of a set; a coverage
  check in the test fails if that case is not reached.
- Mutant 18 of the second draw of release 1.0 (`--seed 7`) survives. It
  changes only the number of wait states after an AHB reset has dropped a
  coefficient access, which the interface leaves free (R11).
- Memory timing rests on the SRAM's typical view only and is an estimate.
  The kit's density rules were not run.
- The out_clk falling edge lags its rise plus half a period by up to
  0.4 ns at ss (integration notes, section 4).
- The equal-trace simulation of `make equal-trace` runs in Verilator, like
  the sign-off's own bench.
- Release 3.0's acceptance figure of 5.0 ns for the shortest mux-output
  phase departs from the statement's 6.25 ns on purpose, as its own
  target. At ss out_clk's low phase is 4.57 ns at its pin in OCT mode,
  which the zero-delay netlist simulation does not show (integration
  notes, section 12).
- Release 3.0's worst setup, +0.172 ns in oct at ss, is an ADC input. Its
  window is not centred (hold at ff +0.445 ns), because the capture
  registers came out 0.3 ns earlier in the tree than in the trial. A
  shorter chain that would centre it stopped the spare script, which
  found no free point within 125 um of a control cell (R25).
- Release 3.0's clock skew is 0.497 ns at ss, against 0.430 ns in
  release 2.0, because the Hilbert FIR's registers fall below the balance
  window with extracted parasitics.
- Mutants 104 and 108 survive in release 3.0 as in every release; they
  change no output (R06).
- The coverage check of the grade's `apply` run proves that the APPLY
  trains land at both phases and in the first free hclk cycle, which
  reaches the handshake window only for periods that repeat against hclk
  every 50 ns (10 and 12.5 ns). The window itself cannot be seen at the
  ports, and the argument rests on zero-delay simulation (R25).

- Release 4.0's worst clock-gate enable is a port gate's, +1.346 ns in
  oct at ss, against +4.992 ns for release 3.0's gates: the port gate's
  clock pin arrives about 0.4 ns early by design, and the history write
  decode includes the core reset's fanout tree (R31).
- Release 4.0's macro clock pins arrive 0.17 ns later than release
  3.0's at ss (2.93 to 3.21 ns), inside the window of the other sinks;
  insertion is 3.241 ns against the 3.5 ns limit and the memory read
  class keeps +2.365 ns (R31).
- The bench's SRAM check rests while `scan_en` is high, and no bench
  run raises `scan_en`, so no run checks that `scan_en` opens the port
  gates. Equivalence holds `scan_en` at 0, and the scan shift simulation
  does not observe the macro clocks, so that wiring rests on the RTL as
  written. An extra gate opening whose cause no run reaches would not be
  seen either (R29).
- The layout tool's own power recovery resized no cell on this design,
  so the downsizing is a script of the project's, judged on the
  placement estimate (R30).
- Mutants 104 and 108 survive in release 4.0 as in every release; they
  change no output (R06). Mutant 15 of release 4.0's draw, a coefficient
  RAM's chip select held active while its port's gate follows the
  select, changes only the RAM's idle pins and was set aside by the
  sign-off's rule.
- Release 5.0's SRAM timing rests on the kit's views at 1.8 V and 25 C.
  The slow view is the slow-process view scaled by 1.662, the largest
  ss to tt delay ratio of the design's clock buffers (the mean is 1.524),
  which stands in for the macro's own behaviour at 1.60 V and 100 C. The
  kit's typical view at 100 C, thirteen times slower at a thirteenth of
  the energy, is taken as a fault of its characterization and not used
  (R33).
- Release 5.0's supply feed was proved on the full floorplan's grid
  check and by the sign-off's grid, IR drop and LVS on the routed
  layout, not on a layout of one macro, since the repository holds no
  reduced design. The fed line ends were chosen from the GDS's shapes,
  which carry no net names on met3 (R33, R34).
- Release 5.0's output window is 0.621 ns against release 4.0's
  0.370 ns, inside the 1.0 ns limit; its level keeps 0.20 of met2 in
  reserve in global routing against 0.25, for one gcell edge beside the
  feed bars of the first north macro (R35).
- Release 5.0's frozen check starts from release 2.0's final DEF read
  again by the sign-off's OpenROAD with the kit's LEFs and written as a
  database, because the flow's own database has a newer schema than the
  sign-off's OpenROAD reads (R36).
- Mutants 104 and 108 survive in release 5.0 as in every release; they
  change no output (R06).
- Release 5.0's port-gate check rides on the end of the `scan` run,
  because the sign-off allows twelve runs and all are taken; it holds
  the core in reset, so it shows that `scan_en` opens each gate, not that
  the gates pass edges during a shift with the core running.

- Release 5.1's select flop has no scan and stands outside the chains,
  so scan test does not cover REVISION (the specification, section 14.6).
- Release 5.1's taps load two released nets on small drivers more: the
  page term's inv_1 costs the lidar path from haddr[7] into the bus state
  0.141 ns (+4.761 ns left at ss), and the select's sink on the data_sel
  hclk leaf delays that leaf's clock pins by about 13 ps, which leaves
  the worst hold of the block, haddr[10] into coef_addr_q[8], at
  +0.036 ns at ff in shift and capture against release 5.0's +0.049 ns
  (R38).
- A cut of the REVISION select's own reset cannot be shown by the
  four-state reset check, because the select clears at the first idle
  hclk edge; the ahb_reset run's check of hrdata during hresetn stands
  for it (R38).
- The equivalence checker stops at its first difference, so release
  5.0's netlist is shown to differ from the REVISION RTL only at
  hrdata[0], hrdata[8] and hrdata[10] through four variants of the RTL
  and a strict-mode run, not by one run that lists every difference
  (R37).
- The global router reports four to six gcell edges beside the north
  pins over the reserved capacity during release 5.1's ECO, with free
  tracks; the ECO stage reports them and the detailed router's
  violation count (0) is its gate (R37).
- Mutants 104 and 108 survive in release 5.1 as in every release; no
  mutant of the sign-off's draw fell on the new select (R38).

- Releases 1.0 to 5.1 carry the four faults that release 5.2 mends
  (R40): OVERRUN and SHORT can be lost when two closes come within an
  hclk period; a core reset can drop a close that is still crossing to
  hclk, or set a flag falsely through the reset-domain crossing of the
  flag's toggle path; a core reset in the second half of the bare end's
  cycle makes the block send that end again; and a core reset just after
  an out_clk edge clears that cycle before the FFT engine captures it.
  Their RTL and layouts stay as released.
- Release 5.2's mend of the reset-domain crossing has no simulation. It
  rests on the scheme, in which no hclk register on the path takes the
  core reset and the flags come from two hclk registers reset by hresetn
  alone (the specification, section 15.2), and on the sign-off's
  crossings check (R41).
- Checks 2 to 4 of release 5.2's bench look at the pins just after the
  out_clk edge, which holds for RTL and zero-delay netlists only. The
  EN = 0 and overrun forms of the second check, the first-half resets of
  the third and the late-overrun form of the first pass on release 5.1
  too and guard the mended path alone; the pair positions of the first
  check are counted, not judged (R40).
- A core reset that falls within the setup window of an out_clk edge
  can be taken at that edge or the next, and the output registers can
  then disagree for that one cycle (the interface document, section 4,
  and the specification, section 15.3). A close that is crossing when
  hresetn falls, or that the AHB reset's stop makes, sets its flag after
  hresetn rises (the interface document, section 3.3).
- Mutant 109 of release 5.2's draw, the OCT leg's hand-back count, is
  its one survivor; it changes no output (R06, R40).
- Release 5.2's global routes pass one gcell edge one track over the
  reserve, at the east channel's mouth in routing and at the first north
  macro's west feed bars in the ECO; both routed with no violation, and
  the mouth's margin is thin for this netlist (R40).
- The layout tool's timer gives no slew to nets that case analysis holds
  constant, so the flow's repairs before the ECO leave the scan_en tree's
  slew to the ECO's repair with scan_en set free in oct (R41).

This design is one flat level, so flat timing across a hierarchy and a
split of the IR-drop limit between levels do not arise. The integration
notes give the chip its share of the IR-drop limit.
