metal-eco-01: the first metal revision of the 900 MHz grade
===========================================================

The revision's RTL (``eco/metal_rtl.patch`` on release 1.1's sources) puts
``GRADE`` 1 and ``REVISION`` 1 into ``ID``. Synthesis of it at 1,111 ps is the
equivalence reference, ``build/metal/flow/1_synth.v`` (29,764 cells). The
change was mapped onto the spare layout of spares-place-01 (``make
metal-gds``).

Finding the change
------------------

The first attempt compared the register cones of the grade's and the
revision's synthesized netlists by structure, and proved the ones that
differed with Z3. It failed: synthesis restructures cones all over the design
for a change this small (7,473 of 8,038 register and macro inputs differed by
structure), 4,096 random patterns found no changed value at all, because the
``ID`` term needs a read of ``ID`` in ``DECODE``, and one solver run over all
the remaining cones timed out after 120 s. So the RTL is compared instead.
``scripts/rtl_changes.py`` reads both RTLs with Yosys, matches every signal by
name and proves each equal, in 85 s::

    rtl_changes: 25012 signals proven equal, 2 not
    rtl_changes: changed signal u_axil_regs.register_value
    rtl_changes: 1 registers take the changed signals: u_axil_regs.s_axil_rdata

``scripts/eco_spares.py`` then compares the 32 inputs of ``s_axil_rdata`` in
the new netlist and the spare layout with Z3, and maps the change in 30 s::

    eco_spares: 30 inputs keep their function, 2 inputs change function (19 solver runs)
    eco_spares: u_axil_regs.s_axil_rdata[8]$_DFFE_PP_/D: 74 nets are 1 and 157 are 0 wherever the term must be 1
    eco_spares: u_axil_regs.s_axil_rdata[8]$_DFFE_PP_/D: new = old OR and true _10517_ net1491
    eco_spares: 2 patched register inputs proved equal to the new synthesis (228 solver runs)
    eco_spares: 5 spares, 5 new nets, 11 nets to reroute

Both bits take the AND of ``_10517_`` and ``net1491`` (the decode of a read
of ``ID`` in ``DECODE``), which is built once as a NAND2 and ORed into each
bit as an inverter on the old data and a NAND2.

.. list-table::
   :header-rows: 1

   * - spare
     - use
     - distance from its load
   * - ``spare_39_nand0``
     - NAND2 of ``_10517_`` and ``net1491``
     - 15.4 um
   * - ``spare_39_inv1``, ``spare_39_nand1``
     - bit 12: inverter on ``_10593_``, NAND2 into ``s_axil_rdata[12]/D``
     - 15.7, 16.7 um
   * - ``spare_39_inv0``, ``spare_45_nand0``
     - bit 8: inverter on ``_10561_``, NAND2 into ``s_axil_rdata[8]/D``
     - 16.3, 31.0 um

Group 39 has only two NAND2, so the third comes from group 45.

Edit, reroute and splice
------------------------

``flow/metal_eco.tcl`` made the 15 pin edits on ``spares.odb``; all 946,595
cells kept their master, place and orientation. ``flow/metal_route.tcl``
held 43,103 nets (722,611 shapes) as special wiring and routed the 11 nets on
M2 to M4 in 5.4 s, with one violation after the first iteration and none at
the end (M2 6.2 um, M3 160.3 um, M4 128.8 um; 103 V1, 89 V2 and 95 V3 vias).
``scripts/splice_def.py`` put the 11 entries into the patched DEF.

The mask comparison against the spare layout (``make metal-masks``)::

    layer     before     after   added removed
    M1        139957    139962      24      19
    V1        135887    135892      24      19
    M2        481276    481282     160     154
    V2        182328    182331      62      59
    M3        393862    393983     257     136
    V3         65765     65839      90      16
    M4        162353    162474     150      29
    V4 ... M9   unchanged
    components: placement identical (946595 cells)
    compare_masks: PASS: held layers V4 V5 V6 V7 V8 V9 M5 M6 M7 M8 M9 Pad unchanged

.. list-table::
   :header-rows: 1

   * - figure
     - spare layout
     - metal revision
   * - setup at SS, hold at SS, hold at FF (flow timing)
     - +34.6, +37.3, +25.1 ps
     - +34.6, +37.3, +25.1 ps
   * - worst path through a used spare, setup at SS
     -
     - +90.0 ps (``axil_reset`` to ``s_axil_rdata[8]``, 2.222 ns clock)
   * - worst path through a used spare, hold at FF
     -
     - +114.6 ps

The project's own checks passed on the revision: scan shift (8 chains),
reset check on the revision's RTL and netlist, views at SS, TT and FF (676
items each, 0 misses), SLVT 4.6%, floorplan, the ID bench and the masks. The
first BIST run on the revision failed, because the netlist BIST took the
base testbench, which expects 0x4854_0010::

    ERROR test=bist seed=1 time=44.0 ns cycle=39: ID reads 48541110

The BIST now takes the bench of the layout's own design description, and
passed, clean and with each OR-write model.

Not checked here: the term search knows only an OR over existing nets, and
the spare choice takes the nearest free cell of each type, not the fewest
groups.
