Release 1.1
===========

Release 1.1 of Corbina-HT is release 1.0 with one functional ECO at the pixel
input. A page start is accepted only in a cycle in which the core is enabled,
and the page keeps the mode of that cycle. The change is made on release 1.0's
final layout, which stays in place: 29 cells are added for the new logic and
2 by repair, no released cell moves, changes size or goes, and 90 nets are
rerouted. The whole sign-off of the ECO layout, ``signoff/corbina_ht_r11.toml``,
ends in ``SIGNOFF PASS`` with the project's own checks passing
(r11-eco-01), and release 1.0's own sign-off still passes. From a clean
checkout ``make`` rebuilds both releases with both sign-offs passing, and the
release bars of ``signoff run signoff/corbina_ht_r11.toml --release`` pass
(release-02).

Erratum of release 1.0
----------------------

With ``MODE`` set and ``ENABLE`` 1 and the block waiting at a band boundary,
a page start offered as ``s_axil_aresetn`` reaches the core is handled wrongly
at two offsets. Accepted in the cycle in which the AXI4-Lite reset reaches the
core, the page runs in mode 0 instead of its set mode. Accepted one cycle
later, the page is taken although ``ENABLE`` has already cleared, and the
block takes its whole first band. A ``CTRL`` write that clears ``ENABLE`` has
the same one-cycle lag, so release 1.0 can accept a page start on the second
``clk`` edge after the write's ``s_axil_bvalid`` edge. A chip that never
starts a page within five ``clk`` cycles of either event sees no difference
between the releases.

Changes
-------

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - RTL
     - ``eco/rtl.patch``: ``px_in`` registers the mode with the beat, and the
       ready flop is decided from the value that the core's enable takes on
       the next edge (``core_enable_next`` in ``corbina_ht``).
   * - interface
     - The last ``clk`` edge that can accept a page start is the first edge
       after the ``s_axil_bvalid`` edge of a clearing ``CTRL`` write and the
       fourth edge after ``s_axil_aresetn`` falls. A ``MODE`` write applies
       to page starts from the second edge after its response. A window
       access is refused from the edge on which the synchronized core reset
       asserts, the second ``clk`` edge after ``rst_n`` falls.
   * - testbench
     - ``eco/tb.patch``: sweeps of ``s_axil_aresetn`` and of a clearing
       ``CTRL`` write against a page start, 12 offsets each, in the
       ``axil_reset`` and ``disable`` runs. They fail on release 1.0's RTL
       and pass on release 1.1's (``make eco-bench``).
   * - layout
     - ``flow/eco_r11.tcl`` on ``build/flow/7_eco.odb``, with the cones from
       ``scripts/eco_cones.py``; two flops join scan chain 6, which grows to
       998 flops.
   * - specification
     - The per-part rounding of the error spreading is stated and measured
       (rounding-01). The arithmetic is unchanged.

Handed over
-----------

Every item is rebuilt from a clean checkout by ``make``, which builds release
1.0 first and then the ECO on it.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, abstract, timing models at SS, TT and FF, netlist, parasitics,
       constraints
     - ``build/eco/flow/views/``
     - ``make eco-checks``, from ``build/eco/flow/eco.*``, one session a
       corner, held to the ECO layout by the views check
   * - IR result at 1.25 times peak power, both bump assignments
     - ``build/eco/ir/``
     - ``make signoff``
   * - BIST simulation on the ECO netlist, clean and with each OR-write model
     - ``build/eco/bist_netlist/``
     - ``make eco-checks``
   * - scan shift simulation with the new chain lengths
     - ``build/eco/scan_sim/``
     - ``make eco-checks``
   * - sign-off report
     - ``build/signoff/corbina_ht_r11/report.json``
     - ``make signoff``
   * - patched RTL and testbench
     - ``build/eco/src/``
     - ``make eco-src``, from ``rtl/``, ``tb/`` and ``eco/``

The timing models of release 1.1 differ from release 1.0's by at most
0.03 ps in any table value, so the clock insertion, port timing and IR figures
of the integration notes hold for both releases.

Open points
-----------

The estimates and open points of release 1.0 stand (see the release 1.0
note). In addition:

- The four parts of a residual are rounded each on its own and miss it for
  160 of its 511 values. On flat patches this moves a chosen primary's share by
  up to 0.43 points, and the 7-bit error clamp moves shares by up to 9.3
  points with the testbench's tile (rounding-01). Both are as specified and
  open for a later release, since any change would alter every output.
- Seven released gates lost their only load to the ECO and stay in the layout,
  because no released cell may be removed.
- The sweeps offer only the first band of a page. A column 0 of a later band
  against the same events, and the exact edge of a ``MODE`` write, are not
  tested.
