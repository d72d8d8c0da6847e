ci-03: landing checks with coverage and the 900 MHz grade's early check
=======================================================================

The landing checks gained sign-off's coverage check in release 1.0's run and
the 900 MHz grade's synthesis with its early check. The grade's layout needs
release 1.1's pins, which only the whole build of release 1.0 and its ECO
gives, so CI judges the grade's constraints on its synthesized netlist. Each
run below went through ``.ci/run`` on a clean clone with an empty ``HOME``
and neither ``FLOW_HOME`` nor ``PDK_ROOT`` set, and passed.

.. list-table::
   :header-rows: 1

   * - part
     - beside a whole sign-off, in sequence
     - alone, in sequence
     - alone, the two sign-off runs side by side
   * - release 1.0: lock, design, bench, coverage, mutants
     - 13 min 22 s
     - 12 min 54 s
     - 12 min 23 s
   * - release 1.1: design and bench on the patched sources
     - 6 min 23 s
     - 5 min 36 s
     - 5 min 46 s, beside the first
   * - new sweeps on both RTLs
     - 18 s
     - 12 s
     - 11 s
   * - synthesis, placement and own checks, equivalence, early check on the
       placed DEF
     - 2 min 16 s
     - 1 min 50 s
     - 1 min 46 s
   * - the grade's synthesis and early check
     - 57 s
     - 45 s
     - 52 s
   * - total
     - 23 min 17 s
     - 21 min 18 s
     - 15 min 12 s

The mutant check is the longest part of the first run (774 s alone), and
the bench and coverage checks run beside it within the same eight jobs. The
bench of release 1.1's run took another five and a half minutes after it,
so the two sign-off runs now go side by side as two make jobs, which brings
the landing checks to about 15 minutes on an idle machine (commit 882c84c).

::

    PASS  bench        15 of 15 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 774 s
    PASS  sdc          22 of 22 items passed, 38 s
    SIGNOFF PARTIAL corbina_ht_900 (not signed off): 4 passed; not applicable: placement; not run: ...

Coverage gives 100% of lines and 99.7% of branches, as in the whole runs.
The grade's early check passes ``lock``, ``sdc``, ``constrained`` and
``exceptions``, and judges no taps on a netlist. Not run in CI: the layout
stages after placement, the release 1.1 ECO, the grade's layout and every
whole sign-off, which ``make`` runs (release-03).
