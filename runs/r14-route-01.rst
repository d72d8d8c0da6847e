r14-route-01: the recovered 800 MHz layout and its spares
=========================================================

``make r14-gds`` built the level ``corbina_ht_r14`` from the committed scripts
at commit 0a32bd4: release 1.1's RTL with the memory clock gates, synthesized
with release 1.1's script and constraints, laid out in ``build/r14/flow``
with release 1.1's outline, pins and grid and the levers of
``flow/levers_r14.tcl``, and the spare script on the ECO stage's database.
Every stage ran on eight threads, and the layout and its spares took under
five minutes. The final DEF (``spares.def``) equals, byte for byte, the
cluster trial of power-levers-01, which ran the same settings in a folder of
its own.

Synthesis gave 29,452 cells (release 1.1's synthesis: 29,663). The floorplan reported 54.10% utilization, and placement stitched
eight chains of 996 or 997 flops with two lockup latches. The tree stage
built the tree with leaves of up to 30 sinks, reordered the chains and
repaired hold::

    [INFO CTS-0018]     Created 540 clock buffers.
    [INFO CTS-0100]  Leaf buffers 432
    [INFO CTS-0901]  Latency 391.9 - 420.0 ps, skew 28.1 ps, largest slew at a register 46.4 ps, wire 20283 um
    cts: register clock arrival 411.5 to 440.9 ps at ss
    scan_reorder: 8 chains of 996 to 997 flops, 2 lockup latches, wire 13554 to 31817 um, table in build/r14/flow/reports/scan_chains.tsv

The tree's check that every macro clock pin lies within 30 ps of the
registers' latency range passed with the gates in front of the macros.
Routing ended with no violation, and the ECO stage added 146 cells and
rerouted 298 nets::

    eco: before setup 55.4 ps (ss 55.4), hold 17.9 ps (ss 45.2, ff 17.9), 248 ends under 25 ps hold, slew 0, capacitance 0, fanout 0
    eco: after setup 55.4 ps (ss 55.4), hold 25.0 ps (ss 45.2, ff 25.0), 0 ends under 25 ps hold, slew 0, capacitance 0, fanout 0

The spare script placed 47 groups (north band 19, west column 4, channels 3,
6, 6, 5 and 4), 470 spares and 47 tie cells, removed 1,572 fill cells and
added 204. It moved, changed or removed no released cell and no clock-tree
cell, routed the tie nets on M2 to M4 and rerouted one other net. The worst
reach is 29.862 um, from ``rebuffer910`` to group 01.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r11-eco-01)
     - release 1.4
   * - setup at SS, flow's own timing
     - +69.9 ps (sign-off)
     - +55.4 ps
   * - hold at FF, flow's own timing
     - +25.0 ps
     - +25.0 ps
   * - clock buffers, leaf buffers
     - 726
     - 540, 432
   * - hold-repair cells (census)
     - 7,652
     - 3,373
   * - chains of hold cells into scan inputs, into memory inputs
     - 5,171, 91
     - 2,456, 391
   * - SLVT share of the final cells
     - 5.3%
     - 3.9%
   * - spare groups, worst reach
     - none
     - 47, 29.862 um

The 800 MHz grade's own checks were run on this layout by ``make r14-checks``
and all passed: the reach check and its copy without group 24, the chain
check and its stale table, the hold census at 3,825 and its failing limit of
100, the SLVT and floorplan checks, scan shift through every chain, the
four-state reset check on RTL and netlist, the BIST clean and with each
OR-write model, the clock report at three corners in both modes (worst clock
pin slew 48.5 ps at SS), the views check and the gate report at SS, TT and
FF, with its failing run on release 1.1's layout. The worst enable slack of
the twelve macro gates is +391.7 ps setup at SS and +82.7 ps hold at FF.

A first call of the reach check went through the spare layout's target with
the recovered layout's DEF, which merged two make recipes for one file and
rebuilt the 900 MHz grade (byte for byte the same) and the recovered spares
under a running sign-off. That sign-off was stopped and started again, and
both levels now call one ``reach-check`` target with their own DEF.

The layout picture ``doc/layout_r14.png`` shows this run's final DEF.
