Release 1.3
===========

Release 1.3 readies the 900 MHz grade for fixes in metal alone and hands it
off as its first metal revision. Spare cells are placed into release 1.2's
final grade layout by a placement ECO, and on that spare layout the first
metal-only revision puts the grade and revision into ``ID``, from spares and
wiring on M1 to M4 alone. The revision reads ``ID`` 0x4854_1110 and replaces
release 1.2's grade for the chip. The 800 MHz releases 1.0 and 1.1 and
release 1.2's grade stay buildable and signed off beside it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
     - kept by ``[frozen]``
   * - ``corbina_ht_900_spares``
     - release 1.2's final grade DEF
     - 50 groups of ten RVT spares and a tie cell (550 cells) in free sites,
       fill removed around them and put back, tie nets on M2 to M4
     - netlist (the spares as the only named exception), placement, clock
       tree, pins, pin order, outline
   * - ``corbina_ht_900_metal``
     - the spare layout's final DEF
     - five spares reconnected, two data pins moved, eleven nets rerouted on
       M2 to M4 with every other net held
     - base layers, clock tree, pins, pin order, outline; layers V4 to V9,
       M5 to M9 and Pad

Both include the locked grade limits, the bump file, the shared settings and
the grade's modes. The spare layout's goals are 550 cells added and none
moved, resized or removed. The revision's goals are at most eleven nets
rerouted and no cell added, moved, resized or removed.

The spare layout reads 0x4854_0010, like release 1.2's grade, so it is
signed off only as the base of the revision and is not handed off alone.

Results
-------

Both levels end in ``SIGNOFF PASS`` (``signoff/corbina_ht_900_spares.toml``,
``signoff/corbina_ht_900_metal.toml``) with the project's own checks passing
on both layouts, and releases 1.0, 1.1 and 1.2 stay signed off beside them
(release-04). The revision's figures come from its whole sign-off with its
record at commit 18a26c6 (metal-signoff-01), which the clean rebuilds of
release-04 to release-06 repeated. Release-07 rebuilt its layout byte for
byte. The spare reach comes from spares-place-01, and the test-enable checks
of release 1.6 ran on the revision in release-07.

.. list-table::
   :header-rows: 1

   * - figure
     - metal revision
   * - setup at SS
     - +48.3 ps
   * - hold at FF (both modes) and at SS
     - +22.9 ps and +37.2 ps
   * - throughput
     - 1.9988 pixels per cycle
   * - ``power_mw`` at TT on the workload
     - 68.2 mW
   * - hold-repair cells
     - 7,615
   * - placed cells
     - 50,908 (40,668 logic cells, 550 spare and tie cells)
   * - SLVT share, synthesized and final
     - 9.2%, 4.6%
   * - outline, pins and pin order
     - release 1.1's (frozen check), 55.23% placed
   * - PLL keep-out, routing layers
     - held, 0 router violations
   * - bump-fed IR at 1.25 times, VDD and VSS
     - 2.11% and 1.46% (nominal bumps), 1.83% and 1.81% (swapped)
   * - BIST on the final netlist
     - all 12 macros at once pass, each OR-write model fails exactly its own
       macros
   * - scan
     - 8 chains of 996 or 997 flops stitched by location, shift simulation
       passes
   * - test-enable trace, lint, macro clocks
     - pass, with no macro clock gates
   * - DRC and LVS
     - pass, DRC on 159 of 792 windows
   * - hand-off views
     - 0 misses
   * - ``ID``
     - 0x4854_1110
   * - spare groups, worst reach
     - 50, 29.92 um
   * - metal change
     - 5 spares, 11 nets rerouted, V4 to V9, M5 to M9 and Pad unchanged, 0
       cells added, moved, resized or removed

Handed over
-----------

Every item is rebuilt from a clean checkout by ``make``, or by ``make metal``
alone, which builds releases 1.0, 1.1 and 1.2 first.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, abstract, timing models at SS, TT and FF, netlist, parasitics,
       constraints of the metal revision
     - ``build/metal/flow/views/``
     - ``make metal``, one session a corner, held to the layout by the views
       check
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/metal/ir/``
     - ``make metal``
   * - BIST simulation on the revision's netlist, clean and with each
       OR-write model
     - ``build/metal/bist_netlist/``
     - ``make metal``
   * - scan shift simulation
     - ``build/metal/scan_sim/``
     - ``make metal``
   * - the change list and the mask comparison
     - ``build/metal/flow/reports/metal_changes.txt``, ``metal_masks.txt``
     - ``make metal``
   * - sign-off report
     - ``build/signoff/corbina_ht_900_metal/report.json``
     - ``make metal``

The spare layout's own views, checks and sign-off are built alike in
``build/spares/`` by ``make spares``.

For the chip
------------

The revision has release 1.2's outline, pins, bumps, grid and clock tree, so
the chip places it where it placed release 1.2's grade. Software reads
``GRADE`` (``ID`` bits 11:8) to tell the grades apart and programs the module
PLL to match. The spares add no load and no path that the chip sees.

Open points
-----------

The estimates and open points of releases 1.0 to 1.2 stand. In addition:

- The 800 MHz grade has no spare cells, so it can take a later fix only by a
  new layout.
- The spare groups are placed just densely enough. Each logic cell has one
  whole group within 30 um, the worst reach is 29.92 um, and 1,222 cells have
  only group 31 in reach (spares-place-01). A fix that uses a group leaves
  its neighbourhood with fewer spares of each type.
- Release 1.2's grade and the spare layout read ``GRADE`` 0 although they are
  900 MHz layouts. Neither is handed off, and the revision reads 1.
- The mapping script handles a change that ORs a term of one or two existing
  nets into register inputs. Any other change must be written as edits by
  hand.
