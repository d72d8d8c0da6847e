Release 1.6
===========

Release 1.6 fixes the tile macro's clock gate in both 800 MHz hand-offs, as
metal-only revisions of release 1.4's layout and of the 4,096-column
derivative, and puts the revision into ``ID``. Release 1.4's memory
clock-gating patch connected the tile wrapper's test enable to ``scan_en``
inside ``threshold_tile``, which has no such port. The implicit net had no
driver, synthesis tied it low, and in releases 1.4 and 1.5 the gate
``u_core.u_tile.u_tile.u_gate.u_icg`` takes ``SE`` from a tie cell of its
own. In shift the tile macro is then clocked only in the cycles in which its
chip enable happens to be 1 (gate-fault-01). The revisions join the pin to
the scan-enable tree, read ``ID`` 0x4854_1010 and 0x4834_1010, and replace
releases 1.4 and 1.5 for the chip. Releases 1.0 to 1.5 stay buildable beside
them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
     - kept by ``[frozen]``
   * - ``corbina_ht_r14_metal``
     - release 1.4's final DEF, with its spares
     - the tile gate's ``SE`` cut from its tie cell and joined to
       ``scan_en_buf_0_0_y``, ``REVISION`` bit 12 from five spares of groups
       28 and 37, 14 nets rerouted on M2 to M4 with every other net held
     - base layers, clock tree, pins, pin order, outline; layers V4 to V9,
       M5 to M9 and Pad
   * - ``corbina_ht_4096_metal``
     - the derivative's final DEF, with its spares
     - the tile gate's ``SE`` cut from its tie cell and joined to
       ``scan_en_buf_0_73_y``, ``REVISION`` bit 12 from three spares of
       group 24, 9 nets rerouted on M2 to M4 with every other net held
     - base layers, clock tree, pins, pin order, outline; layers V4 to V9,
       M5 to M9 and Pad

The first level includes the locked 800 MHz limits and keeps release 1.4's
goals: ``power_mw`` at most 51.6 mW, ``power_mw`` less ``macro_power_mw`` at
most 12.5 mW, setup at least +25 ps and hold at least +15 ps. The second
includes the derivative's locked limits, which now hold its die-area goal
(55,621 to 55,637 um2), and the 15 ps hold goal. Both have the goals of a
metal revision: no cell added, moved, resized or removed, and a ceiling on
``nets_rerouted`` that the change list gives, 14 and 9, with no allowance,
because the reroute copies every other net unchanged.

RTL and ``ID``
--------------

One RTL patch, ``eco/revision_rtl.patch``, is applied after the column patch,
so both revisions and every later layout share one RTL (``build/r16/src``).
It connects the tile wrapper's test enable to ``threshold_tile``'s own
``test_en``, which already drives the tile's other clock gates, and gives
``ID`` the ``GRADE`` (bits 11:8) and ``REVISION`` (bits 15:12) fields of the
900 MHz revision. Both are set by the macros ``CORBINA_HT_GRADE`` and
``CORBINA_HT_REVISION``, 0 unless the level defines them, as the column count
is set by ``CORBINA_HT_COLUMNS``. Elaboration stops on a value outside 0 to
15. ``eco/revision_tb.patch`` makes the bench expect the ``ID`` of the same
macros.

.. list-table::
   :header-rows: 1

   * - level
     - defines
     - ``ID``
   * - ``corbina_ht_r14_metal``
     - ``CORBINA_HT_REVISION=1``
     - 0x4854_1010
   * - ``corbina_ht_4096_metal``
     - ``CORBINA_HT_COLUMNS=4096 CORBINA_HT_REVISION=1``
     - 0x4834_1010

With neither macro defined the patched RTL is proven equal to release 1.5's
RTL at 6,144 and at 4,096 columns (r16-eq-01). A later base-layer or 900 MHz
layout built from it therefore reads its own values once its level defines
them. The interface description lists the ``ID`` of every level.

Layout change
-------------

