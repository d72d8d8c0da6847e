ci-10: landing checks with release 1.9's reset bench and lint
=============================================================

The landing checks gained release 1.9's change: ``make r19-src`` applies the
reset patches after release 1.6's and writes the four hand-off levels'
design descriptions, their sign-off design and bench checks run the chained
reset tests, ``make reset-bench`` runs ``reset_ports`` and ``window_reset`` on
release 1.6's RTL (each must fail) and on release 1.9's (each must pass) at
6,144 and 4,096 columns, and ``make lint`` lints release 1.9's RTL with each
level's defines.

The first run, on a clean clone of commit 687b83b with no ``HOME``, failed
after 29 min 44 s at the compact placement's early check::

    FAIL  exceptions   2 of 3 items passed, 316 s
            fail paths: 1 of 9 exceptions match no path in any mode: set_false_path at constraints/corbina_ht_reset_gates.sdc:11

The placement in the landing checks is release 1.8's, from release 1.6's RTL
without the reset gates, and it was judged with the hand-off level's
configuration, whose modes now carry the gates' exception. Commit f798121
gives that placement a configuration of its own with release 1.8's modes.

``.ci/run`` then passed on a clean clone of f798121 with no ``HOME`` in
32 min 56 s, beside the working build's sign-offs of ``corbina_ht_r14_metal``
and ``corbina_ht_compact`` at seven cores each::

    PASS  bench        15 of 15 items passed, 658 s
    reset_bench: release window_reset 6144 failed as expected, 17 s
    reset_bench: mended window_reset 6144 passed as expected, 18 s
    ci_rc=0

Every one of the eight reset-bench runs ended as expected. The lock check
is not applicable in a clone that has no locked files beside it, as in every
earlier CI run. The run was not repeated on an idle machine.

At 332edd2, with the ECO's supply, reach and views changes and the
derivative's own checks recorded, ``.ci/run`` passed again on a clean clone
with no ``HOME`` in 29 min 51 s, beside the sign-off of
``corbina_ht_r14_metal``'s final layout.
