compact-route-01: the compact layout and its power levers
=========================================================

The compact level was laid out from the committed scripts
(``make compact-gds``, ``LAYOUT_THREADS=8``) at commit 152ad56, in outline 5
of compact-place-01, and again at ae4034f with the heavier M8 and M9 straps
that its first sign-off asked for (compact-signoff-01). The first layouts missed the level's power goals, so
each lever below was judged by sign-off's own power on the workload
(``signoff run ... --only power`` on a copy of the configuration pointing at
the trial's files), the figure that the goals use, and not by buffer counts.
Every trial ran the whole flow from placement or from the tree stage to the
spare cells.

First layout and its power
--------------------------

The first layout (outline 3, first synthesis, release 1.7's levers) met
timing in the flow with +31.6 ps setup and +20.1 ps hold at FF, and
sign-off's slack and electrical checks passed (+52.8 ps setup, +17.5 ps
hold). It drew 43.24 mW against the goal of 42.95 mW. Against
``corbina_ht_r14_metal`` (r16-signoff-01), grouped by
``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - role
     - ``corbina_ht_r14_metal``
     - first compact layout
   * - macros
     - 31.070 mW
     - 31.066 mW
   * - flops (7,971)
     - 5.374 mW
     - 5.378 mW
   * - datapath
     - 3.966 mW (23,898 cells)
     - 4.189 mW (25,499 cells)
   * - clock buffers
     - 2.359 mW (541)
     - 2.456 mW (639)
   * - hold repair
     - 0.090 mW (3,373)
     - 0.057 mW (2,081)

Two causes stand out. The synthesis drew 31,197 cells against 29,630 for the
same RTL at ``REVISION`` 1, 1,567 more, nearly all in the lanes' error loops
(lane 0 +655, lane 1 +768 cells in the layout), the variation that
d4096m-synth-02 measured. The tree had three more levels (10 to 13) and 98
more buffers than release 1.4's for the same sinks and leaf settings.

Levers
------

.. list-table::
   :header-rows: 1

   * - trial
     - netlist
     - outline
     - change
     - tree buffers
     - flow setup
     - power
   * - first layout
     - first draw
     - 3
     - release 1.7's levers
     - 638
     - +31.6 ps
     - 43.24 mW
   * - tree builder's own leaves
     - first draw
     - 3
     - leaves without the size and diameter bounds
     - 877
     - +37.7 ps
     - 43.70 mW
   * - recovery
     - first draw
     - 3
     - power recovery on global routes above 20 ps
     - 638
     - +35.1 ps
     - 43.17 mW
   * - best of four draws
     - 29,484 cells
     - 3
     - synthesis keeps the best of four draws
     - 592
     - +70.1 ps
     - 43.12 mW
   * - draws and recovery
     - 29,484 cells
     - 4
     - both
     - 951
     - +44.2 ps
     - 43.32 mW
   * - draws, recovery, leaves of 40
     - 29,484 cells
     - 4
     - leaves of up to 40 sinks within 60 um
     - 594
     - +43.4 ps
     - 43.16 mW
   * - top arrangement, recovery
     - first draw
     - 5
     - table copies at the top of the column
     - 670
     - +39.6 ps
     - 42.94 mW
   * - top arrangement, draws and recovery (adopted)
     - 29,484 cells
     - 5
     - all three
     - 649
     - +49.4 ps
     - 42.91 mW

The larger leaves of release 1.4 stay, since the tree builder's own leaves
drew 0.46 mW more. Synthesis now keeps the best of four draws for this level
alone (``SYNTH_TRIES=4``). Its pick, seed 1, has 29,484 cells, 37,848.8 um2
against 37,954.1 um2, and the other draws rate 0.0 to 0.3% worse by its
estimate. Power recovery on global routes (``flow_recover_power 100``,
``flow_recover_margin 20`` in ``flow/levers_compact.tcl``) saved 0.07 mW.
Its repair table counts no change, but the stage's sizing report has 6,245
cells resized (631 down, 4,069 to another threshold) and the power fell.
Neither lever was enough in outline 4, where the tree came out with 951
buffers, because the tree builder takes smaller leaves where the rows near
the registers are full. Outline 5, with lane 1's logic back at the band's
edge, took the power under the goal with either netlist.

The tree's size depends on the placement. Its buffer count ranged from 592
to 951 over these trials with the same leaf settings, and one layout was
made for each setting, so a difference below about 0.05 mW is not taken as
a result.

The adopted layout
------------------

The layout of 152ad56 (final DEF 7a3e13c0cbe8) drew 42.91 mW and passed its
first sign-off, but its bump-fed IR missed the slice's own limit, so the
grid's M8 and M9 straps were made heavier at ae4034f. The placement and the
tree are unchanged by that. The route stage's wires and repairs changed, and
the layout of ae4034f is the level's:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 29,484 cells, 7,971 registers, 37,848.8 um2 with the macros
   * - placement
     - 31,656 cells, 8 chains of 996 or 997 flops, 3 lockup latches,
       ``scan_en`` tree of 264 buffers, 64.75% of the core less keep-out
   * - tree
     - 649 buffers (509 leaves), 10 to 12 levels, latency 437.8 to
       464.7 ps, skew 26.9 ps, 22.2 mm of wire
   * - chain order after the tree
     - leaf changes per chain from about 450 to 680 down to about 95
   * - route
     - setup +42.1 ps on global routes, 0 overflow, 7,205 scan hops inside
       one leaf repaired to 20 ps, 0 router violations, +39.6 ps setup and
       +18.8 ps hold after extraction
   * - ECO stage
     - 37 cells added, 7 resized or moved, 88 nets rerouted, 0 violations,
       setup +39.6 ps, hold +20.4 ps at FF
   * - spare cells
     - 506 cells in 46 groups, worst reach 29.916 um, no released cell moved
       or changed
   * - final layout
     - 43,463 cells with taps and memories (35,092 logic cells), SLVT 2.4%;
       ``build/compact/flow/spares.def``, md5 1f21a1c0542d

Both layouts built by make at 8 threads equal their trials byte for byte,
although the trial of 152ad56 ran its tree and route stages at 4 threads.
The flow's own setup figure lies about 20 ps below sign-off's.

What failed or went unchecked
-----------------------------

The first layout and the trials missed the power goal, and outline 4's
trials missed it by more than the levers saved. The trials went through
sign-off's power check alone. The levers were not tried on release 1.4's
layout, so their effect there is unknown.
