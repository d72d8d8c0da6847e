r19-signoff-01: whole sign-off of the four hand-off levels with the reset change
================================================================================

Each hand-off level's final layout after the reset ECO (reset-eco-01) was
signed off whole with ``--record``, which wrote its figures to
``signoff.csv``, and then went through its own checks, as ``make
signoff-r14-metal``, ``signoff-compact``, ``signoff-r17`` and
``signoff-d4096-metal`` run them. The layouts before the change were rebuilt
on an empty build folder (``make -j 2 r14-metal-gds d4096-metal-gds r17-gds
compact-gds``, 29 min, 00:21 to 00:50) and their DEFs equal release-08's.

Two runs of the ECO before these found faults of the ECO, and both are
mended in the committed flow (reset-eco-01): equivalence on the compact
layout failed on five window strobes that the cone script had missed, and
the grid check on ``corbina_ht_r14_metal`` found 1,823,076 supply pins of
the new cells and fill on no net. A first start of the revisions' sign-off
had also failed ``frozen`` on its own configuration, whose exception for
fill matched no change. The figures below are those of the final layouts
only.

.. list-table::
   :header-rows: 1

   * - level
     - commit of the layout
     - sign-off
     - verdict
   * - ``corbina_ht_compact``
     - 28bf7f8 (final DEF d1734ffd16c9)
     - 02:00 to 03:41, seven cores, beside other sign-offs and a CI run
     - ``SIGNOFF PASS corbina_ht_compact: 29 passed``
   * - ``corbina_ht_900_r17``
     - 28bf7f8 (d9c853f7debc)
     - 03:27 to 05:04, seven cores, beside two sign-offs
     - ``SIGNOFF PASS corbina_ht_900_r17: 29 passed``
   * - ``corbina_ht_r14_metal``
     - 63b2be0 (7dfa559d6a03)
     - 05:20 to 06:37, seven cores, beside another sign-off and a CI run
     - ``SIGNOFF PASS corbina_ht_r14_metal: 29 passed``
   * - ``corbina_ht_4096_metal``
     - 88624ef (dd04c13127fc)
     - 04:25 to 05:59, five cores, beside two sign-offs
     - ``SIGNOFF PASS corbina_ht_4096_metal: 29 passed``

Each verdict line goes on "not applicable: antenna, rebuilt, levels, faults,
record". The sign-offs of the compact and 900 MHz layouts ran at the layout
of 28bf7f8, before the supply check and the reach move were added; their
databases had their connection rules, their new cells were in reach, and
the compact ECO run again with the final stage script gave its DEF byte for
byte (reset-eco-01). ``corbina_ht_r14_metal``'s layout of 88624ef had also
passed sign-off (03:42 to 05:11, the same figures within 0.1 ps and 91
rerouted nets) before its own checks failed spare reach; 63b2be0 moves that
one buffer into reach.

Figures
-------

Each cell gives the figure after the change, and release 1.8's before it
where it differs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``corbina_ht_r14_metal``
     - ``corbina_ht_compact``
     - ``corbina_ht_900_r17``
     - ``corbina_ht_4096_metal``
   * - setup at SS
     - +73.9 ps (+74.0)
     - +53.5 ps
     - +53.0 ps at 1,111 ps
     - +47.4 ps
   * - hold at FF, func and shift
     - +22.6, +22.9 ps (+22.1, +21.9)
     - +19.5, +19.5 ps
     - +19.1, +19.1 ps
     - +22.5, +22.5 ps
   * - hold at SS, func and shift
     - +52.2, +46.9 ps (+52.2, +46.7)
     - +48.0, +48.0 ps
     - +39.2, +39.2 ps
     - +54.8, +54.8 ps
   * - power at TT on the workload, logic power
     - 42.96, 11.89 mW (42.95, 11.88)
     - 42.86, 11.82 mW (42.85, 11.81)
     - 48.68, 13.88 mW (48.67, 13.86)
     - 42.44, 11.81 mW (42.43, 11.80)
   * - sign-off IR drop
     - 0.90%
     - 0.80%
     - 1.02%
     - 0.99%
   * - placed logic cells
     - 36,406 (36,369)
     - 35,128 (35,092)
     - 35,812 (35,779)
     - 35,137 (35,103)
   * - frozen goals: cells added, moved, resized, removed; nets rerouted
     - 37 (at most 37), 0, 0, 0; 90
     - not a revision
     - not a revision
     - 34 (at most 34), 0, 0, 0; 83
   * - DRC windows
     - 0 on 159 of 792
     - 0 on 132 of 660
     - 0 on 159 of 792
     - 0 on 112 of 560

