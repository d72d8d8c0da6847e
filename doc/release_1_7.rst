Release 1.7
===========

Release 1.7 lays the 900 MHz grade out anew from release 1.6's RTL with
release 1.4's power levers, as level ``corbina_ht_900_r17``, and the new
layout replaces release 1.3's metal revision for the chip. The grade now
gates every macro clock, drives every gate's test enable from ``scan_en`` and
comes from the one RTL that the other two hand-offs are built from. The
release also keeps every level under ``make signoff``, each with a stamp of
its own, and rebuilds all ten layouts from a clean checkout.

The chip takes three layouts:

.. list-table::
   :header-rows: 1

   * - product
     - level
     - ``ID``
   * - 800 MHz, 6,144 columns
     - ``corbina_ht_r14_metal`` (release 1.6)
     - 0x4854_1010
   * - 900 MHz, 6,144 columns
     - ``corbina_ht_900_r17`` (this release)
     - 0x4854_2110
   * - 800 MHz, 4,096 columns
     - ``corbina_ht_4096_metal`` (release 1.6)
     - 0x4834_1010

The seven other levels are superseded. They stay because the hand-offs start
from them and a released database must rebuild and stay signed off.

Measured first
--------------

The metal revision's own power run (metal-power-01) gives 68.23 mW on the
workload, 53.98 mW of it in the macros (23.10 mW of that added by the grade's
limits) and 14.25 mW in the logic. The logic figure, rounded down to 14.2 mW,
is the new level's logic-power goal. Release 1.4's two open hold findings
were traced on its layout (r14-hold-trace-01). The 1,929 chains on scan hops
inside one clock leaf come from the flop's own clock-to-output against its
``SI`` hold time, the 8 ps uncertainty and the flow's 25 ps margin, since
the skew after reconvergence is within 2 ps. The rise of chains into memory
inputs from 129 to 391 is no rise in need: the delay cells move the repair
from a shared gate onto the macro pin. The first finding sets this level's
one new lever, the second needs none.

RTL, bench and ``ID``
---------------------

There is no RTL change. The level builds ``build/r16/src`` at 6,144 columns
with ``CORBINA_HT_GRADE=1`` and ``CORBINA_HT_REVISION=2`` and reads ``ID``
0x4854_2110. ``REVISION`` is restated in the interface description: it
counts the layouts of one part number and grade handed to the chip since the
field was added, new layouts and metal revisions alike, and layouts built
before it read 0. The metal revision reads 1, this layout 2, and its first
metal revision would read 3. The bench is release 1.6's with the same
defines at 1.111 ns.

Layout
------

The flow is release 1.4's in release 1.1's floorplan, grid and pins, at the
grade's period, with ``flow/levers_r17.tcl`` (r17-route-01). The kit's delay
cells for hold repair and the chain order by clock leaf after the tree are
kept, because they save 609 and 3,238 hold cells at the tree stage. The
larger tree leaves saved only 9 of 787 clock buffers at the tree stage, but
about 0.19 mW of clock power on the workload, so they are kept as well.
Scan hops inside one
clock leaf are repaired to 20 ps instead of 25 ps, because the chip cannot
skew one leaf against itself, which takes the tree stage from 3,126 to 1,417
hold cells. Spares are placed into the final database as for release 1.4.
Releases 1.0 to 1.6 rebuild byte for byte with the changed hold repair.

Make and the rebuild
--------------------

``make signoff`` signs off all ten levels, the three hand-off levels first.
Each level has a sign-off stamp and a checks stamp in ``build/signoff``, which
list the content of every input, so that a stopped call resumes at the first
level without one and a layout rebuilt byte for byte in a new checkout is
not signed off again. ``make r17`` builds and signs off the new level alone.
A sign-off here holds 11 to 19 GiB, most of it in the command's own process,
and its DRC windows set its length, so ``make -j 2 signoff`` with seven
cores a level is the setting (signoff-memory-01). The derivative revision's
synthesis reference, 30,787 cells against release 1.5's 28,940, was traced
to synthesis variation in the error loops: both netlists rebuild byte for
byte, the RTL and settings match, and other seeds give 28,629 to 30,256
cells on release 1.5's own RTL (d4096m-synth-02).

Results
-------

The level's whole sign-off with ``--record`` ended in ``SIGNOFF PASS`` with
every goal met (r17-signoff-01):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - metal revision
     - release 1.7
   * - ``power_mw`` on the workload
     - at most 51.0 mW
     - 68.23 mW
     - 48.67 mW
   * - logic power
     - at most 14.2 mW
     - 14.25 mW
     - 13.86 mW
   * - setup at SS
     - at least +25 ps
     - 
     - +53.0 ps
   * - hold, every corner and mode
     - at least +15 ps
     - 
     - +19.1 ps at FF
   * - hold-repair cells
     - at most 3,807
     - 7,615
     - 2,393
   * - bump-fed IR at 1.25 times the layout's power, nominal and swapped
     - 3% per rail
     - 
     - 1.45% and 1.57% on VDD, 1.32% and 1.33% on VSS
   * - spares
     - a whole group within 30 um of every logic cell
     - 
     - 48 groups, worst reach 29.916 um

Every own check of the level passed, and the chip's insertion and port
figures for the new layout stand beside the metal revision's in the
integration notes.

Open points
-----------

- The clean rebuild (release-08) built all ten layouts, the older ones byte
  for byte, and signed off the three hand-off levels, ``corbina_ht``,
  ``corbina_ht_r11``, ``corbina_ht_900`` and ``corbina_ht_900_spares`` within
  the session. The sign-offs of ``corbina_ht_900_metal``, ``corbina_ht_r14``
  and ``corbina_ht_4096`` were finished in the next session on the same build
  folder, all with ``SIGNOFF PASS``.
- Scan hops inside one clock leaf are repaired to 20 ps, and the worst hold
  of the layout is such a hop at +19.1 ps at FF.
- The memory gates' saving rests on the kit's typical-only memory views,
  which charge clock energy on every edge.
- The change of the memory clock gates one tree level up, which the hold
  trace measured at the tree stage on release 1.4's layout (435 to 193
  memory inputs with hold cells), was not carried, because the chains into
  memory inputs are no rise in need and the change costs memory-output hold
  and one macro's tree window.
- Both proofs hold ``scan_en`` at 0 and take the RTL's three unknowns as
  don't care, as for release 1.6.
