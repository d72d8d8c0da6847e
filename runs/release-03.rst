release-03: clean rebuild of all three layouts and release sign-off of the 900 MHz grade
=======================================================================================

Commit 0423ba3 was cloned into a new folder beside the project, with
``build/`` a link to an empty folder, and built with ``make`` on eight
threads. That ran release 1.0's synthesis, layout, views, own checks, whole
sign-off and bump-fed IR, then the release 1.1 patches, the ECO on release
1.0's database, the new sweeps, the ECO layout's own checks, views, whole
sign-off and IR, and last the 900 MHz grade's synthesis, layout, own checks,
views, hold buffer census, whole sign-off and IR. It ended after 2 h 13 min
with all three sign-offs passing, record checks included, and at most 11 GB
in use::

    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ir_bumps: PASS
    eco: 31 cells added, 87 nets to reroute
    eco_bench: PASS
    SIGNOFF PASS corbina_ht_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ir_bumps: PASS
    eco: 147 cells added, 42 resized or moved, 0 removed, 378 nets to reroute
    scan_shift_sim: PASS, 8 chains shift without a lost or corrupted bit
    bist_netlist: 0.0 ns: seed 1, clock period 1.111 ns
    bist_netlist: PASS, DONE and PASS with no FAIL bit on all twelve macros, then a page streamed, 4 s
    hold_buffers: 7615 buffers in 5795 chains, written to build/g900/hold_buffers.tsv
    PASS  frozen       3 of 3 items passed, 218 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corbina_ht_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ir_bumps: PASS

The final DEFs of release 1.0, of the release 1.1 ECO and of the grade are
the same, byte for byte, as those of the working build from which
g900-signoff-01 and the earlier releases were signed off. Release 1.0's and
release 1.1's figures equal those of release-02 (setup +69.9 ps at SS, hold
+20.5 ps and +20.6 ps at FF, 60.66 mW and 60.67 mW, IR 1.88% on VDD), so the
split of the layout scripts by build folder and the move of the 800 MHz modes
out of the shared sign-off settings changed neither release. The grade's
figures equal g900-signoff-01's.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT
     - IR at 1.25 times, nominal VDD / VSS
   * - ``corbina_ht`` (release 1.0)
     - +69.9 ps
     - +20.5 ps
     - 60.66 mW
     - 1.88% / 1.29%
   * - ``corbina_ht_r11`` (release 1.1)
     - +69.9 ps
     - +20.6 ps
     - 60.67 mW
     - 1.88% / 1.29%
   * - ``corbina_ht_900`` (900 MHz grade)
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 2.11% / 1.46%

The grade's own checks ran with the BIST simulation at 1.111 ns and passed
as in g900-signoff-01, the four-state reset check on the patched RTL and the
grade's netlist in all three reset orders, the views check with 0 misses at
each corner and 193 abstract items, and the clock report with a worst
clock-tree slew of 46.3 ps at SS.

``signoff run signoff/corbina_ht_900.toml --release`` then ran on the same
build in 39 minutes and ended in ``SIGNOFF PASS`` with the same 30 checks and
the same figures::

    SIGNOFF PASS corbina_ht_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The make run rewrote release 1.0's committed drop maps in ``doc/`` without a
run name in their footer, as in release-01 and release-02; the committed maps
stay those of ir-02. Every timing, power and IR figure rests on typical-only
memory views and is an estimate.
