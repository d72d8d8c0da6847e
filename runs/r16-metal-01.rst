r16-metal-01: the change and reroute of both metal revisions
=============================================================

Release 1.6's RTL (``eco/revision_rtl.patch`` on the derivative's sources)
joins the tile wrapper's test enable to ``threshold_tile``'s ``test_en`` and
reads ``REVISION`` 1 in ``ID`` where the level defines it. Synthesis of it
with each revision's defines is the equivalence reference:
``build/r14_metal/flow/1_synth.v`` (29,630 cells, ``CORBINA_HT_REVISION=1``)
and ``build/d4096_metal/flow/1_synth.v`` (30,787 cells,
``CORBINA_HT_COLUMNS=4096 CORBINA_HT_REVISION=1``). Each change was
mapped onto its released layout with spares, release 1.4's
``build/r14/flow/spares`` and the derivative's ``build/d4096/flow/spares``
(``make r14-metal-gds``, ``make d4096-metal-gds``).

The change list
---------------

``scripts/rtl_changes.py`` compared each released RTL with the revised RTL
at the level's defines and found one changed signal in both,
``u_axil_regs.register_value``, taken only by ``s_axil_rdata``. The gate's
test enable does not show there, because the memories and the clock gate
are empty modules in that comparison. It was written from the reading of the
netlists in gate-fault-01 instead: ``scripts/gate_enable_fix.py`` cuts the
gate's ``SE`` from its tie cell and joins it to a net of the scan-enable
tree.

The net of the tile's other twelve gates (``net14``, ``net2830``) has wiring
above M4 in both layouts, and a rerouted net is routed again on M2 to M4
alone, so taking it would have changed held masks. The script therefore
takes the net of the scan-enable tree on M1 to M4 with the load nearest the
gate, after tracing it back to ``scan_en`` through buffers.

.. list-table::
   :header-rows: 1

   * - revision
     - gate's old driver
     - net joined
     - its driver and loads before
     - nearest load
   * - ``corbina_ht_r14_metal``
     - ``u_icg_3293`` (``TIELOx1``), ``net3293``
     - ``scan_en_buf_0_0_y``
     - ``BUFx4``, 31
     - 38.6 um
   * - ``corbina_ht_4096_metal``
     - ``u_icg_2732`` (``TIELOx1``), ``net2732``
     - ``scan_en_buf_0_73_y``
     - ``BUFx4``, 30
     - 1.8 um

The tie cells stay in place without a load, since no cell may be removed.

``scripts/eco_spares.py`` compared the 32 inputs of ``s_axil_rdata`` and
found one changed, bit 12. On the derivative the new term is the AND of two
nets, as in the 900 MHz revision, built from three spares of group 24. On
release 1.4's layout the only single net that gives the term, ``_10556_``
(an AND3 of the ID decode), has wiring on M5, and no pair of low nets gives
it, so the search now goes on to AND terms of three and four nets. It found
``_10380_ AND _10385_ AND _10400_ AND _10444_`` after 84 sets of three and
260 sets of four, built as NOR2 of two NAND2, ORed into the old data with
NOR2 and an inverter::

    eco_spares: u_axil_regs.s_axil_rdata[12]$_DFFE_PP_/D: new = old OR and4 true _10380_ _10385_ _10400_ _10444_
    eco_spares: 1 patched register inputs proved equal to the new synthesis (422 solver runs)
    eco_spares: 5 spares, 5 new nets, 12 nets to reroute

.. list-table::
   :header-rows: 1

   * - revision
     - spares
     - nets rerouted
   * - ``corbina_ht_r14_metal``
     - ``spare_28_nand0``, ``spare_28_nand1``, ``spare_28_nor0``, ``spare_28_nor1``, ``spare_37_inv0`` (21.9 to 22.4 um from the register)
     - 14: the gate's 2, the 5 new nets, the 4 decode nets, the old data net ``_10630_``, 2 tie nets
   * - ``corbina_ht_4096_metal``
     - ``spare_24_nand0``, ``spare_24_nand1``, ``spare_24_inv1`` (14.8 to 15.5 um)
     - 9: the gate's 2, the 3 new nets, ``_09966_``, ``_09970_``, the old data net ``_10042_``, 1 tie net

The term search change leaves release 1.3's change list as it was: run again
on the 900 MHz spare layout, the script wrote the same edits and nets, and
the rebuilt ``metal.def`` of release 1.3 has release-06's md5
(e5edbdb4d337).

Edit, reroute and splice
------------------------

``flow/metal_eco.tcl`` made the pin edits on each released database with
every cell kept in master, place and orientation. ``flow/metal_route.tcl``
held every other net as special wiring and routed the listed nets on M2 to
M4.

.. list-table::
   :header-rows: 1

   * - revision
     - nets held (shapes)
     - routed
     - M2, M3, M4 wire
     - violations
   * - ``corbina_ht_r14_metal``
     - 38,348 (692,567)
     - 14 in 7.2 s
     - 8.6, 201.3, 120.9 um
     - 0
   * - ``corbina_ht_4096_metal``
     - 36,948 (671,634)
     - 9 in 6.4 s
     - 4.0, 73.9, 46.5 um
     - 0

The mask comparison against each released layout (``compare_masks.py``)
changed M1 to M4 and V1 to V3 on the listed nets alone, kept every
placement (957,702 and 704,286 cells with fill) and passed with V4 to V9,
M5 to M9 and Pad unchanged. The flow's timing of the revisions equals that
of the released layouts to 0.1 ps (release 1.4: setup +55.4 ps at SS, hold
+45.2 ps at SS and +25.0 ps at FF; the derivative: +32.8, +55.8 and
+24.9 ps).

Not checked here: the choice of net for the gate takes the nearest load and
not the shortest wire, and the term search stops at four nets.
