metal-power-01: power breakdown of the 900 MHz metal revision
==============================================================

The 900 MHz grade's metal revision (level ``corbina_ht_900_metal``, release
1.3) was given a power run of its own, the same run type as release 1.1's
breakdown: ``make power-metal`` runs sign-off's power check alone on the final
layout (``--only power``, TT, the sustained workload at 1.111 ns) and groups
its per-instance table by cell role, unit and threshold voltage with
``scripts/power_breakdown.py``. The run was made at commit 145a65b's sources
on the working build, whose final DEF is release-07's (e5edbdb4d337). It took
13 min 24 s on four cores.

::

    power_mw=68.2298 internal=37.6957 switching=5.8574 leakage=1.5767
    macro_power_mw=53.9822 (23.100 of it added by the grade's limits)
    power_breakdown: PASS

The logic power, ``power_mw`` less ``macro_power_mw``, is 14.25 mW. Rounded
down to 0.1 mW it is the logic-power goal of release 1.7's layout (14.2 mW,
``signoff/corbina_ht_900_r17.toml``).

.. list-table:: By role, mW at TT on the workload
   :header-rows: 1

   * - role
     - cells
     - internal
     - switching
     - leakage
     - total
   * - macros (view power 30.88, added 23.10)
     - 12
     - 29.061
     - 0.274
     - 1.547
     - 53.982
   * - flops
     - 7,971
     - 5.594
     - 0.438
     - 0.005
     - 6.037
   * - datapath logic
     - 24,333
     - 1.489
     - 3.233
     - 0.021
     - 4.742
   * - clock buffers
     - 692
     - 1.260
     - 1.811
     - 0.000
     - 3.071
   * - hold repair
     - 7,615
     - 0.231
     - 0.077
     - 0.001
     - 0.309
   * - clock gates
     - 55
     - 0.059
     - 0.024
     - 0.003
     - 0.087
   * - lockup latches, spares
     - 552
     - 0.002
     - 0.000
     - 0.000
     - 0.002

.. list-table:: By unit, logic only, mW
   :header-rows: 1

   * - unit
     - cells
     - total
   * - lane 1
     - 8,315
     - 3.676
   * - lane 0
     - 8,098
     - 3.402
   * - clock tree
     - 692
     - 3.071
   * - core glue (``u_core``)
     - 3,173
     - 1.035
   * - error line
     - 2,578
     - 0.679
   * - pixel input
     - 1,126
     - 0.520
   * - hold repair
     - 7,615
     - 0.309
   * - primary output
     - 1,606
     - 0.220
   * - AXI4-Lite registers
     - 1,308
     - 0.197
   * - skew buffers (three)
     - 1,865
     - 0.534
   * - memory load, tile, band control, BIST and the rest
     - 3,834
     - 0.605

By threshold voltage the logic draws 11.75 mW in RVT (35,367 cells), 1.46 mW
in LVT (3,975) and 1.04 mW in SLVT (1,876). Every macro draws 2.15 mW of clock
charge in its view on every cycle, because the grade's macro clocks run free.
The figures rest on the typical-only memory views and are estimates.
