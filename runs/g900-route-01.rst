g900-route-01: clock tree, routing and ECO stage of the 900 MHz grade
=====================================================================

The grade's placement (g900-place-01) went through release 1.0's clock-tree,
routing, finishing and ECO scripts unchanged, with the grade's layout
constraints (``constraints/corbina_ht_900_flow.sdc``). The stages took about
five minutes on eight threads.

Clock tree and repair
---------------------

The tree reached the registers at 447.4 to 486.4 ps at SS (release 1.0: 429.9
to 456.1 ps), 39.5 ps of skew by the tree builder's own count, and every SRAM
within the registers' range. Timed with the built tree, 26 endpoints missed
setup by up to 84.7 ps, all ``mid_sum`` registers of the error loop. The
stage's setup repair (margin 10 ps) closed them::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -84.723 |    -1366.8 |     26
           1s |       0 |    5018 |        0 |      0 |    45 |    +0.1% |   -8.057 |     -867.0 |     81
          30f |       0 |   11015 |        0 |      0 |    61 |    +0.2% |   29.805 |        0.0 |      0
    [INFO RSZ-0051] Resized 11015 instances: 1568 up, 0 up match, 964 down, 8483 VT
    [INFO RSZ-9903] Rebuilt 545 cones of logic

The first sizing pass alone took the loop from -84.7 to -8.1 ps, which bears
out the diagnosis at placement: the loop registers and their first gates were
too small for their wires. The threshold swaps go both ways, since repair
sizes every cell for slack and area at this stage. The grade ends with 4.6%
SLVT cells, fewer than at placement (6.1%), against the limit of 32%. No
useful skew was built, and the tree is built exactly as release 1.0's.

Hold repair at SS and FF with the 25 ps margin then added 6,782 buffers, and
44 before the setup repair. The stage ended at +35.5 ps setup and +25.0 ps
hold.

Routing, finishing and the ECO stage
------------------------------------

Global routing ended without overflow (7.5% of the resources used), and
repair on the global routes kept setup at +33.7 ps. Detailed routing left no
violation. On the extracted wires the routed layout read +34.6 ps setup and
+20.4 ps hold, with 320 endpoints under the 25 ps hold margin. The ECO stage
added 147 hold buffers, resized or moved 42 cells, rerouted 378 nets without a
violation and ended at +34.6 ps setup and +25.1 ps hold.

Hold buffers
------------

``make hold-buffers`` counts the hold buffers of a layout by what each chain
of them feeds (``build/g900/hold_buffers.tsv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (7_eco)
     - 900 MHz grade
   * - hold buffers
     - 7,651
     - 7,615
   * - chains of hold buffers
     - 5,675
     - 5,795
   * - loads on a scan input of a flop
     - 5,170
     - 5,206
   * - of these, both flops on one clock leaf
     - 1,269
     - 1,333
   * - of these, flops on two clock leaves
     - 3,896
     - 3,867
   * - loads on a data input of a flop
     - 175
     - 148
   * - loads on other logic inputs
     - 369
     - 610
   * - loads on memory inputs
     - 91
     - 140

As in release 1.0, nine in ten chains lie on scan hops, where one flop drives
the next directly and the fast corner's clock-to-output is under the hold
time plus the 25 ps margin. Three quarters of those hops cross between clock
leaves, so ordering the chains by clock leaf after the tree is built would
remove part of them. They were left as they are, because they cost the grade
neither setup nor room. None of the ten worst setup paths of the final layout
passes a hold buffer, and the buffers (5,867 BUFx2 and 1,748 BUFx4) cover
about 606 um2, 0.85% of the core less the keep-out. The final utilization is
56.35% (release 1.0: 56.27%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 900 MHz grade
   * - setup after the tree and repair
     - +58.5 ps
     - +35.5 ps
   * - setup and hold, routed and extracted
     - +53.7 ps, +15.0 ps
     - +34.6 ps, +20.4 ps
   * - setup and hold after the ECO stage
     - +53.7 ps, +25.0 ps
     - +34.6 ps, +25.1 ps
   * - global-route overflow, router violations
     - none, none
     - none, none
   * - final logic cells (taps and macros aside)
     - 40,220
     - 40,668

Slack here is the flow's own timing with both corners in one session, so the
sign-off figures of g900-signoff-01 rule.
