power-levers-01: clock-network and datapath levers of the recovered 800 MHz layout
==================================================================================

After run hold-levers-01 the recovered layout (level ``corbina_ht_r14`` with
the memory clock gates and trial c's hold levers) drew 43.298 mW at TT on the
workload, and its logic 12.227 mW (power run ``build/signoff/r14_power_c``).
``scripts/power_breakdown.py`` split that run by role into
``build/h_lever/r14_breakdown``:

.. list-table:: Logic by role, power run ``r14_power_c``, mW
   :header-rows: 1

   * - role
     - cells
     - internal
     - switching
     - total
   * - flops
     - 7,971
     - 4.915
     - 0.410
     - 5.328
   * - datapath
     - 23,963
     - 1.233
     - 2.779
     - 4.029
   * - clock buffers
     - 721
     - 1.140
     - 1.560
     - 2.700
   * - hold-repair cells
     - 3,534
     - 0.042
     - 0.047
     - 0.090
   * - clock gates
     - 67
     - 0.053
     - 0.023
     - 0.079

The flops draw almost only internal energy, about 0.77 fJ a flop and cycle.
Of the 7,971 flops, 7,715 are already SDFHx1, so their drive strength was not
tried as a lever. The clock tree and the datapath were.

The tree that trial c's tree stage built (``build/h_scan/c``) had 720
buffers, 565 of them leaves, 11 to 13 levels deep. The leaves were bounded by
the default clustering size of 20 sinks. They averaged 14 sinks, 144 of them
held exactly 20, and each leaf brought its share of the upper tree. The tree
builder's buffer list held only BUFx4, BUFx8 and BUFx12f, so a leaf just past
the reach of a BUFx4 took a BUFx8. In the datapath, setup kept 60.4 ps of
slack in the flow after the ECO stage, against the +25 ps target.

Trials
------

Each clock-tree trial copied ``build/r14/flow/3_place.odb`` and the
placement's chain table into ``build/h_lever/<trial>`` and ran the tree,
routing, finishing and ECO stages and the spare script on four threads with
the trial's own ``levers.tcl``. The recovery trial ran the ECO stage alone
from a copy of the layout's ``6_final.odb``. Hold-repair cells were counted by
``scripts/hold_buffers.tcl`` on the trial's ``spares.odb``. Power is the
sign-off's power check alone, with ``signoff/corbina_ht_r14.toml`` pointed at
the trial's DEF and GDS, into ``build/signoff/h_lever_<trial>``, and grouped
into ``build/h_lever/<trial>/breakdown``. It took 603 s on four cores for the
cluster trial.

Setup and hold are the flow's own worst slacks after the ECO stage
(``reports/7_eco_summary.txt``). Insertion and skew at SS and the buffer
counts are the tree builder's figures from the tree stage's log. Logic power
is ``power_mw`` less ``macro_power_mw``, which was 31.07 mW in every run.
Leakage is that of the whole layout, macros included. The SLVT share counts
standard cells, spares included.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - figure
     - r14 (hold-levers-01, trial c)
     - recover
     - cluster
     - buffers
     - cluster40
     - combined
   * - setting
     - defaults of the tree
     - ``flow_recover_power 100``, ``flow_recover_floor 35``
     - ``-sink_clustering_size 30 -sink_clustering_max_diameter 50``
     - ``-buf_list`` of BUFx4, BUFx5, BUFx6f, BUFx8, BUFx12f
     - ``-sink_clustering_size 40 -sink_clustering_max_diameter 60``
     - cluster and buffers together
   * - reason
     - 
     - setup slack to spend on smaller and slower cells
     - fewer, fuller leaves
     - leaves sized between BUFx4 and BUFx8
     - 85 of 432 leaves still full at size 30
     - gains of count and size might add
   * - power run
     - ``r14_power_c``
     - not run
     - ``h_lever_cluster``
     - ``h_lever_buffers``
     - not run
     - ``h_lever_combined``
   * - ``power_mw``
     - 43.298
     - 
     - 42.946
     - 43.053
     - 
     - 42.964
   * - logic power (mW)
     - 12.227
     - 
     - 11.877
     - 11.982
     - 
     - 11.893
   * - clock, sequential, combinational (mW)
     - 2.779, 5.329, 4.119
     - 
     - 2.446, 5.375, 4.056
     - 2.555, 5.357, 4.070
     - 
     - 2.500, 5.326, 4.067
   * - leakage (mW)
     - 1.570
     - 
     - 1.570
     - 1.566
     - 
     - 1.569
   * - tree buffers (leaves, levels)
     - 720 (565, 11 to 13)
     - as r14
     - 540 (432, 9 to 10)
     - 728 (536, 10 to 12)
     - 542 (416, 9 to 11)
     - 598 (449, 10 to 12)
   * - insertion at SS (ps)
     - 445.7 to 476.3
     - as r14
     - 391.9 to 420.0
     - 423.0 to 448.6
     - 362.7 to 397.7
     - 428.9 to 456.8
   * - skew at SS (ps)
     - 30.7
     - as r14
     - 28.1
     - 25.6
     - 35.1
     - 27.8
   * - hold-repair cells
     - 3,534
     - not counted
     - 3,373
     - 3,262
     - not counted
     - 3,673
   * - setup, hold (ps)
     - +60.4, +25.0
     - +41.9, +24.8
     - +55.4, +25.0
     - +41.4, +25.0
     - +44.8, +24.7
     - +42.6, +25.0
   * - hold endpoints under 25 ps
     - 0
     - 10
     - 0
     - 0
     - 2
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SLVT share
     - 4.1%
     - 3.6% (before spares)
     - 3.9%
     - 2.6%
     - 
     - 3.4%
   * - outcome
     - 
     - dropped, hold
     - kept
     - dropped
     - dropped, hold
     - dropped

.. list-table:: Logic by role, from each power run's breakdown, mW
   :header-rows: 1

   * - role
     - r14
     - cluster
     - buffers
     - combined
   * - clock buffers
     - 2.700
     - 2.359
     - 2.469
     - 2.401
   * - clock gates
     - 0.079
     - 0.087
     - 0.086
     - 0.099
   * - flops
     - 5.328
     - 5.373
     - 5.356
     - 5.325
   * - datapath
     - 4.029
     - 3.966
     - 3.988
     - 3.971
   * - hold-repair cells
     - 0.090
     - 0.090
     - 0.082
     - 0.096

Kept: larger leaves
-------------------

Leaves of up to 30 sinks within 50 um took the tree from 720 to 540 buffers
and from 11 to 13 levels to 9 to 10. The clock buffers draw 0.34 mW less, and
the logic 0.35 mW less (12.227 to 11.877 mW, ``h_lever_cluster`` against
``r14_power_c``). Hold repair needed 161 cells fewer. Setup in the flow fell
by 5 ps to +55.4 ps. The same setting had been stopped at the tree stage in
hold-levers-01 (trial e), where it was judged on hold cells alone.

The trial's ECO stage and spare script reported::

    figure	before	after
    setup_ps	55.4	55.4
    hold_ps	17.9	25.0
    hold_ends_under_margin	248	0
    nets_rerouted		298
    router_violations		0

    spares: 517 cells in 47 groups, 47 tie nets
    spares: worst reach 29.862 um, from rebuffer910 to group 01

Sign-off's slack and electrical checks ran on the trial's layout
(``--only slack,electrical``, ``build/signoff/h_lever_cluster_timing``), and
both passed. ``scripts/clock_report.tcl`` measured the clock pins of both
layouts (r14's into ``build/h_lever/r14_clock``):

.. list-table::
   :header-rows: 1

   * - figure
     - cluster
     - r14
   * - setup, func, SS
     - +74.0 ps
     - not run
   * - hold, func and shift, FF
     - +22.1 ps, +22.9 ps
     - not run
   * - worst clock-pin slew, func, SS
     - 48.5 ps
     - 46.3 ps
   * - port registers of ``clk``, mean insertion at SS
     - 373.8 ps
     - 427.0 ps

The worst setup path runs from ``u_core.u_lane1.s3_row`` to
``u_core.u_lane1.u_loop.mid_sum[10][8]``. Sign-off reads setup 18.6 ps above
the flow's +55.4 ps.

The setting became ``flow_cts_args`` in ``flow/levers_r14.tcl``. The level's
own rebuild from the committed scripts gave the trial's final
``spares.def`` byte for byte, so its flow figures are the trial's.

Dropped
-------

Power recovery after routing (recover) ran ``repair_timing -recover_power 100
-setup_margin 35`` in the ECO stage, ahead of its repairs, so that sign-off
would stay near 40 ps. Its table reported no resized gate, 12 inserted
buffers and a worst slack of 40.5 ps::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   60.402 | ...
           2b |       0 |       0 |       12 |      0 |     0 |    -0.0% |   40.491 | ...

The ECO stage then rerouted 1,325 nets (245 in r14) and ended below the hold
margin::

    figure	before	after
    setup_ps	60.4	41.9
    hold_ps	14.4	24.8
    hold_ends_under_margin	214	10
    cells_resized_or_moved		382

The trial was stopped before the spare script and the power run, so its
power was never measured. It was first read as having resized nothing. The
final DEF against its starting database (written out as DEF) shows
otherwise: 382 cells changed their master, where r14's own ECO stage, which
runs the same steps without recovery, changed 3. Of the 382, 291 went to a
higher threshold voltage and 174 to a smaller drive (some to both), and the
SLVT cells fell from 1,499 to 1,292. The recovery did resize cells, and the
trial was dropped for its hold result alone. Its settings
(``flow_recover_power``, ``flow_recover_floor``) and the step in
``flow/7_eco.tcl`` are no longer in the flow.

The intermediate buffer sizes (buffers) gave a tree of 420 BUFx5, 195 BUFx6f,
48 BUFx4, 39 BUFx12f, 19 BUFx16f and 7 BUFx8, still at the 46.2 ps leaf slew
target. The tree drew 0.23 mW less than r14's, less than the larger leaves
saved, and setup in the flow fell to +41.4 ps.

Leaves of up to 40 sinks within 60 um (cluster40) removed only 16 more leaves
than size 30, raised the skew to 35.1 ps and left hold at +24.7 ps with two
endpoints under the margin after the ECO stage. The trial was stopped there.

Both clock levers together (combined) took 598 buffers, 58 more than the
larger leaves alone. The logic drew 11.893 mW against 11.877 mW
for the larger leaves alone, with 300 more hold-repair cells and setup at
+42.6 ps against +55.4 ps.

What failed or went unchecked
-----------------------------

The recover and cluster40 trials failed the hold rule in the flow. Why the
recovery's table counted none of its 379 changes (382 less the 3 of hold
repair) was not traced, and its power gain is unknown. Only the cluster trial
went through sign-off's slack and electrical checks. The other trials have the flow's figures only. One
layout was made for each setting, so a difference below about 0.05 mW
(cluster against combined) is not taken as a result. The crossing check, IR
drop, the scan shift simulation and the chain check were not run on any
trial. On the final layout, which is the cluster trial's, the crossing check
and IR drop passed in the whole sign-off (r14-signoff-01), and the shift
simulation and the chain check among the project's own checks
(r14-route-01). The shorter insertion moves the port registers of ``clk`` by
about 53 ps at SS against r14, so the integration notes take the recovered
layout's insertion and port figures from this tree. Synthesis settings and
flop sizes were not tried. Every power figure rests on the typical-only memory
views and is an estimate.
