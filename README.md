# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 with twelve SRAM macros, in two speed
grades of one RTL: 800 MHz for a print bar of 250,000 lines per second and
900 MHz for 281,250. A derivative for 4,096-column modules runs the same RTL
with six error-line macros at 375,000 lines per second.

![Final layout of release 1.4 (run r14-route-01): nine error-line macros along the south edge, table copies and tile in the west column, logic in the north band](doc/layout_r14.png)

## Release 1.6

Release 1.6 hands off the 800 MHz grade and the 4,096-column derivative as
metal revisions of releases 1.4 and 1.5. In both released layouts the tile
macro's clock gate takes its test enable from a tie cell instead of the scan
enable, because release 1.4's gating patch connected it to a name that
`threshold_tile` does not have (gate-fault-01). The gate works as planned in
the functional, BIST and capture modes, but in the shift mode the tile
macro is clocked only when its chip enable happens to be high. Release 1.6's
RTL joins the test enable to `threshold_tile`'s own `test_en` and reports
`GRADE` and `REVISION` in `ID` from per-level defines. Each revision cuts the
gate's test enable from its tie cell and joins it to the scan-enable tree,
and builds `REVISION` 1 from spares, with wiring on M1 to M4 alone:
`corbina_ht_r14_metal` reads 0x4854_1010 and `corbina_ht_4096_metal`
0x4834_1010. Three new checks run on every level, a trace of every clock
gate's test enable in the final netlist, a lint of the RTL and a
macro-clock simulation, and they fail on releases 1.4 and 1.5 at exactly the
tile gate. Both revisions end in `SIGNOFF PASS` (`signoff/corbina_ht_r14_metal.toml`,
`signoff/corbina_ht_4096_metal.toml`), also under the release bars, with
every figure within 1 ps of their base layouts. The derivative's views check
now passes, since its miss came from the check's own timing of the block.
What the release holds and hands over is in
[doc/release_1_6.rst](doc/release_1_6.rst).

## Release 1.5

Release 1.5 adds a 4,096-column derivative of release 1.4 for a narrower
print module. The column count is now the top's parameter `COLUMNS` (6,144
by default, or 4,096), and every constant it sets follows from it: the last
column, the tile prefetch, the counter widths, the error line's banks, the
BIST's macros and the part number in `ID`, which reads 0x4834_0010. At 6,144
columns the patched RTL is proven equal to release 1.4's. The derivative is
laid out in its own floorplan and outline of 279.18 x 199.26 um, with its six
error-line macros against the south and east edges, the two table copies side
by side above the PLL keep-out, its own bumps and release 1.1's pin order on
each edge. It ends in `SIGNOFF PASS` (`signoff/corbina_ht_4096.toml`) with
+47.4 ps of setup and +22.5 ps of hold, and draws 42.43 mW on the workload.
Its views check missed by up to 0.065 ps on two setup arcs when it was
released; release 1.6 traced that to the check's own timing of the block and
fixed it there, and the check now passes on it (d4096-views-01). Releases
1.0 to 1.4 stay signed off beside it.
What the release holds and hands over is in
[doc/release_1_5.rst](doc/release_1_5.rst).

## Release 1.4

Release 1.4 lays the 800 MHz grade out anew for power and area, in release
1.1's outline, pins and grid, and hands the new layout off in place of
release 1.1's. Each memory macro's clock now passes a clock gate enabled by
the chip enable that the macro samples, because the kit's memory views charge
clock energy on every edge, enabled or not. The layout takes levers that only
its own level sets: the kit's hold cells for hold repair, the scan chains
reordered by clock leaf after the tree, and larger clock-tree leaves. Spare
cells are placed into the final layout as in the 900 MHz grade. On the
sustained workload the grade draws 42.95 mW where release 1.1 draws
60.67 mW, with less than half of release 1.1's hold-repair cells. The level
ends in `SIGNOFF PASS` (`signoff/corbina_ht_r14.toml`), releases 1.0 to 1.3
stay signed off beside it, and their final DEFs rebuild byte for byte
(release-05). What the release holds and hands over is in
[doc/release_1_4.rst](doc/release_1_4.rst).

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