Each change was written from the released netlist and DEF, mapped onto the
base layout's spares and routed in a session of its own on M2 to M4, with
every other net held as special wiring, as in release 1.3 (r16-metal-01).
The section Metal revisions of release 1.6 of "Placement, scan, clock tree
and routing" gives the steps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``corbina_ht_r14_metal``
     - ``corbina_ht_4096_metal``
   * - net joined by the tile gate's ``SE``, its nearest load
     - ``scan_en_buf_0_0_y`` (``BUFx4``, 31 loads before), 38.6 um
     - ``scan_en_buf_0_73_y`` (``BUFx4``, 30 loads before), 1.8 um
   * - new term of ``s_axil_rdata[12]``
     - AND of four nets, as the NOR2 of two NAND2, ORed in with a NOR2 and
       an inverter
     - AND of two nets, as a NAND2, ORed in with a NAND2 and an inverter
   * - spares used
     - 5 (``spare_28_nand0``, ``nand1``, ``nor0``, ``nor1``,
       ``spare_37_inv0``)
     - 3 (``spare_24_nand0``, ``nand1``, ``inv1``)
   * - nets rerouted, router violations
     - 14, 0
     - 9, 0
   * - new wire on M2, M3, M4
     - 8.6, 201.3, 120.9 um
     - 4.0, 73.9, 46.5 um
   * - held masks (V4 to V9, M5 to M9, Pad)
     - unchanged
     - unchanged
   * - cells in place, fill included
     - 957,702
     - 704,286

The tie cells that drove the gate stay in place without a load, since no cell
may be removed. The flow's own timing of each revision equals that of its
base layout to 0.1 ps.

Checks added
------------

Sign-off passed on releases 1.4 and 1.5 (gate-fault-01). Its structure
check finds the gate's pin driven, by the tie cell, and its proofs, like the
project's, hold ``scan_en`` at 0, where a clock gate opens on its functional
enable whatever drives its test enable. Three checks of the project's own see
the fault, and run on every level with that level's expected outcome:

.. list-table::
   :header-rows: 1

   * - check
     - make target, bad inputs
     - releases 1.0 to 1.3, revisions
     - releases 1.4 and 1.5
   * - every clock gate's ``SE`` traced in the final netlist to ``scan_en``
       through buffers and inverter pairs (``scripts/check_gate_enables.py``)
     - ``gate-trace``, ``gate-trace-bad`` (seven damaged netlists)
     - pass
     - fail at exactly the tile gate, which ends at its tie cell
   * - lint of the RTL that the level's synthesis reads, for implicit nets,
       undriven signals and open inputs (``scripts/lint_rtl.py``)
     - ``lint``, ``lint-bad`` (five damaged RTL copies)
     - pass
     - fail with exactly the tile finding, ``threshold_tile.sv`` line 111
       (114 in release 1.5)
   * - macro clocks on the RTL and the final netlist: none unknown after
       reset, each following ``clk`` in shift, and on gated layouts low while
       idle (``tools/macro_clock.sh``)
     - ``macro-clock``, ``macro-clock-selftest`` (five kinds of bad run)
     - pass
     - fail at exactly the tile macro, which follows ``clk`` in 21 (release
       1.4) and 7 (release 1.5) of 128 shift cycles on the final netlist

``make id-check`` reads the ``ID`` that the BIST run on each final netlist
reports and holds it to the level's value. ``make r16-equivalence`` proves the
patched RTL at its defaults equal to release 1.5's at both column counts.
``make ci`` runs the design and bench checks of both revisions under
sign-off and the lint of the revised RTL with both revisions' defines. The
verification plan (section Release 1.6 checks) describes each check.

The views check miss of release 1.5 lay in the check's own timing of the
block, which held every other input at 0 ps slew while the timing models take
them at their late slew limits. The check was fixed there, with its
tolerance unchanged, and passes on every level. The derivative's layout and
views are as released (d4096-views-01).

Results
-------

