Power grid
==========

Corbina-HT is fed from bumps on a 50 um checkerboard over the whole outline.
The chip places each slice on the bump grid, so the block sees bumps at
(25 + 50i, 25 + 50j) um from its origin, VDD where i + j is even and VSS
where it is odd, or the same grid with the nets swapped. M9 and M8 carry no
signals and are filled with interleaved VDD and VSS straps, dense enough that
straps of both nets lie under every bump pad, so the grid serves either
assignment. M7, M6 and M5 carry the current down to the M1 and M2 rails of
the rows and to the M4 supply pins of the macros. The grid is built by
``flow/pdn.tcl``.

Straps
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - first VSS, VDD (um from the die origin)
     - share of the layer's tracks
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - on the rows
     - (cell rails)
   * - M5
     - vertical
     - 0.12
     - 5.376
     - 2.556, 5.244
     - 8.9%
   * - M6
     - horizontal
     - 0.16
     - 5.376
     - 2.576, 5.264
     - 11.9%
   * - M7
     - vertical
     - 0.288
     - 10.752
     - 2.576, 7.952
     - 8.3%
   * - M8
     - horizontal
     - 1.8
     - 10.0
     - 2.5, 7.5
     - supply only
   * - M9
     - vertical
     - 1.8
     - 10.0
     - 2.5, 7.5
     - supply only

The M5 to M7 straps are centred on routing tracks, and their pitches are
whole numbers of tracks (112 on M5, 84 on M6, 168 on M7), so every strap
blocks the same tracks. A track counts as taken where a minimum-width wire
on it would break the 0.072 um spacing to a strap. The grid takes 8.9%, 11.9%
and 8.3% of the M5, M6 and M7 tracks over the core. The share is kept near
10% on each layer to leave the router room to close timing, which is why M6
uses narrow straps at a short pitch and M7 wide ones at a long pitch.

The vias between the straps need a cut pitch above the technology LEF's
minimum. V6 and V7 take a pitch of 0.078 um and V8 one of 0.114 um, because
the rule deck wants 45 nm between V6 and V7 cuts and more than the LEF's
spacing between V8 cuts. Rails join M5 through a stack of V2 to V4 at every
crossing.

Each macro's supply pins are M4 stripes across its whole width. A macro grid
joins them to every M5 strap that crosses them. With VDD and VSS straps
alternating every 2.688 um, each error-line macro is crossed by seven or
eight straps and each table copy and the tile by six or seven.

Bumps and feed points
---------------------

Bump pads are taken as 25 um across. The M8 and M9 straps repeat every 10 um
with VSS at 2.5 um and VDD at 7.5 um in each 10 um, so a pad centred at
25 + 50i covers exactly two whole straps of each net in each direction, in
either assignment. A bump feeds its own net's straps under its pad, at the
four points where its net's M9 and M8 straps cross, which is where V8 joins
them. Only bumps whose centre lies on the die are counted. At the present
outline (323.46 x 231.12 um) that is six columns by five rows, 15 VDD and 15
VSS bumps, since the column at x = 325 um lies just beyond the east edge. Pads of the top row reach past the die, so three VSS bumps there
have only one whole M8 strap under them.

``scripts/bump_sources.py`` reads the floorplan's DEF and writes the feed
points as ``[power] sources`` for sign-off into
``signoff/corbina_ht_bumps.toml`` (60 VDD and 54 VSS points in the nominal
assignment). You regenerate it whenever the outline changes:

.. code-block:: text

   python3 scripts/bump_sources.py build/flow/2_floorplan.def -o signoff/corbina_ht_bumps.toml
   python3 scripts/bump_sources.py build/flow/2_floorplan.def --swap -o build/ir/corbina_ht_bumps_swapped.toml

The second command writes the swapped assignment for the project's own IR
run. The sign-off configuration must include the first file.

IR budget
---------

The limit is 3% per rail at 1.25 times the power of the peak workload, the
full-rate noise image. Static drop is linear in the current, so this is the
specification's 2.4% at the workload's power. The workload's power is
measured at the typical corner, at 0.70 V, so each rail may drop 21 mV at
1.25 times that power.

