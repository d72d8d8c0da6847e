r11-eco-01: the release 1.1 functional ECO
==========================================

A read of release 1.0's RTL against the specification found that a page
start could be accepted as ``s_axil_aresetn`` or a clearing ``CTRL`` write
reached the core, and then run in the wrong mode or after ``ENABLE`` had
cleared (design review E1 to E3). The pixel input took the mode one cycle
after the accept, and its ready flop was decided from the previous cycle's
enable. The fix registers the mode with the beat and decides the ready flop
from the value that the core's enable takes on the next edge
(``eco/rtl.patch``, 2 files, 12 lines). It was applied as an ECO on release
1.0's final database at commit 8070d46, on eight threads.

The bench runs
--------------

The patched testbench (``eco/tb.patch``) sweeps ``s_axil_aresetn`` in
``axil_reset`` and a clearing ``CTRL`` write in ``disable`` against the first
beat of a page, 12 offsets each. ``make eco-bench`` ran both on both RTLs in
the four-state simulator::

    eco_bench: r10 +test=axil_reset +seed=5, expecting fail
    axil_reset: s_axil_aresetn offset 4: page start offered at edge 5, accepted at edge 5, mode 0, FAIL (taken after edge 4; page ran in mode 0, expected 3, ...)
    axil_reset: s_axil_aresetn offset 5: page start offered at edge 4, accepted at edge 4, mode 0, FAIL (page ran in mode 0, expected 3, ...)
    axil_reset: s_axil_aresetn sweep: 12 offsets judged, 10 passed, 2 failed, 1 taken on edge 4, 4 refused
    disable: CTRL write offset 6: page start offered at edge 2, accepted at edge 2, mode 3, FAIL (taken after edge 1)
    disable: CTRL write sweep: 12 offsets judged, 11 passed, 1 failed, 1 taken on edge 1, 5 refused
    eco_bench: r11 +test=axil_reset +seed=5, expecting pass
    axil_reset: s_axil_aresetn sweep: 12 offsets judged, 12 passed, 0 failed, 1 taken on edge 4, 5 refused
    disable: CTRL write sweep: 12 offsets judged, 12 passed, 0 failed, 1 taken on edge 1, 6 refused
    eco_bench: PASS

On release 1.0 the failing offsets are those of the fault report, and on the
patched RTL every offset passes. All twelve runs of the patched testbench
pass under sign-off in Verilator (5.8 s) and in the four-state simulator, and
sign-off's mutants on the patched sources score 28 of 30 and 19 of 20, as
before.

What the ECO changed
--------------------

``scripts/eco_cones.py`` found seven register inputs whose value differs
between the patched synthesis and release 1.0's final netlist (the ready flop
and bits 9 and 10 of the three row-0 queue slots) and two new registers
(``entry_mode[1:0]``). It rebuilt their cones from 27 gates and reused 45
routed nets. A first version, which matched nets by value alone, reused a net
that equals the core's enable except while an AXI4-Lite write is decoded; the
equivalence check of sign-off failed on the ready flop, and the script now
also requires the same support and checks every reused net on eight more
draws. ``flow/eco_r11.tcl`` then ran in about a minute::

    eco: u_core.u_px_in.entry_mode\[0\]$_DFF_P_ clocked from clknet_leaf_150_clk of clk, beside u_mbist.fail\[2\]$_SDFFE_PP0P_
    eco: u_core.u_px_in.entry_mode\[0\]$_DFF_P_ joins chain 6 ahead of u_mbist.fail\[2\]$_SDFFE_PP0P_
    eco: 31 cells added, 87 nets to reroute
    eco: 0 router violations left

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the patch (gates, flops)
     - 27, 2
   * - cells added by repair
     - 2 (one slew buffer, one hold buffer)
   * - released cells resized, moved or removed
     - 0
   * - released gates left without a load
     - 7
   * - nets rerouted (sign-off's count)
     - 90
   * - router violations
     - 0
   * - scan chain 6
     - 998 flops (996 before)

The first sign-off of the ECO layout failed the parasitics check on the seven
nets of the two new flops, because the flops had been created with bare
brackets in their names and the extraction could not join them to their
pins. With the brackets escaped the check passes.

Sign-off
--------

``signoff run signoff/corbina_ht_r11.toml --record`` ended in ``SIGNOFF PASS``
(29 passed; not applicable: antenna, rebuilt, levels, faults, and record on
the recording run) in 33 minutes on eight cores, with the project's own checks on the ECO
layout passing (scan shift through 8 chains, four-state reset check on the
patched RTL and the ECO netlist, BIST clean and with each OR-write model,
views check with 0 misses, bump-fed IR)::

    PASS  frozen       4 of 4 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS corbina_ht_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes to pins, pin order, outline and placement,
and gave the figures cells_added 31, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 90, against goals of at most 40, 0, 0, 0 and
106. Release 1.0's whole sign-off with the shared settings moved into
``signoff/corbina_ht_block.toml`` passed again in the same session, with its
figures unchanged.

Slack in ps, from sign-off's slack check of release 1.0 and of the ECO:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - setup, func, SS
     - +69.9
     - +69.9
   * - setup, func, TT
     - +397.5
     - +397.5
   * - setup, func, FF
     - +486.3
     - +478.2
   * - hold, func, SS
     - +51.8
     - +51.8
   * - hold, func, TT
     - +34.5
     - +34.9
   * - hold, func, FF
     - +20.6
     - +20.6
   * - setup, shift, SS
     - +1,118.3
     - +1,118.3
   * - hold, shift, SS
     - +51.8
     - +51.8
   * - hold, shift, TT
     - +35.5
     - +36.4
   * - hold, shift, FF
     - +20.5
     - +20.9

The only slack that moved on a path of the patch is setup at FF into the
ready flop, now through the new enable gate. The new flops' paths keep
+274 ps of setup at SS in the flow's own timing. Power of the workload at TT
rose from 60.66 to 60.67 mW, and the bump-fed IR drop at 1.25 times the
workload is 1.88% on VDD and 1.29% on VSS with the nominal bumps and 1.62% and
1.61% swapped, as before. The hand-off views of the ECO layout differ from
release 1.0's by at most 0.03 ps in any table value.

Not covered: every timing, power and IR figure rests on the typical-only
memory views. The seven released gates that lost their only load stay in the
layout and are listed in ``build/eco/flow/reports/eco_unloaded.txt``.
