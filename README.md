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

![Placed layout](doc/images/antigua_rsmp_placed.png)

**Status: not signed off.** The design is placed and its clock tree is
being closed; no sign-off run has given SIGNOFF PASS.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (see `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss, oct mode, placed, ideal clock | within 5% of 12.5 ns (-0.63 ns) | +0.473 ns | R04 |
| Setup at ss, lidar mode, placed, ideal clock | 0 ns | +8.07 ns | R04 |
| Setup and hold in oct, lidar, shift, routed | 0 ns | not yet run | |
| clk_core insertion from either source pin, ss | 3.5 ns | 4.86 ns (sinks), 5.08 ns (out_clk) | R03 |
| Insertion legs matched | 0.3 ns | 0.06 ns | R03 |
| clk_core skew | 0.6 ns | 0.375 ns | R03 |
| Output window, 34 bits at the out_clk pin | 1.0 ns, settled by 45% | not yet measured | |
| Reference to output latency | 64 cycles | 58 cycles (by construction) | |
| Throughput, sustained workload | 1.0 sample a cycle | 1.0000 | bench, workload run |
| Utilization at the floorplan | 45% | 45.7% | R02 |
| Static IR drop, 6 mW a macro | 3% a rail | 0.49% VDD, 0.19% VSS (flow's analysis at placement) | R02 |
| Scan chains | 6, within 10% | 6 of 843 flops, 0% spread | R04 |
| Cells | about 38,000 | 21,588 at TAPS = 8 | R01 |

Memory timing rests on the SRAM's typical view only, so every memory
figure is an estimate.

## Use

Tools this project needs: the `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts, KLayout, Python 3,
the sky130A PDK with `sky130_sram_macros`, and the implementation tools
listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench and mutants under the sign-off, synthesis, equivalence, placement with its checks, the early sign-off check and the floorplan check |
| `make bench` | Every testbench run on the RTL |
| `make synth`, `make eqcheck` | Synthesis at the slow corner and its equivalence to the RTL |
| `make floorplan`, `make place`, `make place-check` | Layout stages and the placement checks |
| `make cts-trial` | Clock tree and its insertion report |
| `make scan-sim` | Shift simulation through all six chains, and its broken-chain run |
| `make signoff-function` | Sign-off of lock, design and bench |

`build/` holds every result and may be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: function, memories, clocks, modes, resets, floorplan and clock tree
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `runs/runs.rst`: the table of runs and a record of each run that decided something

## Open items

Misses stand in `signoff/pending` with their figures once the first full
sign-off has run. This design is one flat level, so flat timing across a
hierarchy and a split of the IR-drop limit do not arise.

The locked limits give `cells = 76000` as the planned size, twice the
specification's figure of about 38,000 instances. The size check is
therefore looser than the specification, and the row `limits-cells` in
`signoff/pending` records it.
