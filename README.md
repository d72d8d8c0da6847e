# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 with twelve SRAM macros, in two speed
grades of one RTL: 800 MHz for a print bar of 250,000 lines per second and
900 MHz for 281,250.

![Final layout of release 1.1: nine error-line macros along the south edge, table copies and tile in the west column, logic in the north band](doc/layout.png)

## Release 1.3

Release 1.3 hands off the 900 MHz grade as its first metal revision. Spare
cells were placed into release 1.2's final grade layout by a placement ECO
(50 groups of ten RVT spares and a tie cell, a whole group within 30 um of
every logic cell), and on that spare layout the revision puts the grade and
revision into `ID` from spares and wiring alone: five spares, eleven nets
rerouted on M2 to M4, and no cell or shape on V4 and above changed. The
revision reads `ID` 0x4854_1110 and replaces release 1.2's grade for the
chip. Both new levels end in `SIGNOFF PASS` (`signoff/corbina_ht_900_spares.toml`,
`signoff/corbina_ht_900_metal.toml`), with the project's own checks passing
on both layouts, and releases 1.0, 1.1 and 1.2 stay signed off beside them
(release-04). What the release holds and hands over is in
[doc/release_1_3.rst](doc/release_1_3.rst).

## Release 1.2

Release 1.2 offers the block in two grades. The 800 MHz grade is release 1.1
as it was released. The 900 MHz grade is release 1.1's RTL and testbench laid
out anew at 1.111 ns in release 1.1's outline, with the same pins in the same
places and order, so that the chip can place either grade without change
([doc/release_1_2.rst](doc/release_1_2.rst)).

## Targets and results

The 800 MHz figures are release 1.1's (r11-eco-01 at commit 8070d46, rebuilt
in release-02, release-03 and release-04). The 900 MHz figures are those of
the grade's first metal revision (metal-signoff-01 at commit 18a26c6, its
own checks at 0fd36fb, rebuilt in release-04), which equal release 1.2's
grade (g900-signoff-01) but for the spares. A single figure holds for both
grades.

| target | required, 800 MHz / 900 MHz | 800 MHz grade | 900 MHz grade, metal revision |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1,250 / 1,111 ps, 35 ps uncertainty, 5% OCV | +69.9 ps | +48.3 ps |
| AXI4-Lite clock | 2,500 / 2,222 ps, divided from the core clock and forwarded | met | met |
| scan shift clock | 10,000 ps | met | met |
| hold at SS and FF, both modes | no violation, 8 ps uncertainty; the block keeps 15 ps for the chip's flat timing | +20.6 ps (func), +20.9 ps (shift) at FF; +51.8 ps at SS | +22.9 ps (both modes) at FF; +37.2 ps at SS |
| port budgets | pixel 560 / 500 ps, primary 500 / 445 ps, AXI4-Lite 1.25 / 1.111 ns, scan 4 ns | met | met |
| reset inputs into their synchronizers | 1.25 / 1.111 ns | met | met |
| throughput | at least 1.99 pixels per cycle | 1.9988 | 1.9988 |
| size | about 48,000 placed cells | 49,941 with taps and memories (40,251 logic cells) | 50,908 (40,668 logic cells, 550 spare and tie cells) |
| SLVT share | at most 32% of cells | 5.3% final | 9.2% synthesized, 4.6% final |
| outline and pins | about 1.4:1, long side east-west, 54% utilization; the grade in release 1.1's outline and pins | 323.46 x 231.12 um (1.400:1), 55.17% placed | the same outline, pins and pin order (frozen check); 55.23% placed |
| PLL keep-out | 50 x 50 um at the southwest corner, cells and M1 to M7 | held | held |
| routing layers | signals on M1 to M7, M8 and M9 supply only | held, 0 router violations | held, 0 router violations |
| static IR drop | 3% per rail at 1.25 times the grade's peak power | 1.88% VDD, 1.29% VSS (nominal bumps); 1.62%, 1.61% (swapped) | 2.11% VDD, 1.46% VSS (nominal); 1.83%, 1.81% (swapped) |
| memory BIST | all 12 macros at once, final netlist | passes; each OR-write memory model fails exactly its own macros | the same |
| scan | full scan, chains stitched by location | 8 chains of 996 to 998 flops, shift simulation passes | 8 chains of 996 or 997 flops, shift simulation passes |
| DRC and LVS | no error beyond a stock block's | pass, DRC on 159 of 792 windows | pass, DRC on 159 of 792 windows |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF and the SS, TT and FF models agree with the block, 0 misses | the same, 0 misses |
| ECO size (800 MHz grade) | release 1.0's cells, pins and outline kept | 31 cells added, 0 moved, resized or removed, 90 nets rerouted | not an ECO |
| power | none | 60.7 mW at TT on the sustained workload | 68.2 mW |
| `ID` | grade and revision in bits 11:8 and 15:12 | 0x4854_0010 | 0x4854_1110 |
| spare cells (900 MHz) | a whole group of about ten RVT spares within 30 um of every logic cell | none | 50 groups, worst reach 29.92 um (spares-place-01) |
| metal revision (900 MHz) | M1 to M4 and V1 to V3 only, no cell changed | not a revision | 5 spares, 11 nets rerouted, V4 to V9, M5 to M9 and Pad unchanged, 0 cells added, moved, resized or removed |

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
  9.3 points (rounding-01). The arithmetic stays as specified in both grades
  because every output would change.
