d4096-route-01: the derivative's layout and its spares
======================================================

``make d4096-gds`` built the level ``corbina_ht_4096`` from the committed
scripts: the derivative's netlist (d4096-synth-01), its own floorplan
(d4096-place-01), and the block's later stages with release 1.4's levers
(``flow/levers_r14.tcl``), then the spare script on the ECO stage's
database. Every stage ran on eight threads, and the layout with its spares
took about four minutes.

The tree stage built the tree with leaves of up to 30 sinks, reordered the
chains and repaired hold::

    [INFO CTS-0018]     Created 541 clock buffers.
    [INFO CTS-0100]  Leaf buffers 396
    [INFO CTS-0901]  Latency 370.4 - 396.6 ps, skew 26.3 ps, largest slew at a register 46.0 ps, wire 21737 um
    cts: register clock arrival 388.9 to 416.5 ps at ss
    scan_reorder: 8 chains of 965 to 966 flops, 2 lockup latches, wire 13568 to 31206 um, table in build/d4096/flow/reports/scan_chains.tsv

Global routing ended with three gcell edges over by one track, at the
table copies' pin edges, and detailed routing cleared every violation. The
ECO stage added 120 cells and rerouted 242 nets::

    eco: before setup 32.8 ps (ss 32.8), hold 21.1 ps (ss 55.8, ff 21.1), 203 ends under 25 ps hold, slew 0, capacitance 0, fanout 0
    eco: after setup 32.8 ps (ss 32.8), hold 24.9 ps (ss 55.8, ff 24.9), 2 ends under 25 ps hold, slew 0, capacitance 0, fanout 0

The worst setup path is the error loop's, from lane 1's ``right_term`` to
``mid_sum``, as in the block. The spare script placed 40 groups (440 cells),
removed 1,344 fill cells and added 184, moved, changed or removed no
released cell and no clock-tree cell, routed the tie nets on M2 to M3 and
rerouted one other net. The worst reach is 29.781 um, from ``hold6272`` to
group 30.

Own checks on the final layout (``build/d4096/flow/spares``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reach
     - every one of 34,663 logic cells has a whole group within 30 um; the
       copy without group 30, the only group within reach of 3,363 cells,
       fails
   * - chain check
     - 8 chains match the rewritten table; the placement's table differs on
       all 8
   * - hold census
     - 2,840 hold-repair cells in 2,644 chains, at most 3,825; the limit of
       100 fails
   * - scan shift
     - 8 chains of 965 or 966 flops shift without a lost or corrupted bit
   * - reset check
     - RTL and netlist pass in every release order; the run without reset
       fails
   * - BIST on the final netlist at 1.25 ns
     - DONE and PASS with no FAIL bit on all nine macros, and bits 27:25 of
       the absent bank at 0; each OR-write model fails exactly its own
       macros (2, 1 and 6 of 9)
   * - gate report
     - nine gates, worst enable setup +384.0 ps at SS, hold +103.2 ps at FF;
       fails on release 1.1's layout
   * - clock report
     - worst clock-pin slew 49.8 ps at SS; core port registers within
       -3.4 and +7.5 ps of their mean at SS
   * - floorplan, SLVT
     - pass at placement and on the final layout; SLVT 6.0% synthesized,
       2.5% final
   * - views
     - the abstract matches the layout (193 items); the timing models miss
       on two setup arcs of ``s_axil_bready`` at each corner, by 0.016 to
       0.065 ps against a 0.01 ps tolerance, the models being the
       pessimistic side (``signoff/pending``)
   * - bump-fed IR at 1.25 times the workload
     - 1.36% VDD and 1.16% VSS with the nominal bumps, 1.39% and 1.19%
       swapped (limit 3%)

The first IR run took the block's nominal bump file, because the IR script
named it for every level, and read 1.34% on VDD; the script now takes each
level's own file.

The views miss was looked at on one endpoint. The worst setup path from
``s_axil_bready`` ends at ``u_axil_regs.state[0]`` at every corner, in both
the model and the block, and the two figures differ by up to 0.065 ps with
the slews at the first index of the table, where no interpolation enters.
Its cause was not found.
