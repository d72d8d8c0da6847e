signoff-06: whole sign-off of the release layout
================================================

The layout of eco-01 (layout e) was signed off whole, with ``--record`` so
that ``runs/signoff.csv`` holds its figures. It has the ECO stage, 25 ps of
hold margin in every hold repair of the flow, and the forwarded AXI4-Lite
clock driven from a twin of its leaf buffer. The bench holds the three cases
of bench-02. The run was made in a copy of the project outside its folder, so
the lock check had no locked files to compare and reads N/A; the lock check
of the same files passes in the project folder and in CI. It took 29 minutes
on eight cores::

    PASS  slack        36 of 36 items passed, 1121 s
    PASS  clocks       13 of 13 items passed, 1307 s
    PASS  gatesim      24 of 24 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1703 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6111.1 wire_length_um=3.1587e+05 power_mw=60.66 period_ns=1.25 setup_slack_ns=0.069853 hold_slack_ns=0.020511 ...
    SIGNOFF PASS corbina_ht: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The new goal on the die area holds the frozen outline (74,758.1 um2 within
74,750 to 74,766). The project's own checks ran on the same layout: the
scan shift through all eight chains, the four-state reset check on the RTL
and the final netlist, the BIST on the final netlist with each OR-write model
(bist-01), the clock report of both modes at every corner, the floorplan and
SLVT checks, the views check (views-01) and the bump-fed IR run (ir-02). All
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-05
     - signoff-06
   * - verdict
     - PASS
     - PASS
   * - setup slack, SS
     - +59.8 ps
     - +69.9 ps
   * - hold slack, FF, functional / shift
     - +9.1 / +9.5 ps
     - +20.6 / +20.5 ps
   * - hold slack, SS
     - +26.7 ps
     - +51.8 ps
   * - logic cells, final
     - 36,488
     - 40,220
   * - cells with taps and macros
     - 46,178
     - 49,910
   * - cell area (taps included)
     - 5,835.7 um2
     - 6,111.1 um2
   * - utilization by sign-off's count
     - 54.06%
     - 54.44%
   * - wire length
     - 313,736 um
     - 315,867 um
   * - power of the workload, TT
     - 60.55 mW
     - 60.66 mW
   * - static drop at the workload, VDD / VSS
     - 1.57% / 1.06%
     - 1.57% / 1.06%
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - mutants killed, all / control
     - 93.3% / 95.0%
     - 93.3% / 95.0%

Sign-off's DRC again read 159 of the die's 792 windows. The mutant and
coverage figures did not move with the new bench cases, because the draw of
mutants holds none that those cases catch (bench-02). Every timing and power
figure rests on typical-only memory views and is an estimate.
