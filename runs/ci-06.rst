ci-06: landing checks with the derivative's patch check
=======================================================

The landing checks gained the derivative's checks: ``make d4096-src``
applies ``eco/columns_rtl.patch`` and ``eco/columns_tb.patch`` on top of
release 1.4's sources, ``ci-signoff-d4096`` runs sign-off's design and bench
checks of ``signoff/corbina_ht_4096.toml`` on the result at 4,096 columns, as
a fourth sign-off run side by side with the other three, and after the flow
through placement ``make d4096-elab``, ``make d4096-bench`` and
``make d4096-early`` run the elaboration check, the patched bench at both
column counts with its failing case, and sign-off's early check of the
derivative's constraints on its synthesized netlist. ``.ci/run`` ran on a
clean clone of commit 8fd3740 with no ``HOME``, while the clean rebuild of
release-06 ran two sign-offs on the same machine, and passed in 21 min 44 s::

    PASS  bench        15 of 15 items passed, 512 s
    SIGNOFF PARTIAL corbina_ht_4096 (not signed off): 2 passed; not run: lock, coverage, mutants, gatesim, ...
    PASS  mutants      2 of 2 items passed, 973 s
    columns_elab: PASS
    columns_bench: 25 of 25 runs met their expectation, 0 did not, 18 s
    columns_bench: PASS
    SIGNOFF PARTIAL corbina_ht_4096 (not signed off): 4 passed; not applicable: placement; not run: design, bench, ...
    CI EXIT 0

.. list-table::
   :header-rows: 1

   * - part
     - ci-05 (idle machine)
     - ci-06 (beside two sign-offs)
   * - release 1.0 lock, design, bench, coverage, mutants, beside the
       design and bench checks of releases 1.1, 1.4 and now 1.5
     - about 14 min (mutants end at 819 s)
     - about 16 min 30 s (mutants end at 973 s)
   * - sweeps, ID bench, flow through placement with checks, equivalence,
       early checks, grade synthesis
     - about 2 min 40 s
     - about 3 min
   * - derivative's elaboration check, bench at both counts, synthesis
       and early check
     - not run
     - about 2 min
   * - total
     - 16 min 47 s
     - 21 min 44 s

The run shared the machine with two sign-offs of the clean rebuild, so its
time is longer than on an idle machine. ``.ci/run`` passed again on a clean
clone of edd69f3, the last commit that changes a script, with no ``HOME``, in
20 min 30 s beside one sign-off of the rebuild. It was not repeated on an
idle machine.
