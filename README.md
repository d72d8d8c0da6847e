# Corbina-HT

Corbina-HT is one slice of a press ASIC's halftoner. It takes a band of four
print rows as 8-bit coverage-table indices on an AXI4-Stream, chooses a
Neugebauer primary for every pixel by error diffusion against a blue-noise
threshold tile, and returns the 4-bit primaries on a second AXI4-Stream at two
pixels per cycle. An AXI4-Lite port loads the tables and the tile and sets the
mode. The block is built flat in ASAP7 with twelve SRAM macros, in two speed
grades of one RTL: 800 MHz for a print bar of 250,000 lines per second and
900 MHz for 281,250. A derivative for 4,096-column modules runs the same RTL
with six error-line macros at 375,000 lines per second, and a compact slice
of the 800 MHz grade fits a 300 x 250 um slot of the chip's bump grid.

![Final layout of the compact slice of release 1.8 (run compact-route-01): 299.70 x 213.84 um, nine error-line macros along the south edge, table copies at the top of the west column with the tile on the PLL keep-out, logic in the north band](doc/layout_compact.png)

## Layouts for the chip

The chip takes one of four layouts. Each carries two ECOs on the layout
named here: release 1.9's reset change, which holds every ready and valid
output low while its reset input is low and drops a window request at the
AXI4-Lite reset (release notes 1.9), and release 1.10's power-up change,
which also holds the five AXI4-Lite ready and valid outputs low until the
AXI4-Lite registers have left reset (release notes 1.10).

| product | level | layout |
|---|---|---|
| 800 MHz, 6,144 columns | `corbina_ht_r14_metal` | release 1.6's metal revision of release 1.4's layout |
| 800 MHz, 6,144 columns, 300 x 250 um slot | `corbina_ht_compact` | release 1.8's compact layout of release 1.6's RTL, offered beside `corbina_ht_r14_metal` |
| 900 MHz, 6,144 columns | `corbina_ht_900_r17` | release 1.7's new layout of release 1.6's RTL |
| 800 MHz, 4,096 columns | `corbina_ht_4096_metal` | release 1.6's metal revision of release 1.5's derivative |

`corbina_ht_900_r17` replaces the 900 MHz grade's metal revision for the
chip. The compact slice is for a chip floorplan with 300 x 250 um slots; the
current one keeps `corbina_ht_r14_metal`. The seven other levels (`corbina_ht`, `corbina_ht_r11`,
`corbina_ht_900`, `corbina_ht_900_spares`, `corbina_ht_900_metal`,
`corbina_ht_r14` and `corbina_ht_4096`) are superseded. They stay buildable
and signed off, because the hand-off layouts start from them and a released
database must still rebuild. Software tells the layouts apart by `ID`, whose
value for every level is given in the interface description. What each
release changed, hands over and leaves open is in its release notes,
[doc/release.rst](doc/release.rst) for release 1.0 and
`doc/release_1_N.rst` for release 1.N.

## Targets and results

Every column gives the level's layout with release 1.9's reset ECO and
release 1.10's power-up ECO, from its whole sign-off with the record and its
own checks (r110-signoff-01: `corbina_ht_r14_metal`, `corbina_ht_compact`
and `corbina_ht_900_r17` at commit 6a0c8c6, `corbina_ht_4096_metal` at
621c635). The power-up ECO changed none of the figures shown; where the
reset ECO changed one, release 1.8's stands beside it.
Under `corbina_ht_r14_metal` and `corbina_ht_4096_metal`, figures in brackets
are those of release 1.4's and release 1.5's layouts, which the revisions
start from (r14-signoff-01 at commit fb68bbc, d4096-signoff-01 at commit
859a7c2). A single figure holds for every layout.

