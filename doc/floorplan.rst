Floorplan
=========

Corbina-HT is one flat block in ASAP7 with twelve SRAM macros. Its outline
is a rectangle about 1.4 times as wide as it is tall, sized for 54%
utilization. The nine error-line macros stand in one row along the south
edge, the two table copies and the tile sit in the west column next to the
pixel pins, and the logic lies in the band north of the macro row and in the
channels between the macros. The module PLL takes the southwest corner. The
floorplan is built by ``flow/2_floorplan.tcl``, which finds every macro by
its master name, and the power grid by ``flow/pdn.tcl``, which the floorplan
sources.

Outline
-------

Utilization is the area of the standard cells (taps included, fill and decap
not) plus the macros, over the core less the PLL keep-out. The script takes
the cell and macro areas from the synthesized netlist and solves for the
outline. At RTL freeze the outline was frozen at 323.46 x 231.12 um, the size
solved from the frozen RTL's netlist. The script still solves and prints the
size, so a later netlist that would need another outline shows in the log,
but the die keeps the frozen size.

The taps are not in the netlist yet. At a tap distance of 25 um they take
about 0.7% of the free row area, which is the core less the keep-out and the
macros, so the core less the keep-out must be

.. math::

   A_{free} = \frac{A_{cells} + A_{macros} - 0.007\,A_{macros}}{0.54 - 0.007}

The core is inset from the die by four rows (1.08 um) on every side, so that
the outermost rails lie inside the die. With the die W = 1.4 H, the core
area less the part of the 50 um keep-out that lies in it gives

.. math::

   (W - 2.16)(H - 2.16) - (50 - 1.08)^2 = A_{free}

which is solved for H. H is rounded to two rows (0.54 um) and W to ten sites
(0.54 um). The plan's estimate of 6,000 um2 of cells gives about 325 x 232
um. The current netlist gives the following.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 4,561.9 um2
   * - macro area (9 + 2 + 1 macros)
     - 33,652.9 um2
   * - die
     - 323.460 x 231.120 um (1.400:1)
   * - core
     - 321.300 x 228.960 um, inset 1.08 um
   * - core less keep-out
     - 71,171.7 um2
   * - taps and end caps
     - 1,542 and 8,136 cells, 282.2 um2
   * - utilization at the floorplan
     - 54.09%
   * - utilization after placement
     - 55.17%
   * - utilization after the ECO stage
     - 56.27%
   * - router's checker on the grid and macros
     - no marker

Scan flops and the repairs of placement add about 15% to the cell area, which
is one point of utilization. The project's floorplan check holds the placed
design to 54% within 1.5 points, and the aspect ratio to 1.4:1 within 0.02
with the long side east-west. The clock tree and the hold buffers of the later
stages, which keep 25 ps of hold margin, add another 1.1 points, so the routed
design lies just outside that window. The check is meant for the placed design
and is run on it. The figures after placement and after the ECO stage come
from signoff-06.

PLL keep-out
------------

The module PLL occupies 50 x 50 um at the southwest corner of the die. The
script puts a hard placement blockage and routing obstructions on M1 to M7
over it, and it starts the rows below y = 50 um east of it, so that no tap or
end cap lands in the corner. The grid's M5 to M7 straps stop at its edge. M8
and M9, which carry only supply, run over it, so the bump above the corner
still feeds the grid.

Macro placement
---------------

The error line is read by row 0 and written by row 3 of the lanes, so its
macros face the logic band from below. Every pin of ``fakeram7_2048x39`` is
on one long edge on M4: read data in the lower 70 um, write data in the
middle and address and control in the top 26 um. Mirrored about the x axis,
the read data comes to the top, closest to the band, and the address and
control to the bottom, about 150 um from the logic. MX keeps the pins on the
west edge and R180 turns them to the east edge, so the script alternates the
two. The macros then stand back to back in twos, 1 um apart so that their
obstructions and supply pins keep the M4 spacing, and each channel between
the twos takes the pins of the macros on both of its sides. The first macro faces
the clock channel east of the keep-out alone. The M1 to M4 obstruction of the
row is a wall for horizontal routing below M5, so no east-west data path
crosses it. All such paths use the band.

The table copies are read in every cycle by the lanes, with addresses from
the pixel input, so they stand in the west column right above the keep-out,
next to the pixel pins, 1 um apart. Both are turned R180: the pins face east, toward the
logic, and the read data comes out at the top of each macro. The tile stands
beside them on the keep-out, flush with its east edge, with its pins toward
the clock channel.