The 800 MHz figures are those of release 1.6's metal revision of release
1.4's layout (r16-signoff-01, whole sign-off with its record at commit
78e5c82, own checks in r16-checks-01 and r16-metal-01), with release 1.4's
figures (r14-signoff-01 at commit fb68bbc) beside them where they differ.
The 900 MHz figures are those of the grade's first metal revision
(metal-signoff-01 at commit 18a26c6, rebuilt in release-04 to release-06;
its layout rebuilt byte for byte in release-07).
The derivative's figures are those of its metal revision (r16-signoff-01 at
commit 368877f, in the clean rebuild of release-07), with release 1.5's
(d4096-signoff-01 at commit 859a7c2) beside them where they differ. A single
figure holds for every layout.

| target | required, 800 MHz / 900 MHz | 800 MHz grade, metal revision (release 1.4) | 900 MHz grade, metal revision | 4,096-column derivative, metal revision (release 1.5) |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1,250 / 1,111 ps, 35 ps uncertainty, 5% OCV; the 800 MHz layout at least +25 ps | +74.0 ps | +48.3 ps | +47.4 ps |
| AXI4-Lite clock | 2,500 / 2,222 ps, divided from the core clock and forwarded | met | met | met |
| scan shift clock | 10,000 ps | met | met | met |
| hold at SS and FF, both modes | no violation, 8 ps uncertainty; the block keeps 15 ps for the chip's flat timing | +22.1 ps (func), +21.9 ps (shift) at FF; +46.7 ps at SS (shift +22.9 ps at FF, +45.9 ps at SS) | +22.9 ps (both modes) at FF; +37.2 ps at SS | +22.5 ps (both modes) at FF; +54.8 ps at SS |
| port budgets | pixel 560 / 500 ps, primary 500 / 445 ps, AXI4-Lite 1.25 / 1.111 ns, scan 4 ns | met | met | met |
| reset inputs into their synchronizers | 1.25 / 1.111 ns | met | met | met |
| throughput | at least 1.99 pixels per cycle | 1.9988 | 1.9988 | 1.9988 |
| power at TT on the sustained workload | the 800 MHz layout at least 15% below release 1.1's 60.67 mW (51.6 mW) | 42.95 mW | 68.2 mW | 42.43 mW |
| logic power, less the macros | the 800 MHz layout not above release 1.1's 12.5 mW, gates and spares included | 11.88 mW | not a target | 11.80 mW (not a target) |
| hold-repair cells | the 800 MHz layout at most half of release 1.1's 7,650, at the same margins | 3,373 | 7,615 | 2,840 (held to 3,825) |
| size | about 48,000 placed cells | 46,059 with taps and memories (36,369 logic cells, 517 of them spare and tie cells) | 50,908 (40,668 logic cells, 550 spare and tie cells) | 42,440 with taps and memories (35,103 logic cells, 440 spare and tie cells; plan about 43,000) |
| SLVT share | at most 32% of cells | 7.1% synthesized, 3.9% final | 9.2% synthesized, 4.6% final | 6.0% synthesized, 2.5% final |
| outline and pins | about 1.4:1, long side east-west, 54% utilization; later layouts in release 1.1's outline and pins | 323.46 x 231.12 um (1.400:1), release 1.1's pins and pin order (frozen check), 53.93% placed | the same outline, pins and pin order (frozen check); 55.23% placed | 279.18 x 199.26 um (1.401:1) of its own, held by the locked die-area goal; release 1.1's pin edges and order (frozen check); 53.97% at the floorplan |
| PLL keep-out | 50 x 50 um at the southwest corner, cells and M1 to M7 | held | held | held |
| routing layers | signals on M1 to M7, M8 and M9 supply only | held, 0 router violations | held, 0 router violations | held, 0 router violations |
| static IR drop | 3% per rail at 1.25 times the layout's peak power | 1.23% VDD, 1.18% VSS (nominal bumps); 1.39%, 1.18% (swapped) | 2.11% VDD, 1.46% VSS (nominal); 1.83%, 1.81% (swapped) | 1.36% VDD, 1.16% VSS (nominal); 1.39%, 1.19% (swapped) |
| memory BIST | all 12 macros at once, final netlist | passes through the macro clock gates; each OR-write memory model fails exactly its own macros | the same, without gates | all 9 macros at once, passes; each OR-write model fails exactly its own macros; absent bank's FAIL bits 0 |
| scan | full scan | 8 chains of 996 or 997 flops, reordered by clock leaf after the tree, shift simulation passes, chain table matches the netlist | 8 chains of 996 or 997 flops stitched by location, shift simulation passes | 8 chains of 965 or 966 flops, reordered after the tree, shift simulation passes, chain table matches |
| clock-gate test enables | every macro clocked in shift, as the clocking description gives | every gate's test enable reaches `scan_en` through buffers, every macro clock follows `clk` in shift, lint clean (release 1.4: the tile gate's test enable is on a tie cell, listed in `signoff/pending`) | the same, without macro gates | the same (release 1.5: the tile gate's fault, listed in `signoff/pending`) |
| DRC and LVS | no error beyond a stock block's | pass, DRC on 159 of 792 windows | pass, DRC on 159 of 792 windows | pass, DRC on 112 of 560 windows |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | LEF and the SS, TT and FF models agree with the block, 0 misses | the same, 0 misses | the same, 0 misses (release 1.5 now also 0, after the check's fix in d4096-views-01) |
| `ID` | grade and revision in bits 11:8 and 15:12 | 0x4854_1010 (0x4854_0010) | 0x4854_1110 | 0x4834_1010 (0x4834_0010) |
| spare cells | a whole group of about ten RVT spares within 30 um of every logic cell | 47 groups, worst reach 29.86 um, five cells of groups 28 and 37 now used | 50 groups, worst reach 29.92 um (spares-place-01) | 40 groups, worst reach 29.78 um, three cells of group 24 now used |
| metal revision | M1 to M4 and V1 to V3 only, no cell changed | 5 spares, 14 nets rerouted (ceiling 14), V4 to V9, M5 to M9 and Pad unchanged, 0 cells added, moved, resized or removed | 5 spares, 11 nets rerouted, the same | 3 spares, 9 nets rerouted (ceiling 9), the same |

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
- Release 1.2's grade and the spare layout read `GRADE` 0 though they are
  900 MHz layouts. Neither is handed off, and the metal revision reads 1.