| target | required, 800 MHz / 900 MHz | `corbina_ht_r14_metal` (release 1.4) | `corbina_ht_compact` | `corbina_ht_4096_metal` (release 1.5) | `corbina_ht_900_r17` |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1,250 / 1,111 ps, 35 ps uncertainty, 5% OCV; the 800 MHz layout at least +25 ps | +73.9 ps (release 1.8: +74.0 ps) | +53.5 ps | +47.4 ps | +53.0 ps at 1,111 ps |
| AXI4-Lite clock | 2,500 / 2,222 ps, divided from the core clock and forwarded | met | met | met | met |
| scan shift clock | 10,000 ps | met | met | met | met |
| hold at SS and FF, both modes | no violation, 8 ps uncertainty; the block keeps 15 ps for the chip's flat timing | +22.6 ps (func), +22.9 ps (shift) at FF; +46.9 ps at SS (release 1.8: +22.1, +21.9 and +46.7 ps; release 1.4: shift +22.9 ps at FF, +45.9 ps at SS) | +19.5 ps (both modes) at FF; +48.0 ps at SS | +22.5 ps (both modes) at FF; +54.8 ps at SS | +19.1 ps (both modes) at FF; +39.2 ps at SS |
| port budgets | pixel 560 / 500 ps, primary 500 / 445 ps, AXI4-Lite 1.25 / 1.111 ns, scan 4 ns | met | met | met | met |
| reset inputs into their synchronizers | 1.25 / 1.111 ns | met | met | met | met |
| throughput | at least 1.99 pixels per cycle | 1.9988 | 1.9988 | 1.9988 | 1.9988 |
| power at TT on the sustained workload | the 800 MHz layout at least 15% below release 1.1's 60.67 mW (51.6 mW) | 42.96 mW (release 1.8: 42.95 mW) | 42.86 mW (release 1.8: 42.85 mW; goal at most release 1.4's 42.95 mW) | 42.44 mW (release 1.8: 42.43 mW) | 48.68 mW (release 1.8: 48.67 mW; metal revision 68.23 mW) |
| logic power, less the macros | the 800 MHz layout not above release 1.1's 12.5 mW, gates and spares included | 11.89 mW (release 1.8: 11.88 mW) | 11.82 mW (release 1.8: 11.81 mW; goal at most release 1.4's 11.88 mW) | 11.81 mW (release 1.8: 11.80 mW; not a target) | 13.88 mW (release 1.8: 13.86 mW; at most the metal revision's 14.25 mW, goal 14.2 mW) |
| hold-repair cells | the 800 MHz layout at most half of release 1.1's 7,650, at the same margins | 3,373 | 1,939 (at most release 1.4's 3,373) | 2,840 (held to 3,825) | 2,393 (at most half of the metal revision's 7,615) |
| size | about 48,000 placed cells | 46,096 with taps and memories (36,406 logic cells, 517 of them spare and tie cells) | 43,499 with taps and memories (35,128 logic cells, 506 spare and tie cells) | 42,474 with taps and memories (35,137 logic cells, 440 spare and tie cells; plan about 43,000) | 45,502 with taps and memories (35,812 logic cells, 528 spare and tie cells) |
| SLVT share | at most 32% of cells | 7.1% synthesized, 3.9% final | 5.4% synthesized, 2.4% final | 6.0% synthesized, 2.5% final | 7.6% synthesized, 7.2% final |
| outline and pins | about 1.4:1, long side east-west, 54% utilization; later layouts in release 1.1's outline and pins; the compact slice at most 300 um wide and 64,300 um2 | 323.46 x 231.12 um (1.400:1), release 1.1's pins and pin order (frozen check), 53.93% placed | 299.70 x 213.84 um (1.402:1, 64,087.8 um2) of its own, a 300 x 250 um slot, held by a die-area goal; release 1.1's pin edges and order (frozen check); 64.75% placed | 279.18 x 199.26 um (1.401:1) of its own, held by the locked die-area goal; release 1.1's pin edges and order (frozen check); 53.97% at the floorplan | release 1.1's outline, pins and pin order (frozen check), 53.6% placed |
| PLL keep-out | 50 x 50 um at the southwest corner, cells and M1 to M7 | held | held | held | held |
| routing layers | signals on M1 to M7, M8 and M9 supply only | held, 0 router violations | held, 0 router violations | held, 0 router violations | held, 0 router violations |
| static IR drop | 3% per rail at 1.25 times the layout's peak power; the compact slice's own drop at most 2.0% | 1.23% VDD, 1.18% VSS (nominal bumps); 1.39%, 1.18% (swapped) | 1.39% VDD, 0.79% VSS (nominal bumps); 0.79%, 1.17% (swapped); the slice's own limit is 2.0% | 1.36% VDD, 1.16% VSS (nominal); 1.39%, 1.19% (swapped) | 1.45% VDD, 1.32% VSS (nominal bumps); 1.57%, 1.33% (swapped) |
| memory BIST | all 12 macros at once, final netlist | passes through the macro clock gates; each OR-write memory model fails exactly its own macros | all 12 macros at once through the macro clock gates, passes; each OR-write model fails exactly its own macros | all 9 macros at once, passes; each OR-write model fails exactly its own macros; absent bank's FAIL bits 0 | all 12 macros at once through the macro clock gates, passes; each OR-write model fails exactly its own macros |
| scan | full scan | 8 chains of 996 or 997 flops, reordered by clock leaf after the tree, shift simulation passes, chain table matches the netlist | 8 chains of 996 or 997 flops, reordered by clock leaf after the tree, shift simulation passes, chain table matches | 8 chains of 965 or 966 flops, reordered after the tree, shift simulation passes, chain table matches | 8 chains of 996 or 997 flops, reordered by clock leaf after the tree, shift simulation passes, chain table matches |
| clock-gate test enables | every macro clocked in shift, as the clocking description gives | every gate's test enable reaches `scan_en` through buffers, every macro clock follows `clk` in shift, lint clean (release 1.4: the tile gate's test enable is on a tie cell, listed in `signoff/pending`) | every gate's test enable reaches `scan_en`, every macro clock follows `clk` in shift and stays low while idle, lint clean | the same (release 1.5: the tile gate's fault, listed in `signoff/pending`) | every gate's test enable reaches `scan_en`, every macro clock follows `clk` in shift and stays low while idle, lint clean |
| DRC and LVS | no error beyond a stock block's | pass, DRC on 159 of 792 windows | pass, DRC on 132 of 660 windows | pass, DRC on 112 of 560 windows | pass, DRC on 159 of 792 windows |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | the same as `corbina_ht_compact` | LEF and the SS, TT and FF models agree with the block, 0 misses; the models' arcs from the reset inputs to the seven gated outputs are noted, not compared | the same as `corbina_ht_compact` | the same as `corbina_ht_compact` |
| `ID` | grade and revision in bits 11:8 and 15:12 | 0x4854_1010 (0x4854_0010) | 0x4854_2010 | 0x4834_1010 (0x4834_0010) | 0x4854_2110 |
| spare cells | a whole group of about ten RVT spares within 30 um of every logic cell | 47 groups, worst reach 29.86 um, five cells of groups 28 and 37 now used | 46 groups, worst reach 29.92 um | 40 groups, worst reach 29.78 um, three cells of group 24 now used | 48 groups, worst reach 29.92 um |
| metal revision | M1 to M4 and V1 to V3 only, no cell changed | 5 spares, 14 nets rerouted (ceiling 14), V4 to V9, M5 to M9 and Pad unchanged, 0 cells added, moved, resized or removed | not a revision (new layout) | 3 spares, 9 nets rerouted (ceiling 9), the same | not a revision (new layout) |
| reset change (release 1.9) | every ready and valid output low while its reset input is low, the window request dropped at the AXI4-Lite reset, by ECO on the released layout | 37 cells added (goal at most 37), 0 moved, resized or removed, 90 nets rerouted; the revision's placement, clock tree, pins, pin order and outline kept (frozen check) | 36 cells added, 82 nets rerouted (ECO summary); release 1.1's pin edges and order (frozen check) | 34 cells added (goal at most 34), 0 moved, resized or removed, 83 nets rerouted; the revision's placement, clock tree, pins, pin order and outline kept (frozen check) | 33 cells added, 81 nets rerouted (ECO summary); release 1.1's outline, pins and pin order (frozen check) |
| power-up change (release 1.10) | every AXI4-Lite ready and valid output low until the AXI4-Lite registers have left reset, no response before a request, by ECO on the released layout | 5 cells added and release 1.9's 5 for those ports removed, 11 nets rerouted (ECO summary); frozen goals against the revision still 37 added, 0 moved, resized or removed, 90 nets rerouted | 5 added, 5 removed, 11 nets rerouted (ECO summary); pin edges and order kept (frozen check) | 5 added, 5 removed, 14 nets rerouted (ECO summary); frozen goals still 34 added, 0 moved, resized or removed, now 85 nets rerouted | 5 added, 5 removed, 11 nets rerouted (ECO summary); outline, pins and pin order kept (frozen check) |