The script places the macros in name order, which for the error line is bank
by bank and slice by slice. Placement moves a macro by up to one M4 track to
bring its pins onto tracks.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - orientation
     - lower left (um)
   * - ``u_core.u_error_line.g_bank[0].g_slice[0]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 64.202, 1.088
   * - ``u_core.u_error_line.g_bank[0].g_slice[1]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 85.532, 1.088
   * - ``u_core.u_error_line.g_bank[0].g_slice[2]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 120.064, 1.088
   * - ``u_core.u_error_line.g_bank[1].g_slice[0]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 141.394, 1.088
   * - ``u_core.u_error_line.g_bank[1].g_slice[1]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 175.926, 1.088
   * - ``u_core.u_error_line.g_bank[1].g_slice[2]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 197.256, 1.088
   * - ``u_core.u_error_line.g_bank[2].g_slice[0]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 231.788, 1.088
   * - ``u_core.u_error_line.g_bank[2].g_slice[1]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 253.118, 1.088
   * - ``u_core.u_error_line.g_bank[2].g_slice[2]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 287.650, 1.088
   * - ``u_core.u_lane0.u_table``
     - ``fakeram_256x128``
     - R180, pins east
     - 1.080, 145.992
   * - ``u_core.u_lane1.u_table``
     - ``fakeram_256x128``
     - R180, pins east
     - 1.080, 61.032
   * - ``u_core.u_tile.u_tile``
     - ``fakeram7_128x64``
     - R180, pins east
     - 33.264, 52.008

Channels
--------

Five channels and the east margin share the width left over by the keep-out
and the nine macros equally, 14.202 um each at this outline. Each channel
carries the pins of two macros, about 180 signals, north to the band on M3,
M5 and M7, and holds the registers at the bank's channel mouth and the hold
buffers that the macro inputs need. The first channel, between the keep-out
and the first macro, also carries the clock trunk from the ``clk`` pin north
into the band. The band itself is about 61 um tall, from the top of the
macro row at 167.7 um plus its halo to the core's north edge, and holds the
lanes, skew buffers and output logic from west to east in data-flow order.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges, all below M8. The pin placer orders them within the ranges
below.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - range
   * - ``s_px_*`` (pixel input)
     - west
     - M4
     - from 2 um above the keep-out to 2 um below the lower table copy
   * - ``m_pr_*`` (primary output)
     - east
     - M4
     - beside the logic band, from 2 um above the macro row to the top
   * - ``s_axil_*``, ``scan_*``
     - north
     - M5
     - east of the table column
   * - ``clk``, ``rst_n``
     - south
     - M5
     - in the clock channel, between the keep-out and the first macro

Rows and taps
-------------

Rows are of the ``asap7sc7p5t`` site, 0.27 um tall, and tracks are the
platform's. The rows are cut 2 um around every macro, which is the macros'
placement halo. ``TAPCELL_ASAP7_75t_L`` serves as tap and end cap, with taps
every 25 um and an end cap at each end of every row piece, so that every cell
in a short channel row is still within reach of a tap.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to
this floorplan: the outline and its aspect ratio, utilization, the keep-out
(blockages present, no cell and no M1 to M7 shape in it), the pin edges and
layers, the macro row and its orientations, the table column, supply-only M8
and M9, the routing layers that the flow's scripts set, the floorplan's own
targets, and the eight scan chains once they are stitched (balanced, each
ending at its ``scan_out`` port, none ending on a synchronizer's first
stage). You run it on ``3_place.def`` from the repository root:

.. code-block:: text

   python3 scripts/check_floorplan.py build/flow/3_place.def

It prints one line per check and exits with 1 if any fails. On the placed
design of the current netlist every check passes, with chains of 996 and 997
registers.

.. list-table::
   :header-rows: 1

   * - doctored input
     - checks that failed
   * - a cell moved into the keep-out, the ``clk`` pin moved to M8, the first
       error-line macro turned to R0, flow scripts asking for 60%
       utilization and signals up to M9
     - keep-out cells, pin layers, error-line macros, routing layer settings,
       floorplan settings
   * - one scan connection cut, an M5 strap drawn into the keep-out
     - keep-out wiring, scan chains

The rule that no chain ends on a synchronizer's first stage has not been seen
to fail on a doctored input.

4,096-column derivative
-----------------------

