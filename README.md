# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 at 800 MHz with twelve SRAM macros.

(Layout picture: to be added once the block is routed.)

The block is not signed off. Open items are listed in `signoff/pending`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1,250 ps | +48.5 ps on a routed layout of the first RTL; current RTL +69.8 ps at placement | sta-01, place-02 |
| AXI4-Lite clock | 2,500 ps, divided from the core clock | met on a routed layout of the first RTL | sta-01 |
| scan shift clock | 10,000 ps | met, hold included, on a routed layout of the first RTL | sta-01 |
| hold at SS and FF | no violation | +9.8 ps at FF on a routed layout of the first RTL | sta-01 |
| throughput | at least 1.99 pixels per cycle | 1.9988 on the RTL | ci-01 |
| placed cells | about 48,000 | 41,338, taps and memories included | place-02 |
| synthesized cells | | 29,507 | place-02 |
| SLVT share | at most 32% of cells | 6.0% synthesized, 3.1% placed | place-02 |
| outline | about 1.4:1 at 54% utilization | 323.46 x 231.12 um (1.400:1), 55.2% | place-02 |
| static IR drop | 3% per rail at 1.25 times peak power | not yet run | |
| equivalence of the placed netlist with the RTL | proved | proved after reset | place-02, eq-01 |
| memory BIST on all 12 macros, final netlist | passes | passes on the RTL; final netlist not yet run | ci-01 |

Timing figures rest on typical-only memory views and are estimates.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), KLayout's Python module, and the
sign-off command `signoff`.

| command | result |
|---|---|
| `make` | everything to GDS, then the full sign-off |
| `make synth` | `build/flow/1_synth.v` and its reports |
| `make floorplan`, `place`, `cts`, `route`, `finish` | the stage databases in `build/flow/` |
| `make gds` | `build/flow/6_final.gds` |
| `make eco` | the ECO stage on the routed database (no ECO exists yet) |
| `make views` | hand-off views for each corner (the views script is not written yet) |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make check` | the project's own checks on the placed design (SLVT share, floorplan and scan) |
| `make scan-sim`, `reset-xcheck`, `clock-report`, `ir-bumps` | the project's own checks on the final layout, which `make signoff` also runs |
| `make bench` | the testbench on the RTL in the four-state simulator |
| `make signoff` | the full sign-off and the project's own checks |
| `make clean` | removes `build/flow` and the sign-off reports |

`PRIMARIES=N` on the make command line overrides the top parameter for
synthesis and the equivalence check. `LAYOUT_THREADS` (8 by default) and
`SIGNOFF_JOBS` (all cores by default) limit the cores of the layout stages and
of sign-off. Build products go to `build/`, which is never committed.

## Testing

The landing checks are

    make ci

which runs the design, testbench and mutant checks of sign-off, the flow
through placement with its own checks, the equivalence check of the placed
netlist and sign-off's early check on the placed DEF. `.ci/run` calls it on a
clean checkout, and it takes about 15 minutes on four cores.

## Documents

- `doc/specification.rst`: arithmetic, schedule and memories
- `doc/interface.rst`: ports, registers and resets
- `doc/constraints.rst`: clocks, port budgets, exceptions and derates
- `runs/README.rst`: the run table and the records of deciding runs
