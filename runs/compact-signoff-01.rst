compact-signoff-01: whole sign-off of the compact level with its own checks
============================================================================

``make signoff-compact SIGNOFF="signoff run -j 7 --record"`` ran the whole
sign-off of ``signoff/corbina_ht_compact.toml`` on the working build, then
the level's own checks (``make compact-after``). A call with ``--release``
and ``--record`` together was refused by the command ("CI and releases
compare figures with the record; write it in a run of your own"), so the
release bars were applied in the clean rebuild, where the same layout
ended in ``SIGNOFF PASS`` with 30 passed and the record's 20 figures equal
(release-09).

First layout (152ad56)
----------------------

The sign-off of the layout of 152ad56 (final DEF 7a3e13c0cbe8) ran from
13:33 to 14:19 at seven cores beside two other sign-offs and ended in
``SIGNOFF PASS``, 29 passed, goals 7 of 7: setup +62.4 ps, hold +19.5 ps at
FF, 42.91 mW, 11.87 mW of logic. The own checks then stopped at the
bump-fed IR, which the sign-off does not judge against the slice's own
limit::

    ir_bumps: static drop at 1.25 times the workload, limit 2.0% of 0.70 V per rail
    ir_bumps: nominal  VDD    16.28 mV   2.33%  FAIL  at u_core.u_lane0.u_table.u_macro
    ir_bumps: nominal  VSS     7.93 mV   1.13%  pass  at clkbuf_leaf_125_clk
    ir_bumps: swapped  VDD     9.47 mV   1.35%  pass  at u_core.u_lane1.u_table.u_macro
    ir_bumps: swapped  VSS    13.96 mV   1.99%  pass  at u_core.u_lane0.u_table.u_macro

The worst points were the table copies, which draw 3 mW each for IR and
stand in the die's top-left corner. The die's top edge cuts the bump row at
y = 225 um, so the nearest VDD bumps of the nominal assignment lie 75 to
85 um away. The cells between the copies read up to 12.75 mV and those east
of them up to 8.81 mV, against 16.28 mV at the west copy, so most of the
drop lies in the mesh. ae4034f sets M8 and M9 to 1.5 um every 5 um (from
1.8 um every 10 um), which gives each net 1.67 times the copper and 25 feed
points under each pad. Straps of 1.8 um every 5 um failed the router's
spacing rule between the nets (202 markers on M8 and M9 in a trial), since
straps wider than 1 um need 1.0 um. The recorded figures of this run were
taken out of ``runs/signoff.csv`` again.

Recorded layout (ae4034f)
-------------------------

The layout of ae4034f (final DEF 1f21a1c0542d) was signed off from 14:47 to
15:24 (37 min) at seven cores beside two sign-offs of the rebuild::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS corbina_ht_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal or limit
   * - die area
     - 64,087.8 um2 (299.70 x 213.84 um)
     - 64,080 to 64,096 um2 (at most 64,300)
   * - setup at SS
     - +53.5 ps
     - at least +25 ps
   * - hold
     - +19.5 ps at FF in both modes, +48.0 ps at SS
     - at least 15 ps
   * - power at TT on the workload
     - 42.85 mW
     - at most 42.95 mW
   * - logic power
     - 11.81 mW (macros 31.04 mW)
     - at most 11.88 mW
   * - throughput
     - 1.9988 pixels per cycle
     - at least 1.99
   * - sign-off IR (its own sources)
     - 0.80%
     - 2.4%
   * - DRC
     - 0 on 132 of 660 windows
     - no class beyond a stock block's
   * - placed logic cells
     - 35,092
     - 96,000
   * - wire
     - 322.9 mm
     -

``equiv`` and ``rtl`` pass, both noting "compared only with scan_en = 0,
scan_mode = 0"; ``rtl`` rests 5 of 24,891 compare points on 20,000 random
cycles. The mutant check passes with the three survivors that the
verification plan lists (``pr_out.sv:133``, ``skew_buffer.sv:35``,
``mem_load.sv:80``).

Own checks
----------

``make compact-after`` ran after the sign-off and passed (15:24 to 15:27),
and the level's checks stamp was written. Bump-fed IR at 1.25 times the
workload (53.57 mW), against the slice's own 2.0%::

    ir_bumps: nominal  VDD     9.70 mV   1.39%  pass  at u_core.u_lane0.u_table.u_macro
    ir_bumps: nominal  VSS     5.49 mV   0.78%  pass  at clkbuf_leaf_125_clk
    ir_bumps: swapped  VDD     5.51 mV   0.79%  pass  at u_core.u_lane1.u_table.u_macro
    ir_bumps: swapped  VSS     8.16 mV   1.17%  pass  at u_core.u_lane0.u_table.u_macro

Power breakdown of the workload's 42.85 mW by role, beside
``corbina_ht_r14_metal``'s (r16-signoff-01):

.. list-table::
   :header-rows: 1

   * - role
     - ``corbina_ht_r14_metal``
     - compact
   * - macros
     - 31.070 mW
     - 31.045 mW
   * - flops (7,971)
     - 5.374 mW
     - 5.347 mW
   * - datapath
     - 3.966 mW (23,898 cells)
     - 3.920 mW (23,956 cells)
   * - clock buffers
     - 2.359 mW (541)
     - 2.401 mW (650)
   * - clock gates
     - 0.087 mW
     - 0.085 mW
   * - hold repair
     - 0.090 mW (3,373)
     - 0.056 mW (1,939)

The other checks, each with its expected outcome:

* spare reach: every one of 34,586 logic cells has a whole group within
  30 um (worst 29.916 um), and a copy without group 31, the only group in
  reach of 1,636 cells, fails
* chains: all eight match the chain table, and the placement's stale table
  differs on all eight
* hold census: 1,939 hold-repair cells in 1,525 chains, at most 3,373, and
  the same table fails a limit of 100
* floorplan with the compact rules on the placed and final layouts, its seven
  doctored floorplans each failing its rule, the pin table equal to release
  1.1's pins and a changed copy failing
* SLVT: 5.4% synthesized, 4.1% placed, 2.4% final
* scan shift: eight chains shift without a lost or corrupted bit
* reset check on RTL and netlist, the run without reset failing
* BIST on all twelve macros at once, and each OR-write model failing exactly
  its own macros (2, 1 and 9)
* ``ID`` 0x4854_2010 read back, and the same log failing as
  ``corbina_ht_r14_metal``'s value
* clock reports at three corners in both modes, the gate report at three
  corners and its failing run on release 1.1's layout
* views: abstract (193 items) and the SS, TT and FF models (676 items each)
  with 0 misses
* gate trace, lint and macro-clock simulation with the idle clause, and
  their bad inputs

Not run: the metal revisions' mask comparison and release 1.3's bench, which
don't apply to a new layout.