Both revisions end in ``SIGNOFF PASS`` with every goal met
(``signoff/corbina_ht_r14_metal.toml``, ``signoff/corbina_ht_4096_metal.toml``,
r16-signoff-01; release 1.4's revision in the working build, the derivative's
in the clean rebuild of release-07). In release-07 both also pass under the
release bars (``signoff run --release``), with every figure within 1 ps of
their base layouts. The derivative's revision equals its base in every
figure of the table. The base layouts'
figures come from r14-signoff-01 and d4096-signoff-01, and the views check of
the derivative from d4096-views-01. The project's own checks of both
revisions were run by ``make r14-metal-checks`` and
``make d4096-metal-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4
     - its revision
     - derivative
     - its revision
   * - setup at SS
     - at least +25 ps (release 1.4), no violation (derivative)
     - +74.0 ps
     - +74.0 ps
     - +47.4 ps
     - +47.4 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +22.1, +22.9 ps
     - +22.1, +21.9 ps
     - +22.5, +22.5 ps
     - +22.5, +22.5 ps
   * - ``power_mw`` at TT on the workload
     - at most 51.6 mW (release 1.4)
     - 42.95 mW
     - 42.95 mW
     - 42.43 mW
     - 42.43 mW
   * - logic power, ``power_mw`` less ``macro_power_mw``
     - at most 12.5 mW (release 1.4)
     - 11.88 mW
     - 11.88 mW
     - 11.80 mW
     - 11.80 mW
   * - nets rerouted
     - at most 14 and 9
     -
     - 14
     -
     - 9
   * - cells added, moved, resized, removed
     - 0
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - base layers, clock tree, pins, pin order, outline, V4 to V9, M5 to M9,
       Pad
     - 0 changes
     -
     - 0 changes
     -
     - 0 changes
   * - bump-fed IR at 1.25 times, worst rail, both assignments
     - at most 3%
     - 1.39%
     - 1.39%
     - 1.39%
     - 1.39%
   * - throughput
     - at least 1.99 pixels per cycle
     - 1.9988
     - 1.9988
     - 1.9988
     - 1.9988
   * - ``ID`` read back on the final netlist
     - the level's value
     - 0x4854_0010
     - 0x4854_1010
     - 0x4834_0010
     - 0x4834_1010
   * - test-enable trace, lint, macro clocks
     - pass on the revisions
     - fail at the tile gate
     - pass
     - fail at the tile gate
     - pass
   * - BIST on the final netlist
     - all macros at once
     - pass, 12 macros
     - pass, 12 macros
     - pass, 9 macros
     - pass, 9 macros
   * - hold-repair cells
     - at most 3,825
     - 3,373
     - 3,373
     - 2,840
     - 2,840
   * - spare reach, worst
     - a whole group within 30 um
     - 29.86 um
     - 29.86 um
     - 29.78 um
     - 29.78 um
   * - views check, 676 items a corner and the abstract's 193
     - no miss
     - pass
     - pass
     - pass
     - pass

On the revisions each OR-write model of the BIST fails exactly the macros of
its type, the scan shift passes through every chain with the base layout's
chain table, and the four-state reset check passes on the RTL and the final
netlist. In sign-off, release 1.4's revision differs from its base layout most
in hold in shift, on the same paths: 22.9 to 21.9 ps at FF (from
``s_px_tdata[0]``) and 45.9 to 46.7 ps at SS (from ``scan_in[2]``). Setup and
functional hold are within 0.01 ps, the clock arrivals within 0.2 ps and the
power within 0.001 mW of the base layout's, and the wire is 239 um longer
(332,775 um in all).

Handed over
-----------

Every item is rebuilt from a clean checkout by ``make``, or by
``make r14-metal`` or ``make d4096-metal`` alone, which build their base
layouts first.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, abstract, timing models at SS, TT and FF, netlist, parasitics,
       constraints
     - ``build/r14_metal/flow/views/``, ``build/d4096_metal/flow/views/``
     - ``make r14-metal``, ``make d4096-metal``, one session a corner, held
       to the layout by the views check
   * - the change lists, the reroute and the mask comparison
     - ``reports/gate_change.txt``, ``spare_changes.txt``,
       ``metal_route.txt``, ``metal_masks.txt`` in each revision's
       ``flow`` folder
     - ``make r14-metal-gds``, ``make d4096-metal-gds``, and the checks
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/r14_metal/ir/``, ``build/d4096_metal/ir/``
     - ``make r14-metal``, ``make d4096-metal``
   * - power breakdown by role, unit and threshold voltage
     - ``build/r14_metal/power/``, ``build/d4096_metal/power/``
     - ``make r14-metal``, ``make d4096-metal``
   * - BIST simulation on the final netlist, clean and with each OR-write
       model, with the ``ID`` read back
     - ``build/r14_metal/bist_netlist/``, ``build/d4096_metal/bist_netlist/``
     - ``make r14-metal-checks``, ``make d4096-metal-checks``
   * - test-enable trace, lint, macro clocks
     - ``gate_trace/``, ``lint/``, ``macro_clock/`` in ``build/r14_metal``
       and ``build/d4096_metal``
     - ``make r14-metal-checks``, ``make d4096-metal-checks``
   * - sign-off report
     - ``build/signoff/corbina_ht_r14_metal/report.json``,
       ``build/signoff/corbina_ht_4096_metal/report.json``
     - ``make r14-metal``, ``make d4096-metal``

