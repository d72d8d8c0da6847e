compact-place-01: the compact outline, derived and judged at placement
======================================================================

The compact level's outline was derived before any layout and judged on
placed timing at SS and a global route of the placed design, with no clock
tree (``make compact-trial``, ``flow/route_trial.tcl``, which routes with the
route stage's layers and 25% derating). Every outline below was placed by
the committed placement stage from one synthesized netlist of release 1.6's
RTL with ``CORBINA_HT_GRADE=0`` and ``CORBINA_HT_REVISION=2`` (31,197 cells,
7,971 registers). Release 1.4's placed layout, routed the same way, is the
reference.

Derivation
----------

The width comes first: 50 um of keep-out, the first channel, nine error-line
macros of 20.33 um back to back in pairs 1 um apart (186.97 um), four
channels between pairs and the east core inset of 1.08 um, with the row
flush against the east edge of the core. At 299.70 um (555 times ten sites)
the height at 1.4:1 rounds to 213.84 um (396 double rows), 1.402:1 and
64,087.8 um2.

Each channel is sized from what opens into it. North of the pins, M3, M5 and
M7 give 27.8, 20.8 and 15.6 tracks per um, of which the grid's via pads and
straps take up to 4.7%, 9.3% and 9.7% in a channel, which leaves 44.6
tracks per um after the router's 25% derating. Rows stop 2 um short of each
macro, and the hold cells of the memory inputs stand in the channel (five
HB1xp67 cells an input at half density along the 166.6 um macro height).

.. list-table::
   :header-rows: 1

   * - channel
     - signals
     - memory inputs
     - wiring
     - halos and cells
     - needed
     - given
   * - first (error-line macro 0, east table copy, tile, clock trunk)
     - 513
     - 263
     - 11.50 um
     - 4.00 + 0.92 um
     - 16.42 um
     - 18.63 um
   * - between pairs (two error-line macros)
     - 184
     - 104
     - 4.13 um
     - 4.00 + 0.36 um
     - 8.49 um
     - 10.69 um

The channels need 50.38 um of the 61.65 um that the outline leaves beside
the keep-out and the row, and the script shares the remaining 11.27 um
evenly among the five. The band above the row is 43.08 um tall.

Outlines tried
--------------

Every outline below is 299.70 x 213.84 um and was placed from the same
netlist, the level's first synthesis (31,197 cells). Outlines 1 to 3 sized
the channels with an earlier count of the tracks (46.6 per um, from the
minimum spacing beside the straps) and, in outlines 1 and 2, a flat 4 um of
cell room in place of the hold-cell term.

.. list-table::
   :header-rows: 1

   * - outline
     - table column
     - channels (first, pairs)
     - placed setup
     - setup on global routes
     - overflow
     - tightest area
   * - release 1.4 (reference), 323.46 x 231.12 um
     - stacked at the top, tile on the keep-out
     - 14.20, 14.20 um
     - +35.6 ps
     - +40.7 ps
     - 0
     - 84% at (19.4, 137.9)
   * - 1 facing
     - copies on the keep-out facing each other, tile above facing east
     - 10.37, 12.80 um
     - -23.3 ps
     - +14.6 ps
     - 0
     - 87% at (21.7, 112.9)
   * - 2 east
     - both copies on the keep-out facing east, tile above the east copy
     - 19.06, 10.64 um
     - +41.3 ps
     - +48.2 ps
     - 0
     - 82% at (33.1, 139.1)
   * - 3 east
     - as 2
     - 18.41, 10.80 um
     - +35.7 ps
     - +25.8 ps
     - 0
     - 85% at (36.5, 112.9)
   * - 4 east
     - as 2
     - 18.63, 10.69 um
     - -75.4 ps
     - -71.9 ps
     - 0
     - 82% at (51.3, 110.6)
   * - 5 top (adopted)
     - both copies at the top of the column facing east, tile on the keep-out
     - 18.63, 10.69 um
     - +47.3 ps
     - +52.8 ps
     - 0
     - 96% at (13.7, 210.9)

Outline 1 turned the east table copy (MX) so that the copies share a channel
of their own and the first channel holds only the first macro and the clock
trunk. Its placement missed by 23.3 ps on lane 1's error loop
(``u_lane1.u_loop.right_term[0][16]`` to ``mid_sum[14][8]``, 35 cells).

Outlines 2 to 4 keep the 4,096-column derivative's arrangement and differ
only in the channel widths, by at most 0.65 um. Their placed setup swung
from +41.3 to -75.4 ps, every time on lane 1's error loop
(``u_lane1.s3_above[84]`` to ``u_lane1.u_loop.mid_sum[14][8]`` in outline
4). The cause is the same in all three. Lane 1's table is the east copy,
whose pins open into the first channel low on the keep-out (y 52 to 136 um),
and the placer pulls lane 1's loop down beside it: in outline 3 the loop's
159 ``mid_sum`` registers lie at x 52 to 113 um and y 96 to 157 um (median
y 110 um), deep in the first channel and the next one, while lane 0's lie in
the band (median y 202 um). The loop then spans the channel's height and
the band, and small moves of the macros change its longest wire.

Outline 5 answers that by standing the copies at the top of the west column,
as in the block, so that their read data leaves at the top, next to the band,
and the tile on the keep-out below them. Lane 1's ``mid_sum`` registers then
lie at median (123, 173) um, at the band's lower edge, and lane 0's at
(139, 208) um. Placed setup is +47.3 ps, above release 1.4's +35.6 ps, the
global route needs 514,183 of demand against 534,575 for outline 4 (4% less
wire), and nothing overflows. The tightest area is at the top of the west
copy, under the north pins. The pixel pins move to the west edge between
the tile and the tables (y 76 to 127 um).

The channels carry far less than their tracks. On outline 5's global route,
a cut across the channels meets these net crossings on M3, M5 and M7:

.. list-table::
   :header-rows: 1

   * - channel, cut
     - width
     - crossings (M3, M5, M7)
     - share of derated tracks
   * - first, x 50.0 to 68.6 um, y 100 um
     - 18.63 um
     - 231 (127, 64, 40)
     - 28%
   * - between the table copies, x 17.8 to 33.3 um, y 150 um
     - 15.46 um
     - 237 (116, 71, 50)
     - 34%
   * - between pairs 1 and 2, x 110.3 to 121.0 um, y 100 um
     - 10.69 um
     - 67 (28, 20, 19)
     - 14%
   * - between pairs 3 and 4, x 162.6 to 173.3 um, y 100 um
     - 10.69 um
     - 73 (35, 24, 14)
     - 15%

Many of the macros' signals climb to M5 and M7 over the macros themselves,
which block only M1 to M4, so the derivation's channel widths hold with
room.

The level's final netlist is the best of four synthesis draws
(compact-route-01). On outline 5 it places at +17.3 ps, less than release
1.4's margin, on lane 1's error loop again, and +39.7 ps on global routes
with no overflow (``make compact-trial`` on the final build, tightest area
94% at (13.7, 210.9) um). The tree and route stages repair that path, and the
final layout has +39.6 ps in the flow and +53.5 ps at sign-off.

The cell density picture of outline 5's placement is
``doc/compact_place_density.png`` (``make compact-density``). The floorplan
check with the compact rules passes on the placed design
(``make compact-floorplan``), and each new rule fails on its doctored copy
of the floorplan (``make compact-floorplan-bad``: wider than 300 um, taller
than 1.4:1, a turned macro, banks out of order, a narrowed channel, the tile
moved off the keep-out, two pins out of order).