The memories count 1.5 mW for each error-line macro, 3 mW for each table copy
and 1 mW for the tile, 20.5 mW in all. The grid is sized for an estimate of
50 mW of logic, about 1 uW for each of the 48,000 planned cells at 800 MHz
with the activity of a noise image. That is 70.5 mW for the workload, 88.1 mW
at 1.25 times, or 126 mA per rail. The workload as measured on the routed
layout draws less (see the results below).

Placement packs the logic. In the first placed design, cells cover up to 55%
of the area near the table column and in the channel mouths. The logic's
estimate then draws up to 8.5 uA/um2 there at 1.25 times. The lower layers
are sized for that density, the M8 and M9 mesh for twice the average current
of a bump. The drop of each layer follows from the current that it carries
between two feeds of the layer above:

.. list-table::
   :header-rows: 1

   * - part of the path
     - what sets it
     - drop at 1.25 times (mV, estimate)
   * - M1 and M2 rails
     - rails fed every 5.376 um by M5
     - 0.5
   * - V2 to V4 stacks
     - 25 uA through each rail crossing
     - 0.5
   * - M5 straps
     - fed every 5.376 um by M6
     - 0.6
   * - V5
     - 0.24 mA through four cuts
     - 0.7
   * - M6 straps
     - fed every 10.752 um by M7
     - 1.6
   * - V6
     - 0.49 mA through two cuts
     - 2.0
   * - M7 straps
     - fed every 10 um by M8
     - 1.6
   * - V7
     - 0.9 mA through 92 cuts
     - 0.1
   * - M8 and M9 mesh
     - 17.6 mA from a 25 um pad into 2.2 ohm a square
     - 4.1
   * - total
     -
     - 11.7 (1.7%)

A sheet resistance of 0.401 ohm a square on M7 to M9 and 8.2 ohm a cut on V6
and V7 are the values that sign-off uses. The hand figures leave about 9 mV
of the 21 mV for what they miss: hot spots that are smaller than a bump's
share of the area, edges, and the placement moving. The solver gives the
figures below.

Results
-------

Sign-off measures the workload's power on the final netlist at the typical
corner, from the activity of the testbench's full-rate noise image. On the
final layout of signoff-06 it is 60.7 mW. The logic draws 12.5 mW. The
macros draw 48.1 mW, of which 27.6 mW comes from their typical Liberty views
and 20.5 mW from the memory power stated above, which sign-off adds to each
instance. At 1.25 times that is 75.8 mW, or 108 mA per rail, below the
88.1 mW that the grid was sized for. All power and drop figures rest on the
macros' typical-only views and the stated memory power, so they are
estimates.

Sign-off solves the nominal assignment at the workload's power against the
specification's 2.4%. ``scripts/ir_bumps.tcl`` solves both assignments at
1.25 times each instance's workload power from sign-off's
``power/instances.tsv``, plus 1.25 times the memory power above, against 3%.

.. list-table::
   :header-rows: 1

   * - run
     - assignment
     - power
     - rail
     - worst drop
     - share of 0.70 V
     - worst point
   * - signoff-06
     - nominal
     - workload
     - VDD
     - 10.97 mV
     - 1.57% (limit 2.4%)
     - tile
   * - signoff-06
     - nominal
     - workload
     - VSS
     - 7.45 mV
     - 1.06% (limit 2.4%)
     - tile
   * - ir-02
     - nominal
     - 1.25 times
     - VDD
     - 13.15 mV
     - 1.88% (limit 3%)
     - tile
   * - ir-02
     - nominal
     - 1.25 times
     - VSS
     - 9.05 mV
     - 1.29% (limit 3%)
     - lower table copy
   * - ir-02
     - swapped
     - 1.25 times
     - VDD
     - 11.36 mV
     - 1.62% (limit 3%)
     - tile
   * - ir-02
     - swapped
     - 1.25 times
     - VSS
     - 11.24 mV
     - 1.61% (limit 3%)
     - tile

The maps below show the drop of each rail for the nominal assignment in
ir-02. Each macro is drawn in the one figure that the solver gives for it.
The worst logic cells lie next to the macros: 9.70 mV on VDD at
(117.5, 149.9) um beside the first error-line bank, and 8.31 mV on VSS at
(20.4, 146.3) um beside the upper table copy.