- A pixel whose prefix sums never exceed the threshold takes primary P - 1
  even at zero coverage, and the fixed-threshold mode loses light tints
  (rounding-01).
- Seven gates of release 1.0 lost their only load to the release 1.1 ECO and
  stay in that layout, because the ECO removes no released cell.
- The 800 MHz grade has no spare cells, so a fix to it needs a new layout.
- Release 1.2's grade and the spare layout read `GRADE` 0 though they are
  900 MHz layouts. Neither is handed off, and the metal revision reads 1.
- Spare groups are placed just densely enough: the worst reach is 29.92 um of
  30, and 1,222 logic cells have one group in reach (spares-place-01).
- The 900 MHz grade is signed off at 900 MHz only.
- Most of the grade's 7,615 hold buffers lie on scan hops, three quarters of
  them between two clock leaves. A chain order by clock leaf would remove
  part of them, but they cost neither setup nor room (g900-route-01).

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO at the pixel input, made on
release 1.0's final layout. It accepts a page start only in a cycle in which
the core is enabled, and the page keeps the mode of that cycle. Release 1.0
could accept a page start as `s_axil_aresetn` or a `CTRL` write that clears
`ENABLE` reached the core, and run it in mode 0 or take it one cycle after
`ENABLE` had cleared. The interface gives the last edge that can accept one:
the first `clk` edge after the write's `s_axil_bvalid` edge, and the fourth
after `s_axil_aresetn` falls. What changed and what is handed over is listed
in [doc/release_1_1.rst](doc/release_1_1.rst).

## Release 1.0

Release 1.0 was signed off at commit 1f279fe (signoff-06), and its clean
rebuild and release sign-off are recorded in `runs/release-01.rst`. Its RTL
and flow stay in `rtl/`, `tb/` and `flow/`, and `make` still rebuilds its
database exactly, since the ECO of release 1.1 starts from it. What it hands
over is listed in [doc/release.rst](doc/release.rst), and the chip's figures
are in [doc/integration.rst](doc/integration.rst).

## Checking the release

From a clean checkout, with `build/` empty or a link to an empty folder:

    make -j 2 SIGNOFF_JOBS=7
    signoff run signoff/corbina_ht_900_metal.toml --release

