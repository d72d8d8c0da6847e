hold-levers-01: hold-repair levers of the recovered 800 MHz layout
===================================================================

The recovered layout (level ``corbina_ht_r14``, release 1.1's RTL with the
memory clock gates) was first built with the default levers of releases 1.0
to 1.3. Its final database held 8,128 hold-repair cells, where the level
allows at most 3,825, half of release 1.1's 7,650. Two causes were known from
release 1.1 and the 900 MHz grade. The stock dont-use patterns
``{*x1p*_ASAP7* *xp*_ASAP7*}`` keep the kit's delay cells (HB1xp67 to HB4xp67)
out of the flow, so hold repair pads with ``BUFx2`` and ``BUFx4``. The chains
are stitched by location before the clock tree exists, so most scan hops join
flops on two clock leaves, and 3,921 of the default layout's buffer chains
end on such a hop.

Two levers were tried, each trial with its own copy of the lever file. The
dont-use list was written family by family with the same cells as the stock
patterns, and hold repair alone was given the RVT and LVT delay cells. The
chains were ordered again after the tree by ``flow/scan_reorder.tcl``, each
chain keeping its own flops, by clock leaf and, inside a leaf, by falling
clock arrival.

Every trial started from the same placement (``build/r14/flow/3_place.odb``,
copied) and ran the tree, routing, finishing and ECO stages in
``build/h_scan/<trial>`` on four threads. The hold census
(``scripts/hold_buffers.tcl``) counted the cells on the tree stage's and the
ECO stage's databases, slack is the ECO stage's own timing from
``reports/7_eco_summary.txt``, and cell area counts standard cells without
fill and taps. Trials d and e were judged at the tree stage and not taken
further.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 9 18 12 8 8 10

   * - trial
     - levers
     - hold cells after the tree
     - hold cells final
     - chains on scan inputs (one leaf, two leaves)
     - chains on logic, flop D, memory inputs
     - setup (ps)
     - cell area (um2)
     - chain wire (mm)
   * - base
     - defaults
     - 7,002
     - 8,128
     - 5,116 (1,182, 3,921)
     - 680, 231, 129
     - +61.2
     - 6,145
     - 13.3
   * - a
     - reorder only
     - 3,157
     - 4,097
     - 2,448 (1,810, 632)
     - 488, 238, 141
     - +62.7
     - 5,822
     - 29.4
   * - b
     - delay cells only
     - 5,422
     - 6,567
     - 5,125 (1,189, 3,923)
     - 402, 215, 417
     - +59.2
     - 5,913
     - 13.3
   * - c
     - both, chosen
     - 2,690
     - 3,534
     - 2,437 (1,795, 636)
     - 172, 241, 419
     - +60.4
     - 5,718
     - 29.4
   * - d
     - as c, each leaf ordered as a short path
     - 3,057
     - not run
     -
     -
     -
     -
     - 21.3
   * - e
     - as c, ``-sink_clustering_size 30 -sink_clustering_max_diameter 50``
     - 2,723
     - not run
     -
     -
     -
     -
     - 31.8

Every completed trial ended at +25.0 ps hold with no router violation. A
buffer chain that feeds two loads is counted under both. The base trial
gives the 8,128 cells of the default build.

The delay cells alone (b) cut the cells per buffer chain from 1.39 to 1.12,
but the scan hops between leaves still needed repair. The reorder alone (a)
removed most of those hops, and each repair that was left still took
``BUFx2`` and ``BUFx4`` cells of 15 to 22 ps at the fast corner. Together (c)
they meet the limit with 3,534 cells, 46% of release 1.1's, of which 2,984
are HB1xp67. Trial d kept the end flops of each leaf and ordered the rest by
wire. It cut the chain wire to 21.3 mm but added 367 hold cells at the tree,
about 4,000 final at trial c's growth from the tree to the ECO stage, so
arrival order stays. Trial e's larger clusters gave fewer hops between leaves
(655 against 806) but 33 more hold cells, more wire and one endpoint 0.4 ps
under the margin after the tree, so the tree options stay as they were.

Trial c's levers became ``flow/levers_r14.tcl``. The level's own build gave
trial c's final DEF byte for byte. Its tree stage logged::

    settings: levers from flow/levers_r14.tcl
    scan_reorder: traced 8 chains with 7971 flops
    scan_reorder: build/r14/flow/reports/scan_chains_place.tsv matches the placed chains
    scan_reorder: synchronizer pair u_reset_core.stage$_DFF_P_ ahead of u_reset_core.reset$_DFF_P_
    scan_reorder: synchronizer pair u_reset_axil.stage$_DFF_P_ ahead of u_reset_axil.reset$_DFF_P_
    scan_reorder: 1 repeaters removed, 0 lockup latches added, 0 removed
    scan_reorder: chain 0, 996 flops, 0 lockups, leaf changes 648 to 112, late hops 401 to 61, wire 1752 to 3992 um
    ...
    scan_reorder: chain 7, 997 flops, 1 lockups, leaf changes 455 to 99, late hops 356 to 56, wire 1689 to 3243 um
    scan_reorder: 8 chains of 996 to 997 flops, 2 lockup latches, wire 13316 to 29426 um, table in build/r14/flow/reports/scan_chains.tsv

