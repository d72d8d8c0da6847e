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
