Release 1.4
===========

Release 1.4 lays the 800 MHz grade out anew to recover power and area, and
hands the new layout off as the grade's base layer for the chip, in place of
release 1.1's layout. The function, testbench, ``ID`` (0x4854_0010), outline,
pins, pin order, bumps and power grid are release 1.1's. One RTL change gates
each memory macro's clock with the chip enable that it samples, and the
layout takes levers that only its own level sets: hold cells for hold
repair, the scan chains reordered by clock leaf after the tree, and larger
clock-tree leaves. Spare cells are placed into the final layout as in the
900 MHz grade. Releases 1.0 to 1.3 stay buildable and signed off beside it,
and their final DEFs rebuild byte for byte.

Level
-----

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
     - kept by ``[frozen]``
   * - ``corbina_ht_r14``
     - release 1.1's RTL with ``eco/power_rtl.patch``, laid out anew
     - twelve macro clock gates, the levers of ``flow/levers_r14.tcl``, 47
       spare groups (517 cells)
     - pins, pin order and outline of release 1.1's final DEF

The level includes the locked 800 MHz limits, the bump file, the shared
settings and the 800 MHz modes, and reads release 1.1's constraints. Its
goals are ``power_mw`` at most 51.6 mW, ``power_mw`` less
``macro_power_mw`` at most 12.5 mW, setup at least +25 ps and hold at least
+15 ps. The project's own hold census holds the hold-repair cells to 3,825.

Results
-------

Every goal and target is met (r14-signoff-01, r14-route-01), and the level
ends in ``SIGNOFF PASS`` (``signoff/corbina_ht_r14.toml``). In the clean
rebuild of release-05, releases 1.0 to 1.3 stayed signed off beside it and
their final DEFs rebuilt byte for byte. Release 1.1's figures come from
r11-eco-01 and r11-power-01.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - release 1.4
   * - ``power_mw`` at TT on the workload
     - at most 51.6 mW
     - 60.67 mW
     - 42.95 mW
   * - logic power, ``power_mw`` less ``macro_power_mw``
     - at most 12.5 mW
     - 12.55 mW
     - 11.88 mW
   * - hold-repair cells
     - at most 3,825
     - 7,652
     - 3,373
   * - setup at SS
     - at least +25 ps
     - +69.9 ps
     - +74.0 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +20.6, +20.9 ps
     - +22.1, +22.9 ps
   * - bump-fed IR at 1.25 times, worst rail
     - at most 3%
     - 1.88%
     - 1.39%
   * - SLVT share of the final cells
     - at most 32%
     - 5.3%
     - 3.9%
   * - spare groups, worst reach
     - a whole group within 30 um
     - none
     - 47, 29.86 um

The gates take 17.05 mW off the macros, as the views count it. The hold cells
and the reordered chains took the hold-repair cells from 8,128 (gates alone)
to 3,373, and the larger tree leaves took 0.35 mW off the logic
(hold-levers-01, power-levers-01). The breakdown before and after is in the
power description.

Handed over
-----------

Every item is rebuilt from a clean checkout by ``make``, or by ``make r14``
alone, which builds releases 1.0 and 1.1 first.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, abstract, timing models at SS, TT and FF, netlist, parasitics,
       constraints
     - ``build/r14/flow/views/``
     - ``make r14``, one session a corner, held to the layout by the views
       check
   * - chain order
     - ``build/r14/flow/reports/scan_chains.tsv``
     - ``make r14``, checked against the chains traced in the netlist
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/r14/ir/``
     - ``make r14``
   * - power breakdown by role, unit and threshold voltage
     - ``build/r14/power/``
     - ``make r14``
   * - BIST simulation on the final netlist, clean and with each OR-write
       model
     - ``build/r14/bist_netlist/``
     - ``make r14``
   * - enable timing of the twelve macro clock gates
     - ``build/r14/gating/``
     - ``make r14``
   * - sign-off report
     - ``build/signoff/corbina_ht_r14/report.json``
     - ``make r14``

For the chip
------------

The layout drops into release 1.1's place, but it is not a timing drop-in:
the gates and the new tree move the clock insertion and the port arcs. The
integration notes (section "Recovered 800 MHz layout") list its figures
beside release 1.1's, and the chip balances its clock to the new views.

Tile gate fault
---------------

The memory clock-gating patch connects the tile wrapper's test enable to
``scan_en`` inside ``threshold_tile``, which has no such port, so the net is
implicit and undriven. Synthesis tied it low, and the final netlist drives
the tile macro's clock gate, ``u_core.u_tile.u_tile.u_gate.u_icg``, from a tie
cell of its own (run gate-fault-01). The other eleven gates open on
``scan_en`` as planned.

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

Release 1.6's metal revision of this layout, ``corbina_ht_r14_metal``, joins
the gate to the scan-enable tree and replaces this layout for the chip. This
layout keeps the fault. The three checks that see it, the test-enable trace,
the lint of the RTL and the macro-clock simulation, fail on it and stand in
``signoff/pending``.

Open points
-----------

The estimates and open points of releases 1.0 to 1.3 stand, but for the
800 MHz grade's missing spares. In addition:

- The macro saving rests on the kit's memory views, which charge clock energy
  on both edges of every cycle. A compiled memory draws most of its clock
  energy only when enabled, so in silicon the gates save less.
- Reordering the chains by clock leaf doubled the scan wire (13.6 to 31.8 mm
  Manhattan). It toggles with the flops in functional mode and its power is
  inside the measured figure, but it was not measured alone.
- 1,929 chains of hold cells still feed a scan hop between two flops on one
  clock leaf, because the flop's own clock-to-output there is under its hold
  time, the 8 ps uncertainty and the 25 ps margin (hold-levers-01). Chains
  into memory inputs rose from 129 to 391 once the hold cells were allowed,
  which was not traced (r14-route-01).
- Power recovery after routing left hold under the margin in its one trial
  and was dropped before its power was measured. Synthesis settings and flop
  sizes were not tried as levers (power-levers-01).
- The breakdown script's lever row for the memories' clock charge assumes a
  free-running clock, so it overstates the gated macros. The power
  description says which tables to read instead.
- The spare groups reach every logic cell within 29.86 um of the 30 um
  allowed (r14-route-01).
