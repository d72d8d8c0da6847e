Release 1.8
===========

Release 1.8 adds a compact slice of the 800 MHz grade, level
``corbina_ht_compact``, in an outline of 299.70 x 213.84 um. The block's
outline was solved for 54% utilization and takes a 350 x 250 um slot on the
chip's 50 um bump grid. The compact outline is solved from the macro row and
its channels instead, and at most 300 um wide it takes a 300 x 250 um slot,
which saves 50 x 250 um for each of the chip's four slices. It keeps every
other target of the grade. The release also signs off eleven levels under
``make signoff`` and finishes release 1.7's rebuild.

The chip takes one of four layouts:

.. list-table::
   :header-rows: 1

   * - product
     - level
     - ``ID``
   * - 800 MHz, 6,144 columns
     - ``corbina_ht_r14_metal`` (release 1.6)
     - 0x4854_1010
   * - 800 MHz, 6,144 columns, compact (300 x 250 um slot)
     - ``corbina_ht_compact`` (this release)
     - 0x4854_2010
   * - 900 MHz, 6,144 columns
     - ``corbina_ht_900_r17`` (release 1.7)
     - 0x4854_2110
   * - 800 MHz, 4,096 columns
     - ``corbina_ht_4096_metal`` (release 1.6)
     - 0x4834_1010

The compact slice is offered beside ``corbina_ht_r14_metal`` for a chip
floorplan that gives each slice a 300 x 250 um slot. The current chip
floorplan keeps ``corbina_ht_r14_metal``.

RTL, bench and ``ID``
---------------------

There is no RTL change. The level builds ``build/r16/src`` at 6,144 columns
with ``CORBINA_HT_GRADE=0`` and ``CORBINA_HT_REVISION=2`` and reads ``ID``
0x4854_2010, the second layout of this part number and grade handed to the
chip since the field was added. The bench is release 1.6's with the same
defines at 1.25 ns. The interface description's ``ID`` table and the ``ID``
check's table gain the row, and the check sees the level's log fail as
``corbina_ht_r14_metal``'s value.

Outline and floorplan
---------------------

The width is solved first and the height follows at 1.4:1. Each channel is
sized from the signals and memory inputs that open into it, the tracks of
M3, M5 and M7 clear of the grid and the router's derating, and the hold cells
that stand in it. The channels need 50.38 um of the 61.65 um that 300 um
leaves beside the keep-out and the row, and the rest is shared evenly (the
floorplan description gives the derivation). Five outlines were placed and
routed globally before any layout was built (compact-place-01). With the
table copies on the keep-out, as in the 4,096-column derivative, lane 1's
error loop followed its table down the first channel, and placed setup
swung from +41 to -75 ps with sub-micron moves of the row. With the copies at
the top of the west column, as in the block, and the tile on the keep-out,
placement met setup with +47.3 ps, more than release 1.4's +35.6 ps, with no
overflow. The pins keep release 1.1's edges and order at new positions, read
from a committed table of release 1.1's pins, so the layout builds without
release 1.1's build.

The grid is the block's design over the new outline: 24 bumps, 12 per rail,
M8 and M9 under every pad, M5 to M7 to the rails and M5 over the macros.
Each strap's width and pitch was derived again from the current per bump and
the routing demand. The derivation kept every strap, but the first sign-off's
bump-fed IR read 2.33% at the west table copy, over the slice's own 2.0%,
because the copies now stand in the corner farthest from the bumps. M8 and
M9 therefore repeat every 5 um at 1.5 um instead of every 10 um at 1.8 um,
and the worst drop is 1.39% (the power grid description).

Layout
------

The flow takes release 1.7's levers for this level alone and adds two, each
judged by sign-off's power on the workload (compact-route-01). The first
layout drew 43.24 mW against the goal of 42.95 mW, because its synthesis drew
1,567 more cells in the lanes' error loops than the same RTL at ``REVISION``
1 and its tree came out deeper. Synthesis now keeps the best of four draws
for this level, the route stage recovers power on paths with more than 20 ps
of setup, and with the copies at the top of the column the layout draws
42.91 mW. Spares are placed by a placement ECO with the 30 um reach.

Make, CI and the rebuilds
-------------------------

``make signoff`` signs off eleven levels, the four hand-off levels first, and
``make compact`` builds and signs off the new level. A sign-off and its
stamp now run in a session of their own whose shell waits out a stop signal,
so a sign-off that ends after its make was stopped still leaves its stamp.
CI runs the new level's bench, the lint of its sources and its floorplan and
global placement with the placement stage's checks and the compact floorplan
rules.

Release 1.7's rebuild (release-08) was finished on its build folder: all
ten of its levels have ``SIGNOFF PASS``. Release 1.8's clean rebuild
(release-09) started from a clean checkout, built all eleven layouts with the
ten older ones equal to release-08's byte for byte, and signs off the levels
two at a time on its build folder. The compact slice passed there under the
release bars.

Results
-------

The compact slice's figures come from its whole sign-off with its record at
ae4034f and its own checks (compact-signoff-01).

.. list-table::
   :header-rows: 1

   * - target
     - required
     - ``corbina_ht_compact``
   * - width and area
     - at most 300 um and 64,300 um2, about 1.4:1
     - 299.70 x 213.84 um, 64,087.8 um2, 1.402:1
   * - setup at SS
     - at least +25 ps
     - +53.5 ps
   * - hold
     - at least 15 ps at SS and FF, both modes
     - +19.5 ps at FF, +48.0 ps at SS
   * - power at TT on the workload
     - at most 42.95 mW
     - 42.85 mW
   * - logic power
     - at most 11.88 mW
     - 11.81 mW
   * - hold-repair cells
     - at most 3,373
     - 1,939
   * - own static drop at 1.25 times the peak power
     - at most 2.0% per rail, both assignments
     - 1.39% VDD, 0.78% VSS (nominal); 0.79%, 1.17% (swapped)
   * - spare reach
     - a whole group within 30 um of every logic cell
     - 46 groups, worst 29.916 um
   * - SLVT
     - at most 32%
     - 5.4% synthesized, 2.4% final
   * - throughput
     - at least 1.99 pixels per cycle
     - 1.9988
   * - ``ID``
     - 0x4854_2010
     - read back on the final netlist
   * - port budgets, keep-out, layers, scan, BIST, views
     - the 800 MHz grade's
     - met; 8 chains shift, BIST passes on all 12 macros, views 0 misses

Open points
-----------

- Release-09 signed off eight of its eleven levels within the session, the
  four hand-off levels among them and the compact slice under the release
  bars (30 passed, record 20 of 20). ``corbina_ht``, ``corbina_ht_r11`` and
  ``corbina_ht_4096`` continue on its build folder.
- The power margins are small (0.10 mW of power, 0.07 mW of logic), and the
  clock tree's size varied from 592 to 951 buffers with the placement at the
  same settings (compact-route-01).
- The clock insertion is about 50 ps longer than ``corbina_ht_r14_metal``'s
  at SS, and the input hold arcs up to 76 ps longer, which a chip with
  compact slots must balance (integration notes).
- Power recovery's repair table counts none of its changes, so its effect is
  known only from the power run.
- The older open points stand: typical-only memory views, empty memory
  cells in the GDS, DRC on a sample of windows, the three surviving mutants,
  proofs with ``scan_en`` at 0, and one-leaf scan hops repaired to 20 ps.
