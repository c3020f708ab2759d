# Antigua-RSMP

Antigua-RSMP is the chirp-linearization resampler of a swept-source OCT and
FMCW lidar receiver. It resamples two 14-bit beat channels onto uniform
steps of the reference interferometer's phase (Hilbert FIR, CORDIC, phase
unwrap and target search, then an 8-tap polyphase interpolator over eight
history banks) and emits one 32-bit output pair per target crossing. It is
one flat sky130hd block, `antigua_rsmp`, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, an 80 MHz (OCT) and a 50 MHz
(lidar) sample clock behind a glitch-free mux, an AHB-Lite slave on hclk
and scan on scan_clk.

![Routed layout](doc/images/antigua_rsmp_routed.png)

**Status: signed off.** `make signoff` from a clean checkout gives
SIGNOFF PASS in all three modes (oct, lidar, shift) at ss, tt and ff, and
the project's own checks of what the sign-off does not measure (clock
report, scan shift, four-state reset, floorplan and scan targets) pass
(run R10). The RTL is frozen (section "RTL freeze" below).

## Targets and results

The table gives each target of the specification against the figure of
run R10 unless stated (records in `runs/`). Timing is from the sign-off's
extracted parasitics with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, oct / lidar / shift, ss | 0 ns | +0.264 / +4.775 / +16.035 ns | R10 |
| Hold, every mode and corner | 0 ns | +0.016 ns | R10 |
| ADC inputs, from the mean clock and from the source pin | 5.0 ns oct, 8.0 ns lidar | met | R10 |
| AHB inputs and outputs | 12.5 ns | met | R10 |
| East outputs settled after the out_clk edge, ss | 5.625 ns (oct), 9.0 ns (lidar) | met | R10 |
| Output window, 34 bits at the pin, ss | 1.0 ns | 0.300 ns | R10 |
| clk_core insertion from either source pin, ss | 3.5 ns | 3.291 ns oct, 3.267 ns lidar (out_clk 2.72 ns) | R10 |
| Insertion legs matched | 0.3 ns | 0.024 ns | R10 |
| clk_core skew, memory clock pins included, ss | 0.6 ns | 0.357 ns | R10 |
| Static IR drop, 6 mW a macro | 3% a rail | 0.53% | R10 |
| Scan chains | 6, within 10% | 6 of 843 flops, 0% spread | R04, R10 |
| Utilization at the floorplan | 45% | 45.7% (47.1% placed) | R02, R10 |
| Reference to output latency | 64 cycles | 58 cycles (by construction) | |
| Throughput, sustained workload | 1.0 sample a cycle | 1.0 | R10 |
| Cells | about 38,000 | 21,329 at TAPS = 8 | R01, R10 |
| DRC, LVS | clean | 0 markers, clean | R10 |

Memory timing rests on the SRAM's typical view only, so every memory
figure is an estimate.

## Use

Tools this project needs: the `signoff` command (the project's
sign-off), Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts, KLayout,
Python 3, the sky130A PDK with `sky130_sram_macros`, and the
implementation tools listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench, coverage and mutants under the sign-off, synthesis, equivalence, placement with its checks, the early sign-off check and the floorplan check |
| `make signoff` | Every result from the checkout to GDS, the whole sign-off, and the project's own clock report, scan shift and four-state reset simulations |
| `make bench` | Every testbench run on the RTL |
| `make synth`, `make equivalence` | Synthesis at the slow corner and its equivalence to the RTL |
| `make place`, `make place-check`, `make cts`, `make layout` | Layout stages and their checks, to GDS |
| `make clock-final` | Clock report on the routed layout with extracted parasitics |
| `make scan-sim`, `make xcheck` | Shift through all six chains; no control output unknown after reset |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |

`build/` holds every result and may be a link to a folder elsewhere. A
stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: function, memories, clocks, modes, resets, floorplan and clock tree
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/integration.rst`: hand-off views, power, clocks, resets and test for the chip
- `runs/runs.rst`: the table of runs and a record of each run that decided something

## RTL freeze

The RTL is frozen at commit e45f6af: no run since has called for an RTL
change. At 45% utilization the frozen netlist gives a core of
4421.52 x 1104.32 um (4,882,773 um2) and a die of 4441.76 x 1126.08 um
(5,001,777 um2), derived in the specification, section 6.1.

## Open items

- `limits-cells` in `signoff/pending`: the locked limits plan 76,000
  cells, twice the specification's figure of about 38,000 instances, so
  the size bar is looser than the specification.
- The netlist has 21,329 cells, 44% under the specification's figure;
  nothing was added to reach it.

This design is one flat level, so flat timing across a hierarchy and a
split of the IR-drop limit do not arise.
