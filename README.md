# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 at 800 MHz with twelve SRAM macros.

![Final layout of release 1.1: nine error-line macros along the south edge, table copies and tile in the west column, logic in the north band](doc/layout.png)

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO at the pixel input, made
on release 1.0's final layout, and it is signed off. The whole sign-off of the
ECO layout (`signoff/corbina_ht_r11.toml`) ends in `SIGNOFF PASS` with the
project's own checks passing on that layout (r11-eco-01, at commit 8070d46),
and release 1.0's sign-off still passes. From a clean checkout of that commit
`make` ended with both sign-offs passing, and the release bars of
`signoff run signoff/corbina_ht_r11.toml --release` passed (release-02). `signoff/pending` is empty. The
picture shows the ECO layout. What changed and what is handed over is listed
in [doc/release_1_1.rst](doc/release_1_1.rst).

### Erratum of release 1.0

Release 1.0 could accept a page start as `s_axil_aresetn` or a `CTRL` write
that clears `ENABLE` reached the core. Accepted in the cycle in which the
AXI4-Lite reset arrived, the page ran in mode 0 instead of its set mode, and
one cycle later a page was taken although `ENABLE` had already cleared. A
clearing `CTRL` write had the same one-cycle lag. Release 1.1 accepts a page
start only in a cycle in which the core is enabled, and the page keeps the
mode of that cycle. The interface gives the last edge that can accept one:
the first `clk` edge after the write's `s_axil_bvalid` edge, and the fourth
after `s_axil_aresetn` falls.

## Targets and results

Figures are those of release 1.1 (r11-eco-01). Release 1.0's (signoff-06) are
the same where no other value is given.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1,250 ps, 35 ps uncertainty, 5% OCV | +69.9 ps | r11-eco-01 |
| AXI4-Lite clock | 2,500 ps, divided from the core clock and forwarded | met | r11-eco-01 |
| scan shift clock | 10,000 ps | met | r11-eco-01 |
| hold at SS and FF, both modes | no violation, 8 ps uncertainty; the block keeps 15 ps for the chip's flat timing | +20.6 ps (func), +20.9 ps (shift) at FF; +51.8 ps at SS | r11-eco-01 |
| port budgets | 560 ps pixel, 500 ps primary, 1.25 ns AXI4-Lite, 4 ns scan | met | r11-eco-01 |
| throughput | at least 1.99 pixels per cycle | 1.9988 | r11-eco-01 (bench) |
| size | about 48,000 placed cells | 49,941 with taps and memories (40,251 logic cells; release 1.0 49,910), with `PRIMARIES` at its largest value, 16 | r11-eco-01 |
| SLVT share | at most 32% of cells | 5.0% synthesized (7.0% in the patched synthesis, whose cells only the ECO cones use), 5.3% final | r11-eco-01 |
| outline | about 1.4:1, long side east-west, 54% utilization | 323.46 x 231.12 um (1.400:1), sized for 54.09% at the floorplan; 55.17% placed, 56.27% after release 1.0's ECO stage | signoff-06 |
| PLL keep-out | 50 x 50 um at the southwest corner, cells and M1 to M7 | held | signoff-06 (own floorplan check) |
| routing layers | signals on M1 to M7, M8 and M9 supply only | held, 0 router violations | r11-eco-01 |
| static IR drop | 3% per rail at 1.25 times peak power | 1.88% VDD, 1.29% VSS (nominal bumps); 1.62%, 1.61% (swapped) | r11-eco-01 |
| memory BIST | all 12 macros at once, final netlist | passes; each OR-write memory model fails exactly its own macros | r11-eco-01 |
| scan | full scan, chains stitched by location | 8 chains of 996 to 998 flops, shift simulation passes | r11-eco-01 |
| DRC and LVS | no error beyond a stock block's | pass, DRC on 159 of 792 windows | r11-eco-01 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF and the SS, TT and FF models agree with the block, 0 misses | r11-eco-01 |
| ECO size | release 1.0's cells, pins and outline kept | 31 cells added, 0 moved, resized or removed, 90 nets rerouted | r11-eco-01 |
| power | none | 60.7 mW at TT on the sustained workload | r11-eco-01 |