The 4,096-column derivative (level ``corbina_ht_4096``) has six error-line
macros instead of nine, and its netlist solves to a die of about 279 x 199 um.
Release 1.1's floorplan does not carry over to that outline. The error-line
macros are 166.6 um tall, so a macro row along the south edge leaves a band of
only about 28 um above it, against about 61 um in the block, and the west
column above the keep-out is about 148 um tall, which cannot hold the two
84 um table copies one above the other. The derivative's floorplan is therefore
designed again from its data flow. It is built by
``flow/2_floorplan_4096.tcl``, which uses the block's outline, keep-out, row,
tap and pin procedures (``flow/floorplan_procs.tcl``) and finds every macro by
its master name. Its log, ``build/d4096/flow/logs/2_floorplan.log``, prints
the outline, the macro row, the regions and the pin ranges.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is solved by the block's method from the netlist of
d4096-synth-01 and was frozen at the derivative's RTL freeze. The
derivative's locked limits hold it with a die-area goal of 55,621 to
55,637 um2. The figures of the floorplan and placement come from
d4096-place-01.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 4,470.4 um2 (7,722 flops, 62 clock gates and 21,147 other cells)
   * - macro area (6 + 2 + 1 macros)
     - 23,492.0 um2
   * - die
     - 279.180 x 199.260 um (1.401:1)
   * - core
     - 277.020 x 197.100 um, inset 1.08 um
   * - core less keep-out
     - 52,207.5 um2
   * - taps and end caps
     - 1,292 and 6,036 cells, 213.7 um2
   * - utilization at the floorplan
     - 53.97%
   * - utilization after placement
     - 55.37%

Macros of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The six error-line macros stand in one row along the south edge, against the
east edge of the core, from x 112.162 to 278.100 um. They keep the block's
pairing and orientation. The west macro of each pair is turned R180 (pins
east) and the east one MX (pins west), both mirrored about x so that the read
data lies at the top, nearest the band. Each pair faces one shared channel of
13.986 um, and the pairs stand back to back 1 um apart. Bank 0 is at the west
end, so the name order is the order along the row. With the row against the
east edge, the area between the keep-out and the row stays one full-height
region for the lanes.

The table copies are read in every cycle, so they stay above the keep-out next
to the pixel pins. They stand side by side, both R180 with the read data at
the top. Lane 0's copy sits at the west edge and opens its pins into the
15.464 um channel between the two, and lane 1's copy is flush with the east
edge of the keep-out and opens into the logic region. The tile stands on lane
1's copy.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - orientation
     - lower left (um)
   * - ``u_core.u_error_line.g_bank[0].g_slice[0]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 112.162, 1.088
   * - ``u_core.u_error_line.g_bank[0].g_slice[1]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 146.478, 1.088
   * - ``u_core.u_error_line.g_bank[0].g_slice[2]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 167.808, 1.088
   * - ``u_core.u_error_line.g_bank[1].g_slice[0]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 202.124, 1.088
   * - ``u_core.u_error_line.g_bank[1].g_slice[1]``
     - ``fakeram7_2048x39``
     - R180, pins east
     - 223.454, 1.088
   * - ``u_core.u_error_line.g_bank[1].g_slice[2]``
     - ``fakeram7_2048x39``
     - MX, pins west
     - 257.770, 1.088
   * - ``u_core.u_lane0.u_table``
     - ``fakeram_256x128``
     - R180, pins east
     - 1.080, 52.008
   * - ``u_core.u_lane1.u_table``
     - ``fakeram_256x128``
     - R180, pins east
     - 33.264, 52.008
   * - ``u_core.u_tile.u_tile``
     - ``fakeram7_128x64``
     - R180, pins east
     - 33.264, 138.024

Regions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The regions are sized from the cell area of each unit in the netlist of
d4096-synth-01. Synthesis keeps the hierarchy only in the names of registers,
clock gates and macros, so each combinational cell is counted with the units
whose registers, macros or ports it feeds, and split equally where it feeds
several.

.. list-table::
   :header-rows: 1

   * - units
     - flops
     - cell area (um2)
     - region
   * - ``u_lane0``, ``u_lane1``
     - 2,951
     - 2,266.9
     - logic region
   * - ``u_skew01``, ``u_skew12``, ``u_skew23``
     - 1,716
     - 695.6
     - logic region
   * - ``u_tile``
     - 799
     - 319.3
     - logic region, beside the tile
   * - ``u_band_ctrl``
     - 79
     - 51.8
     - logic region
   * - ``u_error_line``
     - 847
     - 372.4
     - channel mouths, logic region
   * - ``u_mbist``
     - 52
     - 76.5
     - logic region
   * - ``u_pr_out``
     - 374
     - 217.0
     - band above the row
   * - ``u_px_in``
     - 382
     - 181.9
     - west column
   * - ``u_axil_regs``, ``u_mem_load``
     - 504
     - 280.8
     - west column
   * - clock divider, reset synchronizers, top
     - 18
     - 8.2
     - west column
   * - total
     - 7,722
     - 4,470.4
     -