Every timing, power and IR figure rests on the typical-only views of the SRAM
macros and is an estimate. The kit ships no layout for the memories, so their
cells are empty in the GDS, and DRC is judged on a sample of the die's
windows. The verification plan lists what the testbench does not drive and
the three mutants that survive. The run names refer to `runs/`.

## Open for a later release

- Each of the four error parts of step 7 of the arithmetic is rounded on its
  own, so the parts miss the residual for 160 of its 511 values, and the
  7-bit error clamp moves a primary's share on flat patches by up to 9.3
  points (rounding-01). A pixel whose prefix sums never exceed the threshold
  takes primary P - 1 even at zero coverage, and the fixed-threshold mode
  loses light tints. The arithmetic stays as specified, because any change
  would alter every output.
- Every proof holds `scan_en` at 0, so the proofs cover `ID` and the
  functional mode only, and they take the RTL's unknowns as don't care
  because three remain (r16-eq-01).
- The memory clock gates save 17 mW at 800 MHz and 19 mW at 900 MHz on the
  kit's memory views, which charge clock energy on both edges of every
  cycle. A compiled memory draws most of its clock energy only when enabled,
  so in silicon the saving is smaller.
- Releases 1.4 and 1.5 keep the tile gate's test enable on a tie cell. Their
  three check failures stand in `signoff/pending`, and the chip takes the
  release 1.6 revisions in their place (gate-fault-01).
