ci-11: landing checks with release 1.10's power-up bench and proof
==================================================================

The landing checks gained release 1.10's change: ``make r110-src`` applies
the power-up patches after release 1.9's and writes the four hand-off
levels' design descriptions, their sign-off design and bench checks run the
three runs that start with ``axil_powerup``, ``make powerup-bench`` runs
``axil_powerup`` for seeds 0 to 20 on release 1.9's RTL (each must fail) and
on release 1.10's (each must pass) at 6,144 and 4,096 columns, ``make
axil-reset-proof`` proves the ``axil_reset`` false path and shows that its
two bad dividers fail, and ``make lint`` lints release 1.10's RTL with each
level's defines.

``.ci/run`` passed on a clean clone of commit 621c635 with no ``HOME`` in
29 min 18 s (15:28 to 15:58), beside the sign-off of
``corbina_ht_4096_metal``'s final layout at eight cores::

    PASS  bench        15 of 15 items passed, 690 s
    powerup_bench: 84 runs in 14 s
    powerup_bench: PASS
    prove_axil_reset: prove: PASS (sby exit 0, 2 s), log build/r110/axil_reset_proof/good/prove.log
    prove_axil_reset: bad_any_edge prove: FAIL (sby exit 2, 71 s), log build/r110/axil_reset_proof/bad_any_edge/prove.log
    prove_axil_reset: bad_first_edge false_path: FAIL (sby exit 2, 77 s), log build/r110/axil_reset_proof/bad_first_edge/false_path.log
    lint_rtl: PASS, no implicit net, undriven signal or open input in build/r110/src/rtl
    ci_rc=0

All 84 power-up runs and all eight reset-bench runs ended as expected, and
each of the eight bench checks passed 15 of 15 items. The lock check is not
applicable in a clone that has no locked files beside it, as in every
earlier CI run. The commits after 621c635 change only documents and run
records, which the landing checks do not read.