The logic region takes the datapath that the table buses feed: both lanes,
the skew buffers, ``band_ctrl`` and the tile logic, 3,333.6 um2 in synthesis.
Placement swaps in the scan flops and repairs the design, which makes the
whole netlist 16% larger (5,202.1 um2 placed, taps aside), so the datapath
needs about 3,880 um2. The region between the table column and the macro row
is 60.16 um wide over the full core height, 11,633 um2 of rows, and the
datapath fills a third of it. The rest is wiring room for the two 128-bit
table buses, which enter from the west (lane 0's across lane 1's copy), and
for the error-line buses, which leave to the east.

The band above the row is sized by its routing, not its cells. It holds
``pr_out`` next to the primary pins, a twentieth of its rows. The macros'
obstructions block M1 to M4, so every east-west path to the banks and to the
north pins east of the logic region runs on M2 and M4 in the band, or on M6 in
the band or over the row. Over 28.5 um the band has 593 M4 tracks and 445 M6
tracks, of which the grid takes 11.9%, and M6 over the 166.6 um row adds 2,293
tracks clear of the grid. In d4096-place-01, 404 nets cross bank 0's
back-to-back pair and 189 cross bank 1's. The band alone would hold the larger
count on 41% of its M4 and M6 tracks, and with M6 over the row the share is
12%.

Each channel carries the 184 signal pins of its two macros north to the band.
It keeps the block's width of about 14 um (13.986 um, a whole number of
sites), with 388 M3 tracks and 265 M5 and 200 M7 tracks clear of the grid,
4.6 tracks a pin. Its 9.99 um of rows between the macros' halos take the bank
registers at the channel mouth.

The west column is 48.92 um wide, which the two table copies and the channel
between them fill. That channel carries lane 0's 267 signal pins on 429 M3
tracks and 293 M5 and 221 M7 tracks clear of the grid. Above the tile (y 159.6
to 198.18 um) and above lane 0's copy the column holds ``px_in`` next to the
pixel pins, and placement puts the register slave and the window logic there
as well.

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
     - rows (um2)
     - placed cells and taps (um2)
     - density
   * - logic region
     - x 50.0 to 110.162, full height
     - 11,633
     - 3,478
     - 29.9%
   * - band above the row
     - x 110.162 to 278.1, y 169.68 to 198.18
     - 4,769
     - 276
     - 5.8%
   * - channels of the row
     - three, 13.986 um wide, up to y 169.68
     - 5,022
     - 923
     - 18.4%
   * - west column
     - x 1.08 to 50.0, above the keep-out
     - 3,494
     - 739
     - 21.1%

The global route of d4096-route-01 used 8.8% of the routing resources, and
M6, which carries the buses over the row, was the fullest layer at 14.4%.
Three gcell edges at the table copies' pin edges (x 32.5 and 49.0 to
50.2 um, y 111.7 to 128.8 um) were left one track over, and detailed routing
finished with no violation.

Error-line paths of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the row against the east edge, the error-line buses are not short. Bank
1's far channel lies 134 to 148 um east of the logic region, so its request
buses, its 112-bit return into row 0's prefetch, the BIST read data (taken
from the macro outputs without a bank register) and the enables of its clock
gates run up to about 300 um. The requests are registered at each bank's
channel mouth, as in the block. ``make d4096-bank-paths`` reports the worst
path into each macro's request pins, through its read data and into its
clock gate's enable, at the slow corner with the wires estimated from
placement. The span is the Manhattan distance between the path's start and
end instances.

.. list-table::
   :header-rows: 1

   * - bank
     - paths
     - span (um)
     - slack in d4096-place-01 (ps)
   * - 0
     - requests
     - 155 to 211
     - +410.3 to +484.8
   * - 0
     - read data
     - 141 to 157
     - +541.4 to +649.0
   * - 0
     - clock-gate enables
     - 176 to 230
     - +440.9 to +569.7
   * - 1
     - requests
     - 245 to 301
     - +221.9 to +364.2
   * - 1
     - read data
     - 174 to 212
     - +594.9 to +616.3
   * - 1
     - clock-gate enables
     - 238 to 239
     - +261.2 to +351.2

