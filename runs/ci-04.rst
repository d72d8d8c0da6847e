ci-04: landing checks with the metal revision's ID bench
========================================================

The landing checks gained the metal revision's patch check: ``make
metal-src`` applies the ID patches on top of release 1.1's, and ``make
metal-bench`` runs ``+test=registers`` of the patched testbench on release
1.1's RTL, where it must fail on ``ID``, and on the revision's RTL, where it
must pass. ``.ci/run`` ran on a clean clone of commit 788c048 with an empty
``HOME`` and neither ``FLOW_HOME`` nor ``PDK_ROOT`` set, on an otherwise idle
machine, and passed in 13 min 53 s::

    PASS  mutants      2 of 2 items passed, 685 s
    SIGNOFF PARTIAL corbina_ht (not signed off): 5 passed; not run: gatesim, ...
    eco_bench: PASS
    metal_bench: release failed on ID as expected
    metal_bench: revision passed as expected
    metal_bench: PASS
    check_floorplan: PASS
    exit 0 seconds 833

.. list-table::
   :header-rows: 1

   * - part
     - ci-03, alone, side by side
     - ci-04
   * - release 1.0 lock, design, bench, coverage, mutants, beside release
       1.1's design and bench
     - 12 min 23 s
     - 11 min 25 s (mutants end at 685 s)
   * - new sweeps, ID bench, flow through placement with checks,
       equivalence, early checks, grade synthesis
     - 2 min 49 s
     - about 2 min 30 s
   * - total
     - 15 min 12 s
     - 13 min 53 s

The ID bench adds two short runs, which the shorter sign-off part more than
made up for on this machine. Nothing of the spare layout or the revision's
layout runs in CI, because both start from the grade's final layout, which
only the whole build gives.

The landing checks passed again on a clean clone of commit f79900f, the last
change of the scripts, in 16 min 50 s.
