place-01: first placement and the size of the block
===================================================

The netlist of synth-01 went through the floorplan and placement stages of
the flow: outline from the utilization, macro rows, taps and grid, then scan
swap, global placement, chain stitching, design repair and detailed placement.
Both stages together took 12 s on four threads, and the detailed placer
reported 53.4% utilization of the core.

::

    Outline: cells 4753.9 um2, macros 33652.9 um2, die 322.380 x 230.040 um (1.401:1)
    wns max 0.0
    tns max 0.0
    worst slack min -0.4
    place: 40956 cells before placement, 42993 after

.. list-table::
   :header-rows: 1

   * - cells
     - synthesized
     - placed
   * - standard cells
     - 31,234
     - 33,271
   * - taps
     - 0
     - 9,710
   * - memories
     - 12
     - 12
   * - total
     - 31,246
     - 42,993

Placement added 2,037 standard cells (6.5%): repair buffers, tie cells and the
scan gating at the ports. The taps add 9,710 more, so the placed design has
1.38 times the synthesized cells. Hold buffers and the clock tree come later
and are not counted here.

Size
----

``PRIMARIES`` sets the size of the error loop. Synthesis at the other values
gave the following.

.. list-table::
   :header-rows: 1

   * - ``PRIMARIES``
     - synthesized cells
     - placed cells at 1.38 times
   * - 12
     - 28,381
     - about 39,200
   * - 14
     - 30,435
     - about 42,000
   * - 16
     - 31,246
     - 42,993 (placed)

The count grows with ``PRIMARIES`` and stays below 48,000 placed cells over the
whole range, so 16, the largest value, comes nearest. ``PRIMARIES`` stays at
16, the default of the top. The placed count is 10% below the planned size.

The placement reads the same setup slack as synthesis estimated. The hold
figure is by ideal clocks and is repaired after the clock tree.
