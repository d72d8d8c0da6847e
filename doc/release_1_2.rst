Release 1.2
===========

Release 1.2 of Corbina-HT offers the block in two grades. The 800 MHz grade
is release 1.1, unchanged. The 900 MHz grade is release 1.1's RTL and
testbench laid out anew at 1.111 ns, for a print bar of 281,250 lines per
second, in release 1.1's outline and with its pins in the same places and
order, so that the chip can place either grade without change. The whole
sign-off of the grade, ``signoff/corbina_ht_900.toml``, ends in
``SIGNOFF PASS`` with the project's own checks passing on its layout, and
releases 1.0 and 1.1 still pass theirs. The grade's first whole run
(g900-signoff-01) failed only its record check, which had no rows for the new
level yet. From a clean checkout ``make`` rebuilds all three layouts,
releases 1.0 and 1.1 exactly as before, with all three sign-offs passing, and
the release bars of
``signoff run signoff/corbina_ht_900.toml --release`` pass (release-03).

The grade
---------

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
   * - RTL and testbench
     - release 1.1's: ``rtl/`` and ``tb/`` with the patches in ``eco/``
   * - targets
     - the specification's 900 MHz grade: ``clk`` 1.111 ns, AXI4-Lite
       2.222 ns, port budgets of 500, 445 and 1,111 ps, memory power of
       1.69, 3.38 and 1.13 mW, every other target the base block's
   * - constraints
     - ``constraints/corbina_ht_900_func.sdc``, ``_shift.sdc`` and
       ``_flow.sdc``
   * - layout
     - the base scripts in ``flow/`` with the grade's folder, constraints and
       release 1.1's pins (``FLOW_DIR``, ``FLOW_SDC``, ``FLOW_PINS``)
   * - sign-off
     - ``signoff/corbina_ht_900.toml``, with the locked grade limits and a
       ``[frozen]`` table on release 1.1's pins, pin order and outline

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz grade (release 1.1)
     - 900 MHz grade
   * - setup at SS
     - +69.9 ps
     - +48.3 ps
   * - hold at FF, func and shift; at SS
     - +20.6 and +20.9 ps; +51.8 ps
     - +22.9 and +22.9 ps; +37.2 ps
   * - workload power at TT
     - 60.7 mW
     - 68.2 mW
   * - bump-fed IR at 1.25 times, worst rail
     - 1.88%
     - 2.11%
   * - cells with taps and macros
     - 49,941
     - 50,358
   * - SLVT share, final
     - 5.3%
     - 4.6%
   * - hold buffers
     - 7,651 (release 1.0's layout)
     - 7,615

Handed over
-----------

Every item of the grade is rebuilt from a clean checkout by ``make`` or by
``make g900`` alone, which builds release 1.0 and the release 1.1 ECO first,
since the grade takes its pins from release 1.1's final layout.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, abstract, timing models at SS, TT and FF, netlist, parasitics,
       constraints
     - ``build/g900/flow/views/``
     - ``make g900``, one session a corner, held to the layout by the views
       check
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/g900/ir/``
     - ``make g900``
   * - BIST simulation on the grade's netlist, clean and with each OR-write
       model
     - ``build/g900/bist_netlist/``
     - ``make g900``
   * - scan shift simulation
     - ``build/g900/scan_sim/``
     - ``make g900``
   * - hold buffer census
     - ``build/g900/hold_buffers.tsv``
     - ``make g900``
   * - sign-off report
     - ``build/signoff/corbina_ht_900/report.json``
     - ``make g900``

The 800 MHz grade's items are those of release 1.1, listed in its release
note.

What the chip sees differently
------------------------------

The grade's clock, port budgets, clock insertion, power and IR share are
listed in the integration notes. Both grades read the same ``ID`` value, so
the chip must know from its own records which grade it holds and program the
module PLL to match. Release 1.3 puts the grade into ``ID``, and its metal
revision replaces this grade for the chip.

Open points
-----------

The estimates and open points of releases 1.0 and 1.1 stand for both grades.
In addition:

- The grade is signed off at 900 MHz only. It is expected to meet 800 MHz as
  well, but no sign-off run covers that.
- Most of the grade's 7,615 hold buffers lie on scan hops, and three
  quarters of those lie between flops on two clock leaves. Ordering the
  chains by clock leaf after the tree is built, and the kit's hold cells that
  release 1.4 takes, would remove part of them. They cost the grade neither
  setup nor room, so the grade keeps its layout, with the chains stitched by
  location before the tree as in release 1.0 (g900-route-01).