.. image:: ir_nominal_vdd.png
   :alt: VDD drop map, nominal bumps, 1.25 times the workload's power

.. image:: ir_nominal_vss.png
   :alt: VSS drop map, nominal bumps, 1.25 times the workload's power

The worst points lie on the tile, which stands just north of the PLL
keep-out where the vertical M5 and M7 straps end. The two solvers differ by
4% on the nominal VDD rail (1.25 times 10.97 mV is 13.71 mV, against
13.15 mV).

Before the workload's power existed, the same script ran on the first
placement with 50 mW of logic shared among the cells by their area, and gave
12.6 to 14.4 mV (1.81% to 2.06%, estimate). On that placement, M5 straps of
0.216 um every 10.752 um with M6 of 0.288 um every 10.752 um and M8 and M9 of
1.6 um gave 3.0% to 3.4%. M5 of 0.12 um every 5.376 um brought that to 2.5%,
and M6 of 0.16 um every 5.376 um with M8 and M9 of 1.8 um, the grid above,
gave the figures of that run.

The script runs in the layout tool from the repository root with
``make ir-bumps``, once the routed database and sign-off's power table exist
(``tools/`` holds the command). ``IR_DATABASE`` and ``IR_POWER`` name other
inputs than ``build/flow/7_eco.odb`` and
``build/signoff/corbina_ht/power/instances.tsv``, and ``IR_SWAPPED`` another
swapped source file. It prints the worst drop and instance for each rail and
assignment, and ends with ``ir_bumps: PASS`` or ``ir_bumps: FAIL``. With one
feed point on each rail it read 38% and failed, as it must.

900 MHz grade
-------------

The 900 MHz grade has the same grid, bumps and outline. Its memories count
1.69 mW for each error-line macro, 3.38 mW for each table copy and 1.13 mW for
the tile, 23.1 mW in all, and ``make ir-bumps`` reads these from the grade's
limits (``IR_LIMITS``). On the grade's final layout the workload draws
68.2 mW at the typical corner: 14.2 mW in the logic and 54.0 mW in the
macros. At 1.25 times that is 85.3 mW, or 122 mA per rail, still below the
88.1 mW that the grid was sized for.

.. list-table::
   :header-rows: 1

   * - run
     - assignment
     - power
     - rail
     - worst drop
     - share of 0.70 V
     - worst point
   * - g900-signoff-01
     - nominal
     - workload
     - VDD
     - 12.3 mV
     - 1.76% (limit 2.4%)
     - tile
   * - g900-signoff-01
     - nominal
     - workload
     - VSS
     - 8.38 mV
     - 1.20% (limit 2.4%)
     - tile
   * - g900-signoff-01
     - nominal
     - 1.25 times
     - VDD
     - 14.80 mV
     - 2.11% (limit 3%)
     - tile
   * - g900-signoff-01
     - nominal
     - 1.25 times
     - VSS
     - 10.20 mV
     - 1.46% (limit 3%)
     - upper table copy
   * - g900-signoff-01
     - swapped
     - 1.25 times
     - VDD
     - 12.79 mV
     - 1.83% (limit 3%)
     - tile
   * - g900-signoff-01
     - swapped
     - 1.25 times
     - VSS
     - 12.64 mV
     - 1.81% (limit 3%)
     - tile

The drop rises with the power, by about an eighth, and the worst points stay
on the tile and the table copies. The grid needs no change for the grade.

4,096-column derivative
-----------------------

The 4,096-column derivative keeps the block's grid, ``flow/pdn.tcl`` with
every strap width, pitch and offset unchanged, and the block's bump map. Its
current density is its own. The memories draw the block's 20.5 mW on a die of
55,629 um2 instead of 74,758 um2, and twelve bumps of each net feed it
instead of fifteen.

At 279.18 x 199.26 um the die holds six columns by four rows of bump centres,
12 VDD and 12 VSS bumps. The pads of the east column (x = 275 um) reach past
the die. The VSS strap at x = 282.5 um lies outside it, so the two VSS bumps
of that column each feed one M9 strap, in either assignment. The derivative's
feed points are in ``signoff/corbina_ht_4096_bumps.toml`` (48 VDD and 44 VSS
points), which you regenerate from its floorplan:

