r110-signoff-01: whole sign-off of the four hand-off levels with the power-up change
===================================================================================

Each hand-off level's final layout after the power-up ECO (powerup-eco-01)
was signed off whole with ``--record``, which wrote its figures to
``signoff.csv``, and then went through its own checks, as ``make
signoff-r14-metal``, ``signoff-compact``, ``signoff-r17`` and
``signoff-d4096-metal`` run them (``SIGNOFF="signoff run -j N --record"``).
The final DEFs are those of the ECO stage (powerup-eco-01) by md5.

.. list-table::
   :header-rows: 1

   * - level
     - commit of the layout
     - sign-off
     - verdict
   * - ``corbina_ht_r14_metal``
     - 6a0c8c6 (final DEF a53ad29a5838)
     - 10:15 to 12:11, five cores, beside two sign-offs
     - ``PASS``: 29 checks passed, 5 not applicable
   * - ``corbina_ht_compact``
     - 6a0c8c6 (9fdc4bb57e33)
     - 10:15 to 12:00, five cores, beside two sign-offs
     - ``PASS``: 29 checks passed, 5 not applicable
   * - ``corbina_ht_900_r17``
     - 6a0c8c6 (c8f7ed9914eb)
     - 10:15 to 12:03, five cores, beside two sign-offs
     - ``PASS``: 29 checks passed, 5 not applicable
   * - ``corbina_ht_4096_metal``
     - 621c635 (0e7f0c326770)
     - 15:15 to 16:25, eight cores, beside a CI run (ci-11)
     - ``SIGNOFF PASS corbina_ht_4096_metal: 29 passed``

The first three verdicts are read from each sign-off's ``report.json``, as
their console output was not kept; the fourth is the command's last line. In
each the checks not applicable are ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record``. The three sign-offs side by side held up to 44 of
the machine's 47 GiB, more than the two at seven cores each that the README
allows for, so the fourth ran without another sign-off beside it. ``corbina_ht_4096_metal``'s layout at 621c635 is
the one of 6a0c8c6: the two commits between change only documents.

Figures
-------

Each cell gives the figure after the change. Every timing, power, IR and
cell figure equals release 1.9's (r19-signoff-01) to the digits shown.

.. list-table::
   :header-rows: 1

   * - figure
     - ``corbina_ht_r14_metal``
     - ``corbina_ht_compact``
     - ``corbina_ht_900_r17``
     - ``corbina_ht_4096_metal``
   * - setup at SS
     - +73.9 ps
     - +53.5 ps
     - +53.0 ps at 1,111 ps
     - +47.4 ps
   * - hold at FF, func and shift
     - +22.6, +22.9 ps
     - +19.5, +19.5 ps
     - +19.1, +19.1 ps
     - +22.5, +22.5 ps
   * - hold at SS, func and shift
     - +52.2, +46.9 ps
     - +48.0, +48.0 ps
     - +39.2, +39.2 ps
     - +54.8, +54.8 ps
   * - power at TT on the workload, logic power
     - 42.96, 11.89 mW
     - 42.86, 11.82 mW
     - 48.68, 13.88 mW
     - 42.44, 11.81 mW
   * - sign-off IR drop
     - 0.90%
     - 0.80%
     - 1.02%
     - 0.99%
   * - placed logic cells
     - 36,406
     - 35,128
     - 35,812
     - 35,137
   * - frozen goals: cells added, moved, resized, removed; nets rerouted
     - 37 (at most 37), 0, 0, 0; 90
     - not a revision
     - not a revision
     - 34 (at most 34), 0, 0, 0; 85 (release 1.9: 83)
   * - exceptions, excepted endpoints
     - 10, 55 (release 1.9: 9, 50)
     - 10, 55 (9, 50)
     - 10, 55 (9, 50)
     - 10, 55 (9, 50)
   * - DRC windows
     - 0 on 159 of 792
     - 0 on 132 of 660
     - 0 on 159 of 792
     - 0 on 112 of 560

The frozen check compares each revision with its metal revision's DEF, as
in release 1.9, so the power-up ECO's five new gates stand in the count of
37 and 34 added cells in place of release 1.9's five that they replace. The
sign-off counts 85 rerouted nets on ``corbina_ht_4096_metal`` where release
1.9's layout had 83, and 90 on ``corbina_ht_r14_metal`` as before. The
new exception is ``corbina_ht_axil_reset_gate.sdc``'s false path, and
``exceptions`` found that it matches paths and has a reason. The synthesis
of release 1.10's RTL that each ECO takes as its reference, and that
``equiv`` compares against, counts 29,175 cells on ``corbina_ht_r14_metal``,
28,810 on the compact layout, 29,502 on the 900 MHz layout and 28,316 on
``corbina_ht_4096_metal`` (release 1.9's synthesis: 29,076, 29,176, 30,038
and 28,539), while the placed logic is unchanged.

``equiv`` proved every register's next state and all 62 outputs equal to
that synthesis on each level, and ``rtl`` rests 6, 7, 16 and 6 of the next
states (of 7,871 to 8,123) on 64 random runs of 20,000 cycles, as before.
The bench passed 15 of 15 items on each level, among them the three runs
that now start with ``axil_powerup`` (``+test=axil_powerup``, then
``backpressure``, ``registers`` or ``long_page``) and the two chained reset
runs, and gatesim passed every run from each of its four start states. The
mutant check passes on each level with the survivors that the verification
plan lists (``pr_out.sv:133``, ``skew_buffer.sv:35``, ``mem_load.sv:80``;
the derivative's draw caught the first) and one set aside, so the power-up
change added none.

Own checks
----------

Every level passed every own check on its final layout (``make
*-after``, which the sign-off target runs after the stamp): 12:00 to 12:19
for the first three, 16:25 to 16:33 for ``corbina_ht_4096_metal``. The two
revisions' checks also ran release 1.6's proof of its RTL against release
1.5's at both column counts and the metal-mask comparison, which pass. Each
figure equals release 1.9's.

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
   * - hold-repair cells
     - 3,373
     - 1,939
     - 2,393
     - 2,840
   * - SLVT share, final
     - 3.9%
     - 2.4%
     - 7.2%
     - 2.5%
   * - BIST on the final netlist, clean and OR-write models
     - passes; each model fails its own 1, 9 and 2 macros
     - the same
     - the same
     - passes on 9 macros; each model fails its own 1, 6 and 2
   * - reset X-check on the netlist
     - three orders pass, no reset fails as it must
     - the same
     - the same
     - the same
   * - clock-gate test enables, macro clocks
     - 67 of 67 gates, 12 macro clocks pass
     - the same
     - the same
     - 62 of 62 gates, 9 macro clocks pass
   * - views: abstract, timing items at each corner, misses
     - pass; 676; 0
     - pass; 676; 0
     - pass; 676; 0
     - pass; 676; 0

The views were written one session a corner with
``corbina_ht_axil_reset_model.sdc``, and the views check compared the SS,
TT and FF models with the block, each corner in a session of its own. Each
check that has a bad input failed on it as it must, on each level.