To check a revision without signing it off again, you run
``make r14-metal-checks`` or ``make d4096-metal-checks``. The three checks of
one level alone run with ``make enable-checks`` and that level's variables,
as the Makefile's recipes for each level give them.

For the chip
------------

Each revision has its base layout's outline, pins, pin order, bumps, grid,
base layers and clock tree, so the chip places it where it placed release
1.4's layout or the derivative, and it is a drop-in at every mask from V4 up.
The clock insertion is the base layout's, and the timing models differ from
the base layout's by at most 1.25 ps at the first point of any table, so the
chip should time each revision from its own views. The integration notes
(section Metal revisions of release 1.6) give the figures. Software tells a
revision from its base layout by ``REVISION``, ``ID`` bits 15:12.

Open points
-----------

The estimates and open points of releases 1.0 to 1.5 stand. In addition:

- The proofs of the revisions and of the patch cover ``ID`` and the
  functional mode only, because every proof holds ``scan_en`` at 0. The fix
  itself is seen by the test-enable trace and the macro-clock simulation
  alone.
- The proofs still take the RTL's unknowns as don't care. The patch removes
  the undriven net, and three unknowns remain in the RTL: ``Const`` and
  ``Index`` in ``corbina_ht`` and ``u_core.u_band_ctrl.issue_threshold``
  (r16-eq-01). The five reads past an array's end that the synthesis notes
  list were reported for the first full RTL, and no current synthesis
  reports them.
- The scan-enable net that the tile gate joins is not the tile's own
  (``net14``, ``net2830``), which feeds its other twelve gates, because that
  net has wiring above M4. The gate takes the ``scan_en`` tree net with the
  load nearest to it, which is 38.6 um away in release 1.4's layout.
- Release 1.4's revision needs five spares and an AND of four nets for the
  ``REVISION`` bit, because no net or pair of nets on M1 to M4 gives the
  term. The term search now goes up to four nets and still stops there.
- The reach check counts the spare cells of a group, not its free ones, so
  groups 24, 28 and 37 still count as whole although some of their spares
  are in use. A later revision near them has fewer spares than the check
  shows.
- The views check does not see a clock-to-output arc moved by 0.1 ps,
  because delay arcs keep a 1 ps allowance for the model writer's own
  sampling (d4096-views-01).
- The test-enable trace has one exception by design: the AXI4-Lite divider's
  gate, ``u_clock_divider.u_gate.u_icg``, must reach ``scan_mode`` instead of
  ``scan_en``.
- The macro-clock check has weak points. The RTL has no scan chains, so in
  shift on the RTL it shows only the gates' test enables. On a netlist its
  shift clause rests on the random scan data of one seed, the netlist runs at
  zero delay and is sampled twice a cycle, the unknown clause runs only after
  reset, and the probe is bound to a macro pin named ``clk``.
- Releases 1.4 and 1.5 keep the fault in their layouts. Their three check
  failures stand in ``signoff/pending`` under ``corbina_ht_r14`` and
  ``corbina_ht_4096``, and the revisions replace them for the chip.
- The clean rebuild of release-07 rebuilt all nine layouts, every older
  final DEF byte for byte, and ran every level's own checks, but it ran as
  several make calls and signed off only the derivative and both revisions.
  The sign-offs of the six older levels were stopped for time, so their last
  sign-off in a clean rebuild is release-06's. Release-07 lists what ran.