Every timing, power and IR figure rests on the typical-only views of the SRAM
macros and is an estimate. The kit ships no layout for the memories, so their
cells are empty in the GDS, and DRC is judged on a sample of the die's
windows. The verification plan lists what the testbench does not drive and
the three mutants that survive. The run names refer to `runs/`.

## Open for a later release

- Each of the four error parts of step 7 of the arithmetic is rounded on its
  own, so the parts miss the residual for 160 of its 511 values. On flat
  patches this moves a chosen primary's share by up to 0.43 percentage points
  with the testbench's tile, and the 7-bit error clamp moves shares by up to
  9.3 points (rounding-01). The arithmetic stays as specified in release 1.1
  because every output would change.
- A pixel whose prefix sums never exceed the threshold takes primary P - 1
  even at zero coverage, and the fixed-threshold mode loses light tints
  (rounding-01).
- Seven gates of release 1.0 lost their only load to the ECO and stay in the
  layout, because the ECO removes no released cell.

## Release 1.0

Release 1.0 was signed off at commit 1f279fe (signoff-06), and its clean
rebuild and release sign-off are recorded in `runs/release-01.rst`. Its RTL
and flow stay in `rtl/`, `tb/` and `flow/`, and `make` still rebuilds its
database exactly, since the ECO of release 1.1 starts from it. What it hands
over is listed in [doc/release.rst](doc/release.rst), and the chip's figures,
which hold for both releases, are in [doc/integration.rst](doc/integration.rst).

## Checking the release

From a clean checkout, with `build/` empty or a link to an empty folder:

    make
    signoff run signoff/corbina_ht_r11.toml --release

`make` builds synthesis, release 1.0's layout to its ECO stage, the hand-off
views and their check, and the whole sign-off of release 1.0 with the
project's own checks. It then applies the release 1.1 patches, synthesizes
the patched RTL, makes the ECO on release 1.0's database, runs the new
testbench sweeps on both RTLs, the project's own checks and views of the ECO
layout, and the whole sign-off of release 1.1. It takes about an hour and a
half on eight cores. The second command applies the release bars to release
1.1, under which no item may stay open.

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
| `make eco`, `gds` | release 1.0's ECO stage on the routed database, with its final `build/flow/7_eco.gds` |
| `make eco-src` | the patched RTL and testbench of release 1.1 in `build/eco/src/` |
| `make eco-r11` | the release 1.1 ECO on release 1.0's final database, `build/eco/flow/eco.*` |
| `make eco-checks` | the project's own checks and the hand-off views of the ECO layout |
| `make eco-bench` | the new sweeps, which must fail on release 1.0's RTL and pass on release 1.1's |
| `make rounding-share` | primary shares on flat patches from the model |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints in `build/flow/views/`, held to the block by `make views-check` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make check` | the project's own checks on the placed design (SLVT share, floorplan and scan) |
| `make scan-sim`, `reset-xcheck`, `bist-netlist`, `clock-report`, `ir-bumps` | the project's own checks on the final layout, which `make signoff` also runs |
| `make bench` | the testbench on the RTL in the four-state simulator |
| `make signoff` | the full sign-off and the project's own checks of both releases (`signoff-r10`, `signoff-r11`) |
| `make clean` | removes `build/flow`, `build/eco` and the sign-off reports |

`PRIMARIES=N` on the make command line overrides the top parameter for
synthesis and the equivalence check. `LAYOUT_THREADS` and `SIGNOFF_JOBS` (8 by
default) limit the cores of the layout stages and of sign-off. Build products
go to `build/`, which is never committed.

## Testing

The landing checks are

    make ci

which runs the design, testbench and mutant checks of sign-off, the design
and testbench checks of release 1.1's configuration on the patched sources,
the new sweeps on both RTLs, the flow through placement with its own checks,
the equivalence check of the placed netlist and sign-off's early check on the
placed DEF. `.ci/run` calls it on a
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
- `doc/release_1_1.rst`: the release 1.1 ECO, the erratum of release 1.0 and what release 1.1 hands over
- `runs/README.rst`: the run table and the records of deciding runs
- `tools/README.rst`: the tools, their versions and which runs each step
