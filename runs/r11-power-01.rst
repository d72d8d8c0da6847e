r11-power-01: power breakdown of release 1.1
============================================

Before any power lever of the 800 MHz grade is tried, the power of release
1.1's final layout was measured again with the sign-off's own check and split
by cell role, by unit and by threshold voltage. The check ran alone, on four
cores, into its own folder, and took 9 minutes 28 seconds::

    signoff run signoff/corbina_ht_r11.toml --only power -j 4 --out build/signoff/r11_power

    PASS  power        3 of 3 items passed, 565 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_2048x39, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=60.668

Every one of the 153,682 pins was annotated from the workload run
(``test=workload``, mode ``func``, corner TT, ``clk`` at 1.25 ns). The figures
are those of release 1.1's recorded sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``power_mw``
     - 60.668
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 33.492, 5.100, 1.576
   * - ``clock_power_mw``
     - 2.873
   * - ``sequential_power_mw``
     - 5.346
   * - ``combinational_power_mw``
     - 4.333
   * - ``macro_power_mw``
     - 48.116
   * - ``workload_ns``, ``workload_energy_nj``
     - 79,432.8, 4,819.0

Grouping
--------

``scripts/power_breakdown.py`` reads the check's ``power/instances.tsv``
(948,881 rows, fill and taps included), checks every row's master against
``build/eco/flow/eco.def`` and takes the connectivity from ``eco.v``. An
instance whose name carries the hierarchy (``u_core.u_lane0...``) belongs to
that unit, and the layout's own cells (clock buffers, hold buffers, scan gates
and buffers, port buffers, taps and fill) to a unit of their own. The 23,299
synthesized and repair cells with flat names (``_12345_``, ``rebuffer*``,
``remap*``, ``load_slew*``, the ECO's cells) take the unit of the registers,
macros or ports that they drive. Where those lie in several units, the cell
goes to the units' common parent, so ``u_core`` holds the logic shared by
its units. Fourteen cells drive no unit and take the unit that drives them.

The table holds 40.168 mW. The 20.5 mW of memory power that the sign-off
adds by the specification (1.5, 3 and 1 mW per error-line, table and tile
macro) is not in it, and with it the total equals ``power_mw`` to 1 uW. The
clock buffers and gates give ``clock_power_mw`` exactly, the flops and
lockup latches ``sequential_power_mw``, and the datapath and hold-repair
cells ``combinational_power_mw``.

.. list-table:: Role, mW
   :header-rows: 1

   * - role
     - cells
     - internal
     - switching
     - leakage
     - total
   * - macros (views)
     - 12
     - 25.853
     - 0.216
     - 1.547
     - 27.616
   * - macros (added by sign-off)
     - 
     - 
     - 
     - 
     - 20.500
   * - clock buffers
     - 726
     - 1.197
     - 1.610
     - 0.000
     - 2.807
   * - clock gates
     - 55
     - 0.043
     - 0.020
     - 0.003
     - 0.066
   * - flops
     - 7,971
     - 4.945
     - 0.396
     - 0.003
     - 5.345
   * - lockup latches
     - 2
     - 0.001
     - 0.000
     - 0.000
     - 0.001
   * - hold-repair cells
     - 7,652
     - 0.197
     - 0.062
     - 0.001
     - 0.260
   * - datapath
     - 23,845
     - 1.256
     - 2.796
     - 0.022
     - 4.073

The logic draws 12.552 mW, the macros 48.116 mW.

Each macro draws 2.29 to 2.34 mW in the table. Its Liberty view charges
1.345 pJ on both the rising and the falling edge of ``clk`` and has no
``when`` condition on that energy, so every macro draws 2.152 mW at 1.25 ns,
enabled or not, and the twelve draw 25.824 mW. The rest of a macro's internal
power, at most 4 uW, comes from its other pins. Leakage is
0.129 mW a macro. The nine error-line macros differ by at most 12 uW, so the
table does not show which of them are idle.

.. list-table:: Logic by unit, mW (largest first)
   :header-rows: 1

   * - unit
     - cells
     - total
   * - ``u_core.u_lane1``
     - 8,185
     - 3.179
   * - ``u_core.u_lane0``
     - 7,778
     - 2.959
   * - clock tree
     - 726
     - 2.807
   * - ``u_core`` (shared)
     - 3,069
     - 0.895
   * - ``u_core.u_error_line``
     - 2,583
     - 0.602
   * - ``u_core.u_px_in``
     - 1,140
     - 0.460
   * - hold repair
     - 7,652
     - 0.260
   * - ``u_core.u_pr_out``
     - 1,589
     - 0.197
   * - ``u_axil_regs``
     - 1,307
     - 0.175
   * - ``u_core.u_skew01``, ``u_skew12``, ``u_skew23``
     - 1,868
     - 0.467
   * - ``u_mem_load``
     - 494
     - 0.155
   * - ``u_core.u_tile``
     - 1,610
     - 0.126
   * - other units, ports and scan
     - 2,250
     - 0.269

.. list-table:: Threshold voltage, mW
   :header-rows: 1

   * - Vt
     - cells
     - total
   * - RVT
     - 34,995
     - 10.767
   * - LVT
     - 3,140
     - 0.813
   * - SLVT
     - 2,116
     - 0.972
   * - macros
     - 12
     - 48.116

Levers
------

Ranked by the power that each group draws today:

.. list-table::
   :header-rows: 1

   * - rank
     - lever
     - mW
   * - 1
     - macros' clock (views' per-edge charge, all twelve)
     - 25.824
   * - 2
     - flops
     - 5.345
   * - 3
     - clock network (buffers and gates)
     - 2.873
   * - 4
     - datapath, ``u_core.u_lane1``
     - 1.394
   * - 5
     - datapath, ``u_core.u_lane0``
     - 1.203
   * - 6
     - datapath, ``u_core`` (shared)
     - 0.895
   * - 7
     - datapath, other units
     - 0.330
   * - 8
     - hold repair
     - 0.260
   * - 9
     - datapath, ``u_core.u_error_line``
     - 0.251

Gating the macros' clocks can remove 2.152 mW for each macro that is idle in
a cycle, or 12.9 mW for six idle error-line macros. No logic lever comes near
that. Hold repair is an area lever,
since its 7,652 cells draw 0.26 mW.

What failed or went unchecked
-----------------------------

``make power-r11`` repeats the power run into
``build/signoff/corbina_ht_r11_power`` and groups it. ``make
power-breakdown-bad`` ran the script on six damaged inputs (a renamed
instance, a cut line, a ``nan`` value, a renamed column, 1 mW added to one
macro and a missing table), and each failed with its own message::

    power_breakdown: FAIL: no rule assigns instance stray_cell_0 (FILLER_ASAP7_75t_R)
    power_breakdown: FAIL: build/h_power/r11_make/power/bad/broken.tsv line 3: 2 fields, expected 6: 'FILLER_0_1002\tFILLER_ASA'
    power_breakdown: FAIL: table gives 61.668 mW (41.168 in the table, 20.500 added), report gives power_mw 60.668
    power-breakdown-bad: PASS

The design review (row P1) puts the hold buffers at 0.1 mW. This run gives
0.26 mW for the 7,652 of them, which changes no ranking. The split of the
flops' power between clock pin and data is not in the table and was not
measured. The enable activity of the error-line macros was not read from the
workload, so the six idle macros are an estimate from the error line's bank schedule. Every macro figure rests
on the typical-only memory views and is an estimate. The script was not run
on any layout other than release 1.1.