- Spare groups are placed just densely enough: the worst reach is 29.92 um of
  30, and 1,222 logic cells have one group in reach (spares-place-01).
- The 900 MHz grade is signed off at 900 MHz only.
- Most of the 900 MHz grade's 7,615 hold buffers lie on scan hops, three
  quarters of them between two clock leaves. The chain order by clock leaf
  and the hold cells that release 1.4 uses would remove part of them, but the
  grade keeps its layout (g900-route-01).
- The memory clock gates save 17 mW on the kit's memory views, which charge
  clock energy on both edges of every cycle. A compiled memory draws most of
  its clock energy only when enabled, so in silicon the saving is smaller.
- Reordering the chains by clock leaf doubled the scan wire of the recovered
  layout (13.6 to 31.8 mm), whose power is inside the measured figure but was
  not measured alone (hold-levers-01).
- In the recovered layout 1,929 chains of hold cells still sit on scan hops
  between flops on one clock leaf, where the flop's own clock-to-output is
  short of its hold time, the uncertainty and the 25 ps margin, and chains
  into memory inputs rose from 129 to 391 once the hold cells were allowed,
  which was not traced (r14-route-01).
- Of the datapath levers, power recovery after routing was tried once and
  dropped for its hold result before its power was measured, and synthesis
  settings and threshold swaps were not tried (power-levers-01). The
  breakdown script's lever row for the memories' clock charge assumes a free
  clock and overstates gated macros.
- The recovered layout's spares reach every logic cell within 29.86 um of
  the 30 um allowed (r14-route-01).
- Releases 1.4 and 1.5 keep the tile gate's test enable on a tie cell. Their
  three check failures stand in `signoff/pending`, and the chip takes the
  release 1.6 revisions in their place (gate-fault-01).
