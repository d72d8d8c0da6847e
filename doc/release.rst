Release 1.0
===========

Release 1.0 of Corbina-HT is the flat ASAP7 block at 800 MHz with twelve SRAM
macros, built from the RTL frozen at commit 49756b5 and the outline frozen at
323.46 x 231.12 um. Its layout is the ECO stage's database, and its whole
sign-off ends in ``SIGNOFF PASS`` at commit 1f279fe with the project's own
checks passing in the same run (signoff-06). Its clean rebuild and release
sign-off are recorded in release-01. The RTL and flow of release 1.0 stay in
``rtl/``, ``tb/`` and ``flow/``, and ``make`` still rebuilds its database
exactly, because the ECO of release 1.1 starts from it.

Handed over
-----------

Every item is rebuilt from a clean checkout by ``make``. Build products are
in ``build/``, which is never committed.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS
     - ``build/flow/views/corbina_ht.gds``
     - ``make views``, from the ECO stage's ``7_eco.gds``
   * - abstract
     - ``build/flow/views/corbina_ht.lef``
     - ``make views``
   * - timing models at SS, TT and FF
     - ``build/flow/views/corbina_ht_{ss,tt,ff}.lib``
     - ``make views``, one session a corner
   * - netlist
     - ``build/flow/views/corbina_ht.v``
     - ``make views``, from ``7_eco.v``
   * - parasitics
     - ``build/flow/views/corbina_ht.spef``
     - ``make views``, from ``7_eco.spef``
   * - constraints, one file per mode
     - ``build/flow/views/corbina_ht_func.sdc``, ``corbina_ht_shift.sdc``
     - ``make views``, copies of ``constraints/``
   * - views held to the block
     - ``build/flow/views/check/``
     - ``make views-check``, run by ``make views``
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/ir/``, maps ``doc/ir_nominal_vdd.png`` and ``doc/ir_nominal_vss.png``
     - ``make ir-bumps``, run by ``make signoff`` (run ir-02)
   * - BIST simulation on the final netlist, clean and with each OR-write model
     - ``build/bist_netlist/``
     - ``make bist-netlist``, run by ``make signoff`` (run bist-01)
   * - sign-off report
     - ``build/signoff/corbina_ht/report.json``
     - ``make signoff``
   * - RTL, testbench, constraints, flow, documents
     - ``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/``, ``doc/``
     - committed

The integration notes give the clock insertion, port timing, scan, BIST,
reset and bump figures that the chip needs to place four slices.

Estimates and open points
-------------------------

Every timing, power and IR figure rests on the typical-only views of the SRAM
macros (derated by 10% for timing) and is an estimate. The kit ships no
layout for the memories, so their cells are empty in the GDS, and DRC reads
159 of the die's 792 windows in each draw. The testbench's flag race check
bound inside the block runs only in the four-state RTL runs, and three mutants
survive, each argued unreachable from the ports in the verification plan.
Table copies loaded with different contents, scan mode in the testbench and
``PRIMARIES`` other than 16 are not tested.

Later releases
--------------

Each later release has a note of its own:

.. list-table::
   :header-rows: 1

   * - note
     - content
   * - Release 1.1
     - a functional ECO of the page start on release 1.0's layout
   * - Release 1.2
     - the 900 MHz grade
   * - Release 1.3
     - spare cells and the first metal revision of the 900 MHz grade
   * - Release 1.4
     - the recovered 800 MHz layout with memory clock gates
   * - Release 1.5
     - the 4,096-column derivative
   * - Release 1.6
     - metal revisions of releases 1.4 and 1.5 that fix the tile macro's
       clock gate
   * - Release 1.7
     - the 900 MHz grade laid out anew from release 1.6's RTL with release
       1.4's levers as ``corbina_ht_900_r17``, which replaces the grade's
       metal revision for the chip