Every worst request and enable path starts at the BIST's select register
(``u_mbist.test_sel``), and every worst read-data path ends at a BIST
failure flag, so the memory test sets the longest paths. The worst, 301 um
into bank 1's last slice, keeps 221.9 ps, and no register was added.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins keep release 1.1's order on each edge, read from release 1.1's final
DEF, so that the chip routes both layouts alike. Each edge keeps release
1.1's spacing where it fits. Release 1.1's north pins span 302.8 um, so on
the derivative's shorter north edge their positions are scaled by 0.898, with
neighbours kept at least two M5 tracks apart.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - pin centres (um)
   * - ``s_px_*`` (pixel input)
     - 36
     - west
     - M4
     - y 177.228 to 180.588, above the tile
   * - ``m_pr_*`` (primary output)
     - 20
     - east
     - M4
     - y 178.956 to 188.940, in the band above the row
   * - ``s_axil_*``, ``scan_*``
     - 128
     - north
     - M5
     - x 3.564 to 275.628
   * - ``rst_n``, ``clk``
     - 2
     - south
     - M5
     - x 51.996 and 62.076, just east of the keep-out

You check the placed derivative with the option ``--columns 4096``, which
expects six error-line macros against the south and east edges and the table
copies side by side:

.. code-block:: text

   python3 scripts/check_floorplan.py --columns 4096 build/d4096/flow/3_place.def

On d4096-place-01 every check passes, with chains of 965 and 966 registers.


Compact outline of the 800 MHz grade
------------------------------------

The compact level (``corbina_ht_compact``) runs release 1.6's RTL at 6,144
columns in an outline at most 300 um wide, so that the chip can give each
slice a 300 x 250 um slot on its 50 um bump grid instead of 350 x 250 um.
The block's outline was solved for 54% utilization, which its macros and
logic do not need. The compact outline is solved instead from the macro row
and the channels between the macros, and the height follows from the 1.4:1
aspect ratio. It is built by ``flow/2_floorplan_compact.tcl``, which uses the
block's outline, keep-out, row, tap and pin procedures and finds every macro
by its master name. Its log, ``build/compact/flow/logs/2_floorplan.log``,
prints the channel widths that it derives and the widths that it gives.

Width of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From west to east, the width is the 50 um keep-out, the first channel, the
nine error-line macros back to back in pairs 1 um apart (186.97 um), the
four channels between pairs and the 1.08 um core inset. The row stands
flush against the east edge of the core, so there is no east margin. The
macros block only M1 to M4, so a channel must give the macros' pins room on
M4, cell rows for the hold cells of the memory inputs that open into it, and
tracks north on M3, M5 and M7 until the signals can climb over the macros.

A channel's width W follows from the S signals and I memory inputs that open
into it:

.. math::

   W = 2 \times 2\,\mathrm{um} + \frac{S}{44.6\ \mathrm{um}^{-1}}
       + \frac{5\,I \times 0.0583\ \mathrm{um^2}}{0.5 \times 166.6\ \mathrm{um}}

The first term is the 2 um halo on each side, where rows stop short of the
macros. The second is the wiring. M3, M5 and M7 give 27.8, 20.8 and 15.6
tracks per um, of which the grid's via pads and straps take at most 4.7%,
9.3% and 9.7% in a channel (see the power grid description), and the
router keeps 25% of every layer in reserve, which leaves 44.6 tracks per um.
The third is the
hold cells. Every memory input needs about 50 ps of hold at every corner,
up to five HB1xp67 cells of 0.0583 um2 each, placed at half density along
the macro's 166.6 um height. The clock trunk is counted as 16 signals.

.. list-table::
   :header-rows: 1

   * - channel
     - opens to
     - signals
     - memory inputs
     - needed
     - given
   * - first
     - error-line macro 0, the east table copy, the tile, the clock trunk
     - 513
     - 263
     - 16.42 um
     - 18.63 um
   * - each of four between pairs
     - two error-line macros
     - 184
     - 104
     - 8.49 um
     - 10.69 um