- The release bars (`signoff run ... --release`, as under Checking the
  release) were not applied to release 1.9's or release 1.10's layouts: each
  level's sign-off ran with `--record`, which the command does not take
  together with `--release`.
- Release 1.9 rebuilt the four hand-off layouts and the layouts they start
  from on an empty build folder, with the layouts before the reset change
  equal to release-08's byte for byte, and signed off the four hand-off
  levels with their own checks (r19-signoff-01). The seven superseded levels
  were not signed off again. Their layouts are unchanged since release 1.8's
  rebuild (release-09), which signed off four of them and left `corbina_ht`,
  `corbina_ht_r11` and `corbina_ht_4096` unfinished. Release 1.10 signed off
  the four hand-off levels again with their own checks (r110-signoff-01),
  and again not the seven superseded levels, which it does not change.
- The reset inputs reach seven output ports through a gate, and
  `constraints/corbina_ht_reset_gates.sdc` takes those port-to-port paths
  out of timing, because only the reset's assertion passes the gate. The
  delay from a reset input's fall to its outputs therefore has no bound in
  the constraints (integration notes), and the views check notes the timing
  models' arcs from the reset inputs to those outputs without comparing
  them.
- The reset and power-up changes keep `ID` on every level, so software
  can't tell a layout with them from one without them. The layouts without
  them were never handed to a chip (release notes 1.9 and 1.10).
- The false path from `axil_reset` to the five AXI4-Lite outputs
  (`constraints/corbina_ht_axil_reset_gate.sdc`) rests on a proof on the
  RTL that holds `scan_mode` at 0 and takes `s_axil_aresetn` as changing
  just after a `clk` edge. An edge of `s_axil_aresetn` within a cycle, and a
  delay from `axil_reset` to the gates longer than one cycle, which no
  constraint bounds, lie outside it. The proof holds its gates and their
  connections to `corbina_ht.sv` by a text check, not by reading the
  netlist (verification plan, section Power-up runs).
- The power-up test shows the fault as a 1 only from the start state of
  `tb/powerup_start.sv`, which `make powerup-bench` binds into the RTL by the
  registers' names. Sign-off's bench does not read it, so there the monitor
  sees the fault only from gatesim's random and all-ones starts, and a
  four-state start passes on release 1.9's RTL too. The monitor judges each
  run from time 0 up to the master's first request, so it covers the first
  power-up of a run and not a later reset, which `reset_ports` checks.
