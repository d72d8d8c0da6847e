spares-place-01: spare cells on the 900 MHz grade's layout
===========================================================

``flow/spares.tcl`` placed spare groups into release 1.2's final grade
database (``build/g900/flow/7_eco.odb``) as a placement ECO, on eight threads
in 78 s. A second run gave the same DEF, byte for byte.

The script found the nine error-line macros, the two table copies and the
tile with halos of 2.00 to 2.05 um, the 50 x 50 um keep-out, the north band
above 167.688 um, the west column and six channels between the keep-out and
the error-line row. The last channel (east margin) holds no logic, and the
40,668 logic cells lie as follows::

    spares: 19865 logic cells in the north band
    spares: 8350 logic cells in the west column
    spares: 3576 / 4659 / 3736 / 392 / 90 logic cells in channels 1 to 5
    spares: group of 11 cells, 3.348 um of sites, extent 0.972 um, allowance 2.972 um
    spares: pitch 27.000 um for a reach of 30.000 um
    spares: grid of 12 by 9 nodes from 13.230 7.560 um
    spares: 107 nodes have free sites within 27.000 um
    spares: 50 grid groups kept, 57 dropped
    spares: 1685 fill cells removed
    spares: 550 cells in 50 groups, 50 tie nets
    spares: 0 spares moved by legalization

A first draft gave ``set_routing_layers`` a variable, which the floorplan
check's scan of the layout scripts could not read, so it crashed. The script
now uses literal layer ranges. Another draft put cells of two groups beside
M1 wiring, so sites up to twice the allowance are now tried before a site by
such wiring.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, hold at SS, hold at FF (ECO's own timing)
     - +34.6, +37.3, +25.1 ps
     - +34.6, +37.3, +25.1 ps
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - cells added
     -
     - 550 (500 spares, 50 tie cells)
   * - released cells moved, changed, removed; clock-tree cells changed
     -
     - 0, 0, 0; 0
   * - fill removed, fill added
     -
     - 1,685, 243 (``FILLER_SPARES_*``)
   * - nets rerouted, router violations
     -
     - 53 (50 tie nets, ``_17194_``, ``_24534_``, ``net1492``), 0
   * - tie-net layers
     -
     - M2, M3, M4 (one shape), V1, V2, V3

The router left four M2 spacing violations after its first iteration and none
at the end. No clock net was rerouted.

The reach check (``make spares-reach``) passed on the layout and failed on
the copy without group 31::

    check_spare_reach: worst reach 29.916 um, from hold11423 at (173.637, 27.135) to group 02
    check_spare_reach: PASS, every one of 40668 logic cells has a whole group within 30 um
    check_spare_reach: removing group 31 (11 cells), the only group within reach of 1222 logic cells
    check_spare_reach: FAIL, 1222 logic cells have no whole group within 30 um
      _32564_ at (20.088, 169.425): nearest whole group 39 at 47.709 um

It also failed, with a message, on a missing file, a truncated DEF, an unset
``FLOW_HOME``, a group holding the wrong flop and an unplaced logic cell.

Weaknesses: groups are dropped until each logic cell keeps just one group in
reach, so the worst reach is 29.92 um and 1,222 cells depend on group 31
alone. Once the metal revision uses a group, its neighbourhood has no second
spare of that kind near. 50 groups were enough where the plan expected about
60. In the channels no free area of 31 sites by two rows was left, so the
cells of a group stand in the free sites nearest its tie cell, up to 3.77 um
from the group's middle. The do-not-touch mark lives only in the database.
