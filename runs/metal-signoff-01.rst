metal-signoff-01: whole sign-off of the first metal revision
============================================================

The revision of metal-eco-01 went through its own checks (``make
metal-checks``) and the whole sign-off of ``signoff/corbina_ht_900_metal.toml``
with ``--record`` on six cores, at commit 18a26c6, in 44 minutes beside the
spare layout's sign-off. The run wrote the level's rows into
``runs/signoff.csv``::

    PASS  frozen       17 of 17 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 689 s
    PASS  bench        15 of 15 items passed, 1569 s
    PASS  slack        36 of 36 items passed, 1806 s
    PASS  clocks       13 of 13 items passed, 2058 s
    PASS  ir           2 of 2 items passed, 2205 s
    PASS  mutants      2 of 2 items passed, 2569 s
    PASS  drc          3 of 3 items passed, 2616 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS corbina_ht_900_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - metal revision
     - spare layout (spares-signoff-01)
   * - frozen base layers, clock tree, pins, pin order, outline
     - 0 changes each
     -
   * - frozen layers V4 to V9, M5 to M9, Pad
     - 0 changes on each of the 12
     -
   * - nets rerouted (at most 11); cells added, moved, resized, removed
     - 11; 0, 0, 0, 0
     -
   * - equivalence with the revision's synthesis
     - 7,972 register next states, 62 outputs, 829 macro inputs
     - with the grade's synthesis, the same counts
   * - bench on the revision's RTL and netlists
     - passes, ``ID`` 0x4854_1110
     - passes, ``ID`` 0x4854_0010
   * - setup at SS; hold at FF (both modes); hold at SS
     - +48.3 ps; +22.9 ps; +37.2 ps
     - the same
   * - workload power at TT
     - 68.23 mW
     - 68.23 mW
   * - IR at the workload, nominal bumps
     - 1.76% VDD, 1.20% VSS
     - the same
   * - coverage, mutants
     - 100% lines, 99.7% branches; 28 of 30, 19 of 20
     - the same

The project's own checks passed on the revision at commit 0fd36fb: the ID bench (fails on
release 1.1's RTL, passes on the revision's), the mask comparison, SLVT 4.6%,
floorplan, scan shift, the reset check on the revision's RTL and netlist, the
BIST at 1.111 ns clean and with each OR-write model (after the fix in
metal-eco-01), the clock report, the views check (0 misses) and the bump-fed
IR at 1.25 times: 2.11% VDD and 1.46% VSS nominal, 1.83% and 1.81% swapped.

The worst setup path through a used spare has +90.0 ps on the 2.222 ns
AXI4-Lite clock in the flow's timing. The unused spares, the mutants and the
three survivors are as in the spare layout.
