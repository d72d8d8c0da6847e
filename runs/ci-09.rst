ci-09: landing checks with the compact level
============================================

The landing checks gained the compact level. ``make compact-src`` writes its
design description over the revised sources, ``ci-signoff-compact`` runs
sign-off's design and bench checks of ``signoff/corbina_ht_compact.toml``
(the revised bench with ``CORBINA_HT_GRADE=0`` and ``CORBINA_HT_REVISION=2``
at 1.25 ns) as the eighth sign-off run side by side, and ``ci-compact`` runs
in the same group: the level's synthesis (best of four draws), floorplan and
global placement, whose placement stage stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply,
then the floorplan check with the compact rules on the placed design, its
seven doctored floorplans and sign-off's early check. ``make lint`` lints the
revised RTL with the level's defines. The layout reads release 1.1's pins from
the committed pin table, so it needs no earlier layout.

``.ci/run`` ran on a clean clone of commit e5dc5d7 with an empty environment
(no ``HOME``), beside two sign-offs of the clean rebuild (release-09), and
passed in 20 min 38 s::

    check_floorplan: PASS
    floorplan_bad: 7 of 7 doctored floorplans fail their rule
    SIGNOFF PARTIAL corbina_ht_compact (not signed off): 5 passed; not run: design, bench, ...
    PASS  bench        15 of 15 items passed, 650 s
    SIGNOFF PARTIAL corbina_ht_compact (not signed off): 2 passed; not run: lock, coverage, ...
    lint_rtl: PASS, no implicit net, undriven signal or open input in build/r16/src/rtl
    rc=0

The compact level's flow ran in a few minutes beside the benches, so
the checks kept to release 1.7's time (ci-08: 20 min 57 s with no other
run). The run was not repeated on an idle machine.
