d4096-signoff-01: whole sign-off of the 4,096-column derivative
===============================================================

``signoff run signoff/corbina_ht_4096.toml --record`` ran on the layout of
d4096-route-01 at commit 859a7c2, on eight cores, and took 41 min 49 s::

    PASS  frozen       1 of 1 items passed, 268 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  bench        15 of 15 items passed, 1656 s
    PASS  gatesim      24 of 24 items passed, 2084 s
    PASS  power        3 of 3 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 2312 s
    PASS  mutants      2 of 2 items passed, 2364 s
    PASS  ir           2 of 2 items passed, 2494 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS corbina_ht_4096: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records, and the figures
went into ``runs/signoff.csv``. ``[frozen]`` holds the pin order of release
1.1's final DEF (``pin_order``: 0 changes). The goals hold the throughput,
the block's 15 ps hold reserve and the frozen outline. The gate-level runs
take every bench run, the multi-band page over the tile of distinct
thresholds among them (review row D1), on the synthesized and the final
netlist, from four start states each.

An earlier run of the same layout without the function checks
(``--only logic,timing,layout,decks``) passed every check but power and IR,
whose workload ran the release 1.4 bench on the derivative's netlist and
stopped at its first ``ID`` read (``ID reads 48340010``), because the bench
patch was not yet applied.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4 (r14-signoff-01)
     - derivative
   * - setup at SS, func
     - no violation
     - +74.0 ps
     - +47.4 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +22.1, +22.9 ps
     - +22.5, +22.5 ps
   * - hold at SS
     - at least +15 ps
     - +52.2 ps
     - +54.8 ps
   * - throughput
     - at least 1.99 pixels per cycle
     - 1.9988
     - 1.9988
   * - ``power_mw`` at TT on the workload
     - reported
     - 42.95 mW
     - 42.43 mW
   * - sign-off IR at the workload, VDD / VSS
     - at most 2.4%
     - 0.90% / 0.90%
     - 0.99% / 0.83%
   * - die area
     - 55,621 to 55,637 um2
     - 74,758 um2
     - 55,629 um2
   * - port-register skew
     - reported
     - 13.2 ps
     - 8.6 ps
   * - synthesized cells
     - at most 1.5 times 86,000
     - 29,452
     - 28,931
   * - coverage, lines and branches
     - at least 90%
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants killed (control mutants)
     - as sign-off requires
     - 93.3% (95.0%)
     - 96.7% (95.0%)

All timing, power and IR figures rest on the typical-only SRAM views and are
estimates.
