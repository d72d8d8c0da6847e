ir-02: bump-fed IR drop of the release layout
=============================================

``make ir-bumps`` ran on the final database of the release layout (eco-01
layout e) with the per-instance power of signoff-06, scaled by 1.25, and the
memory power that the specification states for IR analysis. Both bump
assignments were solved for both rails. The total was 75.83 mW, and every
logic cell had a power figure::

    ir_bumps: 75.83 mW in all at 1.25 times the workload, 0 logic cells without a figure
    ir_bumps: nominal  VDD    13.15 mV   1.88%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: nominal  VSS     9.05 mV   1.29%  pass  at u_core.u_lane1.u_table.u_macro
    ir_bumps: swapped  VDD    11.36 mV   1.62%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: swapped  VSS    11.24 mV   1.61%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: PASS

.. list-table::
   :header-rows: 1

   * - assignment
     - rail
     - ir-01 (signoff-05 layout)
     - ir-02 (release layout)
     - limit
   * - nominal
     - VDD
     - 13.15 mV, 1.88%
     - 13.15 mV, 1.88%
     - 21 mV, 3%
   * - nominal
     - VSS
     - 9.04 mV, 1.29%
     - 9.05 mV, 1.29%
     - 21 mV, 3%
   * - swapped
     - VDD
     - 11.35 mV, 1.62%
     - 11.36 mV, 1.62%
     - 21 mV, 3%
   * - swapped
     - VSS
     - 11.23 mV, 1.60%
     - 11.24 mV, 1.61%
     - 21 mV, 3%

The worst points are the memories, which the solver reads at one point each,
their centre. The tile (41.6, 62.8 um) stands just north of the PLL keep-out,
where the vertical M5 and M7 straps end, and it draws 1 mW for IR on top of
its Liberty power. The table
copies in the west column come next. The worst logic cells lie beside the
macros' edges, where the rails have no straps over the macro::

    ir_map: nominal VDD worst logic cell 9.70 mV at (117.48, 149.85) um, cell clkbuf_2_2__f__08675_, 2.6 um west of u_core.u_error_line.g_bank[0].g_slice[2].u_sram.u_macro
    ir_map: nominal VSS worst logic cell 8.31 mV at (20.41, 146.34) um, cell clkbuf_leaf_157_clk, 2.6 um east of u_core.u_lane0.u_table.u_macro

The 7,651 hold buffers of the release layout added 0.1 mW at 1.25 times, which
moved no worst point by more than 0.01 mV. The maps ``doc/ir_nominal_vdd.png``
and ``doc/ir_nominal_vss.png`` are drawn by ``scripts/ir_map.py`` from this
run. The worst drop leaves 1.12% of 0.70 V for the chip's share. The power
rests on the macros' typical-only views and the stated memory power, so every
figure here is an estimate. Dynamic drop is not analysed.
