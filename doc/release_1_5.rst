Release 1.5
===========

Release 1.5 adds a 4,096-column derivative of release 1.4 for a narrower
print module. It is release 1.4's RTL with the column count as the top's
parameter ``COLUMNS``, set to 4,096, with six error-line macros instead of
nine, laid out in its own outline, floorplan, grid and pin positions. At the
same 800 MHz clock and two pixels per cycle a band takes 8,192 cycles, so the
module runs at 375,000 lines per second. The derivative reads ``ID``
0x4834_0010. Releases 1.0 to 1.4 stay buildable and signed off beside it,
and with ``COLUMNS`` at its default of 6,144 the patched RTL is proven equal
to release 1.4's.

Every constant that depends on the column count follows from ``COLUMNS``:
the last column, the tile prefetch, the counter widths, the error line's
banks, the BIST's macros and the part number in ``ID``. In the derivative's
own floorplan the six error-line macros are placed against the south and
east edges and the two table copies side by side above the PLL keep-out. It
has its own bumps and keeps release 1.1's pin order on each edge.

.. image:: layout_4096.png
   :alt: Final layout of the derivative (d4096-route-01): six error-line macros against the south and east edges, the table copies side by side and the tile above the PLL keep-out

Level
-----

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
     - kept by ``[frozen]``
   * - ``corbina_ht_4096``
     - release 1.4's RTL with ``eco/columns_rtl.patch`` at 4,096 columns,
       release 1.4's bench with ``eco/columns_tb.patch``
     - its own floorplan (``flow/2_floorplan_4096.tcl``), outline and pin
       positions, release 1.4's levers and spare script
     - the pin order of release 1.1's final DEF

The level includes its locked limits (``corbina_ht_4096.limits.toml``), its
own bump file, the shared settings and the 800 MHz modes, and reads the
block's constraints. Its goals hold the frozen outline (55,621 to
55,637 um2) and the block's 15 ps hold reserve.

Results
-------

Every target of the specification at 4,096 columns is met, and the level
ends in ``SIGNOFF PASS`` (``signoff/corbina_ht_4096.toml``, d4096-signoff-01,
d4096-route-01). One of the project's own checks, the views check, missed at
the release and was fixed in release 1.6, as listed below.
A clean rebuild of all seven layouts ended in ``SIGNOFF PASS`` at every level,
with the final DEFs of releases 1.0 to 1.4 unchanged byte for byte, and the
derivative passed ``signoff run --release`` (release-06).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivative
     - release 1.4
   * - setup at SS
     - no violation
     - +47.4 ps
     - +74.0 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +22.5, +22.5 ps
     - +22.1, +22.9 ps
   * - throughput
     - at least 1.99 pixels per cycle
     - 1.9988
     - 1.9988
   * - ``power_mw`` at TT on the workload
     - reported beside release 1.4's
     - 42.43 mW
     - 42.95 mW
   * - bump-fed IR at 1.25 times, worst rail, both assignments
     - at most 3%
     - 1.39%
     - 1.39%
   * - outline
     - about 1.4:1 at 54%
     - 279.18 x 199.26 um, 1.401:1, 53.97% at the floorplan
     - 323.46 x 231.12 um
   * - placed cells, taps and memories included
     - about 43,000 (plan)
     - 42,440
     - 46,059
   * - SLVT share of the final cells
     - at most 32%
     - 2.5%
     - 3.9%
   * - hold-repair cells
     - at most 3,825 (release 1.4's limit)
     - 2,840
     - 3,373
   * - spare groups, worst reach
     - a whole group within 30 um
     - 40, 29.78 um
     - 47, 29.86 um
   * - BIST on the final netlist
     - all nine macros at once
     - pass; each OR-write model fails exactly its macros
     - twelve macros, pass

Handed over
-----------

Every item is rebuilt from a clean checkout by ``make``, or by ``make d4096``
alone, which builds releases 1.0, 1.1 and 1.4's sources first.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, abstract, timing models at SS, TT and FF, netlist, parasitics,
       constraints
     - ``build/d4096/flow/views/``
     - ``make d4096``, one session a corner
   * - chain order
     - ``build/d4096/flow/reports/scan_chains.tsv``
     - ``make d4096``, checked against the chains traced in the netlist
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/d4096/ir/``
     - ``make d4096``
   * - power breakdown by role, unit and threshold voltage
     - ``build/d4096/power/``
     - ``make d4096``
   * - BIST simulation on the final netlist, clean and with each OR-write
       model
     - ``build/d4096/bist_netlist/``
     - ``make d4096``
   * - sign-off report
     - ``build/signoff/corbina_ht_4096/report.json``
     - ``make d4096``

For the chip
------------

The derivative is a different slice, not a drop-in for the 6,144-column one.
Its outline, bumps, pin positions, clock insertion and port arcs are its own,
and the integration notes (section "4,096-column derivative") list them. Its
pins keep the block's edges and release 1.1's order on each edge.

Tile gate fault
---------------

The derivative has release 1.4's memory clock gates and their fault. The
tile wrapper's test enable is connected to ``scan_en`` inside
``threshold_tile``, which has no such port, so the net is implicit and
undriven. Synthesis tied it low, and the final netlist drives the tile
macro's clock gate, ``u_core.u_tile.u_tile.u_gate.u_icg``, from a tie cell of
its own (run gate-fault-01). The other eight gates open on ``scan_en`` as
planned.

.. list-table::
   :header-rows: 1

   * - mode
     - effect
   * - functional, capture, BIST (``scan_en`` = 0)
     - none, because the intended test enable is 0 there too. The power and
       every sign-off figure above stand.
   * - shift (``scan_en`` = 1)
     - the tile macro is clocked only in the cycles in which its chip
       enable, which comes from scanned registers, happens to be 1, instead
       of on every edge

Release 1.6's metal revision of the derivative, ``corbina_ht_4096_metal``,
joins the gate to the scan-enable tree and replaces this layout for the chip.
This layout keeps the fault. The three checks that see it, the test-enable
trace, the lint of the RTL and the macro-clock simulation, fail on it and
stand in ``signoff/pending``.

Open points
-----------

The estimates and open points of releases 1.0 to 1.4 stand. In addition:

- The views check missed on the derivative at the release: on two setup
  arcs of ``s_axil_bready`` its timing models gave the constraint 0.016 to
  0.065 ps above the block's own timing at each corner, against the check's
  0.01 ps tolerance (d4096-route-01). Release 1.6 found the cause in the check's own
  timing of the block, not in the layout or the models. That timing held
  every other input at 0 ps slew, while the models take the other inputs at
  their late slew limits, and ``s_axil_rready`` meets the path of
  ``s_axil_bready`` in one gate. The check now times the block the same way
  and passes on every level, with its tolerance unchanged. The derivative's
  layout and views are as released (d4096-views-01).
- Release 1.4's RTL leaves the tile macro's clock gate test enable
  undriven, as the section Tile gate fault describes. The derivative keeps
  it, because the column patch must leave release 1.4's function unchanged
  at 6,144 columns. The equivalence at 6,144 columns therefore takes both
  RTLs' unknowns as free (d4096-eq-01).
- Verilator reports the elaboration stop on an unsupported column count as a
  warning, so a Verilator build that lets warnings pass would not stop on
  it. Synthesis and the simulator stop.
- Global routing ended with three gcell edges over by one track at the
  table copies' pin edges. Detailed routing cleared them (d4096-place-01).
