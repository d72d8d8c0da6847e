signoff-05: whole sign-off with the SRAM cells empty in the GDS
================================================================

signoff-03 left one rule open in DRC, M4.S.2, with 152 markers, every one at
the pin edge of an SRAM macro. The GDS merge had drawn each macro from its LEF
abstract, and a quarter of the abstracts' M4 signal pins stand 24 nm from a
supply stripe of the same abstract. The kit ships no layout for these macros,
and a stock block leaves their cells empty in its GDS. The merge now does the
same, so the deck sees only the block's own wiring up to the pins.

A DRC and LVS run on the layout of route-02 with the cells emptied passed
first::

    PASS  lvs          7 of 7 items passed, 263 s
    PASS  drc          3 of 3 items passed, 632 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram_256x128

The outline was then frozen in the floorplan script at the size that the RTL
freeze gave, the flow was rebuilt from the floorplan on eight threads, and
``make signoff`` ran the project's own checks, the whole sign-off and the
bump-fed IR run. The layout came out as in route-02.

::

    PASS  slack        36 of 36 items passed, 2049 s
    PASS  clocks       13 of 13 items passed, 2292 s
    PASS  gatesim      24 of 24 items passed, 2307 s
    PASS  drc          3 of 3 items passed, 2871 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=60.554 period_ns=1.25 setup_slack_ns=0.059812 hold_slack_ns=0.009111 ...
    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03
     - signoff-05
   * - verdict
     - OPEN (drc rule M4.S.2, 152 markers)
     - PASS
   * - setup slack, SS
     - +59.8 ps
     - +59.8 ps
   * - hold slack, FF
     - +9.1 ps
     - +9.1 ps
   * - power of the workload
     - 60.6 mW
     - 60.6 mW

The project's own checks in the same run all passed: SLVT share (5.0% of the
synthesized cells, 4.3% placed), the floorplan and scan check, the scan shift
through all eight chains, the four-state reset check on the RTL and the final
netlist (and its run without a reset failed, as it must), the BIST on all
twelve macros on the final netlist, the clock report (worst clock-pin slew
54.9 ps at SS, 36.1 ps at TT) and the bump-fed IR at 1.25 times the workload
(at most 1.88% per rail for either assignment, limit 3%).

Not judged: the deck runs on 159 of the 792 windows of the die, and 75,374
markers in 12 rules that stock blocks also break are not counted. Every
timing, power and IR figure rests on typical-only SRAM views and is an
estimate. The SRAM layouts themselves are the chip's to merge.
