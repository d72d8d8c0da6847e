ci-08: landing checks with release 1.7's bench and lint
=======================================================

The landing checks gained release 1.7's level: ``make r17-src`` writes the
level's design description over the revised sources, ``ci-signoff-r17`` runs
sign-off's design and bench checks of ``signoff/corbina_ht_900_r17.toml``
(the revised bench with ``CORBINA_HT_GRADE=1`` and ``CORBINA_HT_REVISION=2``
at 1.111 ns) as the seventh sign-off run side by side, and ``make lint`` lints
the revised RTL with the level's defines after its bad-input self-test.
``.ci/run`` ran on a clean clone of commit 2c970eb with an empty environment
(no ``HOME``), while the working build's sign-off of ``corbina_ht_900_r17``
with ``--record`` and the clean rebuild's sign-off of ``corbina_ht`` and own
checks shared the machine, and passed in 23 min 22 s::

    PASS  bench        15 of 15 items passed, 557 s
    figures: bench_pixels_per_cycle=1.9988 bench_cycles=49182
    SIGNOFF PARTIAL corbina_ht_900_r17 (not signed off): 2 passed; not run: lock, coverage, ...
    lint-bad: PASS
    lint_rtl: PASS, no implicit net, undriven signal or open input in build/r16/src/rtl
    rc=0

The seven sign-off runs of the bench held 1.7 to 3.5 GiB each
(signoff-memory-01's sampler). The lock check is not applicable in a clone
that has no locked files beside it, as in every earlier CI run. The run was
not repeated on an idle machine.

At the release's last code commit, a0c2d58, ``.ci/run`` passed again on a
clean clone with an empty environment in 20 min 57 s, with no other run on
the machine.