- Sign-off's `backpressure`, `registers` and `long_page` runs now start with
  `axil_powerup`, so their own stimulus begins later than in release 1.9,
  after a release with `rst_n` one to three cycles ahead of
  `s_axil_aresetn`; their checks are unchanged.
- The reset ECO proves every cone that it patches, and every register input
  whose support changed. A register input whose support stayed the same is
  compared on simulated values only, and rests on sign-off's equivalence
  check (verification plan, section Reset runs).
- `reset_ports` sees release 1.6's power-up fault as unknown outputs in the
  four-state simulator, not as a random 1. `window_reset` reaches the
  fault's edge by sweeping the write's start and the reset's offset over 50
  writes, and hit it in 4 of them on release 1.6's RTL, so how often it hits
  depends on the phase between the row slots and the divider. The
  `!core_reset` term of `s_px_tready` matters only after an `rst_n` pulse
  shorter than the interface allows, so no legal test can see it.
- The compact slice meets its power goals by small margins: 42.85 mW against
  42.95 mW and 11.81 mW of logic against 11.88 mW. Its clock tree's size
  varied from 592 to 951 buffers with the placement at the same settings
  (compact-route-01), so a change of its netlist or floorplan can cost more
  than the margin.
- The compact slice's clock insertion is about 50 ps longer than
  `corbina_ht_r14_metal`'s at SS, and its input hold arcs up to 76 ps
  longer, which a chip floorplan with compact slots must balance
  (integration notes).
- Scan hops inside one clock leaf of release 1.7's layout are repaired to
  20 ps, not 25 ps, and its worst hold is such a hop at +19.1 ps at FF, 4 ps
  above the block's reserve (r17-route-01).
- Release 1.7's logic power is 13.86 mW against a goal of 14.2 mW. Nearly
  all of the grade's saving is the gated memory views' (r17-signoff-01).

The open points of each superseded layout, and the known limits of the
project's own checks, are listed in the release notes in `doc/`.

## Checking the release

From a clean checkout, with `build/` empty or a link to an empty folder:

    make -j 2 -k
    signoff run -j 14 signoff/corbina_ht_r14_metal.toml --release
    signoff run -j 14 signoff/corbina_ht_compact.toml --release
    signoff run -j 14 signoff/corbina_ht_900_r17.toml --release
    signoff run -j 14 signoff/corbina_ht_4096_metal.toml --release

`make` builds all eleven layouts with their hand-off views and own checks, and
signs off every level as `make signoff` does. The three test-enable checks
fail on releases 1.4 and 1.5 at the tile gate, as `signoff/pending` lists, so
`make` ends with an error there, and `-k` lets every other target finish. A
sign-off holds 11 to 19 GiB here (22 GiB under the release bars) and its DRC
windows set its length, so two levels side by side at seven cores each
(`SIGNOFF_JOBS`, 7 by default) fit the machine's 47 GiB, while four beside
other work ran it out of memory (signoff-memory-01). A call that a session's end stops can be made again on
the same build folder: every level and check that passed keeps its stamp,
a sign-off that ends after its make was stopped still writes its stamp, and
a layout rebuilt byte for byte is not signed off again. The `signoff run`
commands apply the release bars, under which no item may stay open.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), KLayout's Python module, and the
sign-off command `signoff`, which judges the block.

