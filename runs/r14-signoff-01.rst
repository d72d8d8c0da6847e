r14-signoff-01: whole sign-off of the recovered 800 MHz layout
==============================================================

The recovered layout of r14-route-01 (commit fb68bbc) was signed off whole
with its own configuration and its figures recorded::

    signoff run signoff/corbina_ht_r14.toml -j 8 --record

    PASS  frozen       3 of 3 items passed, 244 s
    PASS  power        3 of 3 items passed, 1681 s
    PASS  slack        36 of 36 items passed, 1719 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corbina_ht_r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 41 minutes beside the release rebuild. Its first start was
stopped after five minutes, because a make call rebuilt the layout's spares
under it (r14-route-01), and the run was started again on the rebuilt files,
which equal the first ones byte for byte.

``[frozen]`` held release 1.1's pins, pin order and outline. The crossing
check passed with the reordered chains, whose synchronizer pairs stay in
order. All four goals passed, and the project's bump-fed IR check ran on the
run's power table (``make ir-bumps``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r11-eco-01)
     - release 1.4
     - goal
   * - ``power_mw`` at TT on the workload
     - 60.67 mW
     - 42.95 mW
     - at most 51.6 mW
   * - ``macro_power_mw``
     - 48.12 mW
     - 31.07 mW
     -
   * - logic power, ``power_mw`` less ``macro_power_mw``
     - 12.55 mW
     - 11.88 mW
     - at most 12.5 mW
   * - clock, sequential, combinational, leakage
     - 2.87, 5.35, 4.33, 1.58 mW
     - 2.45, 5.38, 4.06, 1.57 mW
     -
   * - setup at SS
     - +69.9 ps
     - +74.0 ps
     - at least +25 ps
   * - hold at FF, func and shift
     - +20.6, +20.9 ps
     - +22.1, +22.9 ps
     - at least +15 ps
   * - hold at SS, func and shift
     - +51.8, +51.8 ps
     - +52.2, +45.9 ps
     - at least +15 ps
   * - clock skew, port-register skew, worst clock slew
     - 41.6 ps, 11.8 ps, 29.4 ps
     - 42.3 ps, 13.2 ps, 32.1 ps
     -
   * - placed cells, cell area, utilization
     - 40,251, 6,115 um2, 54.44%
     - 36,369, 5,737 um2, 53.93%
     -
   * - wire length
     - 316,186 um
     - 332,536 um
     -
   * - sign-off IR drop (its own feed points)
     - 1.57%
     - 0.90%
     -
   * - bump-fed IR at 1.25 times, nominal VDD / VSS, swapped VDD / VSS
     - 1.88%, 1.29%, 1.62%, 1.61%
     - 1.23%, 1.18%, 1.39%, 1.18%
     - at most 3%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 85%, 70%

The macros draw 17.05 mW less, which is the views' clock charge of the
cycles in which a macro is not enabled. The logic draws 0.68 mW less, with
the twelve gates and 517 spare and tie cells included, mostly from the
smaller clock tree (power-levers-01). The wire grew by 16 mm, most of it the
reordered scan chains.

Every power, timing and IR figure rests on the typical-only memory views. The
RTL check left 7 of 24,889 compare points to 20,000 random cycles
(``u_core.u_lane0.u_loop.level3[160]`` and six more), as in release 1.1. The
three surviving mutants lie in ``pr_out``, ``skew_buffer`` and
``mem_load``, where the verification plan lists them. The
release bars were applied in a run of their own (release-05).