At 299.70 um the channels have 61.65 um beside the keep-out and the row.
They need 50.38 um, and the script shares the remaining 11.27 um evenly
among the five. The project's floorplan check holds each channel to its
needed width. On the global route of the placed design, the first channel
carries 231 net crossings on M3, M5 and M7 across a cut at y = 100 um, 28%
of its derated tracks, and the channels between pairs 67 to 73 (14 to 15%),
because many signals climb to M5 and M7 over the macros (compact-place-01).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 299.700 x 213.840 um (1.402:1), 64,087.8 um2
   * - core
     - 297.540 x 211.680 um, inset 1.08 um
   * - core less keep-out
     - 60,590.1 um2
   * - band above the macro row
     - y 169.680 to 212.760 um (43.08 um tall)
   * - taps and end caps
     - 963 and 7,396 cells
   * - utilization at the floorplan
     - 63.48%
   * - utilization after placement
     - 64.75%
   * - slot on the chip's bump grid
     - 300 x 250 um (the block's: 350 x 250 um)

The height, 213.84 um, is 396 double rows, the nearest to 299.70 / 1.4. The
sign-off configuration records the outline as a die-area band of 64,080 to
64,096 um2, inside the release's bound of 64,300 um2.

Macros of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error-line row keeps the block's pairing and orientations with bank 0 at
the west end: even macros MX (pins west), odd macros R180 (pins east), both
mirrored about x so that the read data lies at the top, nearest the band.
The first macro faces the first channel alone, and the last one stands with
its back to the east edge of the core.

At 213.84 um the west column above the keep-out is about 161 um tall and
can't hold the two 84 um table copies one above the other. They stand side
by side at the top of the column, both turned R180 (pins east) with their
read data at the top, next to the band, as in the block. The west copy's
pins open into the 15.46 um channel between the copies, and the east copy's
into the first channel, which is why the first channel is sized for them.
The tile stands on the keep-out below the east copy, with its pins east into
the first channel, and the pixel pins enter between the tile and the copies.

Three arrangements were placed and routed globally from one netlist
(compact-place-01):

.. list-table::
   :header-rows: 1

   * - arrangement
     - placed setup
     - why
   * - copies facing each other on the keep-out (east copy MX), tile above
       them facing the band
     - -23.3 ps
     - the first channel needs only about 10 um, but lane 1's error loop
       spreads between the crowded west column and the band
   * - both copies on the keep-out facing east, tile above them, as in the
       4,096-column derivative
     - +41.3, +35.7 and -75.4 ps for channels 0.65 um apart
     - lane 1's loop follows its table's pins down the first channel, and its
       longest wire changes with every small move of the row
   * - both copies at the top of the column facing east, tile on the
       keep-out (adopted)
     - +47.3 ps
     - lane 1's loop sits at the band's lower edge, and the global route needs
       4% less wire

The adopted arrangement meets setup at placement with more than release
1.4's layout had (+35.6 ps), and no route overflowed. It puts the table
copies, which draw 3 mW each for IR, in the corner farthest from the bumps,
which is why the grid's M8 and M9 straps are heavier than the block's (see
the power grid description).

Pins of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep release 1.1's edges and release 1.1's order along each edge,
so that the chip routes the compact slice like the 800 MHz block. The order
comes from ``flow/pins_r11.tsv``, a table of release 1.1's final pins that
``scripts/pin_table.py`` generates from release 1.1's final DEF (``make
compact-pins`` compares the two). The layout therefore builds without
release 1.1's build.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - pin centres (um)
   * - ``s_px_*`` (pixel input)
     - 36
     - west
     - M4
     - y 87.676 to 91.020, between the tile and the table copies
   * - ``m_pr_*`` (primary output)
     - 20
     - east
     - M4
     - y 186.228 to 196.188, in the band above the row
   * - ``s_axil_*``, ``scan_*``
     - 128
     - north
     - M5
     - x 3.580 to 296.124 (release 1.1's spacing scaled by 0.966)
   * - ``rst_n``, ``clk``
     - 2
     - south
     - M5
     - x 52.000 and 62.076, in the first channel

You check the compact layout with the option ``--compact``:

.. code-block:: text

   python3 scripts/check_floorplan.py --compact build/compact/flow/3_place.def

It holds the width to at most 300 um and the aspect ratio to 1.4:1 within
0.02, checks the keep-out, the macro row with bank 0 at the west end and the
alternating orientations, the pairs back to back, each channel's needed
width, the table copies side by side at the top of the west column with the
tile on the keep-out below them, the pin edges,
layers and release 1.1's order along each edge, and the chains. Utilization
is only reported. ``make compact-floorplan-bad`` runs the check on seven
doctored copies of the floorplan, one for each new rule, and fails unless
each copy fails its rule.