`make` builds synthesis, release 1.0's layout to its ECO stage, the hand-off
views and their check, and the whole sign-off of release 1.0 with the
project's own checks. It then applies the release 1.1 patches, makes the ECO
on release 1.0's database, runs the new sweeps on both RTLs, and checks and
signs off release 1.1. It lays out the 900 MHz grade at 1.111 ns with release
1.1's pins and checks and signs it off. Last it places the spare cells into
the grade's layout, maps the ID patch onto them as the metal revision, and
checks and signs off both layouts. With `-j 2` a sign-off runs beside the
next layout, and `SIGNOFF_JOBS=7` keeps the two within the machine's 15
cores. The whole run took 2 h 2 min (release-04). The second
command applies the release bars to the metal revision, under which no item
may stay open, and `signoff run signoff/corbina_ht_r11.toml --release` does
the same for the 800 MHz grade.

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
| `make g900` | the 900 MHz grade in `build/g900/`: synthesis, layout, own checks, views and whole sign-off |
| `make g900-gds` | the grade's layout to `build/g900/flow/7_eco.gds` |
| `make g900-checks` | the project's own checks, views and hold buffer census of the grade's layout |
| `make g900-early` | sign-off's early check of the grade's constraints on its synthesized netlist |
| `make spares` | the spare layout in `build/spares/`: placement ECO on the grade's layout, reach check, own checks, views and whole sign-off |
| `make spares-reach` | the spare reach check, which must pass on the layout and fail on a copy without one group |
| `make metal` | the metal revision in `build/metal/`: patched sources, synthesis, change mapping, held-wiring reroute, own checks, views and whole sign-off |
| `make metal-bench` | the revision's testbench, which must fail on release 1.1's `ID` and pass on the revision's |
| `make metal-masks` | the layer-by-layer comparison of the revision with the spare layout, failing on any change above M4 |
| `make spare-map` | the picture of the spare groups, `doc/spare_map.png` |
| `make rounding-share` | primary shares on flat patches from the model |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints in `build/flow/views/`, held to the block by `make views-check` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make check` | the project's own checks on the placed design (SLVT share, floorplan and scan) |
| `make scan-sim`, `reset-xcheck`, `bist-netlist`, `clock-report`, `ir-bumps` | the project's own checks on the final layout, which `make signoff` also runs |
| `make bench` | the testbench on the RTL in the four-state simulator |
| `make signoff` | the full sign-off and the project's own checks of release 1.0, release 1.1, the 900 MHz grade, its spare layout and its metal revision (`signoff-r10`, `signoff-r11`, `signoff-g900`, `signoff-spares`, `signoff-metal`) |
| `make clean` | removes `build/flow`, `build/eco`, `build/g900`, `build/spares`, `build/metal` and the sign-off reports |

`PRIMARIES=N` on the make command line overrides the top parameter for
synthesis and the equivalence check. `LAYOUT_THREADS` and `SIGNOFF_JOBS` (8 by
default) limit the cores of the layout stages and of sign-off. Build products
go to `build/`, which is never committed.

## Testing

The landing checks are

    make ci

which runs the design, testbench, coverage and mutant checks of sign-off, the
design and testbench checks of release 1.1's configuration on the patched
sources, the new sweeps on both RTLs, the metal revision's ID bench on release
1.1's and the revision's RTL, the flow through placement with its own checks,
the equivalence check of the placed netlist, sign-off's early check on the
placed DEF, and the 900 MHz grade's synthesis with its early check. The two
sign-off runs go side by side. `.ci/run` calls it on a clean checkout, and it
takes about 14 minutes (ci-04).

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
- `doc/release_1_2.rst`: the two grades of release 1.2 and what the 900 MHz grade hands over
- `doc/release_1_3.rst`: the spare layout and the first metal revision of the 900 MHz grade, and what the revision hands over
- `runs/README.rst`: the run table and the records of deciding runs
- `tools/README.rst`: the tools, their versions and which runs each step