- Every proof holds `scan_en` at 0, so the proofs cover `ID` and the
  functional mode only, and they take the RTL's unknowns as don't care
  because three remain (r16-eq-01).
- The revisions join the tile gate to the nearest scan-enable net on M1 to
  M4, not to the tile's own net, which has wiring above M4. Release 1.4's
  `REVISION` bit needs five spares, since its `ID` decode net runs on M5
  (r16-metal-01).
- The reach check counts spare cells, not free ones, so groups 24, 28 and 37
  still count as whole though some of their cells are used.
- The views check does not see a clock-to-output arc moved by 0.1 ps, which
  its 1 ps allowance for the model's sampling covers (d4096-views-01).
- The clean rebuild of release 1.6 rebuilt every layout byte for byte and
  signed off the derivative and both revisions, but the sign-offs of the six
  older levels were stopped for time (release-07); their last sign-off in a
  clean rebuild is release-06's.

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

    make -j 3 -k SIGNOFF_JOBS=4
    signoff run signoff/corbina_ht_r14_metal.toml --release
    signoff run signoff/corbina_ht_4096_metal.toml --release
    signoff run signoff/corbina_ht_900_metal.toml --release

`make` builds synthesis, release 1.0's layout to its ECO stage, the hand-off
views and their check, and the whole sign-off of release 1.0 with the
project's own checks. It then applies the release 1.1 patches, makes the ECO
on release 1.0's database, runs the new sweeps on both RTLs, and checks and
signs off release 1.1. It lays out the 900 MHz grade at 1.111 ns with release
1.1's pins and checks and signs it off, places the spare cells into the
grade's layout, maps the ID patch onto them as the metal revision, and checks
and signs off both layouts. It applies the memory clock gates to release
1.1's RTL, lays out the recovered 800 MHz layout with its levers and spares,
and checks and signs it off. It applies the column patches, lays out the
4,096-column derivative in its own floorplan, and signs it off with its own
checks. Last it applies release 1.6's patches, maps each revision's change
onto release 1.4's and the derivative's layouts, reroutes the changed nets
with every other wire held, and checks and signs off both revisions. Every
level also runs the trace of its clock gates' test enables, the lint of its
RTL and the macro-clock simulation. On releases 1.4 and 1.5 these three
fail at the tile gate, as `signoff/pending` lists, so `make` ends with an
error there, and `-k` lets every other target finish. A sign-off holds
about 8 GB, and three at once with four jobs each stay within the machine's
48 GB, though the DRC windows then take most of a run. The other commands
apply the release bars to the three handed-off layouts, under which no item
may stay open. What the clean rebuild of release 1.6 ran is in release-07.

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
| `make r14` | the recovered 800 MHz layout in `build/r14/`: patched sources, synthesis, layout with its levers, spares, own checks, views and whole sign-off |
| `make r14-gds` | the recovered layout with its spares, `build/r14/flow/spares.gds` |
| `make r14-checks` | the project's own checks of the recovered layout: reach, chain table, hold census, gate report and the checks of every final layout |
| `make d4096` | the 4,096-column derivative in `build/d4096/`: patched sources, synthesis, its own floorplan, layout with release 1.4's levers, spares, whole sign-off, IR, power breakdown, own checks and views |
| `make d4096-gds` | the derivative's layout with its spares, `build/d4096/flow/spares.gds` |
| `make d4096-checks` | the project's own checks of the derivative, with the equivalence at 6,144 columns, the elaboration check and the bank paths |
| `make d4096-bench` | the patched testbench at 4,096 columns on the derivative's RTL and at 6,144 on release 1.4's, and the tile prefetch case failing on bad RTL |
| `make d4096-early` | sign-off's early check of the derivative's constraints on its synthesized netlist |
| `make r16-src` | release 1.6's patched RTL and testbench in `build/r16/src/` and both revisions' design descriptions |
| `make r14-metal`, `d4096-metal` | each metal revision: synthesis of the revised RTL, change list, edits, held-wiring reroute, splice, whole sign-off, IR, power breakdown and own checks |
| `make r14-metal-gds`, `d4096-metal-gds` | each revision's final layout, `build/r14_metal/flow/metal.gds` and `build/d4096_metal/flow/metal.gds` |
| `make r14-metal-checks`, `d4096-metal-checks` | each revision's own checks: masks, reach, chain table, hold census, SLVT, floorplan, scan shift, reset check, BIST, `ID`, clock and gate reports, views and the three test-enable checks with their bad inputs |
| `make r16-equivalence` | release 1.6's RTL at its defaults proved equal to release 1.5's at both column counts |
| `make enable-checks` | the test-enable trace, lint and macro-clock simulation of one level (`gate-trace`, `lint`, `macro-clock`, each with its bad inputs) |
| `make id-check` | `ID` read back on a level's final netlist against its value |
| `make power-r11` | release 1.1's power from a power run of its own, grouped by role, unit and threshold voltage |
| `make power-breakdown`, `power-breakdown-bad` | the grouping of a sign-off's per-instance power, and its failing runs on damaged tables |
| `make rounding-share` | primary shares on flat patches from the model |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints in `build/flow/views/`, held to the block by `make views-check` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off's early check of constraints and taps on the placed design |
| `make check` | the project's own checks on the placed design (SLVT share, floorplan and scan) |
| `make scan-sim`, `reset-xcheck`, `bist-netlist`, `clock-report`, `ir-bumps` | the project's own checks on the final layout, which `make signoff` also runs |
| `make bench` | the testbench on the RTL in the four-state simulator |
| `make signoff` | the full sign-off and the project's own checks of release 1.0, release 1.1, the 900 MHz grade, its spare layout, its metal revision, the recovered 800 MHz layout, the 4,096-column derivative and both release 1.6 revisions (`signoff-r10`, `signoff-r11`, `signoff-g900`, `signoff-spares`, `signoff-metal`, `signoff-r14`, `signoff-d4096`, `signoff-r14-metal`, `signoff-d4096-metal`) |
| `make clean` | removes `build/flow`, `build/eco`, `build/g900`, `build/spares`, `build/metal`, `build/r14`, `build/d4096`, `build/r16`, `build/r14_metal`, `build/d4096_metal` and the sign-off reports |