The sign-off counts 90 rerouted nets on ``corbina_ht_r14_metal`` where the
ECO's own summary counts 85, since the ECO counts only the nets whose wires
it destroyed. The worst hold at FF of ``corbina_ht_r14_metal`` moved from
+22.1 to +22.6 ps in the functional mode and from +21.9 to +22.9 ps in the
shift mode. ``equiv`` proved every register's next state equal to the
synthesis of release 1.9's RTL on each level, and ``rtl`` rests 4 to 17 of
the next states (of 7,871 to 8,122) on 64 random runs of 20,000 cycles, as
before. The mutant check passes on each level with the survivors that the
verification plan lists (``pr_out.sv:133``, ``skew_buffer.sv:35``,
``mem_load.sv:80``; the derivative's draw caught the first), so the reset
change added none. The bench passed 15 of
15 runs on each level, the chained reset tests among them, and gatesim
passed from every start state.

Own checks
----------

Every level passed every own check on its final layout.
``corbina_ht_r14_metal``'s checks also ran release 1.6's proof of its RTL
against release 1.5's at both column counts, the gate trace, the macro-clock
check and the lint, which pass. At 88624ef its checks had failed spare reach
on one repair buffer, which 63b2be0 moves into reach (reset-eco-01).
The views check first stopped on the compact layout, because the timing
model was written without the reset gates' exception and the block report
could not read the unclocked arrival of the reset at the gated outputs
(1130c1e mends both); the checks then passed from the start.

.. list-table::
   :header-rows: 1

   * - check
     - ``corbina_ht_r14_metal``
     - ``corbina_ht_compact``
     - ``corbina_ht_900_r17``
     - ``corbina_ht_4096_metal``
   * - bump-fed IR at 1.25 times, nominal VDD and VSS, swapped VDD and VSS
     - 1.23%, 1.18%, 1.39%, 1.18%
     - 1.39%, 0.79%, 0.79%, 1.17%
     - 1.45%, 1.32%, 1.57%, 1.33%
     - 1.36%, 1.16%, 1.39%, 1.19%
   * - spare reach, worst
     - 29.862 um, 35,889 cells
     - 29.916 um, 34,622 cells
     - 29.916 um, 35,284 cells
     - 29.781 um, 34,697 cells
   * - hold-repair cells (limit)
     - 3,373 (3,825)
     - 1,939 (3,373)
     - 2,393 (3,807)
     - 2,840 (3,825)
   * - SLVT share, final
     - 3.9%
     - 2.4%
     - 7.2%
     - 2.5%
   * - scan chains and shift simulation
     - 8 chains match, shift passes
     - 8 chains match, shift passes
     - 8 chains match, shift passes
     - 8 chains match, shift passes
   * - BIST on the final netlist, clean and OR-write models
     - passes; 0x003, 0x004, 0xff8
     - passes; 0x003, 0x004, 0xff8
     - passes; 0x003, 0x004, 0xff8
     - passes on 9 macros; 0x003, 0x004, 0x1f8
   * - views: abstract items, timing items at each corner, misses
     - 193; 676; 0
     - 193; 676; 0
     - 193; 676; 0
     - 193; 676; 0

Each check that has a bad input failed on it as it must, on each level.
