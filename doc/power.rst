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

Release 1.4 lays release 1.1's function out anew with a clock gate in front
of every macro and the levers of ``flow/levers_r14.tcl``. Its final layout
(``build/r14/flow/spares.def``) draws 42.95 mW on the workload, 29% less than
release 1.1, and its logic 11.88 mW. Both figures meet the specification's
power goals (at most 51.6 mW, and logic power not above release 1.1's 12.5 mW)
in the layout's whole sign-off, run r14-signoff-01
(``build/signoff/corbina_ht_r14``).

The steps between were measured with the same check on layouts with their
spares placed. The gates alone were laid out with release 1.1's levers, and
then with the hold levers (run hold-levers-01). The final layout adds the
larger clock-tree leaves (run power-levers-01).

.. list-table:: Power on the workload, mW
   :header-rows: 1

   * - figure
     - release 1.1
     - gates alone
     - gates and hold levers
     - final layout
   * - run, folder under ``build/signoff``
     - r11-power-01, ``r11_power``
     - hold-levers-01, ``r14_power_base``
     - hold-levers-01, ``r14_power_c``
     - r14-signoff-01, ``corbina_ht_r14``
   * - ``power_mw``
     - 60.668
     - 43.446
     - 43.298
     - 42.946
   * - ``macro_power_mw``
     - 48.116
     - 31.071
     - 31.071
     - 31.070
   * - logic power
     - 12.552
     - 12.375
     - 12.227
     - 11.877
   * - clock
     - 2.873
     - 2.772
     - 2.779
     - 2.446
   * - sequential
     - 5.346
     - 5.334
     - 5.329
     - 5.375
   * - combinational
     - 4.333
     - 4.269
     - 4.119
     - 4.056
   * - leakage, macros included
     - 1.576
     - 1.573
     - 1.570
     - 1.570

Logic power is ``power_mw`` less ``macro_power_mw``, and the clock,
sequential and combinational figures add up to it. Leakage is that of the
whole layout. Its macro share, 1.55 mW, is part of the macro figure.

Memory clock gates
~~~~~~~~~~~~~~~~~~

The gates take 17.05 mW off the macros, almost all of it from the views'
clock charge. The twelve macros' internal power in the check's per-instance
table falls from 25.85 mW (r11-power-01) to 8.82 mW (r14-signoff-01). That is more than the
12.9 mW expected from six idle error-line macros, because a gated macro is
charged only for the cycles in which it is enabled, and none of the twelve is
enabled in every cycle. Against the 2.152 mW of a free-running clock, each
macro's internal power below corresponds to the share of cycles in which its
gate opens.

.. list-table:: Macros in r14-signoff-01, mW each
   :header-rows: 1

   * - macros
     - count
     - internal
     - table, leakage included
     - added by sign-off
     - internal against 2.152 mW
   * - error line (``fakeram7_2048x39``)
     - 9
     - 0.558
     - 0.689 to 0.701
     - 1.5
     - 26%
   * - table copies (``fakeram_256x128``)
     - 2
     - 1.673
     - 1.844, 1.858
     - 3
     - 78%
   * - tile (``fakeram7_128x64``)
     - 1
     - 0.460
     - 0.602
     - 1
     - 21%

This saving rests on the kit's memory views. They charge 1.345 pJ on both
edges of the clock in every cycle in which the gate passes it, and nothing
in the other cycles. A compiled memory draws most of its clock energy only
when it is enabled, so in silicon release 1.1's free-running clocks cost
less than the views say, and the gates save less. The 20.5 mW that sign-off
adds by the specification does not change.

Logic
~~~~~

The logic draws 0.68 mW less than release 1.1's, although it now holds 12
more clock gates and 517 spare and tie cells. The layout with the gates alone
drew 0.18 mW less than release 1.1's. The hold levers took 0.15 mW, almost all of it combinational, where the
hold-repair cells are (``r14_power_c`` against ``r14_power_base``). Leaves of
up to 30 sinks took the tree from 720 to 540 buffers and the clock power from
2.779 to 2.446 mW (power-levers-01). The flops draw about as much as before,
since 7,715 of the 7,971 are already SDFHx1.

.. list-table:: Power by cell role, mW
   :header-rows: 1

   * - role
     - release 1.1 cells
     - release 1.1 power
     - release 1.4 cells
     - release 1.4 power
   * - macros, as their views give it
     - 12
     - 27.62
     - 12
     - 10.57
   * - macros, added by sign-off
     - 
     - 20.50
     - 
     - 20.50
   * - flops
     - 7,971
     - 5.34
     - 7,971
     - 5.37
   * - clock buffers
     - 726
     - 2.81
     - 541
     - 2.36
   * - clock gates
     - 55
     - 0.07
     - 67
     - 0.09
   * - lockup latches
     - 2
     - 0.00
     - 2
     - 0.00
   * - hold-repair cells
     - 7,652
     - 0.26
     - 3,373
     - 0.09
   * - spare and tie cells
     - 
     - 
     - 517
     - 0.00
   * - datapath
     - 23,845
     - 4.07
     - 23,898
     - 3.97

The clock buffers include the buffer that drives the forwarded
``s_axil_aclk`` port.

.. list-table:: Logic power by unit, mW
   :header-rows: 1

   * - unit
     - release 1.1 cells
     - release 1.1 power
     - release 1.4 cells
     - release 1.4 power
   * - ``u_core.u_lane1``
     - 8,185
     - 3.18
     - 8,187
     - 3.18
   * - ``u_core.u_lane0``
     - 7,778
     - 2.96
     - 7,799
     - 2.95
   * - clock tree
     - 726
     - 2.81
     - 541
     - 2.36
   * - ``u_core``, shared by its units
     - 3,069
     - 0.89
     - 3,127
     - 0.89
   * - ``u_core.u_error_line``
     - 2,583
     - 0.60
     - 2,591
     - 0.59
   * - ``u_core.u_px_in``
     - 1,140
     - 0.46
     - 1,127
     - 0.46
   * - ``u_core.u_skew01``, ``u_skew12``, ``u_skew23``
     - 1,868
     - 0.47
     - 1,871
     - 0.47
   * - hold repair
     - 7,652
     - 0.26
     - 3,373
     - 0.09
   * - ``u_core.u_pr_out``
     - 1,589
     - 0.20
     - 1,589
     - 0.21
   * - ``u_axil_regs``
     - 1,307
     - 0.18
     - 1,296
     - 0.18
   * - ``u_mem_load``
     - 494
     - 0.16
     - 483
     - 0.15
   * - ``u_core.u_tile``
     - 1,610
     - 0.13
     - 1,662
     - 0.11
   * - other units, ports and scan
     - 2,250
     - 0.27
     - 2,206
     - 0.24
   * - spares
     - 
     - 
     - 517
     - 0.00

.. list-table:: Power by threshold voltage, mW
   :header-rows: 1

   * - Vt
     - release 1.1 cells
     - release 1.1 power
     - release 1.4 cells
     - release 1.4 power
   * - RVT
     - 34,995
     - 10.77
     - 31,552
     - 10.01
   * - LVT
     - 3,140
     - 0.81
     - 3,415
     - 1.08
   * - SLVT
     - 2,116
     - 0.97
     - 1,402
     - 0.79
   * - macros
     - 12
     - 48.12
     - 12
     - 31.07

The release 1.4 cell counts include the spare and tie cells, which are RVT.

Levers left
~~~~~~~~~~~

Ranked by what their cells draw in r14-signoff-01:

.. list-table::
   :header-rows: 1

   * - rank
     - lever
     - power (mW)
   * - 1
     - macros' internal power in the views, gated
     - 8.82
   * - 2
     - flops
     - 5.37
   * - 3
     - clock network, buffers and gates
     - 2.45
   * - 4
     - datapath of ``u_core.u_lane1``
     - 1.37
   * - 5
     - datapath of ``u_core.u_lane0``
     - 1.19
   * - 6
     - datapath shared in ``u_core``
     - 0.89
   * - 7
     - datapath of the other units
     - 0.52
   * - 8
     - hold repair
     - 0.09

Note that the script's own lever table still puts "clock charge of the
memory views" first, at 25.82 mW. The script computes that row from the
Liberty views alone: the largest rise and fall energy of each macro's clock
pin, added and divided by the clock period, for all twelve macros. That is
the charge of a clock that runs free, as in release 1.1. For gated macros it
no longer holds, and on this layout the row exceeds the 10.57 mW that the
twelve macros draw in the per-instance table in all. The script's macro table
likewise shows 2.152 mW of clock charge beside every macro, where each macro
draws 0.60 to 1.86 mW in total. Take the macro figures from the role and
macro tables above instead.

You can repeat this breakdown with::

    make power-breakdown LAYOUT=build/r14/flow/spares CHECKS=build/r14 SIGNOFF_OUT=build/signoff/corbina_ht_r14

which writes ``build/r14/power/power_groups.tsv`` and
``power_breakdown.rst``. Its total agrees with ``power_mw`` and its clock
buffers and gates with ``clock_power_mw``. ``make power-breakdown-bad`` with
the same variables passes, each of its six damaged tables failing with its
own message.

The share of cycles in which each macro is enabled was read from its
internal power in the views, not from the workload's enable activity. Every
macro figure rests on the typical-only memory views and is an estimate.

4,096-column derivative
-----------------------

The derivative runs the same workload as release 1.4, 98,304 pixels over
49,182 cycles, in six bands of 4,096 columns instead of four of 6,144. It
draws 42.43 mW at TT (d4096-signoff-01), against release 1.4's 42.95 mW.

.. list-table::
   :header-rows: 1

   * - figure, mW at TT on the workload
     - release 1.4 (r14-signoff-01)
     - derivative (d4096-signoff-01)
   * - ``power_mw``
     - 42.95
     - 42.43
   * - ``macro_power_mw``, memory power for IR included
     - 31.07
     - 30.63
   * - memory power added by sign-off
     - 20.5 (12 macros)
     - 20.5 (9 macros)
   * - logic, ``power_mw`` less ``macro_power_mw``
     - 11.88
     - 11.80
   * - clock network (buffers and gates)
     - 2.45
     - 2.57
   * - flops
     - 5.37
     - 5.31
   * - datapath
     - 3.97
     - 3.84
   * - hold-repair cells
     - 0.09
     - 0.08
   * - leakage, macros included
     - 1.57
     - 1.18

The macros' own views draw 10.13 mW against release 1.4's 10.57 mW, and the
difference is their leakage (1.16 against 1.55 mW). Their internal power is
8.82 mW in both, because the gated views charge an edge only for an enabled
access, and the derivative's six error-line macros make the same accesses as
release 1.4's nine, each enabled for half of every band instead of a third. The logic does the same work per pixel, and its
power is within 1% of release 1.4's. The breakdown is repeated with::

    make power-breakdown LAYOUT=build/d4096/flow/spares CHECKS=build/d4096 SIGNOFF_OUT=build/signoff/corbina_ht_4096 LIMITS=signoff/corbina_ht_4096.limits.toml

which writes ``build/d4096/power/``. As for release 1.4, the memory figures
rest on the typical-only views and are estimates.

900 MHz grade of release 1.7
----------------------------

Release 1.7 lays the 900 MHz grade out anew from release 1.6's RTL, with a
clock gate in front of every macro and release 1.4's levers. Its final layout
(``build/r17/flow/spares.def``) draws 48.67 mW on the workload at 1.111 ns,
29% less than the grade's metal revision, and its logic 13.86 mW. Both meet
the level's goals (at most 51.0 mW, and logic power not above the metal
revision's 14.25 mW, rounded down to 14.2 mW) in the layout's whole
sign-off (r17-signoff-01). The metal revision's figures come from a power run
of its own (metal-power-01).

.. list-table:: Power on the workload at 1.111 ns, mW at TT
   :header-rows: 1

   * - group
     - metal revision, cells
     - metal revision, mW
     - release 1.7, cells
     - release 1.7, mW
   * - macros (``macro_power_mw``)
     - 12
     - 53.98
     - 12
     - 34.81
   * - memory power added by sign-off, within the macros
     - 
     - 23.10
     - 
     - 23.10
   * - flops
     - 7,971
     - 6.04
     - 7,971
     - 6.03
   * - datapath logic
     - 24,333
     - 4.74
     - 24,039
     - 4.64
   * - clock buffers
     - 692
     - 3.07
     - 779
     - 3.01
   * - clock gates
     - 55
     - 0.09
     - 67
     - 0.09
   * - hold repair
     - 7,615
     - 0.31
     - 2,393
     - 0.09
   * - logic, ``power_mw`` less ``macro_power_mw``
     - 
     - 14.25
     - 
     - 13.86
   * - ``power_mw``
     - 
     - 68.23
     - 
     - 48.67

Almost all of the saving is in the macros' own views, 30.88 against 11.71 mW,
because the gated views charge a clock edge only for an enabled access. The
logic saves 0.39 mW, most of it in the hold-repair cells. The tree, which
now also balances the twelve gated macro branches, has 87 more buffers than
the metal revision's and draws 0.06 mW less. The larger leaves count here:
built with the tree builder's own leaves, the same layout's 788 clock
buffers drew 3.20 mW (r17-route-01).

.. list-table:: Logic power by unit, mW
   :header-rows: 1

   * - unit
     - metal revision
     - release 1.7
   * - lane 1
     - 3.68
     - 3.71
   * - lane 0
     - 3.40
     - 3.38
   * - clock tree
     - 3.07
     - 3.01
   * - core glue (``u_core``)
     - 1.04
     - 0.95
   * - error line
     - 0.68
     - 0.68
   * - pixel input
     - 0.52
     - 0.52
   * - hold repair
     - 0.31
     - 0.09
   * - primary output, AXI4-Lite registers, skew buffers, memory load,
       tile, band control, BIST and the rest
     - 1.56
     - 1.52

The breakdown is repeated with::

    make power-breakdown LAYOUT=build/r17/flow/spares CHECKS=build/r17 SIGNOFF_OUT=build/signoff/corbina_ht_900_r17 LIMITS=signoff/corbina_ht_900.limits.toml

As for the 800 MHz grade, the memory figures rest on the typical-only views
and are estimates, and a compiled memory would save less.
