place-02: margin for the layout in synthesis
============================================

In ci-01 the placed design read -139.7 ps of setup slack, although synthesis
had estimated the clock as met with 5 ps to spare. The worst paths ran from
the row select of a lane (``s3_row``) through the error add into the prefix
sums of the error loop, the worst ending at
``u_core.u_lane1.u_loop.mid_sum[14][8]`` with -139.66 ps and the next at
``mid_sum[14][7]`` with -131.69 ps.

Synthesis builds each path just fast enough for its estimate of the layout,
so the loop had no room for the wires and the scan muxes that placement adds.
The synthesis script now raises the late derate from 1.05 to 1.10 for
synthesis alone, after reading the functional constraints. The constraints
themselves are unchanged. The same RTL and layout scripts were run again.

.. list-table::
   :header-rows: 1

   * - figure
     - ci-01
     - place-02
   * - synthesized cells
     - 31,030
     - 29,507
   * - placed cells (taps and memories included)
     - 42,875
     - 41,338
   * - setup WNS at placement
     - -139.7 ps
     - 0.0 ps (worst path +69.8 ps)
   * - setup TNS at placement
     - -730.6 ps
     - 0.0 ps
   * - hold at placement, before repair
     - -7.2 ps
     - -4.1 ps
   * - SLVT share, synthesized and placed
     - 5.2%, 4.6%
     - 6.0%, 3.1%
   * - equivalence of the placed netlist
     - EQUIVALENT
     - EQUIVALENT

::

    wns max 0.0
    tns max 0.0
    worst slack min -4.1

Synthesis still estimated the clock as met, now with 1 ps to spare under the
higher derate. The synthesis lines of both runs are kept in
``tools/logs/place-02.txt``.

The netlist is smaller as well as faster, so the count moves further from the
planned 48,000 placed cells. ``PRIMARIES`` is already at its largest value, so
nothing else moves it. Slack at placement has ideal clocks and placement
parasitics only. Whether the margin holds after the clock tree and routing is
not checked yet.
