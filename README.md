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

**Status: release 1.0 (commit 803210a), signed off.** `make signoff`
with the release bars, from a clean checkout of that commit, gives
SIGNOFF PASS in all four sign-off modes (oct, lidar, shift, capture) at
ss, tt and ff, and the project's own checks of what the sign-off does not
measure (clock report, scan shift, four-state reset, floorplan and scan
targets) pass, as does `make views` (run R17). The RTL is frozen
(section "RTL freeze").

## Targets and results

The table gives each target of the specification against the figure of
run R16 (commit 7fee03d) unless stated. The release run R17 of commit
803210a gave every figure again, exactly (records in `runs/`). Timing is
from the sign-off's extracted parasitics with 5% OCV and the
specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss, oct / lidar / shift / capture | 0 ns | +0.491 / +4.900 / +16.175 / +16.175 ns | R16 |
| Hold, worst mode and corner (oct and lidar at ff) | 0 ns | +0.057 ns | R16 |
| Hold, shift and capture at ff | 0 ns | +0.069 ns | R16 |
| ADC inputs, from the mean clock and from the source pin | 5.0 ns oct, 8.0 ns lidar | met | R16 |
| AHB inputs and outputs | 12.5 ns | met | R16 |
| East outputs settled after the out_clk edge, ss | 5.625 ns (oct), 9.0 ns (lidar) | 1.681 ns | R16 |
| Output window, 34 bits at the pin, ss | 1.0 ns | 0.406 ns | R16 |
| clk_core insertion from either source pin, ss | 3.5 ns | 3.247 ns oct, 3.224 ns lidar (out_clk 2.70 ns) | R16 |
| Insertion legs matched | 0.3 ns | 0.023 ns | R16 |
| clk_core skew, memory clock pins included, ss | 0.6 ns | 0.469 ns | R16 |
| Static IR drop, 6 mW a macro | 3% a rail | 0.52% | R16 |
| Scan chains | 6, within 10% | 6 of 843 or 844 flops | R16 |
| Utilization at the floorplan | 45% | 45.7% (47.2% placed) | R02, R16 |
| Die area | 5,002,000 um2 | 5,001,777 um2 | R16 |
| Reference to output latency | 64 cycles | 58 cycles (by construction) | |
| Throughput, sustained workload | 1.0 sample a cycle | 1.0 | R16 |
| Synthesized cells | at most 1.5 x 44,000 | 21,329 at TAPS = 8 | R14, R16 |
| Spare cells | about 1% | 279 (1.0%) in 31 clusters | R16 |
| DRC, LVS | clean | 0 markers, clean | R16 |

Memory timing rests on the SRAM's typical view only, so every memory
figure is an estimate.

## Use

Tools this project needs: the `signoff` command (the project's
sign-off), Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts, KLayout,
Python 3, the sky130A PDK with `sky130_sram_macros`, and the
implementation tools listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench, coverage and mutants under the sign-off, synthesis and its equivalence, placement with its checks, equivalence of the placed netlist (chains and spares in, scan_en low), the early sign-off check and the floorplan check |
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

`build/` holds every result and may be a link to a folder elsewhere. A
stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: function, memories, clocks, modes, resets, floorplan, spare cells, clock tree and timing closure
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/integration.rst`: outline, pins, power, clocks, resets, port timing, test, spares and hand-off views for the chip
- `runs/runs.rst`: the table of runs and a record of each run that decided something

## Release

Release 1.0 is commit 803210a. Its release run (run R17) was
`make signoff SIGNOFF_ARGS=--release` and `make views` from a clean
checkout with an empty HOME and an empty `build/`. It gave SIGNOFF PASS
(30 passed, the lock and the record included) with every figure equal to
the table above, which comes from R16 on the same layout, and built and
read back every hand-off view. Nothing stands in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit e45f6af: no run since has called for an RTL
change. At 45% utilization the frozen netlist gives a core of
4421.52 x 1104.32 um (4,882,773 um2) and a die of 4441.76 x 1126.08 um
(5,001,777 um2), derived in the specification, section 6.1.

## Open items

Nothing stands in `signoff/pending`. The weaknesses below are known and
written down in the records named.

- Mutant 18 of the second draw (`--seed 7`) survives. It changes only the
  number of wait states after an AHB reset has dropped a coefficient
  access, which the interface leaves free (R11).
- Memory timing rests on the SRAM's typical view only and is an estimate.
  The kit's density rules were not run.
- The out_clk falling edge lags its rise plus half a period by up to
  0.4 ns at ss (integration notes, section 4).
- The equal-trace simulation of `make equal-trace` runs in Verilator, like
  the sign-off's own bench.

This design is one flat level, so flat timing across a hierarchy and a
split of the IR-drop limit between levels do not arise. The integration
notes give the chip its share of the IR-drop limit.
