# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 at 800 MHz with twelve SRAM macros.

![Final layout: nine error-line macros along the south edge, table copies and tile in the west column, logic in the north band](doc/layout.png)

## Release 1.0

Release 1.0 is signed off. The whole sign-off of the final layout ends in
`SIGNOFF PASS`, and the project's own checks pass in the same run
(signoff-06, at commit 1f279fe). `signoff/pending` is empty. The picture
shows that layout, after the ECO stage. What is handed over, and where each
item is built, is listed in [doc/release.rst](doc/release.rst), and the chip's
figures are in [doc/integration.rst](doc/integration.rst). The release build
from a clean checkout is recorded in `runs/release-01.rst`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1,250 ps, 35 ps uncertainty, 5% OCV | +69.9 ps | signoff-06 |
| AXI4-Lite clock | 2,500 ps, divided from the core clock and forwarded | met | signoff-06 |
| scan shift clock | 10,000 ps | met | signoff-06 |
| hold at SS and FF, both modes | no violation, 8 ps uncertainty; the block keeps 15 ps for the chip's flat timing | +20.6 ps (func), +20.5 ps (shift) at FF; +51.8 ps at SS | signoff-06 |
| port budgets | 560 ps pixel, 500 ps primary, 1.25 ns AXI4-Lite, 4 ns scan | met | signoff-06 |
| throughput | at least 1.99 pixels per cycle | 1.9988 | signoff-06 (bench) |
| size | about 48,000 placed cells | 49,910 after the ECO stage, taps and memories included (40,220 logic cells, 29,366 synthesized), with `PRIMARIES` at its largest value, 16 | signoff-06 |
| SLVT share | at most 32% of cells | 5.0% synthesized, 5.3% final | signoff-06 |
| outline | about 1.4:1, long side east-west, 54% utilization | 323.46 x 231.12 um (1.400:1), sized for 54.09% at the floorplan; 55.17% placed, 56.27% after the ECO stage | signoff-06 |
| PLL keep-out | 50 x 50 um at the southwest corner, cells and M1 to M7 | held | signoff-06 (own floorplan check) |
| routing layers | signals on M1 to M7, M8 and M9 supply only | held, 0 router violations | signoff-06 |
| static IR drop | 3% per rail at 1.25 times peak power | 1.88% VDD, 1.29% VSS (nominal bumps); 1.62%, 1.61% (swapped) | ir-02 |
| memory BIST | all 12 macros at once, final netlist | passes; each OR-write memory model fails exactly its own macros | bist-01 |
| scan | full scan, chains stitched by location | 8 chains of 996 or 997 flops, shift simulation passes | signoff-06 |
| DRC and LVS | no error beyond a stock block's | pass, DRC on 159 of 792 windows | signoff-06 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF and the SS, TT and FF models agree with the block, 0 misses | views-01 |
| power | none | 60.7 mW at TT on the sustained workload | signoff-06 |

Every timing, power and IR figure rests on the typical-only views of the SRAM
macros and is an estimate. The kit ships no layout for the memories, so their
cells are empty in the GDS, and DRC is judged on a sample of the die's
windows. The verification plan lists what the testbench does not drive and
the three mutants that survive. The run names refer to `runs/`.

## Checking the release

From a clean checkout, with `build/` empty or a link to an empty folder:

    make
    signoff run signoff/corbina_ht.toml --release

`make` builds synthesis, the layout to the ECO stage, the hand-off views and
their check, and runs the whole sign-off with the project's own checks. It
takes about an hour on eight cores. The second command applies the release
bars, under which no item may stay open.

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
| `make eco`, `gds` | the ECO stage on the routed database, with the final `build/flow/7_eco.gds` |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints in `build/flow/views/`, held to the block by `make views-check` |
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
- `doc/integration.rst`: what the chip needs to place, time and bring up four slices
- `doc/release.rst`: what release 1.0 hands over and where each item is built
- `runs/README.rst`: the run table and the records of deciding runs
- `tools/README.rst`: the tools, their versions and which runs each step
