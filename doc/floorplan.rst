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