| command | result |
|---|---|
| `make` | every layout to GDS, the hand-off views and the full sign-off |
| `make signoff` | the whole sign-off and own checks of all eleven levels, the four hand-off levels first (`signoff-r14-metal`, `signoff-r17`, `signoff-d4096-metal`, `signoff-compact`, then `signoff-r10`, `signoff-r11`, `signoff-g900`, `signoff-spares`, `signoff-metal`, `signoff-r14`, `signoff-d4096`). Each level leaves a stamp in `build/signoff/`, so a stopped call resumes at the first level without one. |
| `make compact` | the compact slice in `build/compact/`, built and signed off with its own checks |
| `make compact-gds`, `compact-checks`, `compact-trial`, `compact-floorplan-bad`, `compact-image` | the compact layout alone, its own checks, its placed timing and global route, the floorplan check's doctored inputs, and its picture |
| `make r17` | the new 900 MHz layout in `build/r17/`, built and signed off with its own checks |
| `make r14-metal`, `d4096-metal` | each release 1.6 revision, built and signed off with its own checks |
| `make r14-metal-gds`, `d4096-metal-gds`, `r14-metal-checks`, `d4096-metal-checks` | each revision's final layout, and its own checks alone |
| `make r16-src`, `r16-equivalence` | release 1.6's patched sources, and their proof against release 1.5's RTL at both column counts |
| `make r110-src`, `powerup-bench`, `axil-reset-proof` | release 1.10's patched sources with each hand-off level's design description, the power-up test on release 1.9's RTL (each run must fail) and on release 1.10's (each must pass) at both column counts, and the proof of the `axil_reset` false path with its two bad dividers |
| `make r19-src`, `reset-bench` | release 1.9's patched sources, and the two reset tests on release 1.6's RTL (each must fail) and on release 1.9's (each must pass) at both column counts |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco`, `gds`, `views` | release 1.0's stages, GDS and hand-off views in `build/flow/` |
| `make eco-src`, `eco-r11`, `eco-checks`, `eco-bench` | release 1.1's patched sources, ECO, own checks and sweeps in `build/eco/` |
| `make g900`, `g900-gds`, `g900-checks`, `g900-early` | release 1.2's 900 MHz grade in `build/g900/` |
| `make spares`, `spares-reach`, `metal`, `metal-bench`, `metal-masks`, `spare-map` | release 1.3's spare layout and metal revision in `build/spares/` and `build/metal/` |
| `make r14`, `r14-gds`, `r14-checks` | release 1.4's layout in `build/r14/` |
| `make d4096`, `d4096-gds`, `d4096-checks`, `d4096-bench`, `d4096-early` | release 1.5's derivative in `build/d4096/` |
| `make scan-sim`, `reset-xcheck`, `bist-netlist`, `clock-report`, `ir-bumps`, `views-check`, `id-check`, `enable-checks` | the project's own checks of one final layout, which `make signoff` runs on every level |
| `make check`, `equivalence`, `early` | the project's own checks, the equivalence and sign-off's early check on the placed design |
| `make power-r11`, `power-breakdown`, `power-breakdown-bad`, `rounding-share` | release 1.1's power run, the grouping of a sign-off's power, and primary shares from the model |
| `make bench` | the testbench on the RTL in the four-state simulator |
| `make clean` | removes every build folder and the sign-off reports |

`PRIMARIES=N` on the make command line overrides the top parameter for
synthesis and the equivalence check. `LAYOUT_THREADS` (8 by default, which the
recorded layouts were built with) and `SIGNOFF_JOBS` (7 by default) limit the cores of the layout stages and of sign-off. Build products
go to `build/`, which is never committed.

## Testing

The landing checks are run by `make ci`, which `.ci/run` calls on a clean
checkout. It runs sign-off's design, testbench, coverage and mutant checks,
the design and testbench checks of release 1.1's, release 1.4's and the
derivative's configurations and of every level built from release 1.6's RTL,
the benches that must fail on older RTL, the proof of the `axil_reset`
false path with its two bad dividers, the flow through placement with its
own checks and equivalence, sign-off's early checks, and the lint of the
revised RTL with each level's defines, and takes the compact slice through
its floorplan and global placement with the placement stage's checks and the
compact floorplan rules. Its time with release 1.10's checks is in ci-11.

## Documents

- `doc/specification.rst`: rates, arithmetic, schedule, memories and the RTL freeze
- `doc/interface.rst`: ports, registers, windows and resets
- `doc/pipeline.rst`: the stream pipeline and its depths
- `doc/clocking.rst`: clocks, resets, the window handshake and the BIST
- `doc/constraints.rst`: clocks, port budgets, exceptions and derates
- `doc/floorplan.rst`, `doc/power_grid.rst`, `doc/physical.rst`: the layout
- `doc/power.rst`: the power on the workload, its breakdown and the levers
- `doc/verification.rst`: the test plan and the project's own checks
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: what the chip needs to place, time and bring up four slices
- `doc/release.rst` and `doc/release_1_1.rst` onwards: each release's levels, results, hand-over and open points
- `runs/README.rst`: the run table and the records of deciding runs
- `tools/README.rst`: the tools, their versions and which runs each step
