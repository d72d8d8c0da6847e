d4096m-synth-02: cell count of the derivative's revision reference
===================================================================

The equivalence reference of ``corbina_ht_4096_metal``
(``build/d4096_metal/flow/1_synth.v``) holds 30,787 cells, against 28,940 in
release 1.5's first synthesis (``build/d4096/flow/1_synth.v``). The growth is
a different draw of the synthesis, not a change of the design. The synthesis
script and the functional constraints have not changed in the repository
since the commit that added the derivative, and both logs name the same tool
build. Both netlists were synthesized again from ``build/d4096/src`` and
``build/r16/src`` with their defines, and each came out byte for byte as the
stored one. The revision patch changes one constant bit of ``ID`` and one
test-enable pin, and the counts of registers, clock gates, tie cells and
buffers are the same in both netlists. Two thirds of the 1,847 added cells
are in the two error loops, and across the netlist they are mostly small
inverters and two-input gates, with SLVT cells up from 1,746 to 3,330. The
area grew by only 0.46%.

Where the cells went
--------------------

Every flop, clock gate and memory is counted in the part that its instance
name gives. Every other cell is counted in the part whose registers,
memories or output ports it feeds, or under shared cones where it feeds more
than one part.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.5
     - revision reference
     - change
   * - error loops of both lanes (``u_core.u_lane*.u_loop``)
     - 9,704
     - 10,954
     - +1,250
   * - rest of both lanes, tables included
     - 5,866
     - 6,062
     - +196
   * - shared cones
     - 3,150
     - 3,334
     - +184
   * - BIST (``u_mbist``)
     - 666
     - 725
     - +59
   * - band control
     - 317
     - 369
     - +52
   * - threshold tile
     - 1,549
     - 1,570
     - +21
   * - error line
     - 1,596
     - 1,610
     - +14
   * - skew buffers
     - 1,827
     - 1,834
     - +7
   * - AXI4-Lite registers, streams, memory load and the rest
     - 4,265
     - 4,329
     - +64
   * - all cells
     - 28,940
     - 30,787
     - +1,847
   * - flops, clock gates, memories
     - 7,722, 62, 9
     - 7,722, 62, 9
     - none
   * - tie cells, buffers
     - 1, 12
     - 1, 12
     - none
   * - inverters
     - 5,732
     - 6,695
     - +963
   * - other logic cells
     - 15,402
     - 16,286
     - +884
   * - area, um2
     - 27,689.4
     - 27,816.7
     - +127.3

In the error loops the inverters rose from 2,125 to 2,744 and the other logic
cells from 6,187 to 6,818, while their 1,392 flops stayed. The synthesis
reports show the same shift:

.. code-block:: text

   release 1.5                              revision reference
   cells 28940                              cells 30787
   area 27689.412                           area 27816.739
   worst slack -173.4381                    worst slack -74.6062
   total negative slack -102828.6844        total negative slack -5176.7129
        4618      201.991   INVx1_ASAP7_75t_R     5013      219.269   INVx1_ASAP7_75t_R
         816       71.384   AND2x2_ASAP7_75t_R    1062       92.904   AND2x2_ASAP7_75t_R
         635       55.550   OR2x2_ASAP7_75t_R      933       81.619   OR2x2_ASAP7_75t_R

Both runs meet the clock by the layout estimate of the synthesis. The slack
lines are taken before repair with ideal clocks. The latest path of release
1.5's run ends in the first slot of skew buffer 0 to 1, and that of the
revision's run in lane 0's error loop (``mid_sum[6][6]``).

Splitting the change
--------------------

Each text was synthesized again with the released script and constraints at
4 threads. The seeded runs used a copy of the script that sets only the
synthesis seed, which is 0 in the released script.

.. list-table::
   :header-rows: 1

   * - RTL and defines
     - cells
     - error loops
     - area, um2
   * - release 1.5's RTL, 4,096 columns
     - 28,940, byte-identical to release 1.5's netlist
     - 9,704
     - 27,689.4
   * - release 1.5's RTL, 4,096 columns and ``CORBINA_HT_REVISION=1``
     - 28,940, byte-identical (that RTL does not read the define)
     - 9,704
     - 27,689.4
   * - revised RTL, 4,096 columns, revision 0
     - 28,823
     - 9,695
     - 27,681.6
   * - release 1.5's RTL with the tile gate's test enable alone
     - 28,823, byte-identical to the run above
     - 9,695
     - 27,681.6
   * - revised RTL without the tile gate's line, revision 1
     - 29,246
     - 9,898
     - 27,709.3
   * - revised RTL, 4,096 columns, revision 1
     - 30,787, byte-identical to the revision reference
     - 10,954
     - 27,816.7
   * - release 1.5's RTL, seeds 1 to 4
     - 28,755, 28,629, 28,748, 30,256
     - 9,658, 9,594, 9,657, 10,804
     - 27,671.9 to 27,779.6
   * - revised RTL, revision 1, seeds 1 to 4
     - 28,812, 28,708, 28,651, 28,672
     - 9,805, 9,624, 9,596, 9,536
     - 27,667.5 to 27,689.8

The tile gate's line alone takes 117 cells off, the revision field alone
adds 306, and both together add 1,847, so the effects do not add up. With
unchanged RTL, seed 4 gives 30,256 cells, with the same growth in the error
loops (10,804). Seeds 1 to 4 give the revised RTL 28,651 to 28,812 cells,
fewer than release 1.5's netlist. Over the ten runs of the two texts at 4,096
columns the count spans 28,629 to 30,787 (7.5%) and the area 0.54%. You
should therefore compare two syntheses of this RTL by area and timing, not
by cell count, unless the difference is well above that spread.

The 800 MHz pair shows a smaller difference, also mostly in the error loops. Release 1.4's
netlist (``build/r14/flow/1_synth.v``) and the 800 MHz revision's reference
(``build/r14_metal/flow/1_synth.v``) were both reproduced byte for byte. They
hold 29,464 and 29,630 cells (+166), with the error loops at 9,480 and 9,617
and the area at 37,851.9 and 37,861.8 um2.

No change follows. The reference serves only the equivalence check of the
revision, whose layout is release 1.5's layout with spares, and its
sign-off passed with this netlist (release-07).

Not checked
-----------

* Four seeds per text give the spread only roughly. The 6,144-column pair
  was not run with other seeds.
* The seeded netlists were neither laid out nor proved equivalent to the RTL.
* The split of cells into parts follows fan-out cones, so a cone that feeds
  two parts is counted under shared cones, and the figures by part are
  approximate. The stage files of the synthesis were not compared.
* The Liberty and LEF files were not compared between the two sessions. The
  byte-identical rebuilds show only that the present inputs give both stored
  netlists.
