route-01: clean rebuild to GDS
==============================

The whole flow was rebuilt from an empty ``build/flow`` with ``make gds`` on
eight layout threads, from the current RTL and the floorplan that stands the
two table copies 1 um apart. It was the first layout of this floorplan to be
routed. Synthesis to GDS took 1 min 46 s.

Detailed routing had stopped on this point before. With the upper table copy
48 nm above the lower one, the router left two M4 spacing violations between
their supply pins, which it cannot move. At 1 um apart the router went from
2,178 violations after its first iteration to 11 after the fifth and none
after the sixth (the router's lines are in ``tools/logs/route-01.txt``)::

    route: 0 violations left

Global routing ended with no overflow on any layer (7.3% of the resources
used, M6 the fullest at 13.6%). Signals lie on M2 to M7 and nothing is routed
on M8 or M9. Antenna repair and ``check_antennas`` found nothing, because the
technology LEF has no antenna rules. The final stage filled the rows and
merged the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
     - other figures
   * - placement, ideal clocks
     - met
     - -4.3 ps before repair
     - 31,330 logic cells, 53% by the placer's count
   * - clock tree
     - +49.6 ps
     - +10.0 ps
     - register arrival 450 to 480 ps at SS
   * - global route
     - +55.3 ps
     - -3.6 ps before repair
     - overflow 0
   * - routed, extracted
     - +52.4 ps
     - +7.7 ps
     - 0 router violations

These are the flow's own figures, from the flow constraints with both
corners in one session. The sign-off figures of this layout are in
signoff-01.

Writing the netlist showed one fault of the clock tree stage. After the
stage moved the output ``s_axil_aclk`` onto a leaf of its branch, the net of
the divider's gate still carried the port's name, and the netlist writer
renamed it ``net_s_axil_aclk`` with a warning that the SPEF and SDC would name
the wrong net. The stage now renames that net ``s_axil_aclk_root`` and gives
the port's name to the leaf net that drives the port. The run above was
repeated from the clock tree with that change (1 min 36 s), with the same
figures and no warning.

Not checked in this run: any sign-off check. The memory views are
typical-only, so every timing figure is an estimate.
