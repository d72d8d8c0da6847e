ci-05: landing checks with release 1.1's testbench on the gated RTL
===================================================================

The landing checks gained release 1.4's patch check: ``make r14-src`` applies
``eco/power_rtl.patch`` on top of release 1.1's patches, and
``ci-signoff-r14`` runs sign-off's design and bench checks of
``signoff/corbina_ht_r14.toml`` on the result, so release 1.1's testbench
must pass unchanged on the RTL with the memory clock gates. It runs side by
side with the other two sign-off runs. ``.ci/run`` ran on a clean clone of
commit 3d6885a with no ``HOME`` and neither ``FLOW_HOME`` nor ``PDK_ROOT``
set, on an otherwise idle machine, and passed in 16 min 47 s::

    PASS  bench        15 of 15 items passed, 353 s
    SIGNOFF PARTIAL corbina_ht_r14 (not signed off): 2 passed; not run: lock, coverage, mutants, gatesim, ...
    PASS  mutants      2 of 2 items passed, 819 s
    SIGNOFF PARTIAL corbina_ht (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, ...
    eco_bench: PASS
    metal_bench: PASS
    check_floorplan: PASS
    ci exit 0 after 1007 s

.. list-table::
   :header-rows: 1

   * - part
     - ci-04
     - ci-05
   * - release 1.0 lock, design, bench, coverage, mutants, beside release
       1.1's (and now release 1.4's) design and bench
     - 11 min 25 s (mutants end at 685 s)
     - about 14 min (mutants end at 819 s)
   * - new sweeps, ID bench, flow through placement with checks,
       equivalence, early checks, grade synthesis
     - about 2 min 30 s
     - about 2 min 40 s
   * - total
     - 13 min 53 s
     - 16 min 47 s

The third bench run shares the cores with the mutants of the first, which
end 134 s later than in ci-04. Nothing of the recovered layout runs in CI,
because its pins come from release 1.1's final layout, which only the whole
build gives.
