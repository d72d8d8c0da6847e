ci-07: landing checks with release 1.6's patch check and lint
=============================================================

The landing checks gained release 1.6's checks: ``make r16-src`` applies
``eco/revision_rtl.patch`` and ``eco/revision_tb.patch`` on top of the
derivative's sources, ``ci-signoff-r14-metal`` and ``ci-signoff-d4096-metal``
run sign-off's design and bench checks of both revisions' configurations
(the revised bench with ``CORBINA_HT_REVISION=1``, at 6,144 and at 4,096
columns) as the fifth and sixth sign-off runs side by side, and at the end
``make lint`` lints the revised RTL with each revision's defines, each time
after its bad-input self-test. ``.ci/run`` ran on a clean clone of commit
368877f with an empty environment (no ``HOME``), while three sign-offs of
the clean rebuild and the working build shared the machine, and passed in
21 min 40 s::

    PASS  bench        15 of 15 items passed, 468 s
    SIGNOFF PARTIAL corbina_ht_r14_metal (not signed off): 2 passed; not run: lock, coverage, ...
    PASS  bench        15 of 15 items passed, 474 s
    SIGNOFF PARTIAL corbina_ht_4096_metal (not signed off): 2 passed; not run: lock, coverage, ...
    PASS  mutants      2 of 2 items passed, 934 s
    lint-bad: PASS
    lint_rtl: PASS, no implicit net, undriven signal or open input in build/r16/src/rtl
    CI EXIT 0

The lock check is not applicable in a clone that has no locked files beside
it, as in every earlier CI run. Later commits change only records and
documents. The run was not repeated on an idle machine, so its time there
is not known.