The core and AXI4-Lite groups of chains 6 and 7 kept their one lockup latch
each, reused from placement. The ECO stage then added 120 cells and rerouted
245 nets::

    figure	before	after
    setup_ps	60.4	60.4
    hold_ps	14.4	25.0
    hold_ends_under_margin	214	0
    router_violations		0

Sign-off's power check alone, at TT on the workload, was run on the layout
with the default levers and on the chosen one, each with its spares placed
(``build/signoff/r14_power_base`` and ``r14_power_c``).

.. list-table::
   :header-rows: 1

   * - figure
     - default levers
     - chosen levers
   * - hold-repair cells
     - 8,128
     - 3,534
   * - hold-cell area
     - 660 um2
     - 217 um2
   * - cell area, fill and taps aside
     - 6,145 um2
     - 5,718 um2
   * - hops between two clock leaves
     - 4,419
     - 806
   * - hops clocked later at the capture flop
     - 3,128
     - 460
   * - chain wire, Manhattan
     - 13.3 mm
     - 29.4 mm
   * - setup, hold after the ECO stage (flow timing)
     - +61.2, +25.0 ps
     - +60.4, +25.0 ps
   * - ``power_mw``, ``macro_power_mw``
     - 43.45, 31.07 mW
     - 43.30, 31.07 mW
   * - logic power (clock, sequential, combinational, leakage)
     - 12.37 mW (2.77, 5.33, 4.27, 1.57)
     - 12.23 mW (2.78, 5.33, 4.12, 1.57)

The 0.15 mW comes from the combinational share, where the hold cells are.

Cause of the cells left
-----------------------

Most of the cells left sit on scan hops within one leaf, which no order can
reach. On trial c's tree database with the hold cells taken out, the paths
were read at the fast corner. On one leaf the common clock path cancels, and
a typical hop (``u_clock_divider.both_history[1]`` to ``[0]``) has 37.7 ps
of clock-to-QN (falling, with the 0.95 early derate) and 0.1 ps of wire,
against 7.8 ps of hold time on ``SI``, 8 ps of uncertainty and 0.3 ps of
derated leaf wire. That leaves 21.7 ps against the 25 ps margin. Of 7,094
hops on one leaf, 1,610 fall short, 1,569 of them by less than 5 ps, and
each takes one HB1xp67 (about 15 ps at the fast corner).

The hops between leaves that still need repair mostly join flops under two
clock gates. In the worst (``u_prefetch.g_slot[2].slot_value[80]`` to
``g_slot[1].slot_value[82]``) the branches part near the root, so only 15 ps
of the derate comes back as reconvergence pessimism, and the hop misses by
28 ps before repair.

Chain check
-----------

``scripts/check_scan_chains.py`` traces every chain of a final netlist from
``scan_in[n]`` to ``scan_out[n]`` and compares it with a chain table:

.. list-table::
   :header-rows: 1

   * - netlist and table
     - result
   * - release 1.0's ``build/flow/7_eco.v`` and its table
     - PASS, 8 chains
   * - trial c's ``7_eco.v`` and its reordered table
     - PASS, 8 chains
   * - trial c's ``7_eco.v`` and ``scan_chains_place.tsv``
     - FAIL, 8 of 8 chains differ
   * - the same with ``--expect-mismatch``
     - PASS, the stale table differs as expected
   * - a missing netlist, a table row with two columns merged, a broken
       instance line
     - FAIL, naming the file and line

The scan shift simulation passed on trial c, all eight chains shifting
1,061 or 1,062 compared bits.

What failed or went unchecked
-----------------------------

Trials d and e failed their purpose and were stopped at the tree. Hold
repair on memory inputs rose from 129 to about 420 buffer chains once the
delay cells were allowed (trials b and c alike), and this was not traced
further. Sign-off was not run on any trial, so the crossing check on the
reordered synchronizer pairs, the BIST, the gating report and IR drop were
not part of this run. The longer chain wire loads the ``QN`` nets in
functional mode as well, and its share of the power was not separated. The
shift simulation ran on trial c only. Every power figure rests on the
typical-only memory views and is an estimate.