`PRIMARIES=N` on the make command line overrides the top parameter for
synthesis and the equivalence check. `LAYOUT_THREADS` and `SIGNOFF_JOBS` (8 by
default) limit the cores of the layout stages and of sign-off. Build products
go to `build/`, which is never committed.

## Testing

The landing checks are

    make ci

which runs the design, testbench, coverage and mutant checks of sign-off, the
design and testbench checks of release 1.1's configuration on the patched
sources, the same two checks of release 1.4's configuration on the sources
with the memory clock gates (release 1.1's testbench on the patched RTL), the
new sweeps on both RTLs, the metal revision's ID bench on release 1.1's and
the revision's RTL, the flow through placement with its own checks, the
equivalence check of the placed netlist, sign-off's early check on the placed
DEF, the 900 MHz grade's synthesis with its early check, and the
derivative's checks: both column patches applied, the design and testbench
checks of its configuration at 4,096 columns, the elaboration check, the
patched testbench at both column counts and the early check of its
synthesized netlist, and release 1.6's checks: every patch applied, the design
and testbench checks of both revisions' configurations (the revised
testbench with each revision's defines, at 6,144 and at 4,096 columns), and
the lint of the revised RTL with both revisions' defines. The six sign-off
runs go side by side. `.ci/run` calls it on a clean checkout; its time with
release 1.6's checks is in ci-07.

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
- `doc/release_1_4.rst`: the recovered 800 MHz layout, its levers and what it hands over
- `doc/release_1_5.rst`: the 4,096-column derivative and what it hands over
- `doc/release_1_6.rst`: the metal revisions of release 1.4's layout and of the derivative, and the checks of clock-gate test enables
- `doc/power.rst`: the power on the workload, its breakdown and the levers
- `runs/README.rst`: the run table and the records of deciding runs
- `tools/README.rst`: the tools, their versions and which runs each step
