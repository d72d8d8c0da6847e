sta-01: sign-off timing of both modes on a routed layout
========================================================

The constraints were judged in full for the first time on a routed layout:
the flow's layout of the first RTL (synthesized without the margin of
place-02), copied out of the shared build folder so that it could not change
during the run. The checks were sign-off's ``sdc``, ``constrained``,
``exceptions``, ``corners``, ``parasitics``, ``slack`` and ``clocks``, on four
cores, about 8 minutes a run.

First run
---------

Functional mode passed at every corner. Shift mode failed hold in two ways::

    fail output_hold/shift/FF: -0.007325 ns (at least 0), clk to s_axil_aclk; 1 of 68 endpoints miss
    fail hold/shift/FF: -0.008945 ns (at least 0), s_axil_wdata[1] to u_axil_regs.write_data[1]$_DFFE_PP_/D; 23 of 17106 endpoints miss

In shift mode the shift SDC gave every functional port the tester's 4 ns
budget against ``scan_clk``, ``s_axil_aclk`` included. The port then counted as
a data output that carries the clock, and its hold check lost the 8 ps of hold
uncertainty against its own edge. The AXI4-Lite inputs counted from the
register nearest the mean arrival of the core tree (184 ps at the fast
corner), while their registers sit behind the divider's clock gate and see the
edge at 214 ps. That 30 ps ate the hold margin of the short input paths.

Fix
---

The shift SDC now creates a generated clock ``s_axil_aclk`` on the output port
from ``scan_clk``, as the functional SDC does from the divided clock, and the
AXI4-Lite channels count from it. The sign-off configuration gives that clock
its period and uncertainty for the shift mode, and no longer lists
``s_axil_aclk`` among the tester's ports. Nothing changed in the functional
mode.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - setup slack, worst of both modes (func, SS)
     - 48.5 ps
     - 48.5 ps
   * - hold slack, func (FF)
     - 9.8 ps
     - 9.8 ps
   * - hold slack, shift (FF)
     - -8.9 ps, 23 endpoints
     - 9.8 ps
   * - output hold of ``s_axil_aclk``, shift
     - -7.3 ps
     - not a data output
   * - ``slack`` items
     - 31 of 36
     - 36 of 36

::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  clocks       13 of 13 items passed, 458 s
    PASS  constrained  19 of 19 items passed, 459 s
    PASS  exceptions   3 of 3 items passed, 459 s
    PASS  sdc          22 of 22 items passed, 459 s
    figures: period_ns=1.25 setup_slack_ns=0.048481 hold_slack_ns=0.009823

The clock checks gave 357 ps of mean insertion at the slow corner, 48 ps of
skew, 12 ps of port-register skew and 30 ps of clock slew. The early check on
the placed design of the current RTL also passes with the new shift SDC.

Not checked here: the electrical, layout and deck checks, and the current
RTL's routed layout. The memory views are typical-only, so every figure is an
estimate.
