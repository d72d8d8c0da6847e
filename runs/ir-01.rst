ir-01: bump-fed IR drop at 1.25 times the workload's power
==========================================================

``make ir-bumps`` solved the static drop of both rails on the routed layout
of signoff-03, for the nominal and the swapped bump assignment. Each
instance took 1.25 times its power in the workload from that run's
``power/instances.tsv``, and each macro 1.25 times its stated memory power on
top. That is 75.7 mW in all, against the 88.1 mW that the grid was sized
for. The run took 16 s.

::

    ir_bumps: 75.69 mW in all at 1.25 times the workload, 0 logic cells without a figure
    ir_bumps: static drop at 1.25 times the workload, limit 3.0% of 0.70 V per rail
    ir_bumps: nominal  VDD    13.15 mV   1.88%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: nominal  VSS     9.04 mV   1.29%  pass  at u_core.u_lane1.u_table.u_macro
    ir_bumps: swapped  VDD    11.35 mV   1.62%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: swapped  VSS    11.23 mV   1.60%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: PASS

Three of the four worst points lie on the tile. It stands just north of the
PLL keep-out, where the vertical M5 and M7 straps end, so its current reaches
it from the north and along M6 only.

.. list-table::
   :header-rows: 1

   * - figure
     - placed estimate (50 mW of logic by area)
     - ir-01
   * - logic power of the workload
     - 50 mW (estimate)
     - 12.4 mW
   * - memory power of the workload
     - 20.5 mW
     - 48.1 mW (27.6 mW from the typical views, 20.5 mW stated)
   * - worst drop at 1.25 times, nominal
     - 14.43 mV (VSS, 2.06%)
     - 13.15 mV (VDD, 1.88%)
   * - worst drop at 1.25 times, swapped
     - 13.90 mV (VSS, 1.99%)
     - 11.35 mV (VDD, 1.62%)

The check was seen to fail once. With a single feed point on each rail for
the swapped assignment, it read 38.0% on VDD and 23.6% on VSS and ended with
``ir_bumps: FAIL`` and exit 1.

The memory power rests on the macros' typical-only views and on the stated
figures, so every drop here is an estimate. Current density is not checked,
because the technology LEF has no current limits.
