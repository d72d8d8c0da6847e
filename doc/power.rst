Power
=====

Corbina-HT's power is measured by the sign-off's power check on the final
netlist with extracted parasitics, at TT, with the activity of the
testbench's sustained workload (``test=workload``), which keeps every lane,
table copy and error line busy at two pixels per cycle with ``clk`` at
1.25 ns. Glitches are not counted. The memories have typical-only views, so
every macro figure below is an estimate. To the views' own power the check
adds the memory power of the specification's IR budget to every macro: 1.5 mW
for each error-line macro, 3 mW for each table copy and 1 mW for the tile,
20.5 mW in all.

Release 1.1
-----------

Release 1.1 draws 60.67 mW on the workload, of which the macros draw
48.12 mW and the logic 12.55 mW.

.. list-table:: Power by cell role, mW
   :header-rows: 1

   * - role
     - cells
     - power
   * - macros, as their views give it
     - 12
     - 27.62
   * - macros, added by sign-off
     - 
     - 20.50
   * - flops
     - 7,971
     - 5.34
   * - clock buffers
     - 726
     - 2.81
   * - clock gates
     - 55
     - 0.07
   * - lockup latches
     - 2
     - 0.00
   * - hold-repair cells
     - 7,652
     - 0.26
   * - datapath
     - 23,845
     - 4.07

Each macro's view charges 1.345 pJ on both edges of its clock, whether or not
the macro is enabled. At 1.25 ns that is 2.15 mW a macro and 25.82 mW for the
twelve, which is most of the views' power. The rest of it is 0.13 mW of
leakage a macro and a few microwatts on the other pins.

.. list-table:: Logic power by unit, mW
   :header-rows: 1

   * - unit
     - cells
     - power
   * - ``u_core.u_lane1``
     - 8,185
     - 3.18
   * - ``u_core.u_lane0``
     - 7,778
     - 2.96
   * - clock tree
     - 726
     - 2.81
   * - ``u_core``, shared by its units
     - 3,069
     - 0.89
   * - ``u_core.u_error_line``
     - 2,583
     - 0.60
   * - ``u_core.u_px_in``
     - 1,140
     - 0.46
   * - ``u_core.u_skew01``, ``u_skew12``, ``u_skew23``
     - 1,868
     - 0.47
   * - hold repair
     - 7,652
     - 0.26
   * - ``u_core.u_pr_out``
     - 1,589
     - 0.20
   * - ``u_axil_regs``
     - 1,307
     - 0.18
   * - ``u_mem_load``
     - 494
     - 0.16
   * - ``u_core.u_tile``
     - 1,610
     - 0.13
   * - other units, ports and scan
     - 2,250
     - 0.27

A cell named in the RTL's hierarchy belongs to its unit. A synthesized or
repair cell with a flat name belongs to the unit of the registers, macros or
ports that it drives, or to their common parent when they lie in several
units. Cells that the layout adds (clock tree, hold repair, scan, port
buffers) are counted apart.

.. list-table:: Power by threshold voltage, mW
   :header-rows: 1

   * - Vt
     - cells
     - power
   * - RVT
     - 34,995
     - 10.77
   * - LVT
     - 3,140
     - 0.81
   * - SLVT
     - 2,116
     - 0.97
   * - macros
     - 12
     - 48.12

Levers
------

The levers are ranked by what their cells draw today.

.. list-table::
   :header-rows: 1

   * - rank
     - lever
     - power (mW)
   * - 1
     - macros' clock, the views' charge on every edge
     - 25.82
   * - 2
     - flops
     - 5.34
   * - 3
     - clock network, buffers and gates
     - 2.87
   * - 4
     - datapath of ``u_core.u_lane1`` and ``u_core.u_lane0``
     - 2.60
   * - 5
     - datapath shared in ``u_core``
     - 0.89
   * - 6
     - hold repair
     - 0.26

Gating a macro's clock with its chip enable removes 2.15 mW for every macro
that is idle in a cycle, so about 12.9 mW when six of the nine error-line
macros are idle. This saving rests on the kit's views: a compiled memory
draws most of its clock energy only when it is enabled, so in silicon it is
smaller. Hold repair is an area lever, since its cells draw 0.26 mW.

You can repeat the breakdown on any layout that the power check has measured.
``scripts/power_breakdown.py`` takes the check's ``power/instances.tsv``, its
``report.json``, the layout's final DEF (and the netlist beside it) and the
limits file that holds the added memory power. It stops on an instance that
no rule assigns, on a table it cannot read and on a total that differs from
``power_mw``.

Release 1.4
-----------

Release 1.4's figures follow from the recovered layout, measured with the
same check and workload, and will be given here beside release 1.1's.
