spares-signoff-01: whole sign-off of the spare layout
=====================================================

The spare layout of spares-place-01 went through its own checks (``make
spares-checks``) and the whole sign-off of
``signoff/corbina_ht_900_spares.toml`` with ``--record`` on six cores, at
commit 18a26c6, in 44 minutes beside the revision's sign-off. A first whole
run without ``--record`` was stopped after 15 minutes, because its
``record`` check had no rows to compare and would have failed. The
``--record`` run wrote the level's rows into ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  slack        36 of 36 items passed, 1219 s
    PASS  clocks       13 of 13 items passed, 1584 s
    PASS  ir           2 of 2 items passed, 2085 s
    PASS  mutants      2 of 2 items passed, 2611 s
    PASS  drc          3 of 3 items passed, 2659 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS corbina_ht_900_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - spare layout
     - release 1.2's grade (g900-signoff-01)
   * - frozen netlist, placement, clock tree, pins, pin order, outline
     - 0 changes each; the ``spare_*`` exception covers 550 netlist and 50
       clock-tree changes (the spare flops' tied clock pins)
     - pins, pin order, outline kept
   * - cells added, moved, resized, removed; nets rerouted
     - 550, 0, 0, 0; 54
     -
   * - setup at SS; hold at FF (both modes); hold at SS
     - +48.3 ps; +22.9 ps; +37.2 ps
     - the same
   * - workload power at TT
     - 68.23 mW
     - 68.23 mW
   * - IR at the workload, nominal bumps
     - 1.76% VDD, 1.20% VSS
     - the same
   * - port register skew at SS, ``clk`` and ``axil_clk``
     - 13.1 ps, 2.0 ps
     - the same
   * - equivalence with the grade's synthesis
     - 7,972 register next states, 62 outputs, 829 macro inputs
     - the same
   * - coverage, mutants
     - 100% lines, 99.7% branches; 28 of 30, 19 of 20
     - the same

The project's own checks passed on the spare layout: reach (worst 29.92 um,
fails without group 31), SLVT 4.6% of 41,218 cells, floorplan, scan shift (8
chains of 996 or 997 flops), the reset check on the grade's RTL and the
spare netlist, the BIST at 1.111 ns clean and with each OR-write model, the
clock report at three corners in both modes (worst slew 46.3 ps at SS), the
views check (676 items at each corner, 0 misses) and the bump-fed IR at 1.25
times the workload: 2.11% VDD and 1.46% VSS with the nominal bumps, 1.83% and
1.81% swapped, against 3%.

The spares change no figure of release 1.2's grade beyond the tie nets' wire
length (321,710 to 321,930 um). DRC ran on 159 of the 792 windows, as for
every level.
