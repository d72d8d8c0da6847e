g900-signoff-01: whole sign-off of the 900 MHz grade
====================================================

The grade's layout of g900-route-01 went through its own checks and the whole
sign-off of ``signoff/corbina_ht_900.toml`` on eight cores (``make
signoff-g900``, at commit 60d8ab1). Every check passed except ``record``,
because ``runs/signoff.csv`` had no row for the new level yet::

    PASS  frozen       3 of 3 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  slack        36 of 36 items passed, 1118 s
    PASS  clocks       13 of 13 items passed, 1771 s
    PASS  ir           2 of 2 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 2251 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_pixels_per_cycle=1.9988 bench_cycles=49182 ... power_mw=68.229 period_ns=1.111 setup_slack_ns=0.048264 hold_slack_ns=0.022863 ...
    SIGNOFF FAIL corbina_ht_900 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The rows of the figures line were added to ``runs/signoff.csv``, and the
clean rebuild of release-03 ran the whole sign-off again with them, to
``SIGNOFF PASS``. The layout of that rebuild is the same, DEF for DEF.

.. list-table::
   :header-rows: 1

   * - check
     - 900 MHz grade
     - release 1.1 (r11-eco-01)
   * - setup at SS, functional mode
     - +48.3 ps, ``right_term[0][107]`` to ``mid_sum[3][8]`` in lane 0
     - +69.9 ps
   * - hold at FF, functional and shift mode
     - +22.9 ps, +22.9 ps, on a scan hop into ``u_skew12``
     - +20.6 ps, +20.9 ps
   * - hold at SS
     - +37.2 ps, ``s3_row`` to ``mid_row``
     - +51.8 ps
   * - primary outputs, setup at SS
     - +301.5 ps
     -
   * - port register skew at SS, ``clk`` and ``axil_clk``
     - 13.1 ps (of 55.6), 2.0 ps (of 111.1)
     -
   * - clock-tree slew at TT
     - 29.2 ps (of 60)
     -
   * - frozen pins, pin order, outline against release 1.1
     - 0, 0, 0 changes
     - 0 changes, placement kept
   * - equivalence of the final netlist
     - 7,972 register next states, 62 outputs and 829 macro inputs equal
     -
   * - workload power at TT
     - 68.23 mW
     - 60.67 mW
   * - IR at the workload, nominal bumps
     - 1.76% VDD, 1.20% VSS (limit 2.4%)
     - 1.57%, 1.06%
   * - bench, coverage, mutants
     - 1.9988 pixels per cycle; 100% lines, 99.7% branches; 28 of 30, 19 of
       20
     - the same
   * - DRC
     - 0 violations on 159 of 792 windows
     - the same

The bench runs the workload at a clock of 1.112 ns, because the simulator's
1 ps resolution rounds the half period, and sign-off notes that against the
grade's 1.111 ns. Power is measured on that run.

The project's own checks of the same layout passed: the SLVT share (9.2%,
6.1% and 4.6% of cells synthesized, placed and final), the floorplan and
scan targets on the placed design (55.23% utilization, 8 chains of 996 to
997 registers, pins on their edges), the scan shift simulation through every
chain, the four-state reset check on the patched RTL and the grade's
netlist, the BIST on the grade's netlist (clean, and each OR-write model
failing exactly its own macros), the clock report at each mode and corner,
the views check (676 items at each corner, 0 misses, and the abstract), and
the bump-fed IR at 1.25 times the grade's workload power:

.. list-table::
   :header-rows: 1

   * - assignment
     - VDD
     - VSS
   * - nominal
     - 14.80 mV, 2.11%
     - 10.20 mV, 1.46%
   * - swapped
     - 12.79 mV, 1.83%
     - 12.64 mV, 1.81%

In this run the BIST simulation still used the base clock of 1.25 ns, which
does not change a zero-delay simulation; the grade's own checks now pass
1.111 ns, and release-03 ran them so.

Not covered: every timing, power and IR figure rests on the typical-only
views of the memories and is an estimate, DRC ran on a sample of the die's
windows, and the grade is not signed off at 800 MHz.
