d4096-place-01: the derivative's floorplan and placement
========================================================

``flow/2_floorplan_4096.tcl`` was first run on the derivative's netlist
(d4096-synth-01) into a folder of its own. The outline solved to
279.180 x 199.260 um (1.401:1) from 4,470.4 um2 of cells and 23,492.0 um2 of
macros. The first run stopped while placing pins::

    Pins: 36 on the west edge from 177.210 to 180.588 um (scale 1.000)
    Pins: 20 on the east edge from 178.938 to 188.940 um (scale 1.000)
    Error: 2_floorplan_4096.tcl, 167 floorplan: the north pins run past 276.100 um to 276.108 um

Release 1.1's 128 north pins span 302.8 um, which the derivative's 274 um
edge can't hold, so the script scales their positions. Rounding each pin to
the M5 grid and keeping two tracks between neighbours pushed the last pin
8 nm past the edge's end. The scale now leaves 1 um for that rounding, and
the second run placed all 186 pins (north scale 0.898, from 3.580 to
275.628 um), with the grid connected on both nets. The outline was then
frozen at that size with a die-area goal (55,621 to 55,637 um2) in the
level's configuration.

A run of the same script on release 1.4's netlist, with nine error-line
macros, stopped as it must (``MPL-0034``: the ninth macro lies outside the
core), since the pairing needs an even count.

Placement
---------

The placement of the committed scripts reported::

    place: 28930 cells before placement, 30841 after, taps and macros aside
    Design area 28908 um^2 53% utilization.
    scan_stitch: 8 chains of 965 to 966 flops, 2 lockup latches
    wns max 0.0

The floorplan check passes on the placed design (``check_floorplan.py
--columns 4096``): outline 1.401:1, utilization 55.37% at placement (target
54% within 1.5 points), keep-out, pin sides, six error-line macros in one row
against the south and east edges with their pins facing open channels, the
table copies side by side above the keep-out with the tile above them, and
eight balanced chains.

Bank 1's paths
--------------

With the row against the east edge, bank 1's far channel lies about 150 um
east of the logic region. ``make d4096-bank-paths`` reports the worst path
into each macro's request pins, through its read data and into its clock
gate's enable, at the slow corner on the placed design with estimated wires.
The span is the Manhattan distance between the path's start and end
instances.

.. list-table::
   :header-rows: 1

   * - macro
     - requests, slack (span)
     - read data, slack (span)
     - clock enable, slack (span)
   * - bank 0 slice 0
     - +484.8 ps (155 um)
     - +541.4 ps (141 um)
     - +569.7 ps (176 um)
   * - bank 0 slice 1
     - +410.3 ps (190 um)
     - +620.0 ps (155 um)
     - +569.3 ps (183 um)
   * - bank 0 slice 2
     - +419.0 ps (211 um)
     - +649.0 ps (157 um)
     - +440.9 ps (230 um)
   * - bank 1 slice 0
     - +364.2 ps (245 um)
     - +594.9 ps (212 um)
     - +351.2 ps (238 um)
   * - bank 1 slice 1
     - +234.5 ps (267 um)
     - +616.3 ps (174 um)
     - +261.2 ps (239 um)
   * - bank 1 slice 2
     - +221.9 ps (301 um)
     - +603.8 ps (201 um)
     - +351.1 ps (239 um)

The worst path into every macro's request pins and clock-gate enable starts
at the BIST's ``test_sel`` register, which selects between the functional
and the BIST requests, and the worst read-data path ends at the BIST's
``fail`` register of that macro, since the BIST reads the macro outputs
without a bank register. The functional paths of each bank are reported
from and to the bank's own registers (224 a bank):

.. list-table::
   :header-rows: 1

   * - bank
     - into the bank's registers, slack (span)
     - from the bank's registers, slack (span)
   * - 0
     - +109.7 ps (56 um, from ``band_ctrl``'s phase)
     - +811.8 ps (109 um, write data into slice 0)
   * - 1
     - +110.2 ps (58 um, from ``band_ctrl``'s phase)
     - +707.8 ps (183 um, write data into slice 1)

The longest path, 301 um from the BIST into bank 1's last slice, keeps
222 ps, and the tightest functional path into a bank is set by logic depth
rather than length, so the floorplan stands as planned and no register was
added.

Global route
------------

Global routing of the same layout ended with three gcell edges over
capacity by one track, all at the table copies' pin edges (x 32.5 and
49.0 to 50.2 um, y 111.7 to 128.8 um), and detailed routing then finished
with no violation (d4096-route-01). No change was made for them.