.. code-block:: text

   python3 scripts/bump_sources.py build/d4096/flow/2_floorplan.def -o signoff/corbina_ht_4096_bumps.toml

``make d4096`` writes the swapped assignment for the project's own IR run.

Memory power for IR is 2.25 mW for each error-line macro, 3 mW for each table
copy and 1 mW for the tile, 20.5 mW in all. The six error-line macros make the
accesses of the block's nine, so each draws 9/6 of the block's 1.5 mW. The
logic is estimated as in the block, 45 mW for the 43,000 planned cells (the
block's 50 mW for 48,000). That is 65.5 mW for the workload, 81.9 mW at 1.25
times, or 117 mA per rail.

The lower layers carry the logic's local density. In d4096-place-01 the cells
(5,415.8 um2 with taps) cover up to 57% of a 20 um square, in the logic region
and above the tile. The logic's 80.4 mA at 1.25 times then draws up to
8.5 uA/um2 there, the block's figure, because the derivative's logic is placed
as densely as the block's. The memories draw less per area. An error-line
macro takes 4.0 mA per rail at 1.25 times (2.7 mA in the block), 1.2 uA/um2
over its area, and the table copies and the tile draw 3.8 and 4.9 uA/um2 as in
the block. The parts from the rails to V7 therefore keep the block's drops.

The mesh carries the bump current, and that rises. Spread over 12 bumps, the
117 mA is 9.7 mA a bump on VDD. VSS counts its two half-fed bumps as one, so
it has 11 bumps of 10.6 mA. The mesh is sized for twice the average, as in the
block, and the drop from a pad to its share of the mesh (4.1 mV for 17.6 mA in
the block, 0.23 ohm) scales with that current.

.. list-table::
   :header-rows: 1

   * - part of the path
     - what sets it
     - block (mV, estimate)
     - derivative (mV, estimate)
   * - M1 and M2 rails
     - rails fed every 5.376 um by M5
     - 0.5
     - 0.5
   * - V2 to V4 stacks
     - 25 uA through each rail crossing
     - 0.5
     - 0.5
   * - M5 straps
     - fed every 5.376 um by M6
     - 0.6
     - 0.6
   * - V5
     - 0.24 mA through four cuts
     - 0.7
     - 0.7
   * - M6 straps
     - fed every 10.752 um by M7
     - 1.6
     - 1.6
   * - V6
     - 0.49 mA through two cuts
     - 2.0
     - 2.0
   * - M7 straps
     - fed every 10 um by M8
     - 1.6
     - 1.6
   * - V7
     - 0.9 mA through 92 cuts
     - 0.1
     - 0.1
   * - M8 and M9 mesh
     - a 25 um pad into 2.2 ohm a square: 17.6 mA in the block, 19.5 mA
       (VDD) and 21.3 mA (VSS) in the derivative
     - 4.1
     - 4.5 (VDD), 5.0 (VSS)
   * - total
     -
     - 11.7 (1.7%)
     - 12.1 (1.7%) VDD, 12.6 (1.8%) VSS

Each strap keeps its width and pitch:

- The M1 and M2 rails are those of the cells, and the density that they carry
  is the block's.
- M5 (0.12 um every 5.376 um) and M7 (0.288 um every 10.752 um) see the
  block's density and keep the block's drops.
- M6 (0.16 um every 5.376 um) also sees the block's density. It is kept
  narrow because M6 carries the east-west buses over the macro row and
  through the 28.5 um band above it, and a wider strap would take their
  tracks.
- M8 and M9 (1.8 um every 10 um) carry the higher bump current, and their
  drop rises by 0.9 mV to 5.0 mV. The 10 um repeat keeps two whole straps of
  each net under every pad in either assignment. M8 may be no wider than
  2.0 um, which would take only a tenth off the mesh's drop, about 0.5 mV.

The total of 12.6 mV leaves 8.4 mV of the 21 mV for what the hand figures
miss, as the block's 11.7 mV leaves 9.3 mV. The grid takes the same share of
the M5 to M7 tracks as in the block.

Sign-off solves the nominal assignment at the workload's power against the
specification's 2.4%, and ``make d4096`` runs ``scripts/ir_bumps.tcl`` on both
assignments at 1.25 times against 3%, with the derivative's memory power from
its limits. The figures rest on the macros' typical-only views and the stated
memory power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - assignment
     - power
     - VDD worst drop and point
     - VSS worst drop and point
   * - d4096-signoff-01
     - nominal
     - workload (42.43 mW)
     - 6.96 mV, 0.99% (limit 2.4%), at (30.6, 146.6) um, between the tile and lane 0's table copy
     - 5.80 mV, 0.83% (limit 2.4%), at (52.6, 77.2) um, just east of lane 1's table copy
   * - d4096-route-01
     - nominal
     - 1.25 times (53.04 mW)
     - 9.49 mV, 1.36% (limit 3%), 2.7 um east of bank 0's first macro
     - 8.13 mV, 1.16% (limit 3%), on lane 0's table copy
   * - d4096-route-01
     - swapped
     - 1.25 times (53.04 mW)
     - 9.72 mV, 1.39% (limit 3%), at the same cell
     - 8.33 mV, 1.19% (limit 3%), on lane 0's table copy

Compact outline of the 800 MHz grade
------------------------------------

The compact level (``corbina_ht_compact``) keeps the block's grid design.
Bumps sit at 50 um pitch with VDD and VSS alternating, in either assignment,
and the chip places the slice's origin on its bump grid. M8 and M9 carry
interleaved straps under every pad, M5 to M7 straps take the current down to
the rails, and M5 straps cross the macros' supply pins.
``flow/2_floorplan_compact.tcl`` builds the grid with ``flow/pdn.tcl``, with
the block's M1 to M7 straps and M8 and M9 straps of 1.5 um every 5 um in
place of the block's 1.8 um every 10 um. Each width and pitch was derived
again for the compact outline, because its die takes the grade's power
through fewer bumps and its band above the macro row holds the cells at about
twice the block's density. The derivation below kept every strap, and the
first sign-off of the layout showed that the top straps must be heavier,
because the table copies stand in the corner farthest from the bumps.

The specification allows 3% per rail at 1.25 times the power of the peak
workload, and the drops of the levels add. The compact slice's static drop at
that load must be at most 2.0% per rail (14.0 mV of 0.70 V) for both
assignments, which leaves the chip's bumps, package and grid at least 1.0%.
The level's power goal, at most 42.95 mW at TT on the workload, is taken as
the peak workload's power. At 1.25 times that is 53.69 mW, or 76.7 mA per
rail. The compact die holds 12 whole bumps of each net against 15 on the
block. A bump therefore carries 6.39 mA, a quarter more than the 5.11 mA of a
block bump at the same power.

The 4,096-column derivative has the same grid and also 24 bumps, and it read
1.36% and 1.39% on VDD at 53.04 mW, 1.25 times its 42.43 mW
(d4096-route-01). Static drop is linear in the current, so the compact
level's estimate scales the derivative's figures by 42.95 / 42.43.

.. list-table::
   :header-rows: 1

   * - assignment
     - rail
     - derivative at 53.04 mW (d4096-route-01)
     - compact outline at 53.69 mW (estimate)
   * - nominal
     - VDD
     - 9.49 mV (1.36%)
     - 9.61 mV (1.37%)
   * - nominal
     - VSS
     - 8.13 mV (1.16%)
     - 8.23 mV (1.18%)
   * - swapped
     - VDD
     - 9.72 mV (1.39%)
     - 9.84 mV (1.41%)
   * - swapped
     - VSS
     - 8.33 mV (1.19%)
     - 8.43 mV (1.20%)

The scaling holds because no part of the path carries more current than in
the derivative:

- The M8 and M9 mesh carries the bump current. A VDD bump takes 6.39 mA
  against the derivative's 6.31 mA. A VSS bump takes 6.39 mA against
  6.89 mA, because all pads of the compact die lie wholly on it, while the
  derivative's two half-fed VSS bumps left it the equivalent of 11 whole
  ones.
- The rails to V7 carry the local density of the logic. The level's logic
  power goal of 11.88 mW draws 21.2 mA at 1.25 times. Shared by cell area
  over the placed cells (5,694.1 um2 with taps), which cover at most 55% of
  a 20 um square, that is about 2.1 uA/um2 in the densest square. The
  derivative's 11.80 mW over 5,415.8 um2 at 57% gives 2.2 uA/um2. The band's
  cells are denser on average than the block's, but its densest square is
  not denser than the derivative's, and both figures are a quarter of the
  8.5 uA/um2 for which these layers are sized.
- An error-line macro counts 1.5 mW for IR, as in the block, against 2.25 mW
  in the derivative. The table copies and the tile count the same.

The worst estimate, 9.84 mV (1.41%) on VDD with the swapped bumps, leaves
4.2 mV (0.59 percentage points) of the 14.0 mV. Release 1.4's layout drew the
same 42.95 mW from 15 bumps a rail and read 1.23% and 1.39% on VDD
(r14-signoff-01), against the derivative's 1.36% and 1.39% from 12, so the
worst drop changes little with the bump count. The figures rest on the
macros' typical-only views and the stated memory power, and they are
estimates.

The derivation kept each strap:

- The M1 and M2 rails are those of the cells.
- M5 (0.12 um every 5.376 um) and M7 (0.288 um every 10.752 um) carry no more
  current than in the derivative. They take about 9% of their tracks in the
  band and in the channels. Lighter straps would free tracks that the routing
  does not need, since on the global route of the placed design the channels
  used at most 40% of their derated tracks on M3, M5 and M7
  (compact-place-01).
- M6 (0.16 um every 5.376 um) stays narrow, because the east-west buses run
  on it through the 43.08 um band.
- M8 and M9 (1.8 um every 10 um) carry nearly the derivative's bump current.
  The 10 um repeat keeps two whole straps of each net under every pad in
  either assignment.

The estimate rests on the derivative, whose table copies stand on the
keep-out between four bumps. In the compact layout the copies stand at the
top of the west column, where the die's top edge cuts the bump row at
y = 225 um, and each draws 3 mW for IR. The first sign-off's bump-fed IR read
16.28 mV (2.33%) on VDD with the nominal bumps at the west copy, over the
2.0% limit, and 13.96 mV (1.99%) on VSS with the swapped bumps
(compact-signoff-01). The cells beside the copies read up to 12.75 mV, so
most of the drop lies in the mesh that brings the current to that corner, not
in the macros' own pins. M8 and M9 therefore repeat every 5 um. The
technology asks for 1.0 um between straps wider than 1 um, so each strap
narrows to 1.5 um, and each net gets 3.0 um of copper in every 10 um instead
of 1.8 um, 1.67 times the block's. Under a 25 um pad each net now has five
M9 and five M8 straps. On a trial layout with this grid, fed with the first
layout's power, the worst drop fell to 9.70 mV (1.39%).

As in the block, the M5 to M7 straps lie on routing tracks, and a track
counts as taken where a minimum-width wire on it would break the spacing to a
grid shape. The technology LEF sets the track pitch at 0.036 um on M2 and M3,
0.048 um on M4 and M5 and 0.064 um on M6 and M7. Its spacing table asks for
0.072 um beside a strap, as beside any wire wider than the minimum. M3 and
M4 carry no straps, but each rail joins the M5 strap of its net through a V2
to V4 stack, whose landing pads lie under the strap. An M3 pad 0.09 um wide
sits every 0.54 um along each M5 strap wherever there are rows, and with the
0.018 um spacing of M3 it takes four M3 tracks. The M4 pads (0.104 x 0.024 um)
lie on the rails. With the 0.024 um spacing of M4 they break a third of the
M4 tracks once every 5.376 um but take no track whole, and those tracks still
serve short connections. The band above the macro row is y 169.68 to
212.76 um, x 50 to 298.6 um. The channels run the height of the macro row.
The first is x 50.0 to 68.63 um (18.63 um wide), and the four between pairs
are 10.69 um wide.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - grid shapes, width and pitch of one net (um)
     - tracks taken per pitch
     - share in the band
     - share in the channels
   * - M2
     - horizontal
     - rails, 0.018 every 0.54
     - 1 of 7 in each 0.27 um row
     - 14.3%
     - 14.3%
   * - M3
     - vertical
     - stack pads, 0.09 under each M5 strap (5.376)
     - 8 of 149.3 (4 under each M5 strap)
     - 5.4%
     - 2.7% to 4.7%
   * - M4
     - horizontal
     - stack pads, 0.104 x 0.024 on the rails
     - none whole (15 of 45 in each 2.16 um broken every 5.376 um)
     - none whole (33.3% broken)
     - none whole (33.4% broken)
   * - M5
     - vertical
     - straps, 0.12 every 5.376
     - 10 of 112 (5 a strap)
     - 9.0%
     - 8.9% to 9.3%
   * - M6
     - horizontal
     - straps, 0.16 every 5.376
     - 10 of 84 (5 a strap)
     - 11.9%
     - 11.9%
   * - M7
     - vertical
     - straps, 0.288 every 10.752
     - 14 of 168 (7 a strap)
     - 8.5%
     - 8.3% to 9.7%
   * - M8
     - horizontal
     - straps, 1.5 every 5.0
     - supply only
     - supply only
     - supply only
   * - M9
     - vertical
     - straps, 1.5 every 5.0
     - supply only
     - supply only
     - supply only

The shares were counted from the grid's shapes in the floorplan's DEF. They
differ from channel to channel with the channel's position against the strap
pattern, and the first channel has the highest M7 share. In the channels the
pads take fewer M3 tracks than in the band, because the rows stop 2 um short
of the macros. The floorplan and the final layout carry the same grid, with
111 M5, 79 M6, 56 M7, 85 M8 and 119 M9 straps for the two nets.

The die holds bump centres in six columns (x = 25 to 275 um) and four rows
(y = 25 to 175 um), 12 VDD and 12 VSS bumps. The column at x = 325 um lies
beyond the east edge. The row at y = 225 um lies inside the 300 x 250 um slot
but beyond the north edge at 213.84 um. Its pads reach only 1.34 um onto the
die and are not counted. Each counted pad lies wholly on the die and
covers five whole M9 and five whole M8 straps of its net in either
assignment. A bump therefore feeds its net at 25 points. The table shows the nominal
assignment, and the swapped one exchanges every entry.

.. list-table::
   :header-rows: 1

   * - row
     - x = 25 um
     - x = 75 um
     - x = 125 um
     - x = 175 um
     - x = 225 um
     - x = 275 um
   * - y = 175 um
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 125 um
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - y = 75 um
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 25 um
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

.. list-table::
   :header-rows: 1

   * - assignment
     - VDD bumps
     - VSS bumps
     - VDD feed points
     - VSS feed points
     - file
   * - nominal
     - 12
     - 12
     - 300
     - 300
     - ``signoff/corbina_ht_compact_bumps.toml``
   * - swapped
     - 12
     - 12
     - 300
     - 300
     - ``build/compact/ir/corbina_ht_bumps_swapped.toml``

The sign-off configuration includes the nominal file. You regenerate it from
the level's floorplan whenever the outline changes, and
``make compact-bumps`` writes it again and compares it with the committed
file:

.. code-block:: text

   python3 scripts/bump_sources.py build/compact/flow/2_floorplan.def -o signoff/corbina_ht_compact_bumps.toml

``make compact-after`` writes the swapped file for the project's IR run.

Measured drop. The drop is measured by ``make compact-after``, which solves
the bump-fed IR for both assignments from the sign-off power at 1.25 times the
workload (53.57 mW) against the slice's own limit of 2.0%. On the recorded
layout (compact-signoff-01) every rail passes:

.. list-table::
   :header-rows: 1

   * - assignment
     - rail
     - first layout, M8 and M9 1.8 um every 10 um
     - recorded layout, 1.5 um every 5 um
     - worst point
   * - nominal
     - VDD
     - 16.28 mV (2.33%), over the limit
     - 9.70 mV (1.39%)
     - west table copy
   * - nominal
     - VSS
     - 7.93 mV (1.13%)
     - 5.49 mV (0.78%)
     - a clock leaf buffer in the band
   * - swapped
     - VDD
     - 9.47 mV (1.35%)
     - 5.51 mV (0.79%)
     - east table copy
   * - swapped
     - VSS
     - 13.96 mV (1.99%)
     - 8.16 mV (1.17%)
     - west table copy

The worst drop leaves 0.61 points of the slice's 2.0% and 1.61 points of the
3% to the chip. The figures rest on the macros' typical-only views and the
stated memory power, and they are estimates.
