# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 at 800 MHz with twelve SRAM macros.

![Routed layout: nine error-line macros along the south edge, table copies and tile in the west column, logic in the north band](doc/layout.png)

The picture shows the routed layout of run route-02, which signoff-05 rebuilt
unchanged.

The block is signed off: the whole sign-off of run signoff-05 ends in
`SIGNOFF PASS`, and the project's own checks pass in the same run.
`signoff/pending` is empty.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1,250 ps, 35 ps uncertainty, 5% OCV | +59.8 ps | signoff-05 |
| AXI4-Lite clock | 2,500 ps, divided from the core clock and forwarded | met | signoff-05 |
| scan shift clock | 10,000 ps | met | signoff-05 |
| hold at SS and FF, both modes | no violation, 8 ps uncertainty | +9.1 ps (func), +9.5 ps (shift) | signoff-05 |
| port budgets | 560 ps pixel, 500 ps primary, 1.25 ns AXI4-Lite, 4 ns scan | met | signoff-05 |
| throughput | at least 1.99 pixels per cycle | 1.9988 | signoff-05 (bench) |
| size | about 48,000 placed cells | 46,178 after routing, taps and memories included (29,366 synthesized), with `PRIMARIES` at its largest value, 16 | signoff-05 |
| SLVT share | at most 32% of cells | 5.0% synthesized, 3.8% routed | route-02 |
| outline | about 1.4:1, long side east-west, 54% utilization | 323.46 x 231.12 um (1.400:1), 55.2% placed | route-02 |
| PLL keep-out | 50 x 50 um at the southwest corner, cells and M1 to M7 | held | route-02 (own floorplan check) |
| routing layers | signals on M1 to M7, M8 and M9 supply only | held, 0 router violations | route-02 |
| static IR drop | 3% per rail at 1.25 times peak power | 1.88% VDD, 1.29% VSS (nominal bumps); 1.62%, 1.60% (swapped) | ir-01 |
| memory BIST | all 12 macros at once, final netlist | passes | signoff-05 (gate simulation and own BIST run) |
| scan | full scan, chains stitched by location | 8 chains of 996 or 997 flops, shift simulation passes | route-02 |
| DRC and LVS | no error beyond a stock block's | pass, on 159 of 792 DRC windows | signoff-05 |

Every timing, power and IR figure rests on the typical-only views of the SRAM
macros and is an estimate. The run names refer to `runs/`.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), KLayout's Python module, and the
sign-off command `signoff`, which judges the block.

| command | result |
|---|---|
| `make` | everything to GDS, the hand-off views and the full sign-off |
| `make synth` | `build/flow/1_synth.v` and its reports |
| `make floorplan`, `place`, `cts`, `route`, `finish` | the stage databases in `build/flow/` |
| `make gds` | `build/flow/6_final.gds` |
| `make eco` | the ECO stage on the routed database (none is needed at present) |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints in `build/flow/views/` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make check` | the project's own checks on the placed design (SLVT share, floorplan and scan) |
| `make scan-sim`, `reset-xcheck`, `bist-netlist`, `clock-report`, `ir-bumps` | the project's own checks on the final layout, which `make signoff` also runs |
| `make bench` | the testbench on the RTL in the four-state simulator |
| `make signoff` | the full sign-off and the project's own checks |
| `make clean` | removes `build/flow` and the sign-off reports |

`PRIMARIES=N` on the make command line overrides the top parameter for
synthesis and the equivalence check. `LAYOUT_THREADS` and `SIGNOFF_JOBS` (8 by
default) limit the cores of the layout stages and of sign-off. Build products
go to `build/`, which is never committed.

## Testing

The landing checks are

    make ci

which runs the design, testbench and mutant checks of sign-off, the flow
through placement with its own checks, the equivalence check of the placed
netlist and sign-off's early check on the placed DEF. `.ci/run` calls it on a
clean checkout, and it takes about 15 minutes.

## Documents

- `doc/specification.rst`: rates, arithmetic, schedule, memories and the RTL freeze
- `doc/interface.rst`: ports, registers, windows and resets
- `doc/pipeline.rst`: the stream pipeline and its depths
- `doc/clocking.rst`: clocks, resets, the window handshake and the BIST
- `doc/constraints.rst`: clocks, port budgets, exceptions and derates
- `doc/floorplan.rst`, `doc/power_grid.rst`, `doc/physical.rst`: the layout
- `doc/verification.rst`: the test plan and the project's own checks
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: what the chip must provide and how software brings the block up
- `runs/README.rst`: the run table and the records of deciding runs
- `tools/README.rst`: the tools, their versions and which runs each step
