r17-route-01: release 1.7's 900 MHz layout and its levers
==========================================================

Level ``corbina_ht_900_r17`` builds release 1.6's RTL (``build/r16/src``) at
6,144 columns with ``CORBINA_HT_GRADE=1`` and ``CORBINA_HT_REVISION=2``, at the
grade's period of 1,111 ps, in release 1.1's floorplan, grid and pins
(``make r17-gds``, eight threads). The flow is release 1.4's with the levers
in ``flow/levers_r17.tcl``.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (g900-place-01)
     - release 1.7
   * - cells after synthesis, registers
     - 29,976, 7,971
     - 29,872, 7,971
   * - clock gates
     - 55
     - 67 (twelve memory gates added)
   * - cells before and after placement, taps and macros aside
     - 29,963, 32,048
     - 29,859, 31,992
   * - setup at placement (flow's own timing)
     - -59.4 ps
     - 0.0 ps (met)
   * - placed utilization
     - 53%
     - 53.6%

Synthesis estimated the clock met with 0 ps to spare. Its latest path ends at a
tile row gate's enable (``u_core.u_tile.g_row[3].u_current_gate.u_icg/ENA``),
which the layout then meets.

Levers, judged at the tree stage
--------------------------------

The level's first layout, with release 1.4's levers as they are, held 3,893
hold-repair cells in its final database, over the 3,807 allowed, and 2,103 of
its 3,556 chains fed a scan hop between two flops on one clock leaf. Its
sign-off timing and power runs read setup +52.4 ps, hold +23.3 ps, 48.71 mW
and 13.90 mW of logic. That census, with the trace of release 1.4's chains
(r14-hold-trace-01), led to the one-leaf margin below.


Every trial started from the same placement (``3_place.odb``, md5
67df89ddff9c) and ran the tree stage with the level's lever file and one
setting changed, on four threads. Hold cells and chains are the census of
``scripts/hold_buffers.tcl`` on the tree database, setup is the stage's own
worst slack at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - chains on one-leaf scan hops, two-leaf hops, memory inputs
     - clock buffers, insertion (ps)
     - setup (ps)
   * - release 1.4's levers as they are
     - 3,126
     - 1,917, 606, 320
     - 778, 426.6 to 455.1
     - +36.0
   * - with one-leaf hops repaired to 20 ps (chosen)
     - 1,417
     - 136, 606, 346
     - 778, 426.6 to 455.1
     - +36.3
   * - the same without the kit's delay cells
     - 2,026
     - 136, 606, 116 (313 on logic inputs)
     - 778
     - +35.8
   * - the same without the reorder after the tree
     - 4,655
     - 70, 3,902, 338
     - 778
     - +35.0
   * - the same with the tree builder's own leaves
     - 1,355
     - 93, 606, 344
     - 787, 405.1 to 431.2
     - +38.6

The delay cells save 609 hold cells and the reorder 3,238, so both stay. The
reorder again more than doubles the scan wire (12.8 to 29.7 mm Manhattan) and
adds two lockup latches. The larger leaves of release 1.4 saved only 9 of 787
clock buffers at the tree stage, and cost 93 um of tree wire, 21 ps of
insertion and 62 hold cells, so a final layout was first signed off with the
tree builder's own leaves. Its sign-off (SIGNOFF PASS with ``--record``, 40 min at
ten cores) drew 48.87 mW with 14.08 mW of logic, of which its 788 clock
buffers took 3.20 mW. The same layout with the larger leaves, the one that was
kept, draws 48.67 mW with 13.86 mW of logic, and its 779 clock buffers take
3.01 mW (r17-signoff-01). The larger leaves therefore save about 0.19 mW on
the workload, which the tree stage's figures did not show, and the level
keeps them.

The one-leaf hop margin follows the trace in r14-hold-trace-01. A hop between
two flops on one clock leaf misses the flow's 25 ps margin by the flop's own
clock-to-output against its hold time, and the chip cannot skew one leaf
against itself. Each hold repair (tree, route and ECO stage) now runs in two
steps for this level: the hold checks into ``SI`` of the 7,148 such hops are
disabled while every other endpoint is repaired to 25 ps, then enabled and
repaired to 20 ps. Sign-off read hold 2 to 3 ps under the flow's own figure on
release 1.4, so 20 ps keeps the block's 15 ps reserve on those hops.
Release 1.4's second finding, the chains into memory inputs, needs no fix:
the trace shows the same need with either cell list, and the delay cells
only move the chain from a shared gate to the macro pin.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tree
     - 778 clock buffers, insertion 426.6 to 455.1 ps, skew 28.5 ps, slew at a register 46.0 ps
   * - global route
     - 0 overflow, 406,273 um
   * - ECO stage (flow's timing, extracted)
     - setup +42.4 ps, hold +20.1 ps, 0 router violations
   * - spares
     - 48 groups of 480 cells, worst reach 29.916 um, 0 cells moved
   * - hold-repair cells (census, limit 3,807)
     - 2,393 in 1,767 chains: 150 on one-leaf hops, 655 on two-leaf hops, 451 on memory inputs
   * - final DEF, md5
     - 9190ee0fb2aa

The ECO stage reports 3,454 endpoints under its 25 ps margin after repair:
they are the one-leaf hops between 20 and 25 ps, as intended. Release 1.0's and
release 1.1's final DEFs rebuilt byte for byte with the changed repair.
